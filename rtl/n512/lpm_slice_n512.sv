// Walker slice of the half-depth part, with 128-word node banks.
module lpm_slice_n512
  import lpm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // REQUEST IN
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_key,
  input  logic [6:0]  req_plen,
  input  logic [8:0]  req_map,
  input  logic [12:0] req_tag,
  input  logic        req_port,

  // REDIRECT IN
  input  logic        rdi_valid,
  output logic        rdi_ready,
  input  logic [63:0] rdi_key,
  input  logic [6:0]  rdi_plen,
  input  logic [5:0]  rdi_desc,
  input  logic [12:0] rdi_tag,
  input  logic        rdi_port,

  // REDIRECT OUT
  output logic        rdo_valid,
  input  logic        rdo_ready,
  output logic [63:0] rdo_key,
  output logic [6:0]  rdo_plen,
  output logic [2:0]  rdo_slice,
  output logic [5:0]  rdo_desc,
  output logic [12:0] rdo_tag,
  output logic        rdo_port,

  // RESPONSE LANES
  output logic        rsp0_valid,
  input  logic        rsp0_ready,
  output logic [31:0] rsp0_value,
  output logic        rsp0_hit,
  output logic [12:0] rsp0_tag,
  output logic        rsp1_valid,
  input  logic        rsp1_ready,
  output logic [31:0] rsp1_value,
  output logic        rsp1_hit,
  output logic [12:0] rsp1_tag,

  // TABLE ACCESS
  input  logic        tbl_valid,
  input  logic        tbl_we,
  input  logic [10:0] tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_done,
  output logic [63:0] tbl_rdata,

  // MBIST
  input  logic        bist_run,
  input  logic        bist_clear,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_last,
  output logic [5:0]  bist_fail,
  output logic        bist_done,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESET
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // MBIST COMMANDS
  // The commands pass two registers on their way to the banks. The first
  // stage already stops the arbiters, one cycle before the banks change
  // hands, because the result bank is read one cycle after its grant.
  logic       run_early;
  logic       run;
  logic       hold;
  logic       clear;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_word;
  logic       bist_background;
  logic       bist_final;

  logic       clear_early;
  logic       write_early;
  logic       read_early;
  logic [7:0] word_early;
  logic       background_early;
  logic       final_early;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_early   <= 1'b0;
      clear_early <= 1'b0;
      write_early <= 1'b0;
      read_early  <= 1'b0;
      final_early <= 1'b0;
      run         <= 1'b0;
      clear       <= 1'b0;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_final  <= 1'b0;
    end
    else begin
      run_early   <= bist_run;
      clear_early <= bist_clear;
      write_early <= bist_we;
      read_early  <= bist_re;
      final_early <= bist_run & bist_last;
      run         <= run_early;
      clear       <= clear_early;
      bist_write  <= write_early;
      bist_read   <= read_early;
      bist_final  <= final_early;
    end
  end

  always_ff @(posedge core_clk) begin
    word_early       <= bist_addr;
    background_early <= bist_data;
    bist_word        <= word_early;
    bist_background  <= background_early;
  end

  assign hold = run_early | run;

  // CONTEXTS
  logic [THREADS-1:0]                     idle;
  logic [THREADS-1:0]                     alloc;
  call_t                                  alloc_call;
  logic [5:0]                             alloc_desc;
  logic [THREADS-1:0]                     desc_request;
  desc_issue_t [THREADS-1:0]              desc_issue;
  logic [THREADS-1:0]                     desc_grant;
  logic [THREADS-1:0]                     finish_request;
  finish_t [THREADS-1:0]                  finish_info;
  logic [THREADS-1:0]                     finish_grant;
  logic                                   release_valid;
  logic [THREADS-1:0][NODE_BANKS-1:0]     thread_node_request;
  node_issue_t [THREADS-1:0]              node_issue;
  logic [NODE_BANKS-1:0][THREADS-1:0]     bank_request;
  logic [NODE_BANKS-1:0][THREADS-1:0]     bank_grant;
  logic [NODE_BANKS-1:0]                  step_valid;
  logic [NODE_BANKS-1:0][THREAD_BITS-1:0] step_thread;
  step_result_t [NODE_BANKS-1:0]          step_result;
  logic                                   desc_valid;
  logic [THREAD_BITS-1:0]                 desc_thread;
  desc_result_t                           desc_result;

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic [NODE_BANKS-1:0] step_done;
    logic                  node_grant;

    for (genvar b = 0; b < NODE_BANKS; b++) begin : g_bank
      assign step_done[b]       = step_valid[b] & (step_thread[b] == THREAD_BITS'(t));
      assign bank_request[b][t] = thread_node_request[t][b];
    end

    always_comb begin
      node_grant = 1'b0;
      for (int b = 0; b < NODE_BANKS; b++) begin
        node_grant = node_grant | bank_grant[b][t];
      end
    end

    lpm_thread #(
      .INDEX (t)
    ) u_thread (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .alloc          (alloc[t]),
      .alloc_call     (alloc_call),
      .alloc_desc     (alloc_desc),
      .desc_grant     (desc_grant[t]),
      .desc_done      (desc_valid & (desc_thread == THREAD_BITS'(t))),
      .desc_result    (desc_result),
      .node_grant     (node_grant),
      .step_done      (step_done),
      .step_result    (step_result),
      .finish_grant   (finish_grant[t]),
      .idle           (idle[t]),
      .desc_request   (desc_request[t]),
      .desc_issue     (desc_issue[t]),
      .node_request   (thread_node_request[t]),
      .node_issue     (node_issue[t]),
      .finish_request (finish_request[t]),
      .finish_info    (finish_info[t])
    );
  end

  // INTAKE
  lpm_intake u_intake (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_key       (req_key),
    .req_plen      (req_plen),
    .req_map       (req_map),
    .req_tag       (req_tag),
    .req_port      (req_port),
    .rdi_valid     (rdi_valid),
    .rdi_ready     (rdi_ready),
    .rdi_key       (rdi_key),
    .rdi_plen      (rdi_plen),
    .rdi_desc      (rdi_desc),
    .rdi_tag       (rdi_tag),
    .rdi_port      (rdi_port),
    .idle          (idle),
    .release_valid (release_valid),
    .alloc         (alloc),
    .alloc_call    (alloc_call),
    .alloc_desc    (alloc_desc)
  );

  // TABLE PORT
  logic [NODE_BANKS-1:0]       table_node_request;
  logic [NODE_BANKS-1:0]       table_node_grant;
  logic                        table_desc_request;
  logic                        table_desc_grant;
  logic                        table_result_request;
  logic                        table_result_grant;
  logic                        table_write;
  logic [7:0]                  table_word;
  logic [63:0]                 table_wdata;
  logic [NODE_BANKS-1:0][63:0] node_rdata;
  logic [27:0]                 desc_rdata;
  logic [31:0]                 result_rdata;

  lpm_table_port u_table_port (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tbl_valid      (tbl_valid),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .node_request   (table_node_request),
    .node_grant     (table_node_grant),
    .desc_request   (table_desc_request),
    .desc_grant     (table_desc_grant),
    .result_request (table_result_request),
    .result_grant   (table_result_grant),
    .write          (table_write),
    .word           (table_word),
    .wdata          (table_wdata),
    .node_rdata     (node_rdata),
    .desc_rdata     (desc_rdata),
    .result_rdata   (result_rdata)
  );

  // NODE BANKS
  logic [NODE_BANKS-1:0] node_fail;

  for (genvar b = 0; b < NODE_BANKS; b++) begin : g_bank
    logic        issue_valid;
    node_issue_t issue;
    logic        bank_ce;
    logic [7:0]  bank_addr;

    lpm_bank_arb #(
      .REQUESTERS (THREADS),
      .PAYLOAD    ($bits(node_issue_t))
    ) u_arb (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .hold          (hold),
      .request       (bank_request[b]),
      .payload       (node_issue),
      .table_request (table_node_request[b]),
      .grant         (bank_grant[b]),
      .grant_valid   (issue_valid),
      .grant_payload (issue),
      .table_grant   (table_node_grant[b])
    );

    assign bank_ce   = issue_valid | table_node_grant[b];
    assign bank_addr = table_node_grant[b] ? table_word : issue.word;

    lpm_sram_128x64 u_sram (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .ce         (bank_ce),
      .we         (table_node_grant[b] & table_write),
      .addr       (bank_addr),
      .wdata      (table_wdata),
      .rdata      (node_rdata[b]),
      .bist_run   (run),
      .bist_clear (clear),
      .bist_we    (bist_write),
      .bist_re    (bist_read),
      .bist_addr  (bist_word),
      .bist_data  (bist_background),
      .bist_fail  (node_fail[b])
    );

    lpm_node_step u_step (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .issue_valid (issue_valid),
      .issue       (issue),
      .rdata       (node_rdata[b]),
      .done_valid  (step_valid[b]),
      .done_thread (step_thread[b]),
      .done_result (step_result[b])
    );
  end

  // DESCRIPTOR BANK
  logic       desc_read;
  logic [5:0] desc_addr;
  logic       desc_fail;

  lpm_desc u_desc (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .request       (desc_request),
    .issue         (desc_issue),
    .grant         (desc_grant),
    .table_request (table_desc_request),
    .table_grant   (table_desc_grant),
    .bank_read     (desc_read),
    .bank_addr     (desc_addr),
    .rdata         (desc_rdata),
    .done_valid    (desc_valid),
    .done_thread   (desc_thread),
    .done_result   (desc_result)
  );

  lpm_sram_64x28 u_desc_sram (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .ce         (desc_read | table_desc_grant),
    .we         (table_desc_grant & table_write),
    .addr       (table_desc_grant ? table_word[5:0] : desc_addr),
    .wdata      (table_wdata[27:0]),
    .rdata      (desc_rdata),
    .bist_run   (run),
    .bist_clear (clear),
    .bist_we    (bist_write),
    .bist_re    (bist_read),
    .bist_addr  (bist_word),
    .bist_data  (bist_background),
    .bist_fail  (desc_fail)
  );

  // RESULT BANK
  logic       result_read;
  logic [7:0] result_addr;
  logic       result_fail;

  lpm_result u_result (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .request       (finish_request),
    .info          (finish_info),
    .grant         (finish_grant),
    .release_valid (release_valid),
    .table_request (table_result_request),
    .table_grant   (table_result_grant),
    .bank_read     (result_read),
    .bank_addr     (result_addr),
    .rdata         (result_rdata),
    .rsp0_valid    (rsp0_valid),
    .rsp0_ready    (rsp0_ready),
    .rsp0_value    (rsp0_value),
    .rsp0_hit      (rsp0_hit),
    .rsp0_tag      (rsp0_tag),
    .rsp1_valid    (rsp1_valid),
    .rsp1_ready    (rsp1_ready),
    .rsp1_value    (rsp1_value),
    .rsp1_hit      (rsp1_hit),
    .rsp1_tag      (rsp1_tag),
    .rdo_valid     (rdo_valid),
    .rdo_ready     (rdo_ready),
    .rdo_key       (rdo_key),
    .rdo_plen      (rdo_plen),
    .rdo_slice     (rdo_slice),
    .rdo_desc      (rdo_desc),
    .rdo_tag       (rdo_tag),
    .rdo_port      (rdo_port)
  );

  lpm_sram_256x32 u_result_sram (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .ce         (result_read | table_result_grant),
    .we         (table_result_grant & table_write),
    .addr       (table_result_grant ? table_word : result_addr),
    .wdata      (table_wdata[31:0]),
    .rdata      (result_rdata),
    .bist_run   (run),
    .bist_clear (clear),
    .bist_we    (bist_write),
    .bist_re    (bist_read),
    .bist_addr  (bist_word),
    .bist_data  (bist_background),
    .bist_fail  (result_fail)
  );

  // MBIST STATUS
  // The collar compares a read in the cycle after the macro returns it, so
  // done waits two cycles behind the last command to cover the flag update.
  logic [1:0] final_delay;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      final_delay <= '0;
      bist_done   <= 1'b0;
      bist_fail   <= '0;
    end
    else begin
      final_delay <= {final_delay[0], bist_final};
      bist_done   <= final_delay[1];
      bist_fail   <= {desc_fail, result_fail, node_fail};
    end
  end

endmodule
