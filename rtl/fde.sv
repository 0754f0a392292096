// SC-FDE burst demodulator block.
module fde #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // WEST
  input  logic        w_valid,
  output logic        w_ready,
  input  logic [11:0] w_i,
  input  logic [11:0] w_q,
  input  logic [3:0]  w_carrier,
  input  logic [7:0]  w_tag,
  input  logic        w_first,
  input  logic        w_last,

  // EAST
  output logic        e_valid,
  input  logic        e_ready,
  output logic [7:0]  e_i,
  output logic [7:0]  e_q,
  output logic [3:0]  e_carrier,
  output logic [7:0]  e_tag,
  output logic        e_first,
  output logic        e_last,

  // REGISTER PORT
  input  logic        r_req,
  output logic        r_ack,
  input  logic        r_write,
  input  logic [15:0] r_addr,
  input  logic [31:0] r_wdata,
  output logic [31:0] r_rdata,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // WIDTH CHECK
  // Only four samples a cycle are implemented. Any other LANES elaborates an
  // instance of a module that does not exist, which stops every tool.
  if (LANES != 4) begin : g_lanes_unsupported
    fde_lanes_other_than_4_unsupported u_unsupported ();
  end

  // SCAN
  // Chains are stitched after placement, so the RTL ties the outputs low.
  logic unused_scan;

  assign unused_scan = &{1'b0, scan_en, scan_in};
  assign scan_out    = 8'd0;

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;

  fde_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  fde_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // REGISTERS
  logic        cfg_enable;
  logic        cfg_ref_active;
  logic [31:0] cfg_noise;
  logic        ref_wr_req;
  logic        ref_wr_sel;
  logic [8:0]  ref_wr_addr;
  logic [31:0] ref_wr_data;
  logic        ref_wr_done;
  logic [1:0]  ref_busy;
  logic        evt_overflow;
  logic        evt_stray;
  logic        evt_malformed;
  logic        burst_start;
  logic        burst_ctx;
  logic        burst_copy;
  logic        block_sent;
  logic [1:0]  ctx_open;

  fde_regs u_regs (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .rst_core_n     (rst_core_n),
    .r_req          (r_req),
    .r_write        (r_write),
    .r_addr         (r_addr),
    .r_wdata        (r_wdata),
    .r_ack          (r_ack),
    .r_rdata        (r_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_ref_active (cfg_ref_active),
    .cfg_noise      (cfg_noise),
    .ref_wr_req     (ref_wr_req),
    .ref_wr_sel     (ref_wr_sel),
    .ref_wr_addr    (ref_wr_addr),
    .ref_wr_data    (ref_wr_data),
    .ref_wr_done    (ref_wr_done),
    .ref_busy       (ref_busy),
    .evt_overflow   (evt_overflow),
    .evt_stray      (evt_stray),
    .evt_malformed  (evt_malformed),
    .burst_start    (burst_start),
    .block_sent     (block_sent),
    .ctx_open       (ctx_open)
  );

  // FRONT END
  logic            ib_wr_en;
  logic            ib_wr_sel;
  logic [8:0]      ib_wr_addr;
  logic [31:0]     ib_wr_data;
  logic            ib_rd_en;
  logic            ib_rd_sel;
  logic [8:0]      ib_rd_addr;
  logic            ib_hold;
  logic            ib_idle;
  logic            buf_release;
  logic            rel_ctx;
  logic            rel_buf;
  logic [1:0]      last_ok;
  logic            last_taken;
  logic            last_taken_ctx;
  logic            blk_valid;
  logic            blk_train;
  logic            blk_ctx;
  logic            blk_buf;
  logic            blk_copy;
  logic [3:0]      blk_carrier;
  logic [7:0]      blk_tag;
  logic            blk_first;
  logic            blk_last;
  logic            burst_dead;
  logic            burst_abort;
  logic            abort_pre_train;
  logic [1:0][31:0] ibuf_p1_rdata;

  fde_input u_input (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .w_valid         (w_valid),
    .w_first         (w_first),
    .w_last          (w_last),
    .w_i             (w_i),
    .w_q             (w_q),
    .w_carrier       (w_carrier),
    .w_tag           (w_tag),
    .w_ready         (w_ready),
    .cfg_enable      (cfg_enable),
    .cfg_ref_active  (cfg_ref_active),
    .ib_wr_en        (ib_wr_en),
    .ib_wr_sel       (ib_wr_sel),
    .ib_wr_addr      (ib_wr_addr),
    .ib_wr_data      (ib_wr_data),
    .ib_rd_en        (ib_rd_en),
    .ib_rd_sel       (ib_rd_sel),
    .ib_rd_addr      (ib_rd_addr),
    .ib_p1_rdata     (ibuf_p1_rdata),
    .ib_hold         (ib_hold),
    .ib_idle         (ib_idle),
    .buf_release     (buf_release),
    .rel_ctx         (rel_ctx),
    .rel_buf         (rel_buf),
    .last_ok         (last_ok),
    .last_taken      (last_taken),
    .last_taken_ctx  (last_taken_ctx),
    .blk_valid       (blk_valid),
    .blk_train       (blk_train),
    .blk_ctx         (blk_ctx),
    .blk_buf         (blk_buf),
    .blk_copy        (blk_copy),
    .blk_carrier     (blk_carrier),
    .blk_tag         (blk_tag),
    .blk_first       (blk_first),
    .blk_last        (blk_last),
    .burst_start     (burst_start),
    .burst_ctx       (burst_ctx),
    .burst_copy      (burst_copy),
    .burst_dead      (burst_dead),
    .burst_abort     (burst_abort),
    .abort_pre_train (abort_pre_train),
    .ctx_open        (ctx_open),
    .evt_overflow    (evt_overflow),
    .evt_stray       (evt_stray),
    .evt_malformed   (evt_malformed)
  );

  // ENGINE
  logic             job_start;
  logic             job_train;
  logic [1:0]       job_slot;
  logic             job_ctx;
  logic             job_buf;
  logic             job_copy;
  logic             engine_busy;
  logic             engine_near_end;
  logic             engine_f0_done;
  logic             engine_ref_done;
  logic             engine_job_done;
  logic             engine_job_done_train;
  logic [1:0]       engine_job_done_slot;
  logic             engine_rd_req;
  logic             engine_rd_ibuf;
  logic             engine_rd_wgt;
  logic             engine_rd_gnt;
  logic [8:0]       engine_ib_addr_p0;
  logic [8:0]       engine_ib_addr_p1;
  logic [3:0][7:0]  engine_bank_rd_addr;
  logic             bank_wr_en;
  logic [3:0][7:0]  bank_wr_addr;
  logic [3:0][31:0] bank_wr_data;
  logic [3:0][8:0]  wgt_rd_addr;
  logic             tap_valid;
  logic [4:0]       tap_index;
  logic [31:0]      tap_data;
  logic [3:0][31:0] ibuf_rdata;     // quarter order
  logic [3:0][31:0] bank_rdata;
  logic [3:0][31:0] wgt_rdata;      // bank order

  fde_engine u_engine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .job_start      (job_start),
    .job_train      (job_train),
    .job_slot       (job_slot),
    .job_ctx        (job_ctx),
    .job_buf        (job_buf),
    .job_copy       (job_copy),
    .busy           (engine_busy),
    .near_end       (engine_near_end),
    .f0_done        (engine_f0_done),
    .ref_done       (engine_ref_done),
    .job_done       (engine_job_done),
    .job_done_train (engine_job_done_train),
    .job_done_slot  (engine_job_done_slot),
    .rd_req         (engine_rd_req),
    .rd_ibuf        (engine_rd_ibuf),
    .rd_wgt         (engine_rd_wgt),
    .rd_gnt         (engine_rd_gnt),
    .ib_addr_p0     (engine_ib_addr_p0),
    .ib_addr_p1     (engine_ib_addr_p1),
    .ib_rdata       (ibuf_rdata),
    .bank_rd_addr   (engine_bank_rd_addr),
    .bank_rdata     (bank_rdata),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .wgt_rd_addr    (wgt_rd_addr),
    .wgt_rdata      (wgt_rdata),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_data       (tap_data)
  );

  // WEIGHT UNIT
  logic        weight_start;
  logic [1:0]  weight_start_slot;
  logic        weight_start_ctx;
  logic        weight_rd_req;
  logic [7:0]  weight_rd_addr;
  logic        weight_rd_gnt;
  logic        weight_wr_en;
  logic        weight_wr_sel;
  logic [8:0]  weight_wr_addr;
  logic [31:0] weight_wr_data;
  logic        weight_slot_release;
  logic        weight_done;
  logic        weight_busy;

  fde_weight u_weight (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .start        (weight_start),
    .start_slot   (weight_start_slot),
    .start_ctx    (weight_start_ctx),
    .cfg_noise    (cfg_noise),
    .rd_req       (weight_rd_req),
    .rd_addr      (weight_rd_addr),
    .rd_gnt       (weight_rd_gnt),
    .bank_rdata   (bank_rdata),
    .wr_en        (weight_wr_en),
    .wr_sel       (weight_wr_sel),
    .wr_addr      (weight_wr_addr),
    .wr_data      (weight_wr_data),
    .slot_release (weight_slot_release),
    .done         (weight_done),
    .busy         (weight_busy)
  );

  // PHASE TRACKER
  logic       phase_start;
  logic [1:0] phase_start_slot;
  logic       phase_start_ctx;
  logic       phase_start_first;
  logic       phase_start_last;
  logic [3:0] phase_start_carrier;
  logic [7:0] phase_start_tag;
  logic       phase_rd_req;
  logic [7:0] phase_rd_addr;
  logic       phase_rd_gnt;
  logic       phase_slot_release;
  logic [1:0] phase_release_slot;

  fde_phase u_phase (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .tap_valid     (tap_valid),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .start         (phase_start),
    .start_slot    (phase_start_slot),
    .start_ctx     (phase_start_ctx),
    .start_first   (phase_start_first),
    .start_last    (phase_start_last),
    .start_carrier (phase_start_carrier),
    .start_tag     (phase_start_tag),
    .rd_req        (phase_rd_req),
    .rd_addr       (phase_rd_addr),
    .rd_gnt        (phase_rd_gnt),
    .bank_rdata    (bank_rdata),
    .slot_release  (phase_slot_release),
    .release_slot  (phase_release_slot),
    .block_sent    (block_sent),
    .e_valid       (e_valid),
    .e_ready       (e_ready),
    .e_i           (e_i),
    .e_q           (e_q),
    .e_carrier     (e_carrier),
    .e_tag         (e_tag),
    .e_first       (e_first),
    .e_last        (e_last)
  );

  // SEQUENCER
  logic [1:0]       ibuf_p0_en;
  logic [1:0]       ibuf_p0_we;
  logic [1:0][8:0]  ibuf_p0_addr;
  logic [1:0][31:0] ibuf_p0_wdata;
  logic [1:0]       ibuf_p1_en;
  logic [1:0][8:0]  ibuf_p1_addr;
  logic [1:0][31:0] ibuf_p0_rdata;
  logic [3:0]       bank_p1_en;
  logic [3:0][7:0]  bank_p1_addr;
  logic [1:0]       wgt_p0_en;
  logic [1:0]       wgt_p0_we;
  logic [1:0][8:0]  wgt_p0_addr;
  logic [1:0][31:0] wgt_p0_wdata;
  logic [1:0]       wgt_p1_en;

  fde_seq u_seq (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .blk_valid             (blk_valid),
    .blk_train             (blk_train),
    .blk_ctx               (blk_ctx),
    .blk_buf               (blk_buf),
    .blk_copy              (blk_copy),
    .blk_carrier           (blk_carrier),
    .blk_tag               (blk_tag),
    .blk_first             (blk_first),
    .blk_last              (blk_last),
    .burst_start           (burst_start),
    .burst_ctx             (burst_ctx),
    .burst_copy            (burst_copy),
    .burst_dead            (burst_dead),
    .burst_abort           (burst_abort),
    .abort_pre_train       (abort_pre_train),
    .last_taken            (last_taken),
    .last_taken_ctx        (last_taken_ctx),
    .last_ok               (last_ok),
    .ib_hold               (ib_hold),
    .ib_idle               (ib_idle),
    .buf_release           (buf_release),
    .rel_ctx               (rel_ctx),
    .rel_buf               (rel_buf),
    .ib_wr_en              (ib_wr_en),
    .ib_wr_sel             (ib_wr_sel),
    .ib_wr_addr            (ib_wr_addr),
    .ib_wr_data            (ib_wr_data),
    .ib_rd_en              (ib_rd_en),
    .ib_rd_sel             (ib_rd_sel),
    .ib_rd_addr            (ib_rd_addr),
    .job_start             (job_start),
    .job_train             (job_train),
    .job_slot              (job_slot),
    .job_ctx               (job_ctx),
    .job_buf               (job_buf),
    .job_copy              (job_copy),
    .engine_busy           (engine_busy),
    .engine_near_end       (engine_near_end),
    .engine_f0_done        (engine_f0_done),
    .engine_ref_done       (engine_ref_done),
    .engine_job_done       (engine_job_done),
    .engine_job_done_train (engine_job_done_train),
    .engine_job_done_slot  (engine_job_done_slot),
    .engine_rd_req         (engine_rd_req),
    .engine_rd_ibuf        (engine_rd_ibuf),
    .engine_rd_wgt         (engine_rd_wgt),
    .engine_rd_gnt         (engine_rd_gnt),
    .engine_ib_addr_p0     (engine_ib_addr_p0),
    .engine_ib_addr_p1     (engine_ib_addr_p1),
    .engine_bank_rd_addr   (engine_bank_rd_addr),
    .engine_wgt_p0_addr    ({wgt_rd_addr[2], wgt_rd_addr[0]}),
    .weight_start          (weight_start),
    .weight_start_slot     (weight_start_slot),
    .weight_start_ctx      (weight_start_ctx),
    .weight_rd_req         (weight_rd_req),
    .weight_rd_addr        (weight_rd_addr),
    .weight_rd_gnt         (weight_rd_gnt),
    .weight_wr_en          (weight_wr_en),
    .weight_wr_sel         (weight_wr_sel),
    .weight_wr_addr        (weight_wr_addr),
    .weight_wr_data        (weight_wr_data),
    .weight_slot_release   (weight_slot_release),
    .weight_done           (weight_done),
    .weight_busy           (weight_busy),
    .phase_start           (phase_start),
    .phase_start_slot      (phase_start_slot),
    .phase_start_ctx       (phase_start_ctx),
    .phase_start_first     (phase_start_first),
    .phase_start_last      (phase_start_last),
    .phase_start_carrier   (phase_start_carrier),
    .phase_start_tag       (phase_start_tag),
    .phase_rd_req          (phase_rd_req),
    .phase_rd_addr         (phase_rd_addr),
    .phase_rd_gnt          (phase_rd_gnt),
    .phase_slot_release    (phase_slot_release),
    .phase_release_slot    (phase_release_slot),
    .ref_wr_req            (ref_wr_req),
    .ref_wr_sel            (ref_wr_sel),
    .ref_wr_addr           (ref_wr_addr),
    .ref_wr_data           (ref_wr_data),
    .ref_wr_done           (ref_wr_done),
    .ref_busy              (ref_busy),
    .ibuf_p0_en            (ibuf_p0_en),
    .ibuf_p0_we            (ibuf_p0_we),
    .ibuf_p0_addr          (ibuf_p0_addr),
    .ibuf_p0_wdata         (ibuf_p0_wdata),
    .ibuf_p1_en            (ibuf_p1_en),
    .ibuf_p1_addr          (ibuf_p1_addr),
    .bank_p1_en            (bank_p1_en),
    .bank_p1_addr          (bank_p1_addr),
    .wgt_p0_en             (wgt_p0_en),
    .wgt_p0_we             (wgt_p0_we),
    .wgt_p0_addr           (wgt_p0_addr),
    .wgt_p0_wdata          (wgt_p0_wdata),
    .wgt_p1_en             (wgt_p1_en)
  );

  // INPUT BUFFER
  // Quarter q of a block is read from memory q>>1 on port q&1.
  assign ibuf_rdata = {ibuf_p1_rdata[1], ibuf_p0_rdata[1], ibuf_p1_rdata[0], ibuf_p0_rdata[0]};

  fde_sram_512x32 u_ibuf0 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .p0_en    (ibuf_p0_en[0]),
    .p0_we    (ibuf_p0_we[0]),
    .p0_addr  (ibuf_p0_addr[0]),
    .p0_wdata (ibuf_p0_wdata[0]),
    .p0_rdata (ibuf_p0_rdata[0]),
    .p1_en    (ibuf_p1_en[0]),
    .p1_addr  (ibuf_p1_addr[0]),
    .p1_rdata (ibuf_p1_rdata[0])
  );

  fde_sram_512x32 u_ibuf1 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .p0_en    (ibuf_p0_en[1]),
    .p0_we    (ibuf_p0_we[1]),
    .p0_addr  (ibuf_p0_addr[1]),
    .p0_wdata (ibuf_p0_wdata[1]),
    .p0_rdata (ibuf_p0_rdata[1]),
    .p1_en    (ibuf_p1_en[1]),
    .p1_addr  (ibuf_p1_addr[1]),
    .p1_rdata (ibuf_p1_rdata[1])
  );

  // BANKS
  // Port 0 is written only by the engine and is wired straight from it.
  // The engine never reads port 0, so its read data is left open.
  logic [3:0][31:0] bank_p0_rdata;
  logic             unused_bank_p0;

  assign unused_bank_p0 = &{1'b0, bank_p0_rdata};

  fde_sram_256x32 u_bank0 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .p0_en    (bank_wr_en),
    .p0_we    (bank_wr_en),
    .p0_addr  (bank_wr_addr[0]),
    .p0_wdata (bank_wr_data[0]),
    .p0_rdata (bank_p0_rdata[0]),
    .p1_en    (bank_p1_en[0]),
    .p1_addr  (bank_p1_addr[0]),
    .p1_rdata (bank_rdata[0])
  );

  fde_sram_256x32 u_bank1 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .p0_en    (bank_wr_en),
    .p0_we    (bank_wr_en),
    .p0_addr  (bank_wr_addr[1]),
    .p0_wdata (bank_wr_data[1]),
    .p0_rdata (bank_p0_rdata[1]),
    .p1_en    (bank_p1_en[1]),
    .p1_addr  (bank_p1_addr[1]),
    .p1_rdata (bank_rdata[1])
  );

  fde_sram_256x32 u_bank2 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .p0_en    (bank_wr_en),
    .p0_we    (bank_wr_en),
    .p0_addr  (bank_wr_addr[2]),
    .p0_wdata (bank_wr_data[2]),
    .p0_rdata (bank_p0_rdata[2]),
    .p1_en    (bank_p1_en[2]),
    .p1_addr  (bank_p1_addr[2]),
    .p1_rdata (bank_rdata[2])
  );

  fde_sram_256x32 u_bank3 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .p0_en    (bank_wr_en),
    .p0_we    (bank_wr_en),
    .p0_addr  (bank_wr_addr[3]),
    .p0_wdata (bank_wr_data[3]),
    .p0_rdata (bank_p0_rdata[3]),
    .p1_en    (bank_p1_en[3]),
    .p1_addr  (bank_p1_addr[3]),
    .p1_rdata (bank_rdata[3])
  );

  // WEIGHT MEMORIES
  // Bank B reads memory B>>1 on port B&1. Port 1 is read only by the engine,
  // so its address comes straight from the engine.
  logic [1:0][31:0] wgt_p0_rdata;
  logic [1:0][31:0] wgt_p1_rdata;

  assign wgt_rdata = {wgt_p1_rdata[1], wgt_p0_rdata[1], wgt_p1_rdata[0], wgt_p0_rdata[0]};

  fde_sram_512x32 u_wgt0 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .p0_en    (wgt_p0_en[0]),
    .p0_we    (wgt_p0_we[0]),
    .p0_addr  (wgt_p0_addr[0]),
    .p0_wdata (wgt_p0_wdata[0]),
    .p0_rdata (wgt_p0_rdata[0]),
    .p1_en    (wgt_p1_en[0]),
    .p1_addr  (wgt_rd_addr[1]),
    .p1_rdata (wgt_p1_rdata[0])
  );

  fde_sram_512x32 u_wgt1 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .p0_en    (wgt_p0_en[1]),
    .p0_we    (wgt_p0_we[1]),
    .p0_addr  (wgt_p0_addr[1]),
    .p0_wdata (wgt_p0_wdata[1]),
    .p0_rdata (wgt_p0_rdata[1]),
    .p1_en    (wgt_p1_en[1]),
    .p1_addr  (wgt_rd_addr[3]),
    .p1_rdata (wgt_p1_rdata[1])
  );

endmodule
