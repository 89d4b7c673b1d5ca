// Line buffer
module line_buffer #(
  parameter int KEPT_RUNS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic        read_half,
  input  logic [7:0]  read_index,
  output logic [11:0] read_xs,
  output logic [11:0] read_xe,
  output logic [7:0]  read_fragment,
  input  logic        write_enable,
  input  logic        write_half,
  input  logic [7:0]  write_index,
  input  logic [11:0] write_xs,
  input  logic [11:0] write_xe,
  input  logic [7:0]  write_fragment,
  input  logic        write_start,
  input  logic        repeat_mark,
  input  logic        repeat_half,
  input  logic [4:0]  repeat_id,
  input  logic        repeat_merge,
  input  logic [4:0]  repeat_survivor,
  input  logic        stretch_half,
  output logic [7:0]  stretch_start,
  output logic [KEPT_RUNS-1:0]    suffix_valid,
  output logic [12*KEPT_RUNS-1:0] suffix_xs,
  output logic [KEPT_RUNS-1:0]    suffix_null,
  output logic [KEPT_RUNS-1:0]    suffix_start,
  output logic [8*KEPT_RUNS-1:0]  suffix_fragment,
  output logic [31:0] repeat_marks
);

  logic        write_null;
  logic [31:0] write_data;
  logic [31:0] memory_data;
  assign write_null = write_xs[11] && !write_xe[11];
  assign write_data = {write_fragment, write_xe, write_xs};

  sram_512x32 memory (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  ({read_half, read_index}),
    .read_data     (memory_data),
    .write_enable  (write_enable),
    .write_address ({write_half, write_index}),
    .write_data    (write_data)
  );

  // Track the read and the write latched with it
  logic [8:0]  read_address;
  logic        last_write_valid;
  logic [8:0]  last_write_address;
  logic [31:0] last_write_data;
  logic        last_null;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_write_valid <= 1'b0;
    else
      last_write_valid <= write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_address <= {read_half, read_index};
    if (write_enable) begin
      last_write_address <= {write_half, write_index};
      last_write_data <= write_data;
      last_null <= write_null;
    end
  end

  // Bypass pending writes over the macro data
  // A write latched on the same edge as the read leaves the read undefined, and a write
  // presented now lands after it, so both are taken from the registers instead.
  logic        hit_now;
  logic        hit_last;
  logic [31:0] data;
  always_comb begin
    hit_now = write_enable && ({write_half, write_index} == read_address);
    hit_last = last_write_valid && (last_write_address == read_address);
    if (hit_now)
      data = write_data;
    else if (hit_last)
      data = last_write_data;
    else
      data = memory_data;
  end

  // Find where each half's stretches of one fragment begin
  // A run without a fragment stands alone, because its stored ID names no shape.
  logic [7:0] stretch_begin [2];
  logic       write_apart;
  always_comb begin
    write_apart = write_index == 8'd0 || write_null || last_null
                || write_fragment != last_write_data[31:24];
  end

  always_ff @(posedge clk) begin
    if (write_enable && write_apart)
      stretch_begin[write_half] <= write_index;
  end

  // Keep each half's last runs
  // Writes come in run order, so the entries hold the line's last runs, newest first. Each
  // entry keeps its start x, its fragment, and whether it has none, begins a stretch or
  // started a shape. The stretch that ends ahead of them is followed as the oldest entry
  // leaves.
  localparam int LAST = KEPT_RUNS - 1;
  logic [LAST:0] kept_valid [2];
  logic [11:0]   kept_xs [2][KEPT_RUNS];
  logic [7:0]    kept_fragment [2][KEPT_RUNS];
  logic [LAST:0] kept_null [2];
  logic [LAST:0] kept_apart [2];
  logic [LAST:0] kept_start [2];
  logic [7:0]    ahead_begin [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid[0] <= '0;
      kept_valid[1] <= '0;
    end else if (write_enable) begin
      kept_valid[write_half] <= (write_index == 8'd0) ? KEPT_RUNS'(1)
                                                     : {kept_valid[write_half][LAST-1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      kept_xs[write_half][0] <= write_xs;
      kept_fragment[write_half][0] <= write_fragment;
      kept_null[write_half] <= {kept_null[write_half][LAST-1:0], write_null};
      kept_apart[write_half] <= {kept_apart[write_half][LAST-1:0], write_apart};
      kept_start[write_half] <= {kept_start[write_half][LAST-1:0], write_start};
      for (int j = 1; j < KEPT_RUNS; j++) begin
        kept_xs[write_half][j] <= kept_xs[write_half][j-1];
        kept_fragment[write_half][j] <= kept_fragment[write_half][j-1];
      end
      if (write_index == 8'd0)
        ahead_begin[write_half] <= 8'd0;
      else if (kept_valid[write_half][LAST] && kept_apart[write_half][LAST])
        ahead_begin[write_half] <= write_index - 8'(KEPT_RUNS);
    end
  end

  // Keep each half's marked IDs by their low five bits
  logic [31:0] marks [2];
  logic [31:0] mark_bits;
  always_comb begin
    mark_bits = 32'(1) << repeat_id;
    if (repeat_merge)
      mark_bits = mark_bits | (32'(1) << repeat_survivor);
  end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marks[0] <= '0;
      marks[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (repeat_mark && repeat_half == 1'(h))
          marks[h] <= ((write_enable && write_index == 8'd0 && write_half == 1'(h)) ? 32'd0
                                                                                   : marks[h])
                      | mark_bits;
        else if (write_enable && write_index == 8'd0 && write_half == 1'(h))
          marks[h] <= '0;
      end
    end
  end
  assign repeat_marks = marks[stretch_half];

  // Present the stretch ahead of the kept runs
  always_comb begin
    stretch_start = kept_valid[stretch_half][LAST] ? ahead_begin[stretch_half] : 8'd0;
    suffix_valid = kept_valid[stretch_half];
    suffix_null = kept_null[stretch_half];
    suffix_start = kept_start[stretch_half];
    for (int j = 0; j < KEPT_RUNS; j++) begin
      suffix_xs[12*j +: 12] = kept_xs[stretch_half][j];
      suffix_fragment[8*j +: 8] = kept_fragment[stretch_half][j];
    end
  end

  assign read_xs = data[11:0];
  assign read_xe = data[23:12];
  assign read_fragment = data[31:24];

endmodule
