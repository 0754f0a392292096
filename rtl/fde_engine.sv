// Transform engine: radix-4 passes in place over the four banks.
module fde_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             job_start,
  input  logic             job_train,
  input  logic [1:0]       job_slot,
  input  logic             job_ctx,
  input  logic             job_buf,
  input  logic             job_copy,
  output logic             busy,
  output logic             near_end,
  output logic             f0_done,
  output logic             ref_done,
  output logic             job_done,
  output logic             job_done_train,
  output logic [1:0]       job_done_slot,

  output logic             rd_req,
  output logic             rd_ibuf,
  output logic             rd_wgt,
  input  logic             rd_gnt,

  output logic [8:0]       ib_addr_p0,
  output logic [8:0]       ib_addr_p1,
  input  logic [3:0][31:0] ib_rdata,

  output logic [3:0][7:0]  bank_rd_addr,
  input  logic [3:0][31:0] bank_rdata,
  output logic             bank_wr_en,
  output logic [3:0][7:0]  bank_wr_addr,
  output logic [3:0][31:0] bank_wr_data,

  output logic [3:0][8:0]  wgt_rd_addr,
  input  logic [3:0][31:0] wgt_rdata,

  output logic             tap_valid,
  output logic [4:0]       tap_index,
  output logic [31:0]      tap_data
);

  // Stages after the issue cycle: read data is valid in READ_STAGE, the
  // butterfly and the multiplier take two stages each, and the write is
  // presented in WRITE_STAGE, which is the turnaround L.
  localparam int READ_STAGE  = 3;
  localparam int WRITE_STAGE = 7;

  localparam logic [3:0] REFERENCE_PASS = 4'd3;
  localparam logic [3:0] WINDOW_PASS    = 4'd8;
  localparam logic [3:0] DATA_LAST      = 4'd7;
  localparam logic [3:0] TRAIN_LAST     = 4'd11;
  localparam logic [31:0] ONE           = 32'h0000_4000;

  // PASS GEOMETRY
  // Patterns 0 to 3 are forward passes 0 to 3, patterns 4 to 7 inverse
  // passes 0 to 3; the second transform of a training job reuses 0 to 3.
  function automatic logic [2:0] pattern_of(input logic [3:0] pass);
    return pass[3] ? {1'b0, pass[1:0]} : pass[2:0];
  endfunction

  // Digits d3 d2 d1 d0 of the position that lane k of issue slot t touches.
  function automatic logic [7:0] position(input logic [2:0] pattern,
                                          input logic [5:0] issue,
                                          input logic [1:0] lane);
    logic [1:0] high;
    logic [1:0] middle;
    logic [1:0] low;
    high   = issue[5:4];
    middle = issue[3:2];
    low    = issue[1:0];
    case (pattern)
      3'd0:    return {lane, high, middle, low};
      3'd1:    return {middle, lane, high, low};
      3'd2:    return {middle, low, lane, high};
      3'd3:    return {middle, low, high, lane};
      3'd4:    return {middle, low, high, lane};
      3'd5:    return {middle, high, lane, low};
      3'd6:    return {high, lane, middle, low};
      default: return {lane, high, middle, low};
    endcase
  endfunction

  // Bank of lane 0; lane k sits in bank rotation + k.
  function automatic logic [1:0] rotation_of(input logic [2:0] pattern,
                                             input logic [5:0] issue);
    logic [7:0] digits;
    digits = position(pattern, issue, 2'd0);
    return digits[7:6] + digits[5:4] + digits[3:2] + digits[1:0];
  endfunction

  function automatic logic [7:0] bank_address(input logic [2:0] pattern,
                                              input logic [5:0] issue,
                                              input logic [1:0] slot,
                                              input logic [1:0] rotation,
                                              input logic [1:0] bank);
    logic [5:0] word;
    word = 6'(position(pattern, issue, bank - rotation) >> 2);
    return {slot, word};
  endfunction

  // Twiddle exponent of lane 1 (k r 4^p with k = 1), negated for the
  // inverse so that TW[-e] gives conj(TW[e]).
  function automatic logic [7:0] exponent_of(input logic [2:0] pattern,
                                             input logic [5:0] issue);
    logic [1:0] high;
    logic [1:0] middle;
    logic [1:0] low;
    logic [7:0] exponent;
    high   = issue[5:4];
    middle = issue[3:2];
    low    = issue[1:0];
    case (pattern)
      3'd0:    exponent = {2'b00, issue};
      3'd1:    exponent = {2'b00, high, low, 2'b00};
      3'd2:    exponent = {2'b00, high, 4'b0000};
      3'd4:    exponent = {2'b00, high, low, middle};
      3'd5:    exponent = {2'b00, high, middle, 2'b00};
      3'd6:    exponent = {2'b00, high, 4'b0000};
      default: exponent = 8'd0;
    endcase
    return pattern[2] ? 8'd0 - exponent : exponent;
  endfunction

  // JOB STATE
  logic       busy_q;
  logic [3:0] pass_q;
  logic [5:0] issue_q;
  logic       train_q;
  logic [1:0] slot_q;
  logic       ctx_q;
  logic       buf_q;
  logic       copy_q;

  logic       issue_fire;
  logic       last_issue;
  logic [3:0] last_pass;
  logic [2:0] pattern;
  logic [1:0] rotation;

  assign last_pass  = train_q ? TRAIN_LAST : DATA_LAST;
  assign issue_fire = busy_q & rd_gnt;
  assign last_issue = (pass_q == last_pass) & (issue_q == 6'd63);
  assign pattern    = pattern_of(pass_q);
  assign rotation   = rotation_of(pattern, issue_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      pass_q  <= 4'd0;
      issue_q <= 6'd0;
      train_q <= 1'b0;
      slot_q  <= 2'd0;
      ctx_q   <= 1'b0;
      buf_q   <= 1'b0;
      copy_q  <= 1'b0;
    end else if (job_start) begin
      busy_q  <= 1'b1;
      pass_q  <= 4'd0;
      issue_q <= 6'd0;
      train_q <= job_train;
      slot_q  <= job_slot;
      ctx_q   <= job_ctx;
      buf_q   <= job_buf;
      copy_q  <= job_copy;
    end else if (issue_fire) begin
      issue_q <= issue_q + 6'd1;
      if (issue_q == 6'd63) begin
        if (last_issue)
          busy_q <= 1'b0;
        else
          pass_q <= pass_q + 4'd1;
      end
    end
  end

  assign busy     = busy_q;
  assign near_end = busy_q & (pass_q == last_pass) & (issue_q[5:4] == 2'd3);
  assign rd_req   = busy_q;
  assign rd_ibuf  = busy_q & (pass_q == 4'd0);
  assign rd_wgt   = busy_q & (pass_q == REFERENCE_PASS);

  // ISSUE ADDRESSES
  assign ib_addr_p0 = {ctx_q, buf_q, 1'b0, issue_q};
  assign ib_addr_p1 = {ctx_q, buf_q, 1'b1, issue_q};

  // Forward pass 3 varies d0, so the four coefficients share d3 d2 d1.
  // Weights and reference words are both stored by position.
  logic [5:0] coefficient_word;

  assign coefficient_word = {issue_q[3:2], issue_q[1:0], issue_q[5:4]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_rd_addr[bank] = bank_address(pattern, issue_q, slot_q, rotation, 2'(bank));
      wgt_rd_addr[bank]  = {train_q, train_q ? copy_q : ctx_q, 1'(bank), coefficient_word};
    end
  end

  // BUTTERFLY PIPELINE
  logic [WRITE_STAGE:1] stage_valid;
  logic [3:0]           stage_pass     [WRITE_STAGE:1];
  logic [5:0]           stage_issue    [WRITE_STAGE:1];
  logic [1:0]           stage_slot     [WRITE_STAGE:1];
  logic                 stage_train    [WRITE_STAGE:1];
  logic [1:0]           stage_rotation [WRITE_STAGE:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[WRITE_STAGE-1:1], issue_fire};
  end

  always_ff @(posedge clk) begin
    stage_pass[1]     <= pass_q;
    stage_issue[1]    <= issue_q;
    stage_slot[1]     <= slot_q;
    stage_train[1]    <= train_q;
    stage_rotation[1] <= rotation;
    for (int index = 2; index <= WRITE_STAGE; index++) begin
      stage_pass[index]     <= stage_pass[index-1];
      stage_issue[index]    <= stage_issue[index-1];
      stage_slot[index]     <= stage_slot[index-1];
      stage_train[index]    <= stage_train[index-1];
      stage_rotation[index] <= stage_rotation[index-1];
    end
  end

  // DATAPATH CLOCK
  // The twiddle exponent loads in stage 2 and the wide registers in stages
  // READ_STAGE to WRITE_STAGE-1, so the gate opens while one of these
  // stages holds a butterfly.
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = |stage_valid[WRITE_STAGE-1:2];

  fde_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  // OPERANDS
  logic             from_ibuf;
  logic             window;
  logic [3:0][31:0] operand;
  logic             inverse;

  assign from_ibuf = (stage_pass[READ_STAGE] == 4'd0);
  assign window    = stage_train[READ_STAGE] & (stage_pass[READ_STAGE] == WINDOW_PASS);
  assign inverse   = ~stage_pass[READ_STAGE][3] & stage_pass[READ_STAGE][2];

  // The window keeps positions below 32, which forward 0 holds only in
  // lane 0 of the first 32 issue slots.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (from_ibuf)
        operand[lane] = ib_rdata[lane];
      else
        operand[lane] = bank_rdata[stage_rotation[READ_STAGE] + 2'(lane)];
      if (window && (lane != 0 || stage_issue[READ_STAGE][5]))
        operand[lane] = '0;
    end
  end

  logic [3:0][17:0] sum_re;
  logic [3:0][17:0] sum_im;
  logic [3:0][18:0] sum_both;

  fde_butterfly u_butterfly (
    .clk      (datapath_clk),
    .inverse  (inverse),
    .operand  (operand),
    .sum_re   (sum_re),
    .sum_im   (sum_im),
    .sum_both (sum_both)
  );

  // TWIDDLES
  // Lane 0 always has exponent 0, so only lanes 1 to 3 look up the table.
  logic [7:0]       exponent;
  logic [3:1][7:0]  exponent_q;
  logic [3:1][31:0] twiddle;
  logic [3:1][31:0] twiddle_q;

  assign exponent = exponent_of(pattern_of(stage_pass[2]), stage_issue[2]);

  always_ff @(posedge datapath_clk) begin
    exponent_q[1] <= exponent;
    exponent_q[2] <= {exponent[6:0], 1'b0};
    exponent_q[3] <= exponent + {exponent[6:0], 1'b0};
  end

  for (genvar lane = 1; lane < 4; lane++) begin : g_twiddle
    fde_twiddle u_twiddle (
      .index (exponent_q[lane]),
      .tw_re (twiddle[lane][15:0]),
      .tw_im (twiddle[lane][31:16])
    );
  end

  // COEFFICIENTS
  logic [3:0][31:0]   weight_q;
  logic signed [15:0] coefficient_re [4];
  logic signed [15:0] coefficient_im [4];

  logic               use_weight_q;   // forward 3 of the first transform

  always_ff @(posedge datapath_clk) begin
    twiddle_q    <= twiddle;
    use_weight_q <= (stage_pass[READ_STAGE] == REFERENCE_PASS);
    for (int lane = 0; lane < 4; lane++)
      weight_q[lane] <= wgt_rdata[stage_rotation[READ_STAGE] + 2'(lane)];
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (use_weight_q)
        {coefficient_im[lane], coefficient_re[lane]} = weight_q[lane];
      else if (lane == 0)
        {coefficient_im[lane], coefficient_re[lane]} = ONE;
      else
        {coefficient_im[lane], coefficient_re[lane]} = twiddle_q[lane];
    end
  end

  logic signed [15:0] coefficient_re_q   [4];
  logic signed [16:0] coefficient_diff_q [4];
  logic signed [16:0] coefficient_sum_q  [4];

  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      coefficient_re_q[lane]   <= coefficient_re[lane];
      coefficient_diff_q[lane] <= 17'(coefficient_im[lane]) - 17'(coefficient_re[lane]);
      coefficient_sum_q[lane]  <= 17'(coefficient_im[lane]) + 17'(coefficient_re[lane]);
    end
  end

  // MULTIPLIERS
  logic [3:0][31:0] product;

  for (genvar lane = 0; lane < 4; lane++) begin : g_cmul
    fde_cmul u_cmul (
      .clk    (datapath_clk),
      .b_re   (sum_re[lane]),
      .b_im   (sum_im[lane]),
      .b_sum  (sum_both[lane]),
      .c_re   (coefficient_re_q[lane]),
      .c_diff (coefficient_diff_q[lane]),
      .c_sum  (coefficient_sum_q[lane]),
      .p_re   (product[lane][15:0]),
      .p_im   (product[lane][31:16])
    );
  end

  // WRITE BACK
  logic write_last;

  assign write_last  = (stage_pass[WRITE_STAGE] == (stage_train[WRITE_STAGE] ? TRAIN_LAST : DATA_LAST)) &
                       (stage_issue[WRITE_STAGE] == 6'd63);
  assign bank_wr_en  = stage_valid[WRITE_STAGE];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_wr_addr[bank] = bank_address(pattern_of(stage_pass[WRITE_STAGE]), stage_issue[WRITE_STAGE],
                                        stage_slot[WRITE_STAGE], stage_rotation[WRITE_STAGE], 2'(bank));
      bank_wr_data[bank] = product[2'(bank) - stage_rotation[WRITE_STAGE]];
    end
  end

  // Inverse pass 3 writes sample 192 + t from lane 3, so slots 32 to 63
  // carry the trailing UW.
  assign tap_valid = stage_valid[WRITE_STAGE] & ~stage_train[WRITE_STAGE] &
                     (stage_pass[WRITE_STAGE] == DATA_LAST) & stage_issue[WRITE_STAGE][5];
  assign tap_index = stage_issue[WRITE_STAGE][4:0];
  assign tap_data  = product[3];

  // JOB EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f0_done        <= 1'b0;
      ref_done       <= 1'b0;
      job_done       <= 1'b0;
      job_done_train <= 1'b0;
      job_done_slot  <= 2'd0;
    end else begin
      f0_done  <= issue_fire & (pass_q == 4'd0) & (issue_q == 6'd63);
      ref_done <= issue_fire & train_q & (pass_q == REFERENCE_PASS) & (issue_q == 6'd63);
      job_done <= stage_valid[WRITE_STAGE] & write_last;
      if (stage_valid[WRITE_STAGE] & write_last) begin
        job_done_train <= stage_train[WRITE_STAGE];
        job_done_slot  <= stage_slot[WRITE_STAGE];
      end
    end
  end

  // ASSERTIONS
  // A read of a word whose write is still in the pipeline would return the
  // value from before the previous pass. Input-buffer reads never touch
  // the banks.
  always @(posedge clk) begin
    if (issue_fire && !rd_ibuf) begin
      for (int index = 1; index <= WRITE_STAGE; index++) begin
        if (stage_valid[index]) begin
          for (int bank = 0; bank < 4; bank++) begin
            assert (bank_address(pattern_of(stage_pass[index]), stage_issue[index], stage_slot[index],
                                 stage_rotation[index], 2'(bank)) != bank_rd_addr[bank])
              else $error("fde_engine: bank %0d word %0h read with its write in flight", bank, bank_rd_addr[bank]);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (job_start)
      assert (!busy_q || (issue_fire && last_issue))
        else $error("fde_engine: job_start while the current job has slots left");
  end

endmodule
