--- a/rtl/gate_tracker.v
+++ b/rtl/gate_tracker.v
@@ -261,6 +261,9 @@
   reg [2:0]  record_index;
   reg [7:0]  record_byte;
 
+  // Byte 6, bit 4 is alarm as it stands when the byte is taken. The
+  // sequence counts no A-scan and applies no configuration until the
+  // record's last byte has gone, so it is alarm after this firing's count.
   always @* begin
     case (record_index)
       3'd0: record_byte = {5'b00010, law};
@@ -269,7 +272,7 @@
       3'd3: record_byte = surface_max;
       3'd4: record_byte = gate_foot_center;
       3'd5: record_byte = foot_max;
-      3'd6: record_byte = record_flags;
+      3'd6: record_byte = {record_flags[7:5], alarm, record_flags[3:0]};
       default: record_byte = foot_point;
     endcase
   end
--- a/rtl/tap.v
+++ b/rtl/tap.v
@@ -38,7 +38,7 @@
   localparam [3:0] IR_USER_LAW    = 4'b1001;
   localparam [3:0] IR_USER_STATUS = 4'b1010;
 
-  localparam [31:0] IDCODE = 32'h1A1D0001;
+  localparam [31:0] IDCODE = 32'h2A1D0001;
 
   reg  [3:0]  state;
   reg  [3:0]  state_next;
