diff -ruN a/rtl/hornbill_tsu.sv b/rtl/hornbill_tsu.sv
--- a/rtl/hornbill_tsu.sv
+++ b/rtl/hornbill_tsu.sv
@@ -127,6 +127,8 @@
   logic [3:0]       snapshot_done;
   logic [3:0][63:0] snapshot_word_a;
   logic [3:0][63:0] snapshot_word_b;
+  logic [3:0]       clamp_zero;
+  logic [3:0]       clamp_sat;
 
   // RESET SYNCHRONIZERS
   tsu_reset_sync u_reset_cap (
@@ -248,7 +250,9 @@
     .snapshot_clear   (snapshot_clear),
     .snapshot_done    (snapshot_done),
     .snapshot_word_a  (snapshot_word_a),
-    .snapshot_word_b  (snapshot_word_b)
+    .snapshot_word_b  (snapshot_word_b),
+    .clamp_zero       (clamp_zero),
+    .clamp_sat        (clamp_sat)
   );
 
   // REFERENCE CROSSING
@@ -323,7 +327,9 @@
     .snapshot_clear   (snapshot_clear),
     .snapshot_done    (snapshot_done[0]),
     .snapshot_word_a  (snapshot_word_a[0]),
-    .snapshot_word_b  (snapshot_word_b[0])
+    .snapshot_word_b  (snapshot_word_b[0]),
+    .clamp_zero       (clamp_zero[0]),
+    .clamp_sat        (clamp_sat[0])
   );
 
   // PORT 1
@@ -374,7 +380,9 @@
     .snapshot_clear   (snapshot_clear),
     .snapshot_done    (snapshot_done[1]),
     .snapshot_word_a  (snapshot_word_a[1]),
-    .snapshot_word_b  (snapshot_word_b[1])
+    .snapshot_word_b  (snapshot_word_b[1]),
+    .clamp_zero       (clamp_zero[1]),
+    .clamp_sat        (clamp_sat[1])
   );
 
   // PORT 2
@@ -425,7 +433,9 @@
     .snapshot_clear   (snapshot_clear),
     .snapshot_done    (snapshot_done[2]),
     .snapshot_word_a  (snapshot_word_a[2]),
-    .snapshot_word_b  (snapshot_word_b[2])
+    .snapshot_word_b  (snapshot_word_b[2]),
+    .clamp_zero       (clamp_zero[2]),
+    .clamp_sat        (clamp_sat[2])
   );
 
   // PORT 3
@@ -476,7 +486,9 @@
     .snapshot_clear   (snapshot_clear),
     .snapshot_done    (snapshot_done[3]),
     .snapshot_word_a  (snapshot_word_a[3]),
-    .snapshot_word_b  (snapshot_word_b[3])
+    .snapshot_word_b  (snapshot_word_b[3]),
+    .clamp_zero       (clamp_zero[3]),
+    .clamp_sat        (clamp_sat[3])
   );
 
   // SCAN
diff -ruN a/rtl/tsu_regs.sv b/rtl/tsu_regs.sv
--- a/rtl/tsu_regs.sv
+++ b/rtl/tsu_regs.sv
@@ -32,7 +32,11 @@
   output logic             snapshot_clear,
   input  logic [3:0]       snapshot_done,
   input  logic [3:0][63:0] snapshot_word_a,
-  input  logic [3:0][63:0] snapshot_word_b
+  input  logic [3:0][63:0] snapshot_word_b,
+
+  // CLAMPED LATENCIES
+  input  logic [3:0]       clamp_zero,
+  input  logic [3:0]       clamp_sat
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4854_5355;
@@ -41,6 +45,7 @@
   localparam logic [5:0] OFFSET_ID = 6'h00;
   localparam logic [5:0] OFFSET_SCRATCH = 6'h01;
   localparam logic [5:0] OFFSET_PORT_STATUS = 6'h02;
+  localparam logic [5:0] OFFSET_LAT_CLAMP = 6'h03;
   localparam logic [5:0] OFFSET_SNAP_CMD = 6'h04;
   localparam logic [5:0] OFFSET_SNAP_MIN = 6'h05;
   localparam logic [5:0] OFFSET_SNAP_MAX = 6'h06;
@@ -75,6 +80,9 @@
   logic [31:0] snap_sum_low;
   logic [7:0]  snap_sum_high;
   logic [23:0] snap_count;
+  logic        lat_clamp_write;
+  logic [3:0]  lat_zero;
+  logic [3:0]  lat_sat;
 
   // ACCESS COPY
   // Loaded from the fabric holding registers, which stay stable while the request is high
@@ -105,6 +113,7 @@
       OFFSET_ID: top_rdata = ID_VALUE;
       OFFSET_SCRATCH: top_rdata = scratch;
       OFFSET_PORT_STATUS: top_rdata = {24'd0, port_alarm, port_lock};
+      OFFSET_LAT_CLAMP: top_rdata = {20'd0, lat_sat, 4'd0, lat_zero};
       OFFSET_SNAP_CMD: top_rdata = {15'd0, snapshot_clear, 6'd0, snapshot_port, 1'b0, snapshot_stream};
       OFFSET_SNAP_MIN: top_rdata = snap_min;
       OFFSET_SNAP_MAX: top_rdata = snap_max;
@@ -123,6 +132,7 @@
 
   assign scratch_write = decode & top_block & bus_write & (offset == OFFSET_SCRATCH);
   assign snapshot_write = decode & top_block & bus_write & (offset == OFFSET_SNAP_CMD);
+  assign lat_clamp_write = decode & top_block & bus_write & (offset == OFFSET_LAT_CLAMP);
   assign access_done = (decode & ~to_port & ~snapshot_write) | (|cfg_ack) | snapshot_load;
   assign access_error = (decode & ~to_port & ~top_hit) | (|(cfg_ack & cfg_err));
   assign access_rdata = decode ? top_rdata : cfg_rdata[port_index];
@@ -160,6 +170,18 @@
     end
   end
 
+  // LATENCY CLAMP FLAGS
+  // Sticky until a write of 1, and a clamp in the cycle of its clear wins
+  always_ff @(posedge clk_cap) begin
+    if (!rst_cap_n) begin
+      lat_zero <= '0;
+      lat_sat <= '0;
+    end else begin
+      lat_zero <= clamp_zero | (lat_zero & ~({4{lat_clamp_write}} & bus_wdata[3:0]));
+      lat_sat <= clamp_sat | (lat_sat & ~({4{lat_clamp_write}} & bus_wdata[11:8]));
+    end
+  end
+
   // SNAPSHOT COMMAND
   always_ff @(posedge clk_cap) begin
     if (!rst_cap_n) begin
diff -ruN a/rtl/tsu_stats.sv b/rtl/tsu_stats.sv
--- a/rtl/tsu_stats.sv
+++ b/rtl/tsu_stats.sv
@@ -17,7 +17,11 @@
   input  logic        snapshot_clear,
   output logic        snapshot_done,
   output logic [63:0] snapshot_word_a,
-  output logic [63:0] snapshot_word_b
+  output logic [63:0] snapshot_word_b,
+
+  // CLAMPED LATENCIES
+  output logic        clamp_zero,
+  output logic        clamp_sat
 );
 
   // word A {max, min} and word B {count, sum} of a cleared stream
@@ -277,6 +281,14 @@
     last_data_b <= write_data_b;
   end
 
+  // CLAMP FLAGS
+  // One cycle after stage R, without reset: take is 0 from the first cycle of a capture reset, so both
+  // flags are 0 when it ends
+  always_ff @(posedge clk_cap) begin
+    clamp_zero <= take & latency_full[63];
+    clamp_sat <= take & ~latency_full[63] & (latency_full[62:40] != '0);
+  end
+
   // SNAPSHOT RESULT
   assign snapshot_done = write_valid & write_snapshot;
   assign snapshot_word_a = write_word_a;
