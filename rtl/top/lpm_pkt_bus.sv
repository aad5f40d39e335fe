// Two register stages of the cluster packet bus.
module lpm_pkt_bus (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         stage1_valid;
  logic [511:0] stage1_data;
  logic         stage2_valid;
  logic [511:0] stage2_data;

  // The stages have no reset so that beats keep moving through a core reset.
  // Each stage is its own block so that placement can find it by name.
  always_ff @(posedge clk) begin : west_stage
    stage1_valid <= in_valid;
    stage1_data  <= in_data;
  end

  always_ff @(posedge clk) begin : east_stage
    stage2_valid <= stage1_valid;
    stage2_data  <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
