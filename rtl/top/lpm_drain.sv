// Count of calls in flight for the DRAIN register.
module lpm_drain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       drain_req,
  input  logic [1:0] accept,       // request taken at port N
  input  logic [1:0] deliver,      // response taken at port N
  output logic       block,
  output logic       drain_done
);

  logic [11:0] outstanding;
  logic [1:0]  accept_late;
  logic [1:0]  deliver_late;
  logic        pending;
  logic        settled;

  // The port handshakes are registered before the count to keep the
  // response ready pins off the adder. Requests stop on the edge after
  // drain_req rises, and two cycles later the count holds every call
  // accepted before the drain.
  assign block = drain_req | pending | settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding  <= '0;
      accept_late  <= '0;
      deliver_late <= '0;
      pending      <= 1'b0;
      settled      <= 1'b0;
      drain_done   <= 1'b0;
    end else begin
      accept_late  <= accept;
      deliver_late <= deliver;
      outstanding  <= outstanding + 12'(accept_late[0]) + 12'(accept_late[1]) - 12'(deliver_late[0]) - 12'(deliver_late[1]);
      pending      <= drain_req;
      settled      <= drain_req & pending;
      drain_done   <= drain_req & settled & (outstanding == 12'd0);
    end
  end

endmodule
