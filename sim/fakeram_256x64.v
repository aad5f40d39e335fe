// Simulation model of the fakeram_256x64 macro.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [BITS-1:0] stuck_ones;    // OR-ed into reads of the faulty word
  reg [31:0]     stuck_mask;
  integer        stuck_word;    // 5 unless +sram_stuck_word names another
  reg [ADDR_WIDTH-1:0] stuck_addr;
  integer        j;

  // FAULT INJECTION
  // A faulty word that the macro does not hold plants no fault.
  initial begin
    stuck_ones = {BITS{1'b0}};
    stuck_mask = 32'd0;
    if (!$value$plusargs("sram_stuck_word=%d", stuck_word))
      stuck_word = 5;
    stuck_addr = stuck_word[ADDR_WIDTH-1:0];
    if (stuck_word < WORD_DEPTH && $value$plusargs("sram_stuck=%h", stuck_mask)) begin
      if ((stuck_mask & 32'd1) != 32'd0)
        stuck_ones[3] = 1'b1;
    end
  end

  // ACCESS
  // A write replaces the word and the read port returns the old word, unlike
  // the library model, which ORs the write data into the word. Reads with
  // ce_in low return X, as in the library model. An unknown ce_in, we_in or
  // addr_in during a possible write corrupts what it could have written.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (j = 0; j < WORD_DEPTH; j = j + 1)
          mem[j] <= {BITS{1'bx}};
        rd_out <= {BITS{1'bx}};
      end
      else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        if (addr_in == stuck_addr)
          rd_out <= mem[addr_in] | stuck_ones;
        else
          rd_out <= mem[addr_in];
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end
    else begin
      if (corrupt_mem_on_X_p && (we_in !== 1'b0)) begin
        if (^addr_in === 1'bx) begin
          for (j = 0; j < WORD_DEPTH; j = j + 1)
            mem[j] <= {BITS{1'bx}};
        end
        else begin
          mem[addr_in] <= {BITS{1'bx}};
        end
      end
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
