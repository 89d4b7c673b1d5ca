// Contour tracer testbench
`timescale 1ns/1ps

module contour_tracer_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int TAG_DEPTH = 8192;
  localparam int LATENCY_LIMIT = 24;
  localparam realtime DRIVE_DELAY = 1.0ns;

  localparam logic [3:0] CMD_END = 4'd0;
  localparam logic [3:0] CMD_DATA = 4'd1;
  localparam logic [3:0] CMD_GAP = 4'd2;
  localparam logic [3:0] CMD_WAIT = 4'd3;
  localparam logic [3:0] CMD_WRITE = 4'd4;
  localparam logic [3:0] CMD_CHECK = 4'd5;
  localparam logic [3:0] CMD_MARK = 4'd6;
  localparam logic [3:0] CMD_SYNC = 4'd7;
  localparam logic [3:0] CMD_PX_RESET = 4'd8;
  localparam logic [3:0] CMD_PX_RELEASE = 4'd9;
  localparam logic [3:0] CMD_APB_RESET = 4'd10;
  localparam logic [3:0] CMD_APB_RELEASE = 4'd11;
  localparam logic [3:0] CMD_IRQ = 4'd12;
  localparam logic [3:0] CMD_READY = 4'd13;
  localparam logic [3:0] CMD_OVERFLOW = 4'd14;
  localparam logic [3:0] CMD_REPEAT = 4'd15;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDR_OVERFLOW_LINES = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h020;

  // Ports
  logic clk_px = 1'b0;
  logic rst_px_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_frame_start = 1'b0;
  logic pix_line_start = 1'b0;
  logic pix_line_end = 1'b0;
  logic [127:0] pix_test = '0;
  logic [127:0] pix_reference = '0;
  logic [31:0] pix_sensitivity = '0;
  logic rec_valid;
  logic rec_last;
  logic [63:0] rec_data;
  logic rec_ready = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  contour_tracer dut (.*);

  // Run state
  string test_name = "";
  real period_ns = 12.5;
  longint cycle = 0;
  logic [63:0] stim [STIM_DEPTH];
  logic [543:0] expected [EXPECTED_DEPTH];
  logic used [EXPECTED_DEPTH];
  longint line_end_cycle [TAG_DEPTH];
  int expected_count = 0;
  int first_unused = 0;
  int received = 0;
  int le_count = 0;
  longint word_count = 0;
  longint first_word_cycle = -1;
  longint last_word_cycle = -1;
  int worst_latency = -1;
  int timed_records = 0;
  logic [31:0] apb_threshold = '0;
  logic [31:0] px_threshold = '0;
  logic apb_busy = 1'b0;
  int px_reset_age = 0;
  int apb_reset_edges = 0;
  event apb_completed;
  logic failed = 1'b0;

  // Failure report
  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (clk_px cycle %0d, time %0t)", test_name, reason, cycle, $time);
    failed = 1'b1;
    $finish;
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    forever #(period_ns / 2.0) clk_px = ~clk_px;
  end

  // Start pclk at a phase unrelated to clk_px
  initial begin
    #7.3;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk_px)
    cycle <= cycle + 1;

  always @(posedge pclk)
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 400000;
    wait (cycle >= limit);
    fail($sformatf("watchdog: run did not finish in %0d clk_px cycles", limit));
  end

  // Pixel synthesis
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Choose test, reference and code so that the comparison gives the mask bit
  task automatic synthesize(input logic [15:0] mask, output logic [127:0] test,
                            output logic [127:0] reference, output logic [31:0] codes);
    for (int lane = 0; lane < 16; lane++) begin
      logic [31:0] h;
      int code;
      int limit;
      int diff;
      int low;
      h = mix32({word_count[27:0], lane[3:0]});
      code = int'(h[1:0]);
      limit = int'(px_threshold[8 * code +: 8]);
      if (mask[lane]) begin
        if (limit == 255)
          fail("defect pixel requested under threshold 255");
        diff = (h[4:2] == 3'd0) ? limit + 1 : limit + 1 + int'(h[27:20]) % (255 - limit);
      end else begin
        diff = (h[4:2] == 3'd0) ? limit : int'(h[27:20]) % (limit + 1);
      end
      low = int'(h[15:8]) % (256 - diff);
      if (h[5]) begin
        test[8 * lane +: 8] = 8'(low + diff);
        reference[8 * lane +: 8] = 8'(low);
      end else begin
        test[8 * lane +: 8] = 8'(low);
        reference[8 * lane +: 8] = 8'(low + diff);
      end
      codes[2 * lane +: 2] = h[1:0];
    end
  endtask

  // Pixel words
  task automatic drive_word(input logic [15:0] mask, input logic frame_start,
                            input logic line_start, input logic line_end);
    logic [127:0] test;
    logic [127:0] reference;
    logic [31:0] codes;
    synthesize(mask, test, reference, codes);
    @(posedge clk_px);
    #DRIVE_DELAY;
    pix_valid = 1'b1;
    pix_frame_start = frame_start;
    pix_line_start = line_start;
    pix_line_end = line_end;
    pix_test = test;
    pix_reference = reference;
    pix_sensitivity = codes;
    word_count++;
    if (first_word_cycle < 0)
      first_word_cycle = cycle;
    last_word_cycle = cycle;
    if (line_end) begin
      le_count++;
      line_end_cycle[le_count % TAG_DEPTH] = cycle;
    end
  endtask

  task automatic idle_words(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_px);
      #DRIVE_DELAY;
      pix_valid = 1'b0;
      pix_frame_start = 1'b0;
      pix_line_start = 1'b0;
      pix_line_end = 1'b0;
    end
  endtask

  task automatic stop_words();
    if (pix_valid)
      idle_words(1);
  endtask

  // APB transfers
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge pclk);
    #DRIVE_DELAY;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #DRIVE_DELAY;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 64)
        fail($sformatf("APB transfer to %03h never completed", addr));
    end while (apb_pready !== 1'b1);
    -> apb_completed;
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error) || (!write && $isunknown(rdata)))
      fail($sformatf("APB response from %03h is unknown", addr));
    #DRIVE_DELAY;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_idle();
    int waits;
    waits = 0;
    while (apb_busy) begin
      @(posedge pclk);
      waits++;
      if (waits > 1000)
        fail("APB stays busy");
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] value,
                           input logic expect_error);
    logic [31:0] rdata;
    logic error;
    apb_idle();
    apb_transfer(1'b1, addr, value, rdata, error);
    if (error !== expect_error)
      fail($sformatf("write of %08h to %03h: pslverr %0b, expected %0b", value, addr, error,
                     expect_error));
    if (!error && addr == ADDR_THRESHOLD)
      apb_threshold = value;
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] value,
                           input logic expect_error, input logic poll);
    logic [31:0] rdata;
    logic error;
    int tries;
    apb_idle();
    tries = 0;
    forever begin
      apb_transfer(1'b0, addr, 32'h0, rdata, error);
      tries++;
      if (error === expect_error && (expect_error || rdata === value))
        break;
      if (!poll || tries >= 200)
        fail($sformatf("read of %03h gave %08h pslverr %0b, expected %08h pslverr %0b", addr,
                       rdata, error, value, expect_error));
    end
  endtask

  // Configuration has landed in the pixel domain
  task automatic sync_configuration();
    logic [31:0] rdata;
    logic error;
    int tries;
    apb_idle();
    repeat (4) @(posedge pclk);
    tries = 0;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, rdata, error);
      tries++;
      if (!error && rdata[0] && !rdata[1])
        break;
      if (tries >= 200)
        fail($sformatf("STATUS stays %08h pslverr %0b", rdata, error));
    end
    px_threshold = apb_threshold;
  endtask

  // Pixel domain out of reset and loaded
  task automatic wait_pixel_domain();
    logic [31:0] rdata;
    logic error;
    int tries;
    tries = 0;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, rdata, error);
      tries++;
      if (!error && rdata[0])
        break;
      if (tries >= 200)
        fail($sformatf("pixel domain not ready after reset, STATUS %08h pslverr %0b", rdata, error));
    end
  endtask

  // Access in the first pclk cycle after a reset: carried out, or refused with pslverr
  task automatic first_access(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic [31:0] previous;
    logic write_error;
    logic error;
    previous = apb_threshold;
    apb_transfer(1'b1, addr, value, rdata, write_error);
    repeat (8) @(posedge pclk);
    apb_transfer(1'b0, addr, 32'h0, rdata, error);
    if (error)
      fail("read after the first access has pslverr");
    if (!(rdata === value && !write_error) && !(rdata === previous && write_error))
      fail($sformatf("first access after reset: pslverr %0b and %08h left, wrote %08h over %08h",
                     write_error, rdata, value, previous));
    apb_threshold = rdata;
    $display("  first access after reset: %s", rdata === value ? "carried out" : "refused");
  endtask

  // APB reset, with the registers that the bench tracks back at their reset values
  task automatic assert_apb_reset();
    presetn = 1'b0;
    apb_threshold = '0;
    $display("  APB reset asserted at clk_px cycle %0d", cycle);
  endtask

  // Drop presetn a set time after a pclk edge, or after the completing edge of a write
  task automatic timed_apb_reset(input logic write, input logic [11:0] addr,
                                 input logic [31:0] value, input realtime offset);
    logic [31:0] rdata;
    logic error;
    if (!write) begin
      @(posedge pclk);
      #offset;
      assert_apb_reset();
      return;
    end
    fork
      begin
        apb_transfer(1'b1, addr, value, rdata, error);
        if (error !== 1'b0)
          fail($sformatf("write of %08h to %03h ahead of the APB reset has pslverr", value, addr));
      end
      begin
        @(apb_completed);
        #offset;
        assert_apb_reset();
      end
    join
    $display("  APB reset %0.1f ns after the write of %08h to %03h completed", offset, value, addr);
  endtask

  // Read in the first pclk cycles after a pixel reset falls, which must complete normally
  task automatic read_after_px_reset(input logic [11:0] addr, input logic [31:0] value,
                                     input logic bit_zero);
    logic [31:0] rdata;
    logic [31:0] mask;
    logic error;
    mask = bit_zero ? 32'h1 : 32'hffff_ffff;
    apb_transfer(1'b0, addr, 32'h0, rdata, error);
    if (error !== 1'b0 || (rdata & mask) !== (value & mask))
      fail($sformatf("read of %03h right after the pixel reset gave %08h pslverr %0b, expected %08h in bits %08h",
                     addr, rdata, error, value & mask, mask));
    $display("  read of %03h right after the pixel reset: %08h", addr, rdata);
  endtask

  // Record stream
  int beat = 0;

  // Print every accepted beat with its cycle, for the cycle-trace comparison
  bit trace_beats = $test$plusargs("trace");
  logic [255:0] assembled = '0;
  logic stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic stalled_last = 1'b0;

  task automatic take_record(input logic [255:0] record);
    int found;
    found = -1;
    for (int i = first_unused; i < expected_count; i++) begin
      if (!used[i] && ((record ^ expected[i][255:0]) & expected[i][511:256]) == '0) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      // Name an overflow flag that no line should have raised
      for (int i = first_unused; i < expected_count; i++) begin
        if (!used[i] && !expected[i][251] && record[251] &&
            ((record ^ expected[i][255:0]) & expected[i][511:256] & ~(256'd1 << 251)) == '0)
          fail($sformatf("record %064h is flagged overflow, expected without the flag", record));
      end
      fail($sformatf("unexpected record %064h", record));
    end
    used[found] = 1'b1;

    // Check a close that the join unit must hold to the line end
    if (expected[found][537]) begin
      int latency;
      latency = int'(cycle - line_end_cycle[int'(expected[found][535:512]) % TAG_DEPTH]);
      if (trace_beats)
        $display("LATE %0d %0d", cycle, latency);
      if (latency <= LATENCY_LIMIT)
        fail($sformatf("record %064h closed early, %0d cycles after its line end", record,
                       latency));
    end

    while (first_unused < expected_count && used[first_unused])
      first_unused++;
    received++;
    if (expected[found][536]) begin
      int latency;
      latency = int'(cycle - line_end_cycle[int'(expected[found][535:512]) % TAG_DEPTH]);
      timed_records++;
      if (trace_beats)
        $display("TIMED %0d %0d", cycle, latency);
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("record %064h left %0d cycles after its line end", record, latency));
    end
  endtask

  always @(posedge clk_px) begin
    if (!rst_px_n) begin
      px_reset_age <= px_reset_age + 1;
      if (px_reset_age >= 2 && rec_valid !== 1'b0)
        fail("rec_valid is not low during pixel reset");
      beat <= 0;
      stalled <= 1'b0;
    end else begin
      px_reset_age <= 0;
      begin
        if ($isunknown(rec_valid))
          fail("rec_valid is unknown");
        if (stalled && (rec_valid !== 1'b1 || rec_data !== stalled_data ||
                        rec_last !== stalled_last))
          fail("record beat changed while rec_ready was low");
        stalled <= rec_valid && !rec_ready;
        stalled_data <= rec_data;
        stalled_last <= rec_last;
        if (rec_valid && rec_ready) begin
          if (trace_beats)
            $display("BEAT %0d %016h", cycle, rec_data);
          if (rec_last !== (beat == 3))
            fail($sformatf("rec_last is %0b on beat %0d", rec_last, beat));
          assembled[64 * beat +: 64] = rec_data;
          if (beat == 3) begin
            take_record(assembled);
            beat <= 0;
          end else begin
            beat <= beat + 1;
          end
        end
      end
    end
  end

  // Output ready patterns
  task automatic ready_pattern(input int mode, input int cycles);
    logic [15:0] lfsr;
    lfsr = 16'hace1;
    if (mode == 1) begin
      @(posedge clk_px);
      #DRIVE_DELAY;
      rec_ready = 1'b0;
      repeat (cycles) @(posedge clk_px);
    end else if (mode == 2) begin
      repeat (cycles) begin
        @(posedge clk_px);
        #DRIVE_DELAY;
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        rec_ready = lfsr[0] | lfsr[3];
      end
    end
    @(posedge clk_px);
    #DRIVE_DELAY;
    rec_ready = 1'b1;
  endtask

  task automatic wait_records(input int count);
    longint start;
    start = cycle;
    while (received < count) begin
      @(posedge clk_px);
      if (cycle - start > 100000)
        fail($sformatf("missing records: %0d of %0d received", received, count));
    end
    repeat (16) @(posedge clk_px);
    $display("  %0d records received and matched", received);
  endtask

  task automatic wait_irq(input logic level);
    int waits;
    waits = 0;
    while (irq !== level) begin
      @(posedge pclk);
      waits++;
      if (waits > 200)
        fail($sformatf("irq stays %0b, expected %0b", irq, level));
    end
  endtask

  // Command interpreter
  task automatic run_commands();
    int index;
    logic [3:0] kind;
    logic [3:0] flags;
    logic [23:0] arg;
    logic [31:0] data;
    int lines;
    int repeat_at;
    int repeats_left;
    index = 0;
    lines = 0;
    repeat_at = -1;
    repeats_left = 0;
    forever begin
      if (index >= STIM_DEPTH)
        fail("stimulus has no end");
      {kind, flags, arg, data} = stim[index];
      index++;
      // Keep lines running through reset and bookkeeping commands
      if (!(kind inside {CMD_DATA, CMD_PX_RESET, CMD_APB_RESET, CMD_MARK, CMD_READY, CMD_OVERFLOW,
                         CMD_REPEAT})
          && !(kind == CMD_PX_RELEASE && flags[1]))
        stop_words();
      case (kind)
        CMD_END: begin
          return;
        end
        CMD_DATA: begin
          if (flags[3])
            $display("  frame start at clk_px cycle %0d, %0d lines sent", cycle, lines);
          for (int i = 0; i < int'(arg); i++) begin
            drive_word(data[15:0], flags[3] && i == 0, flags[2] && i == 0,
                       flags[1] && i == int'(arg) - 1);
          end
          if (flags[1])
            lines++;
        end
        CMD_GAP: idle_words(int'(arg));
        CMD_WAIT: wait_records(int'(arg));
        CMD_WRITE: apb_write(arg[11:0], data, flags[3]);
        CMD_CHECK: apb_check(arg[11:0], data, flags[3], flags[2]);
        CMD_MARK: $display("  mark %0d", arg);
        CMD_SYNC: sync_configuration();
        CMD_PX_RESET: begin
          // Time the fall from a pclk edge when a read follows it
          if (flags[0]) begin
            apb_idle();
            @(posedge pclk);
            #(0.1ns * arg[23:12]);
          end else begin
            #(period_ns * 0.3);
          end
          rst_px_n = 1'b0;
          $display("  pixel reset asserted at clk_px cycle %0d", cycle);
          if (flags[0])
            read_after_px_reset(arg[11:0], data, flags[1]);
        end
        CMD_PX_RELEASE: begin
          @(negedge clk_px);
          rst_px_n = 1'b1;
          $display("  pixel reset released at clk_px cycle %0d", cycle);
          if (flags[0]) begin
            apb_busy = 1'b1;
            fork
              automatic logic [11:0] access_addr = arg[11:0];
              automatic logic [31:0] access_value = data;
              begin
                first_access(access_addr, access_value);
                apb_busy = 1'b0;
              end
            join_none
          end
        end
        CMD_APB_RESET: begin
          apb_idle();
          if (flags[0]) begin
            // Keep the words running while the write and the fall are timed on pclk
            apb_busy = 1'b1;
            fork
              automatic logic write = flags[1];
              automatic logic [11:0] addr = arg[11:0];
              automatic logic [31:0] value = data;
              automatic realtime offset = 0.1ns * arg[23:12];
              begin
                timed_apb_reset(write, addr, value, offset);
                apb_busy = 1'b0;
              end
            join_none
          end else begin
            #3.1;
            assert_apb_reset();
          end
        end
        CMD_APB_RELEASE: begin
          // Hold a timed reset for a count of pclk edges from its fall
          if (flags[1]) begin
            apb_idle();
            while (apb_reset_edges < int'(arg[23:12]))
              @(posedge pclk);
          end
          @(negedge pclk);
          presetn = 1'b1;
          $display("  APB reset released at clk_px cycle %0d", cycle);
          if (flags[0])
            first_access(arg[11:0], data);
        end
        CMD_IRQ: wait_irq(data[0]);
        CMD_READY: begin
          fork
            automatic int mode = int'(arg);
            automatic int cycles = int'(data);
            ready_pattern(mode, cycles);
          join_none
        end
        CMD_OVERFLOW: ;
        CMD_REPEAT: begin
          // Send the previous arg commands again, data more times
          if (repeat_at != index - 1) begin
            repeat_at = index - 1;
            repeats_left = int'(data);
          end
          if (repeats_left > 0) begin
            repeats_left--;
            index = index - 1 - int'(arg);
          end else begin
            repeat_at = -1;
          end
        end
        default: fail($sformatf("unknown command %08h at %0d", stim[index - 1], index - 1));
      endcase
    end
  endtask

  // Figures
  task automatic report_figures();
    logic [31:0] overflow_lines;
    logic error;
    if (test_name == "workload") begin
      real pixels;
      apb_transfer(1'b0, ADDR_OVERFLOW_LINES, 32'h0, overflow_lines, error);
      pixels = 16.0 * real'(word_count) - 4096.0 * real'(overflow_lines);
      $display("FIGURE pixels_per_cycle %0.3f", pixels / real'(last_word_cycle - first_word_cycle + 1));
    end
    if (test_name == "latency") begin
      if (timed_records == 0)
        fail("no record was timed");
      $display("%0d records timed against their line ends", timed_records);
      $display("FIGURE close_latency_cycles %0d", worst_latency);
    end
  endtask

  // Second case of a run, +then=NAME, after a reset of both domains
  task automatic play_then();
    string name;
    if (!$value$plusargs("then=%s", name))
      return;
    $display("%0d records matched, then test %s", received, name);
    stop_words();
    #1.3;
    rst_px_n = 1'b0;
    presetn = 1'b0;
    apb_threshold = '0;
    px_threshold = '0;
    test_name = name;
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '0;
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected[i] = '0;
      used[i] = 1'b0;
    end
    expected_count = 0;
    first_unused = 0;
    received = 0;
    le_count = 0;
    $readmemh({"tests/cases/", name, "_stim.hex"}, stim);
    $readmemh({"tests/cases/", name, "_expected.hex"}, expected);
    if (stim[0][63:60] == CMD_END)
      fail({"no stimulus for ", name});
    while (expected_count < EXPECTED_DEPTH && expected[expected_count][543:540] == 4'h1)
      expected_count++;
    if (expected_count >= EXPECTED_DEPTH || expected[expected_count][543:540] != 4'hf)
      fail({"expected records of ", name, " have no end mark"});
    $display("test %s: %0d expected records", name, expected_count);

    repeat (5) @(posedge clk_px);
    #1.7;
    rst_px_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    wait_pixel_domain();
    run_commands();
    stop_words();
    wait_records(expected_count);
    repeat (2000) @(posedge clk_px);
    for (int i = 0; i < expected_count; i++) begin
      if (!used[i])
        fail($sformatf("missing record %064h", expected[i][255:0]));
    end
    if (beat != 0)
      fail("a record stopped after part of its beats");
  endtask

  // Main sequence
  initial begin
    string stim_file;
    string expected_file;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");

    // Hold test mode for the whole run, with the clock gates left to their enables
    if ($value$plusargs("test_mode=%b", test_mode))
      $display("test_mode %0b", test_mode);
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '0;
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected[i] = '0;
      used[i] = 1'b0;
    end
    for (int i = 0; i < TAG_DEPTH; i++)
      line_end_cycle[i] = 0;
    stim_file = {"tests/cases/", test_name, "_stim.hex"};
    expected_file = {"tests/cases/", test_name, "_expected.hex"};
    $readmemh(stim_file, stim);
    $readmemh(expected_file, expected);
    if (stim[0][63:60] == CMD_END)
      fail({"no stimulus in ", stim_file});
    while (expected_count < EXPECTED_DEPTH && expected[expected_count][543:540] == 4'h1)
      expected_count++;
    if (expected_count >= EXPECTED_DEPTH || expected[expected_count][543:540] != 4'hf)
      fail({"expected records in ", expected_file, " have no end mark"});
    $display("test %s: %0d expected records, clk_px %0.3f ns", test_name, expected_count,
             period_ns);

    // Release both resets
    repeat (5) @(posedge clk_px);
    #1.7;
    rst_px_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // Wait for the pixel domain, as a driver does after reset
    wait_pixel_domain();

    run_commands();
    stop_words();
    wait_records(expected_count);
    repeat (2000) @(posedge clk_px);
    for (int i = 0; i < expected_count; i++) begin
      if (!used[i])
        fail($sformatf("missing record %064h", expected[i][255:0]));
    end
    if (beat != 0)
      fail("a record stopped after part of its beats");
    report_figures();
    play_then();
    if (failed)
      $finish;
    $display("%0d records matched, %0d pixel words, %0d lines", received, word_count, le_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
