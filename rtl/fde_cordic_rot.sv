// Pipelined CORDIC rotation of a 16-bit complex value by a 16-bit angle.
module fde_cordic_rot #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [15:0]          in_x,
  input  logic [15:0]          in_y,
  input  logic [15:0]          in_angle,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_x,
  output logic [15:0]          out_y,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int PAIRS = 7;             // two micro-rotations a stage
  localparam int LATENCY = PAIRS + 2;   // in_valid to out_valid, cycles

  // Arctangent steps A[13] down to A[0], entry i in bits 14i + 13 to 14i
  localparam logic [195:0] ATAN = {
    14'd1, 14'd3, 14'd5, 14'd10, 14'd20, 14'd41, 14'd81,
    14'd163, 14'd326, 14'd651, 14'd1297, 14'd2555, 14'd4836, 14'd8192
  };

  // The residual angle after step i fits in min(14, 15 - i) bits, as a run
  // over all 2^16 angles shows. Only these low bits are kept,
  // and the sign is read from the top one of them.
  function automatic int residual_width(input int step);
    return (step < 2) ? 14 : 15 - step;
  endfunction

  logic               valid_q [LATENCY];
  logic [TAG_WIDTH-1:0] tag_q [LATENCY];
  logic signed [18:0] x_q [PAIRS+1];
  logic signed [18:0] y_q [PAIRS+1];
  logic signed [14:0] r_q [PAIRS+1];
  logic signed [16:0] x_round_q;
  logic signed [16:0] y_round_q;

  // VALID AND TAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++)
        valid_q[s] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
      for (int s = 1; s < LATENCY; s++)
        valid_q[s] <= valid_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= in_tag;
    for (int s = 1; s < LATENCY; s++)
      tag_q[s] <= tag_q[s-1];
  end

  // QUARTER TURNS
  // The residual angle is the low 14 bits read as signed, and the quarter
  // count is the top two bits rounded by bit 13.
  logic [1:0]         quarter;
  logic signed [18:0] x_wide;
  logic signed [18:0] y_wide;

  assign quarter = in_angle[15:14] + {1'b0, in_angle[13]};
  assign x_wide = 19'(signed'(in_x));
  assign y_wide = 19'(signed'(in_y));

  always_ff @(posedge clk) begin
    r_q[0] <= 15'(signed'(in_angle[13:0]));
    case (quarter)
      2'd0: begin
        x_q[0] <= x_wide;
        y_q[0] <= y_wide;
      end
      2'd1: begin
        x_q[0] <= -y_wide;
        y_q[0] <= x_wide;
      end
      2'd2: begin
        x_q[0] <= -x_wide;
        y_q[0] <= -y_wide;
      end
      default: begin
        x_q[0] <= y_wide;
        y_q[0] <= -x_wide;
      end
    endcase
  end

  // MICRO-ROTATIONS
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    localparam int FIRST = 2 * k;
    localparam int SECOND = 2 * k + 1;
    localparam int MID_SIGN = residual_width(FIRST) - 1;
    localparam int NEXT_WIDTH = residual_width(SECOND);
    localparam logic signed [14:0] ATAN_FIRST = 15'(ATAN[14*FIRST +: 14]);
    localparam logic signed [14:0] ATAN_SECOND = 15'(ATAN[14*SECOND +: 14]);

    logic signed [18:0] x_mid;
    logic signed [18:0] y_mid;
    logic signed [14:0] r_mid;
    logic signed [18:0] x_next;
    logic signed [18:0] y_next;
    logic signed [14:0] r_next;

    always_comb begin
      if (!r_q[k][14]) begin
        x_mid = x_q[k] - (y_q[k] >>> FIRST);
        y_mid = y_q[k] + (x_q[k] >>> FIRST);
        r_mid = r_q[k] - ATAN_FIRST;
      end else begin
        x_mid = x_q[k] + (y_q[k] >>> FIRST);
        y_mid = y_q[k] - (x_q[k] >>> FIRST);
        r_mid = r_q[k] + ATAN_FIRST;
      end

      if (!r_mid[MID_SIGN]) begin
        x_next = x_mid - (y_mid >>> SECOND);
        y_next = y_mid + (x_mid >>> SECOND);
        r_next = r_mid - ATAN_SECOND;
      end else begin
        x_next = x_mid + (y_mid >>> SECOND);
        y_next = y_mid - (x_mid >>> SECOND);
        r_next = r_mid + ATAN_SECOND;
      end
    end

    always_ff @(posedge clk) begin
      x_q[k+1] <= x_next;
      y_q[k+1] <= y_next;
      r_q[k+1] <= (r_next <<< (15 - NEXT_WIDTH)) >>> (15 - NEXT_WIDTH);
    end
  end

  // GAIN
  // 19898 over 2^15 undoes the CORDIC gain. The product is written in
  // signed digits (2^14 + 2^12 - 2^9 - 2^6 - 2^3 + 2^1), which maps to one
  // carry-save tree, and the rounding constant joins the same sum.
  logic signed [31:0] x_gain;
  logic signed [31:0] y_gain;
  logic signed [31:0] x_scaled;
  logic signed [31:0] y_scaled;

  assign x_gain = 32'(x_q[PAIRS]);
  assign y_gain = 32'(y_q[PAIRS]);
  assign x_scaled = (x_gain <<< 14) + (x_gain <<< 12) - (x_gain <<< 9) - (x_gain <<< 6) - (x_gain <<< 3) + (x_gain <<< 1) + 32'sd16384;
  assign y_scaled = (y_gain <<< 14) + (y_gain <<< 12) - (y_gain <<< 9) - (y_gain <<< 6) - (y_gain <<< 3) + (y_gain <<< 1) + 32'sd16384;

  always_ff @(posedge clk) begin
    x_round_q <= 17'(x_scaled >>> 15);
    y_round_q <= 17'(y_scaled >>> 15);
  end

  // SATURATION
  assign out_x = (x_round_q[16] != x_round_q[15]) ? {x_round_q[16], {15{~x_round_q[16]}}} : x_round_q[15:0];
  assign out_y = (y_round_q[16] != y_round_q[15]) ? {y_round_q[16], {15{~y_round_q[16]}}} : y_round_q[15:0];
  assign out_valid = valid_q[LATENCY-1];
  assign out_tag = tag_q[LATENCY-1];

endmodule
