--- a/rtl/gate_tracker.v
+++ b/rtl/gate_tracker.v
@@ -174,11 +174,18 @@
   wire foot_found = foot_max >= foot_threshold;
   reg  [7:0] record_flags;
 
+  // loss of coupling with recovery
+  reg  [7:0] recovery_count;
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       alarm <= 1'b0;
+    else if (coupling_steps == 8'd0)
+      alarm <= 1'b0;
+    else if (alarm)
+      alarm <= recovery_count < coupling_steps;
     else
-      alarm <= coupling_steps != 8'd0 && coupling_count >= coupling_steps;
+      alarm <= coupling_count >= coupling_steps;
   end
 
   // tracked centers, one gated pair for each law
@@ -239,6 +246,16 @@
       coupling_count <= 8'd0;
   end
 
+  // good A-scans in a row while the alarm is high
+  always @(posedge coupling_clk or negedge rst_n) begin
+    if (!rst_n)
+      recovery_count <= 8'd0;
+    else if (alarm && foot_max >= coupling_threshold)
+      recovery_count <= recovery_count == 8'd255 ? 8'd255 : recovery_count + 8'd1;
+    else
+      recovery_count <= 8'd0;
+  end
+
   // firing record, 8 bytes
   reg        record_pending;
   reg [2:0]  record_index;
