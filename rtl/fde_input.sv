// West port with burst and context tracking in front of the offset estimator.
module fde_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // west port
  input  logic             w_valid,
  input  logic             w_first,
  input  logic             w_last,
  input  logic [11:0]      w_i,
  input  logic [11:0]      w_q,
  input  logic [3:0]       w_carrier,
  input  logic [7:0]       w_tag,
  output logic             w_ready,

  input  logic             cfg_enable,
  input  logic             cfg_ref_active,

  // input buffer while the front end owns it
  output logic             ib_wr_en,
  output logic             ib_wr_sel,
  output logic [8:0]       ib_wr_addr,
  output logic [31:0]      ib_wr_data,
  output logic             ib_rd_en,
  output logic             ib_rd_sel,
  output logic [8:0]       ib_rd_addr,
  input  logic [1:0][31:0] ib_p1_rdata,
  input  logic             ib_hold,
  output logic             ib_idle,

  // buffers and jobs
  input  logic             buf_release,
  input  logic             rel_ctx,
  input  logic             rel_buf,
  input  logic [1:0]       last_ok,
  output logic             last_taken,
  output logic             last_taken_ctx,
  output logic             blk_valid,
  output logic             blk_train,
  output logic             blk_ctx,
  output logic             blk_buf,
  output logic             blk_copy,
  output logic [3:0]       blk_carrier,
  output logic [7:0]       blk_tag,
  output logic             blk_first,
  output logic             blk_last,
  output logic             burst_start,
  output logic             burst_ctx,
  output logic             burst_copy,
  output logic             burst_dead,       // the burst ended on its first sample
  output logic             burst_abort,
  output logic             abort_pre_train,
  output logic [1:0]       ctx_open,
  output logic             evt_overflow,
  output logic             evt_stray,
  output logic             evt_malformed
);

  localparam logic [1:0] BLOCK_UW0   = 2'd0;
  localparam logic [1:0] BLOCK_FIRST = 2'd2;
  localparam logic [1:0] BLOCK_LATER = 2'd3;

  // INPUT REGISTERS
  logic        w_ready_q;
  logic        in_valid_q;
  logic        in_ready_q;                  // w_ready in the cycle of the sample
  logic        in_first_q;
  logic        in_last_q;
  logic [3:0]  in_carrier_q;
  logic [7:0]  in_tag_q;
  logic [11:0] in_i_q;
  logic [11:0] in_q_q;
  logic        in_copy_q;
  logic        take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= w_valid;
      in_ready_q <= w_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_first_q <= w_first;
    in_last_q <= w_last;
    in_carrier_q <= w_carrier;
    in_tag_q <= w_tag;
    in_i_q <= w_i;
    in_q_q <= w_q;
    in_copy_q <= cfg_ref_active;
  end

  assign take = in_valid_q && in_ready_q;

  // CONTEXT STATE
  logic       open_q [2];
  logic [3:0] carrier_q [2];
  logic [7:0] tag_q [2];
  logic       copy_q [2];
  logic [7:0] pos_q [2];                    // position of the next sample in its block
  logic [1:0] block_q [2];
  logic       buf_q [2];                    // block buffer of the next sample
  logic       trained_q [2];                // training block handed over
  logic [1:0] full_q [2];                   // block buffer holds a block not yet read

  // LOOKUP
  logic [1:0] match;
  logic [1:0] free;
  logic       hit;
  logic       hit_ctx;
  logic       new_ctx;
  logic [7:0] current_pos;
  logic [1:0] current_block;
  logic       data_end;
  logic       start_new;
  logic       dead;
  logic       overflow;
  logic       stray;
  logic       abort_old;
  logic       keep_old;
  logic       close_old;
  logic [1:0] ctx_end;

  for (genvar c = 0; c < 2; c++) begin : g_match
    assign match[c] = open_q[c] && (carrier_q[c] == in_carrier_q);
    assign free[c] = !open_q[c] || match[c];
  end

  assign hit = match[0] || match[1];
  assign hit_ctx = match[1];
  // A first sample on an open carrier reopens the context that its abort frees.
  assign new_ctx = hit ? hit_ctx : !free[0];
  assign current_pos = pos_q[hit_ctx];
  assign current_block = block_q[hit_ctx];
  assign data_end = (current_pos == 8'd255) && current_block[1];

  assign start_new = take && in_first_q && (free != 2'b00);
  assign dead = start_new && in_last_q;
  assign overflow = take && in_first_q && (free == 2'b00);
  assign stray = take && !in_first_q && !hit;
  assign abort_old = take && hit && (in_first_q || (in_last_q && !data_end));
  assign keep_old = take && hit && !in_first_q && !(in_last_q && !data_end);
  assign close_old = keep_old && in_last_q;

  for (genvar c = 0; c < 2; c++) begin : g_end
    assign ctx_end[c] = (abort_old || close_old) && (hit_ctx == 1'(c));
  end

  // STATE UPDATE
  logic [1:0] opens;
  logic [1:0] advances;
  logic [1:0] train_done_ctx;
  logic       train_done;
  logic       train_ctx;

  for (genvar c = 0; c < 2; c++) begin : g_context
    assign opens[c] = start_new && !dead && (new_ctx == 1'(c));
    assign advances[c] = keep_old && (hit_ctx == 1'(c));
    assign train_done_ctx[c] = train_done && (train_ctx == 1'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open_q[c] <= 1'b0;
        carrier_q[c] <= '0;
        tag_q[c] <= '0;
        copy_q[c] <= 1'b0;
        pos_q[c] <= '0;
        block_q[c] <= BLOCK_UW0;
        buf_q[c] <= 1'b0;
        trained_q[c] <= 1'b0;
      end else begin
        if (opens[c]) begin
          open_q[c] <= 1'b1;
          carrier_q[c] <= in_carrier_q;
          tag_q[c] <= in_tag_q;
          copy_q[c] <= in_copy_q;
          pos_q[c] <= 8'd225;
          block_q[c] <= BLOCK_UW0;
          buf_q[c] <= 1'b1;
          trained_q[c] <= 1'b0;
        end else begin
          if (ctx_end[c])
            open_q[c] <= 1'b0;
          if (advances[c]) begin
            pos_q[c] <= pos_q[c] + 8'd1;
            if (pos_q[c] == 8'd255) begin
              buf_q[c] <= ~buf_q[c];
              if (block_q[c] != BLOCK_LATER)
                block_q[c] <= block_q[c] + 2'd1;
            end
          end
          if (train_done_ctx[c])
            trained_q[c] <= 1'b1;
        end
      end
    end
  end

  // BLOCK BUFFERS
  logic blk_valid_q;
  logic blk_ctx_q;
  logic blk_buf_q;

  for (genvar c = 0; c < 2; c++) begin : g_buffer
    for (genvar b = 0; b < 2; b++) begin : g_half
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          full_q[c][b] <= 1'b0;
        else if (blk_valid_q && blk_ctx_q == 1'(c) && blk_buf_q == 1'(b))
          full_q[c][b] <= 1'b1;
        else if (buf_release && rel_ctx == 1'(c) && rel_buf == 1'(b))
          full_q[c][b] <= 1'b0;
      end
    end
  end

  // OFFSET ESTIMATOR
  logic [1:0] switch_next;
  logic [1:0] estimate_ready;
  logic       replay_busy;
  logic       block_done;
  logic       offset_idle;

  for (genvar c = 0; c < 2; c++) begin : g_switch
    assign switch_next[c] = (pos_q[c] == 8'd32) && (block_q[c] == BLOCK_LATER);
  end

  fde_offset u_offset (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .sample_any     (take),
    .sample_valid   (keep_old || (start_new && !dead)),
    .sample_ctx     (in_first_q ? new_ctx : hit_ctx),
    .sample_i       (in_i_q),
    .sample_q       (in_q_q),
    .sample_pos     (in_first_q ? 8'd224 : current_pos),
    .sample_block   (in_first_q ? BLOCK_UW0 : current_block),
    .sample_buf     (buf_q[hit_ctx]),
    .sample_open    (in_first_q),
    .sample_close   (close_old),
    .ctx_end        (ctx_end),
    .switch_next    (switch_next),
    .estimate_ready (estimate_ready),
    .replay_busy    (replay_busy),
    .train_done     (train_done),
    .train_ctx      (train_ctx),
    .block_done     (block_done),
    .idle           (offset_idle),
    .ib_wr_en       (ib_wr_en),
    .ib_wr_sel      (ib_wr_sel),
    .ib_wr_addr     (ib_wr_addr),
    .ib_wr_data     (ib_wr_data),
    .ib_rd_en       (ib_rd_en),
    .ib_rd_sel      (ib_rd_sel),
    .ib_rd_addr     (ib_rd_addr),
    .ib_p1_rdata    (ib_p1_rdata),
    .ib_hold        (ib_hold)
  );

  assign ib_idle = !w_ready_q && offset_idle;

  // READY
  // w_ready is a register, so the sample that may be accepted in the current
  // cycle is not yet seen. While w_ready is high, the next two samples of
  // every open burst must therefore be acceptable.
  logic       last_taken_q;
  logic [1:0] last_risk;
  logic [1:0] last_next;
  logic [1:0] context_ok;
  logic       ready_next;

  for (genvar c = 0; c < 2; c++) begin : g_ready
    logic [2:0] acceptable;
    logic [2:0] ends_block;
    logic       live;
    logic       trained;
    logic       ok_next;
    logic       ok_after;

    assign trained = trained_q[c] || train_done_ctx[c];

    for (genvar o = 0; o < 3; o++) begin : g_offset
      logic [8:0] pos_sum;
      logic       wrap;
      logic [7:0] pos;
      logic [1:0] block;
      logic       buffer;

      assign pos_sum = {1'b0, pos_q[c]} + 9'(o);
      assign wrap = pos_sum[8];
      assign pos = pos_sum[7:0];
      assign block = (wrap && block_q[c] != BLOCK_LATER) ? block_q[c] + 2'd1 : block_q[c];
      assign buffer = buf_q[c] ^ wrap;
      assign ends_block[o] = (pos == 8'd255) && block[1];
      assign acceptable[o] = !((pos == 8'd0) && (block != BLOCK_UW0) && full_q[c][buffer])
                         && !((pos == 8'd0) && (block == BLOCK_FIRST) && !trained)
                         && !((pos == 8'd32) && (block == BLOCK_LATER) && !estimate_ready[c])
                         && !(ends_block[o] && !(last_ok[c] && !last_risk[c]));
    end

    assign live = open_q[c] && !ctx_end[c];
    assign last_next[c] = live && (advances[c] ? ends_block[1] : ends_block[0]);
    assign ok_next = advances[c] ? acceptable[1] : acceptable[0];
    assign ok_after = advances[c] ? acceptable[2] : acceptable[1];
    assign context_ok[c] = opens[c] || !live || (ok_next && (!w_ready_q || ok_after));
  end

  // A last sample is held while another one may still be unseen by the
  // sequencer: in the lookup stage, in the event register, or on the port
  // for the other context.
  for (genvar c = 0; c < 2; c++) begin : g_risk
    assign last_risk[c] = (keep_old && data_end) || last_taken_q || (w_ready_q && last_next[1-c]);
  end

  assign ready_next = cfg_enable && !ib_hold && !(replay_busy && !train_done)
                   && context_ok[0] && context_ok[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      w_ready_q <= 1'b0;
    else
      w_ready_q <= ready_next;
  end

  assign w_ready = w_ready_q;

  // EVENTS
  logic burst_start_q;
  logic burst_ctx_q;
  logic burst_copy_q;
  logic burst_dead_q;
  logic burst_abort_q;
  logic abort_pre_train_q;
  logic evt_overflow_q;
  logic evt_stray_q;
  logic evt_malformed_q;
  logic last_taken_ctx_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_start_q <= 1'b0;
      burst_ctx_q <= 1'b0;
      burst_copy_q <= 1'b0;
      burst_dead_q <= 1'b0;
      burst_abort_q <= 1'b0;
      abort_pre_train_q <= 1'b0;
      evt_overflow_q <= 1'b0;
      evt_stray_q <= 1'b0;
      evt_malformed_q <= 1'b0;
      last_taken_q <= 1'b0;
      last_taken_ctx_q <= 1'b0;
    end else begin
      burst_start_q <= start_new;
      burst_ctx_q <= in_first_q ? new_ctx : hit_ctx;
      burst_copy_q <= in_copy_q;
      burst_dead_q <= dead;
      burst_abort_q <= abort_old;
      abort_pre_train_q <= !trained_q[hit_ctx];
      evt_overflow_q <= overflow;
      evt_stray_q <= stray;
      evt_malformed_q <= abort_old || dead;
      last_taken_q <= keep_old && data_end;
      last_taken_ctx_q <= hit_ctx;
    end
  end

  assign burst_start = burst_start_q;
  assign burst_ctx = burst_ctx_q;
  assign burst_copy = burst_copy_q;
  assign burst_dead = burst_dead_q;
  assign burst_abort = burst_abort_q;
  assign abort_pre_train = abort_pre_train_q;
  assign evt_overflow = evt_overflow_q;
  assign evt_stray = evt_stray_q;
  assign evt_malformed = evt_malformed_q;
  assign last_taken = last_taken_q;
  assign last_taken_ctx = last_taken_ctx_q;

  for (genvar c = 0; c < 2; c++) begin : g_open
    assign ctx_open[c] = open_q[c];
  end

  // BLOCK HAND-OVER
  // A data block's burst may close and its context reopen before the last
  // sample leaves the rotator, so the block's details are kept here.
  logic       end_pending_q;
  logic       end_ctx_q;
  logic       end_buf_q;
  logic       end_copy_q;
  logic       end_first_q;
  logic       end_last_q;
  logic [3:0] end_carrier_q;
  logic [7:0] end_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      end_pending_q <= 1'b0;
    else if (keep_old && data_end)
      end_pending_q <= 1'b1;
    else if (block_done)
      end_pending_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (keep_old && data_end) begin
      end_ctx_q <= hit_ctx;
      end_buf_q <= buf_q[hit_ctx];
      end_copy_q <= copy_q[hit_ctx];
      end_first_q <= (current_block == BLOCK_FIRST);
      end_last_q <= in_last_q;
      end_carrier_q <= carrier_q[hit_ctx];
      end_tag_q <= tag_q[hit_ctx];
    end
  end

  logic       blk_train_q;
  logic       blk_copy_q;
  logic       blk_first_q;
  logic       blk_last_q;
  logic [3:0] blk_carrier_q;
  logic [7:0] blk_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      blk_valid_q <= 1'b0;
    else
      blk_valid_q <= train_done || block_done;
  end

  always_ff @(posedge clk) begin
    if (train_done) begin
      blk_train_q <= 1'b1;
      blk_ctx_q <= train_ctx;
      blk_buf_q <= 1'b0;
      blk_copy_q <= copy_q[train_ctx];
      blk_first_q <= 1'b0;
      blk_last_q <= 1'b0;
      blk_carrier_q <= carrier_q[train_ctx];
      blk_tag_q <= tag_q[train_ctx];
    end else if (block_done) begin
      blk_train_q <= 1'b0;
      blk_ctx_q <= end_ctx_q;
      blk_buf_q <= end_buf_q;
      blk_copy_q <= end_copy_q;
      blk_first_q <= end_first_q;
      blk_last_q <= end_last_q;
      blk_carrier_q <= end_carrier_q;
      blk_tag_q <= end_tag_q;
    end
  end

  assign blk_valid = blk_valid_q;
  assign blk_train = blk_train_q;
  assign blk_ctx = blk_ctx_q;
  assign blk_buf = blk_buf_q;
  assign blk_copy = blk_copy_q;
  assign blk_first = blk_first_q;
  assign blk_last = blk_last_q;
  assign blk_carrier = blk_carrier_q;
  assign blk_tag = blk_tag_q;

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
      assert (match != 2'b11)
        else $error("two open bursts on one carrier");
      assert (!(keep_old && data_end && end_pending_q && !block_done))
        else $error("second data block ended before the first was written");
      assert (!(train_done && block_done))
        else $error("training and data block handed over together");
    end
  end

endmodule
