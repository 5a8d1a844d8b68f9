diff -ruN a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -192,7 +192,7 @@
     rst_n = 1'b1;
     aresetn = 1'b1;
     $display("xcheck: resets released at %t, control outputs known at every clk falling edge since %t", $realtime, known_from);
-    read_word(16'h0000, 32'h5044_0200, "ID", ACCEPT_CYCLES);
+    read_word(16'h0000, 32'h5044_0210, "ID", ACCEPT_CYCLES);
     read_word(16'h000C, 32'h0000_0000, "STATUS", RESPONSE_CYCLES);
     read_word(16'h0010, 32'h0000_0000, "SATURATION", RESPONSE_CYCLES);
     read_word(16'h0008, 32'h0000_0000, "DELAY", RESPONSE_CYCLES);
