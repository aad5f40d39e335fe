`timescale 1ns/1ps

// Four-state check that every control output of the engine is known after reset.
`ifndef ENGINE_TOP
`define ENGINE_TOP lpm_engine
`endif

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int SYNC_CYCLES = 3;
  localparam int WATCH_CYCLES = 400;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;

  always #0.4444 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  always #10.0 tck = ~tck;

  // DESIGN
  // Inputs stay idle, and every flop and memory word starts unknown.
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  wire        tdo;
  wire        req0_ready;
  wire        req1_ready;
  wire        rsp0_valid;
  wire        rsp1_valid;
  wire        pkt_out_valid;
  wire        cfg_ack;
  wire [31:0] rsp0_value;
  wire [31:0] rsp1_value;
  wire [63:0] cfg_rdata;

  `ENGINE_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .req0_valid    (1'b0),
    .req0_ready    (req0_ready),
    .req0_key      (64'h0),
    .req0_plen     (7'h0),
    .req0_map      (12'h0),
    .req0_tag      (13'h0),
    .req1_valid    (1'b0),
    .req1_ready    (req1_ready),
    .req1_key      (64'h0),
    .req1_plen     (7'h0),
    .req1_map      (12'h0),
    .req1_tag      (13'h0),
    .rsp0_valid    (rsp0_valid),
    .rsp0_ready    (1'b1),
    .rsp0_value    (rsp0_value),
    .rsp0_hit      (),
    .rsp0_tag      (),
    .rsp1_valid    (rsp1_valid),
    .rsp1_ready    (1'b1),
    .rsp1_value    (rsp1_value),
    .rsp1_hit      (),
    .rsp1_tag      (),
    .pkt_in_valid  (1'b0),
    .pkt_in_data   (512'h0),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_data  (),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (16'h0),
    .cfg_wdata     (64'h0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // CONTROL OUTPUTS
  // Data buses are left out, since each is qualified by a valid or by
  // cfg_ack, and so are the scan outputs, which carry flop contents.
  wire [6:0] control = {tdo, req0_ready, req1_ready, rsp0_valid, rsp1_valid, pkt_out_valid, cfg_ack};
  string names [7] = '{"tdo", "req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "pkt_out_valid", "cfg_ack"};

  int errors = 0;

  task automatic check_known(string when);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if ($isunknown(control[6 - bit_index])) begin
        if (errors < 20)
          $display("ERROR at %0.3f ns: %s is %b %s", $realtime, names[bit_index], control[6 - bit_index], when);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  // All three resets at their minimum length from power-up, then idle.
  // The core side must hold its ready and valid outputs low through the
  // last cycles of its reset.
  initial begin
    fork
      begin
        #20.0;
        trst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES - 4) @(posedge core_clk);
        repeat (4) begin
          @(negedge core_clk);
          if (req0_ready !== 1'b0 || req1_ready !== 1'b0 || rsp0_valid !== 1'b0 || rsp1_valid !== 1'b0) begin
            $display("ERROR at %0.3f ns: ready or valid not low in the core reset: %b%b %b%b", $realtime, req0_ready,
                     req1_ready, rsp0_valid, rsp1_valid);
            errors++;
          end
        end
        @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
    join

    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      check_known("after reset");
    end
    if (errors)
      $error("RESET X FAIL: %0d unknown control outputs", errors);
    else
      $display("RESET X PASS: %0d control outputs known for %0d core_clk cycles after reset", 7, WATCH_CYCLES);
    $finish;
  end

endmodule
