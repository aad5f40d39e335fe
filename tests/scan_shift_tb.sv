`timescale 1ns/1ps

// Shifts a random pattern through every scan chain of the netlist.
`ifndef SCAN_TOP
`ifdef SCAN_ENGINE
`define SCAN_TOP lpm_engine
`else
`define SCAN_TOP lpm_slice
`endif
`endif

module scan_shift_tb;

`ifdef SCAN_ENGINE
  localparam int CHAINS = `SCAN_ENGINE;
`else
  localparam int CHAINS = 20;
`endif
  localparam int MAX_FLOPS = 4096;
  localparam real PERIOD_NS = 4.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Both functional clocks shift at 250 MHz in phase, and resets stay high.
`ifdef SCAN_ENGINE
  `SCAN_TOP dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .cfg_clk    (clk),
    .cfg_rst_n  (1'b1),
    .tck        (1'b0),
    .trst_n     (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_TOP dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CHAIN TABLE
  int  flops [CHAINS];
  bit  inverted [CHAINS];
  bit  listed [CHAINS];
  int  longest = 0;

  task automatic read_table();
    string path;
    int    file;
    int    index;
    int    length;
    int    polarity;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", index, length, polarity) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1 || length > MAX_FLOPS)
        $fatal(1, "SCAN SHIFT FAIL: bad line for chain %0d in %s", index, path);
      flops[index] = length;
      inverted[index] = polarity[0];
      listed[index] = 1'b1;
      if (length > longest)
        longest = length;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (!listed[chain])
        $fatal(1, "SCAN SHIFT FAIL: chain %0d is missing from %s", chain, path);
  endtask

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, away from
  // the zero-delay clock tree.
  bit [CHAINS-1:0] pattern [];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int cycles;
    int total_errors;
    read_table();
    total_errors = 0;
    cycles = longest + 64;
    pattern = new[cycles];
    foreach (pattern[cycle])
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = $urandom_range(1);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= flops[chain]) begin
          logic expected;
          expected = pattern[cycle - flops[chain]][chain] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("ERROR: chain %0d after %0d shifts reads %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
            errors[chain]++;
          end
        end
      end
      if (cycle < cycles)
        scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < 64)
        errors[chain]++;
      if (errors[chain])
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, flops[chain], errors[chain], checked[chain]);
      total_errors += errors[chain];
    end
    if (total_errors)
      $error("SCAN SHIFT FAIL: %0d wrong bits", total_errors);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d to %0d flops, %0d shifts", CHAINS, flops.min()[0], longest, cycles);
    $finish;
  end

endmodule
