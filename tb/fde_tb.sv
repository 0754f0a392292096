`timescale 1ns/1ps

// Self-checking top-level testbench of the SC-FDE burst demodulator.
module fde_tb;

  // REGISTER MAP
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_NOISE       = 16'h000C;
  localparam logic [15:0] REG_REF_ADDR    = 16'h0010;
  localparam logic [15:0] REG_REF_DATA    = 16'h0014;
  localparam logic [15:0] REG_BURSTS      = 16'h0018;
  localparam logic [15:0] REG_BLOCKS      = 16'h001C;
  localparam logic [15:0] REG_LLR_CONTROL = 16'h0020;
  localparam logic [15:0] REG_LLR_SCALE   = 16'h0024;
  localparam logic [31:0] ID_VALUE        = 32'h0FDE0001;
  localparam logic [31:0] STATUS_DEFINED  = 32'h0000_330F;
  localparam int          STATUS_STICKY   = 4;

  // LIMITS FROM THE SPECIFICATION
  localparam int SYMBOLS           = 224;
  localparam int LATENCY_TARGET    = 700;
  localparam int THROUGHPUT_TARGET = 650;
  localparam int FIRST_BLOCK_BOUND = 2200;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES  = 4;

  // BENCH SIZES AND TIMING
  localparam int     WEST_DEPTH   = 65536;
  localparam int     EAST_DEPTH   = 65536;
  localparam int     BLOCK_DEPTH  = 1024;
  localparam int     BURST_DEPTH  = 256;
  localparam int     EVENT_DEPTH  = 4096;
  localparam real    DRIVE_NS     = 1.0;     // inputs change this long after the rising edge
  localparam longint REG_HALF_PS  = 20000;
  localparam longint REG_PHASE_PS = 7300;    // first clk_reg edge, unrelated to clk_core
  localparam int     STATUS_SLACK = 20;      // clk_core cycles from an accepted sample to its status bit
  localparam int     IDLE_LIMIT   = 30000;   // clk_core cycles without a west or east transfer, over twice the reference load
  localparam int     ACCESS_LIMIT = 400;     // clk_reg cycles for one register access

  // LINE FLAGS OF THE WEST STREAM
  localparam int OPENS        = 0;
  localparam int BLOCK_END    = 1;
  localparam int OVERFLOW     = 2;
  localparam int STRAY        = 3;
  localparam int MALFORMED    = 4;
  localparam int TRAINING_END = 5;
  localparam int EXTRA_STRAY  = -2;    // west_line_on_bus of a stray sample the bench adds

  // PORTS
  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        w_valid;
  logic        w_ready;
  logic [11:0] w_i;
  logic [11:0] w_q;
  logic [3:0]  w_carrier;
  logic [7:0]  w_tag;
  logic        w_first;
  logic        w_last;
  logic        e_valid;
  logic        e_ready;
  logic [7:0]  e_i;
  logic [7:0]  e_q;
  logic [3:0]  e_carrier;
  logic [7:0]  e_tag;
  logic        e_first;
  logic        e_last;
  logic        r_req;
  logic        r_ack;
  logic        r_write;
  logic [15:0] r_addr;
  logic [31:0] r_wdata;
  logic [31:0] r_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  // RUN SETTINGS
  string       test_name = "workload";
  string       case_name = "workload";
  string       next_case = "";
  bit          latency_run = 0;
  bit          first_block_run = 0;
  bit          latency_trace = 0;     // +latency_trace prints the latency of every block
  int unsigned seed = 1;
  real         period_ns = 12.121;
  longint      core_half_ps = 6061;
  longint      core_period_ps = 12122;

  // CASE DATA
  logic [39:0] west_mem [WEST_DEPTH];
  logic [31:0] east_mem [EAST_DEPTH];
  logic [31:0] ref_mem [512];
  logic [31:0] cfg [16];
  int          west_lines = 0;
  int          east_lines = 0;
  int          switch_line = -1;
  int          blocks_per_burst = 0;

  // WEST STREAM AS THE SPECIFICATION READS IT
  logic [5:0]  line_flags [WEST_DEPTH];
  logic [1:0]  line_open_change [WEST_DEPTH];   // 1 opens a burst, 2 closes one, 0 neither or both
  int          line_aborted [WEST_DEPTH];       // burst that the sample aborts, or -1
  int          line_burst [WEST_DEPTH];
  int          line_block [WEST_DEPTH];
  int          block_line [BLOCK_DEPTH];
  int          block_burst [BLOCK_DEPTH];
  int          block_number [BLOCK_DEPTH];
  bit          block_closes [BLOCK_DEPTH];
  int          burst_first_line [BURST_DEPTH];
  logic [3:0]  burst_carrier [BURST_DEPTH];
  logic [7:0]  burst_tag [BURST_DEPTH];
  int          block_count = 0;
  int          burst_total = 0;
  int          carrier_total = 0;
  logic [3:0]  sticky_events = 0;

  // CLOCK EDGES
  longint      cycle = 0;

  // WEST STATE
  int          west_line_on_bus = -1;
  bit          west_took = 0;
  bit          west_abort = 0;
  bit          west_done = 1;
  int          west_hold = -1;
  int          west_waiting_at = -1;
  int          west_accepted = 0;
  longint      west_last_accept_cycle = 0;
  longint      west_last_accept_ps = 0;
  longint      block_end_cycle [BLOCK_DEPTH];
  longint      training_end_cycle [BURST_DEPTH];

  // EAST STATE
  int          east_index = 0;
  int          east_end = 0;
  int          east_checked = 0;
  int          ready_mode = 0;
  longint      block_first_cycle [BLOCK_DEPTH];
  bit          block_done [BLOCK_DEPTH];
  logic [31:0] east_previous = 0;
  bit          east_previous_valid = 0;
  bit          east_previous_ready = 0;
  bit          core_reset_seen = 0;
  longint      stall_start = -1;
  longint      stall_cycles = 0;
  bit          stall_done = 0;

  // FIGURES
  int          latency_max = 0;
  int          latency_block = -1;
  string       latency_case = "";
  int          latency_count = 0;
  int          first_block_max = 0;
  int          first_block_count = 0;

  // REGISTER HOST
  bit          host_go = 0;
  bit          host_done = 0;
  bit          host_write = 0;
  logic [15:0] host_addr = 0;
  logic [31:0] host_wdata = 0;
  logic [31:0] host_rdata = 0;
  bit          host_avoid_core_edges = 0;
  bit          host_aborted = 0;
  bit          host_raised = 0;
  longint      host_req_ps = 0;
  longint      host_sample_ps = 0;
  longint      host_ack_ps = -1;
  int          host_cycles = 0;
  int          host_hold = 0;         // clk_reg cycles that r_req stays high after r_ack
  bit          enable_bit = 0;
  bit          ref_active = 0;
  int          copy_with_a = 0;
  logic [31:0] noise_value = 0;
  int          handshake_cycles = 8;

  // EXPECTED STATUS AND COUNTERS
  int          burst_copy [BURST_DEPTH];
  longint      burst_open_at [BURST_DEPTH];
  longint      burst_training_at [BURST_DEPTH];
  longint      burst_abort_at [BURST_DEPTH];
  longint      burst_sent_at [BURST_DEPTH];
  longint      open_change_ps [EVENT_DEPTH];
  int          open_change_count [EVENT_DEPTH];
  int          open_changes = 0;
  int          open_now = 0;
  longint      sticky_first_ps [STATUS_STICKY];
  longint      sticky_last_ps [STATUS_STICKY];
  longint      clear_req_ps [STATUS_STICKY];
  longint      clear_ack_ps [STATUS_STICKY];
  longint      burst_open_ps [EVENT_DEPTH];
  longint      block_done_ps [EVENT_DEPTH];
  int          burst_open_count = 0;
  int          block_done_count = 0;
  longint      core_reset_ps = -1;
  longint      core_release_ps = -1;
  longint      reg_reset_ps = -1;
  bit          expect_ready_low = 0;

  // CHECKING
  int          errors = 0;
  bit          checks_on = 0;
  int          idle_cycles = 0;
  longint      cycle_limit = 2000000;

  // RANDOM STREAMS
  int unsigned random_west_state = 1;
  int unsigned random_east_state = 1;
  int unsigned random_reset_state = 1;

  // HELPERS

  // The time goes through a real variable because Verilator evaluates
  // $realtime inside an integer cast as $time, in whole nanoseconds.
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 8) begin
      $display("stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned xorshift(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned random_west();
    random_west_state = xorshift(random_west_state);
    return random_west_state;
  endfunction

  function automatic int unsigned random_east();
    random_east_state = xorshift(random_east_state);
    return random_east_state;
  endfunction

  function automatic int unsigned random_reset();
    random_reset_state = xorshift(random_reset_state);
    return random_reset_state;
  endfunction

  // Rising edges of clk_core fall at core_half_ps + k * core_period_ps.
  function automatic longint next_core_edge(longint time_ps);
    longint count;
    if (time_ps < core_half_ps) return core_half_ps;
    count = (time_ps - core_half_ps) / core_period_ps + 1;
    return core_half_ps + count * core_period_ps;
  endfunction

  function automatic longint core_edge_distance(longint time_ps);
    longint next_edge;
    longint previous_edge;
    next_edge = next_core_edge(time_ps);
    previous_edge = next_edge - core_period_ps;
    if (time_ps - previous_edge < next_edge - time_ps) return time_ps - previous_edge;
    return next_edge - time_ps;
  endfunction

  // Rising edges of clk_reg fall at REG_PHASE_PS + j * 2 * REG_HALF_PS.
  function automatic longint reg_edge_offset(longint time_ps);
    longint offset;
    offset = (time_ps - REG_PHASE_PS) % (2 * REG_HALF_PS);
    if (offset < 0) offset += 2 * REG_HALF_PS;
    return offset;
  endfunction

  // A reset is placed clear of every clk_core edge and of the host's own drive instant.
  function automatic longint place_reset(longint time_ps);
    longint offset;
    for (int step = 0; step < 200; step++) begin
      offset = reg_edge_offset(time_ps);
      if (core_edge_distance(time_ps) >= 1000 && offset >= 2500 && offset <= 2 * REG_HALF_PS - 1500) return time_ps;
      time_ps += 700;
    end
    return time_ps;
  endfunction

  task automatic wait_until(longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now) #((time_ps - now) / 1000.0);
  endtask

  task automatic core_cycles(int count);
    if (count > 0) begin
      repeat (count) @(posedge clk_core);
      #(DRIVE_NS);
    end
  endtask

  function automatic int blocks_before(int line);
    int count;
    count = 0;
    while (count < block_count && block_line[count] < line) count++;
    return count;
  endfunction

  // CASE FILES

  task automatic clear_case_state();
    for (int index = 0; index < BLOCK_DEPTH; index++) begin
      block_end_cycle[index] = -1;
      block_first_cycle[index] = -1;
      block_done[index] = 0;
    end
    for (int index = 0; index < BURST_DEPTH; index++) begin
      training_end_cycle[index] = -1;
      burst_copy[index] = 0;
      burst_open_at[index] = -1;
      burst_training_at[index] = -1;
      burst_abort_at[index] = -1;
      burst_sent_at[index] = -1;
    end
  endtask

  task automatic load_case();
    string base;
    for (int index = 0; index < 16; index++) cfg[index] = 32'h0;
    base = {"tests/cases/", case_name};
    $readmemh({base, "_cfg.hex"}, cfg);
    $readmemh({base, "_west.hex"}, west_mem);
    $readmemh({base, "_east.hex"}, east_mem);
    $readmemh({base, "_ref.hex"}, ref_mem);
    noise_value = cfg[0];
    west_lines = int'(cfg[1]);
    east_lines = int'(cfg[2]);
    switch_line = (cfg[4] == 32'hFFFF_FFFF) ? -1 : int'(cfg[4]);
    blocks_per_burst = int'(cfg[5]);
    if (west_lines <= 0 || west_lines > WEST_DEPTH || east_lines < 0 || east_lines > EAST_DEPTH)
      fail($sformatf("case %s is missing or out of range (west %0d, east %0d lines)", case_name, west_lines, east_lines));
  endtask

  // Burst handling as the block specification states it, applied to the whole west
  // stream in the order of presentation, which is also the order of acceptance.
  task automatic parse_case();
    bit         context_open [2];
    logic [3:0] context_carrier [2];
    int         context_sample [2];
    int         context_burst [2];
    logic [3:0] carriers_seen [16];
    int         found;
    int         free;
    int         sample;
    logic [39:0] word;
    bit         first;
    bit         last;
    logic [3:0] carrier;

    for (int slot = 0; slot < 2; slot++) begin
      context_open[slot] = 0;
      context_carrier[slot] = 0;
      context_sample[slot] = 0;
      context_burst[slot] = -1;
    end
    for (int index = 0; index < 16; index++) carriers_seen[index] = 0;
    block_count = 0;
    burst_total = 0;
    carrier_total = 0;

    sticky_events = 4'b0;
    for (int line = 0; line < west_lines; line++) begin
      word = west_mem[line];
      first = word[39];
      last = word[38];
      carrier = word[35:32];
      line_flags[line] = 6'b0;
      line_burst[line] = -1;
      line_block[line] = -1;
      line_open_change[line] = 2'd0;
      line_aborted[line] = -1;
      if (word[37:36] != 2'b00) fail($sformatf("west line %0d has bits 37:36 set", line));

      found = -1;
      for (int slot = 0; slot < 2; slot++)
        if (found < 0 && context_open[slot] && context_carrier[slot] == carrier) found = slot;

      if (first) begin
        if (found >= 0) begin
          line_flags[line][MALFORMED] = 1'b1;
          line_aborted[line] = context_burst[found];
          free = found;
        end else if (context_open[0] && context_open[1]) begin
          line_flags[line][OVERFLOW] = 1'b1;
          free = -1;
        end else begin
          free = context_open[0] ? 1 : 0;
        end
        if (free >= 0) begin
          if (burst_total >= BURST_DEPTH) begin
            fail("too many bursts in the case");
            return;
          end
          context_open[free] = 1;
          context_carrier[free] = carrier;
          context_sample[free] = 0;
          context_burst[free] = burst_total;
          burst_first_line[burst_total] = line;
          burst_carrier[burst_total] = carrier;
          burst_tag[burst_total] = word[31:24];
          line_flags[line][OPENS] = 1'b1;
          line_burst[line] = burst_total;
          if (found < 0) line_open_change[line] = 2'd1;
          burst_total++;
          if (carriers_seen[carrier] == 0) begin
            carriers_seen[carrier] = 1;
            carrier_total++;
          end
          if (last) begin
            line_flags[line][MALFORMED] = 1'b1;
            line_aborted[line] = burst_total - 1;
            line_open_change[line] = (found < 0) ? 2'd0 : 2'd2;
            context_open[free] = 0;
          end
        end
      end else if (found < 0) begin
        line_flags[line][STRAY] = 1'b1;
      end else begin
        context_sample[found]++;
        sample = context_sample[found];
        line_burst[line] = context_burst[found];
        if (sample >= 543 && (sample - 287) % 256 == 0) begin
          if (block_count >= BLOCK_DEPTH) begin
            fail("too many data blocks in the case");
            return;
          end
          line_flags[line][BLOCK_END] = 1'b1;
          line_block[line] = block_count;
          block_line[block_count] = line;
          block_burst[block_count] = context_burst[found];
          block_number[block_count] = (sample - 287) / 256;
          block_closes[block_count] = last;
          block_count++;
          if (last) begin
            context_open[found] = 0;
            line_open_change[line] = 2'd2;
          end
        end else if (last) begin
          line_flags[line][MALFORMED] = 1'b1;
          line_aborted[line] = context_burst[found];
          line_open_change[line] = 2'd2;
          context_open[found] = 0;
        end else if (sample == 287) begin
          line_flags[line][TRAINING_END] = 1'b1;
        end
      end
      sticky_events = sticky_events | {1'b0, line_flags[line][MALFORMED], line_flags[line][STRAY], line_flags[line][OVERFLOW]};
    end

    if (block_count * SYMBOLS != east_lines)
      fail($sformatf("case %s: the west stream ends %0d data blocks, the east file holds %0d lines", case_name, block_count, east_lines));
    // Words 6 to 8 and 10 and 13 of the configuration are the generator's own counts.
    if (burst_total != int'(cfg[6]))
      fail($sformatf("case %s: the west stream opens %0d bursts, word 6 expects %0d", case_name, burst_total, cfg[6]));
    if (block_count != int'(cfg[7]))
      fail($sformatf("case %s: the west stream ends %0d data blocks, word 7 expects %0d", case_name, block_count, cfg[7]));
    if (sticky_events != cfg[8][3:0])
      fail($sformatf("case %s: the west stream sets sticky bits %b, word 8 expects %b", case_name, sticky_events, cfg[8][3:0]));
    if (case_name == "reset" && (burst_total < 4 || burst_first_line[2] != int'(cfg[10]) ||
                                 blocks_before(burst_first_line[2]) * SYMBOLS != int'(cfg[13])))
      fail($sformatf("case %s: burst 2 starts at west line %0d and east line %0d, words 10 and 13 give %0d and %0d",
                     case_name, burst_first_line[2], blocks_before(burst_first_line[2]) * SYMBOLS, cfg[10], cfg[13]));

    // Each expected block must carry its burst's carrier, tag and flags.
    for (int block = 0; block < block_count && block * SYMBOLS < east_lines; block++) begin
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        logic [31:0] expected;
        logic [31:0] fields;
        expected = east_mem[block * SYMBOLS + symbol];
        fields = {(block_number[block] == 1 && symbol == 0), (block_closes[block] && symbol == SYMBOLS - 1), 2'b00,
                  burst_carrier[block_burst[block]], burst_tag[block_burst[block]], 16'h0};
        if (expected[31:16] != fields[31:16]) begin
          fail($sformatf("case %s: east line %0d (block %0d symbol %0d) has flags and fields %h, the west stream gives %h",
                         case_name, block * SYMBOLS + symbol, block, symbol, expected[31:16], fields[31:16]));
          return;
        end
      end
    end
  endtask

  // CLOCKS

  task automatic run_core_clock();
    clk_core = 1'b0;
    forever begin
      #(core_half_ps / 1000.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_reg_clock();
    clk_reg = 1'b0;
    #(REG_PHASE_PS / 1000.0);
    forever begin
      clk_reg = 1'b1;
      #(REG_HALF_PS / 1000.0);
      clk_reg = 1'b0;
      #(REG_HALF_PS / 1000.0);
    end
  endtask

  // CORE DOMAIN MONITOR

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    idle_cycles = idle_cycles + 1;
    if (checks_on) begin
      if (rst_core_n === 1'b0) begin
        if (w_ready !== 1'b0) fail("w_ready is high while rst_core_n is asserted");
        if (e_valid !== 1'b0) fail("e_valid is high while rst_core_n is asserted");
        east_previous_valid = 0;
      end else begin
        if (w_valid === 1'b1 && w_ready === 1'b1) west_accept();
        if (expect_ready_low && w_ready === 1'b1) fail("w_ready is high while CONTROL.enable is 0");
        east_observe();
      end
      if (idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("watchdog: no west or east transfer for %0d cycles (west line %0d, east line %0d)",
                       IDLE_LIMIT, west_line_on_bus, east_index));
        $finish;
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
        $finish;
      end
    end
  end

  function automatic void note_sticky(int bit_index, longint time_ps);
    sticky_last_ps[bit_index] = time_ps;
    if (sticky_first_ps[bit_index] < 0 && time_ps > clear_ack_ps[bit_index]) sticky_first_ps[bit_index] = time_ps;
  endfunction

  function automatic void note_open_count(int count, longint time_ps);
    open_now = count;
    if (open_changes < EVENT_DEPTH) begin
      open_change_ps[open_changes] = time_ps;
      open_change_count[open_changes] = count;
      open_changes++;
    end
  endfunction

  function automatic void west_accept();
    int line;
    logic [5:0] flags;
    logic [39:0] word;
    longint time_ps;
    line = west_line_on_bus;
    idle_cycles = 0;
    if (line == EXTRA_STRAY && !west_took) begin
      west_took = 1;
      west_last_accept_ps = now_ps();
      note_sticky(1, west_last_accept_ps);
      return;
    end
    if (line < 0 || west_took) begin
      fail("a west sample was accepted that the bench did not present");
      return;
    end
    word = west_mem[line];
    if ({w_first, w_last, 2'b00, w_carrier, w_tag, w_i, w_q} !== word) fail($sformatf("west payload differs from line %0d", line));
    west_took = 1;
    west_accepted++;
    west_last_accept_cycle = cycle;
    time_ps = now_ps();
    west_last_accept_ps = time_ps;
    flags = line_flags[line];
    if (flags[OPENS] && burst_open_count < EVENT_DEPTH) begin
      burst_open_ps[burst_open_count] = time_ps;
      burst_open_count++;
    end
    if (flags[OPENS]) begin
      burst_copy[line_burst[line]] = ref_active ? 1 : 0;
      burst_open_at[line_burst[line]] = time_ps;
    end
    if (line_aborted[line] >= 0) burst_abort_at[line_aborted[line]] = time_ps;
    if (flags[TRAINING_END]) burst_training_at[line_burst[line]] = time_ps;
    if (line_open_change[line] != 2'd0) note_open_count(open_now + ((line_open_change[line] == 2'd1) ? 1 : -1), time_ps);
    if (flags[OVERFLOW]) note_sticky(0, time_ps);
    if (flags[STRAY]) note_sticky(1, time_ps);
    if (flags[MALFORMED]) note_sticky(2, time_ps);
    if (flags[TRAINING_END]) training_end_cycle[line_burst[line]] = cycle;
    if (flags[BLOCK_END]) block_end_cycle[line_block[line]] = cycle;
  endfunction

  function automatic void east_observe();
    logic [31:0] seen;
    logic [31:0] expected;
    int block;
    int symbol;
    int latency;
    seen = {e_first, e_last, 2'b00, e_carrier, e_tag, e_i, e_q};

    if (core_reset_seen) begin
      core_reset_seen = 0;
    end else if (east_previous_valid && !east_previous_ready) begin
      if (e_valid !== 1'b1) fail("e_valid fell without a transfer");
      else if (seen !== east_previous) fail($sformatf("east payload changed under e_valid: %h became %h", east_previous, seen));
    end
    east_previous = seen;
    east_previous_valid = (e_valid === 1'b1);
    east_previous_ready = (e_ready === 1'b1);

    if (e_valid === 1'b1 && e_ready === 1'b1) begin
      idle_cycles = 0;
      if (east_index >= east_end) begin
        fail($sformatf("extra east symbol %h after the %0d expected", seen, east_end));
        return;
      end
      block = east_index / SYMBOLS;
      symbol = east_index % SYMBOLS;
      expected = east_mem[east_index];
      if (seen !== expected)
        fail($sformatf("east line %0d (block %0d, symbol %0d): expected first %b last %b carrier %0d tag %h i %0d q %0d, seen first %b last %b carrier %0d tag %h i %0d q %0d",
                       east_index, block, symbol,
                       expected[31], expected[30], expected[27:24], expected[23:16], $signed(expected[15:8]), $signed(expected[7:0]),
                       seen[31], seen[30], seen[27:24], seen[23:16], $signed(seen[15:8]), $signed(seen[7:0])));
      east_checked++;
      if (symbol == 0) begin
        block_first_cycle[block] = cycle;
        if (block_end_cycle[block] < 0) begin
          fail($sformatf("block %0d leaves the east port before its last sample was accepted", block));
        end else begin
          latency = int'(cycle - block_end_cycle[block]);
          latency_count++;
          if (latency > latency_max) begin
            latency_max = latency;
            latency_block = block;
            latency_case = case_name;
          end
          if (latency_trace)
            $display("LATENCY block %0d burst %0d carrier %0d tag %h number %0d: last sample at cycle %0d, first symbol at cycle %0d, %0d cycles",
                     block, block_burst[block], burst_carrier[block_burst[block]], burst_tag[block_burst[block]],
                     block_number[block], block_end_cycle[block], cycle, latency);
          if (latency_run && latency > LATENCY_TARGET)
            fail($sformatf("block %0d: latency %0d cycles exceeds %0d", block, latency, LATENCY_TARGET));
        end
        if (block_number[block] == 1) burst_sent_at[block_burst[block]] = now_ps();
        if (block_number[block] == 1 && training_end_cycle[block_burst[block]] >= 0) begin
          latency = int'(cycle - training_end_cycle[block_burst[block]]);
          first_block_count++;
          if (latency > first_block_max) first_block_max = latency;
          if (first_block_run && latency > FIRST_BLOCK_BOUND)
            fail($sformatf("burst %0d: first-block delay %0d cycles exceeds %0d", block_burst[block], latency, FIRST_BLOCK_BOUND));
        end
      end
      if (symbol == SYMBOLS - 1) begin
        block_done[block] = 1;
        if (block_done_count < EVENT_DEPTH) begin
          block_done_ps[block_done_count] = now_ps();
          block_done_count++;
        end
      end
      east_index++;
    end
  endfunction

  // REGISTER DOMAIN MONITOR

  logic reg_previous_ack = 0;
  logic reg_previous_req = 0;
  int   reg_edges = 0;              // clk_reg edges since rst_reg_n was last low
  int   reg_previous_edges = 0;

  // The first access after rst_reg_n is sampled at the fifth edge at the
  // earliest, and its acknowledge then passes a two-stage synchronizer, so
  // r_ack cannot rise before the seventh edge.
  always @(posedge clk_reg) begin
    reg_edges = (rst_reg_n === 1'b1) ? reg_edges + 1 : 0;
    if (checks_on) begin
      if (rst_reg_n === 1'b0 && r_ack !== 1'b0) fail("r_ack is high while rst_reg_n is asserted");
      // A change seen at this edge happened at the edge before.
      if (r_ack === 1'b1 && reg_previous_ack === 1'b0) begin
        if (reg_previous_req !== 1'b1) fail("r_ack rose without a request");
        if (reg_previous_edges < 7)
          fail($sformatf("r_ack rose at clk_reg edge %0d after the release of rst_reg_n", reg_previous_edges));
      end
      if (r_ack === 1'b0 && reg_previous_ack === 1'b1 && reg_previous_req === 1'b1 && rst_reg_n === 1'b1)
        fail("r_ack fell while r_req was high");
    end
    reg_previous_ack = r_ack;
    reg_previous_req = r_req;
    reg_previous_edges = reg_edges;
  end

  // REGISTER HOST

  // The host is one process, so every access follows the four-phase rule and no two overlap.
  task automatic run_host();
    longint edge_ps;
    forever begin
      wait (host_go);
      host_aborted = 0;
      host_raised = 0;
      host_ack_ps = -1;
      wait (r_ack === 1'b0 && rst_reg_n === 1'b1);
      @(posedge clk_reg);
      edge_ps = now_ps();
      while (host_avoid_core_edges && core_edge_distance(edge_ps + 2 * REG_HALF_PS) < 1500) begin
        @(posedge clk_reg);
        edge_ps = now_ps();
      end
      #(DRIVE_NS);
      host_cycles = 0;
      if (rst_reg_n !== 1'b1) begin
        host_aborted = 1;
      end else begin
        r_write = host_write;
        r_addr = host_addr;
        r_wdata = host_wdata;
        r_req = 1'b1;
        host_req_ps = now_ps();
        host_sample_ps = edge_ps + 2 * REG_HALF_PS;
        host_raised = 1;
      end
      while (!host_aborted) begin
        @(posedge clk_reg);
        #(DRIVE_NS);
        host_cycles++;
        if (r_req === 1'b0) host_aborted = 1;
        else if (r_ack === 1'b1) break;
        if (host_cycles > ACCESS_LIMIT) begin
          fail($sformatf("no r_ack for the access to %h", host_addr));
          host_aborted = 1;
        end
      end
      if (!host_aborted) begin
        host_ack_ps = now_ps();
        host_rdata = r_rdata;
        for (int hold = 0; hold < host_hold && rst_reg_n === 1'b1; hold++) begin
          @(posedge clk_reg);
          #(DRIVE_NS);
          host_cycles++;
          if (r_ack === 1'b1 && r_rdata !== host_rdata)
            fail($sformatf("r_rdata changed from %h to %h while r_ack is high", host_rdata, r_rdata));
        end
        r_req = 1'b0;
        while (r_ack !== 1'b0 && host_cycles <= ACCESS_LIMIT && rst_reg_n === 1'b1) begin
          @(posedge clk_reg);
          #(DRIVE_NS);
          host_cycles++;
        end
        if (host_cycles > ACCESS_LIMIT) fail($sformatf("r_ack stays high after the access to %h", host_addr));
      end
      host_go = 0;
      host_done = 1;
    end
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] result);
    host_write = write;
    host_addr = address;
    host_wdata = data;
    host_done = 0;
    host_raised = 0;
    host_go = 1;
    wait (host_done);
    result = host_rdata;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_access(1'b0, address, 32'h0, data);
    if (host_aborted) fail($sformatf("%s: read of %h was not acknowledged", what, address));
    else if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic write_control();
    reg_write(REG_CONTROL, {27'h0, ref_active, 3'b000, enable_bit});
  endtask

  // STATUS AND COUNTER EXPECTATIONS

  // 1 when the bit must be set, 0 when it must be clear, 2 when the read may have met the event.
  function automatic int sticky_expect(int bit_index, longint request_ps);
    longint slack;
    slack = STATUS_SLACK * core_period_ps;
    if (sticky_first_ps[bit_index] >= 0 && sticky_first_ps[bit_index] < request_ps - slack) return 1;
    if (sticky_last_ps[bit_index] < 0) return 0;
    if (clear_req_ps[bit_index] >= 0 && sticky_last_ps[bit_index] < clear_req_ps[bit_index] - slack &&
        clear_ack_ps[bit_index] < request_ps) return 0;
    return 2;
  endfunction

  // Open bursts between two times, for the count of set open bits.
  function automatic void open_range(longint from_ps, longint until_ps, output int low, output int high);
    int count;
    count = 0;
    for (int index = 0; index < open_changes && open_change_ps[index] <= from_ps; index++) count = open_change_count[index];
    low = count;
    high = count;
    for (int index = 0; index < open_changes; index++) begin
      if (open_change_ps[index] > from_ps && open_change_ps[index] <= until_ps) begin
        if (open_change_count[index] < low) low = open_change_count[index];
        if (open_change_count[index] > high) high = open_change_count[index];
      end
    end
  endfunction

  // A copy is surely busy while a burst that took it is between its first sample and
  // sample 287, and surely free once each burst that took it has sent its first
  // symbol or aborted before sample 287. Returns 1, 0, or 2 for either.
  function automatic int busy_expect(int copy, longint request_ps, longint ack_ps);
    longint slack;
    bit settled;
    slack = STATUS_SLACK * core_period_ps;
    settled = 1;
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_open_at[burst] >= 0 && burst_open_at[burst] > core_reset_ps && burst_copy[burst] == copy) begin
        if (burst_open_at[burst] < request_ps - slack &&
            !(burst_training_at[burst] >= 0 && burst_training_at[burst] <= ack_ps) &&
            !(burst_abort_at[burst] >= 0 && burst_abort_at[burst] <= ack_ps)) return 1;
        if (burst_open_at[burst] <= ack_ps &&
            !(burst_sent_at[burst] >= 0 && burst_sent_at[burst] < request_ps - slack) &&
            !(burst_abort_at[burst] >= 0 && burst_abort_at[burst] < request_ps - slack && burst_training_at[burst] < 0))
          settled = 0;
      end
    end
    return settled ? 0 : 2;
  endfunction

  function automatic void sticky_reset();
    for (int index = 0; index < STATUS_STICKY; index++) begin
      sticky_first_ps[index] = -1;
      sticky_last_ps[index] = -1;
      clear_req_ps[index] = -1;
      clear_ack_ps[index] = -1;
    end
  endfunction

  // Bursts opened (which 0) or blocks sent (which 1) since the last core reset, up to a time.
  function automatic int count_events(int which, longint until_ps);
    int count;
    longint time_ps;
    count = 0;
    for (int index = 0; index < ((which == 0) ? burst_open_count : block_done_count); index++) begin
      time_ps = (which == 0) ? burst_open_ps[index] : block_done_ps[index];
      if (time_ps > core_reset_ps && time_ps <= until_ps) count++;
    end
    return count;
  endfunction

  task automatic check_status(input string what, output logic [31:0] data);
    int expected;
    int low;
    int high;
    reg_read(REG_STATUS, data);
    if (host_aborted) return;
    if ((data & ~STATUS_DEFINED) != 0) fail($sformatf("%s: STATUS %h has reserved bits set", what, data));
    for (int index = 0; index < STATUS_STICKY; index++) begin
      expected = sticky_expect(index, host_req_ps);
      if (expected != 2 && data[index] != expected[0])
        fail($sformatf("%s: STATUS bit %0d reads %b, expected %0d (STATUS %h)", what, index, data[index], expected, data));
    end
    open_range(host_req_ps - STATUS_SLACK * core_period_ps, host_ack_ps, low, high);
    if (int'(data[12]) + int'(data[13]) < low || int'(data[12]) + int'(data[13]) > high)
      fail($sformatf("%s: STATUS %h shows %0d open bursts, expected %0d to %0d", what, data, int'(data[12]) + int'(data[13]), low, high));
    for (int copy = 0; copy < 2; copy++) begin
      expected = busy_expect(copy, host_req_ps, host_ack_ps);
      if (expected != 2 && data[8 + copy] != expected[0])
        fail($sformatf("%s: STATUS %h, ref_busy%0d expected %0d", what, data, copy, expected));
    end
  endtask

  task automatic clear_status(input logic [3:0] mask);
    logic [31:0] unused;
    longint request_ps;
    reg_access(1'b1, REG_STATUS, {28'h0, mask}, unused);
    request_ps = host_req_ps;
    for (int index = 0; index < STATUS_STICKY; index++) begin
      if (mask[index]) begin
        clear_req_ps[index] = request_ps;
        clear_ack_ps[index] = host_ack_ps;
        sticky_first_ps[index] = -1;
      end
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] data;
    int low;
    int high;
    longint slack;
    slack = STATUS_SLACK * core_period_ps;
    reg_read(REG_BURSTS, data);
    if (!host_aborted) begin
      low = count_events(0, host_req_ps - slack);
      high = count_events(0, host_ack_ps);
      if (int'(data) < low || int'(data) > high) fail($sformatf("%s: BURSTS reads %0d, expected %0d to %0d", what, data, low, high));
    end
    reg_read(REG_BLOCKS, data);
    if (!host_aborted) begin
      low = count_events(1, host_req_ps - slack);
      high = count_events(1, host_ack_ps);
      if (int'(data) < low || int'(data) > high) fail($sformatf("%s: BLOCKS reads %0d, expected %0d to %0d", what, data, low, high));
    end
  endtask

  // One pass of reads and harmless writes that may meet traffic.
  task automatic poll_registers(input string what);
    logic [31:0] data;
    check_status(what, data);
    if (!host_aborted && data[3:0] != 4'b0) clear_status(data[3:0]);
    check_counters(what);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_NOISE, noise_value, what);
    reg_expect(REG_CONTROL, {27'h0, ref_active, 3'b000, enable_bit}, what);
    reg_expect(REG_LLR_CONTROL, 32'h0, what);
    reg_read(REG_REF_ADDR, data);
    reg_write(REG_REF_ADDR, {24'h0, data[7:0] + 8'd77});
    reg_expect(REG_REF_ADDR, {24'h0, data[7:0] + 8'd77}, what);
    reg_write(REG_NOISE, noise_value);
    reg_write(16'h0044, 32'hFFFF_FFFF);
    reg_expect(16'h0044, 32'h0, what);
  endtask

  // WEST DRIVER

  task automatic present(int line);
    logic [39:0] word;
    word = west_mem[line];
    w_first = word[39];
    w_last = word[38];
    w_carrier = word[35:32];
    w_tag = word[31:24];
    w_i = word[23:12];
    w_q = word[11:0];
    west_line_on_bus = line;
    west_took = 0;
    w_valid = 1'b1;
  endtask

  task automatic start_west(int first_line, int end_line);
    west_done = 0;
    fork drive_west(first_line, end_line); join_none
  endtask

  task automatic idle_west(int count);
    w_valid = 1'b0;
    west_line_on_bus = -1;
    core_cycles(count);
  endtask

  // Waits the bench adds before a line, by run.
  task automatic west_spacing(int line);
    int block;
    int earlier;
    logic [5:0] flags;
    flags = line_flags[line];

    // Bursts after the first start on an idle block in these runs.
    if (flags[OPENS] && line_burst[line] > 0 && (first_block_run || latency_run)) begin
      earlier = blocks_before(line);
      if (earlier > 0) while (!block_done[earlier - 1] && !west_abort) core_cycles(1);
      idle_west(32);
    end

    // In the latency run the second burst presents each block's last sample once the block
    // before has started to leave, so that block still drains, and the third burst once it has left.
    if (flags[BLOCK_END] && latency_run) begin
      block = line_block[line];
      if (block > 0 && block_burst[block - 1] == block_burst[block]) begin
        if (block_burst[block] == 1) while (block_first_cycle[block - 1] < 0 && !west_abort) core_cycles(1);
        if (block_burst[block] >= 2) begin
          while (!block_done[block - 1] && !west_abort) core_cycles(1);
          idle_west(16);
        end
      end
    end

    if (ready_mode == 1) begin
      int unsigned draw;
      draw = random_west() % 1000;
      if (draw < 250) idle_west(1 + int'(random_west() % 4));
      else if (draw < 265) idle_west(20 + int'(random_west() % 180));
    end
  endtask

  task automatic drive_west(int first_line, int end_line);
    west_abort = 0;
    core_cycles(1);
    for (int line = first_line; line < end_line && !west_abort; line++) begin
      w_valid = 1'b0;
      west_line_on_bus = -1;
      west_spacing(line);
      if (west_hold == line) begin
        w_valid = 1'b0;
        west_line_on_bus = -1;
        west_waiting_at = line;
        while (west_hold == line && !west_abort) core_cycles(1);
        west_waiting_at = -1;
      end
      if (west_abort) break;
      // A sample met by a core reset stays on the port until the reset ends.
      present(line);
      do core_cycles(1); while (!west_took && !(west_abort && rst_core_n === 1'b1));
    end
    w_valid = 1'b0;
    west_line_on_bus = -1;
    west_done = 1;
  endtask

  // EAST READY

  // The backpressure run mixes random duty phases and one long stall that must fill the block.
  task automatic drive_east_ready();
    int unsigned duty;
    int phase;
    duty = 1000;
    phase = 0;
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      if (ready_mode == 0) begin
        e_ready = 1'b1;
      end else begin
        if (phase == 0) begin
          case (random_east() % 5)
            0: duty = 1000;
            1: duty = 700;
            2: duty = 500;
            3: duty = 200;
            default: duty = 900;
          endcase
          phase = 64 + int'(random_east() % 512);
        end
        phase--;
        e_ready = (random_east() % 1000) < duty;
        if (ready_mode == 1 && stall_start < 0 && east_index >= 600) begin
          stall_start = cycle;
          stall_cycles = 8000;
        end
        if (stall_start >= 0 && !stall_done) begin
          e_ready = 1'b0;
          if (cycle >= stall_start + stall_cycles) begin
            stall_done = 1;
            if (west_done) begin
              $display("note: the west stream ended before the long east stall, so w_ready under it is not judged");
            end else if (west_last_accept_cycle > stall_start + stall_cycles - 2000) begin
              fail($sformatf("w_ready still accepts samples %0d cycles into a long east stall", west_last_accept_cycle - stall_start));
            end else begin
              $display("long east stall: last west sample accepted %0d cycles after the stall began", west_last_accept_cycle - stall_start);
            end
          end
        end
      end
    end
  endtask

  // RESETS

  function automatic void core_reset_asserted();
    core_reset_ps = now_ps();
    core_reset_seen = 1;
    west_abort = 1;
    enable_bit = 0;
    ref_active = 0;
    expect_ready_low = 0;
    sticky_reset();
    note_open_count(0, core_reset_ps);
  endfunction

  task automatic pulse_core_reset(longint at_ps);
    wait_until(at_ps);
    rst_core_n = 1'b0;
    core_reset_asserted();
    $display("rst_core_n asserted at %0.3f ns for %0d cycles", $realtime, CORE_RESET_CYCLES);
    #((CORE_RESET_CYCLES * core_period_ps) / 1000.0);
    rst_core_n = 1'b1;
    core_release_ps = now_ps();
  endtask

  task automatic pulse_reg_reset(longint at_ps);
    wait_until(at_ps);
    rst_reg_n = 1'b0;
    r_req = 1'b0;
    reg_reset_ps = now_ps();
    $display("rst_reg_n asserted at %0.3f ns for %0d cycles", $realtime, REG_RESET_CYCLES);
    #((REG_RESET_CYCLES * 2 * REG_HALF_PS) / 1000.0);
    rst_reg_n = 1'b1;
  endtask

  // Both resets, in an order and spacing drawn from the seed.
  task automatic pulse_both_resets(longint at_ps);
    longint gap;
    gap = longint'(random_reset() % 20000);
    if (random_reset() % 2 == 0) begin
      fork
        pulse_core_reset(at_ps);
        pulse_reg_reset(place_reset(at_ps + gap));
      join
    end else begin
      fork
        pulse_reg_reset(at_ps);
        pulse_core_reset(place_reset(at_ps + gap));
      join
    end
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_asserted();

    // From a random start a reset net may already be low, so the flops behind it
    // see no falling edge and clear only at a clock edge. Outputs are judged from
    // the third edge of each clock.
    fork
      repeat (2) @(posedge clk_core);
      repeat (2) @(posedge clk_reg);
    join
    checks_on = 1;
    #(10 * core_period_ps / 1000.0);
    rst_core_n = 1'b1;
    core_release_ps = now_ps();
    #(160.0 + 37.0);
    rst_reg_n = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "first access after reset");
  endtask

  // RESETS DURING AN ACCESS
  localparam int SWEEP_NOISE    = 0;
  localparam int SWEEP_CONTROL  = 1;
  localparam int SWEEP_REF_DATA = 2;
  localparam int SWEEP_READ     = 3;

  int sweep_points = 0;
  int sweep_either = 0;
  int sweep_early = 0;
  int sweep_late = 0;

  function automatic string sweep_reset_name(int kind);
    if (kind == 0) return "rst_core_n";
    if (kind == 1) return "rst_reg_n";
    return "both resets";
  endfunction

  function automatic longint next_reg_edge(longint time_ps);
    return time_ps - reg_edge_offset(time_ps) + 2 * REG_HALF_PS;
  endfunction

  function automatic longint reset_in_window(longint from_ps, longint until_ps);
    longint time_ps;
    for (int attempt = 0; attempt < 100; attempt++) begin
      time_ps = place_reset(from_ps + longint'(random_reset()) % (until_ps - from_ps));
      if (time_ps > from_ps && time_ps < until_ps) return time_ps;
    end
    return -1;
  endfunction

  // The sweep writes copy 1, which CONTROL.ref_active = 0 leaves inactive.
  function automatic logic [31:0] reference_bin(logic [7:0] bin);
    return (copy_with_a == 1 || switch_line < 0) ? ref_mem[bin] : ref_mem[256 + bin];
  endfunction

  // One access meets a reset in one cycle of its transfer, and the outcome is
  // read back. Anchor 0 counts clk_core cycles from the commit edge, anchor 1
  // clk_reg cycles from the sampling edge. kind is 0 for rst_core_n, 1 for
  // rst_reg_n and 2 for both. A partial access would show, because each write
  // changes every bit it can, and a REF_DATA write puts the right value into a
  // bin that holds its inverse. The traffic after the sweep reads the bins
  // that a write must have reached, and the bench writes the others again.
  task automatic handshake_reset(int kind, int access, int anchor, int index, int point);
    logic [31:0] prior;
    logic [31:0] written;
    logic [31:0] early;
    logic [31:0] late;
    logic [31:0] seen;
    logic [31:0] rdata;
    logic [15:0] address;
    logic [7:0]  bin;
    longint      sample_ps;
    longint      commit_ps;
    longint      window_ps;
    longint      reset_ps;
    longint      first_ps;
    longint      second_ps;
    longint      ack_edge_ps;
    int          allowed;
    int          outcome;
    string       cycle_clock;
    string       access_name;
    string       what;
    string       found;

    // SET UP
    bin = 8'(2 + (point * 11) % 250);
    case (access)
      SWEEP_NOISE: begin
        address = REG_NOISE;
        prior = (kind == 1 && point % 2 == 1) ? 32'hFFFF_FFFF : 32'h0;
        written = ~prior;
        reg_write(REG_NOISE, prior);
      end
      SWEEP_CONTROL: begin
        address = REG_CONTROL;
        prior = (kind == 1 && point % 2 == 1) ? 32'h11 : 32'h0;
        written = prior ^ 32'h11;
        reg_write(REG_CONTROL, prior);
      end
      SWEEP_REF_DATA: begin
        address = REG_REF_DATA;
        prior = {24'h0, bin};
        written = reference_bin(bin);
        reg_write(REG_CONTROL, 32'h0);
        reg_write(REG_REF_ADDR, prior);
        reg_write(REG_REF_DATA, ~written);
        reg_write(REG_REF_ADDR, prior);
      end
      default: begin
        address = REG_NOISE;
        prior = 32'hA5C3_3C5A;
        written = 32'h0;
        reg_write(REG_NOISE, prior);
      end
    endcase

    // OUTCOMES
    // A core reset leaves an access either performed after it on reset state
    // (early) or acknowledged before it and undone (late). A register reset
    // leaves a write either without effect (early) or taken whole (late).
    case (kind)
      0: begin
        early = (access == SWEEP_REF_DATA) ? 32'h1 : (access == SWEEP_READ) ? 32'h0 : written;
        late = (access == SWEEP_READ) ? prior : 32'h0;
      end
      1: begin
        early = prior;
        late = (access == SWEEP_REF_DATA) ? prior + 32'h1 : written;
      end
      default: begin
        early = 32'h0;
        late = 32'h0;
      end
    endcase

    // ACCESS AND RESET
    // The access is raised two clk_reg edges after an edge whose sampling edge
    // is clear of clk_core edges, so a reset can also be placed before r_req rises.
    host_avoid_core_edges = 1;
    do @(posedge clk_reg); while (core_edge_distance(now_ps() + 4 * REG_HALF_PS) < 1500);
    sample_ps = now_ps() + 4 * REG_HALF_PS;
    #(DRIVE_NS);
    commit_ps = next_core_edge(sample_ps) + 2 * core_period_ps;
    if (anchor == 0) begin
      window_ps = commit_ps + index * core_period_ps;
      reset_ps = reset_in_window(window_ps, window_ps + core_period_ps);
    end else begin
      window_ps = sample_ps + index * 2 * REG_HALF_PS;
      reset_ps = reset_in_window(window_ps, window_ps + 2 * REG_HALF_PS);
    end
    if (reset_ps < 0) begin
      fail("bench: no reset time clear of both clocks in the chosen cycle");
      host_avoid_core_edges = 0;
      return;
    end
    host_hold = 2;
    fork
      reg_access(access != SWEEP_READ, address, written, rdata);
      case (kind)
        0: pulse_core_reset(reset_ps);
        1: pulse_reg_reset(reset_ps);
        default: pulse_both_resets(reset_ps);
      endcase
    join
    host_hold = 0;
    host_avoid_core_edges = 0;
    if (host_raised && host_sample_ps != sample_ps)
      fail($sformatf("bench: the access was raised for a sampling edge at %0.3f ns, not %0.3f ns",
                     host_sample_ps / 1000.0, sample_ps / 1000.0));

    // EITHER WINDOW
    // A core reset from the first clk_reg edge after the earlier possible
    // commit edge to the third after the later one, or a register reset
    // between the first two clk_core edges after the sampling edge, may give
    // either outcome.
    if (kind == 0) begin
      first_ps = next_reg_edge(commit_ps);
      second_ps = next_reg_edge(next_reg_edge(next_reg_edge(commit_ps + core_period_ps)));
    end else begin
      first_ps = commit_ps - 2 * core_period_ps;
      second_ps = commit_ps - core_period_ps;
    end
    allowed = (kind == 2) ? 0 : (reset_ps < first_ps) ? 0 : (reset_ps < second_ps) ? 1 : 2;

    cycle_clock = "clk_reg";
    if (anchor == 0) cycle_clock = "clk_core";
    case (access)
      SWEEP_NOISE: access_name = $sformatf("NOISE %h to %h", prior, written);
      SWEEP_CONTROL: access_name = $sformatf("CONTROL %h to %h", prior, written);
      SWEEP_REF_DATA: access_name = $sformatf("REF_DATA to bin %0d", bin);
      default: access_name = "NOISE read";
    endcase
    ack_edge_ps = host_ack_ps - longint'(DRIVE_NS * 1000.0);
    what = $sformatf("%s %0.1f ns from the sampling edge (commit edge at %0.1f ns, %s cycle %0d), %s",
                     sweep_reset_name(kind), (reset_ps - sample_ps) / 1000.0, (commit_ps - sample_ps) / 1000.0,
                     cycle_clock, index, access_name);
    if (host_aborted) what = {what, ", no r_ack"};
    else what = {what, $sformatf(", r_ack at %0.1f ns", (ack_edge_ps - sample_ps) / 1000.0)};

    // ACKNOWLEDGE
    if (kind == 0 && host_aborted) fail({what, ": not acknowledged"});
    if (kind == 1 && !host_aborted && ack_edge_ps > reset_ps) fail({what, ": acknowledged after the reset"});
    if (kind == 2 && !host_aborted && ack_edge_ps > reg_reset_ps) fail({what, ": acknowledged after rst_reg_n"});

    // READ BACK
    // This read starts in the first clk_reg cycle after the reset ends unless
    // the access itself was still running.
    case (access)
      SWEEP_NOISE: reg_read(REG_NOISE, seen);
      SWEEP_CONTROL: reg_read(REG_CONTROL, seen);
      SWEEP_REF_DATA: reg_read(REG_REF_ADDR, seen);
      default: begin
        seen = rdata;
        if (kind != 1) reg_expect(REG_NOISE, 32'h0, {what, ", NOISE after the reset"});
      end
    endcase
    if (host_aborted) begin
      fail({what, ": read-back not acknowledged"});
      return;
    end

    sweep_points++;
    if (allowed == 1) sweep_either++;
    outcome = (seen === early) ? 0 : (seen === late) ? 2 : -1;
    if (kind == 2 && access == SWEEP_READ) outcome = (ack_edge_ps < 0) ? 0 : (rdata === prior) ? 0 : -1;
    if (outcome == 0) sweep_early++;
    if (outcome == 2) sweep_late++;
    found = "reset state";
    if (kind == 0 && outcome == 0) found = "performed after the reset";
    if (kind == 0 && outcome == 2) found = "acknowledged before the reset and undone";
    if (kind == 1 && outcome == 0) found = "no effect";
    if (kind == 1 && outcome == 2) found = "taken whole";
    if (outcome < 0)
      fail($sformatf("%s: reads %h, neither %h nor %h", what, seen, early, late));
    else if (allowed == 0 && outcome == 2)
      fail($sformatf("%s: %s, reads %h where %h was expected", what, found, seen, early));
    else if (allowed == 2 && outcome == 0)
      fail($sformatf("%s: %s, reads %h where %h was expected", what, found, seen, late));
    else if (allowed == 1)
      $display("%s: %s, either outcome allowed", what, found);
    else
      $display("%s: %s", what, found);
    if (kind == 0 && outcome == 0 && ack_edge_ps <= core_release_ps)
      fail({what, ": acknowledged before the core reset ended, yet performed after it"});

    // REPAIR
    if (access == SWEEP_REF_DATA && !(kind == 0 && outcome == 2) && !(kind == 1 && outcome == 2)) begin
      if (kind == 0) begin
        reg_write(REG_REF_ADDR, 32'h0);
        reg_write(REG_REF_DATA, reference_bin(8'h0));
      end
      reg_write(REG_REF_ADDR, prior);
      reg_write(REG_REF_DATA, written);
    end
  endtask

  // Each access in each clk_core cycle from before its sampling edge to after
  // its commit edge, and in each clk_reg cycle from two before the sampling edge
  // to past the end of the handshake, which covers the acknowledge.
  task automatic handshake_sweep(int kind);
    int point;
    int last_cycle;
    sweep_points = 0;
    sweep_either = 0;
    sweep_early = 0;
    sweep_late = 0;
    last_cycle = handshake_cycles + 3;
    for (int access = SWEEP_NOISE; access <= SWEEP_READ; access++) begin
      if (kind == 1 && access == SWEEP_READ) continue;
      point = 0;
      for (int index = -5; index <= 4; index++) handshake_reset(kind, access, 0, index, point++);
      for (int index = -2; index <= last_cycle; index++) handshake_reset(kind, access, 1, index, point++);
    end
    if (kind == 0)
      $display("%0d accesses met rst_core_n: %0d performed after it, %0d acknowledged before it, %0d where either is allowed",
               sweep_points, sweep_early, sweep_late, sweep_either);
    else if (kind == 1)
      $display("%0d accesses met rst_reg_n: %0d without effect, %0d taken whole, %0d where either is allowed",
               sweep_points, sweep_early, sweep_late, sweep_either);
    else
      $display("%0d accesses met both resets, and each left the reset state", sweep_points);
  endtask

  // SETUP

  // Copy A goes to the inactive copy, which then becomes active.
  task automatic load_first_copy(input bit check_address);
    reg_write(REG_REF_ADDR, 32'h0);
    for (int bin = 0; bin < 256; bin++) begin
      reg_write(REG_REF_DATA, ref_mem[bin]);
      if (check_address && bin == 2) reg_expect(REG_REF_ADDR, 32'h3, "REF_ADDR after three REF_DATA writes");
    end
    copy_with_a = ref_active ? 0 : 1;
    if (check_address) reg_expect(REG_REF_ADDR, 32'h0, "REF_ADDR after 256 REF_DATA writes");
    ref_active = !ref_active;
    write_control();
  endtask

  // B, or A again when the case has no switch, goes to the copy that is now inactive.
  // No burst takes that copy, so these writes may meet traffic.
  task automatic load_second_copy();
    reg_write(REG_REF_ADDR, 32'h0);
    for (int bin = 0; bin < 256; bin++) reg_write(REG_REF_DATA, (switch_line >= 0) ? ref_mem[256 + bin] : ref_mem[bin]);
    reg_expect(REG_REF_ADDR, 32'h0, "REF_ADDR after loading the second copy");
  endtask

  task automatic load_references(input bit check_address);
    load_first_copy(check_address);
    load_second_copy();
  endtask

  task automatic program_block();
    reg_write(REG_NOISE, noise_value);
    reg_expect(REG_NOISE, noise_value, "NOISE");
    enable_bit = 1;
    write_control();
    reg_expect(REG_CONTROL, {27'h0, ref_active, 3'b000, enable_bit}, "CONTROL");
  endtask

  task automatic measure_handshake();
    reg_write(REG_REF_ADDR, 32'h0);
    handshake_cycles = host_cycles;
    $display("a register write takes %0d clk_reg cycles from its sampling edge to r_ack low", handshake_cycles);
  endtask

  function automatic bit traffic_finished();
    return west_done && east_index >= east_end;
  endfunction

  task automatic finish_traffic(input string what);
    while (!traffic_finished()) begin
      poll_registers(what);
      core_cycles(1);
    end
    core_cycles(300);
  endtask

  task automatic final_checks();
    logic [31:0] data;
    check_status("end of run", data);
    check_counters("end of run");
    if (east_index != east_end) fail($sformatf("%0d east symbols seen, %0d expected", east_index, east_end));
    reg_expect(REG_BLOCKS, count_events(1, now_ps()), "BLOCKS at the end");
    reg_expect(REG_BURSTS, count_events(0, now_ps()), "BURSTS at the end");
    clear_status(4'hF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing every sticky bit at the end");
  endtask

  // A stray sample meets a W1C of STATUS.stray at edges around the commit edge. The
  // block's input pipeline delays the event by a depth the bench cannot see, so the
  // read-back must turn from clear to set exactly once as the sample moves later.
  task automatic sticky_collision_sweep();
    logic [31:0] data;
    longint commit_ps;
    longint target_ps;
    int offset;
    bit turned;
    int previous;
    turned = 0;
    previous = -1000;
    for (int step = -6; step <= 8; step++) begin
      clear_status(4'b0010);
      host_avoid_core_edges = 1;
      host_raised = 0;
      fork
        reg_write(REG_STATUS, 32'h2);
        begin
          wait (host_raised);
          commit_ps = next_core_edge(host_sample_ps) + 2 * core_period_ps;
          target_ps = commit_ps + step * core_period_ps - core_period_ps + longint'(DRIVE_NS * 1000.0);
          if (target_ps > now_ps()) wait_until(target_ps);
          else core_cycles(1);
          w_first = 1'b0;
          w_last = 1'b0;
          w_carrier = 4'd7;
          w_tag = 8'h0;
          west_line_on_bus = EXTRA_STRAY;
          west_took = 0;
          w_valid = 1'b1;
          do core_cycles(1); while (!west_took);
          w_valid = 1'b0;
          west_line_on_bus = -1;
        end
      join
      host_avoid_core_edges = 0;
      offset = int'((west_last_accept_ps - commit_ps) / core_period_ps);
      reg_read(REG_STATUS, data);
      if (offset > previous) begin
        $display("stray sample accepted %0d cycles from the W1C commit edge: STATUS.stray reads %b", offset, data[1]);
        if (data[1] === 1'b1) turned = 1;
        else if (turned) fail($sformatf("STATUS.stray is clear for a stray sample %0d cycles after the W1C commit edge, set for an earlier one", offset));
        previous = offset;
      end
    end
    if (!turned) fail("STATUS.stray stays clear for stray samples up to 8 cycles after a W1C commit edge");
    core_cycles(40);
    clear_status(4'b0010);
    check_status("after the collision sweep", data);
  endtask

  // RUNS

  task automatic run_traffic();
    load_first_copy(0);
    program_block();
    east_index = 0;
    east_end = east_lines;
    ready_mode = (test_name == "backpressure") ? 1 : 0;
    start_west(0, west_lines);
    load_second_copy();
    finish_traffic({test_name, " traffic"});
    final_checks();
    if (test_name == "malformed") sticky_collision_sweep();
    if (test_name == "backpressure" && !stall_done) fail("the long east stall did not take place");
  endtask

  // Sign-off allows the bench twelve runs, so a traffic run may play more
  // cases after its own, in the order that +then lists them, separated by
  // commas. A core reset before each gives it the state of a fresh run, and
  // its bursts are counted from that reset.
  task automatic run_next_cases();
    int first;
    first = 0;
    for (int index = 0; index <= next_case.len(); index++) begin
      if (index == next_case.len() || next_case.substr(index, index) == ",") begin
        if (index > first) run_next_case(next_case.substr(first, index - 1));
        first = index + 1;
      end
    end
  endtask

  task automatic run_next_case(input string name);
    if (errors > 0) return;
    pulse_core_reset(place_reset(now_ps() + 1000));
    case_name = name;
    clear_case_state();
    load_case();
    parse_case();
    cycle_limit = cycle + 40 * longint'(west_lines + east_lines) + 400000;
    $display("then case %s: %0d west lines, %0d bursts, %0d data blocks", case_name, west_lines, burst_total, block_count);
    if (errors > 0) return;
    reg_expect(REG_ID, ID_VALUE, "access in the first clk_reg cycle after the reset between cases");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after the reset between cases");
    run_traffic();
  endtask

  // Reset values, masks, read-only and unlisted addresses, before any traffic.
  task automatic register_map_checks();
    logic [15:0] unlisted [8];
    logic [15:0] address;
    unlisted = '{16'h0028, 16'h002C, 16'h0006, 16'h0013, 16'h0104, 16'h4010, 16'h8004, 16'hFFFC};

    reg_expect(REG_ID, ID_VALUE, "ID reset value");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset value");
    reg_expect(REG_NOISE, 32'h0, "NOISE reset value");
    reg_expect(REG_REF_ADDR, 32'h0, "REF_ADDR reset value");
    reg_expect(REG_REF_DATA, 32'h0, "REF_DATA reads 0");
    reg_expect(REG_BURSTS, 32'h0, "BURSTS reset value");
    reg_expect(REG_BLOCKS, 32'h0, "BLOCKS reset value");
    reg_expect(REG_LLR_CONTROL, 32'h0, "LLR_CONTROL reset value");
    reg_expect(REG_LLR_SCALE, 32'h0, "LLR_SCALE reset value");
    for (int index = 0; index < 8; index++) reg_expect(unlisted[index], 32'h0, "unlisted address reads 0");

    for (int index = 0; index < 8; index++) reg_write(unlisted[index], 32'hFFFF_FFFF);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_BURSTS, 32'hFFFF_FFFF);
    reg_write(REG_BLOCKS, 32'hFFFF_FFFF);
    reg_write(REG_LLR_CONTROL, 32'hFFFF_FFFF);
    reg_write(REG_LLR_SCALE, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int index = 0; index < 8; index++) reg_expect(unlisted[index], 32'h0, "unlisted address ignores writes");
    reg_expect(REG_ID, ID_VALUE, "ID ignores writes");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after writes elsewhere");
    reg_expect(REG_STATUS, 32'h0, "STATUS after writes of ones");
    reg_expect(REG_NOISE, 32'h0, "NOISE after writes elsewhere");
    reg_expect(REG_REF_ADDR, 32'h0, "REF_ADDR after writes elsewhere");
    reg_expect(REG_BURSTS, 32'h0, "BURSTS ignores writes");
    reg_expect(REG_BLOCKS, 32'h0, "BLOCKS ignores writes");
    reg_expect(REG_LLR_CONTROL, 32'h0, "LLR_CONTROL ignores writes");
    reg_expect(REG_LLR_SCALE, 32'h0, "LLR_SCALE ignores writes");

    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h0000_0011, "CONTROL keeps bits 0 and 4 only");
    reg_write(REG_CONTROL, 32'h0000_0010);
    reg_expect(REG_CONTROL, 32'h0000_0010, "CONTROL.ref_active alone");
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL cleared");
    reg_write(REG_NOISE, 32'hFFFF_FFFF);
    reg_expect(REG_NOISE, 32'hFFFF_FFFF, "NOISE all ones");
    reg_write(REG_NOISE, 32'h1234_5678);
    reg_expect(REG_NOISE, 32'h1234_5678, "NOISE pattern");
    reg_write(REG_NOISE, 32'h0);
    reg_write(REG_REF_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_REF_ADDR, 32'h0000_00FF, "REF_ADDR keeps bits 7:0");
    reg_write(REG_REF_ADDR, 32'h0000_01A5);
    reg_expect(REG_REF_ADDR, 32'h0000_00A5, "REF_ADDR pattern");
    reg_write(REG_REF_DATA, 32'hFFFF_FFFF);
    reg_expect(REG_REF_ADDR, 32'h0000_00A6, "REF_ADDR increments after a REF_DATA write");
    reg_expect(REG_REF_DATA, 32'h0, "REF_DATA reads 0 after a write");
    reg_write(REG_REF_ADDR, 32'h0000_00FF);
    reg_write(REG_REF_DATA, 32'h0);
    reg_expect(REG_REF_ADDR, 32'h0, "REF_ADDR wraps from 255 to 0");
    reg_expect(REG_STATUS, 32'h0, "STATUS after register checks");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    int other_copy;
    bit switched;
    bit rewrote;
    bit paused;
    int step;

    register_map_checks();
    load_references(1);
    reg_write(REG_NOISE, noise_value);
    reg_expect(REG_NOISE, noise_value, "NOISE");
    other_copy = 1 - copy_with_a;
    east_index = 0;
    east_end = east_lines;

    // Hold the first burst after its first sample, so its copy is busy and its training far off.
    west_hold = 1;
    enable_bit = 1;
    write_control();
    start_west(0, west_lines);
    while (west_waiting_at != 1) core_cycles(1);
    core_cycles(10);
    reg_read(REG_STATUS, data);
    if (data[8 + copy_with_a] !== 1'b1) fail($sformatf("STATUS %h: ref_busy%0d is clear after a burst took that copy", data, copy_with_a));
    if (data[8 + other_copy] !== 1'b0) fail($sformatf("STATUS %h: ref_busy%0d is set with no burst on that copy", data, other_copy));
    if (data[13:12] != 2'b01 && data[13:12] != 2'b10) fail($sformatf("STATUS %h: one burst is open, the open bits disagree", data));
    ref_active = (other_copy == 1);
    write_control();
    reg_write(REG_REF_ADDR, 32'h37);
    reg_write(REG_REF_DATA, 32'hDEAD_BEEF);
    note_sticky(3, host_ack_ps - STATUS_SLACK * core_period_ps);
    reg_read(REG_STATUS, data);
    if (data[3] !== 1'b1) fail($sformatf("STATUS %h: ref_refused is clear after a REF_DATA write to a busy copy", data));
    reg_expect(REG_REF_ADDR, 32'h37, "REF_ADDR after a refused REF_DATA write");
    ref_active = (copy_with_a == 1);
    write_control();
    clear_status(4'b1000);
    check_status("after clearing ref_refused", data);
    west_hold = switch_line;

    // Accesses during traffic, the enable pause, a rewrite of the idle copy and the switch.
    switched = (switch_line < 0);
    rewrote = 0;
    paused = 0;
    step = 0;
    while (!traffic_finished()) begin
      if (!switched && west_waiting_at == switch_line) begin
        reg_read(REG_STATUS, data);
        $display("copy switch before west line %0d, STATUS %h", switch_line, data);
        if (data[13:12] == 2'b00) $display("note: no burst is open at the copy switch");
        ref_active = (other_copy == 1);
        write_control();
        switched = 1;
        west_hold = -1;
      end else if (!rewrote && !switched && west_accepted > 400) begin
        // The idle copy holds B, so writing the same bins again changes nothing.
        reg_write(REG_REF_ADDR, 32'd100);
        for (int bin = 100; bin < 164; bin++) reg_write(REG_REF_DATA, ref_mem[256 + bin]);
        reg_expect(REG_REF_ADDR, 32'd164, "REF_ADDR after writes to the idle copy during traffic");
        check_status("after writes to the idle copy", data);
        rewrote = 1;
      end else if (!paused && west_accepted > 1500) begin
        enable_bit = 0;
        write_control();
        core_cycles(8);
        expect_ready_low = 1;
        core_cycles(300);
        expect_ready_low = 0;
        enable_bit = 1;
        write_control();
        paused = 1;
      end else begin
        poll_registers($sformatf("registers during traffic, step %0d", step));
        step++;
      end
      core_cycles(1);
    end
    core_cycles(300);
    if (!rewrote) fail("the idle copy was not rewritten during traffic");
    if (!paused) fail("CONTROL.enable was not cleared during traffic");
    if (!switched) fail("the reference copy was not switched");
    final_checks();
    reg_expect(REG_STATUS, 32'h0, "STATUS live bits after traffic");
  endtask

  // Core reset or both resets at a random moment of traffic, then a fresh start.
  task automatic run_reset_fresh(int kind);
    int restart_line;
    int restart_east;
    int moment;
    int delay;
    longint reset_ps;

    load_references(0);
    program_block();
    measure_handshake();
    restart_line = burst_first_line[burst_total / 2];
    restart_east = blocks_before(restart_line) * SYMBOLS;
    east_index = 0;
    east_end = restart_east;
    ready_mode = 2;
    start_west(0, restart_line);

    moment = 287 + int'(random_reset() % (restart_line - 300));
    delay = int'(random_reset() % 1500);
    while (west_accepted <= moment) core_cycles(1);
    core_cycles(delay);
    reset_ps = now_ps() + 1000 + longint'(random_reset() % (core_period_ps - 2000));
    if (kind == 0) pulse_core_reset(place_reset(reset_ps));
    else pulse_both_resets(place_reset(reset_ps));
    $display("reset after west line %0d and %0d more cycles: %0d of %0d east symbols had left", moment, delay, east_index, restart_east);

    reg_expect(REG_ID, ID_VALUE, "access in the first clk_reg cycle after the reset");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after the reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after the reset");
    reg_expect(REG_BURSTS, 32'h0, "BURSTS after the reset");
    reg_expect(REG_BLOCKS, 32'h0, "BLOCKS after the reset");
    reg_expect(REG_REF_ADDR, 32'h0, "REF_ADDR after the reset");
    while (!west_done) core_cycles(1);
    core_cycles(200);

    handshake_sweep(kind);

    // The rest of the case takes the copy that the sweep wrote, so its output
    // shows a bin that a REF_DATA write missed or took in part.
    ref_active = 1;
    program_block();
    east_index = restart_east;
    east_end = east_lines;
    start_west(restart_line, west_lines);
    finish_traffic("after the reset");
    final_checks();
  endtask

  // Register reset in mid-traffic, then in every cycle of a transfer while the west port is idle.
  task automatic run_reset_reg();
    int restart_line;
    int restart_east;
    int moment;
    longint reset_ps;
    bit done;
    logic [31:0] data;

    load_references(0);
    program_block();
    measure_handshake();
    restart_line = burst_first_line[burst_total / 2];
    restart_east = blocks_before(restart_line) * SYMBOLS;
    east_index = 0;
    east_end = restart_east;
    ready_mode = 2;
    start_west(0, restart_line);

    moment = 100 + int'(random_reset() % 1000);
    while (west_accepted <= moment) core_cycles(1);
    reset_ps = place_reset(now_ps() + 5000 + longint'(random_reset() % 200000));
    done = 0;
    fork
      begin
        pulse_reg_reset(reset_ps);
        done = 1;
      end
      while (!done && rst_reg_n === 1'b1) check_status("reads around a register reset", data);
    join
    reg_expect(REG_ID, ID_VALUE, "access in the first clk_reg cycle after the register reset");
    reg_expect(REG_CONTROL, {27'h0, ref_active, 3'b000, enable_bit}, "CONTROL after a register reset");
    reg_expect(REG_NOISE, noise_value, "NOISE after a register reset");

    // The sweep rewrites NOISE and CONTROL, so it waits for the first bursts to leave.
    finish_traffic("after the register reset in traffic");
    handshake_sweep(1);

    ref_active = 1;
    program_block();
    east_end = east_lines;
    start_west(restart_line, west_lines);
    finish_traffic("after the register resets");
    final_checks();
  endtask

  // MAIN

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("then=%s", next_case));
    void'($value$plusargs("period_ns=%f", period_ns));
    latency_trace = $test$plusargs("latency_trace");
    core_half_ps = longint'(period_ns * 500.0 + 0.5);
    core_period_ps = 2 * core_half_ps;
    random_west_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    random_east_state = 32'h6C8E9CF5 ^ (seed * 32'h85EBCA6B);
    random_reset_state = 32'h1B873593 ^ (seed * 32'hC2B2AE35);
    if (random_west_state == 0) random_west_state = 1;
    if (random_east_state == 0) random_east_state = 1;
    if (random_reset_state == 0) random_reset_state = 1;
    latency_run = (test_name == "latency");
    first_block_run = (test_name == "first_block");
    case_name = (test_name == "reset_core" || test_name == "reset_reg" || test_name == "reset_both") ? "reset" : test_name;

    w_valid = 1'b0;
    w_i = 0;
    w_q = 0;
    w_carrier = 0;
    w_tag = 0;
    w_first = 0;
    w_last = 0;
    e_ready = 1'b1;
    r_req = 1'b0;
    r_write = 1'b0;
    r_addr = 0;
    r_wdata = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    sticky_reset();
    clear_case_state();
    load_case();
    parse_case();
    cycle_limit = 40 * longint'(west_lines + east_lines) + 400000;
    $display("run %s, seed %0d, clk_core period %0d ps, case %s: %0d west lines, %0d bursts, %0d data blocks",
             test_name, seed, core_period_ps, case_name, west_lines, burst_total, block_count);
    if (errors > 0) begin
      $display("BENCH FAIL the case could not be read");
      $finish;
    end

    fork
      run_core_clock();
      run_reg_clock();
      run_host();
      drive_east_ready();
    join_none

    initial_reset();

    case (test_name)
      "workload", "latency", "first_block", "short_burst", "backpressure", "third_burst", "back_to_back", "malformed":
        begin
          run_traffic();
          run_next_cases();
        end
      "registers":
        run_registers();
      "reset_core":
        run_reset_fresh(0);
      "reset_both":
        run_reset_fresh(2);
      "reset_reg":
        run_reset_reg();
      default:
        fail({"unknown test ", test_name});
    endcase

    report();
    $finish;
  end

  // FIGURES AND VERDICT

  // Steady-state window for block_cycles: the bursts of all carriers advance together, so
  // one period holds carrier_total * blocks_per_burst blocks. The window starts at block
  // blocks_per_burst, after the first bursts' preamble work, ends at least blocks_per_burst
  // blocks before the last block so the drain at the end stays out, and spans whole
  // periods, each with one burst transition per carrier. Cycles are counted between the
  // acceptance of the first symbols of the window's first and end blocks. Workload:
  // blocks 16 to 80 of 96; short_burst: blocks 15 to 45 of 60.
  task automatic report();
    int period;
    int start;
    int span;
    real block_cycles;
    if (errors == 0 && (test_name == "workload" || test_name == "short_burst")) begin
      period = carrier_total * blocks_per_burst;
      start = blocks_per_burst;
      span = (period > 0) ? period * ((block_count - start - blocks_per_burst) / period) : 0;
      if (span <= 0 || block_first_cycle[start] < 0 || block_first_cycle[start + span] < 0) begin
        fail("the steady-state window for block_cycles could not be measured");
      end else begin
        block_cycles = real'(block_first_cycle[start + span] - block_first_cycle[start]) / span;
        $display("block_cycles over blocks %0d to %0d: %0.1f", start, start + span, block_cycles);
        $display("FIGURE block_cycles %0.1f", block_cycles);
        if (test_name == "short_burst" && block_cycles > THROUGHPUT_TARGET)
          fail($sformatf("%0.1f cycles per block exceeds %0d", block_cycles, THROUGHPUT_TARGET));
      end
    end
    if (errors == 0 && ready_mode == 0 && latency_count > 0) begin
      $display("largest latency %0d cycles (block %0d of case %s) over %0d blocks", latency_max, latency_block, latency_case, latency_count);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (errors == 0 && test_name == "first_block") begin
      if (first_block_count != burst_total) fail($sformatf("first-block delay measured on %0d of %0d bursts", first_block_count, burst_total));
      $display("largest first-block delay %0d cycles over %0d bursts", first_block_max, first_block_count);
      $display("FIGURE first_block_cycles %0d", first_block_max);
    end
    $display("%0d east symbols checked, %0d cycles, %0d errors", east_checked, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
  endtask

endmodule
