--- a/tb/contour_tracer_tb.sv
+++ b/tb/contour_tracer_tb.sv
@@ -30,6 +30,8 @@
   localparam logic [11:0] ADDR_THRESHOLD = 12'h004;
   localparam logic [11:0] ADDR_OVERFLOW_LINES = 12'h018;
   localparam logic [11:0] ADDR_STATUS = 12'h020;
+  localparam logic [11:0] ADDR_VERSION = 12'h024;
+  localparam logic [31:0] VERSION_AREA_LIMIT = 32'h0001_0001;
 
   // Ports
   logic clk_px = 1'b0;
@@ -81,6 +83,7 @@
   int worst_latency = -1;
   int timed_records = 0;
   logic [31:0] apb_threshold = '0;
+  logic [1:0] apb_area_limit = '0;
   logic [31:0] px_threshold = '0;
   logic apb_busy = 1'b0;
   int px_reset_age = 0;
@@ -262,6 +265,8 @@
                      expect_error));
     if (!error && addr == ADDR_THRESHOLD)
       apb_threshold = value;
+    if (!error && addr == ADDR_CTRL)
+      apb_area_limit = value[5:4];
   endtask
 
   task automatic apb_check(input logic [11:0] addr, input logic [31:0] value,
@@ -269,6 +274,11 @@
     logic [31:0] rdata;
     logic error;
     int tries;
+    // Expect the revision's VERSION, and CTRL.area_limit as last written
+    if (addr == ADDR_VERSION)
+      value = VERSION_AREA_LIMIT;
+    if (addr == ADDR_CTRL)
+      value[5:4] = apb_area_limit;
     apb_idle();
     tries = 0;
     forever begin
@@ -340,6 +350,7 @@
   task automatic assert_apb_reset();
     presetn = 1'b0;
     apb_threshold = '0;
+    apb_area_limit = '0;
     $display("  APB reset asserted at clk_px cycle %0d", cycle);
   endtask
 
@@ -680,6 +691,7 @@
     presetn = 1'b0;
     apb_threshold = '0;
     px_threshold = '0;
+    apb_area_limit = '0;
     test_name = name;
     for (int i = 0; i < STIM_DEPTH; i++)
       stim[i] = '0;
