diff --git a/design.json b/design.json
index 85368a0..b813362 100644
--- a/design.json
+++ b/design.json
@@ -28,6 +28,7 @@
     "rtl/vfu_sr_add.sv",
     "rtl/vfu_sr_pack.sv",
     "rtl/vfu_sr_position.sv",
+    "rtl/vfu_sr_saturate.sv",
     "rtl/vfu_sram_128x64.sv",
     "rtl/vfu_sram_256x128.sv",
     "rtl/vfu_sram_64x256.sv",
diff --git a/designs/vfu_slice.json b/designs/vfu_slice.json
index 150e533..916ad55 100644
--- a/designs/vfu_slice.json
+++ b/designs/vfu_slice.json
@@ -21,7 +21,8 @@
     "rtl/vfu_fma_round.sv",
     "rtl/vfu_sr_add.sv",
     "rtl/vfu_sr_pack.sv",
-    "rtl/vfu_sr_position.sv"
+    "rtl/vfu_sr_position.sv",
+    "rtl/vfu_sr_saturate.sv"
   ],
   "inc": [],
   "clocks": [
diff --git a/rtl/vfu_lane.sv b/rtl/vfu_lane.sv
index e54cc3b..5801a2c 100644
--- a/rtl/vfu_lane.sv
+++ b/rtl/vfu_lane.sv
@@ -154,6 +154,7 @@ module vfu_lane (
   logic [22:0] pack_nearest_fraction;
   logic        pack_nearest_infinity;
   logic [31:0] pack_result;
+  logic [31:0] saturated_result;
 
   // x: operand decode
   vfu_fma_decode u_decode_a (
@@ -484,6 +485,15 @@ module vfu_lane (
     .result           (pack_result)
   );
 
+  // in_sat comes from the slice control in X+5, beside the operation it belongs to
+  vfu_sr_saturate u_sr_saturate (
+    .result    (pack_result),
+    .format    (pack_out_fmt),
+    .infinity  (pack_infinity),
+    .sat       (in_sat),
+    .saturated (saturated_result)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       wb_valid <= 1'b0;
@@ -500,7 +510,7 @@ module vfu_lane (
   );
 
   always_ff @(posedge wb_clk) begin
-    wb_data <= pack_result;
+    wb_data <= saturated_result;
   end
 
 endmodule
diff --git a/rtl/vfu_slice.sv b/rtl/vfu_slice.sv
index c91cf45..d58cef1 100644
--- a/rtl/vfu_slice.sv
+++ b/rtl/vfu_slice.sv
@@ -64,7 +64,7 @@ module vfu_slice (
   logic         start;
   logic         wb;
   logic [1:0]   out_fmt;
-  logic         sat;
+  logic         pack_sat;
   logic [63:0]  operand_a;
   logic [63:0]  operand_b;
   logic [127:0] gen_states;
@@ -119,7 +119,7 @@ module vfu_slice (
     .start        (start),
     .wb           (wb),
     .out_fmt      (out_fmt),
-    .sat          (sat),
+    .pack_sat     (pack_sat),
     .scan_en      (scan_en)
   );
 
@@ -218,7 +218,7 @@ module vfu_slice (
     .in_start       (start),
     .in_wb          (wb),
     .in_out_fmt     (out_fmt),
-    .in_sat         (sat),
+    .in_sat         (pack_sat),
     .gen_load       (gen_load),
     .gen_load_state (wr_data_q[31:0]),
     .gen_state      (gen_states[31:0]),
@@ -238,7 +238,7 @@ module vfu_slice (
     .in_start       (start),
     .in_wb          (wb),
     .in_out_fmt     (out_fmt),
-    .in_sat         (sat),
+    .in_sat         (pack_sat),
     .gen_load       (gen_load),
     .gen_load_state (wr_data_q[63:32]),
     .gen_state      (gen_states[63:32]),
@@ -258,7 +258,7 @@ module vfu_slice (
     .in_start       (start),
     .in_wb          (wb),
     .in_out_fmt     (out_fmt),
-    .in_sat         (sat),
+    .in_sat         (pack_sat),
     .gen_load       (gen_load),
     .gen_load_state (wr_data_q[95:64]),
     .gen_state      (gen_states[95:64]),
@@ -278,7 +278,7 @@ module vfu_slice (
     .in_start       (start),
     .in_wb          (wb),
     .in_out_fmt     (out_fmt),
-    .in_sat         (sat),
+    .in_sat         (pack_sat),
     .gen_load       (gen_load),
     .gen_load_state (wr_data_q[127:96]),
     .gen_state      (gen_states[127:96]),
diff --git a/rtl/vfu_slice_ctrl.sv b/rtl/vfu_slice_ctrl.sv
index ac40dcb..f959870 100644
--- a/rtl/vfu_slice_ctrl.sv
+++ b/rtl/vfu_slice_ctrl.sv
@@ -51,7 +51,7 @@ module vfu_slice_ctrl (
   output logic        start,
   output logic        wb,
   output logic [1:0]  out_fmt,
-  output logic        sat,
+  output logic        pack_sat,
 
   input  logic        scan_en
 );
@@ -67,6 +67,8 @@ module vfu_slice_ctrl (
   logic [7:0]        lane_fields_s0;
   logic [7:0]        lane_fields_s1;
   logic              lane_clk;
+  logic              sat;
+  logic [5:1]        sat_pipe;
   logic [3:0]        cap_en_s0;
   logic [11:0]       cap_slot_s0;
   logic              st_en_s0;
@@ -164,6 +166,16 @@ module vfu_slice_ctrl (
     {in_fmt, acc, start, out_fmt, sat} <= lane_fields_s1;
   end
 
+  // saturation select, X+1 to X+5
+  // the chain shifts every cycle because the lanes never stall, so stage k
+  // holds the bit of the operation taken k cycles before, and a stale bit
+  // meets only a pack stage that writes no result
+  always_ff @(posedge clk) begin
+    sat_pipe <= {sat_pipe[4:1], sat};
+  end
+
+  assign pack_sat = sat_pipe[5];
+
   // write-back target, s+1 to s+8
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff --git a/rtl/vfu_sr_saturate.sv b/rtl/vfu_sr_saturate.sv
new file mode 100644
index 0000000..130b6fe
--- /dev/null
+++ b/rtl/vfu_sr_saturate.sv
@@ -0,0 +1,17 @@
+module vfu_sr_saturate (
+  input  logic [31:0] result,
+  input  logic [1:0]  format,
+  input  logic        infinity,
+  input  logic        sat,
+  output logic [31:0] saturated
+);
+
+  logic overflow;
+
+  // bits 6:1 of an e5m2 result read 111110 only for infinity, which an infinite x keeps
+  assign overflow = sat & (format == 2'd3) & (result[6:1] == 6'b111110) & ~infinity;
+
+  // 0x7C to 0x7B, 0xFC to 0xFB
+  assign saturated = {result[31:3], result[2] & ~overflow, result[1:0] | {2{overflow}}};
+
+endmodule
