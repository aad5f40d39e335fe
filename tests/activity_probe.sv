// SRAM and context activity inside every slice during the bench's measured window.
module lpm_bank_probe #(
  parameter string KIND  = "node",
  parameter int    WIDTH = 64
) (
  input logic             clk,
  input logic             ce,
  input logic             we,
  input logic [WIDTH-1:0] rdata
);

  int         cycles = 0;
  int         reads = 0;
  int         writes = 0;
  int         words = 0;
  longint     word_toggles = 0;
  longint     pin_toggles = 0;
  logic [WIDTH-1:0] word_last;
  logic [WIDTH-1:0] rdata_last;
  bit         word_due = 1'b0;
  bit         was_measuring = 1'b0;

  // A read's word is at the pins in the cycle after the read. Between
  // reads the model drives x, which a four-state run leaves out of
  // pin_toggles and a two-state run draws at random.
  always @(posedge clk) begin
    if (lpm_tb.measuring) begin
      cycles++;
      reads += int'(ce === 1'b1 && we === 1'b0);
      writes += int'(ce === 1'b1 && we === 1'b1);
      pin_toggles += $countones(rdata ^ rdata_last);
      if (word_due && words > 0)
        word_toggles += $countones(rdata ^ word_last);
      if (word_due)
        words++;
    end
    if (word_due)
      word_last = rdata;
    if (was_measuring && !lpm_tb.measuring && cycles > 0)
      $display("activity: %s bank %m: %0.3f reads a cycle (%0d in %0d cycles, %0d writes), a read word differs from the one before in %0.3f of its %0d bits, the pins toggle %0.3f of them a cycle",
               KIND, 1.0 * reads / cycles, reads, cycles, writes, words > 1 ? 1.0 * word_toggles / (WIDTH * (words - 1)) : 0.0,
               WIDTH, 1.0 * pin_toggles / (WIDTH * cycles));
    was_measuring = lpm_tb.measuring;
    word_due = ce === 1'b1 && we === 1'b0;
    rdata_last = rdata;
  end

endmodule

module lpm_context_probe #(
  parameter int THREADS    = 18,
  parameter int COUNT_BITS = 5
) (
  input logic                  clk,
  input logic [COUNT_BITS-1:0] free_count,
  input logic [COUNT_BITS:0]   redirect_pending,
  input logic [7:0]            request_count,
  input logic                  take_request,
  input logic                  take_redirect
);

  int     cycles = 0;
  longint busy = 0;
  int     busy_most = 0;
  int     busy_least = THREADS;
  int     allocations = 0;
  int     queue_empty = 0;                 // a context could take a request, none waits
  int     reserve_held = 0;                // a request waits, only the reserved context is free
  int     all_busy = 0;                    // a request waits, no context is free
  bit     was_measuring = 1'b0;

  always @(posedge clk) begin
    if (lpm_tb.measuring) begin
      int free_for_requests;
      free_for_requests = int'(free_count) - int'(redirect_pending) - 1;
      cycles++;
      busy += THREADS - int'(free_count);
      if (THREADS - int'(free_count) > busy_most)
        busy_most = THREADS - int'(free_count);
      if (THREADS - int'(free_count) < busy_least)
        busy_least = THREADS - int'(free_count);
      allocations += int'(take_request) + int'(take_redirect);
      queue_empty += int'(request_count == 0 && free_for_requests > 0);
      reserve_held += int'(request_count != 0 && free_count != 0 && free_for_requests <= 0);
      all_busy += int'(request_count != 0 && free_count == 0);
    end
    if (was_measuring && !lpm_tb.measuring && cycles > 0) begin
      $display("activity: contexts %m: %0.2f of %0d busy on average, %0d at most", 1.0 * busy / cycles, THREADS,
               busy_most);
      if (lpm_tb.test_name == "virus" && lpm_probe_pkg::path_in_slice($sformatf("%m"), lpm_tb.virus_slice)) begin
        $display("FIGURE virus_busy_contexts_mean %0.2f", 1.0 * busy / cycles);
        $display("FIGURE virus_busy_contexts_least %0d", busy_least);
        $display("FIGURE virus_busy_contexts_most %0d", busy_most);
        $display("intake: %m: %0.3f allocations a cycle; share of cycles with the request queue empty and a context free %0.3f, with a request waiting and only the reserved context free %0.3f, with a request waiting and no context free %0.3f",
                 1.0 * allocations / cycles, 1.0 * queue_empty / cycles, 1.0 * reserve_held / cycles,
                 1.0 * all_busy / cycles);
      end
    end
    was_measuring = lpm_tb.measuring;
  end

endmodule

// Where the contexts of the virus slice spend their cycles, by walk state.
module lpm_thread_probe (
  input logic       clk,
  input logic [2:0] state
);

  localparam string NAMES [6] = '{"idle", "descriptor wait", "descriptor read", "node wait", "node read",
                                  "result wait"};

  bit         counting = 1'b0;
  bit         was_measuring = 1'b0;
  logic [2:0] state_last;

  always @(posedge clk) begin
    if (lpm_tb.measuring && !was_measuring)
      counting = lpm_tb.test_name == "virus" && lpm_probe_pkg::path_in_slice($sformatf("%m"), lpm_tb.virus_slice);
    if (counting && lpm_tb.measuring) begin
      if (lpm_probe_pkg::last_counted != $realtime) begin
        lpm_probe_pkg::last_counted = $realtime;
        lpm_probe_pkg::cycles++;
      end
      if (state < 6) begin
        lpm_probe_pkg::state_cycles[state]++;
        lpm_probe_pkg::state_entries[state] += int'(state != state_last);
      end
    end
    if (counting && was_measuring && !lpm_tb.measuring && !lpm_probe_pkg::reported) begin
      lpm_probe_pkg::reported = 1'b1;
      for (int s = 0; s < 6; s++)
        $display("contexts: virus slice, %-15s %6.2f contexts on average, %7.2f cycles a visit, %0d visits",
                 NAMES[s], 1.0 * lpm_probe_pkg::state_cycles[s] / lpm_probe_pkg::cycles,
                 lpm_probe_pkg::state_entries[s] > 0 ? 1.0 * lpm_probe_pkg::state_cycles[s] / lpm_probe_pkg::state_entries[s] : 0.0,
                 lpm_probe_pkg::state_entries[s]);
    end
    was_measuring = lpm_tb.measuring;
    state_last = state;
  end

endmodule

// BINDINGS
// The macro's own pins are counted, after the MBIST collar.
bind lpm_sram_256x64 lpm_bank_probe #(.KIND("node"), .WIDTH(64)) u_activity (
  .clk   (clk),
  .ce    (macro_ce),
  .we    (macro_we),
  .rdata (rdata)
);

bind lpm_sram_256x32 lpm_bank_probe #(.KIND("result"), .WIDTH(32)) u_activity (
  .clk   (clk),
  .ce    (macro_ce),
  .we    (macro_we),
  .rdata (rdata)
);

bind lpm_sram_64x28 lpm_bank_probe #(.KIND("descriptor"), .WIDTH(28)) u_activity (
  .clk   (clk),
  .ce    (macro_ce),
  .we    (macro_we),
  .rdata (rdata)
);

bind lpm_intake lpm_context_probe #(.THREADS(lpm_pkg::THREADS), .COUNT_BITS(lpm_pkg::COUNT_BITS)) u_activity (
  .clk              (clk),
  .free_count       (free_count),
  .redirect_pending (redirect_pending),
  .request_count    (8'(request_count)),
  .take_request     (take_request),
  .take_redirect    (take_redirect)
);

bind lpm_thread lpm_thread_probe u_activity (
  .clk   (clk),
  .state (state)
);
