// SRAM and context activity inside every slice during the bench's measured window.
module lpm_bank_probe #(
  parameter string KIND  = "node",
  parameter int    WIDTH = 64
) (
  input logic             clk,
  input logic             ce,
  input logic             we,
  input logic [WIDTH-1:0] rdata
);

  int         cycles = 0;
  int         reads = 0;
  int         writes = 0;
  int         words = 0;
  longint     word_toggles = 0;
  longint     pin_toggles = 0;
  logic [WIDTH-1:0] word_last;
  logic [WIDTH-1:0] rdata_last;
  bit         word_due = 1'b0;
  bit         was_measuring = 1'b0;

  // A read's word is at the pins in the cycle after the read. Between
  // reads the model drives x, which a four-state run leaves out of
  // pin_toggles and a two-state run draws at random.
  always @(posedge clk) begin
    if (lpm_tb.measuring) begin
      cycles++;
      reads += int'(ce === 1'b1 && we === 1'b0);
      writes += int'(ce === 1'b1 && we === 1'b1);
      pin_toggles += $countones(rdata ^ rdata_last);
      if (word_due && words > 0)
        word_toggles += $countones(rdata ^ word_last);
      if (word_due)
        words++;
    end
    if (word_due)
      word_last = rdata;
    if (was_measuring && !lpm_tb.measuring && cycles > 0)
      $display("activity: %s bank %m: %0.3f reads a cycle (%0d in %0d cycles, %0d writes), a read word differs from the one before in %0.3f of its %0d bits, the pins toggle %0.3f of them a cycle",
               KIND, 1.0 * reads / cycles, reads, cycles, writes, words > 1 ? 1.0 * word_toggles / (WIDTH * (words - 1)) : 0.0,
               WIDTH, 1.0 * pin_toggles / (WIDTH * cycles));
    was_measuring = lpm_tb.measuring;
    word_due = ce === 1'b1 && we === 1'b0;
    rdata_last = rdata;
  end

endmodule

module lpm_context_probe #(
  parameter int THREADS    = 18,
  parameter int COUNT_BITS = 5
) (
  input logic                  clk,
  input logic [COUNT_BITS-1:0] free_count
);

  int     cycles = 0;
  longint busy = 0;
  int     busy_most = 0;
  bit     was_measuring = 1'b0;

  always @(posedge clk) begin
    if (lpm_tb.measuring) begin
      cycles++;
      busy += THREADS - int'(free_count);
      if (THREADS - int'(free_count) > busy_most)
        busy_most = THREADS - int'(free_count);
    end
    if (was_measuring && !lpm_tb.measuring && cycles > 0)
      $display("activity: contexts %m: %0.2f of %0d busy on average, %0d at most", 1.0 * busy / cycles, THREADS,
               busy_most);
    was_measuring = lpm_tb.measuring;
  end

endmodule

// BINDINGS
// The macro's own pins are counted, after the MBIST collar.
bind lpm_sram_256x64 lpm_bank_probe #(.KIND("node"), .WIDTH(64)) u_activity (
  .clk   (clk),
  .ce    (macro_ce),
  .we    (macro_we),
  .rdata (rdata)
);

bind lpm_sram_256x32 lpm_bank_probe #(.KIND("result"), .WIDTH(32)) u_activity (
  .clk   (clk),
  .ce    (macro_ce),
  .we    (macro_we),
  .rdata (rdata)
);

bind lpm_sram_64x28 lpm_bank_probe #(.KIND("descriptor"), .WIDTH(28)) u_activity (
  .clk   (clk),
  .ce    (macro_ce),
  .we    (macro_we),
  .rdata (rdata)
);

bind lpm_intake lpm_context_probe #(.THREADS(lpm_pkg::THREADS), .COUNT_BITS(lpm_pkg::COUNT_BITS)) u_activity (
  .clk        (clk),
  .free_count (free_count)
);
