// Register port across clk_reg and clk_core, with the block's registers.
module fde_regs (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        core_rst_n,      // synchronized core reset
  input  logic        reg_rst_n,       // synchronized register port reset
  input  logic        rst_core_n,      // core reset pin

  // REGISTER PORT
  input  logic        r_req,
  input  logic        r_write,
  input  logic [15:0] r_addr,
  input  logic [31:0] r_wdata,
  output logic        r_ack,
  output logic [31:0] r_rdata,

  // CONFIGURATION
  output logic        cfg_enable,
  output logic        cfg_ref_active,
  output logic [31:0] cfg_noise,

  // REFERENCE WRITES
  output logic        ref_wr_req,
  output logic        ref_wr_sel,
  output logic [8:0]  ref_wr_addr,
  output logic [31:0] ref_wr_data,
  input  logic        ref_wr_done,
  input  logic [1:0]  ref_busy,

  // EVENTS AND LIVE STATE
  input  logic        evt_overflow,
  input  logic        evt_stray,
  input  logic        evt_malformed,
  input  logic        burst_start,
  input  logic        block_sent,
  input  logic [1:0]  ctx_open
);

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL   = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_NOISE     = 16'h000C;
  localparam logic [15:0] ADDR_REF_ADDR  = 16'h0010;
  localparam logic [15:0] ADDR_REF_DATA  = 16'h0014;
  localparam logic [15:0] ADDR_BURSTS    = 16'h0018;
  localparam logic [15:0] ADDR_BLOCKS    = 16'h001C;
  localparam logic [31:0] ID_VALUE       = 32'h0FDE_0001;

  // CROSS-DOMAIN RESETS
  // The clk_reg side sees the core reset pin through a synchronizer, so it
  // acts on it at one clk_reg edge for every flop of an access. Neither reset
  // clears a flop of the other domain.
  logic core_ready;       // core out of reset, as seen in clk_reg

  fde_sync u_core_seen (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (rst_core_n),
    .q     (core_ready)
  );

  // CLK_REG SIDE
  logic        req_q;         // request level to the core
  logic        req_in_q;      // r_req as sampled, for the end of the handshake
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_seen;      // core acknowledge in clk_reg
  logic        port_idle;
  logic        ack_core;      // core acknowledge level
  logic [31:0] rdata_core;

  fde_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (ack_core),
    .q     (ack_seen)
  );

  // The access is sampled at every edge while the port is idle, so the first
  // edge with r_req high holds it without a gate between the pins and flops.
  // The port stays busy while either side is in reset. A register reset
  // therefore holds the access flops through the cycles in which the core
  // can still commit the request that the reset withdrew.
  assign port_idle = core_ready && !req_q && !r_ack && !ack_seen;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_q    <= 1'b0;
      req_in_q <= 1'b0;
      r_ack    <= 1'b0;
    end else begin
      req_in_q <= r_req;

      if (port_idle)
        req_q <= r_req;
      else if (req_q && ack_seen)
        req_q <= 1'b0;

      if (req_q && ack_seen)
        r_ack <= 1'b1;
      else if (r_ack && !req_in_q && !ack_seen)
        r_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (port_idle) begin
      write_q <= r_write;
      addr_q  <= r_addr;
      wdata_q <= r_wdata;
    end

    if (req_q && ack_seen)
      r_rdata <= rdata_core;
  end

  // CORE SIDE HANDSHAKE
  // The request is seen after the second clk_core edge and the access is
  // committed at the third.
  logic req_seen;
  logic commit;
  logic ref_wait;         // committed REF_DATA write waiting for its memory cycle
  logic ref_keep;         // its request is still up

  fde_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (req_q),
    .q     (req_seen)
  );

  assign commit = req_seen && !ack_core && !ref_wait;

  // ACCESS DECODE
  logic wr_control;
  logic wr_status;
  logic wr_noise;
  logic wr_ref_addr;
  logic wr_ref_data;
  logic ref_accept;
  logic ref_refuse;

  assign wr_control  = commit && write_q && addr_q == ADDR_CONTROL;
  assign wr_status   = commit && write_q && addr_q == ADDR_STATUS;
  assign wr_noise    = commit && write_q && addr_q == ADDR_NOISE;
  assign wr_ref_addr = commit && write_q && addr_q == ADDR_REF_ADDR;
  assign wr_ref_data = commit && write_q && addr_q == ADDR_REF_DATA;
  assign ref_refuse  = wr_ref_data && ref_busy[!cfg_ref_active];
  assign ref_accept  = wr_ref_data && !ref_busy[!cfg_ref_active];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_core <= 1'b0;
      ref_wait <= 1'b0;
      ref_keep <= 1'b0;
    end else begin
      if (ref_wait) begin
        ref_keep <= ref_keep && req_seen;
        if (ref_wr_done) begin
          ref_wait <= 1'b0;
          ack_core <= ref_keep && req_seen;
        end
      end else if (commit) begin
        ref_wait <= ref_accept;
        ref_keep <= ref_accept;
        ack_core <= !ref_accept;
      end else begin
        ack_core <= ack_core && req_seen;
      end
    end
  end

  // REGISTERS
  logic        status_overflow;
  logic        status_stray;
  logic        status_malformed;
  logic        status_refused;
  logic [7:0]  ref_addr;
  logic [31:0] bursts;
  logic [31:0] blocks;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable       <= 1'b0;
      cfg_ref_active   <= 1'b0;
      cfg_noise        <= 32'd0;
      ref_addr         <= 8'd0;
      status_overflow  <= 1'b0;
      status_stray     <= 1'b0;
      status_malformed <= 1'b0;
      status_refused   <= 1'b0;
      bursts           <= 32'd0;
      blocks           <= 32'd0;
    end else begin
      if (wr_control) begin
        cfg_enable     <= wdata_q[0];
        cfg_ref_active <= wdata_q[4];
      end

      if (wr_noise)
        cfg_noise <= wdata_q;

      if (wr_ref_addr)
        ref_addr <= wdata_q[7:0];
      else if (ref_wait && ref_wr_done)
        ref_addr <= ref_addr + 8'd1;

      // An event in the same cycle as a write of 1 keeps the bit set.
      status_overflow  <= evt_overflow  || (status_overflow  && !(wr_status && wdata_q[0]));
      status_stray     <= evt_stray     || (status_stray     && !(wr_status && wdata_q[1]));
      status_malformed <= evt_malformed || (status_malformed && !(wr_status && wdata_q[2]));
      status_refused   <= ref_refuse    || (status_refused   && !(wr_status && wdata_q[3]));

      if (burst_start)
        bursts <= bursts + 32'd1;

      if (block_sent)
        blocks <= blocks + 32'd1;
    end
  end

  // READ DATA
  // Read data is held from the commit until the next access, so clk_reg
  // registers it while it is stable.
  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {27'd0, cfg_ref_active, 3'd0, cfg_enable};
      ADDR_STATUS:  read_value = {18'd0, ctx_open, 2'd0, ref_busy, 4'd0,
                                  status_refused, status_malformed, status_stray, status_overflow};
      ADDR_NOISE:   read_value = cfg_noise;
      ADDR_REF_ADDR: read_value = {24'd0, ref_addr};
      ADDR_BURSTS:  read_value = bursts;
      ADDR_BLOCKS:  read_value = blocks;
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (commit)
      rdata_core <= read_value;
  end

  // REFERENCE BIN MAPPING
  // Bin K sits at the digit-reversed position n, in bank B = digit sum mod 4,
  // memory B[1], address {1, copy, B[0], d3, d2, d1} with d3 = K[1:0],
  // d2 = K[3:2] and d1 = K[5:4].
  logic [1:0] ref_bank;

  assign ref_bank = ref_addr[1:0] + ref_addr[3:2] + ref_addr[5:4] + ref_addr[7:6];

  assign ref_wr_req = ref_wait;

  always_ff @(posedge clk_core) begin
    if (ref_accept) begin
      ref_wr_sel  <= ref_bank[1];
      ref_wr_addr <= {1'b1, !cfg_ref_active, ref_bank[0], ref_addr[1:0], ref_addr[3:2], ref_addr[5:4]};
      ref_wr_data <= wdata_q;
    end
  end

endmodule
