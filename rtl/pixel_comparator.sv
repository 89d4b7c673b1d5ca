// Pixel comparator and line framing

module pixel_comparator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pix_valid,
  input  logic         pix_frame_start,
  input  logic         pix_line_start,
  input  logic         pix_line_end,
  input  logic [127:0] pix_test,
  input  logic [127:0] pix_reference,
  input  logic [31:0]  pix_sensitivity,
  input  logic         cfg_enable,
  input  logic         cfg_loaded,
  input  logic [31:0]  cfg_threshold,
  output logic         cmp_valid,
  output logic         cmp_line_start,
  output logic         cmp_line_end,
  output logic         cmp_frame_first,
  output logic [7:0]   cmp_word,
  output logic [15:0]  cmp_defect,
  output logic         word_dropped
);

  // Input registers for the flags
  logic in_valid;
  logic in_frame_start;
  logic in_line_start;
  logic in_line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame_start <= 1'b0;
      in_line_start <= 1'b0;
      in_line_end <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_frame_start <= pix_frame_start;
      in_line_start <= pix_line_start;
      in_line_end <= pix_line_end;
    end
  end

  // Input registers for the lanes, one clock gate per four lanes
  logic [127:0] in_test;
  logic [127:0] in_reference;
  logic [31:0]  in_sensitivity;

  for (genvar g = 0; g < 4; g++) begin : lane_group
    logic        group_clk;
    logic [31:0] group_test;
    logic [31:0] group_reference;
    logic [7:0]  group_sensitivity;

    clock_gate gate (
      .clk        (clk),
      .enable     (pix_valid),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_test <= pix_test[32*g+:32];
      group_reference <= pix_reference[32*g+:32];
      group_sensitivity <= pix_sensitivity[8*g+:8];
    end

    assign in_test[32*g+:32] = group_test;
    assign in_reference[32*g+:32] = group_reference;
    assign in_sensitivity[8*g+:8] = group_sensitivity;
  end

  // Compare each lane with its threshold
  logic [15:0] defect;

  for (genvar k = 0; k < 16; k++) begin : lane
    logic [7:0] test_pixel;
    logic [7:0] reference_pixel;
    logic [7:0] threshold;
    logic [9:0] difference;
    logic [9:0] above;
    logic [9:0] below;

    assign test_pixel = in_test[8*k+:8];
    assign reference_pixel = in_reference[8*k+:8];
    assign threshold = cfg_threshold[8*in_sensitivity[2*k+:2]+:8];

    // Compare the signed difference with the threshold on both sides
    // The signs of difference - threshold - 1 and difference + threshold decide the compare,
    // so the absolute difference is never formed.
    assign difference = {2'b00, test_pixel} - {2'b00, reference_pixel};
    assign above = difference + {2'b11, ~threshold};
    assign below = difference + {2'b00, threshold};
    assign defect[k] = !above[9] || below[9];
  end

  // Framing state
  logic       line_open;
  logic       line_full;
  logic       line_frame_first;
  logic [7:0] word_next;
  logic       frame_pending;
  logic       accepting;
  logic       accepting_last;

  // Decide the fate of the registered word
  logic in_start;
  logic accepting_rose;
  logic start_accepted;
  logic word_accepted;
  logic line_active;
  logic next_start;
  logic line_ends;
  logic frame_first;

  assign in_start = in_valid && (in_line_start || in_frame_start);

  // Start a new frame whenever acceptance resumes, after a reload of either domain too.
  // Acceptance is registered here, at the west end, so that the configuration shadows at the
  // east end reach the framing logic and its outputs in two paths of one strip crossing each.
  // A landed configuration therefore governs line starts from the next clk_px cycle.
  assign accepting_rose = accepting && !accepting_last;

  // Accept a start only while enabled and loaded
  assign start_accepted = in_start && accepting;
  assign word_accepted = start_accepted || (in_valid && !in_start && line_open && !line_full);
  assign line_active = start_accepted || (!in_start && line_open);
  assign frame_first = start_accepted ? (in_frame_start || frame_pending || accepting_rose) : line_frame_first;

  // Look ahead at the pins so that a start ends the open line on the word before it.
  // This keeps the end marker in the slot ahead of the start instead of adding a cycle.
  assign next_start = pix_valid && (pix_line_start || pix_frame_start);
  assign line_ends = line_active && ((in_valid && in_line_end) || next_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_full <= 1'b0;
      line_frame_first <= 1'b0;
      word_next <= 8'd0;
      frame_pending <= 1'b1;
      accepting <= 1'b0;
      accepting_last <= 1'b0;
    end else begin
      accepting <= cfg_enable && cfg_loaded;
      accepting_last <= accepting;

      // Track the first line of a frame
      if (start_accepted) begin
        frame_pending <= 1'b0;
      end else if (accepting_rose) begin
        frame_pending <= 1'b1;
      end

      // Open, count and close lines
      if (start_accepted) begin
        line_frame_first <= frame_first;
        word_next <= 8'd1;
        line_full <= 1'b0;
      end else if (word_accepted) begin
        word_next <= word_next + 8'd1;
        line_full <= (word_next == 8'd255);
      end
      line_open <= line_active && !line_ends;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      cmp_line_start <= 1'b0;
      cmp_line_end <= 1'b0;
      cmp_frame_first <= 1'b0;
      word_dropped <= 1'b0;
    end else begin
      cmp_valid <= word_accepted;
      cmp_line_start <= start_accepted;
      cmp_line_end <= line_ends;
      cmp_frame_first <= line_active && frame_first;
      word_dropped <= in_valid && !word_accepted;
    end
  end

  // Send the word, which is read only with cmp_valid
  always_ff @(posedge clk) begin
    cmp_word <= start_accepted ? 8'd0 : word_next;
    cmp_defect <= word_accepted ? defect : 16'd0;
  end

endmodule
