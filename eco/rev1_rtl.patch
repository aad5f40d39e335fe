Revision 1 of the top: IDCODE 0x14C50001, and a register-port read of
0x8001 returns the IDCODE. The TAP passes its IDCODE to the register port,
which ORs it into core_rdata in the launch cycle of that read. Files of the
slice are not touched. Applied with patch -p1 to a copy of the sources.

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -250,6 +250,8 @@
      - broadcast: a write goes to the same word of all eight slices; a read returns slice 0's word
    * - ``0x8000``
      - DRAIN: a write is acknowledged once every call accepted before ``cfg_req`` rose has had its response transferred; reads return 0
+   * - ``0x8001``
+     - revision: reads return the IDCODE in bits 31:0 and 0 in bits 63:32; writes are ignored
    * - other addresses with bit 15 = 1
      - writes are ignored, reads return 0
 
@@ -391,7 +393,7 @@
      - Data register
    * - IDCODE
      - ``0001``
-     - 32 bits, ``0x04C50001``, selected in Test-Logic-Reset
+     - 32 bits, ``0x14C50001``, selected in Test-Logic-Reset
    * - MBIST_CTRL
      - ``0010``
      - 1 bit, start; captures the current start value
@@ -443,6 +445,29 @@
 The TAP controller's flip-flops are not scanned.
 Because ASAP7's scan flop has only an inverted output, a chain with an odd number of flops inverts its data.
 
+Revisions
+---------
+
+This note describes revision 1.
+Revision 1 is made from the layout of revision 0 by a change of metal and via layers, and differs from it only in the rows below.
+
+.. list-table::
+   :header-rows: 1
+
+   * -
+     - Revision 0
+     - Revision 1
+   * - IDCODE
+     - ``0x04C50001``
+     - ``0x14C50001`` (version field 1)
+   * - register-port read of ``0x8001``
+     - 0
+     - IDCODE in bits 31:0, 0 in bits 63:32
+
+Writes to ``0x8001`` are ignored in both revisions.
+Software tells the revisions apart by the read of ``0x8001``, and test equipment by the IDCODE.
+The slice is the same in both.
+
 Slice ports
 -----------
 
--- a/rtl/top/lpm_cfg_port.sv
+++ b/rtl/top/lpm_cfg_port.sv
@@ -22,7 +22,9 @@
 
   output logic         drain_req,
   input  logic         drain_done,
-  input  logic         bist_busy
+  input  logic         bist_busy,
+
+  input  logic [31:0]  idcode         // constant from the TAP
 );
 
   localparam int GUARD_CYCLES = 8;
@@ -127,9 +129,12 @@
   logic        is_table;
   logic        is_broadcast;
   logic        is_drain;
+  logic        is_revision;
   logic [7:0]  target;
   logic [63:0] slice_rdata;
   logic [63:0] reply_rdata;
+  logic [63:0] rdata_next;
+  logic [63:0] revision_rdata;
   logic [63:0] width_mask;
   logic [63:0] read_mask;
   logic        take;
@@ -154,6 +159,7 @@
     is_table     = ~hold_addr[15];
     is_broadcast = ~hold_addr[15] & hold_addr[14];
     is_drain     = (hold_addr == 16'h8000) & hold_we;
+    is_revision  = (hold_addr == 16'h8001) & ~hold_we;
     if (is_broadcast) begin
       target = hold_we ? 8'hFF : 8'h01;
     end
@@ -340,13 +346,25 @@
     reply_rdata <= slice_rdata;
   end
 
-  always_ff @(posedge core_clk) begin
+  always_comb begin
+    rdata_next = core_rdata;
     if (core_state == CORE_IDLE) begin
-      core_rdata <= '0;
+      rdata_next = '0;
     end
     else if (core_state == CORE_REPLY && read_select != 8'd0) begin
-      core_rdata <= reply_rdata & read_mask;
+      rdata_next = reply_rdata & read_mask;
     end
   end
 
+  // REVISION READ
+  // The IDCODE is ORed into the next value in the launch cycle, when
+  // core_rdata has just been cleared in CORE_IDLE and is held. Each register
+  // keeps its old next-state logic with one term added, so the change can be
+  // made on spare gates in metal alone.
+  assign revision_rdata = {32'd0, idcode} & {64{launch & is_revision}};
+
+  always_ff @(posedge core_clk) begin
+    core_rdata <= rdata_next | revision_rdata;
+  end
+
 endmodule
--- a/rtl/top/lpm_engine.sv
+++ b/rtl/top/lpm_engine.sv
@@ -217,6 +217,7 @@
   logic [7:0]   tbl_done;
   logic [511:0] tbl_rdata;
   logic         mbist_busy;
+  logic [31:0]  idcode;
 
   lpm_cfg_port u_cfg_port (
     .core_clk   (core_clk),
@@ -238,7 +239,8 @@
     .tbl_rdata  (tbl_rdata),
     .drain_req  (drain_req),
     .drain_done (drain_done),
-    .bist_busy  (mbist_busy)
+    .bist_busy  (mbist_busy),
+    .idcode     (idcode)
   );
 
   // TAP AND MBIST
@@ -263,7 +265,8 @@
     .tdo         (tdo),
     .mbist_start (mbist_start),
     .mbist_run   (mbist_run),
-    .mbist_fail  (mbist_fail)
+    .mbist_fail  (mbist_fail),
+    .idcode      (idcode)
   );
 
   lpm_mbist_seq u_mbist_seq (
--- a/rtl/top/lpm_tap.sv
+++ b/rtl/top/lpm_tap.sv
@@ -9,6 +9,8 @@
   output logic        mbist_start,
   input  logic [1:0]  mbist_run,     // Gray-coded run state of the sequencer
-  input  logic [47:0] mbist_fail
+  input  logic [47:0] mbist_fail,
+
+  output logic [31:0] idcode        // constant, also read by the register port
 );
 
   typedef enum logic [3:0] {
@@ -34,7 +36,7 @@
   localparam logic [3:0]  IR_IDCODE       = 4'b0001;
   localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0010;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h04C5_0001;
+  localparam logic [31:0] IDCODE_VALUE    = 32'h14C5_0001;
 
   tap_state_t  state;
   tap_state_t  next_state;
@@ -149,6 +151,7 @@
   end
 
   assign mbist_start = start;
+  assign idcode      = IDCODE_VALUE;
 
   // TEST DATA OUT
   always_ff @(negedge tck or negedge trst_n) begin
