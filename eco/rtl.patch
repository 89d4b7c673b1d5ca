--- a/rtl/accumulator.sv
+++ b/rtl/accumulator.sv
@@ -14,8 +14,10 @@
   input  logic [11:0]  op_prev_xs,
   input  logic [11:0]  op_prev_xe,
   input  logic         op_overflow,
+  input  logic [1:0]   area_limit,
   output logic         rec_push,
-  output logic [255:0] rec_push_data
+  output logic [255:0] rec_push_data,
+  output logic         rec_push_oversize
 );
 
   // Operation kinds
@@ -111,6 +113,7 @@
   logic [7:0]   frag_5;
   logic [7:0]   frag_6;
   logic [255:0] record_6;
+  logic [255:0] record_written;
 
   // Clock gates
   logic stage_enable;
@@ -154,7 +157,7 @@
       .read_data     (read_data[32*i +: 32]),
       .write_enable  (valid_6),
       .write_address (frag_6),
-      .write_data    (record_6[32*i +: 32])
+      .write_data    (record_written[32*i +: 32])
     );
   end
 
@@ -218,7 +221,7 @@
     xe_1 <= op_xe;
     prev_xs_1 <= op_prev_xs;
     prev_xe_1 <= op_prev_xe;
-    forward_1 <= record_6;
+    forward_1 <= record_written;
   end
 
   // A1: macro read, step counts of the run
@@ -282,7 +285,7 @@
   for (genvar i = 0; i < SLICES; i++) begin : capture_slice_2
     always_ff @(posedge stage_clk) begin
       if (hit_slice_1[i])
-        capture_2[32*i +: 32] <= record_6[32*i +: 32];
+        capture_2[32*i +: 32] <= record_written[32*i +: 32];
       else if (forward_slice_1[i])
         capture_2[32*i +: 32] <= forward_1[32*i +: 32];
       else
@@ -304,7 +307,7 @@
   logic [255:0] record_a2;
 
   for (genvar i = 0; i < SLICES; i++) begin : source_2
-    assign record_a2[32*i +: 32] = take_write_2[i] ? record_6[32*i +: 32] : capture_2[32*i +: 32];
+    assign record_a2[32*i +: 32] = take_write_2[i] ? record_written[32*i +: 32] : capture_2[32*i +: 32];
   end
 
   // Resolve the anchors
@@ -424,8 +427,8 @@
 
   // Take the absorbed record for a fold, zero otherwise
   for (genvar i = 0; i < SLICES; i++) begin : source_3
-    assign record_a3[32*i +: 32] = take_write_3[i] ? record_6[32*i +: 32] : record_3[32*i +: 32];
-    assign fold_part_3[32*i +: 32] = ({32{fold_write_3[i]}} & record_6[32*i +: 32])
+    assign record_a3[32*i +: 32] = take_write_3[i] ? record_written[32*i +: 32] : record_3[32*i +: 32];
+    assign fold_part_3[32*i +: 32] = ({32{fold_write_3[i]}} & record_written[32*i +: 32])
                                    | ({32{fold_read_3[i]}} & record_3[32*i +: 32]);
   end
 
@@ -646,7 +649,7 @@
   // Clear the base of a start
   for (genvar i = 0; i < SLICES; i++) begin : base_slice_5
     always_ff @(posedge stage_clk) begin
-      record_5[32*i +: 32] <= ({32{take_write_4[i]}} & record_6[32*i +: 32])
+      record_5[32*i +: 32] <= ({32{take_write_4[i]}} & record_written[32*i +: 32])
                             | ({32{take_read_4[i]}} & record_4[32*i +: 32]);
     end
   end
@@ -684,7 +687,7 @@
         read_saturated_5[i] <= 1'b0;
       end else begin
         moment_clean_5[i] <= grows_4 && !part_saturated_4;
-        read_saturated_5[i] <= (take_write_4[i] && record_6[FLAG_SATURATED]) || (take_read_4[i] && record_4[FLAG_SATURATED]);
+        read_saturated_5[i] <= (take_write_4[i] && record_written[FLAG_SATURATED]) || (take_read_4[i] && record_4[FLAG_SATURATED]);
       end
     end
   end
@@ -694,7 +697,7 @@
   logic [255:0] result;
 
   for (genvar i = 0; i < SLICES; i++) begin : base_5
-    assign base[32*i +: 32] = from_write_5[i] ? record_6[32*i +: 32] : record_5[32*i +: 32];
+    assign base[32*i +: 32] = from_write_5[i] ? record_written[32*i +: 32] : record_5[32*i +: 32];
   end
 
   // Box
@@ -749,6 +752,12 @@
 
   assign saturated = base[FLAG_SATURATED] || (grows_5 && part_saturated_5);
 
+  // Hold the second-order moments of an oversize record
+  // Both flags come from registers, so the operation that passes the limit still updates them.
+  logic oversize;
+
+  assign oversize = base[FLAG_OVERSIZE] || part_flags_5[1];
+
   // Update enables per moment group and slice
   // They hold saturated moments in A5's result, so the forwarded and the written values agree.
   logic [LAST_MOMENT_SLICE:FIRST_MOMENT_SLICE] base_saturated;
@@ -758,7 +767,7 @@
   for (genvar i = FIRST_MOMENT_SLICE; i <= LAST_MOMENT_SLICE; i++) begin : update_5
     assign base_saturated[i] = from_write_5[i] ? saturated_6[i] : read_saturated_5[i];
     assign first_order_update[i] = moment_clean_5[i] && !base_saturated[i];
-    assign second_order_update[i] = moment_clean_5[i] && !base_saturated[i];
+    assign second_order_update[i] = moment_clean_5[i] && !base_saturated[i] && !oversize;
   end
 
   always_comb begin
@@ -831,8 +840,29 @@
     record_6 <= result;
   end
 
-  // A6: write back, and push the written record itself when it closes
+  // A6: flag the record once its area is past the limit
+  // The area is the A5 result held in A6, so the compare starts from registers.
+  logic past_limit;
+
+  always_comb begin
+    case (area_limit)
+      2'd1: past_limit = record_6[AREA +: 17] > 17'd4096;
+      2'd2: past_limit = record_6[AREA +: 17] > 17'd16384;
+      2'd3: past_limit = record_6[AREA +: 17] > 17'd65536;
+      default: past_limit = 1'b0;
+    endcase
+  end
+
+  always_comb begin
+    record_written = record_6;
+    record_written[FLAG_OVERSIZE] = record_6[FLAG_OVERSIZE] || past_limit;
+  end
+
+  // Write back, and push the written record itself when it closes
+  // The record port stays the A6 register, so that its flip-flops keep the base
+  // revision's names, and the flag travels beside it.
   assign rec_push = valid_6 && close_6;
   assign rec_push_data = record_6;
+  assign rec_push_oversize = record_written[FLAG_OVERSIZE];
 
 endmodule
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -35,7 +35,7 @@
   localparam logic [9:0] ADDR_DROPPED_WORDS = 10'h007;
   localparam logic [9:0] ADDR_STATUS = 10'h008;
   localparam logic [9:0] ADDR_VERSION = 10'h009;
-  localparam logic [31:0] VERSION = 32'h0001_0000;
+  localparam logic [31:0] VERSION = 32'h0001_0001;
 
   // Crossing signals, named by the domain that drives them
   logic        apb_fresh;
@@ -44,6 +44,7 @@
   logic        apb_status_ack;
   logic        apb_hold_enable;
   logic [31:0] apb_hold_threshold;
+  logic [1:0]  apb_hold_area_limit;
   logic        px_fresh;
   logic        px_saw_apb_fresh;
   logic        px_config_ack;
@@ -113,6 +114,7 @@
 
   // Registers of the APB side
   logic        ctrl_enable;
+  logic [1:0]  ctrl_area_limit;
   logic [31:0] threshold;
   logic [1:0]  irq_enable;
   logic [1:0]  irq_status;
@@ -131,7 +133,7 @@
 
   always_comb begin
     case (word_address[3:0])
-      ADDR_CTRL[3:0]: read_mux = {31'd0, ctrl_enable};
+      ADDR_CTRL[3:0]: read_mux = {26'd0, ctrl_area_limit, 3'd0, ctrl_enable};
       ADDR_THRESHOLD[3:0]: read_mux = threshold;
       ADDR_IRQ_ENABLE[3:0]: read_mux = {30'd0, irq_enable};
       ADDR_IRQ_STATUS[3:0]: read_mux = {30'd0, irq_status};
@@ -213,6 +215,7 @@
     if (config_start) begin
       apb_hold_enable <= ctrl_enable;
       apb_hold_threshold <= threshold;
+      apb_hold_area_limit <= ctrl_area_limit;
     end
   end
 
@@ -221,6 +224,7 @@
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
       ctrl_enable <= 1'b0;
+      ctrl_area_limit <= 2'd0;
       threshold <= 32'd0;
       irq_enable <= 2'd0;
       config_dirty <= 1'b1;
@@ -232,6 +236,7 @@
       end
       if (write_ctrl) begin
         ctrl_enable <= apb_pwdata[0];
+        ctrl_area_limit <= apb_pwdata[5:4];
         config_dirty <= 1'b1;
       end
       if (write_threshold) begin
@@ -336,6 +341,7 @@
       config_landed <= 1'b0;
       cfg_enable <= 1'b0;
       cfg_threshold <= 32'd0;
+      cfg_area_limit <= 2'd0;
     end else if (px_quiet) begin
       px_config_ack <= 1'b0;
       config_landed <= 1'b0;
@@ -344,11 +350,10 @@
       config_landed <= 1'b1;
       cfg_enable <= apb_hold_enable;
       cfg_threshold <= apb_hold_threshold;
+      cfg_area_limit <= apb_hold_area_limit;
     end
   end
 
-  assign cfg_area_limit = 2'b00;
-
   // Count pixel-domain events
   logic [31:0] count_lines;
   logic [31:0] count_records;
--- a/rtl/contour_tracer.sv
+++ b/rtl/contour_tracer.sv
@@ -307,6 +307,7 @@
   // Fragment table
   logic         rec_push;
   logic [255:0] rec_push_data;
+  logic         rec_push_oversize;
 
   accumulator fragment_table (
     .clk          (clk_px),
@@ -322,8 +323,10 @@
     .op_prev_xs   (op_prev_xs),
     .op_prev_xe   (op_prev_xe),
     .op_overflow  (op_overflow),
+    .area_limit   (cfg_area_limit),
     .rec_push     (rec_push),
-    .rec_push_data(rec_push_data)
+    .rec_push_data(rec_push_data),
+    .rec_push_oversize(rec_push_oversize)
   );
 
   // Record stream
@@ -331,7 +334,7 @@
     .clk          (clk_px),
     .rst_n        (px_rst_n),
     .rec_push     (rec_push),
-    .rec_push_data(rec_push_data),
+    .rec_push_data({rec_push_data[255], rec_push_oversize, rec_push_data[253:0]}),
     .rec_valid    (rec_valid),
     .rec_last     (rec_last),
     .rec_data     (rec_data),
