// APB registers and clock-domain crossings

module apb_registers (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        clk_px,
  input  logic        rst_px_n,
  output logic        cfg_enable,
  output logic        cfg_loaded,
  output logic [31:0] cfg_threshold,
  output logic [1:0]  cfg_area_limit,
  input  logic        line_done,
  input  logic        line_overflow,
  input  logic        record_sent,
  input  logic        word_dropped,
  input  logic        px_in_reset_async
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h001;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_LINES = 10'h004;
  localparam logic [9:0] ADDR_RECORDS = 10'h005;
  localparam logic [9:0] ADDR_OVERFLOW_LINES = 10'h006;
  localparam logic [9:0] ADDR_DROPPED_WORDS = 10'h007;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_VERSION = 10'h009;
  localparam logic [31:0] VERSION = 32'h0001_0000;

  // Crossing signals, named by the domain that drives them
  logic        apb_fresh;
  logic        apb_saw_px_fresh;
  logic        apb_config_request;
  logic        apb_status_ack;
  logic        apb_hold_enable;
  logic [31:0] apb_hold_threshold;
  logic        px_fresh;
  logic        px_saw_apb_fresh;
  logic        px_config_ack;
  logic        px_status_request;
  logic [31:0] px_hold_lines;
  logic [31:0] px_hold_records;
  logic [31:0] px_hold_overflow_lines;
  logic [31:0] px_hold_dropped_words;
  logic        px_hold_overflow_event;
  logic        px_hold_dropped_event;
  logic        px_hold_loaded;
  logic        px_hold_request;

  // Synchronize the pixel-side levels into pclk
  logic sync_px_fresh;
  logic sync_px_saw_apb_fresh;
  logic sync_px_config_ack;
  logic sync_px_status_request;
  logic sync_px_in_reset;

  synchronizer #(.WIDTH(5)) apb_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    ({px_fresh, px_saw_apb_fresh, px_config_ack, px_status_request, px_in_reset_async}),
    .q    ({sync_px_fresh, sync_px_saw_apb_fresh, sync_px_config_ack, sync_px_status_request, sync_px_in_reset})
  );

  // Hold the handshakes cleared while either side recovers from a reset.
  // Each fresh flag stays set until the other side has echoed it, so a reset
  // shorter than a period of the other clock is never missed.
  logic apb_quiet;
  logic pixel_down;

  assign apb_quiet = apb_fresh || sync_px_saw_apb_fresh || apb_saw_px_fresh || sync_px_fresh;
  assign pixel_down = sync_px_in_reset || sync_px_fresh;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_fresh <= 1'b1;
      apb_saw_px_fresh <= 1'b0;
    end else begin
      apb_fresh <= apb_fresh && !sync_px_saw_apb_fresh;
      apb_saw_px_fresh <= sync_px_fresh;
    end
  end

  // Decode the access
  logic       setup_phase;
  logic       access_phase;
  logic [9:0] word_address;
  logic       address_needs_pixel;
  logic       access_fails;

  assign setup_phase = apb_psel && !apb_penable;
  assign access_phase = apb_psel && apb_penable;
  assign word_address = apb_paddr[11:2];

  always_comb begin
    if (apb_pwrite) begin
      address_needs_pixel = (word_address == ADDR_CTRL) || (word_address == ADDR_THRESHOLD);
    end else begin
      address_needs_pixel = (word_address >= ADDR_LINES) && (word_address <= ADDR_DROPPED_WORDS);
    end
  end

  assign access_fails = address_needs_pixel && pixel_down;

  // Registers of the APB side
  logic        ctrl_enable;
  logic [31:0] threshold;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [31:0] snapshot_lines;
  logic [31:0] snapshot_records;
  logic [31:0] snapshot_overflow_lines;
  logic [31:0] snapshot_dropped_words;
  logic        snapshot_loaded;
  logic        config_dirty;
  logic        config_busy;

  assign config_busy = apb_config_request != sync_px_config_ack;

  // Select the read data
  logic [31:0] read_mux;

  always_comb begin
    case (word_address[3:0])
      ADDR_CTRL[3:0]: read_mux = {31'd0, ctrl_enable};
      ADDR_THRESHOLD[3:0]: read_mux = threshold;
      ADDR_IRQ_ENABLE[3:0]: read_mux = {30'd0, irq_enable};
      ADDR_IRQ_STATUS[3:0]: read_mux = {30'd0, irq_status};
      ADDR_LINES[3:0]: read_mux = snapshot_lines;
      ADDR_RECORDS[3:0]: read_mux = snapshot_records;
      ADDR_OVERFLOW_LINES[3:0]: read_mux = snapshot_overflow_lines;
      ADDR_DROPPED_WORDS[3:0]: read_mux = snapshot_dropped_words;
      ADDR_STATUS[3:0]: read_mux = {30'd0, config_dirty || config_busy || apb_quiet, snapshot_loaded && !pixel_down};
      ADDR_VERSION[3:0]: read_mux = VERSION;
      default: read_mux = 32'd0;
    endcase
    if (apb_pwrite || word_address[9:4] != 6'd0) begin
      read_mux = 32'd0;
    end
  end

  // Register the response and the write target in the setup phase so that no pin
  // path crosses the block. An access phase that finds no prepared response (its
  // setup phase fell in reset) gets one wait state. The prepared flag is set only
  // in the completing access phase.
  logic prepared;
  logic access_error;
  logic write_ctrl;
  logic write_threshold;
  logic write_irq_enable;
  logic write_irq_status;
  logic write_allowed;

  assign write_allowed = apb_pwrite && !access_fails;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      prepared <= 1'b0;
      access_error <= 1'b0;
      write_ctrl <= 1'b0;
      write_threshold <= 1'b0;
      write_irq_enable <= 1'b0;
      write_irq_status <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (setup_phase || (access_phase && !prepared)) begin
      prepared <= 1'b1;
      access_error <= access_fails;
      write_ctrl <= write_allowed && word_address == ADDR_CTRL;
      write_threshold <= write_allowed && word_address == ADDR_THRESHOLD;
      write_irq_enable <= write_allowed && word_address == ADDR_IRQ_ENABLE;
      write_irq_status <= write_allowed && word_address == ADDR_IRQ_STATUS;
      apb_prdata <= read_mux;
    end else begin
      prepared <= 1'b0;
      write_ctrl <= 1'b0;
      write_threshold <= 1'b0;
      write_irq_enable <= 1'b0;
      write_irq_status <= 1'b0;
    end
  end

  assign apb_pready = prepared;
  assign apb_pslverr = prepared && access_error;

  // Start a configuration transfer from the held copy
  logic config_start;

  assign config_start = !apb_quiet && !config_busy && config_dirty;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_config_request <= 1'b0;
    end else if (apb_quiet) begin
      apb_config_request <= 1'b0;
    end else if (config_start) begin
      apb_config_request <= !apb_config_request;
    end
  end

  // Keep the held words through presetn.
  // A reset that clears a request of 1 makes the pixel side load them once
  // more, so they change only where a transfer starts.
  always_ff @(posedge pclk) begin
    if (config_start) begin
      apb_hold_enable <= ctrl_enable;
      apb_hold_threshold <= threshold;
    end
  end

  // Write the configuration registers, marking them for transfer.
  // A write during a transfer is kept and sent by the transfer after it.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ctrl_enable <= 1'b0;
      threshold <= 32'd0;
      irq_enable <= 2'd0;
      config_dirty <= 1'b1;
    end else begin
      if (apb_quiet) begin
        config_dirty <= 1'b1;
      end else if (config_start) begin
        config_dirty <= 1'b0;
      end
      if (write_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
        config_dirty <= 1'b1;
      end
      if (write_threshold) begin
        threshold <= apb_pwdata;
        config_dirty <= 1'b1;
      end
      if (write_irq_enable) begin
        irq_enable <= apb_pwdata[1:0];
      end
    end
  end

  // Take status snapshots from the pixel side
  logic status_arrived;
  logic clear_status;

  assign status_arrived = !apb_quiet && (sync_px_status_request != apb_status_ack);
  assign clear_status = write_irq_status;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_status_ack <= 1'b0;
      snapshot_lines <= 32'd0;
      snapshot_records <= 32'd0;
      snapshot_overflow_lines <= 32'd0;
      snapshot_dropped_words <= 32'd0;
      snapshot_loaded <= 1'b0;
    end else if (apb_quiet) begin
      apb_status_ack <= 1'b0;
      snapshot_lines <= 32'd0;
      snapshot_records <= 32'd0;
      snapshot_overflow_lines <= 32'd0;
      snapshot_dropped_words <= 32'd0;
      snapshot_loaded <= 1'b0;
    end else if (status_arrived) begin
      apb_status_ack <= sync_px_status_request;
      snapshot_lines <= px_hold_lines;
      snapshot_records <= px_hold_records;
      snapshot_overflow_lines <= px_hold_overflow_lines;
      snapshot_dropped_words <= px_hold_dropped_words;
      snapshot_loaded <= px_hold_loaded;
    end
  end

  // Set interrupt status from the snapshot, clear on write one.
  // A new event wins over a clear in the same cycle. Events count only when
  // the request level is the one that the snapshot was sent with. A request
  // cleared by rst_px_n brings the last snapshot again, and its events were
  // reported when it first arrived.
  logic       snapshot_new;
  logic [1:0] status_events;

  assign snapshot_new = status_arrived && (sync_px_status_request == px_hold_request);
  assign status_events = snapshot_new ? {px_hold_dropped_event, px_hold_overflow_event} : 2'b00;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_status <= 2'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~(clear_status ? apb_pwdata[1:0] : 2'b00)) | status_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Synchronize the APB-side levels into clk_px
  logic sync_apb_fresh;
  logic sync_apb_saw_px_fresh;
  logic sync_apb_config_request;
  logic sync_apb_status_ack;

  synchronizer #(.WIDTH(4)) pixel_sync (
    .clk  (clk_px),
    .rst_n(rst_px_n),
    .d    ({apb_fresh, apb_saw_px_fresh, apb_config_request, apb_status_ack}),
    .q    ({sync_apb_fresh, sync_apb_saw_px_fresh, sync_apb_config_request, sync_apb_status_ack})
  );

  logic px_quiet;

  assign px_quiet = px_fresh || sync_apb_saw_px_fresh || px_saw_apb_fresh || sync_apb_fresh;

  always_ff @(posedge clk_px or negedge rst_px_n) begin
    if (!rst_px_n) begin
      px_fresh <= 1'b1;
      px_saw_apb_fresh <= 1'b0;
    end else begin
      px_fresh <= px_fresh && !sync_apb_saw_px_fresh;
      px_saw_apb_fresh <= sync_apb_fresh;
    end
  end

  // Load the shadows while the held copy is stable
  logic config_arrived;
  logic config_landed;

  assign config_arrived = !px_quiet && (sync_apb_config_request != px_config_ack);

  always_ff @(posedge clk_px or negedge rst_px_n) begin
    if (!rst_px_n) begin
      px_config_ack <= 1'b0;
      config_landed <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_threshold <= 32'd0;
    end else if (px_quiet) begin
      px_config_ack <= 1'b0;
      config_landed <= 1'b0;
    end else if (config_arrived) begin
      px_config_ack <= sync_apb_config_request;
      config_landed <= 1'b1;
      cfg_enable <= apb_hold_enable;
      cfg_threshold <= apb_hold_threshold;
    end
  end

  assign cfg_area_limit = 2'b00;

  // Count pixel-domain events
  logic [31:0] count_lines;
  logic [31:0] count_records;
  logic [31:0] count_overflow_lines;
  logic [31:0] count_dropped_words;

  always_ff @(posedge clk_px or negedge rst_px_n) begin
    if (!rst_px_n) begin
      count_lines <= 32'd0;
      count_records <= 32'd0;
      count_overflow_lines <= 32'd0;
      count_dropped_words <= 32'd0;
    end else begin
      if (line_done) begin
        count_lines <= count_lines + 32'd1;
      end
      if (record_sent) begin
        count_records <= count_records + 32'd1;
      end
      if (line_overflow) begin
        count_overflow_lines <= count_overflow_lines + 32'd1;
      end
      if (word_dropped) begin
        count_dropped_words <= count_dropped_words + 32'd1;
      end
    end
  end

  // Send status continuously, one snapshot per round trip.
  // Register the load decision first because it enables every hold flop.
  logic status_busy;
  logic status_load;
  logic status_sent;
  logic status_returned;
  logic overflow_pending;
  logic dropped_pending;

  assign status_busy = px_status_request != sync_apb_status_ack;

  always_ff @(posedge clk_px or negedge rst_px_n) begin
    if (!rst_px_n) begin
      status_load <= 1'b0;
    end else begin
      status_load <= !px_quiet && !status_busy && !status_load;
    end
  end

  always_ff @(posedge clk_px or negedge rst_px_n) begin
    if (!rst_px_n) begin
      px_status_request <= 1'b0;
      status_sent <= 1'b0;
      status_returned <= 1'b0;
      overflow_pending <= 1'b0;
      dropped_pending <= 1'b0;
    end else if (px_quiet) begin
      px_status_request <= 1'b0;
      status_sent <= 1'b0;
      status_returned <= 1'b0;
      overflow_pending <= overflow_pending || line_overflow;
      dropped_pending <= dropped_pending || word_dropped;
    end else if (status_load) begin
      px_status_request <= !px_status_request;
      status_sent <= 1'b1;
      status_returned <= status_sent;
      overflow_pending <= 1'b0;
      dropped_pending <= 1'b0;
    end else begin
      overflow_pending <= overflow_pending || line_overflow;
      dropped_pending <= dropped_pending || word_dropped;
    end
  end

  // Keep the held snapshot through rst_px_n.
  // A reset that clears a request of 1 makes the APB side load it once more,
  // so it changes only where a snapshot is sent. The held request level tells
  // that load from a new snapshot.
  always_ff @(posedge clk_px) begin
    if (status_load && !px_quiet) begin
      px_hold_lines <= count_lines;
      px_hold_records <= count_records;
      px_hold_overflow_lines <= count_overflow_lines;
      px_hold_dropped_words <= count_dropped_words;
      px_hold_overflow_event <= overflow_pending || line_overflow;
      px_hold_dropped_event <= dropped_pending || word_dropped;
      px_hold_loaded <= cfg_loaded;
      px_hold_request <= !px_status_request;
    end
  end

  // Report loaded after one transfer each way since the last reset
  always_ff @(posedge clk_px or negedge rst_px_n) begin
    if (!rst_px_n) begin
      cfg_loaded <= 1'b0;
    end else begin
      cfg_loaded <= config_landed && status_returned && !px_quiet;
    end
  end

endmodule
