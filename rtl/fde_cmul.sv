// Complex product MUL on three multipliers, with rounding and saturation, two register stages.
module fde_cmul (
  input  logic               clk,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic signed [18:0] b_sum,   // b_re + b_im
  input  logic signed [15:0] c_re,
  input  logic signed [16:0] c_diff,  // c_im - c_re
  input  logic signed [16:0] c_sum,   // c_re + c_im
  output logic signed [15:0] p_re,
  output logic signed [15:0] p_im
);

  // PARTIAL PRODUCTS
  // br cr - bi ci = cr (br + bi) - bi (cr + ci) and
  // br ci + bi cr = cr (br + bi) + br (ci - cr), exact in 35 bits.
  logic signed [34:0] shared_q;
  logic signed [34:0] re_term_q;
  logic signed [34:0] im_term_q;

  always_ff @(posedge clk) begin
    shared_q  <= 35'(c_re) * 35'(b_sum);
    re_term_q <= 35'(b_re) * 35'(c_diff);
    im_term_q <= 35'(b_im) * 35'(c_sum);
  end

  // ROUND AND SATURATE
  logic signed [34:0] real_sum;
  logic signed [34:0] imag_sum;
  logic signed [19:0] real_rounded;
  logic signed [19:0] imag_rounded;

  assign real_sum = shared_q - im_term_q + 35'sd16384;
  assign imag_sum = shared_q + re_term_q + 35'sd16384;
  assign real_rounded = 20'(real_sum >>> 15);
  assign imag_rounded = 20'(imag_sum >>> 15);

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'sh7fff;
    else if (value < -20'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    p_re <= saturate(real_rounded);
    p_im <= saturate(imag_rounded);
  end

endmodule
