// Half-depth node bank: fakeram7_128x64 behind its MBIST collar.
module lpm_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_run,
  input  logic        bist_clear,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        held;
  logic        read_empty;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // EMPTY WORDS
  // The port keeps the 256-word bank's address. Words 128 to 255 are not
  // held, so a write there is dropped and a read returns 0 without a macro
  // access. The flag follows each access, as the macro's read port does.
  assign held = ~addr[7];

  always_ff @(posedge clk) begin
    if (ce) begin
      read_empty <= addr[7];
    end
  end

  assign rdata = macro_rdata & {64{~read_empty}};

  // The 7-bit collar leaves out the upper half of the MBIST count.
  lpm_bist_collar #(
    .DATA_WIDTH (64),
    .ADDR_WIDTH (7)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ce & held),
    .we          (we & held),
    .addr        (addr[6:0]),
    .wdata       (wdata),
    .bist_run    (bist_run),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata),
    .macro_rdata (macro_rdata)
  );

  fakeram7_128x64 u_sram (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
