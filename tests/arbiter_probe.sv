// Round-robin checks on every grant of every bank arbiter, and wait figures.
module lpm_arbiter_probe #(
  parameter int REQUESTERS = 18
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  hold,
  input logic                  table_request,
  input logic [REQUESTERS-1:0] request,
  input logic [REQUESTERS-1:0] grant,
  input logic                  grant_valid
);

  logic [REQUESTERS-1:0] open_request;
  logic [REQUESTERS-1:0] passed [REQUESTERS];   // others granted while a requester waits
  int                    waited [REQUESTERS];   // open cycles a requester has waited
  int                    order_errors = 0;
  int                    wait_errors = 0;
  int                    grant_errors = 0;

  int     cycles = 0;
  int     busy_cycles = 0;
  int     grants = 0;
  longint waiting = 0;
  longint wait_sum = 0;
  int     wait_most = 0;
  bit     was_measuring = 1'b0;
  bit     report = 1'b0;

  initial
    foreach (waited[i]) begin
      waited[i] = 0;
      passed[i] = '0;
    end

  assign open_request = request & {REQUESTERS{~hold & ~table_request}};

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      foreach (waited[i]) begin
        waited[i] = 0;
        passed[i] = '0;
      end
    end else begin
      if (lpm_tb.measuring && !was_measuring)
        report = lpm_tb.test_name == "virus" && lpm_probe_pkg::path_in_slice($sformatf("%m"), lpm_tb.virus_slice);

      // one grant, to a requester, whenever one may be granted
      if (!$onehot0(grant) || (grant & ~open_request) != '0 || grant_valid !== (open_request != '0)) begin
        grant_errors++;
        if (grant_errors <= 3)
          $error("arbiter %m: grant %b for open requests %b, grant_valid %b", grant, open_request, grant_valid);
      end

      for (int i = 0; i < REQUESTERS; i++) begin
        if (!request[i] || grant[i]) begin
          if (grant[i] && lpm_tb.measuring && report) begin
            wait_sum += waited[i];
            wait_most = waited[i] > wait_most ? waited[i] : wait_most;
          end
          waited[i] = 0;
          passed[i] = '0;
        end else if (open_request[i]) begin
          // round robin: no other requester twice ahead of a waiting one
          if ((grant & passed[i]) != '0) begin
            order_errors++;
            if (order_errors <= 3)
              $error("arbiter %m: requester %0d granted twice while requester %0d waited %0d cycles", $clog2(grant),
                     i, waited[i]);
          end
          passed[i] |= grant;
          waited[i]++;
          if (waited[i] == REQUESTERS) begin
            wait_errors++;
            if (wait_errors <= 3)
              $error("arbiter %m: requester %0d waited %0d open cycles, more than the %0d others", i, waited[i],
                     REQUESTERS - 1);
          end
        end
      end

      if (lpm_tb.measuring) begin
        cycles++;
        busy_cycles += int'(open_request != '0);
        grants += int'(grant_valid);
        waiting += $countones(open_request & ~grant);
      end
    end

    if (was_measuring && !lpm_tb.measuring && cycles > 0 && report)
      $display("arbiter: %m: %0.3f grants a cycle, requests in %0.3f of the cycles, %0.2f waiting on average, %0.2f cycles waited a grant, %0d at most",
               1.0 * grants / cycles, 1.0 * busy_cycles / cycles, 1.0 * waiting / cycles,
               grants > 0 ? 1.0 * wait_sum / grants : 0.0, wait_most);
    was_measuring = lpm_tb.measuring;
  end

  final
    if (order_errors + wait_errors + grant_errors > 0)
      $display("arbiter: %m: %0d order, %0d wait and %0d grant errors", order_errors, wait_errors, grant_errors);

endmodule

bind lpm_bank_arb lpm_arbiter_probe #(.REQUESTERS(REQUESTERS)) u_round_robin (
  .clk           (clk),
  .rst_n         (rst_n),
  .hold          (hold),
  .table_request (table_request),
  .request       (request),
  .grant         (grant),
  .grant_valid   (grant_valid)
);
