// Closed record queue and beat stream

module record_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_push,
  input  logic [255:0] rec_push_data,
  output logic         rec_valid,
  output logic         rec_last,
  output logic [63:0]  rec_data,
  input  logic         rec_ready,
  output logic         credit_return,
  output logic         record_sent
);

  logic [255:0] slot [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [1:0]   beat;

  // Load the next beat when the output register is empty or accepted
  logic load;
  logic pop;

  assign load = (count != 3'd0) && (!rec_valid || rec_ready);
  assign pop = load && (beat == 2'd3);

  // Queue write, space is guaranteed by the credits
  always_ff @(posedge clk) begin
    if (rec_push)
      slot[write_pointer] <= rec_push_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      beat <= 2'd0;
    end else begin
      if (rec_push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (load)
        beat <= beat + 2'd1;
      count <= count + 3'(rec_push) - 3'(pop);
    end
  end

  // Output register, beat 0 carries bits 63:0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      rec_data <= 64'd0;
    end else if (load) begin
      rec_valid <= 1'b1;
      rec_last <= (beat == 2'd3);
      rec_data <= slot[read_pointer][64*beat +: 64];
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // Return a credit when a slot frees
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      credit_return <= pop;
      record_sent <= rec_valid && rec_ready && rec_last;
    end
  end

endmodule
