--- a/rtl/mpdtc_lane.sv
+++ b/rtl/mpdtc_lane.sv
@@ -141,12 +141,14 @@
 
   // Broadcast values
   logic [26:0][17:0] broadcast;
+  logic [9:0]        ceiling;
 
   mpdtc_lane_broadcast u_broadcast (
     .clk     (broadcast_clk),
     .address (bcast_addr),
-    .data    (bcast_data[17:0]),
-    .values  (broadcast)
+    .data    (bcast_data),
+    .values  (broadcast),
+    .ceiling (ceiling)
   );
 
   // Machine model
@@ -178,6 +180,7 @@
   logic [5:0]  result_u1;
   logic [2:0]  result_t;
   logic [9:0]  result_index;
+  logic [9:0]  extrapolated_length;
   logic [9:0]  result_length;
   logic [17:0] result_violation;
 
@@ -201,10 +204,17 @@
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
+    .ceiling        (ceiling),
+    .clamped_length (result_length)
+  );
+
   // Selection
   logic [34:0] best_word;
 
--- a/rtl/mpdtc_lane_broadcast.sv
+++ b/rtl/mpdtc_lane_broadcast.sv
@@ -2,16 +2,20 @@
 module mpdtc_lane_broadcast (
   input  logic              clk,
   input  logic [4:0]        address,
-  input  logic [17:0]       data,
-  output logic [26:0][17:0] values
+  input  logic [27:0]       data,
+  output logic [26:0][17:0] values,
+  output logic [9:0]        ceiling
 );
 
   always_ff @(posedge clk) begin
     for (int k = 0; k < 27; k++) begin
       if (address == 5'(k)) begin
-        values[k] <= data;
+        values[k] <= data[17:0];
       end
     end
+    if (address == 5'd26) begin
+      ceiling <= data[27:18];
+    end
   end
 
 endmodule
--- a/rtl/mpdtc_lane_ceiling.sv
+++ b/rtl/mpdtc_lane_ceiling.sv
@@ -0,0 +1,15 @@
+// Extrapolated length clamped at the broadcast ceiling, between the length register and the
+// selection. A ceiling of 0 leaves the length as it is, and a ceiling of 1 or 2 clamps it to 2,
+// the two predicted steps that every length includes.
+module mpdtc_lane_ceiling (
+  input  logic [9:0] length,
+  input  logic [9:0] ceiling,
+  output logic [9:0] clamped_length
+);
+
+  wire [9:0] limit = (ceiling < 10'd3) ? 10'd2 : ceiling;
+  wire clamp = ceiling != 10'd0 && length > limit;
+
+  assign clamped_length = clamp ? limit : length;
+
+endmodule
