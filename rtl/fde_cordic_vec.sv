// Iterative CORDIC angle of a 22-bit complex value, one micro-rotation a cycle.
module fde_cordic_vec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [21:0] in_x,
  input  logic [21:0] in_y,
  output logic        busy,
  output logic        done,
  output logic [15:0] angle
);

  logic               busy_q;
  logic               done_q;
  logic [3:0]         step_q;
  logic signed [23:0] x_q;
  logic signed [23:0] y_q;
  logic [15:0]        t_q;
  logic               load;

  assign load = start & ~busy_q;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      step_q <= '0;
    end else begin
      done_q <= busy_q & (step_q == 4'd15);
      if (load) begin
        busy_q <= 1'b1;
        step_q <= '0;
      end else if (busy_q) begin
        step_q <= step_q + 4'd1;
        if (step_q == 4'd15)
          busy_q <= 1'b0;
      end
    end
  end

  // ARCTANGENT TABLE
  logic [15:0] atan;

  always_comb begin
    case (step_q)
      4'd0:    atan = 16'd8192;
      4'd1:    atan = 16'd4836;
      4'd2:    atan = 16'd2555;
      4'd3:    atan = 16'd1297;
      4'd4:    atan = 16'd651;
      4'd5:    atan = 16'd326;
      4'd6:    atan = 16'd163;
      4'd7:    atan = 16'd81;
      4'd8:    atan = 16'd41;
      4'd9:    atan = 16'd20;
      4'd10:   atan = 16'd10;
      4'd11:   atan = 16'd5;
      4'd12:   atan = 16'd3;
      4'd13:   atan = 16'd1;
      4'd14:   atan = 16'd1;
      default: atan = 16'd0;
    endcase
  end

  // DATAPATH
  logic signed [23:0] x_wide;
  logic signed [23:0] y_wide;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;

  assign x_wide = 24'(signed'(in_x));
  assign y_wide = 24'(signed'(in_y));
  assign x_shifted = x_q >>> step_q;
  assign y_shifted = y_q >>> step_q;

  always_ff @(posedge clk) begin
    if (load) begin
      if (x_wide < 0) begin
        x_q <= -x_wide;
        y_q <= -y_wide;
        t_q <= 16'h8000;
      end else begin
        x_q <= x_wide;
        y_q <= y_wide;
        t_q <= 16'h0000;
      end
    end else if (busy_q) begin
      if (!y_q[23]) begin
        x_q <= x_q + y_shifted;
        y_q <= y_q - x_shifted;
        t_q <= t_q + atan;
      end else begin
        x_q <= x_q - y_shifted;
        y_q <= y_q + x_shifted;
        t_q <= t_q - atan;
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign angle = t_q;

endmodule
