--- a/rtl/mpdtc_lane.sv
+++ b/rtl/mpdtc_lane.sv
@@ -143,12 +143,14 @@
 
   // Broadcast values
   logic [26:0][17:0] broadcast;
+  logic [9:0]        ceiling_limit;
 
   mpdtc_lane_broadcast u_broadcast (
-    .clk     (broadcast_clk),
-    .address (bcast_addr),
-    .data    (bcast_data[17:0]),
-    .values  (broadcast)
+    .clk           (broadcast_clk),
+    .address       (bcast_addr),
+    .data          (bcast_data),
+    .values        (broadcast),
+    .ceiling_limit (ceiling_limit)
   );
 
   // Machine model
@@ -183,6 +185,7 @@
   logic [5:0]  result_u1;
   logic [2:0]  result_t;
   logic [9:0]  result_index;
+  logic [9:0]  extrapolated_length;
   logic [9:0]  result_length;
   logic [17:0] result_violation;
 
@@ -209,10 +212,17 @@
     .result_u1        (result_u1),
     .result_t         (result_t),
     .result_index     (result_index),
-    .result_length    (result_length),
+    .result_length    (extrapolated_length),
     .result_violation (result_violation)
   );
 
+  // Length ceiling
+  mpdtc_lane_ceiling u_ceiling (
+    .length         (extrapolated_length),
+    .limit          (ceiling_limit),
+    .clamped_length (result_length)
+  );
+
   // Selection
   logic [34:0] best_word;
 
--- a/rtl/mpdtc_lane_broadcast.sv
+++ b/rtl/mpdtc_lane_broadcast.sv
@@ -2,16 +2,25 @@
 module mpdtc_lane_broadcast (
   input  logic              clk,
   input  logic [4:0]        address,
-  input  logic [17:0]       data,
-  output logic [26:0][17:0] values
+  input  logic [27:0]       data,
+  output logic [26:0][17:0] values,
+  output logic [9:0]        ceiling_limit
 );
 
+  // The ceiling is decoded into the length limit as the register is written, so that the clamp
+  // behind the register only compares and selects: 1,023, which no length exceeds, for a ceiling
+  // of 0 (no clamp), 2 for a ceiling of 1 or 2, and the ceiling itself above.
+  wire [9:0] ceiling = data[27:18];
+
   always_ff @(posedge clk) begin
     for (int k = 0; k < 27; k++) begin
       if (address == 5'(k)) begin
-        values[k] <= data;
+        values[k] <= data[17:0];
       end
     end
+    if (address == 5'd26) begin
+      ceiling_limit <= (ceiling == 10'd0) ? 10'd1023 : (ceiling < 10'd3) ? 10'd2 : ceiling;
+    end
   end
 
 endmodule
--- a/rtl/mpdtc_lane_ceiling.sv
+++ b/rtl/mpdtc_lane_ceiling.sv
@@ -0,0 +1,13 @@
+// Extrapolated length clamped at the broadcast ceiling, between the length register and the
+// selection. The limit comes decoded from the ceiling register: 1,023 for a ceiling of 0, which
+// leaves every length as it is, 2 for a ceiling of 1 or 2, the two predicted steps that every
+// length includes, and the ceiling itself above.
+module mpdtc_lane_ceiling (
+  input  logic [9:0] length,
+  input  logic [9:0] limit,
+  output logic [9:0] clamped_length
+);
+
+  assign clamped_length = (length > limit) ? limit : length;
+
+endmodule
