// Input buffer or weight memory with registered inputs and captured outputs at its pins.
module fde_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // PIN REGISTERS
  logic        p0_en_q;
  logic        p0_we_q;
  logic [8:0]  p0_addr_q;
  logic [31:0] p0_wdata_q;
  logic        p1_en_q;
  logic [8:0]  p1_addr_q;
  logic        p0_read_q;
  logic        p1_read_q;
  logic [31:0] p0_dout;
  logic [31:0] p1_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_en_q   <= 1'b0;
      p0_we_q   <= 1'b0;
      p1_en_q   <= 1'b0;
      p0_read_q <= 1'b0;
      p1_read_q <= 1'b0;
    end else begin
      p0_en_q   <= p0_en;
      p0_we_q   <= p0_we;
      p1_en_q   <= p1_en;
      p0_read_q <= p0_en_q & ~p0_we_q;
      p1_read_q <= p1_en_q;
    end
  end

  always_ff @(posedge clk) begin
    p0_addr_q  <= p0_addr;
    p0_wdata_q <= p0_wdata;
    p1_addr_q  <= p1_addr;
  end

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0)) u_macro (
    .clk0   (clk),
    .csb0   (~p0_en_q),
    .web0   (~p0_we_q),
    .wmask0 (4'hf),
    .addr0  (p0_addr_q),
    .din0   (p0_wdata_q),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (~p1_en_q),
    .addr1  (p1_addr_q),
    .dout1  (p1_dout)
  );

  // CAPTURE
  // Read data leaves the macro after the falling edge; it is captured at the
  // next rising edge, three cycles after the request.
  always_ff @(posedge clk) begin
    if (p0_read_q)
      p0_rdata <= p0_dout;
    if (p1_read_q)
      p1_rdata <= p1_dout;
  end

endmodule
