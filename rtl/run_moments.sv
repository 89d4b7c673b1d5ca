// Run sums for the accumulator

module run_moments (
  input  logic        clk,
  input  logic [11:0] run_xs,
  input  logic [11:0] run_xe,
  output logic [14:0] run_sum,
  output logic [22:0] run_square_sum
);

  // The sums are taken over k = 0 .. n-1 and are exact for runs of up to 256 pixels.
  // Longer runs always leave the moment window, so their sums are never used.
  // The first sum is ready three cycles after the run, the square sum four.

  function automatic logic [1:0] modulo_three(input logic [7:0] value);
    logic [3:0] digits;
    logic [2:0] folded;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    folded = 3'(digits[1:0]) + 3'(digits[3:2]);
    case (folded)
      3'd0, 3'd3, 3'd6: modulo_three = 2'd0;
      3'd1, 3'd4:       modulo_three = 2'd1;
      default:          modulo_three = 2'd2;
    endcase
  endfunction

  // Exact quotient of a multiple of three (171 is the inverse of 3 modulo 512)
  function automatic logic [8:0] divide_by_three(input logic [8:0] value);
    divide_by_three = value * 9'd171;
  endfunction

  logic [7:0]  last_1;
  logic [14:0] sum_2;
  logic [8:0]  factor_low_2;
  logic [8:0]  factor_mid_2;
  logic [8:0]  factor_high_2;
  logic [15:0] partial_3;
  logic [8:0]  factor_3;

  // Stage 1: last offset of the run
  always_ff @(posedge clk) begin
    last_1 <= 8'(run_xe - run_xs);
  end

  // Stage 2: first sum, and the square sum's factors with the three divided out
  logic [1:0]  remainder;
  logic [8:0]  next_1;
  logic [8:0]  odd_1;
  logic [16:0] pair_product;

  assign remainder = modulo_three(last_1);
  assign next_1 = 9'(last_1) + 9'd1;
  assign odd_1 = {last_1, 1'b1};
  assign pair_product = 17'(last_1) * 17'(next_1);

  always_ff @(posedge clk) begin
    sum_2 <= pair_product[15:1];
    factor_low_2 <= (remainder == 2'd0) ? divide_by_three(9'(last_1)) : 9'(last_1);
    factor_mid_2 <= (remainder == 2'd2) ? divide_by_three(next_1) : next_1;
    factor_high_2 <= (remainder == 2'd1) ? divide_by_three(odd_1) : odd_1;
  end

  // Stage 3: first sum out, first factor product
  always_ff @(posedge clk) begin
    run_sum <= sum_2;
    partial_3 <= 16'(factor_low_2 * factor_mid_2);
    factor_3 <= factor_high_2;
  end

  // Stage 4: square sum, one cycle after the first sum
  logic [24:0] triple_product;

  assign triple_product = 25'(partial_3) * 25'(factor_3);

  always_ff @(posedge clk) begin
    run_square_sum <= triple_product[23:1];
  end

endmodule
