// Four-state reset bench
`timescale 1ns / 1ps

module fourstate_tb;

  localparam realtime PIXEL_HALF = 6.25ns;
  localparam realtime APB_HALF = 10ns;
  localparam int PIXEL_CYCLES = 400;
  localparam int STATUS_READ_CYCLE = 150;
  localparam int READ_TIMEOUT = 16;
  localparam int ERRORS_SHOWN = 10;
  localparam logic [11:0] ADDR_STATUS = 12'h020;

  // Ports
  logic         clk_px = 1'b0;
  logic         rst_px_n = 1'b1;
  logic         pix_valid = 1'b0;
  logic         pix_frame_start = 1'b0;
  logic         pix_line_start = 1'b0;
  logic         pix_line_end = 1'b0;
  logic [127:0] pix_test = '0;
  logic [127:0] pix_reference = '0;
  logic [31:0]  pix_sensitivity = '0;
  logic         rec_valid;
  logic         rec_last;
  logic [63:0]  rec_data;
  logic         rec_ready = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  contour_tracer dut (.*);

  // Clocks with unrelated phases
  initial begin
    #3.1ns;
    forever #PIXEL_HALF clk_px = ~clk_px;
  end

  initial begin
    #7.7ns;
    forever #APB_HALF pclk = ~pclk;
  end

  // Count checks and unknown values
  int checks = 0;
  int errors = 0;

  task automatic check_known(input string name, input logic [63:0] value, input string edge_name);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= ERRORS_SHOWN)
        $display("FOURSTATE ERROR %s is %0h at %t (%s)", name, value, $realtime, edge_name);
    end
  endtask

  // Arm each domain two cycles after its reset pin rises.
  // The arming is a nonblocking write so that the edge that arms a domain is
  // not itself checked.
  logic pixel_armed = 1'b0;
  logic apb_armed = 1'b0;

  initial begin
    @(posedge rst_px_n);
    repeat (2) @(posedge clk_px);
    pixel_armed <= 1'b1;
  end

  initial begin
    @(posedge presetn);
    repeat (2) @(posedge pclk);
    apb_armed <= 1'b1;
  end

  // Check the pixel-side outputs on both edges of clk_px
  always @(posedge clk_px or negedge clk_px) begin
    if (pixel_armed) begin
      check_known("rec_valid", rec_valid, clk_px ? "clk_px rise" : "clk_px fall");
      if (rec_valid === 1'b1) begin
        check_known("rec_last", rec_last, clk_px ? "clk_px rise" : "clk_px fall");
        check_known("rec_data", rec_data, clk_px ? "clk_px rise" : "clk_px fall");
      end
      check_known("scan_out", scan_out, clk_px ? "clk_px rise" : "clk_px fall");
    end
  end

  // Check the APB-side outputs on both edges of pclk
  always @(posedge pclk or negedge pclk) begin
    if (apb_armed) begin
      check_known("apb_pready", apb_pready, pclk ? "pclk rise" : "pclk fall");
      if (apb_pready === 1'b1) begin
        check_known("apb_pslverr", apb_pslverr, pclk ? "pclk rise" : "pclk fall");
        if (apb_psel && apb_penable && !apb_pwrite)
          check_known("apb_prdata", apb_prdata, pclk ? "pclk rise" : "pclk fall");
      end
      check_known("irq", irq, pclk ? "pclk rise" : "pclk fall");
      check_known("scan_out", scan_out, pclk ? "pclk rise" : "pclk fall");
    end
  end

  // Read one register
  logic        read_done = 1'b0;
  logic [31:0] read_data;
  logic        read_error;

  task automatic apb_read(input logic [11:0] address);
    int waited;

    @(posedge pclk);
    #1ns;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1ns;
    apb_penable = 1'b1;

    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < READ_TIMEOUT);
    read_done = (apb_pready === 1'b1);
    read_data = apb_prdata;
    read_error = apb_pslverr;

    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Stop a run that hangs
  initial begin
    #20us;
    $display("FOURSTATE FAIL: the run did not finish within 20 us");
    $finish;
  end

  // Release the resets and idle
  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Assert the resets before the first clock edge.
    // A pin that starts low at time 0 gives no falling edge, so the reset
    // synchronizers would stay unknown until their first clock edge, and
    // flops that see an unknown reset take the else branch and hide their own
    // missing reset values.
    #1ns;
    rst_px_n = 1'b0;
    presetn = 1'b0;
    $display("Holding both resets low");

    fork
      begin
        repeat (5) @(posedge clk_px);
        #4.3ns;
        rst_px_n = 1'b1;
        $display("Released rst_px_n at %t", $realtime);
      end
      begin
        repeat (4) @(posedge pclk);
        #6.1ns;
        presetn = 1'b1;
        $display("Released presetn at %t", $realtime);
      end
    join

    fork
      begin
        repeat (STATUS_READ_CYCLE) @(posedge pclk);
        $display("Reading STATUS");
        apb_read(ADDR_STATUS);
        if (read_done)
          $display("STATUS reads %h, pslverr %b", read_data, read_error);
      end
      begin
        repeat (PIXEL_CYCLES) @(posedge clk_px);
      end
    join

    // Report
    $display("Ran %0d clk_px cycles after the release, %0d checks, %0d unknown", PIXEL_CYCLES, checks, errors);
    if (!pixel_armed || !apb_armed || checks == 0)
      $display("FOURSTATE FAIL: the checks did not run");
    else if (!read_done)
      $display("FOURSTATE FAIL: the STATUS read got no apb_pready within %0d cycles", READ_TIMEOUT);
    else if (errors != 0)
      $display("FOURSTATE FAIL: %0d of %0d checks found an unknown control output", errors, checks);
    else
      $display("FOURSTATE PASS: %0d checks, every control output known", checks);
    $finish;
  end

endmodule
