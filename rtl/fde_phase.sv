// Phase tracker: removes each block's residual phase and sends its soft symbols east.
module fde_phase (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             tap_valid,
  input  logic [4:0]       tap_index,
  input  logic [31:0]      tap_data,
  input  logic             start,
  input  logic [1:0]       start_slot,
  input  logic             start_ctx,
  input  logic             start_first,
  input  logic             start_last,
  input  logic [3:0]       start_carrier,
  input  logic [7:0]       start_tag,
  output logic             rd_req,
  output logic [7:0]       rd_addr,
  input  logic             rd_gnt,
  input  logic [3:0][31:0] bank_rdata,
  output logic             slot_release,
  output logic [1:0]       release_slot,
  output logic             block_sent,
  output logic             e_valid,
  input  logic             e_ready,
  output logic [7:0]       e_i,
  output logic [7:0]       e_q,
  output logic [3:0]       e_carrier,
  output logic [7:0]       e_tag,
  output logic             e_first,
  output logic             e_last
);

  localparam logic [31:0] UW_I_BITS = 32'h6A1F3C95;
  localparam logic [31:0] UW_Q_BITS = 32'h33D258E7;
  localparam int QUEUE_DEPTH = 4;       // three blocks in slots and one leaving
  localparam int FIFO_DEPTH = 12;       // symbols between the rotator and the port

  // TRAILING UW CORRELATION
  // Each sum stays inside 22 bits: a term reaches 65536 only where the UW
  // symbol is -1, and the UW has fewer than 64 such parts, so the clamp of
  // the specification never acts on these sums.
  logic               tap_valid_q;
  logic [4:0]         tap_index_q;
  logic signed [15:0] tap_re_q;
  logic signed [15:0] tap_im_q;
  logic signed [21:0] corr_re_q;
  logic signed [21:0] corr_im_q;
  logic signed [21:0] term_re;
  logic signed [21:0] term_im;
  logic signed [21:0] tap_re_wide;
  logic signed [21:0] tap_im_wide;
  logic               uw_i_negative;
  logic               uw_q_negative;
  logic [1:0]         start_delay_q;
  logic               vec_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap_valid_q <= 1'b0;
    else
      tap_valid_q <= tap_valid;
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      tap_index_q <= tap_index;
      tap_re_q <= tap_data[15:0];
      tap_im_q <= tap_data[31:16];
    end
  end

  assign uw_i_negative = UW_I_BITS[tap_index_q];
  assign uw_q_negative = UW_Q_BITS[tap_index_q];
  assign tap_re_wide = 22'(tap_re_q);
  assign tap_im_wide = 22'(tap_im_q);
  assign term_re = (uw_i_negative ? -tap_re_wide : tap_re_wide) + (uw_q_negative ? -tap_im_wide : tap_im_wide);
  assign term_im = (uw_i_negative ? -tap_im_wide : tap_im_wide) - (uw_q_negative ? -tap_re_wide : tap_re_wide);

  // The last tap of a job can arrive with its start pulse, so the angle
  // starts two cycles later, once that tap is in the sums.
  assign vec_start = start_delay_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_re_q <= 22'sd0;
      corr_im_q <= 22'sd0;
      start_delay_q <= 2'd0;
    end else begin
      start_delay_q <= {start_delay_q[0], start};
      if (vec_start) begin
        corr_re_q <= 22'sd0;
        corr_im_q <= 22'sd0;
      end else if (tap_valid_q) begin
        corr_re_q <= corr_re_q + term_re;
        corr_im_q <= corr_im_q + term_im;
      end
    end
  end

  // UW ANGLE
  logic        vec_busy;
  logic        vec_done;
  logic [15:0] vec_angle;

  fde_cordic_vec u_vec (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (vec_start),
    .in_x   (corr_re_q),
    .in_y   (corr_im_q),
    .busy   (vec_busy),
    .done   (vec_done),
    .angle  (vec_angle)
  );

  // BLOCK QUEUE
  // A block enters at its start pulse and is ready to drain once its angle
  // is known. Its entry is freed when its last symbol leaves the FIFO.
  logic [1:0]  entry_slot     [QUEUE_DEPTH];
  logic        entry_first    [QUEUE_DEPTH];
  logic        entry_last     [QUEUE_DEPTH];
  logic [3:0]  entry_carrier  [QUEUE_DEPTH];
  logic [7:0]  entry_tag      [QUEUE_DEPTH];
  logic [15:0] entry_previous [QUEUE_DEPTH];   // theta_prev
  logic [15:0] entry_delta    [QUEUE_DEPTH];
  logic [2:0]  push_ptr_q;
  logic [2:0]  drain_ptr_q;
  logic [2:0]  out_ptr_q;
  logic        pending_q;
  logic        pending_ctx_q;
  logic        pending_first_q;
  logic [15:0] theta_last_q [2];             // per context
  logic [15:0] theta_previous;
  logic [1:0]  push_entry;

  assign push_entry = push_ptr_q[1:0];
  assign theta_previous = pending_first_q ? 16'd0 : theta_last_q[pending_ctx_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_ptr_q <= 3'd0;
      pending_q <= 1'b0;
      pending_ctx_q <= 1'b0;
      pending_first_q <= 1'b0;
      theta_last_q[0] <= 16'd0;
      theta_last_q[1] <= 16'd0;
    end else begin
      if (start) begin
        pending_q <= 1'b1;
        pending_ctx_q <= start_ctx;
        pending_first_q <= start_first;
      end
      if (vec_done && pending_q) begin
        pending_q <= 1'b0;
        push_ptr_q <= push_ptr_q + 3'd1;
        theta_last_q[pending_ctx_q] <= vec_angle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry_slot[push_entry] <= start_slot;
      entry_first[push_entry] <= start_first;
      entry_last[push_entry] <= start_last;
      entry_carrier[push_entry] <= start_carrier;
      entry_tag[push_entry] <= start_tag;
    end
    if (vec_done && pending_q) begin
      entry_previous[push_entry] <= theta_previous;
      entry_delta[push_entry] <= vec_angle - theta_previous;
    end
  end

  // DRAIN READS
  // Positions 4a to 4a+3 are at address {slot, a} of all four banks, and
  // position 4a+k sits in bank (digit sum of a + k) mod 4. A read is issued
  // only when the FIFO has room for its four symbols, and at most every
  // four cycles, so that it lands as the previous group is used up.
  logic [1:0]  drain_entry;
  logic        drain_valid;
  logic [5:0]  read_index_q;
  logic [1:0]  gap_q;
  logic [4:0]  reserved_q;               // FIFO places taken by issued reads
  logic        issue;
  logic        fifo_pop;
  logic [1:0]  read_rotation;
  logic [2:0]  landing_q;
  logic [1:0]  landing_rotation_q [3];
  logic [1:0]  landing_entry_q    [3];
  logic [2:0]  landing_first_q;
  logic        release_q;
  logic [1:0]  release_slot_q;

  assign drain_entry = drain_ptr_q[1:0];
  assign drain_valid = drain_ptr_q != push_ptr_q;
  assign rd_req = drain_valid && gap_q == 2'd0 && reserved_q <= 5'(FIFO_DEPTH - 4);
  assign rd_addr = {entry_slot[drain_entry], read_index_q};
  assign issue = rd_req && rd_gnt;
  assign read_rotation = read_index_q[5:4] + read_index_q[3:2] + read_index_q[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_ptr_q <= 3'd0;
      read_index_q <= 6'd0;
      gap_q <= 2'd0;
      reserved_q <= 5'd0;
      landing_q <= 3'd0;
      landing_first_q <= 3'd0;
      release_q <= 1'b0;
      release_slot_q <= 2'd0;
    end else begin
      if (issue) begin
        read_index_q <= read_index_q + 6'd1;
        gap_q <= 2'd3;
        if (read_index_q == 6'd55) begin
          read_index_q <= 6'd0;
          drain_ptr_q <= drain_ptr_q + 3'd1;
        end
      end else if (gap_q != 2'd0) begin
        gap_q <= gap_q - 2'd1;
      end
      reserved_q <= reserved_q + (issue ? 5'd4 : 5'd0) - (fifo_pop ? 5'd1 : 5'd0);

      release_q <= issue && read_index_q == 6'd55;
      if (issue && read_index_q == 6'd55)
        release_slot_q <= entry_slot[drain_entry];

      landing_q <= {landing_q[1:0], issue};
      landing_first_q <= {landing_first_q[1:0], issue && read_index_q == 6'd0};
    end
  end

  always_ff @(posedge clk) begin
    landing_rotation_q[0] <= read_rotation;
    landing_entry_q[0] <= drain_entry;
    for (int age = 1; age < 3; age++) begin
      landing_rotation_q[age] <= landing_rotation_q[age-1];
      landing_entry_q[age] <= landing_entry_q[age-1];
    end
  end

  assign slot_release = release_q;
  assign release_slot = release_slot_q;

  // GROUP AND PHASE
  // The rotation angle -psi_i is kept as 255 - (256 theta_prev + delta (i + 16)
  // + 128), whose bits 23:8 equal -psi_i mod 2^16, so that it steps by -delta
  // and feeds the rotator straight from a register.
  logic [3:0][31:0] group_q;
  logic [1:0]       group_entry_q;
  logic [1:0]       select_q;            // bank of the next symbol
  logic             feed_valid_q;
  logic [1:0]       feed_count_q;
  logic [23:0]      angle_q;
  logic [23:0]      angle_start;
  logic [23:0]      delta_wide;
  logic [1:0]       landing_entry;

  assign landing_entry = landing_entry_q[2];
  assign angle_start = {-entry_previous[landing_entry], 8'h7f}
                       - {{4{entry_delta[landing_entry][15]}}, entry_delta[landing_entry], 4'd0};
  assign delta_wide = 24'(signed'(entry_delta[group_entry_q]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid_q <= 1'b0;
      feed_count_q <= 2'd0;
    end else begin
      if (landing_q[2]) begin
        feed_valid_q <= 1'b1;
        feed_count_q <= 2'd0;
      end else if (feed_valid_q) begin
        feed_count_q <= feed_count_q + 2'd1;
        if (feed_count_q == 2'd3)
          feed_valid_q <= 1'b0;
      end
    end
  end

  // The group register is clocked only when a read lands, and the FIFO only
  // when a symbol leaves the rotator.
  logic group_clk;
  logic fifo_clk;

  fde_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (landing_q[2]),
    .test_mode (test_mode),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_q <= bank_rdata;
  end

  always_ff @(posedge clk) begin
    if (landing_q[2]) begin
      group_entry_q <= landing_entry;
      select_q <= landing_rotation_q[2];
    end else if (feed_valid_q) begin
      select_q <= select_q + 2'd1;
    end

    if (landing_q[2] && landing_first_q[2])
      angle_q <= angle_start;
    else if (feed_valid_q)
      angle_q <= angle_q - delta_wide;
  end

  // ROTATION
  logic        rot_valid;
  logic [15:0] rot_x;
  logic [15:0] rot_y;
  logic        rot_tag_unused;

  fde_cordic_rot #(.TAG_WIDTH(1)) u_rot (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (feed_valid_q),
    .in_x      (group_q[select_q][15:0]),
    .in_y      (group_q[select_q][31:16]),
    .in_angle  (angle_q[23:8]),
    .in_tag    (1'b0),
    .out_valid (rot_valid),
    .out_x     (rot_x),
    .out_y     (rot_y),
    .out_tag   (rot_tag_unused)
  );

  // SOFT SYMBOLS
  function automatic logic [7:0] soft_symbol(input logic [15:0] value);
    logic signed [11:0] rounded;
    rounded = 12'((17'(signed'(value)) + 17'sd16) >>> 5);
    if (rounded > 12'sd127)
      soft_symbol = 8'h7f;
    else if (rounded < -12'sd128)
      soft_symbol = 8'h80;
    else
      soft_symbol = rounded[7:0];
  endfunction

  // SYMBOL FIFO
  logic [15:0] fifo_q [FIFO_DEPTH];
  logic [3:0]  fifo_write_q;
  logic [3:0]  fifo_read_q;
  logic [4:0]  fifo_count_q;
  logic        fifo_empty;

  assign fifo_empty = fifo_count_q == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q <= 4'd0;
      fifo_read_q <= 4'd0;
      fifo_count_q <= 5'd0;
    end else begin
      if (rot_valid)
        fifo_write_q <= fifo_write_q == 4'(FIFO_DEPTH - 1) ? 4'd0 : fifo_write_q + 4'd1;
      if (fifo_pop)
        fifo_read_q <= fifo_read_q == 4'(FIFO_DEPTH - 1) ? 4'd0 : fifo_read_q + 4'd1;
      fifo_count_q <= fifo_count_q + (rot_valid ? 5'd1 : 5'd0) - (fifo_pop ? 5'd1 : 5'd0);
    end
  end

  fde_clock_gate u_fifo_gate (
    .clk       (clk),
    .enable    (rot_valid),
    .test_mode (test_mode),
    .gated_clk (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_q[fifo_write_q] <= {soft_symbol(rot_y), soft_symbol(rot_x)};
  end

  // EAST PORT
  // e_ready reaches only load enables: the output register takes the skid
  // register or the FIFO head, and the skid register takes the FIFO head
  // when the output register is full and not taken.
  localparam int PAYLOAD = 8 + 8 + 4 + 8 + 3;
  localparam int FLAGS = 3;             // block end, last, first

  logic [1:0]         out_entry;
  logic [7:0]         out_count_q;        // symbol index within the block
  logic               out_end;
  logic [PAYLOAD-1:0] head_payload;
  logic [PAYLOAD-1:0] skid_q;
  logic               skid_valid_q;
  logic [PAYLOAD-1:0] port_q;
  logic               port_valid_q;
  logic               port_load;
  logic               block_sent_q;
  logic [FLAGS-1:0]   port_flags_q;

  assign out_entry = out_ptr_q[1:0];
  assign out_end = out_count_q == 8'd223;
  assign fifo_pop = !fifo_empty && !skid_valid_q;
  assign head_payload = {out_end,
                         entry_last[out_entry] && out_end,
                         entry_first[out_entry] && out_count_q == 8'd0,
                         entry_tag[out_entry],
                         entry_carrier[out_entry],
                         fifo_q[fifo_read_q]};
  assign port_load = !port_valid_q || e_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ptr_q <= 3'd0;
      out_count_q <= 8'd0;
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      block_sent_q <= 1'b0;
    end else begin
      if (fifo_pop) begin
        out_count_q <= out_end ? 8'd0 : out_count_q + 8'd1;
        if (out_end)
          out_ptr_q <= out_ptr_q + 3'd1;
      end

      if (port_load)
        port_valid_q <= skid_valid_q || fifo_pop;
      if (skid_valid_q)
        skid_valid_q <= !port_load;
      else
        skid_valid_q <= fifo_pop && !port_load;

      if (e_ready)
        block_sent_q <= port_valid_q && port_flags_q[FLAGS-1];
      else
        block_sent_q <= 1'b0;
    end
  end

  // The flag bits are reset so that e_first and e_last are known from reset,
  // like e_valid; the symbol, tag and carrier bits are not.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_flags_q <= '0;
    else if (port_load)
      port_flags_q <= skid_valid_q ? skid_q[PAYLOAD-1 -: FLAGS] : fifo_pop ? head_payload[PAYLOAD-1 -: FLAGS] : '0;
  end

  always_ff @(posedge clk) begin
    if (port_load)
      port_q <= skid_valid_q ? skid_q : head_payload;
    if (!skid_valid_q && !port_load)
      skid_q <= head_payload;
  end

  assign e_valid = port_valid_q;
  assign {e_last, e_first} = port_flags_q[FLAGS-2:0];
  assign {e_tag, e_carrier, e_q, e_i} = port_q[PAYLOAD-FLAGS-1:0];
  assign block_sent = block_sent_q;

  // CHECKS
  always @(posedge clk) begin
    assert (!(start && pending_q));
    assert (!(vec_start && vec_busy));
    assert (!(start && 3'(push_ptr_q - out_ptr_q) >= 3'(QUEUE_DEPTH)));
    assert (!(rot_valid && !fifo_pop && fifo_count_q == 5'(FIFO_DEPTH)));
  end

endmodule
