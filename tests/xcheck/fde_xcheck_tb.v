`timescale 1ns/1ps

module fde_xcheck_tb;

  reg         clk_core = 1'b0;
  reg         clk_reg = 1'b0;
  reg         rst_core_n = 1'b1;
  reg         rst_reg_n = 1'b1;
  reg         w_valid = 1'b0;
  reg  [11:0] w_i = 12'h0;
  reg  [11:0] w_q = 12'h0;
  reg  [3:0]  w_carrier = 4'h0;
  reg  [7:0]  w_tag = 8'h0;
  reg         w_first = 1'b0;
  reg         w_last = 1'b0;
  reg         e_ready = 1'b1;
  reg         r_req = 1'b0;
  reg         r_write = 1'b0;
  reg  [15:0] r_addr = 16'h0;
  reg  [31:0] r_wdata = 32'h0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'h0;
  wire        w_ready;
  wire        e_valid;
  wire [7:0]  e_i;
  wire [7:0]  e_q;
  wire [3:0]  e_carrier;
  wire [7:0]  e_tag;
  wire        e_first;
  wire        e_last;
  wire        r_ack;
  wire [31:0] r_rdata;
  wire [7:0]  scan_out;

  fde dut (
    .clk_core  (clk_core),
    .clk_reg   (clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n (rst_reg_n),
    .w_valid   (w_valid),
    .w_ready   (w_ready),
    .w_i       (w_i),
    .w_q       (w_q),
    .w_carrier (w_carrier),
    .w_tag     (w_tag),
    .w_first   (w_first),
    .w_last    (w_last),
    .e_valid   (e_valid),
    .e_ready   (e_ready),
    .e_i       (e_i),
    .e_q       (e_q),
    .e_carrier (e_carrier),
    .e_tag     (e_tag),
    .e_first   (e_first),
    .e_last    (e_last),
    .r_req     (r_req),
    .r_ack     (r_ack),
    .r_write   (r_write),
    .r_addr    (r_addr),
    .r_wdata   (r_wdata),
    .r_rdata   (r_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  always #6.0605 clk_core = ~clk_core;

  initial begin
    #7.3;
    forever begin
      clk_reg = 1'b1;
      #20;
      clk_reg = 1'b0;
      #20;
    end
  end

  // CONTROL OUTPUTS
  wire [12:0] control = {w_ready, e_valid, e_first, e_last, r_ack, scan_out};
  reg         checking = 1'b0;
  integer     unknown = 0;

  task report_unknown;
    begin
      if (unknown < 10)
        $display("unknown control output at %0.3f ns: w_ready %b e_valid %b e_first %b e_last %b r_ack %b scan_out %b",
                 $realtime, w_ready, e_valid, e_first, e_last, r_ack, scan_out);
      unknown = unknown + 1;
    end
  endtask

  always @(posedge clk_core) if (checking && ^control === 1'bx) report_unknown;
  always @(posedge clk_reg) if (checking && ^control === 1'bx) report_unknown;

  // REGISTER ACCESS
  integer waited;

  task access;
    input        write;
    input [15:0] address;
    input [31:0] data;
    begin
      @(posedge clk_reg);
      #1;
      r_write = write;
      r_addr = address;
      r_wdata = data;
      r_req = 1'b1;
      waited = 0;
      while (r_ack !== 1'b1 && waited < 100) begin
        @(posedge clk_reg);
        #1;
        waited = waited + 1;
      end
      if (r_ack !== 1'b1) $display("no r_ack for the access to %h", address);
      r_req = 1'b0;
      waited = 0;
      while (r_ack !== 1'b0 && waited < 100) begin
        @(posedge clk_reg);
        #1;
        waited = waited + 1;
      end
    end
  endtask

  // SEQUENCE
  // The run with +no_reset never asserts either reset, to show that the check can fail.
  initial begin
    #1;
    if (!$test$plusargs("no_reset")) begin
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
    end
    // Judge from the third edge of each clock, so a synchronous reset has acted too.
    fork
      repeat (2) @(posedge clk_core);
      repeat (2) @(posedge clk_reg);
    join
    checking = 1'b1;
    #(8 * 12.121);
    rst_core_n = 1'b1;
    #(5 * 40.0);
    rst_reg_n = 1'b1;
    repeat (200) @(posedge clk_core);
    access(1'b1, 16'h0004, 32'h0000_0001);
    access(1'b0, 16'h0008, 32'h0);
    repeat (200) @(posedge clk_core);
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d samples with an unknown control output", unknown);
    $finish;
  end

endmodule
