`timescale 1ns/1ps

// Runs MBIST through the TAP on the engine and checks the fail flags.
`ifndef ENGINE_TOP
`define ENGINE_TOP lpm_engine
`endif

package sram_tally_pkg;
  int instances;
  int tested;
  int tested_by_kind [string];
endpackage

// SRAM ACCESS TALLY
// Bound into every macro model that the netlists instantiate, so the count
// comes from their own instances rather than from the fail flags. The binds
// are written from the netlists by scripts/sram_binds.py.
module sram_tally #(
  parameter string KIND       = "",
  parameter int    WORDS      = 256,
  parameter int    ADDR_WIDTH = 8,
  parameter int    BITS       = 64
) (
  input logic                  clk,
  input logic                  ce_in,
  input logic                  we_in,
  input logic [ADDR_WIDTH-1:0] addr_in,
  input logic [BITS-1:0]       wd_in
);

  bit [WORDS-1:0] wrote_zero;
  bit [WORDS-1:0] wrote_one;
  bit [WORDS-1:0] was_read;
  bit [WORDS-1:0] complete;
  int             complete_words = 0;

  initial sram_tally_pkg::instances++;

  // A word counts once it has been written with all zeros, written with all
  // ones and read.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1 && wd_in === '0)
        wrote_zero[addr_in] = 1'b1;
      else if (we_in === 1'b1 && wd_in === '1)
        wrote_one[addr_in] = 1'b1;
      else if (we_in === 1'b0)
        was_read[addr_in] = 1'b1;
      if (wrote_zero[addr_in] && wrote_one[addr_in] && was_read[addr_in] && !complete[addr_in]) begin
        complete[addr_in] = 1'b1;
        complete_words++;
        if (complete_words == WORDS) begin
          sram_tally_pkg::tested++;
          if (sram_tally_pkg::tested_by_kind.exists(KIND))
            sram_tally_pkg::tested_by_kind[KIND]++;
          else
            sram_tally_pkg::tested_by_kind[KIND] = 1;
        end
      end
    end
  end

endmodule

module mbist_netlist_tb;

  localparam bit [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam int SLICES = 8;
  localparam int SRAMS = 6 * SLICES;
  localparam int MAX_POLLS = 20;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;

  always #0.4444 core_clk = ~core_clk;
  always #2.0 cfg_clk = ~cfg_clk;
  always #10.0 tck = ~tck;

  // DESIGN
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;

  `ENGINE_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .req0_valid    (1'b0),
    .req0_ready    (),
    .req0_key      (64'h0),
    .req0_plen     (7'h0),
    .req0_map      (12'h0),
    .req0_tag      (13'h0),
    .req1_valid    (1'b0),
    .req1_ready    (),
    .req1_key      (64'h0),
    .req1_plen     (7'h0),
    .req1_map      (12'h0),
    .req1_tag      (13'h0),
    .rsp0_valid    (),
    .rsp0_ready    (1'b1),
    .rsp0_value    (),
    .rsp0_hit      (),
    .rsp0_tag      (),
    .rsp1_valid    (),
    .rsp1_ready    (1'b1),
    .rsp1_value    (),
    .rsp1_hit      (),
    .rsp1_tag      (),
    .pkt_in_valid  (1'b0),
    .pkt_in_data   (512'h0),
    .pkt_out_valid (),
    .pkt_out_data  (),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (16'h0),
    .cfg_wdata     (64'h0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // TAP ACCESS
  // tms and tdi change on the falling edge of tck, and tdo is sampled on
  // the rising edge. What is read stays four-state, so that an unknown fail
  // flag is reported rather than read as a pass.
  task automatic tap_step(bit mode, bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // From Run-Test/Idle through Select, Capture and Shift, and back to Run-Test/Idle.
  task automatic tap_scan(bit instruction, int width, bit [63:0] data_in, output logic [63:0] data_out);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    if (instruction)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    data_out = '0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      tap_step(bit_index == width - 1, data_in[bit_index], data_out[bit_index]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // TEST
  int errors = 0;

  function automatic int tested_count(string kind);
    return sram_tally_pkg::tested_by_kind.exists(kind) ? sram_tally_pkg::tested_by_kind[kind] : 0;
  endfunction

  initial begin
    bit [31:0] stuck;
    bit [31:0] expect_stuck;
    bit [47:0] expected;
    logic [63:0] seen;
    logic [49:0] status;
    logic ignored;
    int polls;

    stuck = 0;
    void'($value$plusargs("sram_stuck=%h", stuck));
    expect_stuck = stuck;
    void'($value$plusargs("expect_stuck=%h", expect_stuck));
    for (int slice = 0; slice < SLICES; slice++)
      expected[6 * slice +: 6] = {expect_stuck[2], expect_stuck[1], {4{expect_stuck[0]}}};

    // resets at their minimum length, then the TAP to Run-Test/Idle
    #20.0;
    trst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);
    tap_step(1'b0, 1'b0, ignored);

    // start, then poll until done
    tap_scan(1'b1, 4, 64'(IR_MBIST_CTRL), seen);
    tap_scan(1'b0, 1, 64'h1, seen);
    tap_scan(1'b1, 4, 64'(IR_MBIST_STATUS), seen);
    polls = 0;
    do begin
      tap_scan(1'b0, 50, '1, seen);
      status = seen[49:0];
      polls++;
      if ($isunknown(status)) begin
        $display("ERROR at %0.3f ns: MBIST status %b has unknown bits", $realtime, status);
        errors++;
      end
    end while (status[48] !== 1'b1 && polls < MAX_POLLS);

    if (polls == 1) begin
      $display("ERROR: MBIST was already done at the first poll, status %h", status);
      errors++;
    end
    if (status[48] !== 1'b1 || status[49] !== 1'b0) begin
      $display("ERROR: MBIST not done after %0d polls, status %h", polls, status);
      errors++;
    end
    if (status[47:0] !== expected) begin
      $display("ERROR: MBIST fail flags %h, expected %h for stuck bits in kinds %0h", status[47:0], expected, stuck);
      errors++;
    end

    // macro count
    $display("MBIST SRAMS: %0d of %0d tested at every word, %0d instances (%0d node, %0d result, %0d descriptor)",
             sram_tally_pkg::tested, SRAMS, sram_tally_pkg::instances, tested_count("node"), tested_count("result"),
             tested_count("descriptor"));
    if (sram_tally_pkg::instances != SRAMS || sram_tally_pkg::tested != SRAMS) begin
      $display("ERROR: %0d SRAM instances, %0d tested at every word, expected %0d", sram_tally_pkg::instances,
               sram_tally_pkg::tested, SRAMS);
      errors++;
    end

    if (errors)
      $error("MBIST FAIL: %0d errors, stuck bits in kinds %0h", errors, stuck);
    else
      $display("MBIST PASS: fail flags %h as expected for stuck bits in kinds %0h, done after %0d polls at %0.1f us",
               status[47:0], stuck, polls, $realtime / 1000.0);
    $finish;
  end

  initial begin
    #200000.0;
    $error("MBIST FAIL: watchdog at 200 us");
    $finish;
  end

endmodule
