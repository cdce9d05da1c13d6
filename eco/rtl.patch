--- a/rtl/bank_control.sv
+++ b/rtl/bank_control.sv
@@ -78,6 +78,8 @@
   logic [31:0]      saturated_beats;
   logic [COUNT_BITS-1:0] error_increment;
   logic [COUNT_BITS-1:0] saturation_increment;
+  logic [32:0]      error_sum;
+  logic [32:0]      saturation_sum;
 
   // classify the frame boundary
   assign boundary = s0_valid[0] & s0_frame_start[0];
@@ -250,6 +252,10 @@
     end
   end
 
+  // The error and saturation counts stop at all ones, so that a long fault burst never reads small.
+  assign error_sum = {1'b0, error_events} + 33'(error_increment);
+  assign saturation_sum = {1'b0, saturated_beats} + 33'(saturation_increment);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       periods_completed <= 32'd0;
@@ -259,8 +265,8 @@
     end else begin
       periods_completed <= periods_completed + 32'(ends);
       periods_restarted <= periods_restarted + 32'(restarts);
-      error_events <= error_events + 32'(error_increment);
-      saturated_beats <= saturated_beats + 32'(saturation_increment);
+      error_events <= error_sum[32] ? 32'hFFFF_FFFF : error_sum[31:0];
+      saturated_beats <= saturation_sum[32] ? 32'hFFFF_FFFF : saturation_sum[31:0];
     end
   end
 
