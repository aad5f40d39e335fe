// Top of the half-depth part: revision 1 of the top with its own IDCODE.
module lpm_engine_n512 (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [63:0]  req0_key,
  input  logic [6:0]   req0_plen,
  input  logic [11:0]  req0_map,
  input  logic [12:0]  req0_tag,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [63:0]  req1_key,
  input  logic [6:0]   req1_plen,
  input  logic [11:0]  req1_map,
  input  logic [12:0]  req1_tag,

  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [31:0]  rsp0_value,
  output logic         rsp0_hit,
  output logic [12:0]  rsp0_tag,
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [31:0]  rsp1_value,
  output logic         rsp1_hit,
  output logic [12:0]  rsp1_tag,

  input  logic         pkt_in_valid,
  input  logic [511:0] pkt_in_data,
  output logic         pkt_out_valid,
  output logic [511:0] pkt_out_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [63:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [195:0] scan_in,
  output logic [195:0] scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  lpm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  lpm_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_sync_n)
  );

  // PACKET BUS
  lpm_pkt_bus u_pkt_bus (
    .clk       (core_clk),
    .in_valid  (pkt_in_valid),
    .in_data   (pkt_in_data),
    .out_valid (pkt_out_valid),
    .out_data  (pkt_out_data)
  );

  // SLICE-SIDE SIGNALS
  logic [7:0]            slice_req_valid;
  logic [7:0]            slice_req_ready;
  logic [7:0][63:0]      slice_req_key;
  logic [7:0][6:0]       slice_req_plen;
  logic [7:0][8:0]       slice_req_map;
  logic [7:0][12:0]      slice_req_tag;
  logic [7:0]            slice_req_port;

  logic [7:0]            slice_rdi_valid;
  logic [7:0]            slice_rdi_ready;
  logic [7:0][63:0]      slice_rdi_key;
  logic [7:0][6:0]       slice_rdi_plen;
  logic [7:0][5:0]       slice_rdi_desc;
  logic [7:0][12:0]      slice_rdi_tag;
  logic [7:0]            slice_rdi_port;

  logic [7:0]            slice_rdo_valid;
  logic [7:0]            slice_rdo_ready;
  logic [7:0][63:0]      slice_rdo_key;
  logic [7:0][6:0]       slice_rdo_plen;
  logic [7:0][2:0]       slice_rdo_slice;
  logic [7:0][5:0]       slice_rdo_desc;
  logic [7:0][12:0]      slice_rdo_tag;
  logic [7:0]            slice_rdo_port;

  logic [1:0][7:0]       slice_rsp_valid;         // [port][slice]
  logic [1:0][7:0]       slice_rsp_ready;
  logic [1:0][7:0][31:0] slice_rsp_value;
  logic [1:0][7:0]       slice_rsp_hit;
  logic [1:0][7:0][12:0] slice_rsp_tag;

  logic [7:0]            slice_tbl_valid;
  logic [7:0]            slice_tbl_we;
  logic [7:0][10:0]      slice_tbl_addr;
  logic [7:0][63:0]      slice_tbl_wdata;
  logic [7:0]            slice_tbl_done;
  logic [7:0][63:0]      slice_tbl_rdata;

  logic [7:0]            slice_bist_run;
  logic [7:0]            slice_bist_clear;
  logic [7:0]            slice_bist_we;
  logic [7:0]            slice_bist_re;
  logic [7:0][7:0]       slice_bist_addr;
  logic [7:0]            slice_bist_data;
  logic [7:0]            slice_bist_last;
  logic [7:0][5:0]       slice_bist_fail;
  logic [7:0]            slice_bist_done;

  // REQUESTS
  logic [1:0] req_accept;
  logic [1:0] rsp_deliver;
  logic       drain_req;
  logic       drain_done;
  logic       drain_block;

  lpm_req_xbar u_req_xbar (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .block       (drain_block),
    .port_valid  ({req1_valid, req0_valid}),
    .port_ready  ({req1_ready, req0_ready}),
    .port_key    ({req1_key, req0_key}),
    .port_plen   ({req1_plen, req0_plen}),
    .port_map    ({req1_map, req0_map}),
    .port_tag    ({req1_tag, req0_tag}),
    .port_accept (req_accept),
    .slice_valid (slice_req_valid),
    .slice_ready (slice_req_ready),
    .slice_key   (slice_req_key),
    .slice_plen  (slice_req_plen),
    .slice_map   (slice_req_map),
    .slice_tag   (slice_req_tag),
    .slice_port  (slice_req_port)
  );

  // REDIRECTS
  lpm_redirect u_redirect (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .rdo_valid (slice_rdo_valid),
    .rdo_ready (slice_rdo_ready),
    .rdo_key   (slice_rdo_key),
    .rdo_plen  (slice_rdo_plen),
    .rdo_slice (slice_rdo_slice),
    .rdo_desc  (slice_rdo_desc),
    .rdo_tag   (slice_rdo_tag),
    .rdo_port  (slice_rdo_port),
    .rdi_valid (slice_rdi_valid),
    .rdi_ready (slice_rdi_ready),
    .rdi_key   (slice_rdi_key),
    .rdi_plen  (slice_rdi_plen),
    .rdi_desc  (slice_rdi_desc),
    .rdi_tag   (slice_rdi_tag),
    .rdi_port  (slice_rdi_port)
  );

  // RESPONSES
  lpm_rsp_merge u_rsp_merge (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .lane_valid (slice_rsp_valid),
    .lane_ready (slice_rsp_ready),
    .lane_value (slice_rsp_value),
    .lane_hit   (slice_rsp_hit),
    .lane_tag   (slice_rsp_tag),
    .rsp_valid  ({rsp1_valid, rsp0_valid}),
    .rsp_ready  ({rsp1_ready, rsp0_ready}),
    .rsp_value  ({rsp1_value, rsp0_value}),
    .rsp_hit    ({rsp1_hit, rsp0_hit}),
    .rsp_tag    ({rsp1_tag, rsp0_tag})
  );

  assign rsp_deliver = {rsp1_valid & rsp1_ready, rsp0_valid & rsp0_ready};

  // DRAIN
  lpm_drain u_drain (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .drain_req  (drain_req),
    .accept     (req_accept),
    .deliver    (rsp_deliver),
    .block      (drain_block),
    .drain_done (drain_done)
  );

  // REGISTER PORT
  logic [7:0]   tbl_valid;
  logic         tbl_we;
  logic [10:0]  tbl_addr;
  logic [63:0]  tbl_wdata;
  logic [7:0]   tbl_done;
  logic [511:0] tbl_rdata;
  logic         mbist_busy;
  logic [31:0]  idcode;

  lpm_cfg_port_rev1 u_cfg_port (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_sync_n),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .tbl_valid  (tbl_valid),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (tbl_done),
    .tbl_rdata  (tbl_rdata),
    .drain_req  (drain_req),
    .drain_done (drain_done),
    .bist_busy  (mbist_busy),
    .idcode     (idcode)
  );

  // TAP AND MBIST
  logic        mbist_start;
  logic [1:0]  mbist_run;
  logic [47:0] mbist_fail;
  logic        bist_run;
  logic        bist_clear;
  logic        bist_we;
  logic        bist_re;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_last;
  logic [47:0] bist_fail;
  logic [7:0]  bist_done;

  lpm_tap_rev1 #(
    .IDCODE_VALUE (32'h04C5_1001)
  ) u_tap (
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_run   (mbist_run),
    .mbist_fail  (mbist_fail),
    .idcode      (idcode)
  );

  lpm_mbist_seq u_mbist_seq (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .start_tck  (mbist_start),
    .bist_run   (bist_run),
    .bist_clear (bist_clear),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_last  (bist_last),
    .bist_fail  (bist_fail),
    .bist_done  (bist_done),
    .run_code   (mbist_run),
    .busy       (mbist_busy),
    .fail       (mbist_fail)
  );

  // TABLE AND MBIST FAN-OUT
  lpm_tbl_fanout u_tbl_fanout0 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .hub_tbl_valid    (tbl_valid[0]),
    .hub_tbl_we       (tbl_we),
    .hub_tbl_addr     (tbl_addr),
    .hub_tbl_wdata    (tbl_wdata),
    .hub_tbl_done     (tbl_done[0]),
    .hub_tbl_rdata    (tbl_rdata[63:0]),
    .hub_bist_run     (bist_run),
    .hub_bist_clear   (bist_clear),
    .hub_bist_we      (bist_we),
    .hub_bist_re      (bist_re),
    .hub_bist_addr    (bist_addr),
    .hub_bist_data    (bist_data),
    .hub_bist_last    (bist_last),
    .hub_bist_fail    (bist_fail[5:0]),
    .hub_bist_done    (bist_done[0]),
    .slice_tbl_valid  (slice_tbl_valid[0]),
    .slice_tbl_we     (slice_tbl_we[0]),
    .slice_tbl_addr   (slice_tbl_addr[0]),
    .slice_tbl_wdata  (slice_tbl_wdata[0]),
    .slice_tbl_done   (slice_tbl_done[0]),
    .slice_tbl_rdata  (slice_tbl_rdata[0]),
    .slice_bist_run   (slice_bist_run[0]),
    .slice_bist_clear (slice_bist_clear[0]),
    .slice_bist_we    (slice_bist_we[0]),
    .slice_bist_re    (slice_bist_re[0]),
    .slice_bist_addr  (slice_bist_addr[0]),
    .slice_bist_data  (slice_bist_data[0]),
    .slice_bist_last  (slice_bist_last[0]),
    .slice_bist_fail  (slice_bist_fail[0]),
    .slice_bist_done  (slice_bist_done[0])
  );

  lpm_tbl_fanout u_tbl_fanout1 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .hub_tbl_valid    (tbl_valid[1]),
    .hub_tbl_we       (tbl_we),
    .hub_tbl_addr     (tbl_addr),
    .hub_tbl_wdata    (tbl_wdata),
    .hub_tbl_done     (tbl_done[1]),
    .hub_tbl_rdata    (tbl_rdata[127:64]),
    .hub_bist_run     (bist_run),
    .hub_bist_clear   (bist_clear),
    .hub_bist_we      (bist_we),
    .hub_bist_re      (bist_re),
    .hub_bist_addr    (bist_addr),
    .hub_bist_data    (bist_data),
    .hub_bist_last    (bist_last),
    .hub_bist_fail    (bist_fail[11:6]),
    .hub_bist_done    (bist_done[1]),
    .slice_tbl_valid  (slice_tbl_valid[1]),
    .slice_tbl_we     (slice_tbl_we[1]),
    .slice_tbl_addr   (slice_tbl_addr[1]),
    .slice_tbl_wdata  (slice_tbl_wdata[1]),
    .slice_tbl_done   (slice_tbl_done[1]),
    .slice_tbl_rdata  (slice_tbl_rdata[1]),
    .slice_bist_run   (slice_bist_run[1]),
    .slice_bist_clear (slice_bist_clear[1]),
    .slice_bist_we    (slice_bist_we[1]),
    .slice_bist_re    (slice_bist_re[1]),
    .slice_bist_addr  (slice_bist_addr[1]),
    .slice_bist_data  (slice_bist_data[1]),
    .slice_bist_last  (slice_bist_last[1]),
    .slice_bist_fail  (slice_bist_fail[1]),
    .slice_bist_done  (slice_bist_done[1])
  );

  lpm_tbl_fanout u_tbl_fanout2 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .hub_tbl_valid    (tbl_valid[2]),
    .hub_tbl_we       (tbl_we),
    .hub_tbl_addr     (tbl_addr),
    .hub_tbl_wdata    (tbl_wdata),
    .hub_tbl_done     (tbl_done[2]),
    .hub_tbl_rdata    (tbl_rdata[191:128]),
    .hub_bist_run     (bist_run),
    .hub_bist_clear   (bist_clear),
    .hub_bist_we      (bist_we),
    .hub_bist_re      (bist_re),
    .hub_bist_addr    (bist_addr),
    .hub_bist_data    (bist_data),
    .hub_bist_last    (bist_last),
    .hub_bist_fail    (bist_fail[17:12]),
    .hub_bist_done    (bist_done[2]),
    .slice_tbl_valid  (slice_tbl_valid[2]),
    .slice_tbl_we     (slice_tbl_we[2]),
    .slice_tbl_addr   (slice_tbl_addr[2]),
    .slice_tbl_wdata  (slice_tbl_wdata[2]),
    .slice_tbl_done   (slice_tbl_done[2]),
    .slice_tbl_rdata  (slice_tbl_rdata[2]),
    .slice_bist_run   (slice_bist_run[2]),
    .slice_bist_clear (slice_bist_clear[2]),
    .slice_bist_we    (slice_bist_we[2]),
    .slice_bist_re    (slice_bist_re[2]),
    .slice_bist_addr  (slice_bist_addr[2]),
    .slice_bist_data  (slice_bist_data[2]),
    .slice_bist_last  (slice_bist_last[2]),
    .slice_bist_fail  (slice_bist_fail[2]),
    .slice_bist_done  (slice_bist_done[2])
  );

  lpm_tbl_fanout u_tbl_fanout3 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .hub_tbl_valid    (tbl_valid[3]),
    .hub_tbl_we       (tbl_we),
    .hub_tbl_addr     (tbl_addr),
    .hub_tbl_wdata    (tbl_wdata),
    .hub_tbl_done     (tbl_done[3]),
    .hub_tbl_rdata    (tbl_rdata[255:192]),
    .hub_bist_run     (bist_run),
    .hub_bist_clear   (bist_clear),
    .hub_bist_we      (bist_we),
    .hub_bist_re      (bist_re),
    .hub_bist_addr    (bist_addr),
    .hub_bist_data    (bist_data),
    .hub_bist_last    (bist_last),
    .hub_bist_fail    (bist_fail[23:18]),
    .hub_bist_done    (bist_done[3]),
    .slice_tbl_valid  (slice_tbl_valid[3]),
    .slice_tbl_we     (slice_tbl_we[3]),
    .slice_tbl_addr   (slice_tbl_addr[3]),
    .slice_tbl_wdata  (slice_tbl_wdata[3]),
    .slice_tbl_done   (slice_tbl_done[3]),
    .slice_tbl_rdata  (slice_tbl_rdata[3]),
    .slice_bist_run   (slice_bist_run[3]),
    .slice_bist_clear (slice_bist_clear[3]),
    .slice_bist_we    (slice_bist_we[3]),
    .slice_bist_re    (slice_bist_re[3]),
    .slice_bist_addr  (slice_bist_addr[3]),
    .slice_bist_data  (slice_bist_data[3]),
    .slice_bist_last  (slice_bist_last[3]),
    .slice_bist_fail  (slice_bist_fail[3]),
    .slice_bist_done  (slice_bist_done[3])
  );

  lpm_tbl_fanout u_tbl_fanout4 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .hub_tbl_valid    (tbl_valid[4]),
    .hub_tbl_we       (tbl_we),
    .hub_tbl_addr     (tbl_addr),
    .hub_tbl_wdata    (tbl_wdata),
    .hub_tbl_done     (tbl_done[4]),
    .hub_tbl_rdata    (tbl_rdata[319:256]),
    .hub_bist_run     (bist_run),
    .hub_bist_clear   (bist_clear),
    .hub_bist_we      (bist_we),
    .hub_bist_re      (bist_re),
    .hub_bist_addr    (bist_addr),
    .hub_bist_data    (bist_data),
    .hub_bist_last    (bist_last),
    .hub_bist_fail    (bist_fail[29:24]),
    .hub_bist_done    (bist_done[4]),
    .slice_tbl_valid  (slice_tbl_valid[4]),
    .slice_tbl_we     (slice_tbl_we[4]),
    .slice_tbl_addr   (slice_tbl_addr[4]),
    .slice_tbl_wdata  (slice_tbl_wdata[4]),
    .slice_tbl_done   (slice_tbl_done[4]),
    .slice_tbl_rdata  (slice_tbl_rdata[4]),
    .slice_bist_run   (slice_bist_run[4]),
    .slice_bist_clear (slice_bist_clear[4]),
    .slice_bist_we    (slice_bist_we[4]),
    .slice_bist_re    (slice_bist_re[4]),
    .slice_bist_addr  (slice_bist_addr[4]),
    .slice_bist_data  (slice_bist_data[4]),
    .slice_bist_last  (slice_bist_last[4]),
    .slice_bist_fail  (slice_bist_fail[4]),
    .slice_bist_done  (slice_bist_done[4])
  );

  lpm_tbl_fanout u_tbl_fanout5 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .hub_tbl_valid    (tbl_valid[5]),
    .hub_tbl_we       (tbl_we),
    .hub_tbl_addr     (tbl_addr),
    .hub_tbl_wdata    (tbl_wdata),
    .hub_tbl_done     (tbl_done[5]),
    .hub_tbl_rdata    (tbl_rdata[383:320]),
    .hub_bist_run     (bist_run),
    .hub_bist_clear   (bist_clear),
    .hub_bist_we      (bist_we),
    .hub_bist_re      (bist_re),
    .hub_bist_addr    (bist_addr),
    .hub_bist_data    (bist_data),
    .hub_bist_last    (bist_last),
    .hub_bist_fail    (bist_fail[35:30]),
    .hub_bist_done    (bist_done[5]),
    .slice_tbl_valid  (slice_tbl_valid[5]),
    .slice_tbl_we     (slice_tbl_we[5]),
    .slice_tbl_addr   (slice_tbl_addr[5]),
    .slice_tbl_wdata  (slice_tbl_wdata[5]),
    .slice_tbl_done   (slice_tbl_done[5]),
    .slice_tbl_rdata  (slice_tbl_rdata[5]),
    .slice_bist_run   (slice_bist_run[5]),
    .slice_bist_clear (slice_bist_clear[5]),
    .slice_bist_we    (slice_bist_we[5]),
    .slice_bist_re    (slice_bist_re[5]),
    .slice_bist_addr  (slice_bist_addr[5]),
    .slice_bist_data  (slice_bist_data[5]),
    .slice_bist_last  (slice_bist_last[5]),
    .slice_bist_fail  (slice_bist_fail[5]),
    .slice_bist_done  (slice_bist_done[5])
  );

  lpm_tbl_fanout u_tbl_fanout6 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .hub_tbl_valid    (tbl_valid[6]),
    .hub_tbl_we       (tbl_we),
    .hub_tbl_addr     (tbl_addr),
    .hub_tbl_wdata    (tbl_wdata),
    .hub_tbl_done     (tbl_done[6]),
    .hub_tbl_rdata    (tbl_rdata[447:384]),
    .hub_bist_run     (bist_run),
    .hub_bist_clear   (bist_clear),
    .hub_bist_we      (bist_we),
    .hub_bist_re      (bist_re),
    .hub_bist_addr    (bist_addr),
    .hub_bist_data    (bist_data),
    .hub_bist_last    (bist_last),
    .hub_bist_fail    (bist_fail[41:36]),
    .hub_bist_done    (bist_done[6]),
    .slice_tbl_valid  (slice_tbl_valid[6]),
    .slice_tbl_we     (slice_tbl_we[6]),
    .slice_tbl_addr   (slice_tbl_addr[6]),
    .slice_tbl_wdata  (slice_tbl_wdata[6]),
    .slice_tbl_done   (slice_tbl_done[6]),
    .slice_tbl_rdata  (slice_tbl_rdata[6]),
    .slice_bist_run   (slice_bist_run[6]),
    .slice_bist_clear (slice_bist_clear[6]),
    .slice_bist_we    (slice_bist_we[6]),
    .slice_bist_re    (slice_bist_re[6]),
    .slice_bist_addr  (slice_bist_addr[6]),
    .slice_bist_data  (slice_bist_data[6]),
    .slice_bist_last  (slice_bist_last[6]),
    .slice_bist_fail  (slice_bist_fail[6]),
    .slice_bist_done  (slice_bist_done[6])
  );

  lpm_tbl_fanout u_tbl_fanout7 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .hub_tbl_valid    (tbl_valid[7]),
    .hub_tbl_we       (tbl_we),
    .hub_tbl_addr     (tbl_addr),
    .hub_tbl_wdata    (tbl_wdata),
    .hub_tbl_done     (tbl_done[7]),
    .hub_tbl_rdata    (tbl_rdata[511:448]),
    .hub_bist_run     (bist_run),
    .hub_bist_clear   (bist_clear),
    .hub_bist_we      (bist_we),
    .hub_bist_re      (bist_re),
    .hub_bist_addr    (bist_addr),
    .hub_bist_data    (bist_data),
    .hub_bist_last    (bist_last),
    .hub_bist_fail    (bist_fail[47:42]),
    .hub_bist_done    (bist_done[7]),
    .slice_tbl_valid  (slice_tbl_valid[7]),
    .slice_tbl_we     (slice_tbl_we[7]),
    .slice_tbl_addr   (slice_tbl_addr[7]),
    .slice_tbl_wdata  (slice_tbl_wdata[7]),
    .slice_tbl_done   (slice_tbl_done[7]),
    .slice_tbl_rdata  (slice_tbl_rdata[7]),
    .slice_bist_run   (slice_bist_run[7]),
    .slice_bist_clear (slice_bist_clear[7]),
    .slice_bist_we    (slice_bist_we[7]),
    .slice_bist_re    (slice_bist_re[7]),
    .slice_bist_addr  (slice_bist_addr[7]),
    .slice_bist_data  (slice_bist_data[7]),
    .slice_bist_last  (slice_bist_last[7]),
    .slice_bist_fail  (slice_bist_fail[7]),
    .slice_bist_done  (slice_bist_done[7])
  );

  // SLICES
  lpm_slice_n512 u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .req_valid  (slice_req_valid[0]),
    .req_ready  (slice_req_ready[0]),
    .req_key    (slice_req_key[0]),
    .req_plen   (slice_req_plen[0]),
    .req_map    (slice_req_map[0]),
    .req_tag    (slice_req_tag[0]),
    .req_port   (slice_req_port[0]),
    .rdi_valid  (slice_rdi_valid[0]),
    .rdi_ready  (slice_rdi_ready[0]),
    .rdi_key    (slice_rdi_key[0]),
    .rdi_plen   (slice_rdi_plen[0]),
    .rdi_desc   (slice_rdi_desc[0]),
    .rdi_tag    (slice_rdi_tag[0]),
    .rdi_port   (slice_rdi_port[0]),
    .rdo_valid  (slice_rdo_valid[0]),
    .rdo_ready  (slice_rdo_ready[0]),
    .rdo_key    (slice_rdo_key[0]),
    .rdo_plen   (slice_rdo_plen[0]),
    .rdo_slice  (slice_rdo_slice[0]),
    .rdo_desc   (slice_rdo_desc[0]),
    .rdo_tag    (slice_rdo_tag[0]),
    .rdo_port   (slice_rdo_port[0]),
    .rsp0_valid (slice_rsp_valid[0][0]),
    .rsp0_ready (slice_rsp_ready[0][0]),
    .rsp0_value (slice_rsp_value[0][0]),
    .rsp0_hit   (slice_rsp_hit[0][0]),
    .rsp0_tag   (slice_rsp_tag[0][0]),
    .rsp1_valid (slice_rsp_valid[1][0]),
    .rsp1_ready (slice_rsp_ready[1][0]),
    .rsp1_value (slice_rsp_value[1][0]),
    .rsp1_hit   (slice_rsp_hit[1][0]),
    .rsp1_tag   (slice_rsp_tag[1][0]),
    .tbl_valid  (slice_tbl_valid[0]),
    .tbl_we     (slice_tbl_we[0]),
    .tbl_addr   (slice_tbl_addr[0]),
    .tbl_wdata  (slice_tbl_wdata[0]),
    .tbl_done   (slice_tbl_done[0]),
    .tbl_rdata  (slice_tbl_rdata[0]),
    .bist_run   (slice_bist_run[0]),
    .bist_clear (slice_bist_clear[0]),
    .bist_we    (slice_bist_we[0]),
    .bist_re    (slice_bist_re[0]),
    .bist_addr  (slice_bist_addr[0]),
    .bist_data  (slice_bist_data[0]),
    .bist_last  (slice_bist_last[0]),
    .bist_fail  (slice_bist_fail[0]),
    .bist_done  (slice_bist_done[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:0]),
    .scan_out   (scan_out[19:0])
  );

  lpm_slice_n512 u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .req_valid  (slice_req_valid[1]),
    .req_ready  (slice_req_ready[1]),
    .req_key    (slice_req_key[1]),
    .req_plen   (slice_req_plen[1]),
    .req_map    (slice_req_map[1]),
    .req_tag    (slice_req_tag[1]),
    .req_port   (slice_req_port[1]),
    .rdi_valid  (slice_rdi_valid[1]),
    .rdi_ready  (slice_rdi_ready[1]),
    .rdi_key    (slice_rdi_key[1]),
    .rdi_plen   (slice_rdi_plen[1]),
    .rdi_desc   (slice_rdi_desc[1]),
    .rdi_tag    (slice_rdi_tag[1]),
    .rdi_port   (slice_rdi_port[1]),
    .rdo_valid  (slice_rdo_valid[1]),
    .rdo_ready  (slice_rdo_ready[1]),
    .rdo_key    (slice_rdo_key[1]),
    .rdo_plen   (slice_rdo_plen[1]),
    .rdo_slice  (slice_rdo_slice[1]),
    .rdo_desc   (slice_rdo_desc[1]),
    .rdo_tag    (slice_rdo_tag[1]),
    .rdo_port   (slice_rdo_port[1]),
    .rsp0_valid (slice_rsp_valid[0][1]),
    .rsp0_ready (slice_rsp_ready[0][1]),
    .rsp0_value (slice_rsp_value[0][1]),
    .rsp0_hit   (slice_rsp_hit[0][1]),
    .rsp0_tag   (slice_rsp_tag[0][1]),
    .rsp1_valid (slice_rsp_valid[1][1]),
    .rsp1_ready (slice_rsp_ready[1][1]),
    .rsp1_value (slice_rsp_value[1][1]),
    .rsp1_hit   (slice_rsp_hit[1][1]),
    .rsp1_tag   (slice_rsp_tag[1][1]),
    .tbl_valid  (slice_tbl_valid[1]),
    .tbl_we     (slice_tbl_we[1]),
    .tbl_addr   (slice_tbl_addr[1]),
    .tbl_wdata  (slice_tbl_wdata[1]),
    .tbl_done   (slice_tbl_done[1]),
    .tbl_rdata  (slice_tbl_rdata[1]),
    .bist_run   (slice_bist_run[1]),
    .bist_clear (slice_bist_clear[1]),
    .bist_we    (slice_bist_we[1]),
    .bist_re    (slice_bist_re[1]),
    .bist_addr  (slice_bist_addr[1]),
    .bist_data  (slice_bist_data[1]),
    .bist_last  (slice_bist_last[1]),
    .bist_fail  (slice_bist_fail[1]),
    .bist_done  (slice_bist_done[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:20]),
    .scan_out   (scan_out[39:20])
  );

  lpm_slice_n512 u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .req_valid  (slice_req_valid[2]),
    .req_ready  (slice_req_ready[2]),
    .req_key    (slice_req_key[2]),
    .req_plen   (slice_req_plen[2]),
    .req_map    (slice_req_map[2]),
    .req_tag    (slice_req_tag[2]),
    .req_port   (slice_req_port[2]),
    .rdi_valid  (slice_rdi_valid[2]),
    .rdi_ready  (slice_rdi_ready[2]),
    .rdi_key    (slice_rdi_key[2]),
    .rdi_plen   (slice_rdi_plen[2]),
    .rdi_desc   (slice_rdi_desc[2]),
    .rdi_tag    (slice_rdi_tag[2]),
    .rdi_port   (slice_rdi_port[2]),
    .rdo_valid  (slice_rdo_valid[2]),
    .rdo_ready  (slice_rdo_ready[2]),
    .rdo_key    (slice_rdo_key[2]),
    .rdo_plen   (slice_rdo_plen[2]),
    .rdo_slice  (slice_rdo_slice[2]),
    .rdo_desc   (slice_rdo_desc[2]),
    .rdo_tag    (slice_rdo_tag[2]),
    .rdo_port   (slice_rdo_port[2]),
    .rsp0_valid (slice_rsp_valid[0][2]),
    .rsp0_ready (slice_rsp_ready[0][2]),
    .rsp0_value (slice_rsp_value[0][2]),
    .rsp0_hit   (slice_rsp_hit[0][2]),
    .rsp0_tag   (slice_rsp_tag[0][2]),
    .rsp1_valid (slice_rsp_valid[1][2]),
    .rsp1_ready (slice_rsp_ready[1][2]),
    .rsp1_value (slice_rsp_value[1][2]),
    .rsp1_hit   (slice_rsp_hit[1][2]),
    .rsp1_tag   (slice_rsp_tag[1][2]),
    .tbl_valid  (slice_tbl_valid[2]),
    .tbl_we     (slice_tbl_we[2]),
    .tbl_addr   (slice_tbl_addr[2]),
    .tbl_wdata  (slice_tbl_wdata[2]),
    .tbl_done   (slice_tbl_done[2]),
    .tbl_rdata  (slice_tbl_rdata[2]),
    .bist_run   (slice_bist_run[2]),
    .bist_clear (slice_bist_clear[2]),
    .bist_we    (slice_bist_we[2]),
    .bist_re    (slice_bist_re[2]),
    .bist_addr  (slice_bist_addr[2]),
    .bist_data  (slice_bist_data[2]),
    .bist_last  (slice_bist_last[2]),
    .bist_fail  (slice_bist_fail[2]),
    .bist_done  (slice_bist_done[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[59:40]),
    .scan_out   (scan_out[59:40])
  );

  lpm_slice_n512 u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .req_valid  (slice_req_valid[3]),
    .req_ready  (slice_req_ready[3]),
    .req_key    (slice_req_key[3]),
    .req_plen   (slice_req_plen[3]),
    .req_map    (slice_req_map[3]),
    .req_tag    (slice_req_tag[3]),
    .req_port   (slice_req_port[3]),
    .rdi_valid  (slice_rdi_valid[3]),
    .rdi_ready  (slice_rdi_ready[3]),
    .rdi_key    (slice_rdi_key[3]),
    .rdi_plen   (slice_rdi_plen[3]),
    .rdi_desc   (slice_rdi_desc[3]),
    .rdi_tag    (slice_rdi_tag[3]),
    .rdi_port   (slice_rdi_port[3]),
    .rdo_valid  (slice_rdo_valid[3]),
    .rdo_ready  (slice_rdo_ready[3]),
    .rdo_key    (slice_rdo_key[3]),
    .rdo_plen   (slice_rdo_plen[3]),
    .rdo_slice  (slice_rdo_slice[3]),
    .rdo_desc   (slice_rdo_desc[3]),
    .rdo_tag    (slice_rdo_tag[3]),
    .rdo_port   (slice_rdo_port[3]),
    .rsp0_valid (slice_rsp_valid[0][3]),
    .rsp0_ready (slice_rsp_ready[0][3]),
    .rsp0_value (slice_rsp_value[0][3]),
    .rsp0_hit   (slice_rsp_hit[0][3]),
    .rsp0_tag   (slice_rsp_tag[0][3]),
    .rsp1_valid (slice_rsp_valid[1][3]),
    .rsp1_ready (slice_rsp_ready[1][3]),
    .rsp1_value (slice_rsp_value[1][3]),
    .rsp1_hit   (slice_rsp_hit[1][3]),
    .rsp1_tag   (slice_rsp_tag[1][3]),
    .tbl_valid  (slice_tbl_valid[3]),
    .tbl_we     (slice_tbl_we[3]),
    .tbl_addr   (slice_tbl_addr[3]),
    .tbl_wdata  (slice_tbl_wdata[3]),
    .tbl_done   (slice_tbl_done[3]),
    .tbl_rdata  (slice_tbl_rdata[3]),
    .bist_run   (slice_bist_run[3]),
    .bist_clear (slice_bist_clear[3]),
    .bist_we    (slice_bist_we[3]),
    .bist_re    (slice_bist_re[3]),
    .bist_addr  (slice_bist_addr[3]),
    .bist_data  (slice_bist_data[3]),
    .bist_last  (slice_bist_last[3]),
    .bist_fail  (slice_bist_fail[3]),
    .bist_done  (slice_bist_done[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[79:60]),
    .scan_out   (scan_out[79:60])
  );

  lpm_slice_n512 u_slice4 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .req_valid  (slice_req_valid[4]),
    .req_ready  (slice_req_ready[4]),
    .req_key    (slice_req_key[4]),
    .req_plen   (slice_req_plen[4]),
    .req_map    (slice_req_map[4]),
    .req_tag    (slice_req_tag[4]),
    .req_port   (slice_req_port[4]),
    .rdi_valid  (slice_rdi_valid[4]),
    .rdi_ready  (slice_rdi_ready[4]),
    .rdi_key    (slice_rdi_key[4]),
    .rdi_plen   (slice_rdi_plen[4]),
    .rdi_desc   (slice_rdi_desc[4]),
    .rdi_tag    (slice_rdi_tag[4]),
    .rdi_port   (slice_rdi_port[4]),
    .rdo_valid  (slice_rdo_valid[4]),
    .rdo_ready  (slice_rdo_ready[4]),
    .rdo_key    (slice_rdo_key[4]),
    .rdo_plen   (slice_rdo_plen[4]),
    .rdo_slice  (slice_rdo_slice[4]),
    .rdo_desc   (slice_rdo_desc[4]),
    .rdo_tag    (slice_rdo_tag[4]),
    .rdo_port   (slice_rdo_port[4]),
    .rsp0_valid (slice_rsp_valid[0][4]),
    .rsp0_ready (slice_rsp_ready[0][4]),
    .rsp0_value (slice_rsp_value[0][4]),
    .rsp0_hit   (slice_rsp_hit[0][4]),
    .rsp0_tag   (slice_rsp_tag[0][4]),
    .rsp1_valid (slice_rsp_valid[1][4]),
    .rsp1_ready (slice_rsp_ready[1][4]),
    .rsp1_value (slice_rsp_value[1][4]),
    .rsp1_hit   (slice_rsp_hit[1][4]),
    .rsp1_tag   (slice_rsp_tag[1][4]),
    .tbl_valid  (slice_tbl_valid[4]),
    .tbl_we     (slice_tbl_we[4]),
    .tbl_addr   (slice_tbl_addr[4]),
    .tbl_wdata  (slice_tbl_wdata[4]),
    .tbl_done   (slice_tbl_done[4]),
    .tbl_rdata  (slice_tbl_rdata[4]),
    .bist_run   (slice_bist_run[4]),
    .bist_clear (slice_bist_clear[4]),
    .bist_we    (slice_bist_we[4]),
    .bist_re    (slice_bist_re[4]),
    .bist_addr  (slice_bist_addr[4]),
    .bist_data  (slice_bist_data[4]),
    .bist_last  (slice_bist_last[4]),
    .bist_fail  (slice_bist_fail[4]),
    .bist_done  (slice_bist_done[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[99:80]),
    .scan_out   (scan_out[99:80])
  );

  lpm_slice_n512 u_slice5 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .req_valid  (slice_req_valid[5]),
    .req_ready  (slice_req_ready[5]),
    .req_key    (slice_req_key[5]),
    .req_plen   (slice_req_plen[5]),
    .req_map    (slice_req_map[5]),
    .req_tag    (slice_req_tag[5]),
    .req_port   (slice_req_port[5]),
    .rdi_valid  (slice_rdi_valid[5]),
    .rdi_ready  (slice_rdi_ready[5]),
    .rdi_key    (slice_rdi_key[5]),
    .rdi_plen   (slice_rdi_plen[5]),
    .rdi_desc   (slice_rdi_desc[5]),
    .rdi_tag    (slice_rdi_tag[5]),
    .rdi_port   (slice_rdi_port[5]),
    .rdo_valid  (slice_rdo_valid[5]),
    .rdo_ready  (slice_rdo_ready[5]),
    .rdo_key    (slice_rdo_key[5]),
    .rdo_plen   (slice_rdo_plen[5]),
    .rdo_slice  (slice_rdo_slice[5]),
    .rdo_desc   (slice_rdo_desc[5]),
    .rdo_tag    (slice_rdo_tag[5]),
    .rdo_port   (slice_rdo_port[5]),
    .rsp0_valid (slice_rsp_valid[0][5]),
    .rsp0_ready (slice_rsp_ready[0][5]),
    .rsp0_value (slice_rsp_value[0][5]),
    .rsp0_hit   (slice_rsp_hit[0][5]),
    .rsp0_tag   (slice_rsp_tag[0][5]),
    .rsp1_valid (slice_rsp_valid[1][5]),
    .rsp1_ready (slice_rsp_ready[1][5]),
    .rsp1_value (slice_rsp_value[1][5]),
    .rsp1_hit   (slice_rsp_hit[1][5]),
    .rsp1_tag   (slice_rsp_tag[1][5]),
    .tbl_valid  (slice_tbl_valid[5]),
    .tbl_we     (slice_tbl_we[5]),
    .tbl_addr   (slice_tbl_addr[5]),
    .tbl_wdata  (slice_tbl_wdata[5]),
    .tbl_done   (slice_tbl_done[5]),
    .tbl_rdata  (slice_tbl_rdata[5]),
    .bist_run   (slice_bist_run[5]),
    .bist_clear (slice_bist_clear[5]),
    .bist_we    (slice_bist_we[5]),
    .bist_re    (slice_bist_re[5]),
    .bist_addr  (slice_bist_addr[5]),
    .bist_data  (slice_bist_data[5]),
    .bist_last  (slice_bist_last[5]),
    .bist_fail  (slice_bist_fail[5]),
    .bist_done  (slice_bist_done[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[119:100]),
    .scan_out   (scan_out[119:100])
  );

  lpm_slice_n512 u_slice6 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .req_valid  (slice_req_valid[6]),
    .req_ready  (slice_req_ready[6]),
    .req_key    (slice_req_key[6]),
    .req_plen   (slice_req_plen[6]),
    .req_map    (slice_req_map[6]),
    .req_tag    (slice_req_tag[6]),
    .req_port   (slice_req_port[6]),
    .rdi_valid  (slice_rdi_valid[6]),
    .rdi_ready  (slice_rdi_ready[6]),
    .rdi_key    (slice_rdi_key[6]),
    .rdi_plen   (slice_rdi_plen[6]),
    .rdi_desc   (slice_rdi_desc[6]),
    .rdi_tag    (slice_rdi_tag[6]),
    .rdi_port   (slice_rdi_port[6]),
    .rdo_valid  (slice_rdo_valid[6]),
    .rdo_ready  (slice_rdo_ready[6]),
    .rdo_key    (slice_rdo_key[6]),
    .rdo_plen   (slice_rdo_plen[6]),
    .rdo_slice  (slice_rdo_slice[6]),
    .rdo_desc   (slice_rdo_desc[6]),
    .rdo_tag    (slice_rdo_tag[6]),
    .rdo_port   (slice_rdo_port[6]),
    .rsp0_valid (slice_rsp_valid[0][6]),
    .rsp0_ready (slice_rsp_ready[0][6]),
    .rsp0_value (slice_rsp_value[0][6]),
    .rsp0_hit   (slice_rsp_hit[0][6]),
    .rsp0_tag   (slice_rsp_tag[0][6]),
    .rsp1_valid (slice_rsp_valid[1][6]),
    .rsp1_ready (slice_rsp_ready[1][6]),
    .rsp1_value (slice_rsp_value[1][6]),
    .rsp1_hit   (slice_rsp_hit[1][6]),
    .rsp1_tag   (slice_rsp_tag[1][6]),
    .tbl_valid  (slice_tbl_valid[6]),
    .tbl_we     (slice_tbl_we[6]),
    .tbl_addr   (slice_tbl_addr[6]),
    .tbl_wdata  (slice_tbl_wdata[6]),
    .tbl_done   (slice_tbl_done[6]),
    .tbl_rdata  (slice_tbl_rdata[6]),
    .bist_run   (slice_bist_run[6]),
    .bist_clear (slice_bist_clear[6]),
    .bist_we    (slice_bist_we[6]),
    .bist_re    (slice_bist_re[6]),
    .bist_addr  (slice_bist_addr[6]),
    .bist_data  (slice_bist_data[6]),
    .bist_last  (slice_bist_last[6]),
    .bist_fail  (slice_bist_fail[6]),
    .bist_done  (slice_bist_done[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[139:120]),
    .scan_out   (scan_out[139:120])
  );

  lpm_slice_n512 u_slice7 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .req_valid  (slice_req_valid[7]),
    .req_ready  (slice_req_ready[7]),
    .req_key    (slice_req_key[7]),
    .req_plen   (slice_req_plen[7]),
    .req_map    (slice_req_map[7]),
    .req_tag    (slice_req_tag[7]),
    .req_port   (slice_req_port[7]),
    .rdi_valid  (slice_rdi_valid[7]),
    .rdi_ready  (slice_rdi_ready[7]),
    .rdi_key    (slice_rdi_key[7]),
    .rdi_plen   (slice_rdi_plen[7]),
    .rdi_desc   (slice_rdi_desc[7]),
    .rdi_tag    (slice_rdi_tag[7]),
    .rdi_port   (slice_rdi_port[7]),
    .rdo_valid  (slice_rdo_valid[7]),
    .rdo_ready  (slice_rdo_ready[7]),
    .rdo_key    (slice_rdo_key[7]),
    .rdo_plen   (slice_rdo_plen[7]),
    .rdo_slice  (slice_rdo_slice[7]),
    .rdo_desc   (slice_rdo_desc[7]),
    .rdo_tag    (slice_rdo_tag[7]),
    .rdo_port   (slice_rdo_port[7]),
    .rsp0_valid (slice_rsp_valid[0][7]),
    .rsp0_ready (slice_rsp_ready[0][7]),
    .rsp0_value (slice_rsp_value[0][7]),
    .rsp0_hit   (slice_rsp_hit[0][7]),
    .rsp0_tag   (slice_rsp_tag[0][7]),
    .rsp1_valid (slice_rsp_valid[1][7]),
    .rsp1_ready (slice_rsp_ready[1][7]),
    .rsp1_value (slice_rsp_value[1][7]),
    .rsp1_hit   (slice_rsp_hit[1][7]),
    .rsp1_tag   (slice_rsp_tag[1][7]),
    .tbl_valid  (slice_tbl_valid[7]),
    .tbl_we     (slice_tbl_we[7]),
    .tbl_addr   (slice_tbl_addr[7]),
    .tbl_wdata  (slice_tbl_wdata[7]),
    .tbl_done   (slice_tbl_done[7]),
    .tbl_rdata  (slice_tbl_rdata[7]),
    .bist_run   (slice_bist_run[7]),
    .bist_clear (slice_bist_clear[7]),
    .bist_we    (slice_bist_we[7]),
    .bist_re    (slice_bist_re[7]),
    .bist_addr  (slice_bist_addr[7]),
    .bist_data  (slice_bist_data[7]),
    .bist_last  (slice_bist_last[7]),
    .bist_fail  (slice_bist_fail[7]),
    .bist_done  (slice_bist_done[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[159:140]),
    .scan_out   (scan_out[159:140])
  );

  // SCAN
  // The top's own chains are stitched in layout.
  assign scan_out[195:160] = '0;

endmodule
