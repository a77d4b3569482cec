diff --git a/design.json b/design.json
index 5e5b0d2..0faa296 100644
--- a/design.json
+++ b/design.json
@@ -27,6 +27,7 @@
     "rtl/vfu_sr_add.sv",
     "rtl/vfu_sr_pack.sv",
     "rtl/vfu_sr_position.sv",
+    "rtl/vfu_sr_saturate.sv",
     "rtl/vfu_sram_128x64.sv",
     "rtl/vfu_sram_256x128.sv",
     "rtl/vfu_sram_64x256.sv",
diff --git a/designs/vfu_slice.json b/designs/vfu_slice.json
index c124b57..8974638 100644
--- a/designs/vfu_slice.json
+++ b/designs/vfu_slice.json
@@ -20,7 +20,8 @@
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
index f136ebc..ae438d0 100644
--- a/rtl/vfu_lane.sv
+++ b/rtl/vfu_lane.sv
@@ -146,6 +146,7 @@ module vfu_lane (
   logic [22:0] pack_nearest_fraction;
   logic        pack_nearest_infinity;
   logic [31:0] pack_result;
+  logic [31:0] saturated_result;
 
   // x: operand decode
   vfu_fma_decode u_decode_a (
@@ -445,6 +446,15 @@ module vfu_lane (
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
@@ -455,7 +465,7 @@ module vfu_lane (
 
   always_ff @(posedge clk) begin
     if (pack_valid) begin
-      wb_data <= pack_result;
+      wb_data <= saturated_result;
     end
   end
 
diff --git a/rtl/vfu_slice.sv b/rtl/vfu_slice.sv
index f00421d..3d76558 100644
--- a/rtl/vfu_slice.sv
+++ b/rtl/vfu_slice.sv
@@ -63,7 +63,7 @@ module vfu_slice (
   logic         start;
   logic         wb;
   logic [1:0]   out_fmt;
-  logic         sat;
+  logic         pack_sat;
   logic [63:0]  operand_a;
   logic [63:0]  operand_b;
   logic [127:0] gen_states;
@@ -118,7 +118,7 @@ module vfu_slice (
     .start        (start),
     .wb           (wb),
     .out_fmt      (out_fmt),
-    .sat          (sat)
+    .pack_sat     (pack_sat)
   );
 
   // load and generator data
@@ -211,7 +211,7 @@ module vfu_slice (
     .in_start       (start),
     .in_wb          (wb),
     .in_out_fmt     (out_fmt),
-    .in_sat         (sat),
+    .in_sat         (pack_sat),
     .gen_load       (gen_load),
     .gen_load_state (wr_data_q[31:0]),
     .gen_state      (gen_states[31:0]),
@@ -230,7 +230,7 @@ module vfu_slice (
     .in_start       (start),
     .in_wb          (wb),
     .in_out_fmt     (out_fmt),
-    .in_sat         (sat),
+    .in_sat         (pack_sat),
     .gen_load       (gen_load),
     .gen_load_state (wr_data_q[63:32]),
     .gen_state      (gen_states[63:32]),
@@ -249,7 +249,7 @@ module vfu_slice (
     .in_start       (start),
     .in_wb          (wb),
     .in_out_fmt     (out_fmt),
-    .in_sat         (sat),
+    .in_sat         (pack_sat),
     .gen_load       (gen_load),
     .gen_load_state (wr_data_q[95:64]),
     .gen_state      (gen_states[95:64]),
@@ -268,7 +268,7 @@ module vfu_slice (
     .in_start       (start),
     .in_wb          (wb),
     .in_out_fmt     (out_fmt),
-    .in_sat         (sat),
+    .in_sat         (pack_sat),
     .gen_load       (gen_load),
     .gen_load_state (wr_data_q[127:96]),
     .gen_state      (gen_states[127:96]),
diff --git a/rtl/vfu_slice_ctrl.sv b/rtl/vfu_slice_ctrl.sv
index ab6c5fa..0e449bb 100644
--- a/rtl/vfu_slice_ctrl.sv
+++ b/rtl/vfu_slice_ctrl.sv
@@ -51,7 +51,7 @@ module vfu_slice_ctrl (
   output logic        start,
   output logic        wb,
   output logic [1:0]  out_fmt,
-  output logic        sat
+  output logic        pack_sat
 );
 
   logic              ld_en_s0;
@@ -64,6 +64,8 @@ module vfu_slice_ctrl (
   logic [2:0]        b_slot_s1;
   logic [7:0]        lane_fields_s0;
   logic [7:0]        lane_fields_s1;
+  logic              sat;
+  logic [5:1]        sat_pipe;
   logic [3:0]        cap_en_s0;
   logic [11:0]       cap_slot_s0;
   logic              st_en_s0;
@@ -156,6 +158,16 @@ module vfu_slice_ctrl (
     end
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
