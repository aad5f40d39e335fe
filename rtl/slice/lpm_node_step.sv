// Decode of one stride-4 tree-bitmap node read from a node bank.
module lpm_node_step
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   issue_valid,
  input  node_issue_t            issue,
  input  logic [63:0]            rdata,   // bits 63:50 are reserved

  output logic                   done_valid,
  output logic [THREAD_BITS-1:0] done_thread,
  output step_result_t           done_result
);

  // READ STAGE
  logic                   read_valid;
  logic [THREAD_BITS-1:0] read_thread;
  logic [3:0]             read_chunk;
  logic [2:0]             read_remain;
  logic                   read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_thread <= issue.thread;
    read_chunk  <= issue.chunk;
    read_remain <= issue.remain;
    read_last   <= issue.last;
  end

  // NODE REGISTER
  logic                   node_valid;
  logic [THREAD_BITS-1:0] node_thread;
  logic [3:0]             node_chunk;
  logic [2:0]             node_remain;
  logic                   node_last;
  logic [14:0]            node_internal;
  logic [15:0]            node_external;
  logic [9:0]             node_child;
  logic [7:0]             node_result;
  logic                   node_leaf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end
    else begin
      node_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    node_thread   <= read_thread;
    node_chunk    <= read_chunk;
    node_remain   <= read_remain;
    node_last     <= read_last;
    node_internal <= rdata[14:0];
    node_external <= rdata[30:15];
    node_child    <= rdata[40:31];
    node_result   <= rdata[48:41];
    node_leaf     <= rdata[49];
  end

  // BITMAP MATCH
  // The prefix of length j inside the stride has internal bit 2^j - 1 plus
  // its j bits. The rank of each of the four candidates is counted here,
  // and the longest one that the remaining length allows is picked.
  logic [3:0]  prefix_index [4];
  logic [3:0]  prefix_rank [4];
  logic [3:0]  match_rank;
  logic        match_found;
  logic        external_set;
  logic        full_stride;
  logic [3:0]  external_rank;
  logic [3:0]  internal_count;
  logic [7:0]  leaf_base;

  assign prefix_index[0] = 4'd0;
  assign prefix_index[1] = 4'd1 + {3'd0, node_chunk[3]};
  assign prefix_index[2] = 4'd3 + {2'd0, node_chunk[3:2]};
  assign prefix_index[3] = 4'd7 + {1'd0, node_chunk[3:1]};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      prefix_rank[j] = '0;
      for (int i = 0; i < 15; i++) begin
        if (4'(i) < prefix_index[j]) begin
          prefix_rank[j] = prefix_rank[j] + 4'(node_internal[i]);
        end
      end
    end
  end

  always_comb begin
    match_found = 1'b0;
    match_rank  = '0;
    for (int j = 0; j < 4; j++) begin
      if (node_remain >= 3'(j) && node_internal[prefix_index[j]]) begin
        match_found = 1'b1;
        match_rank  = prefix_rank[j];
      end
    end
  end

  assign external_set = node_external[node_chunk];
  assign full_stride  = (node_remain == 3'd4);

  always_comb begin
    external_rank = '0;
    for (int i = 0; i < 16; i++) begin
      if (4'(i) < node_chunk) begin
        external_rank = external_rank + 4'(node_external[i]);
      end
    end
  end

  always_comb begin
    internal_count = '0;
    for (int i = 0; i < 15; i++) begin
      internal_count = internal_count + 4'(node_internal[i]);
    end
  end

  assign leaf_base = node_result + 8'(internal_count);

  // MATCH REGISTER
  logic                   rank_valid;
  logic [THREAD_BITS-1:0] rank_thread;
  logic                   rank_internal_found;
  logic                   rank_leaf_found;
  logic                   rank_descend;
  logic [3:0]             rank_internal;
  logic [3:0]             rank_external;
  logic [9:0]             rank_child;
  logic [7:0]             rank_result;
  logic [7:0]             rank_leaf_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end
    else begin
      rank_valid <= node_valid;
    end
  end

  always_ff @(posedge clk) begin
    rank_thread         <= node_thread;
    rank_internal_found <= match_found;
    rank_leaf_found     <= node_leaf & full_stride & external_set;
    rank_descend        <= ~node_leaf & full_stride & external_set & ~node_last;
    rank_internal       <= match_rank;
    rank_external       <= external_rank;
    rank_child          <= node_child;
    rank_result         <= node_result;
    rank_leaf_base      <= leaf_base;
  end

  // ADDRESSES
  // A full-stride prefix in a leaf is longer than any internal one.
  step_result_t result;

  always_comb begin
    result.descend = rank_descend;
    result.child   = rank_child + 10'(rank_external);
    result.match   = rank_leaf_found | rank_internal_found;
    if (rank_leaf_found) begin
      result.match_addr = rank_leaf_base + 8'(rank_external);
    end
    else begin
      result.match_addr = rank_result + 8'(rank_internal);
    end
  end

  // STEP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end
    else begin
      done_valid <= rank_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_thread <= rank_thread;
    done_result <= result;
  end

endmodule
