--- a/rtl/asd_compare.sv
+++ b/rtl/asd_compare.sv
@@ -2,7 +2,9 @@
 // copies one result out and frees its register, then tests
 // R_b * THR_DEN > R_bt * THR_NUM with a bit-serial difference of the two
 // products, most significant threshold bit first. Filler lanes and a pending
-// filler from the input stage give the filler word instead.
+// filler from the input stage give the filler word instead. A line's last
+// result closes its group, so the lanes after it hold no pixel. Their results
+// are taken and dropped, one a cycle, which frees their registers.
 module asd_compare #(
   parameter int LANES = 8
 ) (
@@ -51,10 +53,13 @@
   logic [14:0]          current_b;
   logic [14:0]          current_bt;
   logic                 filler_wait;
+  logic                 skipping;
 
   logic                 idle;
   logic                 start_result;
   logic                 start_filler;
+  logic                 skip;
+  logic                 next_lane;
   logic                 hand_over;
   logic                 active;
   logic                 unit_clk;
@@ -64,6 +69,8 @@
   assign start_filler = idle && !result_valid[lane] && filler_pending && !filler_wait
                         && half_full == 2'b00 && !pipeline_busy && !(|lane_holding) && !(|result_valid);
   assign hand_over    = ready && word_ready;
+  assign skip         = start_result && skipping;
+  assign next_lane    = skip || (hand_over && !current_extra);
   assign active       = !idle || result_valid[lane] || start_filler || filler_wait;
 
   clock_gate u_unit_gate (
@@ -87,10 +94,11 @@
       lane        <= '0;
       bit_index   <= 4'd0;
       filler_wait <= 1'b0;
+      skipping    <= 1'b0;
     end else begin
       if (start_result) begin
-        computing <= !result_fill[lane];
-        ready     <= result_fill[lane];
+        computing <= !skipping && !result_fill[lane];
+        ready     <= !skipping && result_fill[lane];
         bit_index <= 4'd15;
       end else if (start_filler) begin
         ready <= 1'b1;
@@ -102,9 +110,11 @@
         end
       end else if (hand_over) begin
         ready <= 1'b0;
-        if (!current_extra) begin
-          lane <= lane == LANE_BITS'(LANES - 1) ? '0 : lane + 1'b1;
-        end
+      end
+
+      if (next_lane) begin
+        lane     <= lane == LANE_BITS'(LANES - 1) ? '0 : lane + 1'b1;
+        skipping <= lane != LANE_BITS'(LANES - 1) && (skipping || word_last);
       end
 
       if (start_filler) begin
--- a/rtl/asd_input.sv
+++ b/rtl/asd_input.sv
@@ -2,7 +2,8 @@
 // enabled is taken: its band mean is read, subtracted and saturated, and the
 // difference is written to the current lane's buffer half three cycles later.
 // Other beats are accepted and dropped, so the stage always knows where the
-// line boundaries are. A half counts as full once its last write has left the
+// line boundaries are. A half is closed by its last lane or by TLAST, so every
+// line starts at lane 0. It counts as full once its last write has left the
 // pipeline, and it is free again after the sequencer releases it.
 module asd_input #(
   parameter int LANES = 8
@@ -94,9 +95,12 @@
   assign take = accept && (line_take || (at_boundary && enable_q));
   assign pixel_end = (band == 7'd127) || s_axis_tlast;
   assign lane_last = (lane == LANE_BITS'(LANES - 1));
-  assign close = pixel_end && lane_last;
+  assign close = s_axis_tlast || (pixel_end && lane_last);
 
   // A partly filled half is dropped once the stage stops at a line boundary.
+  // TLAST closes the half, so the lane counter is 0 at every boundary and
+  // this never fires. The path stays so that the routed scan chains keep
+  // their flip-flops.
   assign drop = at_boundary && !enable_q && (lane != '0);
 
   // Ready for the next cycle
