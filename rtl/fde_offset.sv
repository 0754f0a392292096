// Offset estimator with UW correlators, NCO phase, rotator and training replay.
module fde_offset (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // samples at the lookup stage
  input  logic             sample_any,        // an accepted sample is in the lookup stage
  input  logic             sample_valid,      // it is kept for an open burst
  input  logic             sample_ctx,
  input  logic [11:0]      sample_i,
  input  logic [11:0]      sample_q,
  input  logic [7:0]       sample_pos,        // position in its block
  input  logic [1:0]       sample_block,      // 0 UW 0, 1 training, 2 first data block, 3 later
  input  logic             sample_buf,
  input  logic             sample_open,       // first sample of a new burst
  input  logic             sample_close,      // last sample of its burst
  input  logic [1:0]       ctx_end,           // the burst of the context closes or aborts
  input  logic [1:0]       switch_next,       // the next sample of the context is 256m + 64, m >= 2

  // to the burst tracker
  output logic [1:0]       estimate_ready,    // f_m waits for sample 256m + 64
  output logic             replay_busy,       // a training block waits for f_1 or is replayed
  output logic             train_done,        // pulse: the replay wrote its last sample
  output logic             train_ctx,
  output logic             block_done,        // pulse: the last sample of a data block was written
  output logic             idle,

  // input buffer
  output logic             ib_wr_en,
  output logic             ib_wr_sel,
  output logic [8:0]       ib_wr_addr,
  output logic [31:0]      ib_wr_data,
  output logic             ib_rd_en,
  output logic             ib_rd_sel,
  output logic [8:0]       ib_rd_addr,
  input  logic [1:0][31:0] ib_p1_rdata,
  input  logic             ib_hold
);

  localparam logic [1:0] BLOCK_UW0   = 2'd0;
  localparam logic [1:0] BLOCK_TRAIN = 2'd1;

  localparam logic [31:0] UW_I_BITS = 32'h6A1F3C95;
  localparam logic [31:0] UW_Q_BITS = 32'h33D258E7;

  localparam int ROT_LATENCY = 9;

  typedef struct packed {
    logic        raw;                       // training sample, written as it came
    logic        block_end;                 // last sample of a data block
    logic        train_end;                 // last word of the replay
    logic        sel;
    logic [8:0]  addr;
    logic [11:0] raw_i;
    logic [11:0] raw_q;
  } write_tag_t;

  // ESTIMATE CLASSES
  // UW 0 only gives theta_0, UW 1 gives f_1 and starts the replay, later
  // UWs give an f_m that waits for sample 256m + 64.
  localparam logic [1:0] CLASS_FIRST = 2'd0;
  localparam logic [1:0] CLASS_REPLAY = 2'd1;
  localparam logic [1:0] CLASS_NEXT = 2'd2;

  logic [1:0] generation_q;                 // per context, toggles at each new burst

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      generation_q <= '0;
    else if (sample_valid && sample_open)
      generation_q[sample_ctx] <= ~generation_q[sample_ctx];
  end

  // CORRELATOR TERMS
  // All four signed sums of the sample parts are formed, and the UW bits
  // pick one for each part, so the context lookup is not in series with an adder.
  logic               uw_i_bit;
  logic               uw_q_bit;
  logic signed [13:0] sum_plus;
  logic signed [13:0] sum_minus;
  logic signed [13:0] term_r;
  logic signed [13:0] term_i;
  logic               uw_sample;

  assign uw_i_bit = UW_I_BITS[sample_pos[4:0]];
  assign uw_q_bit = UW_Q_BITS[sample_pos[4:0]];
  assign sum_plus = 14'(signed'(sample_i)) + 14'(signed'(sample_q));
  assign sum_minus = 14'(signed'(sample_i)) - 14'(signed'(sample_q));
  assign uw_sample = sample_valid && (sample_pos[7:5] == 3'b111);

  always_comb begin
    case ({uw_i_bit, uw_q_bit})
      2'b00: begin
        term_r = sum_plus;
        term_i = -sum_minus;
      end
      2'b01: begin
        term_r = sum_minus;
        term_i = sum_plus;
      end
      2'b10: begin
        term_r = -sum_minus;
        term_i = -sum_plus;
      end
      default: begin
        term_r = -sum_plus;
        term_i = sum_minus;
      end
    endcase
  end

  logic               term_valid_q;
  logic               term_ctx_q;
  logic               term_start_q;         // UW symbol 0
  logic               term_final_q;         // UW symbol 31 of a burst that goes on
  logic [1:0]         term_class_q;
  logic               term_generation_q;
  logic signed [13:0] term_r_q;
  logic signed [13:0] term_i_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      term_valid_q <= 1'b0;
    else
      term_valid_q <= uw_sample;
  end

  always_ff @(posedge clk) begin
    if (uw_sample) begin
      term_ctx_q <= sample_ctx;
      term_start_q <= (sample_pos[4:0] == 5'd0);
      term_final_q <= (sample_pos[4:0] == 5'd31) && !sample_close;
      term_class_q <= (sample_block == BLOCK_UW0) ? CLASS_FIRST :
                      (sample_block == BLOCK_TRAIN) ? CLASS_REPLAY : CLASS_NEXT;
      term_generation_q <= sample_open ? ~generation_q[sample_ctx] : generation_q[sample_ctx];
      term_r_q <= term_r;
      term_i_q <= term_i;
    end
  end

  // CORRELATORS
  logic signed [18:0] acc_r_q [2];
  logic signed [18:0] acc_i_q [2];

  always_ff @(posedge clk) begin
    if (term_valid_q) begin
      if (term_start_q) begin
        acc_r_q[term_ctx_q] <= 19'(term_r_q);
        acc_i_q[term_ctx_q] <= 19'(term_i_q);
      end else begin
        acc_r_q[term_ctx_q] <= acc_r_q[term_ctx_q] + 19'(term_r_q);
        acc_i_q[term_ctx_q] <= acc_i_q[term_ctx_q] + 19'(term_i_q);
      end
    end
  end

  // ANGLE REQUESTS
  logic [1:0] pending_q;
  logic [1:0] pending_class_q [2];
  logic [1:0] pending_generation_q;
  logic       vec_start;
  logic       vec_ctx;
  logic       vec_busy;
  logic       vec_done;
  logic [15:0] vec_angle;
  logic       last_served_q;
  logic       op_ctx_q;
  logic [1:0] op_class_q;
  logic       op_generation_q;

  // Both contexts can finish a UW within a few cycles. The one not served
  // last goes first when both wait.
  assign vec_start = !vec_busy && (pending_q != 2'b00);
  assign vec_ctx = (pending_q == 2'b11) ? ~last_served_q : pending_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      pending_generation_q <= '0;
      pending_class_q[0] <= '0;
      pending_class_q[1] <= '0;
      last_served_q <= 1'b0;
      op_ctx_q <= 1'b0;
      op_class_q <= '0;
      op_generation_q <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (vec_start && vec_ctx == c[0])
          pending_q[c] <= 1'b0;
        if (term_valid_q && term_final_q && term_ctx_q == c[0]) begin
          pending_q[c] <= 1'b1;
          pending_class_q[c] <= term_class_q;
          pending_generation_q[c] <= term_generation_q;
        end
        if (ctx_end[c])
          pending_q[c] <= 1'b0;
      end
      if (vec_start) begin
        last_served_q <= vec_ctx;
        op_ctx_q <= vec_ctx;
        op_class_q <= pending_class_q[vec_ctx];
        op_generation_q <= pending_generation_q[vec_ctx];
      end
    end
  end

  fde_cordic_vec u_vec (
    .clk   (clk),
    .rst_n (rst_n),
    .start (vec_start),
    .in_x  (22'(acc_r_q[vec_ctx])),
    .in_y  (22'(acc_i_q[vec_ctx])),
    .busy  (vec_busy),
    .done  (vec_done),
    .angle (vec_angle)
  );

  // ESTIMATES
  logic               result_live;
  logic signed [15:0] theta_q [2];
  logic signed [15:0] step_now_q [2];       // f in use
  logic signed [15:0] step_next_q [2];      // f_m waiting for its sample
  logic [1:0]         estimate_ready_q;
  logic               replay_init_q;        // f_1 is in step_now_q of the replay context
  logic               switch_taken [2];

  assign result_live = vec_done && (op_generation_q == generation_q[op_ctx_q]);

  always_ff @(posedge clk) begin
    if (result_live) begin
      theta_q[op_ctx_q] <= vec_angle;
      if (op_class_q == CLASS_REPLAY)
        step_now_q[op_ctx_q] <= vec_angle - theta_q[op_ctx_q];
      if (op_class_q == CLASS_NEXT)
        step_next_q[op_ctx_q] <= vec_angle - theta_q[op_ctx_q];
    end
    for (int c = 0; c < 2; c++) begin
      if (switch_taken[c])
        step_now_q[c] <= step_next_q[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_ready_q <= '0;
      replay_init_q <= 1'b0;
    end else begin
      replay_init_q <= result_live && (op_class_q == CLASS_REPLAY);
      for (int c = 0; c < 2; c++) begin
        if (switch_taken[c] || (sample_valid && sample_open && sample_ctx == c[0]))
          estimate_ready_q[c] <= 1'b0;
        else if (result_live && op_class_q == CLASS_NEXT && op_ctx_q == c[0])
          estimate_ready_q[c] <= 1'b1;
      end
    end
  end

  assign estimate_ready = estimate_ready_q;

  // REPLAY CONTROL
  logic       replay_wait_q;                // sample 287 kept, replay not finished
  logic       replay_ctx_q;
  logic       replay_reading_q;
  logic [7:0] read_index_q;
  logic [2:0] read_valid_q;
  logic [2:0] read_sel_q;
  logic [7:0] arrive_index_q;
  logic       replay_arrive;
  logic       train_end_sample;
  logic [3:0] inflight_q;
  logic       rot_in_valid;
  logic       rot_out_valid;

  assign train_end_sample = sample_valid && (sample_block == BLOCK_TRAIN) && (sample_pos == 8'd255);
  assign replay_arrive = read_valid_q[2];

  // The replay reads only once the rotator is empty, so a raw write of
  // the training block can never meet its own read.
  assign ib_rd_en = replay_reading_q && !ib_hold && (inflight_q == 4'd0 || read_index_q != 8'd0);
  assign ib_rd_sel = read_index_q[7];
  assign ib_rd_addr = {replay_ctx_q, 1'b0, read_index_q[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_wait_q <= 1'b0;
      replay_ctx_q <= 1'b0;
      replay_reading_q <= 1'b0;
      read_index_q <= '0;
      read_valid_q <= '0;
      read_sel_q <= '0;
      arrive_index_q <= '0;
    end else begin
      if (train_end_sample) begin
        replay_wait_q <= 1'b1;
        replay_ctx_q <= sample_ctx;
      end else if (train_done) begin
        replay_wait_q <= 1'b0;
      end

      if (replay_init_q) begin
        replay_reading_q <= 1'b1;
        read_index_q <= '0;
        arrive_index_q <= '0;
      end else begin
        if (ib_rd_en) begin
          read_index_q <= read_index_q + 8'd1;
          if (read_index_q == 8'd255)
            replay_reading_q <= 1'b0;
        end
        if (replay_arrive)
          arrive_index_q <= arrive_index_q + 8'd1;
      end

      read_valid_q <= {read_valid_q[1:0], ib_rd_en};
      read_sel_q <= {read_sel_q[1:0], ib_rd_sel};
    end
  end

  assign replay_busy = replay_wait_q;

  // NCO PHASE
  // The phase is kept as its low byte and the negated upper 16 bits, which
  // is the rotation angle itself: -(phi >> 8) grows by ~(f >> 8) plus the
  // inverted carry out of the low byte.
  logic [7:0]  phase_low_q [2];
  logic [15:0] angle_q [2];

  for (genvar c = 0; c < 2; c++) begin : g_phase
    logic signed [15:0] step;
    logic [8:0]         low_sum;
    logic [15:0]        angle_next;
    logic               sample_step;
    logic               replay_step;

    assign switch_taken[c] = sample_valid && !sample_open && sample_ctx == 1'(c) && switch_next[c];
    assign step = switch_next[c] ? step_next_q[c] : step_now_q[c];
    assign low_sum = {1'b0, phase_low_q[c]} + {1'b0, step[7:0]};
    assign angle_next = angle_q[c] + ~{{8{step[15]}}, step[15:8]} + {15'd0, ~low_sum[8]};
    assign sample_step = sample_valid && sample_ctx == 1'(c) && sample_block[1];
    assign replay_step = replay_arrive && replay_ctx_q == 1'(c);

    always_ff @(posedge clk) begin
      if (replay_init_q && replay_ctx_q == 1'(c)) begin
        phase_low_q[c] <= {step_now_q[c][2:0], 5'd0};
        angle_q[c] <= -{{3{step_now_q[c][15]}}, step_now_q[c][15:3]};
      end else if (sample_step || replay_step) begin
        phase_low_q[c] <= low_sum[7:0];
        angle_q[c] <= angle_next;
      end
    end
  end

  // ROTATOR
  // Raw training samples bypass the rotation, but travel in its tag so that
  // every input buffer write leaves at the same distance from its sample.
  logic [15:0] rot_x;
  logic [15:0] rot_y;
  logic [15:0] rot_angle;
  write_tag_t  rot_tag;
  logic [15:0] rot_out_x;
  logic [15:0] rot_out_y;
  write_tag_t  rot_out_tag;
  logic [31:0] replay_word;

  assign replay_word = ib_p1_rdata[read_sel_q[2]];
  assign rot_in_valid = replay_arrive || (sample_valid && sample_block != BLOCK_UW0);

  always_comb begin
    if (replay_arrive) begin
      rot_x = replay_word[15:0];
      rot_y = replay_word[31:16];
      rot_angle = angle_q[replay_ctx_q];
      rot_tag.raw = 1'b0;
      rot_tag.block_end = 1'b0;
      rot_tag.train_end = (arrive_index_q == 8'd255);
      rot_tag.sel = arrive_index_q[7];
      rot_tag.addr = {replay_ctx_q, 1'b0, arrive_index_q[6:0]};
      rot_tag.raw_i = '0;
      rot_tag.raw_q = '0;
    end else begin
      rot_x = {sample_i[11], sample_i[11], sample_i, 2'b00};
      rot_y = {sample_q[11], sample_q[11], sample_q, 2'b00};
      rot_angle = angle_q[sample_ctx];
      rot_tag.raw = (sample_block == BLOCK_TRAIN);
      rot_tag.block_end = (sample_pos == 8'd255) && sample_block[1];
      rot_tag.train_end = 1'b0;
      rot_tag.sel = sample_pos[7];
      rot_tag.addr = {sample_ctx, sample_buf, sample_pos[6:0]};
      rot_tag.raw_i = sample_i;
      rot_tag.raw_q = sample_q;
    end
  end

  logic rot_clock;

  fde_clock_gate u_rot_gate (
    .clk       (clk),
    .enable    (sample_any || replay_arrive || inflight_q != 4'd0),
    .test_mode (test_mode),
    .gated_clk (rot_clock)
  );

  fde_cordic_rot #(.TAG_WIDTH($bits(write_tag_t))) u_rot (
    .clk       (rot_clock),
    .rst_n     (rst_n),
    .in_valid  (rot_in_valid),
    .in_x      (rot_x),
    .in_y      (rot_y),
    .in_angle  (rot_angle),
    .in_tag    (rot_tag),
    .out_valid (rot_out_valid),
    .out_x     (rot_out_x),
    .out_y     (rot_out_y),
    .out_tag   (rot_out_tag)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      inflight_q <= '0;
    else
      inflight_q <= inflight_q + {3'd0, rot_in_valid} - {3'd0, rot_out_valid};
  end

  // INPUT BUFFER WRITES
  logic [11:0] out_raw_i;
  logic [11:0] out_raw_q;

  assign out_raw_i = rot_out_tag.raw_i;
  assign out_raw_q = rot_out_tag.raw_q;

  assign ib_wr_en = rot_out_valid;
  assign ib_wr_sel = rot_out_tag.sel;
  assign ib_wr_addr = rot_out_tag.addr;
  assign ib_wr_data = rot_out_tag.raw ? {out_raw_q[11], out_raw_q[11], out_raw_q, 2'b00,
                                         out_raw_i[11], out_raw_i[11], out_raw_i, 2'b00}
                                      : {rot_out_y, rot_out_x};

  assign block_done = rot_out_valid && rot_out_tag.block_end;
  assign train_done = rot_out_valid && rot_out_tag.train_end;
  assign train_ctx = replay_ctx_q;

  assign idle = !ib_rd_en && (read_valid_q == 3'b000) && !sample_any && (inflight_q == 4'd0);

  // CHECKS
  // The checks wait for the first edge after reset, so that a four-state
  // simulation does not judge the unreset pipeline.
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checks_on <= 1'b0;
    else
      checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on) begin
      assert (!(replay_arrive && sample_valid && sample_block != BLOCK_UW0))
        else $error("replay data and a stored sample meet at the rotator");
      assert (!(train_end_sample && replay_wait_q))
        else $error("second training block before the replay ended");
      assert (!(ib_rd_en && ib_wr_en && ib_rd_sel == ib_wr_sel && ib_rd_addr == ib_wr_addr))
        else $error("input buffer read and write of one word in one cycle");
      assert (inflight_q <= 4'(ROT_LATENCY))
        else $error("rotator count out of range");
    end
  end

endmodule
