// Line buffer
module line_buffer (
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
  input  logic        stretch_half,
  output logic [7:0]  stretch_start
);

  logic [31:0] write_data;
  logic [31:0] memory_data;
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

  // Find where each half's last stretch of one fragment begins
  // A run without a fragment stands alone, because its stored ID names no shape.
  logic [7:0] stretch_begin [2];
  logic       write_null;
  logic       last_null;
  always_comb begin
    write_null = write_xs[11] && !write_xe[11];
    last_null = last_write_data[11] && !last_write_data[23];
  end

  always_ff @(posedge clk) begin
    if (write_enable && (write_index == 8'd0 || write_null || last_null
                         || write_fragment != last_write_data[31:24]))
      stretch_begin[write_half] <= write_index;
  end
  assign stretch_start = stretch_begin[stretch_half];

  assign read_xs = data[11:0];
  assign read_xe = data[23:12];
  assign read_fragment = data[31:24];

endmodule
