// Complex product MUL with rounding and saturation, two register stages.
module fde_cmul (
  input  logic               clk,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic signed [15:0] c_re,
  input  logic signed [15:0] c_im,
  output logic signed [15:0] p_re,
  output logic signed [15:0] p_im
);

  // PARTIAL PRODUCTS
  logic signed [33:0] re_re_q;
  logic signed [33:0] im_im_q;
  logic signed [33:0] re_im_q;
  logic signed [33:0] im_re_q;

  always_ff @(posedge clk) begin
    re_re_q <= 34'(b_re) * 34'(c_re);
    im_im_q <= 34'(b_im) * 34'(c_im);
    re_im_q <= 34'(b_re) * 34'(c_im);
    im_re_q <= 34'(b_im) * 34'(c_re);
  end

  // ROUND AND SATURATE
  logic signed [34:0] real_sum;
  logic signed [34:0] imag_sum;
  logic signed [19:0] real_rounded;
  logic signed [19:0] imag_rounded;

  assign real_sum = 35'(re_re_q) - 35'(im_im_q) + 35'sd16384;
  assign imag_sum = 35'(re_im_q) + 35'(im_re_q) + 35'sd16384;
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
