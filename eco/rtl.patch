diff -ruN a/rtl/dpd_capture.sv b/rtl/dpd_capture.sv
--- a/rtl/dpd_capture.sv
+++ b/rtl/dpd_capture.sv
@@ -16,6 +16,8 @@
   output logic                      correlating,
   output logic                      error,
   output logic                      done,
+  input  logic [3:0]                pair_saturated,
+  output logic                      clipped,
   input  logic                      memory_read,
   input  logic                      memory_select,
   input  logic [7:0]                memory_address,
@@ -258,6 +260,29 @@
 
   assign memory_rdata = memory_select_held ? residual_rdata : index_rdata;
 
+  // clipping flag
+  // window_write marks an index word that is written, window_taken the same word once the
+  // error flag shows that its checks passed, both aligned with pair_saturated of that word.
+  // An accepted arm, the term that sets armed, clears the flag and every set in flight.
+  logic accept;
+  logic window_write;
+  logic window_taken;
+
+  assign accept = arm & idle;
+
+  always_ff @(posedge clk) begin
+    window_write <= index_write;
+    window_taken <= window_write & ~error & ~accept;
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_reset || accept) begin
+      clipped <= 1'b0;
+    end else if (window_taken && (pair_saturated != 4'd0)) begin
+      clipped <= 1'b1;
+    end
+  end
+
   // read-out pipeline flags
   logic       fetch_valid;
   logic       fetch_last;
diff -ruN a/rtl/dpd_datapath.sv b/rtl/dpd_datapath.sv
--- a/rtl/dpd_datapath.sv
+++ b/rtl/dpd_datapath.sv
@@ -15,12 +15,14 @@
   input  logic [63:0]  table_wdata,
   output logic [511:0] table_rdata,
   input  logic [7:0]   saturation_clear,
-  output logic [7:0]   saturation
+  output logic [7:0]   saturation,
+  output logic [3:0]   pair_saturated
 );
 
   logic [127:0] s1_data;
   logic         s1_valid;
   logic         s1_mute;
+  logic [7:0]   saturating;
   logic [127:0] s2_sample;
   logic [111:0] lane_code;
 
@@ -64,7 +66,8 @@
     .table_rdata   (table_rdata[63:0]),
     .s5_code       (lane_code[13:0]),
     .saturation_clear (saturation_clear[0]),
-    .saturation    (saturation[0])
+    .saturation    (saturation[0]),
+    .saturating    (saturating[0])
   );
 
   dpd_lookup_lane u_lane1 (
@@ -81,7 +84,8 @@
     .table_rdata   (table_rdata[127:64]),
     .s5_code       (lane_code[27:14]),
     .saturation_clear (saturation_clear[1]),
-    .saturation    (saturation[1])
+    .saturation    (saturation[1]),
+    .saturating    (saturating[1])
   );
 
   dpd_lookup_lane u_lane2 (
@@ -98,7 +102,8 @@
     .table_rdata   (table_rdata[191:128]),
     .s5_code       (lane_code[41:28]),
     .saturation_clear (saturation_clear[2]),
-    .saturation    (saturation[2])
+    .saturation    (saturation[2]),
+    .saturating    (saturating[2])
   );
 
   dpd_lookup_lane u_lane3 (
@@ -115,7 +120,8 @@
     .table_rdata   (table_rdata[255:192]),
     .s5_code       (lane_code[55:42]),
     .saturation_clear (saturation_clear[3]),
-    .saturation    (saturation[3])
+    .saturation    (saturation[3]),
+    .saturating    (saturating[3])
   );
 
   dpd_lookup_lane u_lane4 (
@@ -132,7 +138,8 @@
     .table_rdata   (table_rdata[319:256]),
     .s5_code       (lane_code[69:56]),
     .saturation_clear (saturation_clear[4]),
-    .saturation    (saturation[4])
+    .saturation    (saturation[4]),
+    .saturating    (saturating[4])
   );
 
   dpd_lookup_lane u_lane5 (
@@ -149,7 +156,8 @@
     .table_rdata   (table_rdata[383:320]),
     .s5_code       (lane_code[83:70]),
     .saturation_clear (saturation_clear[5]),
-    .saturation    (saturation[5])
+    .saturation    (saturation[5]),
+    .saturating    (saturating[5])
   );
 
   dpd_lookup_lane u_lane6 (
@@ -166,7 +174,8 @@
     .table_rdata   (table_rdata[447:384]),
     .s5_code       (lane_code[97:84]),
     .saturation_clear (saturation_clear[6]),
-    .saturation    (saturation[6])
+    .saturation    (saturation[6]),
+    .saturating    (saturating[6])
   );
 
   dpd_lookup_lane u_lane7 (
@@ -183,9 +192,19 @@
     .table_rdata   (table_rdata[511:448]),
     .s5_code       (lane_code[111:98]),
     .saturation_clear (saturation_clear[7]),
-    .saturation    (saturation[7])
+    .saturation    (saturation[7]),
+    .saturating    (saturating[7])
   );
 
+  // set terms of CLIPPED
+  // one register for each pair of lanes, at the mouth of its lane channel, loaded at the
+  // edge that loads the saturation flags
+  always_ff @(posedge clk) begin
+    for (int p = 0; p < 4; p++) begin
+      pair_saturated[p] <= saturating[2*p] | saturating[2*p+1];
+    end
+  end
+
   // stages 6 and 7
   dpd_mapper u_mapper (
     .clk        (clk),
diff -ruN a/rtl/dpd_lookup_lane.sv b/rtl/dpd_lookup_lane.sv
--- a/rtl/dpd_lookup_lane.sv
+++ b/rtl/dpd_lookup_lane.sv
@@ -12,7 +12,8 @@
   output logic [63:0] table_rdata,
   input  logic        saturation_clear,
   output logic [13:0] s5_code,
-  output logic        saturation
+  output logic        saturation,
+  output logic        saturating
 );
 
   localparam logic [13:0] MIDSCALE = 14'h2000;
@@ -108,6 +109,7 @@
   // saturation flag
   // a word that saturates in the cycle of a clear keeps the flag set
   assign saturated = overflow & !s4_mute;
+  assign saturating = saturated;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -ruN a/rtl/dpd_monitor.sv b/rtl/dpd_monitor.sv
--- a/rtl/dpd_monitor.sv
+++ b/rtl/dpd_monitor.sv
@@ -17,6 +17,8 @@
   output logic         correlating,
   output logic         error,
   output logic         done,
+  input  logic [3:0]   pair_saturated,
+  output logic         clipped,
   input  logic         memory_read,
   input  logic         memory_select,
   input  logic [7:0]   memory_address,
@@ -54,6 +56,8 @@
     .correlating    (correlating),
     .error          (error),
     .done           (done),
+    .pair_saturated (pair_saturated),
+    .clipped        (clipped),
     .memory_read    (memory_read),
     .memory_select  (memory_select),
     .memory_address (memory_address),
diff -ruN a/rtl/dpd_registers.sv b/rtl/dpd_registers.sv
--- a/rtl/dpd_registers.sv
+++ b/rtl/dpd_registers.sv
@@ -29,11 +29,12 @@
   input  logic        correlating,
   input  logic        capture_error,
   input  logic        snapshot_done,
+  input  logic        clipped,
   input  logic [7:0]  saturation,
   output logic [11:0] delay
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h5044_0200;
+  localparam logic [31:0] IDENTIFICATION = 32'h5044_0210;
 
   logic        register_page;
   logic        is_id;
@@ -85,7 +86,7 @@
       local_rdata[11:0] = delay;
     end
     if (is_status) begin
-      local_rdata[4:0] = {snapshot_done, capture_error, correlating, capturing, armed};
+      local_rdata[5:0] = {clipped, snapshot_done, capture_error, correlating, capturing, armed};
     end
     if (is_saturation) begin
       local_rdata[7:0] = saturation;
diff -ruN a/rtl/peterhead_dpd.sv b/rtl/peterhead_dpd.sv
--- a/rtl/peterhead_dpd.sv
+++ b/rtl/peterhead_dpd.sv
@@ -85,6 +85,8 @@
   logic         correlating;
   logic         capture_error;
   logic         snapshot_done;
+  logic         clipped;
+  logic [3:0]   pair_saturated;
   logic         memory_read;
   logic         memory_select;
   logic [7:0]   memory_address;
@@ -179,6 +181,7 @@
     .correlating     (correlating),
     .capture_error   (capture_error),
     .snapshot_done   (snapshot_done),
+    .clipped         (clipped),
     .saturation      (saturation),
     .delay           (delay)
   );
@@ -241,7 +244,8 @@
     .table_wdata   (table_wdata),
     .table_rdata   (table_rdata),
     .saturation_clear (saturation_clear),
-    .saturation    (saturation)
+    .saturation    (saturation),
+    .pair_saturated (pair_saturated)
   );
 
   dpd_monitor #(.CORR_WIDTH(CORR_WIDTH)) u_monitor (
@@ -261,6 +265,8 @@
     .correlating    (correlating),
     .error          (capture_error),
     .done           (snapshot_done),
+    .pair_saturated (pair_saturated),
+    .clipped        (clipped),
     .memory_read    (memory_read),
     .memory_select  (memory_select),
     .memory_address (memory_address),
