// Result bank: fakeram7_256x32 behind its MBIST collar.
module lpm_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_run,
  input  logic        bist_clear,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  lpm_bist_collar #(
    .DATA_WIDTH (32),
    .ADDR_WIDTH (8)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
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
    .macro_rdata (rdata)
  );

  fakeram7_256x32 u_sram (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
