// Register port of revision 1, which also answers the IDCODE read at 0x8001.
module lpm_cfg_port_rev1 (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [63:0]  cfg_rdata,

  output logic [7:0]   tbl_valid,
  output logic         tbl_we,
  output logic [10:0]  tbl_addr,
  output logic [63:0]  tbl_wdata,
  input  logic [7:0]   tbl_done,
  input  logic [511:0] tbl_rdata,

  output logic         drain_req,
  input  logic         drain_done,
  input  logic         bist_busy,

  input  logic [31:0]  idcode         // constant from the TAP
);

  localparam int GUARD_CYCLES = 8;
  localparam int DRAIN_DELAY  = 2;

  // CFG_CLK SIDE

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_WAIT,
    FRONT_ACK
  } front_state_t;

  front_state_t front_state;
  logic         cross_req;       // level to the core side
  logic         hold_we;         // held while the core side may read them
  logic [15:0]  hold_addr;
  logic [63:0]  hold_wdata;
  logic         core_ack_sync;
  logic         core_busy_sync;

  logic         core_ack;
  logic         core_busy;
  logic [63:0]  core_rdata;      // free clock, since the revision loads it in the launch cycle

  lpm_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk (cfg_clk),
    .d   ({core_busy, core_ack}),
    .q   ({core_busy_sync, core_ack_sync})
  );

  // A new request is taken only while the core side is idle with its
  // acknowledge low. After a cfg_clk reset in mid-transfer this holds the
  // port until the core side has finished the old access.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      front_state <= FRONT_IDLE;
      cross_req   <= 1'b0;
      cfg_ack     <= 1'b0;
      cfg_rdata   <= '0;
    end
    else begin
      unique case (front_state)
        FRONT_IDLE: begin
          if (cfg_req && !core_busy_sync && !core_ack_sync) begin
            front_state <= FRONT_WAIT;
            cross_req   <= 1'b1;
          end
        end

        FRONT_WAIT: begin
          if (core_ack_sync) begin
            front_state <= FRONT_ACK;
            cross_req   <= 1'b0;
            cfg_ack     <= 1'b1;
            cfg_rdata   <= core_rdata;
          end
        end

        FRONT_ACK: begin
          if (!cfg_req) begin
            front_state <= FRONT_IDLE;
            cfg_ack     <= 1'b0;
          end
        end

        default: begin
          front_state <= FRONT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (front_state == FRONT_IDLE && cfg_req && !core_busy_sync && !core_ack_sync) begin
      hold_we    <= cfg_we;
      hold_addr  <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  // CORE_CLK SIDE

  typedef enum logic [2:0] {
    CORE_GUARD,
    CORE_IDLE,
    CORE_LAUNCH,
    CORE_TABLE,
    CORE_DRAIN,
    CORE_REPLY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;
  logic [3:0]  guard_count;
  logic [7:0]  pending;
  logic [7:0]  read_select;     // one-hot, zero for a write
  logic [1:0]  drain_count;
  logic        is_table;
  logic        is_broadcast;
  logic        is_drain;
  logic        is_revision;
  logic [7:0]  target;
  logic [63:0] slice_rdata;
  logic [63:0] reply_rdata;
  logic [63:0] rdata_next;
  logic [63:0] revision_rdata;
  logic [63:0] width_mask;
  logic [63:0] read_mask;
  logic        take;
  logic        launch;          // copy of core_state == CORE_LAUNCH for the wide enables
  logic        bist_wait;
  logic        command_fill;
  logic        reply_fill;
  logic        command_clk;
  logic        read_clk;
  logic        reply_clk;

  lpm_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (cross_req),
    .q   (request_sync)
  );

  // ADDRESS DECODE
  always_comb begin
    is_table     = ~hold_addr[15];
    is_broadcast = ~hold_addr[15] & hold_addr[14];
    is_drain     = (hold_addr == 16'h8000) & hold_we;
    is_revision  = (hold_addr == 16'h8001) & ~hold_we;
    if (is_broadcast) begin
      target = hold_we ? 8'hFF : 8'h01;
    end
    else begin
      target = 8'd1 << hold_addr[13:11];
    end
  end

  // read data bits held by each table
  always_comb begin
    if (hold_addr[10] == 1'b0) begin
      width_mask = {64{1'b1}};
    end
    else if (hold_addr[10:8] == 3'b100) begin
      width_mask = {32'd0, {32{1'b1}}};
    end
    else if (hold_addr[10:6] == 5'b10100) begin
      width_mask = {36'd0, {28{1'b1}}};
    end
    else begin
      width_mask = '0;
    end
  end

  always_comb begin
    slice_rdata = '0;
    for (int slice = 0; slice < 8; slice++) begin
      slice_rdata = slice_rdata | (tbl_rdata[64*slice +: 64] & {64{read_select[slice]}});
    end
  end

  // ACCESS
  // After a core reset the port waits a few cycles so that a reply still on
  // its way from a slice is not taken for the reply to the repeated access.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      launch      <= 1'b0;
      core_state  <= CORE_GUARD;
      guard_count <= 4'd0;
      pending     <= 8'd0;
      tbl_valid   <= 8'd0;
      drain_req   <= 1'b0;
      drain_count <= 2'd0;
      core_ack    <= 1'b0;
      core_busy   <= 1'b0;
    end
    else begin
      tbl_valid <= 8'd0;
      launch    <= take;

      unique case (core_state)
        CORE_GUARD: begin
          guard_count <= guard_count + 4'd1;
          if (guard_count == 4'(GUARD_CYCLES - 1)) begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_IDLE: begin
          if (take) begin
            core_state <= CORE_LAUNCH;
            core_busy  <= 1'b1;
          end
        end

        CORE_LAUNCH: begin
          if (is_table) begin
            core_state <= CORE_TABLE;
            tbl_valid  <= target;
            pending    <= target;
          end
          else if (is_drain) begin
            core_state  <= CORE_DRAIN;
            drain_req   <= 1'b1;
            drain_count <= 2'd0;
          end
          else begin
            core_state <= CORE_ACK;
            core_ack   <= 1'b1;
          end
        end

        CORE_TABLE: begin
          pending <= pending & ~tbl_done;
          if ((pending & ~tbl_done) == 8'd0) begin
            core_state <= CORE_REPLY;
          end
        end

        CORE_REPLY: begin
          core_state <= CORE_ACK;
          core_ack   <= 1'b1;
        end

        // drain_done is ignored for the first cycles of a drain, while the
        // engine may still be showing the state from before the request.
        CORE_DRAIN: begin
          if (drain_count != 2'(DRAIN_DELAY)) begin
            drain_count <= drain_count + 2'd1;
          end
          else if (drain_done) begin
            core_state <= CORE_ACK;
            drain_req  <= 1'b0;
            core_ack   <= 1'b1;
          end
        end

        CORE_ACK: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            core_ack   <= 1'b0;
            core_busy  <= 1'b0;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // MBIST WAIT
  // An access taken in the first cycle of a run is held in its slice until
  // the run ends, so bist_busy may arrive a cycle late.
  always_ff @(posedge core_clk) begin
    bist_wait <= bist_busy;
  end

  assign take = (core_state == CORE_IDLE) & request_sync & ~bist_wait;

  // COMMAND AND READ DATA
  // The hold registers are stable while the request is high, so they are
  // sampled here without synchronizers. core_rdata stays still from the rise
  // of core_ack until the next access. The command gate also opens in
  // reset, which clears the command.
  assign command_fill = launch | ~core_rst_n;

  lpm_clock_gate u_command_gate (
    .clk     (core_clk),
    .en      (command_fill),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  lpm_clock_gate u_read_gate (
    .clk     (core_clk),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!core_rst_n) begin
      tbl_we    <= 1'b0;
      tbl_addr  <= '0;
      tbl_wdata <= '0;
    end
    else begin
      tbl_we    <= hold_we;
      tbl_addr  <= hold_addr[10:0];
      tbl_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge read_clk) begin
    read_select <= hold_we ? 8'd0 : target;
    read_mask   <= width_mask;
  end

  // The reply word is registered before it is used, because tbl_done
  // reaches the port late from the slice edges. It loads in every cycle of
  // CORE_TABLE, so its last load is the one in which the final done arrives.
  assign reply_fill = core_state == CORE_TABLE;

  lpm_clock_gate u_reply_gate (
    .clk     (core_clk),
    .en      (reply_fill),
    .test_en (scan_en),
    .gclk    (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_rdata <= slice_rdata;
  end

  always_comb begin
    rdata_next = core_rdata;
    if (core_state == CORE_IDLE) begin
      rdata_next = '0;
    end
    else if (core_state == CORE_REPLY && read_select != 8'd0) begin
      rdata_next = reply_rdata & read_mask;
    end
  end

  // REVISION READ
  // The IDCODE is ORed into the next value in the launch cycle, when
  // core_rdata has just been cleared in CORE_IDLE and is held. Each register
  // keeps its old next-state logic with one term added, so the change can be
  // made on spare gates in metal alone.
  assign revision_rdata = {32'd0, idcode} & {64{launch & is_revision}};

  always_ff @(posedge core_clk) begin
    core_rdata <= rdata_next | revision_rdata;
  end

endmodule
