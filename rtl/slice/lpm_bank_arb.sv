// Round-robin grant of one SRAM bank among the contexts, with a table slot.
module lpm_bank_arb #(
  parameter int REQUESTERS = 16,
  parameter int PAYLOAD    = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hold,            // MBIST owns the bank
  input  logic [REQUESTERS-1:0]                 request,
  input  logic [REQUESTERS-1:0][PAYLOAD-1:0]    payload,
  input  logic                                  table_request,
  output logic [REQUESTERS-1:0]                 grant,
  output logic                                  grant_valid,
  output logic [PAYLOAD-1:0]                    grant_payload,
  output logic                                  table_grant
);

  logic [REQUESTERS-1:1] above_last;   // requesters after the last grant
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] upper;
  logic [REQUESTERS-1:0] upper_first;
  logic [REQUESTERS-1:0] lower_first;
  logic                  open;

  // TABLE SLOT
  // A table access takes the bank ahead of the contexts. The port sends one
  // command at a time, so this costs the contexts little.
  assign table_grant = table_request & ~hold;
  assign open        = ~hold & ~table_request;

  // ROUND ROBIN
  assign eligible = request & {REQUESTERS{open}};
  assign upper    = eligible & {above_last, 1'b0};

  assign upper_first = upper & (~upper + 1'b1);
  assign lower_first = eligible & (~eligible + 1'b1);

  assign grant       = (upper != '0) ? upper_first : lower_first;
  assign grant_valid = (eligible != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end
    else if (grant_valid) begin
      above_last <= (REQUESTERS - 1)'(~((grant << 1) - 1'b1) >> 1);
    end
  end

  // PAYLOAD MUX
  always_comb begin
    grant_payload = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      grant_payload = grant_payload | (payload[i] & {PAYLOAD{grant[i]}});
    end
  end

endmodule
