// March C- sequencer for every SRAM of the engine.
module lpm_mbist_seq (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        start_tck,

  output logic        bist_run,
  output logic        bist_clear,
  output logic        bist_we,
  output logic        bist_re,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_last,
  input  logic [47:0] bist_fail,
  input  logic [7:0]  bist_done,

  output logic [1:0]  run_code,     // run state for the TAP, one bit per change
  output logic        busy,
  output logic [47:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    COLLECT,
    SETTLE,
    FINISH
  } seq_state_t;

  localparam int SETTLE_CYCLES = 4;
  localparam int DONE_TIMEOUT  = 255;

  // Run state as the TAP sees it. Every change moves one bit: a start goes
  // from IDLE or DONE to BUSY, the end of a run from BUSY to DONE, and a core
  // reset from BUSY to IDLE, or from DONE through CLEARED to IDLE.
  localparam logic [1:0] RUN_IDLE    = 2'b00;
  localparam logic [1:0] RUN_BUSY    = 2'b01;
  localparam logic [1:0] RUN_DONE    = 2'b11;
  localparam logic [1:0] RUN_CLEARED = 2'b10;
  localparam int         CLEAR_DWELL = 4;

  seq_state_t state;
  logic       start_sync;
  logic       start_seen;
  logic       start_rise;
  logic [2:0] element;
  logic [7:0] count;
  logic       write_phase;
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       element_end;
  logic [7:0] done_seen;
  logic [7:0] wait_count;
  logic [47:0] missing;
  logic       sequence_enable;
  logic       sequence_clk;
  logic [1:0] run;
  logic [CLEAR_DWELL-1:0] low_age;
  logic       dwell_over;

  // START FROM THE TAP
  lpm_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk (core_clk),
    .d   (start_tck),
    .q   (start_sync)
  );

  // The edge detector leaves reset as if start were already high, so a start
  // still set in the TAP across a core reset cannot run the test again. It
  // holds while the run state is CLEARED, so a start that rises then is taken
  // in IDLE.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_seen <= 1'b1;
    end
    else if (run != RUN_CLEARED) begin
      start_seen <= start_sync;
    end
  end

  assign start_rise = start_sync & ~start_seen;

  // MARCH ELEMENTS
  // 0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up (r0)
  always_comb begin
    has_read    = (element != 3'd0);
    has_write   = (element != 3'd5);
    descending  = (element == 3'd3) | (element == 3'd4);
    read_value  = (element == 3'd2) | (element == 3'd4);
    write_value = (element == 3'd1) | (element == 3'd3);
    element_end = (count == 8'd255);
  end

  always_comb begin
    missing = '0;
    for (int slice = 0; slice < 8; slice++) begin
      missing[6*slice +: 6] = {6{~done_seen[slice]}};
    end
  end

  // SEQUENCER
  // Nothing changes in IDLE until a start, so the sequencer's clock runs only
  // in reset, on the start and through the test.
  assign sequence_enable = ~core_rst_n | start_rise | (state != IDLE) | (run == RUN_CLEARED);

  lpm_clock_gate u_sequence_gate (
    .clk     (core_clk),
    .en      (sequence_enable),
    .test_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!core_rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      count       <= 8'd0;
      write_phase <= 1'b0;
      done_seen   <= 8'd0;
      wait_count  <= 8'd0;
      bist_run    <= 1'b0;
      bist_clear  <= 1'b0;
      bist_we     <= 1'b0;
      bist_re     <= 1'b0;
      bist_addr   <= 8'd0;
      bist_data   <= 1'b0;
      bist_last   <= 1'b0;
    end
    else begin
      bist_clear <= 1'b0;
      bist_we    <= 1'b0;
      bist_re    <= 1'b0;
      bist_last  <= 1'b0;

      unique case (state)
        IDLE: begin
          if (start_rise && run != RUN_CLEARED) begin
            state      <= CLEAR;
            bist_run   <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        CLEAR: begin
          state       <= MARCH;
          element     <= 3'd0;
          count       <= 8'd0;
          write_phase <= 1'b0;
        end

        // A descending element runs the same count with every address bit
        // inverted.
        MARCH: begin
          bist_addr <= count ^ {8{descending}};
          if (has_read && !write_phase) begin
            bist_re   <= 1'b1;
            bist_data <= read_value;
          end
          else begin
            bist_we   <= 1'b1;
            bist_data <= write_value;
          end

          if (has_read && has_write && !write_phase) begin
            write_phase <= 1'b1;
          end
          else begin
            write_phase <= 1'b0;
            count       <= count + 8'd1;
            if (element_end && element == 3'd5) begin
              bist_last  <= 1'b1;
              state      <= COLLECT;
              done_seen  <= 8'd0;
              wait_count <= 8'd0;
            end
            else if (element_end) begin
              element <= element + 3'd1;
            end
          end
        end

        // A slice that never reports done would hold every lookup and register
        // access for ever, so the wait is bounded and such a slice is failed.
        COLLECT: begin
          done_seen  <= done_seen | bist_done;
          wait_count <= wait_count + 8'd1;
          if ((done_seen | bist_done) == 8'hFF || wait_count == 8'(DONE_TIMEOUT)) begin
            state      <= SETTLE;
            wait_count <= 8'd0;
          end
        end

        // The fail flags leave the slices through their own registers, so they
        // are sampled a few cycles after the last done.
        SETTLE: begin
          wait_count <= wait_count + 8'd1;
          if (wait_count == 8'(SETTLE_CYCLES - 1)) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state    <= IDLE;
          bist_run <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RUN STATE AND FAIL FLAGS
  // A core reset first lowers bit 0 (BUSY to IDLE, DONE to CLEARED), and bit 1
  // falls only after bit 0 has been low for CLEAR_DWELL cycles, so the two
  // bits never change within a few cycles of each other. The same rule also
  // sets a known state from power-up within the minimum reset. CLEARED goes
  // on to IDLE the same way after a reset too short to finish it.
  always_ff @(posedge sequence_clk) begin
    low_age <= {low_age[CLEAR_DWELL-2:0], ~run[0]};
  end

  assign dwell_over = &low_age;

  always_ff @(posedge sequence_clk) begin
    if (!core_rst_n) begin
      run[0] <= 1'b0;
      run[1] <= run[1] & ~dwell_over;
    end
    else if (run == RUN_CLEARED) begin
      run[1] <= ~dwell_over;
    end
    else if (state == IDLE && start_rise) begin
      run <= RUN_BUSY;
    end
    else if (state == FINISH) begin
      run <= RUN_DONE;
    end
  end

  // The flags change only on the edge that enters DONE, and the TAP shows
  // them only while it sees DONE. Neither a start nor a reset clears them,
  // because the TAP may still see DONE for a few tck edges after either.
  always_ff @(posedge sequence_clk) begin
    if (core_rst_n && state == FINISH) begin
      fail <= bist_fail | missing;
    end
  end

  assign run_code = run;
  assign busy     = (run == RUN_BUSY);

endmodule
