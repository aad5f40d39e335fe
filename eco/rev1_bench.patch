--- a/model/lpm_ref_pkg.sv
+++ b/model/lpm_ref_pkg.sv
@@ -17,7 +17,11 @@
   localparam int TABLE_DESC   = 2;
   localparam int TABLE_NONE   = 3;
 
-  localparam bit [15:0] DRAIN_ADDR = 16'h8000;
+  localparam bit [15:0] DRAIN_ADDR  = 16'h8000;
+  localparam bit [15:0] IDCODE_ADDR = 16'h8001;
+
+  // revision 1
+  localparam bit [31:0] IDCODE = 32'h14C5_0001;
 
   typedef struct packed {
     bit        hit;
@@ -240,6 +244,8 @@
       int table_kind;
       int index;
       int slice;
+      if (addr == IDCODE_ADDR)
+        return {32'h0, IDCODE};
       if (addr[15])
         return 64'h0;
       table_kind = table_of(addr[10:0], index);
--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -8,7 +8,6 @@
   localparam int CORE_RESET_MIN = 16;
   localparam int CFG_RESET_MIN  = 8;
   localparam real TRST_MIN_NS   = 20.0;
-  localparam bit [31:0] IDCODE  = 32'h04C5_0001;
 
   localparam bit [3:0] IR_IDCODE       = 4'b0001;
   localparam bit [3:0] IR_MBIST_CTRL   = 4'b0010;
@@ -1579,7 +1578,7 @@
     bit [10:0] kinds [3] = '{11'h3A5, 11'h4C3, 11'h52A};
     bit [10:0] edges [6] = '{11'h000, 11'h3FF, 11'h400, 11'h4FF, 11'h500, 11'h53F};
     bit [10:0] unused [4] = '{11'h540, 11'h5C1, 11'h6FF, 11'h7FF};
-    bit [15:0] outside [4] = '{16'h8001, 16'h8400, 16'hC000, 16'hFFFF};
+    bit [15:0] outside [5] = '{16'h8002, 16'h8400, 16'hC000, 16'hC001, 16'hFFFF};
     bit [10:0] aliases [13] = '{11'h000, 11'h001, 11'h140, 11'h1C1, 11'h2FF, 11'h3FF, 11'h400, 11'h440,
                                 11'h4C1, 11'h4FF, 11'h500, 11'h501, 11'h53F};
     bit [10:0] root_word;
@@ -1622,6 +1621,14 @@
       cfg_write(outside[o], {$urandom, $urandom});
       cfg_read_check(outside[o]);
     end
+
+    // IDCODE register, before and after writes that it ignores
+    cfg_read_check(IDCODE_ADDR);
+    cfg_write(IDCODE_ADDR, '1);
+    cfg_read_check(IDCODE_ADDR);
+    cfg_write(IDCODE_ADDR, {$urandom, $urandom});
+    cfg_read_check(IDCODE_ADDR);
+
     cfg_read_check(DRAIN_ADDR);
     for (int s = 0; s < 4; s++)
       foreach (aliases[a])
