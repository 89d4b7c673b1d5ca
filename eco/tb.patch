--- a/tb/contour_tracer_tb.sv	2026-12-23 23:32:57.783979410 +0000
+++ b/tb/contour_tracer_tb.sv	2026-12-23 23:32:57.982793673 +0000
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
 
@@ -668,6 +679,59 @@
     end
   endtask
 
+  // Second case of a run, +then=NAME, after a reset of both domains
+  task automatic play_then();
+    string name;
+    if (!$value$plusargs("then=%s", name))
+      return;
+    $display("%0d records matched, then test %s", received, name);
+    stop_words();
+    #1.3;
+    rst_px_n = 1'b0;
+    presetn = 1'b0;
+    apb_threshold = '0;
+    px_threshold = '0;
+    apb_area_limit = '0;
+    test_name = name;
+    for (int i = 0; i < STIM_DEPTH; i++)
+      stim[i] = '0;
+    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
+      expected[i] = '0;
+      used[i] = 1'b0;
+    end
+    expected_count = 0;
+    first_unused = 0;
+    received = 0;
+    le_count = 0;
+    $readmemh({"tests/cases/", name, "_stim.hex"}, stim);
+    $readmemh({"tests/cases/", name, "_expected.hex"}, expected);
+    if (stim[0][63:60] == CMD_END)
+      fail({"no stimulus for ", name});
+    while (expected_count < EXPECTED_DEPTH && expected[expected_count][543:540] == 4'h1)
+      expected_count++;
+    if (expected_count >= EXPECTED_DEPTH || expected[expected_count][543:540] != 4'hf)
+      fail({"expected records of ", name, " have no end mark"});
+    $display("test %s: %0d expected records", name, expected_count);
+
+    repeat (5) @(posedge clk_px);
+    #1.7;
+    rst_px_n = 1'b1;
+    @(negedge pclk);
+    presetn = 1'b1;
+    repeat (4) @(posedge pclk);
+    wait_pixel_domain();
+    run_commands();
+    stop_words();
+    wait_records(expected_count);
+    repeat (2000) @(posedge clk_px);
+    for (int i = 0; i < expected_count; i++) begin
+      if (!used[i])
+        fail($sformatf("missing record %064h", expected[i][255:0]));
+    end
+    if (beat != 0)
+      fail("a record stopped after part of its beats");
+  endtask
+
   // Main sequence
   initial begin
     string stim_file;
@@ -721,6 +785,7 @@
     if (beat != 0)
       fail("a record stopped after part of its beats");
     report_figures();
+    play_then();
     if (failed)
       $finish;
     $display("%0d records matched, %0d pixel words, %0d lines", received, word_count, le_count);
