// Job order, bank slots and memory port arbitration of the block.
module fde_seq (
  input  logic             clk,
  input  logic             rst_n,

  // FRONT END
  input  logic             blk_valid,
  input  logic             blk_train,
  input  logic             blk_ctx,
  input  logic             blk_buf,
  input  logic             blk_copy,
  input  logic [3:0]       blk_carrier,
  input  logic [7:0]       blk_tag,
  input  logic             blk_first,
  input  logic             blk_last,
  input  logic             burst_start,
  input  logic             burst_ctx,
  input  logic             burst_copy,
  input  logic             burst_dead,           // the new burst ended on its first sample
  input  logic             burst_abort,
  input  logic             abort_pre_train,
  input  logic             last_taken,
  input  logic             last_taken_ctx,
  output logic [1:0]       last_ok,
  output logic             ib_hold,
  input  logic             ib_idle,
  output logic             buf_release,
  output logic             rel_ctx,
  output logic             rel_buf,
  input  logic             ib_wr_en,
  input  logic             ib_wr_sel,
  input  logic [8:0]       ib_wr_addr,
  input  logic [31:0]      ib_wr_data,
  input  logic             ib_rd_en,
  input  logic             ib_rd_sel,
  input  logic [8:0]       ib_rd_addr,

  // ENGINE
  output logic             job_start,
  output logic             job_train,
  output logic [1:0]       job_slot,
  output logic             job_ctx,
  output logic             job_buf,
  output logic             job_copy,
  input  logic             engine_busy,
  input  logic             engine_near_end,
  input  logic             engine_f0_done,
  input  logic             engine_ref_done,
  input  logic             engine_job_done,
  input  logic             engine_job_done_train,
  input  logic [1:0]       engine_job_done_slot,
  input  logic             engine_rd_req,
  input  logic             engine_rd_ibuf,
  input  logic             engine_rd_wgt,
  output logic             engine_rd_gnt,
  input  logic [8:0]       engine_ib_addr_p0,
  input  logic [8:0]       engine_ib_addr_p1,
  input  logic [3:0][7:0]  engine_bank_rd_addr,
  input  logic [1:0][8:0]  engine_wgt_p0_addr,    // banks 0 and 2

  // WEIGHT UNIT
  output logic             weight_start,
  output logic [1:0]       weight_start_slot,
  output logic             weight_start_ctx,
  input  logic             weight_rd_req,
  input  logic [7:0]       weight_rd_addr,
  output logic             weight_rd_gnt,
  input  logic             weight_wr_en,
  input  logic             weight_wr_sel,
  input  logic [8:0]       weight_wr_addr,
  input  logic [31:0]      weight_wr_data,
  input  logic             weight_slot_release,
  input  logic             weight_done,
  input  logic             weight_busy,

  // PHASE TRACKER
  output logic             phase_start,
  output logic [1:0]       phase_start_slot,
  output logic             phase_start_ctx,
  output logic             phase_start_first,
  output logic             phase_start_last,
  output logic [3:0]       phase_start_carrier,
  output logic [7:0]       phase_start_tag,
  input  logic             phase_rd_req,
  input  logic [7:0]       phase_rd_addr,
  output logic             phase_rd_gnt,
  input  logic             phase_slot_release,
  input  logic [1:0]       phase_release_slot,

  // REGISTERS
  input  logic             ref_wr_req,
  input  logic             ref_wr_sel,
  input  logic [8:0]       ref_wr_addr,
  input  logic [31:0]      ref_wr_data,
  output logic             ref_wr_done,
  output logic [1:0]       ref_busy,

  // INPUT BUFFER PINS
  output logic [1:0]       ibuf_p0_en,
  output logic [1:0]       ibuf_p0_we,
  output logic [1:0][8:0]  ibuf_p0_addr,
  output logic [1:0][31:0] ibuf_p0_wdata,
  output logic [1:0]       ibuf_p1_en,
  output logic [1:0][8:0]  ibuf_p1_addr,

  // BANK PORT 1 PINS
  output logic [3:0]       bank_p1_en,
  output logic [3:0][7:0]  bank_p1_addr,

  // WEIGHT MEMORY PINS
  output logic [1:0]       wgt_p0_en,
  output logic [1:0]       wgt_p0_we,
  output logic [1:0][8:0]  wgt_p0_addr,
  output logic [1:0][31:0] wgt_p0_wdata,
  output logic [1:0]       wgt_p1_en
);

  localparam logic [1:0] SLOT_FREE   = 2'd0;
  localparam logic [1:0] SLOT_RUN    = 2'd1;   // engine job
  localparam logic [1:0] SLOT_DRAIN  = 2'd2;   // data block handed to the phase tracker
  localparam logic [1:0] SLOT_WEIGHT = 2'd3;   // channel estimate for the weight unit

  // DATA JOB
  // A data job is ready from the acceptance of its last sample and can start
  // once the front end reports the block complete in its buffer.
  logic       data_wait;
  logic       data_ready;
  logic       data_ctx;
  logic       data_buf;
  logic       data_first;
  logic       data_last;
  logic [3:0] data_carrier;
  logic [7:0] data_tag;

  // TRAINING QUEUE
  // Entry 0 is the head. An entry stays live while its burst holds the
  // context. A training job whose burst has ended is dropped from the head
  // and its buffer is given back, because its weights would never be used.
  logic [1:0] train_valid;
  logic [1:0] train_ctx;
  logic [1:0] train_buf;
  logic [1:0] train_copy;
  logic [1:0] train_live;
  logic [1:0] ctx_end;       // the burst in the context ends this cycle

  assign ctx_end = {2{burst_start || burst_abort}} & {burst_ctx, !burst_ctx};

  // BANK SLOTS
  logic [3:0][1:0] slot_state;
  logic [3:0]      slot_data;      // holds a data job
  logic [3:0]      slot_ctx;
  logic [3:0]      slot_live;
  logic [3:0]      slot_first;
  logic [3:0]      slot_last;
  logic [3:0][3:0] slot_carrier;
  logic [3:0][7:0] slot_tag;

  logic [3:0] slot_free;
  logic       any_free;
  logic [1:0] free_slot;
  logic [2:0] data_slots;

  always_comb begin
    free_slot  = 2'd0;
    data_slots = 3'd0;
    for (int s = 3; s >= 0; s--) begin
      slot_free[s] = slot_state[s] == SLOT_FREE;
      if (slot_free[s])
        free_slot = 2'(s);
      if (slot_data[s])
        data_slots = data_slots + 3'd1;
    end
  end

  assign any_free = |slot_free;

  // JOB START
  // A job starts when the engine is idle and the front end has stopped using
  // the input buffer. A training job gives way to a data block whose last
  // sample is accepted in the same cycle, because that block was promised an
  // immediate start. At most three data blocks are held for the phase tracker.
  logic ib_owner;         // the engine reads the input buffer in its first pass
  logic job_waiting;
  logic head_ready;
  logic start_now;
  logic start_data;
  logic start_ctx;
  logic start_live;
  logic train_drop;

  assign job_waiting = data_wait || train_valid[0];
  assign head_ready  = data_wait ? data_ready : (train_live[0] && !last_taken);
  assign start_now   = job_waiting && head_ready && !engine_busy && !job_start
                       && !ib_owner && ib_idle && any_free;
  assign start_data  = data_wait;
  assign start_ctx   = data_wait ? data_ctx : train_ctx[0];
  assign start_live  = !data_wait && !ctx_end[train_ctx[0]];
  assign train_drop  = !data_wait && train_valid[0] && !train_live[0] && !ib_owner;

  assign ib_hold = job_waiting || ib_owner;

  // WEST PORT HOLD RULE
  logic       engine_free_soon;
  logic [1:0] weights_ready;

  assign engine_free_soon = !job_start && (!engine_busy || engine_near_end);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      last_ok[c] = weights_ready[c] && !job_waiting && !(blk_valid && blk_train) && !last_taken
                   && engine_free_soon && any_free && data_slots < 3'd3;
    end
  end

  // QUEUE UPDATE
  logic       train_push;
  logic       train_pop;
  logic [1:0] train_valid_next;
  logic [1:0] train_ctx_next;
  logic [1:0] train_buf_next;
  logic [1:0] train_copy_next;
  logic [1:0] train_live_next;

  assign train_push = blk_valid && blk_train;
  assign train_pop  = (start_now && !start_data) || train_drop;

  always_comb begin
    train_valid_next = train_valid;
    train_ctx_next   = train_ctx;
    train_buf_next   = train_buf;
    train_copy_next  = train_copy;
    train_live_next  = train_live;

    if (train_pop) begin
      train_valid_next = {1'b0, train_valid[1]};
      train_ctx_next   = {train_ctx[1], train_ctx[1]};
      train_buf_next   = {train_buf[1], train_buf[1]};
      train_copy_next  = {train_copy[1], train_copy[1]};
      train_live_next  = {train_live[1], train_live[1]};
    end

    for (int i = 0; i < 2; i++) begin
      if (ctx_end[train_ctx_next[i]])
        train_live_next[i] = 1'b0;
    end

    if (train_push) begin
      if (!train_valid_next[0]) begin
        train_valid_next[0] = 1'b1;
        train_ctx_next[0]   = blk_ctx;
        train_buf_next[0]   = blk_buf;
        train_copy_next[0]  = blk_copy;
        train_live_next[0]  = !ctx_end[blk_ctx];
      end else begin
        train_valid_next[1] = 1'b1;
        train_ctx_next[1]   = blk_ctx;
        train_buf_next[1]   = blk_buf;
        train_copy_next[1]  = blk_copy;
        train_live_next[1]  = !ctx_end[blk_ctx];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_valid <= 2'b00;
      train_ctx   <= 2'b00;
      train_buf   <= 2'b00;
      train_copy  <= 2'b00;
      train_live  <= 2'b00;
      data_wait   <= 1'b0;
      data_ready  <= 1'b0;
      data_ctx    <= 1'b0;
      data_buf    <= 1'b0;
    end else begin
      train_valid <= train_valid_next;
      train_ctx   <= train_ctx_next;
      train_buf   <= train_buf_next;
      train_copy  <= train_copy_next;
      train_live  <= train_live_next;

      if (start_now && start_data) begin
        data_wait  <= 1'b0;
        data_ready <= 1'b0;
      end else begin
        if (last_taken) begin
          data_wait <= 1'b1;
          data_ctx  <= last_taken_ctx;
        end
        if (blk_valid && !blk_train) begin
          data_ready <= 1'b1;
          data_buf   <= blk_buf;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_valid && !blk_train) begin
      data_first   <= blk_first;
      data_last    <= blk_last;
      data_carrier <= blk_carrier;
      data_tag     <= blk_tag;
    end
  end

  // ENGINE JOB
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start   <= 1'b0;
      job_train   <= 1'b0;
      job_slot    <= 2'd0;
      job_ctx     <= 1'b0;
      job_buf     <= 1'b0;
      job_copy    <= 1'b0;
      ib_owner    <= 1'b0;
      buf_release <= 1'b0;
      rel_ctx     <= 1'b0;
      rel_buf     <= 1'b0;
    end else begin
      job_start   <= start_now;
      buf_release <= engine_f0_done || train_drop;

      if (start_now) begin
        job_train <= !start_data;
        job_slot  <= free_slot;
        job_ctx   <= start_ctx;
        job_buf   <= start_data ? data_buf : train_buf[0];
        job_copy  <= start_data ? job_copy : train_copy[0];
        ib_owner  <= 1'b1;
      end else if (engine_f0_done) begin
        ib_owner  <= 1'b0;
      end

      if (engine_f0_done) begin
        rel_ctx <= job_ctx;
        rel_buf <= job_buf;
      end else if (train_drop) begin
        rel_ctx <= train_ctx[0];
        rel_buf <= train_buf[0];
      end
    end
  end

  // WEIGHT UNIT HAND-OFF
  // A training job of a burst that has since lost its context gives no
  // weights, so its slot is freed at once.
  logic       done_data;
  logic       done_weight;
  logic       weight_wait;
  logic [1:0] weight_wait_slot;
  logic       weight_go;
  logic       weight_drop;
  logic       active_ctx;
  logic [1:0] active_slot;
  logic       active_live;
  logic       weight_wait_live;

  assign done_data        = engine_job_done && !engine_job_done_train;
  assign done_weight      = engine_job_done && engine_job_done_train && slot_live[engine_job_done_slot];
  assign weight_wait_live = slot_live[weight_wait_slot];
  assign weight_go        = weight_wait && weight_wait_live && !weight_busy && !weight_start;
  assign weight_drop      = weight_wait && !weight_wait_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_wait       <= 1'b0;
      weight_wait_slot  <= 2'd0;
      weight_start      <= 1'b0;
      weight_start_slot <= 2'd0;
      weight_start_ctx  <= 1'b0;
      active_ctx        <= 1'b0;
      active_slot       <= 2'd0;
      active_live       <= 1'b0;
    end else begin
      weight_start <= weight_go;

      if (weight_go || weight_drop)
        weight_wait <= 1'b0;
      if (done_weight) begin
        weight_wait      <= 1'b1;
        weight_wait_slot <= engine_job_done_slot;
      end

      if (weight_go) begin
        weight_start_slot <= weight_wait_slot;
        weight_start_ctx  <= slot_ctx[weight_wait_slot];
        active_slot       <= weight_wait_slot;
        active_ctx        <= slot_ctx[weight_wait_slot];
        active_live       <= !ctx_end[slot_ctx[weight_wait_slot]];
      end else if (weight_done || ctx_end[active_ctx]) begin
        active_live <= 1'b0;
      end
    end
  end

  // WEIGHTS READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_ready <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (ctx_end[c])
          weights_ready[c] <= 1'b0;
        else if (weight_done && active_live && active_ctx == 1'(c))
          weights_ready[c] <= 1'b1;
      end
    end
  end

  // PHASE TRACKER HAND-OFF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_start      <= 1'b0;
      phase_start_slot <= 2'd0;
      phase_start_ctx  <= 1'b0;
    end else begin
      phase_start <= done_data;
      if (done_data) begin
        phase_start_slot <= engine_job_done_slot;
        phase_start_ctx  <= slot_ctx[engine_job_done_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_data) begin
      phase_start_first   <= slot_first[engine_job_done_slot];
      phase_start_last    <= slot_last[engine_job_done_slot];
      phase_start_carrier <= slot_carrier[engine_job_done_slot];
      phase_start_tag     <= slot_tag[engine_job_done_slot];
    end
  end

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= {4{SLOT_FREE}};
      slot_data  <= 4'b0000;
      slot_ctx   <= 4'b0000;
      slot_live  <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (ctx_end[slot_ctx[s]])
          slot_live[s] <= 1'b0;

        if (start_now && free_slot == 2'(s)) begin
          slot_state[s] <= SLOT_RUN;
          slot_data[s]  <= start_data;
          slot_ctx[s]   <= start_ctx;
          slot_live[s]  <= start_live;
        end

        if (engine_job_done && engine_job_done_slot == 2'(s)) begin
          if (done_data)
            slot_state[s] <= SLOT_DRAIN;
          else if (done_weight)
            slot_state[s] <= SLOT_WEIGHT;
          else
            slot_state[s] <= SLOT_FREE;
        end

        if ((weight_drop && weight_wait_slot == 2'(s))
            || (weight_slot_release && active_slot == 2'(s))
            || (phase_slot_release && phase_release_slot == 2'(s))) begin
          slot_state[s] <= SLOT_FREE;
          slot_data[s]  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (start_now && start_data && free_slot == 2'(s)) begin
        slot_first[s]   <= data_first;
        slot_last[s]    <= data_last;
        slot_carrier[s] <= data_carrier;
        slot_tag[s]     <= data_tag;
      end
    end
  end

  // REFERENCE COPIES
  // A burst holds its copy from its first sample. The hold passes to the
  // engine when its training job starts and ends when forward pass 3 has read
  // the copy. A burst that aborts before its training job starts gives the
  // copy back at once, and a burst that ends on its first sample never holds
  // it.
  logic [1:0] burst_hold;
  logic [1:0] burst_hold_copy;
  logic       job_hold;
  logic       job_hold_copy;
  logic       hold_to_job;

  assign hold_to_job = start_now && !start_data && train_live[0] && burst_hold[train_ctx[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_hold      <= 2'b00;
      burst_hold_copy <= 2'b00;
      job_hold        <= 1'b0;
      job_hold_copy   <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (burst_start && burst_ctx == 1'(c)) begin
          burst_hold[c]      <= !burst_dead;
          burst_hold_copy[c] <= burst_copy;
        end else if ((burst_abort && burst_ctx == 1'(c)) || (hold_to_job && train_ctx[0] == 1'(c))) begin
          burst_hold[c] <= 1'b0;
        end
      end

      if (hold_to_job) begin
        job_hold      <= 1'b1;
        job_hold_copy <= burst_hold_copy[train_ctx[0]];
      end else if (engine_ref_done) begin
        job_hold <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ref_busy[r] = (burst_hold[0] && burst_hold_copy[0] == 1'(r))
                    || (burst_hold[1] && burst_hold_copy[1] == 1'(r))
                    || (job_hold && job_hold_copy == 1'(r));
    end
  end

  // BANK PORT 1
  // Drain reads go first, then weight-unit reads, then the engine. An engine
  // issue that reads the input buffer needs no bank port.
  logic bank_taken;
  logic wgt_taken;
  logic engine_bank_read;
  logic engine_ibuf_read;
  logic engine_wgt_read;

  assign bank_taken    = phase_rd_req || weight_rd_req;
  assign wgt_taken     = weight_wr_en || ref_wr_req;
  assign phase_rd_gnt  = phase_rd_req;
  assign weight_rd_gnt = weight_rd_req && !phase_rd_req;
  assign engine_rd_gnt = engine_rd_req
                         && (engine_rd_ibuf ? ib_owner : !bank_taken)
                         && !(engine_rd_wgt && wgt_taken);

  assign engine_bank_read = engine_rd_gnt && !engine_rd_ibuf;
  assign engine_ibuf_read = engine_rd_gnt && engine_rd_ibuf;
  assign engine_wgt_read  = engine_rd_gnt && engine_rd_wgt;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_p1_en[b] = bank_taken || engine_bank_read;
      if (phase_rd_req)
        bank_p1_addr[b] = phase_rd_addr;
      else if (weight_rd_req)
        bank_p1_addr[b] = weight_rd_addr;
      else
        bank_p1_addr[b] = engine_bank_rd_addr[b];
    end
  end

  // WEIGHT MEMORY PORT 0
  // Weight-unit writes go first, then reference writes, then engine reads.
  // The engine reads port 0 of both memories, so it waits for any write.
  logic ref_gnt;

  assign ref_gnt     = ref_wr_req && !(weight_wr_en && weight_wr_sel == ref_wr_sel);
  assign ref_wr_done = ref_gnt;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic weight_hit;
      logic ref_hit;

      weight_hit = weight_wr_en && weight_wr_sel == 1'(m);
      ref_hit    = ref_gnt && ref_wr_sel == 1'(m);

      wgt_p0_en[m] = weight_hit || ref_hit || engine_wgt_read;
      wgt_p0_we[m] = weight_hit || ref_hit;
      wgt_p1_en[m] = engine_wgt_read;

      if (weight_hit)
        wgt_p0_addr[m] = weight_wr_addr;
      else if (ref_hit)
        wgt_p0_addr[m] = ref_wr_addr;
      else
        wgt_p0_addr[m] = engine_wgt_p0_addr[m];

      wgt_p0_wdata[m] = weight_hit ? weight_wr_data : ref_wr_data;
    end
  end

  // INPUT BUFFER
  // The engine owns both memories from its job start until its first pass has
  // issued its last read; the front end has them otherwise.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (ib_owner) begin
        ibuf_p0_en[m]   = engine_ibuf_read;
        ibuf_p0_we[m]   = 1'b0;
        ibuf_p0_addr[m] = engine_ib_addr_p0;
        ibuf_p1_en[m]   = engine_ibuf_read;
        ibuf_p1_addr[m] = engine_ib_addr_p1;
      end else begin
        ibuf_p0_en[m]   = ib_wr_en && ib_wr_sel == 1'(m);
        ibuf_p0_we[m]   = ib_wr_en && ib_wr_sel == 1'(m);
        ibuf_p0_addr[m] = ib_wr_addr;
        ibuf_p1_en[m]   = ib_rd_en && ib_rd_sel == 1'(m);
        ibuf_p1_addr[m] = ib_rd_addr;
      end
      ibuf_p0_wdata[m] = ib_wr_data;
    end
  end

  // CHECKS
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checks_on <= 1'b0;
    else
      checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on) begin
      assert (!(last_taken && data_wait));
      assert (!(blk_valid && !blk_train && (!data_wait || data_ready || blk_ctx != data_ctx)));
      assert (!(train_push && train_valid[1] && !train_pop));
      assert (!(engine_job_done && slot_state[engine_job_done_slot] != SLOT_RUN));
      assert (!(done_weight && weight_wait && !(weight_go || weight_drop)));
      assert (!(phase_slot_release && slot_state[phase_release_slot] != SLOT_DRAIN));
      assert (!(weight_slot_release && slot_state[active_slot] != SLOT_WEIGHT));
      assert (!(ib_owner && (ib_wr_en || ib_rd_en)));
      assert (!(engine_rd_gnt && engine_rd_ibuf && !ib_owner));
      assert (!(burst_abort && abort_pre_train && !burst_hold[burst_ctx]));
    end
  end

endmodule
