// MBIST collar between an SRAM macro and its functional port.
module lpm_bist_collar #(
  parameter int DATA_WIDTH = 64,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ce,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] wdata,

  input  logic                  bist_run,
  input  logic                  bist_clear,
  input  logic                  bist_we,
  input  logic                  bist_re,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  output logic                  bist_fail,

  output logic                  macro_ce,
  output logic                  macro_we,
  output logic [ADDR_WIDTH-1:0] macro_addr,
  output logic [DATA_WIDTH-1:0] macro_wdata,
  input  logic [DATA_WIDTH-1:0] macro_rdata
);

  logic in_range;
  logic compare_pending;
  logic expected;
  logic mismatch;

  // ADDRESS RANGE
  // A bank with fewer than 256 words takes part only at the addresses it
  // holds, so the upper part of the count does not alias onto its words.
  if (ADDR_WIDTH < 8) begin : g_short
    assign in_range = (bist_addr[7:ADDR_WIDTH] == '0);
  end
  else begin : g_full
    assign in_range = 1'b1;
  end

  // MACRO INPUT MUXES
  always_comb begin
    if (bist_run) begin
      macro_ce    = (bist_we | bist_re) & in_range;
      macro_we    = bist_we & in_range;
      macro_addr  = bist_addr[ADDR_WIDTH-1:0];
      macro_wdata = {DATA_WIDTH{bist_data}};
    end
    else begin
      macro_ce    = ce;
      macro_we    = we;
      macro_addr  = addr;
      macro_wdata = wdata;
    end
  end

  // READ COMPARISON
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
    end
    else begin
      compare_pending <= bist_run & bist_re & ~bist_we & in_range;
    end
  end

  always_ff @(posedge clk) begin
    expected <= bist_data;
  end

  assign mismatch = (macro_rdata != {DATA_WIDTH{expected}});

  // STICKY FAIL FLAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end
    else if (bist_clear) begin
      bist_fail <= 1'b0;
    end
    else if (compare_pending & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
