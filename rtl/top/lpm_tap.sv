// IEEE 1149.1 test access port with the MBIST control and status registers.
module lpm_tap (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  output logic        mbist_start,
  input  logic [1:0]  mbist_run,     // Gray-coded run state of the sequencer
  input  logic [47:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE    = 32'h04C5_0001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [49:0] dr_shift;
  logic        start;
  logic [1:0]  run_sync;
  logic        done_sync;
  logic        busy_sync;
  logic [49:0] status;

  // STATE MACHINE
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end
    else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end
    else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end
    else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end
    else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // STATUS FROM THE CORE CLOCK
  // The run state comes as a code in which every change moves one bit, so
  // each bit has its own synchronizer and every value seen here is a state
  // the sequencer held: 00 idle, 01 busy, 11 done, 10 idle after a core reset
  // from done. The fail flags are taken as they are: the sequencer changes
  // them only on the edge that enters done, which reaches this side two tck
  // edges later, and keeps them through every later start and reset, so they
  // are still while done is seen and are masked otherwise.
  lpm_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (tck),
    .d   (mbist_run),
    .q   (run_sync)
  );

  assign busy_sync = (run_sync == 2'b01);
  assign done_sync = (run_sync == 2'b11);
  assign status    = {busy_sync, done_sync, mbist_fail & {48{done_sync}}};

  // DATA REGISTERS
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      unique case (instruction)
        IR_IDCODE:       dr_shift <= {18'd0, IDCODE_VALUE};
        IR_MBIST_CTRL:   dr_shift <= {49'd0, start};
        IR_MBIST_STATUS: dr_shift <= status;
        default:         dr_shift <= '0;
      endcase
    end
    else if (state == SHIFT_DR) begin
      unique case (instruction)
        IR_IDCODE:       dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[49:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST START
  // Start is cleared on the same edge that enters Test-Logic-Reset, so it
  // is low for the whole time the controller stays there.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start <= 1'b0;
    end
    else if (next_state == TEST_LOGIC_RESET) begin
      start <= 1'b0;
    end
    else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      start <= dr_shift[0];
    end
  end

  assign mbist_start = start;

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end
    else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end
    else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end
    else begin
      tdo <= 1'b0;
    end
  end

endmodule
