// Radix-4 butterfly over four lanes, two register stages.
module fde_butterfly (
  input  logic                 clk,
  input  logic                 inverse,
  input  logic [3:0][31:0]     operand,
  output logic [3:0][17:0]     sum_re,
  output logic [3:0][17:0]     sum_im,
  output logic [3:0][18:0]     sum_both   // sum_re + sum_im
);

  // OPERAND PARTS
  logic signed [15:0] a_re [4];
  logic signed [15:0] a_im [4];

  always_comb begin
    for (int k = 0; k < 4; k++)
      {a_im[k], a_re[k]} = operand[k];
  end

  // FIRST LEVEL
  logic signed [16:0] even_sum_re_q;
  logic signed [16:0] even_sum_im_q;
  logic signed [16:0] even_diff_re_q;
  logic signed [16:0] even_diff_im_q;
  logic signed [16:0] odd_sum_re_q;
  logic signed [16:0] odd_sum_im_q;
  logic signed [16:0] odd_diff_re_q;
  logic signed [16:0] odd_diff_im_q;
  logic               inverse_q;

  always_ff @(posedge clk) begin
    even_sum_re_q  <= 17'(a_re[0]) + 17'(a_re[2]);
    even_sum_im_q  <= 17'(a_im[0]) + 17'(a_im[2]);
    even_diff_re_q <= 17'(a_re[0]) - 17'(a_re[2]);
    even_diff_im_q <= 17'(a_im[0]) - 17'(a_im[2]);
    odd_sum_re_q   <= 17'(a_re[1]) + 17'(a_re[3]);
    odd_sum_im_q   <= 17'(a_im[1]) + 17'(a_im[3]);
    odd_diff_re_q  <= 17'(a_re[1]) - 17'(a_re[3]);
    odd_diff_im_q  <= 17'(a_im[1]) - 17'(a_im[3]);
    inverse_q      <= inverse;
  end

  // SECOND LEVEL
  // plus is even_diff + j odd_diff, minus is even_diff - j odd_diff.
  logic signed [17:0] plus_re;
  logic signed [17:0] plus_im;
  logic signed [17:0] minus_re;
  logic signed [17:0] minus_im;

  assign plus_re  = 18'(even_diff_re_q) - 18'(odd_diff_im_q);
  assign plus_im  = 18'(even_diff_im_q) + 18'(odd_diff_re_q);
  assign minus_re = 18'(even_diff_re_q) + 18'(odd_diff_im_q);
  assign minus_im = 18'(even_diff_im_q) - 18'(odd_diff_re_q);

  // Real plus imaginary part of each output, for the three-multiplier product.
  logic signed [18:0] even_both;
  logic signed [18:0] odd_cross;
  logic signed [18:0] plus_both;
  logic signed [18:0] minus_both;

  assign even_both  = 19'(even_diff_re_q) + 19'(even_diff_im_q);
  assign odd_cross  = 19'(odd_diff_re_q) - 19'(odd_diff_im_q);
  assign plus_both  = even_both + odd_cross;
  assign minus_both = even_both - odd_cross;

  logic signed [18:0] even_sum_both;
  logic signed [18:0] odd_sum_both;

  assign even_sum_both = 19'(even_sum_re_q) + 19'(even_sum_im_q);
  assign odd_sum_both  = 19'(odd_sum_re_q) + 19'(odd_sum_im_q);

  always_ff @(posedge clk) begin
    sum_re[0] <= 18'(even_sum_re_q) + 18'(odd_sum_re_q);
    sum_im[0] <= 18'(even_sum_im_q) + 18'(odd_sum_im_q);
    sum_re[2] <= 18'(even_sum_re_q) - 18'(odd_sum_re_q);
    sum_im[2] <= 18'(even_sum_im_q) - 18'(odd_sum_im_q);
    sum_re[1] <= inverse_q ? plus_re : minus_re;
    sum_im[1] <= inverse_q ? plus_im : minus_im;
    sum_re[3] <= inverse_q ? minus_re : plus_re;
    sum_im[3] <= inverse_q ? minus_im : plus_im;
    sum_both[0] <= even_sum_both + odd_sum_both;
    sum_both[2] <= even_sum_both - odd_sum_both;
    sum_both[1] <= inverse_q ? plus_both : minus_both;
    sum_both[3] <= inverse_q ? minus_both : plus_both;
  end

endmodule
