diff -ruN a/rtl/dpd_core_access.sv b/rtl/dpd_core_access.sv
--- a/rtl/dpd_core_access.sv
+++ b/rtl/dpd_core_access.sv
@@ -9,6 +9,7 @@
   input  logic         request_memory,
   input  logic         request_result,
   input  logic         request_control,
+  input  logic         request_saturation,
   input  logic         request_write,
   input  logic [13:2]  request_address,
   input  logic [31:0]  request_wdata,
@@ -36,7 +37,8 @@
   output logic [7:0]   memory_address,
   input  logic [127:0] memory_rdata,
   output logic [6:0]   result_select,
-  input  logic [23:0]  result_data
+  input  logic [23:0]  result_data,
+  output logic [7:0]   saturation_clear
 );
 
   logic         hold;
@@ -125,6 +127,10 @@
   assign clear_request = request_wstrb[0] & request_wdata[1];
   assign control_refused = arm_request & monitor_busy;
 
+  // saturation register write
+  // the flags clear at the edge that takes the request, so the clear is done before the response
+  assign saturation_clear = {8{start & request_saturation & request_wstrb[0]}} & request_wdata[7:0];
+
   // access steps
   always_ff @(posedge clk) begin
     if (hold) begin
@@ -157,6 +163,7 @@
 
   // completion
   assign finish = (start & request_control)
+                | (start & request_saturation)
                 | (start & request_memory & monitor_busy)
                 | (table_read_cycle & !s2_mute)
                 | (table_data_cycle & !access_write)
diff -ruN a/rtl/dpd_datapath.sv b/rtl/dpd_datapath.sv
--- a/rtl/dpd_datapath.sv
+++ b/rtl/dpd_datapath.sv
@@ -13,7 +13,9 @@
   input  logic         table_write,
   input  logic [7:0]   table_address,
   input  logic [63:0]  table_wdata,
-  output logic [511:0] table_rdata
+  output logic [511:0] table_rdata,
+  input  logic [7:0]   saturation_clear,
+  output logic [7:0]   saturation
 );
 
   logic [127:0] s1_data;
@@ -60,7 +62,9 @@
     .table_address (table_address),
     .table_wdata   (table_wdata),
     .table_rdata   (table_rdata[63:0]),
-    .s5_code       (lane_code[13:0])
+    .s5_code       (lane_code[13:0]),
+    .saturation_clear (saturation_clear[0]),
+    .saturation    (saturation[0])
   );
 
   dpd_lookup_lane u_lane1 (
@@ -75,7 +79,9 @@
     .table_address (table_address),
     .table_wdata   (table_wdata),
     .table_rdata   (table_rdata[127:64]),
-    .s5_code       (lane_code[27:14])
+    .s5_code       (lane_code[27:14]),
+    .saturation_clear (saturation_clear[1]),
+    .saturation    (saturation[1])
   );
 
   dpd_lookup_lane u_lane2 (
@@ -90,7 +96,9 @@
     .table_address (table_address),
     .table_wdata   (table_wdata),
     .table_rdata   (table_rdata[191:128]),
-    .s5_code       (lane_code[41:28])
+    .s5_code       (lane_code[41:28]),
+    .saturation_clear (saturation_clear[2]),
+    .saturation    (saturation[2])
   );
 
   dpd_lookup_lane u_lane3 (
@@ -105,7 +113,9 @@
     .table_address (table_address),
     .table_wdata   (table_wdata),
     .table_rdata   (table_rdata[255:192]),
-    .s5_code       (lane_code[55:42])
+    .s5_code       (lane_code[55:42]),
+    .saturation_clear (saturation_clear[3]),
+    .saturation    (saturation[3])
   );
 
   dpd_lookup_lane u_lane4 (
@@ -120,7 +130,9 @@
     .table_address (table_address),
     .table_wdata   (table_wdata),
     .table_rdata   (table_rdata[319:256]),
-    .s5_code       (lane_code[69:56])
+    .s5_code       (lane_code[69:56]),
+    .saturation_clear (saturation_clear[4]),
+    .saturation    (saturation[4])
   );
 
   dpd_lookup_lane u_lane5 (
@@ -135,7 +147,9 @@
     .table_address (table_address),
     .table_wdata   (table_wdata),
     .table_rdata   (table_rdata[383:320]),
-    .s5_code       (lane_code[83:70])
+    .s5_code       (lane_code[83:70]),
+    .saturation_clear (saturation_clear[5]),
+    .saturation    (saturation[5])
   );
 
   dpd_lookup_lane u_lane6 (
@@ -150,7 +164,9 @@
     .table_address (table_address),
     .table_wdata   (table_wdata),
     .table_rdata   (table_rdata[447:384]),
-    .s5_code       (lane_code[97:84])
+    .s5_code       (lane_code[97:84]),
+    .saturation_clear (saturation_clear[6]),
+    .saturation    (saturation[6])
   );
 
   dpd_lookup_lane u_lane7 (
@@ -165,7 +181,9 @@
     .table_address (table_address),
     .table_wdata   (table_wdata),
     .table_rdata   (table_rdata[511:448]),
-    .s5_code       (lane_code[111:98])
+    .s5_code       (lane_code[111:98]),
+    .saturation_clear (saturation_clear[7]),
+    .saturation    (saturation[7])
   );
 
   // stages 6 and 7
diff -ruN a/rtl/dpd_lookup_lane.sv b/rtl/dpd_lookup_lane.sv
--- a/rtl/dpd_lookup_lane.sv
+++ b/rtl/dpd_lookup_lane.sv
@@ -10,7 +10,9 @@
   input  logic [7:0]  table_address,
   input  logic [63:0] table_wdata,
   output logic [63:0] table_rdata,
-  output logic [13:0] s5_code
+  input  logic        saturation_clear,
+  output logic [13:0] s5_code,
+  output logic        saturation
 );
 
   localparam logic [13:0] MIDSCALE = 14'h2000;
@@ -31,6 +33,7 @@
   logic [17:0] sum;
   // verilator lint_on UNUSEDSIGNAL
   logic        overflow;
+  logic        saturated;
 
   // table port ownership
   // the stage 2 mute flag decides in every cycle, the same bit that the table access path samples
@@ -102,4 +105,18 @@
     end
   end
 
+  // saturation flag
+  // a word that saturates in the cycle of a clear keeps the flag set
+  assign saturated = overflow & !s4_mute;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      saturation <= 1'b0;
+    end else if (saturated) begin
+      saturation <= 1'b1;
+    end else if (saturation_clear) begin
+      saturation <= 1'b0;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/dpd_registers.sv b/rtl/dpd_registers.sv
--- a/rtl/dpd_registers.sv
+++ b/rtl/dpd_registers.sv
@@ -22,22 +22,25 @@
   output logic        request_memory,
   output logic        request_result,
   output logic        request_control,
+  output logic        request_saturation,
 
   input  logic        armed,
   input  logic        capturing,
   input  logic        correlating,
   input  logic        capture_error,
   input  logic        snapshot_done,
+  input  logic [7:0]  saturation,
   output logic [11:0] delay
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h5044_0100;
+  localparam logic [31:0] IDENTIFICATION = 32'h5044_0110;
 
   logic        register_page;
   logic        is_id;
   logic        is_control;
   logic        is_delay;
   logic        is_status;
+  logic        is_saturation;
   logic        is_result;
   logic        is_table;
   logic        is_memory;
@@ -45,6 +48,7 @@
   logic        core_memory;
   logic        core_result;
   logic        core_control;
+  logic        core_saturation;
   logic        core_access;
   logic        issue;
   logic        waiting;
@@ -58,6 +62,7 @@
   assign is_control = register_page & (access_address[7:2] == 6'd1);
   assign is_delay = register_page & (access_address[7:2] == 6'd2);
   assign is_status = register_page & (access_address[7:2] == 6'd3);
+  assign is_saturation = register_page & (access_address[7:2] == 6'd4);
   assign is_result = (access_address[15:10] == 6'd0)
                    & ((access_address[9:8] == 2'b01) | ((access_address[9:8] == 2'b10) & (access_address[7:2] < 6'd6)));
   assign is_table = access_address[15:14] == 2'b01;
@@ -67,7 +72,8 @@
   assign core_memory = is_memory & !access_write;
   assign core_result = is_result & !access_write;
   assign core_control = is_control & access_write;
-  assign core_access = core_table | core_memory | core_result | core_control;
+  assign core_saturation = is_saturation & access_write;
+  assign core_access = core_table | core_memory | core_result | core_control | core_saturation;
 
   // local read data
   always_comb begin
@@ -81,6 +87,9 @@
     if (is_status) begin
       local_rdata[4:0] = {snapshot_done, capture_error, correlating, capturing, armed};
     end
+    if (is_saturation) begin
+      local_rdata[7:0] = saturation;
+    end
   end
 
   // delay register
@@ -116,6 +125,7 @@
       request_memory <= core_memory;
       request_result <= core_result;
       request_control <= core_control;
+      request_saturation <= core_saturation;
     end
   end
 
diff -ruN a/rtl/peterhead_dpd.sv b/rtl/peterhead_dpd.sv
--- a/rtl/peterhead_dpd.sv
+++ b/rtl/peterhead_dpd.sv
@@ -65,6 +65,7 @@
   logic         request_memory;
   logic         request_result;
   logic         request_control;
+  logic         request_saturation;
 
   logic [79:0]  s2_index;
   logic         s2_valid;
@@ -90,6 +91,8 @@
   logic [127:0] memory_rdata;
   logic [6:0]   result_select;
   logic [23:0]  result_data;
+  logic [7:0]   saturation;
+  logic [7:0]   saturation_clear;
 
   // reset synchronizers
   dpd_reset_sync #(.ASYNC(1'b1)) u_core_reset_sync (
@@ -170,11 +173,13 @@
     .request_memory  (request_memory),
     .request_result  (request_result),
     .request_control (request_control),
+    .request_saturation (request_saturation),
     .armed           (armed),
     .capturing       (capturing),
     .correlating     (correlating),
     .capture_error   (capture_error),
     .snapshot_done   (snapshot_done),
+    .saturation      (saturation),
     .delay           (delay)
   );
 
@@ -189,6 +194,7 @@
     .request_memory  (request_memory),
     .request_result  (request_result),
     .request_control (request_control),
+    .request_saturation (request_saturation),
     .request_write   (access_write),
     .request_address (access_address[13:2]),
     .request_wdata   (access_wdata),
@@ -214,7 +220,8 @@
     .memory_address  (memory_address),
     .memory_rdata    (memory_rdata),
     .result_select   (result_select),
-    .result_data     (result_data)
+    .result_data     (result_data),
+    .saturation_clear (saturation_clear)
   );
 
   dpd_datapath u_datapath (
@@ -232,7 +239,9 @@
     .table_write   (table_write),
     .table_address (table_address),
     .table_wdata   (table_wdata),
-    .table_rdata   (table_rdata)
+    .table_rdata   (table_rdata),
+    .saturation_clear (saturation_clear),
+    .saturation    (saturation)
   );
 
   dpd_monitor #(.CORR_WIDTH(CORR_WIDTH)) u_monitor (
