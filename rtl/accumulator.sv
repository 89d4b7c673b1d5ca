// Fragment record accumulator

module accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         op_valid,
  input  logic [2:0]   op_kind,
  input  logic [7:0]   op_frag,
  input  logic [7:0]   op_other,
  input  logic [11:0]  op_y,
  input  logic [11:0]  op_xs,
  input  logic [11:0]  op_xe,
  input  logic [11:0]  op_prev_xs,
  input  logic [11:0]  op_prev_xe,
  input  logic         op_overflow,
  output logic         rec_push,
  output logic [255:0] rec_push_data
);

  // Operation kinds
  localparam logic [2:0] START = 3'd0;
  localparam logic [2:0] ADD = 3'd1;
  localparam logic [2:0] FOLD = 3'd2;
  localparam logic [2:0] CLOSE = 3'd4;

  // Record fields
  localparam int ANCHOR_X = 0;
  localparam int X_MIN = 24;
  localparam int X_MAX = 36;
  localparam int Y_MIN = 48;
  localparam int Y_MAX = 60;
  localparam int AREA = 72;
  localparam int SUM_DX = 89;
  localparam int SUM_DY = 112;
  localparam int SUM_DX2 = 135;
  localparam int SUM_DY2 = 164;
  localparam int SUM_DXDY = 193;
  localparam int STEPS_EVEN = 222;
  localparam int STEPS_ODD = 232;
  localparam int OPEN_ENDS = 242;
  localparam int FLAG_OVERFLOW = 251;
  localparam int FLAG_SATURATED = 252;
  localparam int FLAG_MERGED = 253;
  localparam int FLAG_OVERSIZE = 254;

  // Add with a parallel prefix carry tree
  // The moment sums close the read-modify-write loop, and the default adder mapping is deeper.
  function automatic logic [28:0] prefix_sum(input logic [28:0] left, input logic [28:0] right);
    logic [28:0] carry_generate;
    logic [28:0] carry_propagate;
    carry_generate = left & right;
    carry_propagate = left ^ right;
    for (int span = 1; span < 29; span = span * 2) begin
      for (int k = 28; k >= span; k--) begin
        carry_generate[k] = carry_generate[k] | (carry_propagate[k] & carry_generate[k - span]);
        carry_propagate[k] = carry_propagate[k] & carry_propagate[k - span];
      end
    end
    prefix_sum = left ^ right ^ {carry_generate[27:0], 1'b0};
  endfunction

  // Multiply by a signed 8-bit offset with radix-4 Booth digits
  // Four partial products, each 0, 1 or 2 times the value and inverted for a negative
  // digit, replace the eight of a plain array. The negative digits' ones are added
  // with the partial products.
  function automatic logic [33:0] offset_product(input logic [25:0] value, input logic [7:0] offset);
    logic [8:0]  digits;
    logic [33:0] single;
    logic [33:0] double;
    logic [33:0] chosen;
    logic [33:0] total;
    logic        one;
    logic        two;
    logic        negative;
    digits = {offset, 1'b0};
    single = {{8{value[25]}}, value};
    double = {single[32:0], 1'b0};
    total = '0;
    for (int j = 0; j < 4; j++) begin
      one = digits[2*j] ^ digits[2*j + 1];
      two = (digits[2*j + 2] != digits[2*j + 1]) && (digits[2*j + 1] == digits[2*j]);
      negative = digits[2*j + 2];
      chosen = ({34{one}} & single) | ({34{two}} & double);
      total = total + ((chosen ^ {34{negative}}) << (2*j)) + (34'(negative) << (2*j));
    end
    offset_product = total;
  endfunction

  // Record slices, one per macro
  localparam int SLICES = 8;
  localparam int FIRST_MOMENT_SLICE = SUM_DX / 32;
  localparam int LAST_MOMENT_SLICE = (STEPS_EVEN - 1) / 32;

  // Stage operations and the record being written
  logic         valid_1;
  logic         valid_2;
  logic         valid_3;
  logic         valid_4;
  logic         valid_5;
  logic         valid_6;
  logic [2:0]   kind_1;
  logic [2:0]   kind_2;
  logic [2:0]   kind_3;
  logic [2:0]   kind_4;
  logic [2:0]   kind_5;
  logic [7:0]   frag_1;
  logic [7:0]   frag_2;
  logic [7:0]   frag_3;
  logic [7:0]   frag_4;
  logic [7:0]   frag_5;
  logic [7:0]   frag_6;
  logic [255:0] record_6;

  // Clock gates
  logic stage_enable;
  logic memory_enable;
  logic stage_clk;
  logic [7:0] memory_clk;

  // Pulse the macros only for a read in A0 or a write in A6.
  // The read data and the write both land on the falling edge of that pulse.
  assign stage_enable = op_valid | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | valid_6;
  assign memory_enable = op_valid | valid_6;

  clock_gate stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // A0: address, the fragment table is read on the absorbed fragment for a fold
  logic [7:0]   read_frag_0;
  logic         read_enable_0;
  logic [255:0] read_data;

  assign read_frag_0 = (op_kind == FOLD) ? op_other : op_frag;
  assign read_enable_0 = op_valid && (op_kind != START);

  // Fragment table, 32 record bits in each macro
  for (genvar i = 0; i < 8; i++) begin : table_slice
    clock_gate memory_gate (
      .clk         (clk),
      .enable      (memory_enable),
      .test_enable (scan_en),
      .gated_clk   (memory_clk[i])
    );

    sram_256x32 memory (
      .clk           (memory_clk[i]),
      .read_enable   (read_enable_0),
      .read_address  (read_frag_0),
      .read_data     (read_data[32*i +: 32]),
      .write_enable  (valid_6),
      .write_address (frag_6),
      .write_data    (record_6[32*i +: 32])
    );
  end

  // Run sums, the square sum one stage later
  logic [14:0] run_sum_3;
  logic [22:0] run_square_sum_4;

  run_moments moments (
    .clk            (stage_clk),
    .run_xs         (op_xs),
    .run_xe         (op_xe),
    .run_sum        (run_sum_3),
    .run_square_sum (run_square_sum_4)
  );

  // A0 to A1
  logic [7:0]   read_frag_1;
  logic         overflow_1;
  logic [11:0]  y_1;
  logic [11:0]  xs_1;
  logic [11:0]  xe_1;
  logic [11:0]  prev_xs_1;
  logic [11:0]  prev_xe_1;
  logic [255:0] forward_1;
  logic         forward_0;
  logic         hit_0;
  logic [SLICES-1:0] forward_slice_1;
  logic [SLICES-1:0] hit_slice_1;

  // Forward A6 already in A0 because a read latched on the write's own edge is undefined
  assign forward_0 = valid_6 && (frag_6 == read_frag_0);
  assign hit_0 = valid_5 && (frag_5 == read_frag_0);

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= op_valid;
    end
  end

  // Copy every record select once per slice.
  // Each copy drives 32 bits beside its own macro, and keep stops synthesis from merging them.
  // The selects steer only the record of their own stage, which is used only while that
  // stage is valid, so they need no reset.
  for (genvar i = 0; i < SLICES; i++) begin : select_1
    (* keep *)
    always_ff @(posedge stage_clk) begin
      forward_slice_1[i] <= forward_0;
      hit_slice_1[i] <= hit_0;
    end
  end

  always_ff @(posedge stage_clk) begin
    kind_1 <= op_kind;
    frag_1 <= op_frag;
    read_frag_1 <= read_frag_0;
    overflow_1 <= op_overflow;
    y_1 <= op_y;
    xs_1 <= op_xs;
    xe_1 <= op_xe;
    prev_xs_1 <= op_prev_xs;
    prev_xe_1 <= op_prev_xe;
    forward_1 <= record_6;
  end

  // A1: macro read, step counts of the run
  logic [11:0]  start_distance;
  logic [11:0]  end_distance;
  logic [12:0]  even_steps_1;
  logic [1:0]   odd_steps_1;

  assign start_distance = (xs_1 > prev_xs_1) ? xs_1 - prev_xs_1 : prev_xs_1 - xs_1;
  assign end_distance = (xe_1 > prev_xe_1) ? xe_1 - prev_xe_1 : prev_xe_1 - xe_1;
  assign even_steps_1 = ((start_distance == 12'd0) ? 13'd1 : 13'(start_distance) - 13'd1)
                      + ((end_distance == 12'd0) ? 13'd1 : 13'(end_distance) - 13'd1);
  assign odd_steps_1 = 2'(start_distance != 12'd0) + 2'(end_distance != 12'd0);

  logic [7:0]   read_frag_2;
  logic         overflow_2;
  logic [11:0]  y_2;
  logic [11:0]  xs_2;
  logic [11:0]  xe_2;
  logic [12:0]  even_steps_2;
  logic [1:0]   odd_steps_2;
  logic [255:0] capture_2;
  logic         hit_next_1;
  logic [SLICES-1:0] take_write_2;
  logic         near_3;
  logic         near_4;
  logic         near_5;
  logic         near_read_5;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      near_3 <= 1'b0;
      near_4 <= 1'b0;
      near_5 <= 1'b0;
      near_read_5 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      near_3 <= valid_2 && (frag_2 == frag_1);
      near_4 <= valid_3 && (frag_3 == frag_1);
      near_5 <= valid_4 && (frag_4 == frag_1);
      near_read_5 <= valid_4 && (frag_4 == read_frag_1);
    end
  end

  always_ff @(posedge stage_clk) begin
    kind_2 <= kind_1;
    frag_2 <= frag_1;
    read_frag_2 <= read_frag_1;
    overflow_2 <= overflow_1;
    y_2 <= y_1;
    xs_2 <= xs_1;
    xe_2 <= xe_1;
    even_steps_2 <= even_steps_1;
    odd_steps_2 <= odd_steps_1;
  end

  // Capture the read data at each macro's read edge
  // A record written since the read is taken in its place, the newer one first, so that the
  // read data passes a single select before the register.
  for (genvar i = 0; i < SLICES; i++) begin : capture_slice_2
    always_ff @(posedge stage_clk) begin
      if (hit_slice_1[i])
        capture_2[32*i +: 32] <= record_6[32*i +: 32];
      else if (forward_slice_1[i])
        capture_2[32*i +: 32] <= forward_1[32*i +: 32];
      else
        capture_2[32*i +: 32] <= read_data[32*i +: 32];
    end
  end

  // Decide the A2 source one cycle ahead
  assign hit_next_1 = valid_5 && (frag_5 == read_frag_1);

  for (genvar i = 0; i < SLICES; i++) begin : select_2
    (* keep *)
    always_ff @(posedge stage_clk) begin
      take_write_2[i] <= hit_next_1;
    end
  end

  // A2: choose between the capture and the record being written
  logic [255:0] record_a2;

  for (genvar i = 0; i < SLICES; i++) begin : source_2
    assign record_a2[32*i +: 32] = take_write_2[i] ? record_6[32*i +: 32] : capture_2[32*i +: 32];
  end

  // Resolve the anchors
  // A fold reads the absorbed record, so the survivor's anchor always comes from the operation ahead.
  logic [23:0] anchor_2;
  logic [23:0] part_anchor_2;
  logic [23:0] anchor_3;
  logic [23:0] anchor_4;
  logic [23:0] anchor_5;

  always_comb begin
    if (kind_2 == START)
      anchor_2 = {y_2, xs_2};
    else if (near_3)
      anchor_2 = anchor_3;
    else if (near_4)
      anchor_2 = anchor_4;
    else if (near_5)
      anchor_2 = anchor_5;
    else
      anchor_2 = record_a2[ANCHOR_X +: 24];
  end

  always_comb begin
    if (kind_2 != FOLD)
      part_anchor_2 = {y_2, xs_2};
    else if (near_read_5)
      part_anchor_2 = anchor_5;
    else
      part_anchor_2 = record_a2[ANCHOR_X +: 24];
  end

  // Keep 8 bits of each offset, enough whenever the moment window holds.
  // Each of the three products of an offset gets its own copy.
  logic [7:0]       shift_x_2;
  logic [7:0]       shift_y_2;
  logic [2:0][7:0]  shift_x_3;
  logic [2:0][7:0]  shift_y_3;

  assign shift_x_2 = 8'(part_anchor_2[11:0] - anchor_2[11:0]);
  assign shift_y_2 = 8'(part_anchor_2[23:12] - anchor_2[23:12]);

  for (genvar i = 0; i < 3; i++) begin : shift_copy_3
    (* keep *)
    always_ff @(posedge stage_clk) begin
      shift_x_3[i] <= shift_x_2;
      shift_y_3[i] <= shift_y_2;
    end
  end

  logic [7:0]   read_frag_3;
  logic         overflow_3;
  logic [11:0]  y_3;
  logic [11:0]  xs_3;
  logic [11:0]  xe_3;
  logic [12:0]  even_steps_3;
  logic [1:0]   odd_steps_3;
  logic [12:0]  run_length_3;
  logic [255:0] record_3;
  logic         hit_next_2;
  logic         fold_2;
  logic         run_3;
  logic         start_3;
  logic         add_3;
  logic         box_run_3;
  logic [SLICES-1:0] take_write_3;
  logic [SLICES-1:0] fold_write_3;
  logic [SLICES-1:0] fold_read_3;

  assign hit_next_2 = valid_5 && (frag_5 == read_frag_2);
  assign fold_2 = (kind_2 == FOLD);

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  // Decide the A3 sources one cycle ahead, the fold's part apart from the base
  for (genvar i = 0; i < SLICES; i++) begin : select_3
    (* keep *)
    always_ff @(posedge stage_clk) begin
      take_write_3[i] <= hit_next_2;
      fold_write_3[i] <= hit_next_2 && fold_2;
      fold_read_3[i] <= !hit_next_2 && fold_2;
    end
  end

  always_ff @(posedge stage_clk) begin
    kind_3 <= kind_2;
    frag_3 <= frag_2;
    read_frag_3 <= read_frag_2;
    overflow_3 <= overflow_2;
    y_3 <= y_2;
    xs_3 <= xs_2;
    xe_3 <= xe_2;
    even_steps_3 <= even_steps_2;
    odd_steps_3 <= odd_steps_2;
    record_3 <= {record_a2[255:ANCHOR_X + 24], anchor_2};
    run_length_3 <= 13'(xe_2) - 13'(xs_2) + 13'd1;
    run_3 <= (kind_2 == START) || (kind_2 == ADD);
    start_3 <= (kind_2 == START);
    add_3 <= (kind_2 == ADD);
    box_run_3 <= !fold_2;
  end

  // Read the resolved anchor from the base record, which carries it from A2
  // A base keeps this anchor only when no later write replaces it, and then the anchor
  // resolved in A2 is the one read. A fold's base always comes from the write in A6.
  assign anchor_3 = record_3[ANCHOR_X +: 24];

  // A3: the part to add, first translation products
  logic [255:0] record_a3;
  logic [255:0] fold_part_3;

  // Take the absorbed record for a fold, zero otherwise
  for (genvar i = 0; i < SLICES; i++) begin : source_3
    assign record_a3[32*i +: 32] = take_write_3[i] ? record_6[32*i +: 32] : record_3[32*i +: 32];
    assign fold_part_3[32*i +: 32] = ({32{fold_write_3[i]}} & record_6[32*i +: 32])
                                   | ({32{fold_read_3[i]}} & record_3[32*i +: 32]);
  end

  // Select the part: the absorbed record for a fold, the run otherwise
  logic [16:0]        part_length_3;
  logic signed [22:0] part_sum_x_3;
  logic signed [22:0] part_sum_y_3;
  logic [11:0]        part_x_min_3;
  logic [11:0]        part_x_max_3;
  logic [11:0]        part_y_min_3;
  logic [11:0]        part_y_max_3;
  logic [12:0]        part_even_3;
  logic [9:0]         part_odd_3;

  // Each field is an OR of sources that are zero unless selected.
  // Fields that only a fold adds are taken from the base register in A4.
  assign part_length_3 = fold_part_3[AREA +: 17] | ({17{run_3}} & 17'(run_length_3));
  assign part_sum_x_3 = fold_part_3[SUM_DX +: 23] | ({23{run_3}} & 23'(run_sum_3));
  assign part_sum_y_3 = fold_part_3[SUM_DY +: 23];
  assign part_x_min_3 = fold_part_3[X_MIN +: 12] | ({12{box_run_3}} & xs_3);
  assign part_x_max_3 = fold_part_3[X_MAX +: 12] | ({12{box_run_3}} & xe_3);
  assign part_y_min_3 = fold_part_3[Y_MIN +: 12] | ({12{box_run_3}} & y_3);
  assign part_y_max_3 = fold_part_3[Y_MAX +: 12] | ({12{box_run_3}} & y_3);
  assign part_even_3 = 13'(fold_part_3[STEPS_EVEN +: 10]) | ({13{start_3}} & run_length_3) | ({13{add_3}} & even_steps_3);
  assign part_odd_3 = fold_part_3[STEPS_ODD +: 10] | ({10{add_3}} & 10'(odd_steps_3));

  // Check the part's box against the moment window around the anchor
  logic signed [12:0] low_x;
  logic signed [12:0] high_x;
  logic signed [12:0] low_y;
  logic signed [12:0] high_y;
  logic               window_ok_3;

  assign low_x = 13'(part_x_min_3) - 13'(anchor_3[11:0]);
  assign high_x = 13'(part_x_max_3) - 13'(anchor_3[11:0]);
  assign low_y = 13'(part_y_min_3) - 13'(anchor_3[23:12]);
  assign high_y = 13'(part_y_max_3) - 13'(anchor_3[23:12]);
  assign window_ok_3 = (low_x >= -13'sd128) && (high_x <= 13'sd127) && (low_y >= -13'sd128) && (high_y <= 13'sd127);

  // Translate the part to the anchor
  logic signed [25:0] length_dx_3;
  logic signed [25:0] length_dy_3;
  logic signed [30:0] sum_x_dx_3;
  logic signed [30:0] sum_x_dy_3;
  logic signed [30:0] sum_y_dx_3;
  logic signed [30:0] sum_y_dy_3;

  assign length_dx_3 = 26'(offset_product(26'(part_length_3), shift_x_3[0]));
  assign length_dy_3 = 26'(offset_product(26'(part_length_3), shift_y_3[0]));
  assign sum_x_dx_3 = 31'(offset_product(26'(part_sum_x_3), shift_x_3[1]));
  assign sum_x_dy_3 = 31'(offset_product(26'(part_sum_x_3), shift_y_3[1]));
  assign sum_y_dx_3 = 31'(offset_product(26'(part_sum_y_3), shift_x_3[2]));
  assign sum_y_dy_3 = 31'(offset_product(26'(part_sum_y_3), shift_y_3[2]));

  logic               overflow_4;
  logic [255:0]       record_4;
  logic               run_4;
  logic               fold_4;
  logic               hit_next_3;
  logic               start_next_3;
  logic [SLICES-1:0]  take_write_4;
  logic [SLICES-1:0]  take_read_4;
  logic [16:0]        part_length_4;
  logic signed [22:0] part_sum_x_4;
  logic signed [22:0] part_sum_y_4;
  logic [28:0]        part_sum_xx_4;
  logic [28:0]        part_sum_yy_4;
  logic signed [28:0] part_sum_xy_4;
  logic [47:0]        part_box_4;
  logic [12:0]        part_even_4;
  logic [9:0]         part_odd_4;
  logic               part_saturated_4;
  logic [7:0]         shift_x_4;
  logic [1:0][7:0]    shift_y_4;
  logic [1:0][25:0]   length_dx_4;
  logic signed [25:0] length_dy_4;
  logic signed [30:0] sum_x_dx_4;
  logic signed [30:0] sum_x_dy_4;
  logic signed [30:0] sum_y_dx_4;
  logic signed [30:0] sum_y_dy_4;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  // Decide the A4 source one cycle ahead, a start clears the base
  assign hit_next_3 = valid_5 && (frag_5 == read_frag_3);
  assign start_next_3 = (kind_3 == START);

  for (genvar i = 0; i < SLICES; i++) begin : select_4
    (* keep *)
    always_ff @(posedge stage_clk) begin
      take_write_4[i] <= hit_next_3 && !start_next_3;
      take_read_4[i] <= !hit_next_3 && !start_next_3;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : shift_copy_4
    (* keep *)
    always_ff @(posedge stage_clk) begin
      shift_y_4[i] <= shift_y_3[0];
    end
  end

  // Copy the length offset once per second product
  for (genvar i = 0; i < 2; i++) begin : length_copy_4
    (* keep *)
    always_ff @(posedge stage_clk) begin
      length_dx_4[i] <= length_dx_3;
    end
  end

  always_ff @(posedge stage_clk) begin
    kind_4 <= kind_3;
    run_4 <= run_3;
    fold_4 <= (kind_3 == FOLD);
    frag_4 <= frag_3;
    overflow_4 <= overflow_3;
    record_4 <= record_a3;
    anchor_4 <= anchor_3;
    part_length_4 <= part_length_3;
    part_sum_x_4 <= part_sum_x_3;
    part_box_4 <= {part_y_max_3, part_y_min_3, part_x_max_3, part_x_min_3};
    part_even_4 <= part_even_3;
    part_odd_4 <= part_odd_3;
    part_saturated_4 <= !window_ok_3 || fold_part_3[FLAG_SATURATED];
    shift_x_4 <= shift_x_3[0];
    length_dy_4 <= length_dy_3;
    sum_x_dx_4 <= sum_x_dx_3;
    sum_x_dy_4 <= sum_x_dy_3;
    sum_y_dx_4 <= sum_y_dx_3;
    sum_y_dy_4 <= sum_y_dy_3;
  end

  // A4: second translation products and the translated sums
  logic signed [33:0] length_dx_dx;
  logic signed [33:0] length_dy_dy;
  logic signed [33:0] length_dx_dy;

  assign length_dx_dx = offset_product(length_dx_4[0], shift_x_4);
  assign length_dy_dy = offset_product(length_dy_4, shift_y_4[0]);
  assign length_dx_dy = offset_product(length_dx_4[1], shift_y_4[1]);

  // Take the sums that only a fold adds from the base register, which holds the absorbed record
  assign part_sum_y_4 = {23{fold_4}} & record_4[SUM_DY +: 23];
  assign part_sum_xx_4 = {29{fold_4}} & record_4[SUM_DX2 +: 29];
  assign part_sum_yy_4 = {29{fold_4}} & record_4[SUM_DY2 +: 29];
  assign part_sum_xy_4 = {29{fold_4}} & record_4[SUM_DXDY +: 29];

  logic [22:0]        moved_x_4;
  logic [22:0]        moved_y_4;
  logic [28:0]        moved_xx_4;
  logic [28:0]        moved_yy_4;
  logic [28:0]        moved_xy_4;
  logic [28:0]        part_square_4;

  // Keep only the field widths, because a sum that needs more bits always comes with a saturated flag
  assign moved_x_4 = 23'(part_sum_x_4 + $signed(length_dx_4[0]));
  assign moved_y_4 = 23'(part_sum_y_4 + length_dy_4);
  assign part_square_4 = run_4 ? 29'(run_square_sum_4) : part_sum_xx_4;
  assign moved_xx_4 = 29'(part_square_4 + 29'(sum_x_dx_4 <<< 1) + 29'(length_dx_dx));
  assign moved_yy_4 = 29'(part_sum_yy_4 + 29'(sum_y_dy_4 <<< 1) + 29'(length_dy_dy));
  assign moved_xy_4 = 29'(part_sum_xy_4 + 29'(sum_x_dy_4) + 29'(sum_y_dx_4) + 29'(length_dx_dy));

  logic               overflow_5;
  logic [255:0]       record_5;
  logic               from_write_4;
  logic               grows_4;
  logic [SLICES-1:0]  from_write_5;
  logic               start_5;
  logic               add_5;
  logic               fold_5;
  logic               grows_5;
  logic [16:0]        part_length_5;
  logic [47:0]        part_box_5;
  logic [9:0]         part_even_5;
  logic               part_even_large_5;
  logic [9:0]         part_odd_5;
  logic [8:0]         part_open_ends_5;
  logic [1:0]         part_flags_5;
  logic               part_saturated_5;
  logic [22:0]        moved_x_5;
  logic [22:0]        moved_y_5;
  logic [28:0]        moved_xx_5;
  logic [28:0]        moved_yy_5;
  logic [28:0]        moved_xy_5;
  logic [LAST_MOMENT_SLICE:FIRST_MOMENT_SLICE] moment_clean_5;
  logic [LAST_MOMENT_SLICE:FIRST_MOMENT_SLICE] read_saturated_5;
  logic [LAST_MOMENT_SLICE:FIRST_MOMENT_SLICE] saturated_6;

  assign grows_4 = (kind_4 == START) || (kind_4 == ADD) || (kind_4 == FOLD);

  // Take the base record from A6 when A6 writes the same fragment.
  // A fold always does, because the operation ahead of it is on the survivor.
  assign from_write_4 = valid_5 && (frag_5 == frag_4) && (kind_4 != START);

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;
  end

  for (genvar i = 0; i < SLICES; i++) begin : select_5
    (* keep *)
    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n)
        from_write_5[i] <= 1'b0;
      else
        from_write_5[i] <= from_write_4;
    end
  end

  // Clear the base of a start
  for (genvar i = 0; i < SLICES; i++) begin : base_slice_5
    always_ff @(posedge stage_clk) begin
      record_5[32*i +: 32] <= ({32{take_write_4[i]}} & record_6[32*i +: 32])
                            | ({32{take_read_4[i]}} & record_4[32*i +: 32]);
    end
  end

  always_ff @(posedge stage_clk) begin
    kind_5 <= kind_4;
    start_5 <= (kind_4 == START);
    add_5 <= (kind_4 == ADD);
    fold_5 <= fold_4;
    grows_5 <= grows_4;
    frag_5 <= frag_4;
    overflow_5 <= overflow_4;
    anchor_5 <= anchor_4;
    part_length_5 <= part_length_4;
    part_box_5 <= part_box_4;
    part_even_5 <= part_even_4[9:0];
    part_even_large_5 <= (part_even_4[12:10] != 3'd0);
    part_odd_5 <= part_odd_4;
    part_open_ends_5 <= {9{fold_4}} & record_4[OPEN_ENDS +: 9];
    part_flags_5 <= {fold_4 && record_4[FLAG_OVERSIZE], fold_4 && record_4[FLAG_OVERFLOW]};
    part_saturated_5 <= part_saturated_4;
    moved_x_5 <= moved_x_4;
    moved_y_5 <= moved_y_4;
    moved_xx_5 <= moved_xx_4;
    moved_yy_5 <= moved_yy_4;
    moved_xy_5 <= moved_xy_4;
  end

  // Copy the saturation inputs once per moment slice, like the record selects
  for (genvar i = FIRST_MOMENT_SLICE; i <= LAST_MOMENT_SLICE; i++) begin : clean_5
    (* keep *)
    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        moment_clean_5[i] <= 1'b0;
        read_saturated_5[i] <= 1'b0;
      end else begin
        moment_clean_5[i] <= grows_4 && !part_saturated_4;
        read_saturated_5[i] <= (take_write_4[i] && record_6[FLAG_SATURATED]) || (take_read_4[i] && record_4[FLAG_SATURATED]);
      end
    end
  end

  // A5: accumulate
  logic [255:0] base;
  logic [255:0] result;

  for (genvar i = 0; i < SLICES; i++) begin : base_5
    assign base[32*i +: 32] = from_write_5[i] ? record_6[32*i +: 32] : record_5[32*i +: 32];
  end

  // Box
  logic [11:0] part_x_min;
  logic [11:0] part_x_max;
  logic [11:0] part_y_min;
  logic [11:0] part_y_max;
  logic [11:0] base_y_max;

  assign part_x_min = part_box_5[11:0];
  assign part_x_max = part_box_5[23:12];
  assign part_y_min = part_box_5[35:24];
  assign part_y_max = part_box_5[47:36];
  assign base_y_max = base[Y_MAX +: 12];

  // Saturating counts
  logic [17:0] area_total;
  logic [10:0] even_total;
  logic [10:0] odd_total;
  logic [9:0]  open_ends_total;
  logic [9:0]  open_ends_step;

  assign area_total = 18'(base[AREA +: 17]) + 18'(part_length_5);
  assign even_total = 11'(base[STEPS_EVEN +: 10]) + 11'(part_even_5);
  assign odd_total = 11'(base[STEPS_ODD +: 10]) + 11'(part_odd_5);
  assign open_ends_total = 10'(base[OPEN_ENDS +: 9]) + 10'(part_open_ends_5);
  assign open_ends_step = 10'(base[OPEN_ENDS +: 9]) + 10'd1;

  // Moments
  logic [22:0] total_x;
  logic [22:0] total_y;
  logic [28:0] total_xx;
  logic [28:0] total_yy;
  logic [28:0] total_xy;
  logic [132:0] moment_total;

  assign total_x = 23'(prefix_sum(29'(base[SUM_DX +: 23]), 29'(moved_x_5)));
  assign total_y = 23'(prefix_sum(29'(base[SUM_DY +: 23]), 29'(moved_y_5)));
  assign total_xx = prefix_sum(base[SUM_DX2 +: 29], moved_xx_5);
  assign total_yy = prefix_sum(base[SUM_DY2 +: 29], moved_yy_5);
  assign total_xy = prefix_sum(base[SUM_DXDY +: 29], moved_xy_5);
  assign moment_total = {total_xy, total_yy, total_xx, total_y, total_x};

  // Saturate on the window and on a saturated part only.
  // A result outside its field needs a pixel outside the window, so no range check follows the sums.
  // The window holds at most 256 pixels in each row and column. Within it the sums stay
  // within ±256 x (1 + ... + 128) = ±2,113,536 for Σdx and Σdy, 256 x (1² + ... + 128²
  // + 1² + ... + 127²) = 357,924,864 for Σdx², and ±134,225,920 for Σdx·dy, inside 23 and
  // 29 bits. A base without the flag has its box inside the window, and a part without the
  // flag has its box there too, so the exact sums fit their fields whenever the flag stays clear.
  logic saturated;

  assign saturated = base[FLAG_SATURATED] || (grows_5 && part_saturated_5);

  // Update enables per moment group and slice
  // They hold saturated moments in A5's result, so the forwarded and the written values agree.
  logic [LAST_MOMENT_SLICE:FIRST_MOMENT_SLICE] base_saturated;
  logic [LAST_MOMENT_SLICE:FIRST_MOMENT_SLICE] first_order_update;
  logic [LAST_MOMENT_SLICE:FIRST_MOMENT_SLICE] second_order_update;

  for (genvar i = FIRST_MOMENT_SLICE; i <= LAST_MOMENT_SLICE; i++) begin : update_5
    assign base_saturated[i] = from_write_5[i] ? saturated_6[i] : read_saturated_5[i];
    assign first_order_update[i] = moment_clean_5[i] && !base_saturated[i];
    assign second_order_update[i] = moment_clean_5[i] && !base_saturated[i];
  end

  always_comb begin
    result = base;

    if (start_5) begin
      result[ANCHOR_X +: 24] = anchor_5;
      result[X_MIN +: 48] = part_box_5;
    end else if (grows_5) begin
      result[X_MIN +: 12] = (part_x_min < base[X_MIN +: 12]) ? part_x_min : base[X_MIN +: 12];
      result[X_MAX +: 12] = (part_x_max > base[X_MAX +: 12]) ? part_x_max : base[X_MAX +: 12];
      result[Y_MIN +: 12] = (part_y_min < base[Y_MIN +: 12]) ? part_y_min : base[Y_MIN +: 12];
      result[Y_MAX +: 12] = (part_y_max > base_y_max) ? part_y_max : base_y_max;
    end

    result[AREA +: 17] = area_total[17] ? 17'h1ffff : area_total[16:0];
    result[STEPS_EVEN +: 10] = (part_even_large_5 || even_total[10]) ? 10'd1023 : even_total[9:0];
    result[STEPS_ODD +: 10] = (odd_total > 11'd1023) ? 10'd1023 : odd_total[9:0];

    if (start_5)
      result[OPEN_ENDS +: 9] = 9'd1;
    else if (add_5 && (part_y_max > base_y_max))
      result[OPEN_ENDS +: 9] = 9'd1;
    else if (add_5)
      result[OPEN_ENDS +: 9] = open_ends_step[9] ? 9'd511 : open_ends_step[8:0];
    else if (fold_5 && (part_y_max > base_y_max))
      result[OPEN_ENDS +: 9] = part_open_ends_5;
    else if (fold_5 && (part_y_max == base_y_max))
      result[OPEN_ENDS +: 9] = open_ends_total[9] ? 9'd511 : open_ends_total[8:0];

    for (int b = SUM_DX; b < SUM_DX2; b++) begin
      if (first_order_update[b / 32])
        result[b] = moment_total[b - SUM_DX];
    end
    for (int b = SUM_DX2; b < STEPS_EVEN; b++) begin
      if (second_order_update[b / 32])
        result[b] = moment_total[b - SUM_DX];
    end

    result[FLAG_OVERFLOW] = base[FLAG_OVERFLOW] || overflow_5 || part_flags_5[0];
    result[FLAG_SATURATED] = saturated;
    result[FLAG_MERGED] = base[FLAG_MERGED] || fold_5;
    result[FLAG_OVERSIZE] = base[FLAG_OVERSIZE] || part_flags_5[1];
    result[255] = 1'b0;
  end

  // A5 to A6
  logic close_6;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n)
      valid_6 <= 1'b0;
    else
      valid_6 <= valid_5;
  end

  for (genvar i = FIRST_MOMENT_SLICE; i <= LAST_MOMENT_SLICE; i++) begin : saturated_copy_6
    (* keep *)
    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n)
        saturated_6[i] <= 1'b0;
      else
        saturated_6[i] <= saturated;
    end
  end

  always_ff @(posedge stage_clk) begin
    close_6 <= (kind_5 == CLOSE);
    frag_6 <= frag_5;
    record_6 <= result;
  end

  // A6: write back, and push the written record itself when it closes
  assign rec_push = valid_6 && close_6;
  assign rec_push_data = record_6;

endmodule
