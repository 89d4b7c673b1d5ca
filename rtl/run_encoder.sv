// Run encoder

module run_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmp_valid,
  input  logic        cmp_line_start,
  input  logic        cmp_line_end,
  input  logic        cmp_frame_first,
  input  logic [7:0]  cmp_word,
  input  logic [15:0] cmp_defect,
  output logic        enc_valid,
  output logic [7:0]  enc_run_valid,
  output logic [95:0] enc_run_xs,
  output logic [95:0] enc_run_xe,
  output logic        enc_line_end,
  output logic        enc_frame_first,
  output logic [12:0] enc_safe_x
);

  // First stage holds one slot while the comparator output shows the next one
  logic        word_valid;
  logic        word_line_start;
  logic        word_line_end;
  logic        word_frame_first;
  logic [7:0]  word_index;
  logic [15:0] word_defect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_line_start <= 1'b0;
      word_line_end <= 1'b0;
      word_frame_first <= 1'b0;
    end else begin
      word_valid <= cmp_valid;
      word_line_start <= cmp_line_start;
      word_line_end <= cmp_line_end;
      word_frame_first <= cmp_frame_first;
    end
  end

  // Take the word itself, which is read only with word_valid
  always_ff @(posedge clk) begin
    word_index <= cmp_word;
    word_defect <= cmp_valid ? cmp_defect : 16'd0;
  end

  // Run carried open across a word edge
  logic        carry_open;
  logic [11:0] carry_xs;
  logic [7:0]  carry_word;
  logic [12:0] next_x;

  // Close a run at bit 15 when the line ends here or the next word starts clear.
  // A gap leaves the run open until the next word or the end marker shows up.
  logic next_clears;
  logic close_last;
  logic carry_in;

  assign next_clears = (cmp_valid && (cmp_line_start || !cmp_defect[0])) || (!cmp_valid && cmp_line_end);
  assign close_last = word_line_end || next_clears;
  assign carry_in = carry_open && !word_line_start;

  // Mark run starts and ends in the word
  logic [15:0] starts;
  logic [15:0] ends;

  always_comb begin
    starts[0] = word_defect[0];
    for (int k = 1; k < 16; k++) begin
      starts[k] = word_defect[k] && !word_defect[k-1];
    end
    for (int k = 0; k < 15; k++) begin
      ends[k] = word_defect[k] && !word_defect[k+1];
    end
    ends[15] = word_defect[15] && close_last;
  end

  // Number the runs with a prefix count of the starts.
  // Every defect bit belongs to run (starts at or below it) - 1.
  logic [3:0] starts_upto [5][16];
  logic [3:0] run_index [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      starts_upto[0][k] = {3'd0, starts[k]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int k = 0; k < 16; k++) begin
        if (k >= (1 << level)) begin
          starts_upto[level+1][k] = starts_upto[level][k] + starts_upto[level][k-(1<<level)];
        end else begin
          starts_upto[level+1][k] = starts_upto[level][k];
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      run_index[k] = starts_upto[4][k] - 4'd1;
    end
  end

  // Pick the i-th start and end of the word
  logic [7:0] word_run_valid;
  logic [3:0] start_bit [8];
  logic [3:0] end_bit [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_run_valid[i] = 1'b0;
      start_bit[i] = 4'd0;
      end_bit[i] = 4'd0;
      for (int k = 0; k < 16; k++) begin
        if (starts[k] && run_index[k] == 4'(i)) begin
          start_bit[i] = start_bit[i] | 4'(k);
        end
        if (ends[k] && run_index[k] == 4'(i)) begin
          end_bit[i] = end_bit[i] | 4'(k);
          word_run_valid[i] = 1'b1;
        end
      end
    end
  end

  // Find the last start, which is the run left open
  logic [3:0] last_start_bit;

  always_comb begin
    last_start_bit = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (starts[k]) begin
        last_start_bit = 4'(k);
      end
    end
  end

  // Assemble the runs of this slot
  logic        emit_carry;
  logic        run_open;
  logic [11:0] open_xs;
  logic [7:0]  run_valid;
  logic [95:0] run_xs;
  logic [95:0] run_xe;
  logic [12:0] line_next_x;

  assign emit_carry = !word_valid && carry_open && (word_line_end || next_clears);
  assign run_open = word_valid && word_defect[15] && !close_last;

  always_comb begin
    run_valid = word_valid ? word_run_valid : {7'd0, emit_carry};
    for (int i = 0; i < 8; i++) begin
      run_xs[12*i+:12] = {word_index, start_bit[i]};
      run_xe[12*i+:12] = {word_index, end_bit[i]};
    end
    if (!word_valid) begin
      run_xs[11:0] = carry_xs;
      run_xe[11:0] = {carry_word, 4'hf};
    end else if (carry_in && word_defect[0]) begin
      run_xs[11:0] = carry_xs;
    end

    if (carry_in && word_defect[0] && last_start_bit == 4'd0) begin
      open_xs = carry_xs;
    end else begin
      open_xs = {word_index, last_start_bit};
    end

    if (word_line_end) begin
      line_next_x = 13'd4096;
    end else if (word_valid) begin
      line_next_x = {{1'b0, word_index} + 9'd1, 4'd0};
    end else begin
      line_next_x = next_x;
    end
  end

  // Update the carried run
  logic        carry_open_next;
  logic [11:0] carry_xs_next;
  logic [7:0]  carry_word_next;

  always_comb begin
    carry_open_next = carry_open;
    carry_xs_next = carry_xs;
    carry_word_next = carry_word;
    if (word_valid) begin
      carry_open_next = run_open;
      carry_xs_next = open_xs;
      carry_word_next = word_index;
    end else if (emit_carry || word_line_end) begin
      carry_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_open <= 1'b0;
      next_x <= 13'd4096;
    end else begin
      carry_open <= carry_open_next;
      next_x <= line_next_x;
    end
  end

  // Keep the carried run's position, which is read only with carry_open
  always_ff @(posedge clk) begin
    carry_xs <= carry_xs_next;
    carry_word <= carry_word_next;
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_valid <= 1'b0;
      enc_run_valid <= 8'd0;
      enc_line_end <= 1'b0;
      enc_frame_first <= 1'b0;
      enc_safe_x <= 13'd4096;
    end else begin
      enc_valid <= (|run_valid) || word_line_end;
      enc_run_valid <= run_valid;
      enc_line_end <= word_line_end;
      enc_frame_first <= word_frame_first;
      enc_safe_x <= carry_open_next ? {1'b0, carry_xs_next} : line_next_x;
    end
  end

  // Send the run positions, which are read only with their valid bits
  always_ff @(posedge clk) begin
    enc_run_xs <= run_xs;
    enc_run_xe <= run_xe;
  end

endmodule
