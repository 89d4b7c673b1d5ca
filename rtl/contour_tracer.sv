// Contour tracer top

module contour_tracer #(
  parameter int RENAME_ENTRIES = 16
) (
  input  logic         clk_px,
  input  logic         rst_px_n,
  input  logic         pix_valid,
  input  logic         pix_frame_start,
  input  logic         pix_line_start,
  input  logic         pix_line_end,
  input  logic [127:0] pix_test,
  input  logic [127:0] pix_reference,
  input  logic [31:0]  pix_sensitivity,
  output logic         rec_valid,
  output logic         rec_last,
  output logic [63:0]  rec_data,
  input  logic         rec_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Previous runs that the line buffer keeps beside the macro for the tail item
  localparam int KEPT_RUNS = 4;

  // Resets
  logic px_rst_n;
  logic apb_rst_n;

  reset_synchronizer pixel_reset (
    .clk        (clk_px),
    .async_rst_n(rst_px_n),
    .test_mode  (test_mode),
    .rst_n      (px_rst_n)
  );

  reset_synchronizer apb_reset (
    .clk        (pclk),
    .async_rst_n(presetn),
    .test_mode  (test_mode),
    .rst_n      (apb_rst_n)
  );

  // Report the pixel reset to the APB side
  logic px_in_reset;

  assign px_in_reset = ~px_rst_n;

  // Scan chains are stitched in the flow
  assign scan_out = 8'h00;

  // Configuration and status
  logic        cfg_enable;
  logic        cfg_loaded;
  logic [31:0] cfg_threshold;
  logic [1:0]  cfg_area_limit;
  logic        line_done;
  logic        line_overflow;
  logic        record_sent;
  logic        word_dropped;

  // Comparator
  logic        cmp_valid;
  logic        cmp_line_start;
  logic        cmp_line_end;
  logic        cmp_frame_first;
  logic [7:0]  cmp_word;
  logic [15:0] cmp_defect;

  pixel_comparator comparator (
    .clk            (clk_px),
    .rst_n          (px_rst_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_frame_start(pix_frame_start),
    .pix_line_start (pix_line_start),
    .pix_line_end   (pix_line_end),
    .pix_test       (pix_test),
    .pix_reference  (pix_reference),
    .pix_sensitivity(pix_sensitivity),
    .cfg_enable     (cfg_enable),
    .cfg_loaded     (cfg_loaded),
    .cfg_threshold  (cfg_threshold),
    .cmp_valid      (cmp_valid),
    .cmp_line_start (cmp_line_start),
    .cmp_line_end   (cmp_line_end),
    .cmp_frame_first(cmp_frame_first),
    .cmp_word       (cmp_word),
    .cmp_defect     (cmp_defect),
    .word_dropped   (word_dropped)
  );

  // Run encoder
  logic        enc_valid;
  logic [7:0]  enc_run_valid;
  logic [95:0] enc_run_xs;
  logic [95:0] enc_run_xe;
  logic        enc_line_end;
  logic        enc_frame_first;
  logic [12:0] enc_safe_x;

  run_encoder encoder (
    .clk            (clk_px),
    .rst_n          (px_rst_n),
    .cmp_valid      (cmp_valid),
    .cmp_line_start (cmp_line_start),
    .cmp_line_end   (cmp_line_end),
    .cmp_frame_first(cmp_frame_first),
    .cmp_word       (cmp_word),
    .cmp_defect     (cmp_defect),
    .enc_valid      (enc_valid),
    .enc_run_valid  (enc_run_valid),
    .enc_run_xs     (enc_run_xs),
    .enc_run_xe     (enc_run_xe),
    .enc_line_end   (enc_line_end),
    .enc_frame_first(enc_frame_first),
    .enc_safe_x     (enc_safe_x)
  );

  // Run queue
  logic        q_valid;
  logic        q_line_end;
  logic        q_frame_first;
  logic        q_overflow;
  logic [11:0] q_xs;
  logic [11:0] q_xe;
  logic [12:0] q_safe_x;
  logic        q_pop;
  logic [6:0]  q_count;
  logic        q_line_queued;
  logic [12:0] q_line_reach;
  logic        q_clean;

  run_queue queue (
    .clk            (clk_px),
    .rst_n          (px_rst_n),
    .enc_valid      (enc_valid),
    .enc_run_valid  (enc_run_valid),
    .enc_run_xs     (enc_run_xs),
    .enc_run_xe     (enc_run_xe),
    .enc_line_end   (enc_line_end),
    .enc_frame_first(enc_frame_first),
    .enc_safe_x     (enc_safe_x),
    .q_valid        (q_valid),
    .q_line_end     (q_line_end),
    .q_frame_first  (q_frame_first),
    .q_overflow     (q_overflow),
    .q_xs           (q_xs),
    .q_xe           (q_xe),
    .q_safe_x       (q_safe_x),
    .q_pop          (q_pop),
    .q_dropped      (),
    .q_count        (q_count),
    .q_line_queued  (q_line_queued),
    .q_line_reach   (q_line_reach),
    .q_clean        (q_clean)
  );

  // Operations to the fragment table
  logic        op_valid;
  logic [2:0]  op_kind;
  logic [7:0]  op_frag;
  logic [7:0]  op_other;
  logic [11:0] op_y;
  logic [11:0] op_xs;
  logic [11:0] op_xe;
  logic [11:0] op_prev_xs;
  logic [11:0] op_prev_xe;
  logic        op_overflow;
  logic        credit_return;

  // Overlap matcher
  logic        lb_read_enable;
  logic        lb_read_half;
  logic [7:0]  lb_read_index;
  logic [11:0] lb_read_xs;
  logic [11:0] lb_read_xe;
  logic [7:0]  lb_read_fragment;
  logic        lb_stretch_half;
  logic [7:0]  lb_stretch_start;
  logic [KEPT_RUNS-1:0]    lb_suffix_valid;
  logic [12*KEPT_RUNS-1:0] lb_suffix_xs;
  logic [KEPT_RUNS-1:0]    lb_suffix_null;
  logic [KEPT_RUNS-1:0]    lb_suffix_start;
  logic [8*KEPT_RUNS-1:0]  lb_suffix_fragment;
  logic [31:0] lb_repeat_marks;
  logic        ev_valid;
  logic [2:0]  ev_kind;
  logic        ev_last;
  logic        ev_overflow;
  logic [11:0] ev_y;
  logic [11:0] ev_xs;
  logic [11:0] ev_xe;
  logic        ev_half;
  logic [7:0]  ev_index;
  logic [11:0] ev_prev_xs;
  logic [11:0] ev_prev_xe;
  logic [7:0]  ev_prev_fragment;
  logic [20*(8+KEPT_RUNS)-1:0] ev_exclude;
  logic        ev_close_listed;
  logic [8:0]  ev_entries_needed;
  logic        ev_ready;

  overlap_matcher #(
    .RENAME_ENTRIES(RENAME_ENTRIES),
    .KEPT_RUNS     (KEPT_RUNS)
  ) matcher (
    .clk             (clk_px),
    .rst_n           (px_rst_n),
    .q_valid         (q_valid),
    .q_line_end      (q_line_end),
    .q_frame_first   (q_frame_first),
    .q_overflow      (q_overflow),
    .q_xs            (q_xs),
    .q_xe            (q_xe),
    .q_safe_x        (q_safe_x),
    .q_pop           (q_pop),
    .q_count         (q_count),
    .q_line_queued   (q_line_queued),
    .q_line_reach    (q_line_reach),
    .q_clean         (q_clean),
    .lb_read_enable  (lb_read_enable),
    .lb_read_half    (lb_read_half),
    .lb_read_index   (lb_read_index),
    .lb_read_xs      (lb_read_xs),
    .lb_read_xe      (lb_read_xe),
    .lb_read_fragment(lb_read_fragment),
    .lb_stretch_half (lb_stretch_half),
    .lb_stretch_start(lb_stretch_start),
    .lb_suffix_valid (lb_suffix_valid),
    .lb_suffix_xs    (lb_suffix_xs),
    .lb_suffix_null  (lb_suffix_null),
    .lb_suffix_start (lb_suffix_start),
    .lb_suffix_fragment(lb_suffix_fragment),
    .lb_repeat_marks (lb_repeat_marks),
    .ev_valid        (ev_valid),
    .ev_kind         (ev_kind),
    .ev_last         (ev_last),
    .ev_overflow     (ev_overflow),
    .ev_y            (ev_y),
    .ev_xs           (ev_xs),
    .ev_xe           (ev_xe),
    .ev_half         (ev_half),
    .ev_index        (ev_index),
    .ev_prev_xs      (ev_prev_xs),
    .ev_prev_xe      (ev_prev_xe),
    .ev_prev_fragment(ev_prev_fragment),
    .ev_exclude      (ev_exclude),
    .ev_close_listed (ev_close_listed),
    .ev_entries_needed(ev_entries_needed),
    .ev_ready        (ev_ready)
  );

  // Line buffer
  logic        lb_write_enable;
  logic        lb_write_half;
  logic [7:0]  lb_write_index;
  logic [11:0] lb_write_xs;
  logic [11:0] lb_write_xe;
  logic [7:0]  lb_write_fragment;
  logic        lb_write_start;
  logic        lb_repeat;
  logic        lb_repeat_half;
  logic [4:0]  lb_repeat_id;
  logic        lb_repeat_merge;
  logic [4:0]  lb_repeat_survivor;

  line_buffer #(
    .KEPT_RUNS(KEPT_RUNS)
  ) runs_by_line (
    .clk           (clk_px),
    .rst_n         (px_rst_n),
    .read_enable   (lb_read_enable),
    .read_half     (lb_read_half),
    .read_index    (lb_read_index),
    .read_xs       (lb_read_xs),
    .read_xe       (lb_read_xe),
    .read_fragment (lb_read_fragment),
    .write_enable  (lb_write_enable),
    .write_half    (lb_write_half),
    .write_index   (lb_write_index),
    .write_xs      (lb_write_xs),
    .write_xe      (lb_write_xe),
    .write_fragment(lb_write_fragment),
    .write_start   (lb_write_start),
    .repeat_mark   (lb_repeat),
    .repeat_half   (lb_repeat_half),
    .repeat_id     (lb_repeat_id),
    .repeat_merge  (lb_repeat_merge),
    .repeat_survivor(lb_repeat_survivor),
    .stretch_half  (lb_stretch_half),
    .stretch_start (lb_stretch_start),
    .suffix_valid  (lb_suffix_valid),
    .suffix_xs     (lb_suffix_xs),
    .suffix_null   (lb_suffix_null),
    .suffix_start  (lb_suffix_start),
    .suffix_fragment(lb_suffix_fragment),
    .repeat_marks  (lb_repeat_marks)
  );

  // Join unit
  join_unit #(
    .RENAME_ENTRIES(RENAME_ENTRIES),
    .KEPT_RUNS     (KEPT_RUNS)
  ) joiner (
    .clk              (clk_px),
    .rst_n            (px_rst_n),
    .ev_valid         (ev_valid),
    .ev_kind          (ev_kind),
    .ev_last          (ev_last),
    .ev_overflow      (ev_overflow),
    .ev_y             (ev_y),
    .ev_xs            (ev_xs),
    .ev_xe            (ev_xe),
    .ev_half          (ev_half),
    .ev_index         (ev_index),
    .ev_prev_xs       (ev_prev_xs),
    .ev_prev_xe       (ev_prev_xe),
    .ev_prev_fragment (ev_prev_fragment),
    .ev_exclude       (ev_exclude),
    .ev_close_listed  (ev_close_listed),
    .ev_entries_needed(ev_entries_needed),
    .ev_ready         (ev_ready),
    .lb_write_enable  (lb_write_enable),
    .lb_write_half    (lb_write_half),
    .lb_write_index   (lb_write_index),
    .lb_write_xs      (lb_write_xs),
    .lb_write_xe      (lb_write_xe),
    .lb_write_fragment(lb_write_fragment),
    .lb_write_start   (lb_write_start),
    .lb_repeat        (lb_repeat),
    .lb_repeat_half   (lb_repeat_half),
    .lb_repeat_id     (lb_repeat_id),
    .lb_repeat_merge  (lb_repeat_merge),
    .lb_repeat_survivor(lb_repeat_survivor),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_frag          (op_frag),
    .op_other         (op_other),
    .op_y             (op_y),
    .op_xs            (op_xs),
    .op_xe            (op_xe),
    .op_prev_xs       (op_prev_xs),
    .op_prev_xe       (op_prev_xe),
    .op_overflow      (op_overflow),
    .credit_return    (credit_return),
    .line_done        (line_done),
    .line_overflow    (line_overflow)
  );

  // Fragment table
  logic         rec_push;
  logic [255:0] rec_push_data;

  accumulator fragment_table (
    .clk          (clk_px),
    .rst_n        (px_rst_n),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_frag      (op_frag),
    .op_other     (op_other),
    .op_y         (op_y),
    .op_xs        (op_xs),
    .op_xe        (op_xe),
    .op_prev_xs   (op_prev_xs),
    .op_prev_xe   (op_prev_xe),
    .op_overflow  (op_overflow),
    .rec_push     (rec_push),
    .rec_push_data(rec_push_data)
  );

  // Record stream
  record_output records (
    .clk          (clk_px),
    .rst_n        (px_rst_n),
    .rec_push     (rec_push),
    .rec_push_data(rec_push_data),
    .rec_valid    (rec_valid),
    .rec_last     (rec_last),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .credit_return(credit_return),
    .record_sent  (record_sent)
  );

  // Registers
  apb_registers registers (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .clk_px           (clk_px),
    .rst_px_n         (px_rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_loaded       (cfg_loaded),
    .cfg_threshold    (cfg_threshold),
    .cfg_area_limit   (cfg_area_limit),
    .line_done        (line_done),
    .line_overflow    (line_overflow),
    .record_sent      (record_sent),
    .word_dropped     (word_dropped),
    .px_in_reset_async(px_in_reset)
  );

endmodule
