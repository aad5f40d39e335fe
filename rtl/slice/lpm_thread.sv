// One thread context: the call it holds and the state of its walk.
module lpm_thread
  import lpm_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          alloc,
  input  call_t                         alloc_call,
  input  logic [5:0]                    alloc_desc,

  input  logic                          desc_grant,
  input  logic                          desc_done,
  input  desc_result_t                  desc_result,

  input  logic                          node_grant,
  input  logic [NODE_BANKS-1:0]         step_done,
  input  step_result_t [NODE_BANKS-1:0] step_result,

  input  logic                          finish_grant,

  output logic                          idle,
  output logic                          desc_request,
  output desc_issue_t                   desc_issue,
  output logic [NODE_BANKS-1:0]         node_request,
  output node_issue_t                   node_issue,
  output logic                          finish_request,
  output finish_t                       finish_info
);

  call_t         call;
  thread_state_t state;
  logic [9:0]    addr;          // node address, descriptor index or target
  logic [3:0]    level;
  logic          slot_phase;
  logic          redirect;
  logic          best_valid;
  logic [7:0]    best_addr;

  logic          call_clk;
  logic          walk_clk;
  logic          walk_enable;
  logic          step_any;
  step_result_t  step;
  logic [6:0]    remain_full;

  // CLOCK GATES
  // The walk state is clocked in every cycle that it waits for a grant,
  // so the grants, which settle late, reach only the flop inputs.
  logic waiting;

  assign step_any    = |step_done;
  assign waiting     = (state == STATE_DESC) | (state == STATE_NODE) | (state == STATE_FINISH);
  assign walk_enable = ~rst_n | alloc | waiting | desc_done | step_any;

  lpm_clock_gate u_call_gate (
    .clk     (clk),
    .en      (alloc),
    .test_en (scan_en),
    .gclk    (call_clk)
  );

  lpm_clock_gate u_walk_gate (
    .clk     (clk),
    .en      (walk_enable),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  // CALL
  always_ff @(posedge call_clk) begin
    call <= alloc_call;
  end

  // WALK STATE
  // The step result comes from the bank of the node that was read, which is
  // the bank named by the low address bits held since the grant.
  assign step = step_result[addr[1:0]];

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      addr       <= '0;
      level      <= '0;
      slot_phase <= 1'b0;
      redirect   <= 1'b0;
      best_valid <= 1'b0;
      best_addr  <= '0;
    end
    else if (alloc) begin
      state      <= STATE_DESC;
      addr       <= {4'd0, alloc_desc};
      level      <= '0;
      slot_phase <= 1'b0;
      redirect   <= 1'b0;
      best_valid <= 1'b0;
    end
    else if (desc_grant) begin
      state <= STATE_DESC_WAIT;
    end
    else if (desc_done) begin
      addr <= desc_result.value;
      case (desc_result.outcome)
        OUTCOME_WALK: begin
          state <= STATE_NODE;
        end
        OUTCOME_SLOT: begin
          state      <= STATE_DESC;
          slot_phase <= 1'b1;
        end
        OUTCOME_REDIRECT: begin
          state    <= STATE_FINISH;
          redirect <= 1'b1;
        end
        default: begin
          state <= STATE_FINISH;
        end
      endcase
    end
    else if (node_grant) begin
      state <= STATE_NODE_WAIT;
    end
    else if (step_any) begin
      if (step.match) begin
        best_valid <= 1'b1;
        best_addr  <= step.match_addr;
      end
      if (step.descend) begin
        state <= STATE_NODE;
        addr  <= step.child;
        level <= level + 4'd1;
      end
      else begin
        state <= STATE_FINISH;
      end
    end
    else if (finish_grant) begin
      state <= STATE_IDLE;
    end
  end

  // REQUESTS
  assign idle           = (state == STATE_IDLE);
  assign desc_request   = (state == STATE_DESC);
  assign finish_request = (state == STATE_FINISH);

  always_comb begin
    node_request = '0;
    node_request[addr[1:0]] = (state == STATE_NODE);
  end

  // NODE ISSUE
  assign remain_full = call.plen - {1'b0, level, 2'b00};

  assign node_issue.thread = THREAD_BITS'(INDEX);
  assign node_issue.word   = addr[9:2];
  assign node_issue.chunk  = call.key[63 - 4 * level -: 4];
  assign node_issue.remain = (remain_full >= 7'd4) ? 3'd4 : remain_full[2:0];
  assign node_issue.last   = (level == 4'd15);

  // DESCRIPTOR ISSUE
  assign desc_issue.thread     = THREAD_BITS'(INDEX);
  assign desc_issue.addr       = addr[5:0];
  assign desc_issue.slot       = call.slot;
  assign desc_issue.redirected = call.redirected;
  assign desc_issue.plen_bad   = (call.plen > 7'd64);
  assign desc_issue.slot_phase = slot_phase;

  // FINISH
  assign finish_info.redirect    = redirect;
  assign finish_info.hit         = best_valid;
  assign finish_info.result_addr = best_addr;
  assign finish_info.target      = addr[8:0];
  assign finish_info.key         = call.key;
  assign finish_info.plen        = call.plen;
  assign finish_info.tag         = call.tag;
  assign finish_info.port        = call.port;

endmodule
