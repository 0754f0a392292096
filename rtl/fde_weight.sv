// MMSE weight unit: turns the smoothed channel estimate into one weight a cycle.
module fde_weight (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             start,
  input  logic [1:0]       start_slot,
  input  logic             start_ctx,
  input  logic [31:0]      cfg_noise,
  output logic             rd_req,
  output logic [7:0]       rd_addr,
  input  logic             rd_gnt,
  input  logic [3:0][31:0] bank_rdata,
  output logic             wr_en,
  output logic             wr_sel,
  output logic [8:0]       wr_addr,
  output logic [31:0]      wr_data,
  output logic             slot_release,
  output logic             done,
  output logic             busy
);

  // Stages from bin select to the weight write: select and square, sum,
  // normalize, eight divider stages, product, rounding shift.
  localparam int DIV_STAGES = 8;
  localparam int STAGES = 3 + DIV_STAGES + 2;

  // CONTROL
  logic        run_q;
  logic [1:0]  slot_q;
  logic        ctx_q;
  logic [31:0] noise_q;
  logic [5:0]  read_addr_q;
  logic        reads_done_q;
  logic [1:0]  gap_q;                 // cycles before the next read may issue
  logic [2:0]  landing_q;             // reads in flight, by age
  logic        group_valid_q;
  logic [1:0]  bin_q;
  logic [STAGES-1:0] valid_q;
  logic [7:0]  write_count_q;
  logic        release_q;
  logic        done_q;
  logic        issue;
  logic        last_write;

  assign rd_req = run_q && !reads_done_q && gap_q == 2'd0;
  assign rd_addr = {slot_q, read_addr_q};
  assign issue = rd_req && rd_gnt;
  assign wr_en = valid_q[STAGES-1];
  assign last_write = wr_en && write_count_q == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      slot_q <= 2'd0;
      ctx_q <= 1'b0;
      read_addr_q <= 6'd0;
      reads_done_q <= 1'b0;
      gap_q <= 2'd0;
      landing_q <= 3'd0;
      group_valid_q <= 1'b0;
      bin_q <= 2'd0;
      valid_q <= '0;
      write_count_q <= 8'd0;
      release_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      // burst start
      if (start) begin
        run_q <= 1'b1;
        slot_q <= start_slot;
        ctx_q <= start_ctx;
        read_addr_q <= 6'd0;
        reads_done_q <= 1'b0;
        write_count_q <= 8'd0;
      end

      // read issue
      // A read is issued at most every four cycles, so that its group lands
      // exactly when the previous group has been taken bin by bin.
      if (issue) begin
        read_addr_q <= read_addr_q + 6'd1;
        gap_q <= 2'd3;
        if (read_addr_q == 6'd63)
          reads_done_q <= 1'b1;
      end else if (gap_q != 2'd0) begin
        gap_q <= gap_q - 2'd1;
      end
      release_q <= issue && read_addr_q == 6'd63;
      landing_q <= {landing_q[1:0], issue};

      // bin select
      if (landing_q[2]) begin
        group_valid_q <= 1'b1;
        bin_q <= 2'd0;
      end else if (group_valid_q) begin
        bin_q <= bin_q + 2'd1;
        if (bin_q == 2'd3)
          group_valid_q <= 1'b0;
      end
      valid_q <= {valid_q[STAGES-2:0], group_valid_q};

      // weight writes
      if (wr_en)
        write_count_q <= write_count_q + 8'd1;
      done_q <= last_write;
      if (last_write)
        run_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      noise_q <= cfg_noise;
  end

  assign busy = run_q;
  assign slot_release = release_q;
  assign done = done_q;
  assign wr_sel = write_count_q[1];
  assign wr_addr = {1'b0, ctx_q, write_count_q[0], write_count_q[7:2]};

  // DATAPATH CLOCK
  // The unit is idle between bursts, so its datapath runs on a clock that is
  // enabled only while a burst's weights are in progress.
  logic datapath_clk;

  fde_clock_gate u_gate (
    .clk       (clk),
    .enable    (run_q),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  // GROUP CAPTURE
  logic [3:0][31:0] group_q;

  // Bin k of a group is taken in the k-th cycle after it lands, always from
  // word 0, so the group shifts down by one word a cycle.
  always_ff @(posedge datapath_clk) begin
    if (landing_q[2])
      group_q <= bank_rdata;
    else
      group_q <= {group_q[3], group_q[3:1]};
  end

  // SELECT AND SQUARE
  // A folded squarer: with y = x ^ {16{sign}}, x^2 = y^2 + sign (2y + 1),
  // and y^2 needs each cross product y_i y_j once, at weight 2^(i+j+1). It
  // takes about half the cells of a general multiplier.
  function automatic logic [30:0] square(input logic [15:0] value);
    logic [14:0] magnitude;
    logic        negative;
    logic [30:0] sum;
    negative = value[15];
    magnitude = value[14:0] ^ {15{negative}};
    sum = {15'd0, {magnitude, 1'b1} & {16{negative}}};
    for (int i = 0; i < 15; i++) begin
      sum = sum + (31'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 15; j++)
        sum = sum + (31'(magnitude[i] & magnitude[j]) << (i + j + 1));
    end
    return sum;
  endfunction

  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;
  logic signed [15:0] sq_hr_q;
  logic signed [15:0] sq_hi_q;
  logic [30:0]        sq_re_q;
  logic [30:0]        sq_im_q;
  logic [30:0]        square_re;
  logic [30:0]        square_im;

  assign bin_re = group_q[0][15:0];
  assign bin_im = group_q[0][31:16];
  assign square_re = square(bin_re);
  assign square_im = square(bin_im);

  always_ff @(posedge datapath_clk) begin
    sq_hr_q <= bin_re;
    sq_hi_q <= bin_im;
    sq_re_q <= square_re;
    sq_im_q <= square_im;
  end

  // DENOMINATOR
  logic [33:0]        sum;
  logic [31:0]        den_q;
  logic signed [15:0] den_hr_q;
  logic signed [16:0] den_nhi_q;

  assign sum = 34'(sq_re_q) + 34'(sq_im_q) + 34'(noise_q);

  always_ff @(posedge datapath_clk) begin
    den_q <= (sum[33:32] != 2'b00) ? 32'hffff_ffff : sum[31:0];
    den_hr_q <= sq_hr_q;
    den_nhi_q <= -17'(sq_hi_q);
  end

  // NORMALIZE
  // A zero denominator needs no flag: it only occurs with H = 0, whose
  // products are zero whatever the reciprocal.
  logic [4:0]         zeros;
  logic [15:0]        normalized;
  logic [15:0]        norm_m_q;
  logic [4:0]         norm_e_q;
  logic signed [15:0] norm_hr_q;
  logic signed [16:0] norm_nhi_q;

  always_comb begin
    zeros = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (den_q[bit_index])
        zeros = 5'(31 - bit_index);
    end
  end

  assign normalized = 16'((den_q << zeros) >> 16);

  always_ff @(posedge datapath_clk) begin
    norm_m_q <= normalized;
    norm_e_q <= zeros;
    norm_hr_q <= den_hr_q;
    norm_nhi_q <= den_nhi_q;
  end

  // RECIPROCAL AND SCALED H
  // H is shifted left by floor(e / 2) here, which is exact because
  // |H|^2 <= D < 2^(32 - e) keeps the result inside 17 bits. The rounding
  // shift 23 - e then becomes 23 - ceil(e / 2), from 7 to 23, always right.
  // floor(2^31 / m) for a normalized m. Bit 16 is set only for m = 0x8000,
  // whose quotient is exactly 0x10000, and bit 15 is set for every other m.
  // The remaining bits 14..0 take one restoring step each, two a stage.
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor);
    if ({remainder, 1'b0} >= {1'b0, divisor})
      divide_step = {1'b1, 16'({remainder, 1'b0} - {1'b0, divisor})};
    else
      divide_step = {1'b0, remainder[14:0], 1'b0};
  endfunction

  logic [15:0]        div_rem_q  [DIV_STAGES];
  logic [15:0]        div_m_q    [DIV_STAGES];
  logic [14:0]        div_q_q    [DIV_STAGES];
  logic               div_pow2_q [DIV_STAGES];
  logic [4:0]         div_shift_q [DIV_STAGES];  // rounding shift less one
  logic signed [16:0] div_hr_q   [DIV_STAGES];
  logic signed [16:0] div_nhi_q  [DIV_STAGES];
  logic [16:0]        high_step  [DIV_STAGES];
  logic [16:0]        low_step   [DIV_STAGES];
  logic [14:0]        quotient   [DIV_STAGES];

  always_comb begin
    high_step[0] = 17'd0;
    low_step[0] = divide_step(-norm_m_q, norm_m_q);
    quotient[0] = {low_step[0][16], 14'd0};
    for (int stage = 1; stage < DIV_STAGES; stage++) begin
      high_step[stage] = divide_step(div_rem_q[stage-1], div_m_q[stage-1]);
      low_step[stage] = divide_step(high_step[stage][15:0], div_m_q[stage-1]);
      quotient[stage] = div_q_q[stage-1];
      quotient[stage][15-2*stage] = high_step[stage][16];
      quotient[stage][14-2*stage] = low_step[stage][16];
    end
    if (div_pow2_q[DIV_STAGES-2])
      quotient[DIV_STAGES-1] = 15'd0;
  end

  always_ff @(posedge datapath_clk) begin
    div_rem_q[0] <= low_step[0][15:0];
    div_m_q[0] <= norm_m_q;
    div_q_q[0] <= quotient[0];
    div_pow2_q[0] <= norm_m_q[14:0] == 15'd0;
    div_shift_q[0] <= 5'd22 - 5'((6'(norm_e_q) + 6'd1) >> 1);
    div_hr_q[0] <= 17'(norm_hr_q) <<< norm_e_q[4:1];
    div_nhi_q[0] <= norm_nhi_q <<< norm_e_q[4:1];
    for (int stage = 1; stage < DIV_STAGES; stage++) begin
      div_rem_q[stage] <= low_step[stage][15:0];
      div_m_q[stage] <= div_m_q[stage-1];
      div_q_q[stage] <= quotient[stage];
      div_pow2_q[stage] <= div_pow2_q[stage-1];
      div_shift_q[stage] <= div_shift_q[stage-1];
      div_hr_q[stage] <= div_hr_q[stage-1];
      div_nhi_q[stage] <= div_nhi_q[stage-1];
    end
  end

  // PRODUCTS
  logic [16:0]        reciprocal;
  logic signed [33:0] prod_re_q;
  logic signed [33:0] prod_im_q;
  logic [4:0]         prod_shift_q;

  // The reciprocal is the first operand, so that each product recodes its
  // own H and the shared reciprocal is only a multiplicand.
  assign reciprocal = {div_pow2_q[DIV_STAGES-1], !div_pow2_q[DIV_STAGES-1], div_q_q[DIV_STAGES-1]};

  always_ff @(posedge datapath_clk) begin
    prod_re_q <= signed'({1'b0, reciprocal}) * div_hr_q[DIV_STAGES-1];
    prod_im_q <= signed'({1'b0, reciprocal}) * div_nhi_q[DIV_STAGES-1];
    prod_shift_q <= div_shift_q[DIV_STAGES-1];
  end

  // ROUNDING SHIFT
  // The product is shifted right by one bit less than the rounding shift, so
  // the last bit of the shifted value is the rounding bit. The range check
  // and the increment then run side by side.
  function automatic logic [15:0] round_weight(input logic signed [33:0] product, input logic [4:0] shift);
    logic signed [33:0] aligned;
    logic [32:0]        half;
    logic               round_bit;
    logic               fits;
    aligned = product >>> shift;
    half = aligned[33:1];
    round_bit = aligned[0];
    fits = half[32:15] == '0 || half[32:15] == '1;
    if (!fits)
      round_weight = half[32] ? 16'h8000 : 16'h7fff;
    else if (half[15:0] == 16'h7fff && round_bit)
      round_weight = 16'h7fff;
    else
      round_weight = half[15:0] + 16'(round_bit);
  endfunction

  always_ff @(posedge datapath_clk) begin
    wr_data <= {round_weight(prod_im_q, prod_shift_q), round_weight(prod_re_q, prod_shift_q)};
  end

  // CHECKS
  always @(posedge clk) begin
    assert (!(start && run_q));
  end

endmodule
