// Tile testbench
`timescale 1ns / 1ps

module tia_tile_tb;

  // Case limits
  localparam int MAX_WORDS = 32768;
  localparam int MAX_ITEMS = 65536;
  localparam int MAX_STEPS = 4096;
  localparam int MAX_EPOCHS = 16;
  localparam int MAX_LATENCY_WORDS = 256;
  localparam int MAX_PRINTED = 24;
  localparam int CFG_TIMEOUT = 4000;

  // Release placement. The bench aims the first read of a segment at the sixth core edge after the
  // launch of its marked word, which leaves three cycles of margin on either side of the read window
  // (entry 0 holds the word from the third to the tenth edge), because the number of cycles from the
  // sampled tb_sync edge to the first read is internal to the tile. The assumed value is RELEASE_COUNT
  // plus four register stages.
  localparam int READ_AIM = 6;
  localparam int RELEASE_STAGES = 4;

  // Latency study. The release rule puts the first read at the first core edge whose arrival at the
  // read register is at least RULE_GAP_NS after the latest lane's write of entry 0. The time base
  // starts LATENCY_LEAD edges before the launch of the marked word, and RELEASE_COUNT follows from the
  // rule as the integration notes show. The tap is sampled TAP_MARGIN_NS before the next core edge, so
  // that a tap that changes late after its edge, as with clock insertion, still counts for that edge.
  localparam real RULE_GAP_NS = 4.7;
  localparam int LATENCY_LEAD = 5;
  localparam int LATENCY_LIMIT = 10;
  localparam real TAP_MARGIN_NS = 0.3;

  // Restart at an access. A register access is carried out a fixed number of core edges after the
  // cfg_clk edge that raises it, as long as no cfg_clk edge of the access comes near a core edge. The
  // bench raises each access that meets a restart 1 ns after a cfg_clk edge in one of two phase
  // windows after a core edge, so that the next four cfg_clk edges, each PHASE_STEP_NS later in
  // phase, stay clear of the following core edge. Two accesses raised a whole number of cfg_clk
  // cycles apart, whose length misses a whole number of core periods by less than PHASE_DRIFT_NS,
  // have the same phase.
  localparam real PHASE_WINDOW0_FROM_NS = 0.8;
  localparam real PHASE_WINDOW0_TO_NS = 2.3;
  localparam real PHASE_WINDOW1_FROM_NS = 4.0;
  localparam real PHASE_WINDOW1_TO_NS = 5.5;
  localparam real PHASE_STEP_NS = 0.23;
  localparam real PHASE_DRIFT_NS = 0.05;
  localparam int PHASE_MIN_CYCLES = 24;
  localparam int ACCESS_LATENCY_LIMIT = 64;

  // Histogram access under hits. A read or take returns the hits retired before it, which lie
  // between those dispatched HIT_SETTLE core edges before its request rose and those dispatched by
  // its acknowledge, because the bench allows a hit that long from its record's dispatch to its
  // retirement.
  localparam int HIT_SETTLE = 32;
  localparam int MAX_TRACKS = 8;

  // TB_STATUS bits and events
  localparam logic [31:0] RUNNING = 32'h1;
  localparam logic [31:0] RELEASED = 32'h2;
  localparam logic [31:0] RESTARTED = 32'h4;
  localparam int EVENT_RESET = 0;
  localparam int EVENT_FIRST_START = 1;
  localparam int EVENT_RELEASE = 2;
  localparam int EVENT_RESTART = 3;
  localparam int EVENT_WRITE = 4;
  localparam int EVENT_STREAM = 5;
  localparam int EVENT_CFG_RESET = 6;
  localparam int EVENT_CFG_REQUEST = 7;
  localparam int EVENT_CORE_RESET = 8;
  localparam int EVENT_START_AFTER_RESET = 9;
  localparam int EVENT_RESTART_BEFORE_RELEASE = 10;
  localparam int EVENT_CLEAN_BLOCK = 11;
  localparam int EVENT_RESTART_BLOCK = 12;

  // Step codes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT_SLOT = 8'h01;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h02;
  localparam logic [7:0] OP_WAIT_QUIET = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_READ_ADD = 8'h12;
  localparam logic [7:0] OP_CHECK_SUM = 8'h13;
  localparam logic [7:0] OP_SNAP = 8'h14;
  localparam logic [7:0] OP_READ_WINDOW = 8'h15;
  localparam logic [7:0] OP_READ_RISING = 8'h16;
  localparam logic [7:0] OP_READ_TIME = 8'h17;
  localparam logic [7:0] OP_READ_DROPS = 8'h18;
  localparam logic [7:0] OP_FIGURE_LOST = 8'h19;
  localparam logic [7:0] OP_READ_RECORDS = 8'h1A;
  localparam logic [7:0] OP_READ_SINCE = 8'h1B;
  localparam logic [7:0] OP_READ_STATUS = 8'h1C;
  localparam logic [7:0] OP_HITS = 8'h1D;
  localparam logic [7:0] OP_READ_BUSY = 8'h1E;
  localparam logic [7:0] OP_CHECK_PAIR = 8'h1F;
  localparam logic [7:0] OP_START = 8'h20;
  localparam logic [7:0] OP_TB_SYNC_NOW = 8'h21;
  localparam logic [7:0] OP_RESTART_AT_ACCESS = 8'h22;
  localparam logic [7:0] OP_SYNC_AT_RELEASE = 8'h23;
  localparam logic [7:0] OP_RESTART_AHEAD = 8'h24;
  localparam logic [7:0] OP_RESTART_AT = 8'h25;
  localparam logic [7:0] OP_READY = 8'h30;
  localparam logic [7:0] OP_MODE = 8'h31;
  localparam logic [7:0] OP_CHECK_DONE = 8'h32;
  localparam logic [7:0] OP_FIGURE_RATE = 8'h33;
  localparam logic [7:0] OP_FIGURE_SPREAD = 8'h34;
  localparam logic [7:0] OP_READY_AT = 8'h35;
  localparam logic [7:0] OP_PART = 8'h36;
  localparam logic [7:0] OP_CORE_RESET = 8'h40;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h41;
  localparam logic [7:0] OP_CFG_RESET = 8'h42;
  localparam logic [7:0] OP_CFG_RELEASE = 8'h43;
  localparam logic [7:0] OP_LANE_RESET = 8'h44;
  localparam logic [7:0] OP_LANE_MARKER = 8'h45;
  localparam logic [7:0] OP_LANE_HOLD = 8'h46;
  localparam logic [7:0] OP_LANE_SLIP = 8'h47;
  localparam logic [7:0] OP_REQUEST = 8'h50;
  localparam logic [7:0] OP_REQUEST_WAIT = 8'h51;
  localparam logic [7:0] OP_NO_ACK = 8'h52;
  localparam logic [7:0] OP_LATENCY_PHASES = 8'h60;
  localparam logic [7:0] OP_LATENCY_START = 8'h61;
  localparam logic [7:0] OP_LATENCY_REPORT = 8'h62;
  localparam logic [7:0] OP_PHASES = 8'h70;

  // Item flags of the expectation file
  localparam int FLAG_CUT = 0;
  localparam int FLAG_RESUME = 1;
  localparam int FLAG_LOSE = 2;

  // Stream check modes
  localparam int MODE_EXACT = 0;
  localparam int MODE_DROPS = 1;
  localparam int MODE_GAPS = 2;
  localparam int MODE_IGNORE = 3;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic [3:0] fwd_clk;
  logic [3:0] fwd_rst_n;
  logic [31:0] lane_data [4];
  logic [3:0] lane_marker;
  logic tb_sync;
  wire [127:0] stream_data;
  wire [3:0] stream_keep;
  wire stream_valid;
  logic stream_ready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;
  logic [19:0] scan_in;
  wire [19:0] scan_out;
  logic scan_en;
  logic test_mode;

  tia_tile dut (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .cfg_clk      (cfg_clk),
      .cfg_rst_n    (cfg_rst_n),
      .fwd_clk0     (fwd_clk[0]),
      .fwd_clk1     (fwd_clk[1]),
      .fwd_clk2     (fwd_clk[2]),
      .fwd_clk3     (fwd_clk[3]),
      .fwd_rst_n0   (fwd_rst_n[0]),
      .fwd_rst_n1   (fwd_rst_n[1]),
      .fwd_rst_n2   (fwd_rst_n[2]),
      .fwd_rst_n3   (fwd_rst_n[3]),
      .lane0_data   (lane_data[0]),
      .lane1_data   (lane_data[1]),
      .lane2_data   (lane_data[2]),
      .lane3_data   (lane_data[3]),
      .lane0_marker (lane_marker[0]),
      .lane1_marker (lane_marker[1]),
      .lane2_marker (lane_marker[2]),
      .lane3_marker (lane_marker[3]),
      .tb_sync      (tb_sync),
      .stream_data  (stream_data),
      .stream_keep  (stream_keep),
      .stream_valid (stream_valid),
      .stream_ready (stream_ready),
      .reg_req      (reg_req),
      .reg_we       (reg_we),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_rdata    (reg_rdata),
      .reg_ack      (reg_ack),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .scan_en      (scan_en),
      .test_mode    (test_mode)
  );

  // Run settings
  string test_name;
  string case_folder;
  real period_ns;
  real cfg_period_ns;
  real cfg_phase_ns;
  real fwd_phase_ns [4];
  real data_delay_min_ns;
  real data_delay_max_ns;
  longint watchdog_cycles;
  bit settings_done = 1'b0;
  bit trace;
  real core_insertion_ns;
  real fwd_insertion_ns;

  // Drive tb_sync and stream_ready and sample the stream this much later than in the RTL. The tile's
  // port budgets count from the core clock at its registers, which a netlist with delays reaches only
  // after the clock insertion.
  real io_delay_ns;
  logic [31:0] latency_sets;

  // Case data
  logic [127:0] lane_words [MAX_WORDS];
  logic [63:0] item_lines [MAX_ITEMS];
  logic [127:0] steps [MAX_STEPS];
  int step_total;

  // Expected items by pin and epoch
  // Items of one pin and epoch lie together in flat arrays, since Icarus has no arrays of queues.
  logic [31:0] expect_item_at [MAX_ITEMS];
  logic [3:0] expect_flags_at [MAX_ITEMS];
  longint unsigned expect_time_at [MAX_ITEMS];
  int expect_first [4][MAX_EPOCHS];
  int expect_size [4][MAX_EPOCHS];

  // Stream progress by pin
  int pointer [4];
  int check_mode [4];
  int gaps_left [4];
  int epoch;
  bit stream_checking;
  longint unsigned receiver_high [5];
  longint unsigned receiver_low [5];
  bit marker_since_record [4];
  int part_records [4];
  int part_wrong [4];
  int part_errors;
  int skipped_records [4];
  int records_received [4];
  int items_received [4];
  longint first_record_edge [4];
  longint last_record_edge [4];
  longint arrival [4][MAX_ITEMS];
  int arrival_count [4];
  longint last_beat_edge;
  bit hold_pending;
  logic [127:0] held_data;
  logic [3:0] held_keep;

  // Lane timeline
  bit segment_on;
  longint segment_slot;
  int segment_first;
  int segment_count;
  longint extra_marker_slot [4];
  longint slip_slot [4];
  int marker_phase [4];
  bit lane_hold [4];

  // Latency study state
  bit latency_on;
  int latency_set;
  int latency_kind;
  int latency_read_offset;
  int latency_release;
  logic [22:0] latency_first_count;
  longint latency_edge [4][MAX_LATENCY_WORDS];
  logic [22:0] latency_last_count [4];
  real latency_tap_ns [4];
  realtime tap_change_time [4];
  int taps_seen;

  // Register port state
  int ready_mode;
  int ready_low_share;
  longint ready_change_edge;
  int ready_change_mode;
  int ready_change_share;
  logic [31:0] sums [8];
  logic [31:0] snaps [16];
  logic [31:0] last_rising [8];
  bit request_busy;
  bit request_aborted;
  logic [31:0] request_data;
  realtime request_ack_time;
  realtime request_raise_time;
  int raise_count;
  int access_cycles;
  bit port_checking;
  realtime core_release_time;
  realtime cfg_release_time;
  bit core_in_reset;
  bit cfg_in_reset;
  longint tb_sync_edge;
  longint tb_sync_level_edge;
  int tb_sync_level_cycles;
  int release_count;

  // Restart at an access
  int phase_cycles;
  longint phase_edges;
  int access_latency;

  // Hits on one bin of a histogram, by track: the hits dispatched ahead of a run of one hit every
  // cycle, the run's first and last edge, and the span of hits taken or cleared so far
  longint hits_before [MAX_TRACKS];
  longint hits_first [MAX_TRACKS];
  longint hits_last [MAX_TRACKS];
  longint taken_low [MAX_TRACKS];
  longint taken_high [MAX_TRACKS];

  // A track may be hit every second cycle, in turn with the other bin of its group. Each operation on
  // the group's histogram can then drop one hit on either bin, so dropped_high bounds the hits dropped
  // since the track's last clear.
  int hits_stride [MAX_TRACKS];
  int track_group [MAX_TRACKS];
  longint dropped_high [MAX_TRACKS];

  // Verdict
  int errors = 0;
  int printed = 0;
  int print_limit;

  // Report a failure
  function automatic void fail(string text);
    errors++;
    if (printed < print_limit) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
      printed++;
    end
  endfunction

  // Core edge index of the latest rising edge
  function automatic longint edge_now();
    return longint'($floor(($realtime - period_ns / 2.0) / period_ns + 0.001));
  endfunction

  // Time of a core edge
  function automatic realtime edge_time(longint index);
    return period_ns / 2.0 + index * period_ns;
  endfunction

  // Settings from plusargs
  initial begin
    real value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns)) cfg_period_ns = 30.30;
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase_ns)) cfg_phase_ns = 11.37;
    if (!$value$plusargs("data_min_ns=%f", data_delay_min_ns)) data_delay_min_ns = 0.8;
    if (!$value$plusargs("data_max_ns=%f", data_delay_max_ns)) data_delay_max_ns = 3.0;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 150000;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("printed=%d", print_limit)) print_limit = MAX_PRINTED;
    if (!$value$plusargs("core_insertion_ns=%f", core_insertion_ns)) core_insertion_ns = 0.0;
    if (!$value$plusargs("fwd_insertion_ns=%f", fwd_insertion_ns)) fwd_insertion_ns = 0.0;
    if (!$value$plusargs("io_delay_ns=%f", io_delay_ns)) io_delay_ns = 0.0;
    if (!$value$plusargs("latency_sets=%h", latency_sets)) latency_sets = '1;
    case_folder = {"tests/cases/tile_bench/", test_name};
    $display("tile bench: run %s, core period %0.3f ns, cfg period %0.3f ns", test_name, period_ns, cfg_period_ns);

    // Read the case
    for (int i = 0; i < MAX_STEPS; i++) steps[i] = '0;
    for (int i = 0; i < MAX_ITEMS; i++) item_lines[i] = '1;
    $readmemh({case_folder, "/lanes.hex"}, lane_words);
    $readmemh({case_folder, "/items.hex"}, item_lines);
    $readmemh({case_folder, "/steps.hex"}, steps);

    // Take the clock phases of the case, then plusargs
    for (int i = 0; i < 4; i++) fwd_phase_ns[i] = 1.0 + 1.5 * i;
    if (steps[0][127:120] == OP_PHASES) begin
      fwd_phase_ns[0] = steps[0][95:64] / 1000.0;
      fwd_phase_ns[1] = steps[0][63:32] / 1000.0;
      fwd_phase_ns[2] = steps[0][31:0] / 1000.0;
      fwd_phase_ns[3] = steps[0][119:96] / 1000.0;
    end
    if ($value$plusargs("fwd_phase_ns0=%f", value)) fwd_phase_ns[0] = value;
    if ($value$plusargs("fwd_phase_ns1=%f", value)) fwd_phase_ns[1] = value;
    if ($value$plusargs("fwd_phase_ns2=%f", value)) fwd_phase_ns[2] = value;
    if ($value$plusargs("fwd_phase_ns3=%f", value)) fwd_phase_ns[3] = value;
    for (int i = 0; i < 4; i++) begin
      if (fwd_phase_ns[i] < 0.1 || fwd_phase_ns[i] > period_ns - 0.1) begin
        fail($sformatf("forwarded clock %0d phase %0.3f ns is not within the core period", i, fwd_phase_ns[i]));
        fwd_phase_ns[i] = 1.0;
      end
    end
    $display("tile bench: forwarded clock phases %0.3f %0.3f %0.3f %0.3f ns after the core edge",
             fwd_phase_ns[0], fwd_phase_ns[1], fwd_phase_ns[2], fwd_phase_ns[3]);

    // Count the steps
    step_total = 1;
    while (step_total < MAX_STEPS && steps[step_total][127:120] != OP_END) step_total++;
    load_items();
    settings_done = 1;
  end

  // Sort expected items by pin and epoch, with the receiver's full times
  task automatic load_items();
    int pin;
    int group;
    int total;
    int lines;
    int next;
    int filled [4][MAX_EPOCHS];

    // Count the items of each pin and epoch, then place them in order
    total = 0;
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < MAX_EPOCHS; g++) begin
        expect_size[p][g] = 0;
        filled[p][g] = 0;
      end
    end
    lines = 0;
    while (lines < MAX_ITEMS && item_lines[lines][63:60] != 4'hF) lines++;
    for (int i = 0; i < lines; i++) begin
      group = item_lines[i][55:52];
      if (group >= MAX_EPOCHS) fail("expectation epoch out of range");
      else expect_size[item_lines[i][61:60]][group]++;
    end
    next = 0;
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < MAX_EPOCHS; g++) begin
        expect_first[p][g] = next;
        next += expect_size[p][g];
      end
    end
    for (int i = 0; i < lines; i++) begin
      pin = item_lines[i][61:60];
      group = item_lines[i][55:52];
      if (group >= MAX_EPOCHS) continue;
      expect_item_at[expect_first[pin][group] + filled[pin][group]] = item_lines[i][31:0];
      expect_flags_at[expect_first[pin][group] + filled[pin][group]] = item_lines[i][59:56];
      filled[pin][group]++;
      total++;
    end
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < MAX_EPOCHS; g++) begin
        receiver_high[4] = 0;
        receiver_low[4] = 0;
        for (int k = 0; k < expect_size[p][g]; k++) begin
          expect_time_at[expect_first[p][g] + k] = receive(4, expected_item(p, g, k));
        end
      end
    end
    $display("tile bench: %0d steps, %0d expected items", step_total, total);
  endtask

  // Expected item, flag and full time of a pin and epoch
  function automatic logic [31:0] expected_item(int p, int g, int k);
    return expect_item_at[expect_first[p][g] + k];
  endfunction

  function automatic bit expected_record(int p, int g, int k);
    logic [31:0] item;
    item = expect_item_at[expect_first[p][g] + k];
    return !item[31];
  endfunction

  function automatic bit expected_flag(int p, int g, int k, int flag);
    logic [3:0] flags;
    flags = expect_flags_at[expect_first[p][g] + k];
    return flags[flag];
  endfunction

  function automatic longint unsigned expected_time(int p, int g, int k);
    return expect_time_at[expect_first[p][g] + k];
  endfunction

  // Receiver rule for full time; returns the full count of a record
  // Receiver r follows pin r of the stream, and receiver 4 gives the expected times.
  function automatic longint unsigned receive(int r, logic [31:0] item);
    longint unsigned count;
    if (item[31]) begin
      receiver_high[r] = item[24:0];
      receiver_low[r] = longint'(item[25]) << 22;
      return 0;
    end
    count = item[30:8];
    if (count < receiver_low[r]) receiver_high[r] = (receiver_high[r] + 1) & 64'h1FF_FFFF;
    receiver_low[r] = count;
    return (receiver_high[r] << 23) | count;
  endfunction

  // Core clock
  initial begin
    core_clk = 0;
    wait (settings_done);
    forever begin
      #(period_ns / 2.0) core_clk = 1;
      #(period_ns / 2.0) core_clk = 0;
    end
  end

  // Register port clock
  initial begin
    cfg_clk = 0;
    wait (settings_done);
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1;
      #(cfg_period_ns / 2.0) cfg_clk = 0;
      #(cfg_period_ns / 2.0);
    end
  end

  // Forwarded clocks, launch and data of each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // Rise at the next launch of the lane's phase, which a latency set may change
    initial begin
      realtime rise;
      fwd_clk[lane] = 0;
      wait (settings_done);
      forever begin
        rise = edge_time(longint'($floor(($realtime - period_ns / 2.0 - fwd_phase_ns[lane]) / period_ns)) + 1) +
               fwd_phase_ns[lane];
        #(rise - $realtime);
        fwd_clk[lane] = !lane_hold[lane];
        #(period_ns / 2.0) fwd_clk[lane] = 0;
      end
    end

    always @(posedge fwd_clk[lane]) begin
      longint slot;
      real delay;
      slot = longint'($floor(($realtime - period_ns / 2.0 - fwd_phase_ns[lane]) / period_ns + 0.5));
      delay = data_delay_min_ns + (data_delay_max_ns - data_delay_min_ns) * ($urandom % 1001) / 1000.0;
      #(delay);
      lane_data[lane] = lane_word(lane, slot);
      lane_marker[lane] = ((slot - (slot >= slip_slot[lane] ? marker_phase[lane] : 0)) % 8 == 0) ^
                          (slot == extra_marker_slot[lane]);
    end
  end

  // Word of one lane at a slot of the timeline
  function automatic logic [31:0] lane_word(int lane, longint slot);
    longint index;
    if (!segment_on || slot < segment_slot) return 32'h0;
    index = slot - segment_slot;
    if (index >= segment_count) return 32'h0;
    index = index + segment_first;
    if (index >= MAX_WORDS) return 32'h0;
    return lane_words[index][32*lane +: 32];
  endfunction

  // Time-base start pulse and stream_ready
  always @(posedge core_clk) begin
    longint now;
    now = edge_now();
    #(1.0 + io_delay_ns);
    tb_sync = (now == tb_sync_edge) || (now >= tb_sync_level_edge && now < tb_sync_level_edge + tb_sync_level_cycles);
    if (now == ready_change_edge) begin
      ready_mode = ready_change_mode;
      ready_low_share = ready_change_share;
    end
    case (ready_mode)
      0: stream_ready = 1'b1;
      1: stream_ready = 1'b0;
      default: stream_ready = ($urandom % 256) >= ready_low_share;
    endcase
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (edge_now() > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Stream monitor
  always @(negedge core_clk) begin
    longint now;
    now = edge_now();
    if (io_delay_ns > 0.0) #(io_delay_ns);
    if (stream_checking) begin
      if (!core_rst_n && stream_valid) fail("stream_valid is high while the core is in reset");
      if (stream_valid !== (|stream_keep)) fail($sformatf("stream_valid %b with stream_keep %b", stream_valid, stream_keep));
      for (int p = 0; p < 4; p++) begin
        if (!stream_keep[p] && stream_data[32*p +: 32] != 32'h0) fail($sformatf("slot %0d is not 0 without its keep bit", p));
      end
      if (hold_pending && core_rst_n && (stream_data != held_data || stream_keep != held_keep)) begin
        fail("the beat changed while stream_ready was low");
      end
      hold_pending = stream_valid && !stream_ready && core_rst_n;
      held_data = stream_data;
      held_keep = stream_keep;
      if (stream_valid && stream_ready && core_rst_n) begin
        last_beat_edge = now + 1;
        for (int p = 0; p < 4; p++) begin
          if (stream_keep[p]) take_item(p, stream_data[32*p +: 32], now + 1);
        end
      end
    end
  end

  // Check one stream item of a pin
  function automatic void take_item(int p, logic [31:0] item, longint taken_at);
    int size;
    int found;
    int skipped;
    size = expect_size[p][epoch];
    items_received[p]++;
    if (check_mode[p] == MODE_IGNORE) return;

    // Exact order
    if (check_mode[p] == MODE_EXACT) begin
      if (pointer[p] >= size) begin
        fail($sformatf("pin %0d: unexpected item %08h after all %0d expected items", p, item, size));
        pointer[p]++;
        return;
      end
      if (item != expected_item(p, epoch, pointer[p])) begin
        fail($sformatf("pin %0d item %0d: %08h, expected %08h%s", p, pointer[p], item,
                       expected_item(p, epoch, pointer[p]), describe(item, expected_item(p, epoch, pointer[p]))));
      end
      accept(p, item, taken_at);
      return;
    end

    // Expected item in place
    if (pointer[p] < size && item == expected_item(p, epoch, pointer[p])) begin
      accept(p, item, taken_at);
      return;
    end

    // Marker that the expectation lacks
    if (item[31]) begin
      void'(receive(p, item));
      marker_since_record[p] = 1;
      return;
    end

    // Record after a gap
    found = -1;
    skipped = 0;
    for (int k = pointer[p]; k < size; k++) begin
      if (expected_item(p, epoch, k) == item) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("pin %0d: record %08h is not among the expected records from item %0d", p, item, pointer[p]));
      return;
    end
    for (int k = pointer[p]; k < found; k++) if (expected_record(p, epoch, k)) skipped++;
    if (check_mode[p] == MODE_DROPS) begin
      if (skipped > 0 && !marker_since_record[p]) begin
        fail($sformatf("pin %0d: record %08h follows %0d lost records without a full marker ahead of it", p, item, skipped));
      end
    end else begin
      if (gaps_left[p] <= 0) fail($sformatf("pin %0d: more gaps than the resets explain before record %08h", p, item));
      if (!expected_flag(p, epoch, pointer[p], FLAG_CUT)) begin
        fail($sformatf("pin %0d: records lost from item %0d, where no reset can have cut the lane", p, pointer[p]));
      end
      if (!expected_flag(p, epoch, found, FLAG_RESUME)) begin
        fail($sformatf("pin %0d: records resume at item %0d (%08h), not at the first marked word after the reset", p, found, item));
      end
      gaps_left[p]--;
      $display("tile bench: pin %0d resumes at item %0d (%08h) after %0d lost records", p, found, item, skipped);
    end
    skipped_records[p] += skipped;
    pointer[p] = found;
    accept(p, item, taken_at);
  endfunction

  // Take an item as matched and check its full time
  function automatic void accept(int p, logic [31:0] item, longint taken_at);
    longint unsigned full;
    full = receive(p, item);
    if (pointer[p] < expect_size[p][epoch] && expected_flag(p, epoch, pointer[p], FLAG_LOSE)) begin
      fail($sformatf("pin %0d item %0d: record %08h of a word that the lane reset must have lost", p, pointer[p], item));
    end
    if (item[31]) begin
      marker_since_record[p] = 1;
    end else begin
      if (pointer[p] < expect_size[p][epoch] && full != expected_time(p, epoch, pointer[p])) begin
        fail($sformatf("pin %0d item %0d: receiver full count %012h, expected %012h", p, pointer[p], full,
                       expected_time(p, epoch, pointer[p])));
        part_wrong[p]++;
      end
      part_records[p]++;
      marker_since_record[p] = 0;
      records_received[p]++;
      if (first_record_edge[p] < 0) first_record_edge[p] = taken_at;
      last_record_edge[p] = taken_at;
    end
    if (arrival_count[p] < MAX_ITEMS) arrival[p][arrival_count[p]] = taken_at;
    arrival_count[p]++;
    pointer[p]++;
  endfunction

  // Explain a mismatch of two items
  function automatic string describe(logic [31:0] seen, logic [31:0] wanted);
    if (seen[31] != wanted[31]) return seen[31] ? " (a marker where a record was due)" : " (a record where a marker was due)";
    if (seen[31]) return "";
    if (seen[30:8] != wanted[30:8]) return $sformatf(" (count %06h, expected %06h: %0d words apart)", seen[30:8], wanted[30:8],
                                                     int'(seen[30:8]) - int'(wanted[30:8]));
    return " (same count, other index, fraction or polarity)";
  endfunction

  // Start the stream check of an epoch
  task automatic begin_epoch(int group);
    epoch = group;
    for (int p = 0; p < 4; p++) begin
      pointer[p] = 0;
      receiver_high[p] = 0;
      receiver_low[p] = 0;
      marker_since_record[p] = 1;
      arrival_count[p] = 0;
      records_received[p] = 0;
      items_received[p] = 0;
      skipped_records[p] = 0;
      first_record_edge[p] = -1;
      last_record_edge[p] = -1;
    end
  endtask

  // Register port monitor
  always @(negedge cfg_clk) begin
    if (port_checking) begin
      if (!cfg_rst_n && reg_ack) fail("reg_ack is high while cfg_rst_n is low");
      if (!reg_ack && reg_rdata != 32'h0) fail($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
    end
  end

  // One register access with the four-phase handshake
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit aborted);
    int waited;
    aborted = 0;
    result = 32'h0;
    while (reg_ack) @(negedge cfg_clk);
    @(posedge cfg_clk);
    #(1.0);
    reg_req = 1;
    request_raise_time = $realtime;
    raise_count++;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        aborted = 1;
        reg_req = 0;
        return;
      end
    end while (!reg_ack && waited < CFG_TIMEOUT);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of %04h after %0d cfg_clk cycles", write ? "a write" : "a read", address, waited));
      reg_req = 0;
      return;
    end
    access_cycles = waited;
    if (trace) $display("tile bench: reg_ack after %0d cfg_clk cycles", waited);
    request_ack_time = $realtime;
    result = reg_rdata;

    // Lower the request and let the other inputs wander
    @(posedge cfg_clk);
    #(1.0);
    reg_req = 0;
    reg_we = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (reg_ack && reg_rdata != result) fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", result, reg_rdata));
    end while (reg_ack && waited < CFG_TIMEOUT && cfg_rst_n);
    if (reg_ack) fail($sformatf("reg_ack stays high after the request of %04h fell", address));
  endtask

  // Register write and read
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    access(1, address, data, unused, aborted);
    if (aborted) fail($sformatf("write of %04h aborted by a cfg reset", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit aborted;
    access(0, address, 32'h0, data, aborted);
    if (aborted) fail($sformatf("read of %04h aborted by a cfg reset", address));
  endtask

  // Request in the background
  task automatic request_start(bit write, logic [15:0] address, logic [31:0] data);
    int raised;
    raised = raise_count;
    request_busy = 1;
    request_aborted = 0;
    fork
      begin
        logic [31:0] result;
        bit aborted;
        access(write, address, data, result, aborted);
        request_data = result;
        request_aborted = aborted;
        request_busy = 0;
      end
    join_none
    while (raise_count == raised && request_busy) @(negedge cfg_clk or posedge cfg_clk);
  endtask

  // Partition register address
  function automatic logic [15:0] channel_address(int p, int offset);
    return 16'h1000 + 16'h1000 * p + offset;
  endfunction

  // Stop the run with its verdict
  task automatic finish_run();
    if (errors == 0) begin
      $display("tile bench: run %s finished at core cycle %0d", test_name, edge_now());
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: run %s, %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Reset sequence and steps
  initial begin
    stream_checking = 0;
    port_checking = 0;
    segment_on = 0;
    latency_on = 0;
    taps_seen = 0;
    tb_sync_edge = -1;
    tb_sync_level_edge = -1;
    tb_sync_level_cycles = 0;
    release_count = 16;
    phase_cycles = 0;
    access_latency = -1;
    cfg_release_time = 0.0;
    ready_mode = 0;
    ready_low_share = 0;
    ready_change_edge = -1;
    part_errors = 0;
    epoch = 0;
    last_beat_edge = 0;
    hold_pending = 0;
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = MODE_EXACT;
      gaps_left[p] = 0;
      skipped_records[p] = 0;
      records_received[p] = 0;
      items_received[p] = 0;
      first_record_edge[p] = -1;
      last_record_edge[p] = -1;
      extra_marker_slot[p] = -1;
      slip_slot[p] = 1 << 40;
      marker_phase[p] = 0;
      lane_hold[p] = 0;
      lane_data[p] = 32'h0;
      part_records[p] = 0;
      part_wrong[p] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      sums[i] = 0;
      last_rising[i] = 0;
    end
    for (int t = 0; t < MAX_TRACKS; t++) begin
      hits_before[t] = 0;
      hits_first[t] = 0;
      hits_last[t] = -1;
      hits_stride[t] = 1;
      track_group[t] = 0;
      dropped_high[t] = 0;
      taken_low[t] = 0;
      taken_high[t] = 0;
    end
    lane_marker = 4'h0;
    core_rst_n = 1;
    cfg_rst_n = 1;
    fwd_rst_n = 4'hF;
    core_in_reset = 1;
    cfg_in_reset = 1;
    tb_sync = 0;
    stream_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_in = 20'h0;
    scan_en = 0;
    test_mode = 0;
    request_busy = 0;
    wait (settings_done);

    // Assert every reset once the clocks run
    // Each reset starts inactive and falls only after its synchronizer has filled with ones, so that every
    // register with an asynchronous reset sees a falling reset even where its clock is gated off.
    #(3 * cfg_period_ns + 0.7);
    core_rst_n = 0;
    #(1.9);
    fwd_rst_n = 4'h0;
    #(2.3);
    cfg_rst_n = 0;

    // Release the resets at unrelated phases
    #(4 * period_ns + 1.3);
    fwd_rst_n[0] = 1;
    #(2.9);
    cfg_rst_n = 1;
    cfg_in_reset = 0;
    #(1.7);
    fwd_rst_n[2] = 1;
    #(2.2);
    fwd_rst_n[1] = 1;
    #(5.1);
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_time = $realtime;
    #(3.3);
    fwd_rst_n[3] = 1;
    stream_checking = 1;
    port_checking = 1;
    begin_epoch(0);
    $display("tile bench: resets released at core cycle %0d", edge_now());
    $fflush();

    for (int i = 0; i < step_total; i++) begin
      // Skip the latency sets that +latency_sets leaves out, up to the next set
      if (steps[i][127:120] == OP_LATENCY_PHASES && !latency_sets[steps[i][103:96]]) begin
        $display("tile bench: latency set %0d left out by +latency_sets", steps[i][103:96]);
        i++;
        while (i < step_total && steps[i][127:120] != OP_LATENCY_PHASES) i++;
        i--;
        continue;
      end
      run_step(steps[i]);
    end
    finish_run();
  end

  // Carry out one step
  task automatic run_step(logic [127:0] step);
    logic [7:0] code;
    longint a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] data;
    code = step[127:120];
    a = step[119:96];
    b = step[95:64];
    c = step[63:32];
    d = step[31:0];
    if (trace) $display("tile bench: cycle %0d step %02h %0h %08h %08h %08h", edge_now(), code, a, b, c, d);
    case (code)
      OP_PHASES: ;

      // Waits
      OP_WAIT_SLOT: begin
        if (b[0] && edge_now() > segment_slot + a) begin
          fail($sformatf("the register steps overran their quiet gap by %0d cycles", edge_now() - segment_slot - a));
        end
        while (edge_now() < segment_slot + a) @(posedge core_clk);
      end
      OP_WAIT_CYCLES: begin
        repeat (a) @(posedge core_clk);
      end
      OP_WAIT_QUIET: begin
        longint since;
        since = edge_now();
        while (edge_now() - (last_beat_edge > since ? last_beat_edge : since) < a) @(posedge core_clk);
      end

      // Register accesses
      OP_WRITE: begin
        access_cycles = CFG_TIMEOUT + 1;
        write_register(b[15:0], c);
        if (a != 0 && access_cycles > a) fail($sformatf("write of %04h: reg_ack after %0d cfg_clk cycles, limit %0d", b[15:0],
                                                      access_cycles, a));
        else if (a != 0) $display("tile bench: write of %04h acknowledged after %0d cfg_clk cycles", b[15:0], access_cycles);
      end
      OP_READ: begin
        read_register(b[15:0], data);
        if ((data & d) != (c & d)) fail($sformatf("read %04h: %08h, expected %08h under mask %08h", b[15:0], data, c, d));
        else if (a[1]) $display("tile bench: read %04h: %08h as expected under mask %08h", b[15:0], data, d);
        if (d == 0 || trace) $display("tile bench: read %04h: %08h", b[15:0], data);
      end
      OP_READ_STATUS: begin
        read_status(a[7:0], a[8], b, c, d);
      end
      OP_READ_ADD: begin
        read_register(b[15:0], data);
        sums[a] += data;
      end
      OP_CHECK_SUM: begin
        if (sums[a] != c) fail($sformatf("sum %0d of reads is %0d, expected %0d", a, sums[a], c));
        else $display("tile bench: sum %0d of reads is %0d as expected", a, sums[a]);
      end
      OP_SNAP: begin
        snaps[b] = sums[a];
      end
      OP_READ_WINDOW: begin
        read_register(b[15:0], data);
        if (data > c - snaps[a[3:0]] || data < c - snaps[a[7:4]]) begin
          fail($sformatf("read %04h: %0d, expected %0d to %0d", b[15:0], data, c - snaps[a[7:4]], c - snaps[a[3:0]]));
        end
      end
      OP_READ_RISING: begin
        read_register(b[15:0], data);
        if (data < last_rising[a] || data > c) begin
          fail($sformatf("read %04h: %0d, expected %0d to %0d", b[15:0], data, last_rising[a], c));
        end
        last_rising[a] = data;
      end
      OP_READ_TIME: begin
        read_time(b, c);
      end
      OP_HITS: begin
        hits_stride[a[3:0]] = a[11:8] == 0 ? 1 : int'(a[11:8]);
        track_group[a[3:0]] = int'(a[15:12]);
        dropped_high[a[3:0]] = 0;
        hits_before[a[3:0]] = b;
        hits_first[a[3:0]] = segment_slot + READ_AIM + longint'($signed(c));
        hits_last[a[3:0]] = segment_slot + READ_AIM + longint'($signed(d));
        taken_low[a[3:0]] = 0;
        taken_high[a[3:0]] = 0;
        sums[a[3:0]] = 0;
      end
      OP_READ_BUSY: begin
        read_busy(a[3:0], a[8], a[9], b[15:0], d);
      end
      OP_CHECK_PAIR: begin
        if (sums[a[3:0]] + sums[a[7:4]] != c) begin
          fail($sformatf("sums %0d and %0d of reads add to %0d, expected %0d", a[3:0], a[7:4], sums[a[3:0]] + sums[a[7:4]], c));
        end else begin
          $display("tile bench: sums %0d and %0d of reads add to %0d as expected", a[3:0], a[7:4], c);
        end
      end
      OP_READ_DROPS: begin
        read_register(channel_address(a, 6), data);
        if (data != (skipped_records[a] > 65535 ? 65535 : skipped_records[a])) begin
          fail($sformatf("pin %0d STREAM_DROPS is %0d, the stream lost %0d records", a, data, skipped_records[a]));
        end else begin
          $display("tile bench: pin %0d lost %0d records on the stream, as STREAM_DROPS counts", a, data);
        end
      end
      OP_READ_RECORDS: begin
        int earlier;
        earlier = records_received[a];
        read_register(channel_address(a, 4), data);
        if (data < earlier || data > records_received[a]) begin
          fail($sformatf("pin %0d RECORD_COUNT is %0d, the stream carried %0d to %0d records", a, data, earlier,
                         records_received[a]));
        end
      end
      OP_READ_SINCE: begin
        // A bin that was not cleared holds an unknown count, which sums[a] keeps from an earlier
        // read. The hits since then add to it up to saturation. With d set the hits still arrive,
        // so the read may fall anywhere between the kept count and the final one.
        longint unsigned kept;
        longint unsigned final_count;
        read_register(b[15:0], data);
        kept = sums[a];
        final_count = kept + c;
        if (final_count > 64'hFFFF_FFFF) final_count = 64'hFFFF_FFFF;
        if (d[0] && (data < kept || data > final_count)) begin
          fail($sformatf("read %04h: %08h, expected %08h to %08h while %0d hits add to %08h", b[15:0], data,
                         kept, final_count, c, kept));
        end else if (!d[0] && data != final_count) begin
          fail($sformatf("read %04h: %08h, expected %08h after %0d hits on %08h", b[15:0], data, final_count, c, kept));
        end else begin
          $display("tile bench: read %04h: %08h after %0d hits on %08h", b[15:0], data, c, kept);
        end
      end
      OP_FIGURE_LOST: begin
        int lost;
        lost = 0;
        for (int p = 0; p < 4; p++) begin
          read_register(channel_address(p, 5), data);
          lost += data;
          read_register(channel_address(p, 6), data);
          lost += data;
          lost += skipped_records[p];
        end
        $display("FIGURE burst_edges_lost %0d", lost);
      end

      // Timeline
      OP_START: begin
        start_segment(a, b, c, d[7:0], d[15:8]);
      end
      OP_TB_SYNC_NOW: begin
        @(posedge core_clk);
        tb_sync_edge = edge_now() + 1;
        repeat (3) @(posedge core_clk);
        if (trace) $display("tile bench: tb_sync sampled high at edge %0d", tb_sync_edge + 1);
      end
      OP_RESTART_AHEAD: begin
        restart_ahead(a);
      end
      OP_RESTART_AT: begin
        restart_at(a);
      end
      OP_RESTART_AT_ACCESS: begin
        restart_at_access($signed(a[7:0]), a[8], a[9], b, c, d);
      end
      OP_READY: begin
        ready_mode = a;
        ready_low_share = b;
      end
      OP_READY_AT: begin
        if (segment_slot + a <= edge_now()) begin
          fail($sformatf("edge %0d for the stream_ready change has passed", segment_slot + a));
        end
        ready_change_edge = segment_slot + a;
        ready_change_mode = b;
        ready_change_share = c;
      end
      OP_PART: begin
        part(a, b[0]);
      end
      OP_MODE: begin
        for (int p = 0; p < 4; p++) begin
          if (a[p]) begin
            check_mode[p] = b;
            gaps_left[p] = c;
          end
        end
      end
      OP_CHECK_DONE: begin
        check_done(a != 0);
      end
      OP_FIGURE_RATE: begin
        figure_rate();
      end
      OP_FIGURE_SPREAD: begin
        figure_spread();
      end

      // Latency study
      OP_LATENCY_PHASES: begin
        latency_phases(a[7:0], a[15:8], b, c, d[3:0]);
      end
      OP_LATENCY_START: begin
        latency_start(a, b, c, d);
      end
      OP_LATENCY_REPORT: begin
        latency_report();
      end

      // Resets
      OP_CORE_RESET: begin
        #(a / 1000.0);
        core_rst_n = 0;
        core_in_reset = 1;
        $display("tile bench: core reset asserted at core cycle %0d, last beat taken at edge %0d", edge_now(), last_beat_edge);
      end
      OP_SYNC_AT_RELEASE: begin
        sync_at_release($signed(a[7:0]), b);
      end
      OP_CORE_RELEASE: begin
        #(a / 1000.0);
        core_rst_n = 1;
        core_in_reset = 0;
        core_release_time = $realtime;
        $display("tile bench: core reset released at core cycle %0d", edge_now());
      end
      OP_CFG_RESET: begin
        if (b[0]) begin
          realtime due;
          due = request_raise_time + (access_cycles - 1) * cfg_period_ns;
          if (due > $realtime) #(due - $realtime);
        end
        if (b[1]) begin
          if (request_raise_time > $realtime) #(request_raise_time - $realtime);
        end
        #(a / 1000.0);
        cfg_rst_n = 0;
        cfg_in_reset = 1;
        $display("tile bench: cfg reset asserted");
      end
      OP_CFG_RELEASE: begin
        // Align the release with b[0]
        if (b[0]) begin
          @(posedge cfg_clk);
          #(cfg_period_ns - a / 1000.0);
        end else begin
          #(a / 1000.0);
        end
        cfg_rst_n = 1;
        cfg_in_reset = 0;
        cfg_release_time = $realtime;
        if (b[0]) $display("tile bench: cfg reset released %0.3f ns ahead of a cfg_clk rising edge", a / 1000.0);
        else $display("tile bench: cfg reset released");
      end
      OP_LANE_RESET: begin
        lane_reset(a[7:0], b, c, d, a[8]);
      end
      OP_LANE_MARKER: begin
        if (segment_slot + b <= edge_now() + 1) fail($sformatf("slot %0d for the extra marker has passed", segment_slot + b));
        extra_marker_slot[a] = segment_slot + b;
      end
      OP_LANE_SLIP: begin
        if (segment_slot + b <= edge_now() + 1) fail($sformatf("slot %0d for the marker slip has passed", segment_slot + b));
        slip_slot[a] = segment_slot + b;
        marker_phase[a] = c;
      end
      OP_LANE_HOLD: begin
        lane_hold[a] = b[0];
      end

      // Background requests
      OP_REQUEST: begin
        request_start(a[0], b[15:0], c);
      end
      OP_REQUEST_WAIT: begin
        int waited;
        waited = 0;
        while (request_busy && waited < 20000) begin
          @(posedge core_clk);
          waited++;
        end
        if (request_busy) fail("a background request did not finish");
        else if (request_aborted) $display("tile bench: the background request ended by the cfg reset");
        else if ((request_data & d) != (c & d)) fail($sformatf("background read %08h, expected %08h", request_data, c));
        else if (d != 0) $display("tile bench: background read %08h as expected under mask %08h", request_data, d);
        if (a[1] && request_ack_time < core_release_time) fail("reg_ack came while the core was in reset");
        else if (a[1]) $display("tile bench: background request acknowledged %0.3f ns after the core reset ended",
                                request_ack_time - core_release_time);
      end
      OP_NO_ACK: begin
        #(0.5);
        if (reg_ack) fail("reg_ack is high while the request must wait");
      end
      default: fail($sformatf("unknown step code %02h", code));
    endcase
  endtask

  // Begin a segment of the case with a release of the read side
  task automatic start_segment(int first, int count, int release_value, int group, int reset_lead);
    longint now;
    longint slot;
    longint sync_edge;
    now = edge_now();
    release_count = release_value;

    // Put back the markers that an earlier segment moved. The first new marked word comes at
    // least 8 slots ahead of the new segment, so every entry is written in step before the read.
    for (int p = 0; p < 4; p++) begin
      extra_marker_slot[p] = -1;
      slip_slot[p] = 1 << 40;
      marker_phase[p] = 0;
    end
    slot = now + release_value + 12 + reset_lead;
    slot = (slot + 7) / 8 * 8;
    sync_edge = slot + READ_AIM - 1 - release_value - RELEASE_STAGES;

    // Release the core reset so that the sampled tb_sync edge is the given edge after it
    if (reset_lead > 0) begin
      realtime release_at;
      release_at = edge_time(sync_edge + 2 - reset_lead) - 1.1;
      #(release_at - $realtime);
      core_rst_n = 1;
      core_in_reset = 0;
      core_release_time = $realtime;
      $display("tile bench: core reset released %0d edges ahead of the sampled tb_sync edge", reset_lead);
    end
    tb_sync_edge = sync_edge;
    begin_epoch(group);
    segment_slot = slot;
    segment_first = first;
    segment_count = count;
    segment_on = 1;
    $display("tile bench: segment of %0d words from word %0d at slot %0d, tb_sync sampled high at edge %0d, first read aimed at edge %0d",
             count, first, slot, tb_sync_edge + 1, slot + READ_AIM);
    while (edge_now() < tb_sync_edge + 2) @(posedge core_clk);
  endtask

  // Lane reset asserted after the launch of one slot, released after another
  // With stop set, the forwarded clock has no edge from the assertion until the release, as from a
  // sampler that stops its clock while in reset. The entries must then be cleared without a clock.
  task automatic lane_reset(int lane, int slot, int length, int offset_ps, bit stop);
    fork
      begin
        realtime launch;
        launch = edge_time(segment_slot + slot) + fwd_phase_ns[lane];
        if (launch < $realtime) fail($sformatf("slot %0d for the lane %0d reset has passed", segment_slot + slot, lane));
        else #(launch - $realtime + 1.7);
        fwd_rst_n[lane] = 0;
        lane_hold[lane] = stop;
        $display("tile bench: lane %0d reset after slot %0d%s", lane, segment_slot + slot,
                 stop ? ", its forwarded clock stopped" : "");
        launch = edge_time(segment_slot + slot + length) + fwd_phase_ns[lane];
        #(launch - $realtime + offset_ps / 1000.0);
        fwd_rst_n[lane] = 1;
        lane_hold[lane] = 0;
        $display("tile bench: lane %0d reset released after slot %0d", lane, segment_slot + slot + length);
      end
    join_none
    #(0);
  endtask

  // Read the time base and compare it with the cycles since its start
  task automatic read_time(logic [31:0] start_low, logic [31:0] start_high);
    logic [31:0] low;
    logic [31:0] high;
    longint unsigned value;
    longint unsigned start;
    longint issued;
    longint answered;
    issued = edge_now();
    read_register(16'h0004, low);
    answered = edge_now();
    read_register(16'h0005, high);
    value = {high[15:0], low};
    start = {start_high[15:0], start_low};
    if (value < start + (issued - tb_sync_edge) - 8 || value > start + (answered - tb_sync_edge) + 8) begin
      fail($sformatf("TB_NOW is %012h, expected %012h to %012h", value, start + (issued - tb_sync_edge) - 8,
                     start + (answered - tb_sync_edge) + 8));
    end else begin
      $display("tile bench: TB_NOW %012h within the cycles since tb_sync", value);
    end
  endtask

  // Latest core edge at a time, and its phase
  function automatic longint edge_at(realtime t);
    return longint'($floor((t - period_ns / 2.0) / period_ns + 0.001));
  endfunction

  function automatic real core_phase(realtime t);
    return t - edge_time(edge_at(t));
  endfunction

  // Name a TB_STATUS event
  function automatic string status_event(int code, logic [31:0] data);
    case (code)
      EVENT_RESET: return "before the first start";
      EVENT_FIRST_START: return "after the first start";
      EVENT_RELEASE: return "after the release";
      EVENT_RESTART: return "after a restart of the running time base";
      EVENT_WRITE: return $sformatf("after a write of %08h", data);
      EVENT_STREAM: return "while records stream";
      EVENT_CFG_RESET: return "after the register port's reset alone";
      EVENT_CFG_REQUEST: return $sformatf("after a write of %08h raised during the register port's reset", data);
      EVENT_CORE_RESET: return "after the core reset, which ended with tb_sync high";
      EVENT_START_AFTER_RESET: return "after the first start that follows a core reset";
      EVENT_RESTART_BEFORE_RELEASE: return "after a restart ahead of the release";
      EVENT_CLEAN_BLOCK: return "at the end of a measurement block without a restart";
      EVENT_RESTART_BLOCK: return "at the end of a measurement block with a restart inside";
      default: return "after an unnamed event";
    endcase
  endfunction

  // Offset with its sign
  function automatic string signed_text(int value);
    if (value >= 0) return $sformatf("+%0d", value);
    return $sformatf("%0d", value);
  endfunction

  // Fields of TB_STATUS under a mask
  function automatic string status_fields(logic [31:0] value, logic [31:0] mask);
    return $sformatf("RUNNING %s, RELEASED %s, RESTARTED %s", mask[0] ? (value[0] ? "1" : "0") : "-",
                     mask[1] ? (value[1] ? "1" : "0") : "-", mask[2] ? (value[2] ? "1" : "0") : "-");
  endfunction

  // Read and compare TB_STATUS
  // With first_cycle set, the read must be raised in the first cfg_clk cycle after the cfg reset ends.
  task automatic read_status(int code, bit first_cycle, logic [31:0] data, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    read_register(16'h0006, value);

    // Check the raise time
    if (first_cycle) begin
      if (request_raise_time < cfg_release_time || request_raise_time - cfg_release_time > cfg_period_ns) begin
        fail($sformatf("the TB_STATUS read was raised %0.3f ns after the cfg reset ended, not in the first cfg_clk cycle",
                       request_raise_time - cfg_release_time));
      end else begin
        $display("tile bench: TB_STATUS read raised %0.3f ns after the cfg reset ended, in the first cfg_clk cycle",
                 request_raise_time - cfg_release_time);
      end
    end

    // Compare the fields
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("TB_STATUS %s: %08h (%s), expected %08h (%s)", status_event(code, data), value,
                     status_fields(value, mask), expected & mask, status_fields(expected, mask)));
    end else begin
      $display("tile bench: TB_STATUS %s: %s, as expected", status_event(code, data), status_fields(value, mask));
    end
  endtask

  // Choose the spacing in phase
  task automatic choose_phase_spacing();
    real step;
    real drift;
    step = cfg_period_ns - $floor(cfg_period_ns / period_ns + 0.5) * period_ns;
    if (step < 0.0 || step > PHASE_STEP_NS) begin
      fail($sformatf("the phase windows need a cfg_clk period 0 to %0.3f ns over a whole number of core periods, not %0.3f ns",
                     PHASE_STEP_NS, step));
    end
    for (int cycles = PHASE_MIN_CYCLES; cycles < 1000; cycles++) begin
      phase_edges = longint'($floor(cycles * cfg_period_ns / period_ns + 0.5));
      drift = cycles * cfg_period_ns - phase_edges * period_ns;
      if (drift > -PHASE_DRIFT_NS && drift < PHASE_DRIFT_NS) begin
        phase_cycles = cycles;
        $display("tile bench: restart at an access: %0d cfg_clk cycles are %0d core periods and %0.3f ns", phase_cycles,
                 phase_edges, drift);
        return;
      end
    end
    fail("no whole number of cfg_clk cycles is close to a whole number of core periods");
    phase_cycles = PHASE_MIN_CYCLES;
    phase_edges = 0;
  endtask

  // Wait for a phase window
  task automatic wait_phase_window(int window, output realtime rise);
    real phase;
    forever begin
      @(negedge cfg_clk);
      rise = $realtime + cfg_period_ns / 2.0;
      phase = core_phase(rise);
      if (window == 0 && phase >= PHASE_WINDOW0_FROM_NS && phase <= PHASE_WINDOW0_TO_NS) break;
      if (window == 1 && phase >= PHASE_WINDOW1_FROM_NS && phase <= PHASE_WINDOW1_TO_NS) break;
    end
  endtask

  // Wait ahead of a raise
  task automatic wait_raise(realtime raise);
    realtime due;
    due = raise - 1.0 - cfg_period_ns / 4.0;
    if (due < $realtime) fail($sformatf("the raise at %0.3f ns has passed", raise));
    else #(due - $realtime);
  endtask

  // Check a raise time
  function automatic bit raised_at(realtime raise);
    return request_raise_time > raise - 0.001 && request_raise_time < raise + 0.001;
  endfunction

  // Core edge where a TB_NOW_LOW read raised at a cfg_clk edge is carried out
  // An access is carried out at the core edge that samples its request: a read returns the values
  // present at that edge, and a write takes effect at it. The count takes TB_START at edge
  // tb_sync_edge + 2, so the read carried out at edge X returns TB_START + X - tb_sync_edge - 3.
  task automatic timed_now_read(realtime rise, logic [31:0] start_low, output longint read_edge);
    logic [31:0] low;
    read_register(16'h0004, low);
    if (!raised_at(rise + 1.0)) fail($sformatf("the TB_NOW_LOW read was raised at %0.3f ns, not at %0.3f ns",
                                              request_raise_time, rise + 1.0));
    read_edge = tb_sync_edge + 3 + longint'($signed(low - start_low));
  endtask

  // Restart at an access: an access to TB_STATUS carried out at edge X and a restart that sets
  // RESTARTED at edge X + offset, where the count takes TB_START. The access is a write of data, or
  // with read_only set a read. A TB_NOW_LOW read raised in a phase window gives the latency from the
  // raising cfg_clk edge to the edge where an access is carried out. The access under test is raised
  // phase_cycles cfg_clk cycles later, at the same phase, and so is carried out phase_edges core
  // edges after the read. A second TB_NOW_LOW read at the same phase confirms that the restart loaded
  // TB_START at its edge.
  task automatic restart_at_access(int offset, int window, bit read_only, logic [31:0] expected,
                                   logic [31:0] start_low, logic [31:0] data);
    realtime rise;
    realtime access_rise;
    realtime check_rise;
    longint read_edge;
    longint access_edge;
    longint restart_edge;
    longint check_edge;
    int latency;
    int laps;
    logic [31:0] value;
    string name;
    if (read_only) name = {"restart at a read ", signed_text(offset)};
    else name = {"restart at a write ", signed_text(offset)};
    if (phase_cycles == 0) choose_phase_spacing();

    // Measure the access latency
    wait_phase_window(window, rise);
    timed_now_read(rise, start_low, read_edge);
    latency = int'(read_edge - edge_at(rise));
    if (latency <= 0 || latency > ACCESS_LATENCY_LIMIT) begin
      fail($sformatf("%s: TB_NOW_LOW read raised after edge %0d reads the count of edge %0d", name, edge_at(rise), read_edge));
      return;
    end
    if (access_latency >= 0 && latency != access_latency) begin
      fail($sformatf("%s: an access raised %0.3f ns after a core edge is carried out %0d edges later, earlier ones %0d",
                     name, core_phase(rise) + 1.0, latency, access_latency));
    end
    access_latency = latency;
    $display("tile bench: %s, window %0d: TB_NOW_LOW read raised %0.3f ns after core edge %0d is carried out at edge %0d",
             name, window, core_phase(rise) + 1.0, edge_at(rise), read_edge);

    // Place the restart
    access_rise = rise + phase_cycles * cfg_period_ns;
    access_edge = read_edge + phase_edges;
    restart_edge = access_edge + offset;
    if (restart_edge - 2 <= edge_now() + 1) begin
      fail($sformatf("%s: the restart edge %0d has passed", name, restart_edge));
      return;
    end
    tb_sync_edge = restart_edge - 2;

    // Raise the access in phase
    wait_raise(access_rise + 1.0);
    if (read_only) read_register(16'h0006, value);
    else write_register(16'h0006, data);
    if (!raised_at(access_rise + 1.0)) fail($sformatf("%s: the access was raised at %0.3f ns, not at %0.3f ns",
                                                     name, request_raise_time, access_rise + 1.0));
    if (read_only) begin
      $display("tile bench: %s: read of TB_STATUS carried out at edge %0d, restart sets RESTARTED at edge %0d",
               name, access_edge, restart_edge);
    end else begin
      $display("tile bench: %s: write of %08h to TB_STATUS carried out at edge %0d, restart sets RESTARTED at edge %0d",
               name, data, access_edge, restart_edge);
      read_register(16'h0006, value);
    end

    // Compare TB_STATUS
    if (value != expected) begin
      fail($sformatf("%s: TB_STATUS %08h (%s), expected %08h (%s)", name, value, status_fields(value, '1), expected,
                     status_fields(expected, '1)));
    end else begin
      $display("tile bench: %s: TB_STATUS %s, as expected", name, status_fields(value, '1));
    end

    // Confirm the restart edge
    laps = 1;
    while (rise + laps * phase_cycles * cfg_period_ns - cfg_period_ns / 4.0 < $realtime) laps++;
    check_rise = rise + laps * phase_cycles * cfg_period_ns;
    wait_raise(check_rise + 1.0);
    timed_now_read(check_rise, start_low, check_edge);
    if (check_edge != read_edge + laps * phase_edges) begin
      fail($sformatf("%s: the count read at edge %0d puts the restart at edge %0d, not %0d", name, read_edge + laps * phase_edges,
                     restart_edge + read_edge + laps * phase_edges - check_edge, restart_edge));
    end else begin
      $display("tile bench: %s: the count read at edge %0d puts the restart at edge %0d", name, check_edge, restart_edge);
    end
  endtask

  // Restart the time base a number of edges after the sampled edge of its start
  task automatic restart_ahead(int lead);
    longint sampled;
    sampled = tb_sync_edge + 1 + lead;
    if (sampled - 1 <= edge_now() + 1) begin
      fail($sformatf("the restart %0d edges after the start, at edge %0d, has passed", lead, sampled));
      return;
    end
    tb_sync_level_edge = sampled - 1;
    tb_sync_level_cycles = 1;
    while (edge_now() < sampled + 1) @(posedge core_clk);
    tb_sync_edge = sampled - 1;
    tb_sync_level_cycles = 0;
    if (lead < release_count) begin
      $display("tile bench: restart sampled at edge %0d, %0d edges after the start, %0d edges ahead of the release",
               sampled, lead, release_count - lead);
    end else if (trace) begin
      $display("tile bench: restart sampled at edge %0d, %0d edges after the previous start", sampled, lead);
    end
  endtask

  // Restart the time base so that word k of the segment is the first to carry TB_START
  // Word k is read at edge S + READ_AIM + k and carries the count taken three edges earlier, so
  // tb_sync must be sampled high at edge S + k + 2. The task returns at that edge, so that the next
  // restart can come two words later.
  task automatic restart_at(int k);
    longint sampled;
    sampled = segment_slot + k + 2;
    if (sampled - 1 < edge_now()) begin
      fail($sformatf("the restart at word %0d, sampled at edge %0d, has passed", k, sampled));
      return;
    end
    tb_sync_level_edge = sampled - 1;
    tb_sync_level_cycles = 1;
    while (edge_now() < sampled) @(posedge core_clk);
    tb_sync_edge = sampled - 1;
    if (trace) $display("tile bench: restart sampled at edge %0d, word %0d carries TB_START", sampled, k);
  endtask

  // Hits of a track dispatched up to an edge, as the lowest and highest count possible
  function automatic longint hits_low(int t, longint at);
    if (at < hits_first[t]) return 0;
    if (at > hits_last[t]) return hits_before[t] + (hits_last[t] - hits_first[t]) / hits_stride[t] + 1;
    return hits_before[t] + (at - hits_first[t]) / hits_stride[t] + 1;
  endfunction

  function automatic longint hits_high(int t, longint at);
    if (at < hits_first[t]) return hits_before[t];
    return hits_low(t, at);
  endfunction

  // Histogram access to the bin of a track while it may be hit every cycle
  // A read returns the hits retired before it less those taken or cleared, a take adds its count
  // to the hits taken, and a clear leaves the hits retired before it taken. The acknowledge must
  // come within limit cfg_clk cycles.
  task automatic read_busy(int t, bit take, bit clear, logic [15:0] address, int limit);
    logic [31:0] data;
    longint value;
    longint raised;
    longint acknowledged;
    longint low;
    longint high;
    string name;
    bit all_bins;
    all_bins = clear && address[2:0] == 3'h4;
    name = clear ? "clear" : take ? "take" : "read";
    access_cycles = CFG_TIMEOUT + 1;
    if (clear) write_register(address, 32'h0);
    else read_register(address, data);
    raised = edge_at(request_raise_time);
    acknowledged = edge_at(request_ack_time);
    if (access_cycles > limit) begin
      fail($sformatf("%s of %04h: reg_ack after %0d cfg_clk cycles, limit %0d", name, address, access_cycles, limit));
    end
    if (clear) begin
      for (int u = 0; u < MAX_TRACKS; u++) begin
        if (u == t || (all_bins && track_group[t] != 0 && track_group[u] == track_group[t])) begin
          taken_low[u] = hits_low(u, raised - HIT_SETTLE);
          taken_high[u] = hits_high(u, acknowledged);
          dropped_high[u] = 0;
          $display("tile bench: clear of %04h acknowledged after %0d cfg_clk cycles, %0d to %0d hits of track %0d retired before it",
                   address, access_cycles, taken_low[u], taken_high[u], u);
        end
      end
      count_drops(t, all_bins ? 256 : 1);
      return;
    end
    low = hits_low(t, raised - HIT_SETTLE) - taken_high[t] - dropped_high[t];
    high = hits_high(t, acknowledged) - taken_low[t];
    value = longint'(data);
    if (value < low || value > high) begin
      fail($sformatf("%s of %04h: %0d, expected %0d to %0d", name, address, value, low, high));
    end else begin
      $display("tile bench: %s of %04h: %0d (%0d to %0d), reg_ack after %0d cfg_clk cycles", name, address, value, low,
               high, access_cycles);
    end
    if (take) begin
      taken_low[t] += value;
      taken_high[t] += value;
      sums[t] += data;
      dropped_high[t] = 0;
    end
    count_drops(t, 1);
  endtask

  // Let each track of a group lose one hit to every operation on its histogram
  task automatic count_drops(int t, int operations);
    if (track_group[t] == 0) return;
    for (int u = 0; u < MAX_TRACKS; u++) begin
      if (track_group[u] == track_group[t]) dropped_high[u] += operations;
    end
  endtask

  // Name a part of a run
  function automatic string part_name(int number);
    case (number)
      1: return "start marker ahead of the first records";
      2: return "restart markers while records come every cycle";
      3: return "STREAM_EN marker after a start with the stream off";
      4: return "edge FIFO marker owed around a restart";
      5: return "period, jitter and rise histogram access while one bin is hit every cycle";
      6: return "fall histogram access while one bin is hit every cycle";
      7: return "restart pairs behind a backlog";
      8: return "histogram access while bins are hit in turn every cycle, with forced entries in every partition";
      9: return "restart pairs across bursts of eight words";
      default: return $sformatf("part %0d", number);
    endcase
  endfunction

  // Begin or end a part with its own verdict
  task automatic part(int number, bit finish);
    if (!finish) begin
      part_errors = errors;
      for (int p = 0; p < 4; p++) begin
        part_records[p] = 0;
        part_wrong[p] = 0;
      end
      printed = 0;
      $display("tile bench: part %0d, %s", number, part_name(number));
      $fflush();
      return;
    end
    for (int p = 0; p < 4; p++) begin
      if (part_records[p] > 0) begin
        $display("tile bench: part %0d pin %0d, %0d records rebuilt, %0d with a wrong full time", number, p, part_records[p],
                 part_wrong[p]);
      end
    end
    $display("tile bench: part %0d %s: %s (%0d errors)", number, part_name(number), errors == part_errors ? "PASS" : "FAIL",
             errors - part_errors);
    $fflush();
  endtask

  // Release the core reset with tb_sync high around it
  // Edge R is the first core edge after the release. tb_sync is high at the edges from R + offset on,
  // for cycles edges, with a negative offset while the core is still in reset.
  task automatic sync_at_release(int offset, int cycles);
    longint first;
    @(posedge core_clk);
    first = edge_now() + 4;
    tb_sync_level_edge = first + offset - 1;
    tb_sync_level_cycles = cycles;
    #(edge_time(first) - 1.1 - $realtime);
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_time = $realtime;
    $display("tile bench: core reset released ahead of edge %0d, tb_sync high at edges %0d to %0d", first, first + offset,
             first + offset + cycles - 1);
    while (edge_now() < first + offset + cycles + 4) @(posedge core_clk);
  endtask

  // All expected items of the epoch have arrived
  task automatic check_done(bit prefix);
    int size;
    for (int p = 0; p < 4; p++) begin
      size = expect_size[p][epoch];
      if (check_mode[p] == MODE_DROPS) begin
        for (int k = pointer[p]; k < size; k++) if (expected_record(p, epoch, k)) skipped_records[p]++;
      end else if (check_mode[p] != MODE_IGNORE && !prefix && pointer[p] != size) begin
        fail($sformatf("pin %0d: %0d of %0d expected items arrived", p, pointer[p], size));
      end
      $display("tile bench: pin %0d epoch %0d, %0d items (%0d records) taken, %0d expected, %0d records lost",
               p, epoch, items_received[p], records_received[p], size, skipped_records[p]);
    end
  endtask

  // Records per pin per cycle over each pin's busy window
  task automatic figure_rate();
    real rate;
    real lowest;
    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      if (records_received[p] < 2) begin
        fail($sformatf("pin %0d has no sustained records", p));
        lowest = 0.0;
        continue;
      end
      rate = real'(records_received[p]) / real'(last_record_edge[p] - first_record_edge[p] + 1);
      $display("tile bench: pin %0d, %0d records in %0d cycles", p, records_received[p],
               last_record_edge[p] - first_record_edge[p] + 1);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE edges_per_pin_cycle %0.4f", lowest);
  endtask

  // Lane that launches last, the lowest number among equals
  function automatic int latest_lane();
    int latest;
    latest = 0;
    for (int p = 1; p < 4; p++) if (fwd_phase_ns[p] > fwd_phase_ns[latest]) latest = p;
    return latest;
  endfunction

  // Edges from the launch of the marked word to the first read by the release rule. The latest lane's
  // entry is written two forwarded edges after the launch, at the forwarded insertion, and the read
  // edge arrives at the read register at the core insertion.
  function automatic int rule_read_offset();
    real write_ns;
    write_ns = fwd_phase_ns[latest_lane()] + 2.0 * period_ns + fwd_insertion_ns;
    return int'($ceil((write_ns + RULE_GAP_NS - core_insertion_ns) / period_ns - 1.0e-6));
  endfunction

  // Phase of the latest lane at which its write plus RULE_GAP_NS meets a core edge at the read register
  function automatic real rule_boundary_ns();
    real boundary;
    boundary = core_insertion_ns - fwd_insertion_ns - RULE_GAP_NS;
    return boundary - period_ns * $floor(boundary / period_ns);
  endfunction

  // Stop the lanes and the core, move the forwarded clocks to the phases of a set, and restart
  // A lane marked in relative gives its phase as an offset from the rule's boundary.
  task automatic latency_phases(int set, int kind, logic [31:0] low, logic [31:0] high, logic [3:0] relative);
    real phase [4];
    phase[0] = $signed(low[15:0]) / 1000.0;
    phase[1] = $signed(low[31:16]) / 1000.0;
    phase[2] = $signed(high[15:0]) / 1000.0;
    phase[3] = $signed(high[31:16]) / 1000.0;
    for (int p = 0; p < 4; p++) begin
      if (relative[p]) phase[p] += rule_boundary_ns();
      if (phase[p] < 0.1 || phase[p] > period_ns - 0.1) begin
        fail($sformatf("latency set %0d: lane %0d phase %0.3f ns is not within the core period", set, p, phase[p]));
        phase[p] = 1.0;
      end
    end
    latency_set = set;
    latency_kind = kind;
    latency_on = 0;
    segment_on = 0;

    // Hold every reset and stop the forwarded clocks while their phases move
    @(posedge core_clk);
    #(1.7);
    core_rst_n = 0;
    core_in_reset = 1;
    fwd_rst_n = 4'h0;
    for (int p = 0; p < 4; p++) lane_hold[p] = 1;
    repeat (2) @(posedge core_clk);
    for (int p = 0; p < 4; p++) fwd_phase_ns[p] = phase[p];
    repeat (2) @(posedge core_clk);
    for (int p = 0; p < 4; p++) lane_hold[p] = 0;
    repeat (3) @(posedge core_clk);
    #(2.3);
    fwd_rst_n = 4'hF;
    @(posedge core_clk);
    #(5.1);
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_time = $realtime;
    $display("tile bench: latency set %0d (%s), forwarded clock phases %0.3f %0.3f %0.3f %0.3f ns, lane %0d latest, rule boundary %0.3f ns",
             set, kind_name(kind), phase[0], phase[1], phase[2], phase[3], latest_lane(), rule_boundary_ns());
    $fflush();
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      0: return "spread";
      1: return "before_edge";
      2: return "after_edge";
      3: return "latest_lane";
      default: return "other";
    endcase
  endfunction

  // Set the release count by the rule and start a segment with the marked word at a slot of 8
  task automatic latency_start(int first, int count, logic [31:0] first_count, int group);
    longint now;
    longint slot;
    latency_read_offset = rule_read_offset();
    latency_release = latency_read_offset + LATENCY_LEAD - RELEASE_STAGES;
    if (latency_release < 0) fail($sformatf("latency set %0d: release count %0d", latency_set, latency_release));
    write_register(16'h0002, first_count - latency_release);
    write_register(16'h0001, latency_release);
    release_count = latency_release;
    for (int p = 0; p < 4; p++) begin
      extra_marker_slot[p] = -1;
      slip_slot[p] = 1 << 40;
      marker_phase[p] = 0;
      latency_last_count[p] = '1;
      latency_tap_ns[p] = 0.0;
      for (int k = 0; k < MAX_LATENCY_WORDS; k++) latency_edge[p][k] = -1;
    end
    now = edge_now();
    slot = (now + LATENCY_LEAD + 4 + 7) / 8 * 8;
    tb_sync_edge = slot - LATENCY_LEAD - 1;
    begin_epoch(group);
    segment_slot = slot;
    segment_first = first;
    segment_count = count;
    segment_on = 1;
    latency_first_count = first_count[22:0];
    latency_on = 1;
    $display("tile bench: latency set %0d, RELEASE_COUNT %0d, marked word at slot %0d, tb_sync sampled high at edge %0d, first read at edge %0d (%0.2f periods after the latest launch)",
             latency_set, latency_release, slot, tb_sync_edge + 1, slot + latency_read_offset,
             latency_read_offset - fwd_phase_ns[latest_lane()] / period_ns);
    $fflush();
    while (edge_now() < tb_sync_edge + 2) @(posedge core_clk);
  endtask

`ifdef LATENCY_TAP
  // Partition boundary taps, the dispatch registers
  wire [3:0] tap_valid_at = {dut.u_channel3.tap_valid, dut.u_channel2.tap_valid, dut.u_channel1.tap_valid,
                             dut.u_channel0.tap_valid};
  wire [31:0] tap_data_at [4];
  assign tap_data_at[0] = dut.u_channel0.tap_data;
  assign tap_data_at[1] = dut.u_channel1.tap_data;
  assign tap_data_at[2] = dut.u_channel2.tap_data;
  assign tap_data_at[3] = dut.u_channel3.tap_data;

  for (genvar pin = 0; pin < 4; pin++) begin : g_tap
    always @(tap_valid_at[pin] or tap_data_at[pin]) tap_change_time[pin] = $realtime;
  end

  // Take the first record of each word at the edge that loaded it
  always @(posedge core_clk) begin
    longint now;
    now = edge_now();
    #(period_ns - TAP_MARGIN_NS);
    if (latency_on && core_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (tap_valid_at[p] === 1'b1 && tap_data_at[p][31] === 1'b0 && tap_data_at[p][30:8] !== latency_last_count[p]) begin
          int k;
          latency_last_count[p] = tap_data_at[p][30:8];
          k = int'(tap_data_at[p][30:8] - latency_first_count);
          taps_seen++;
          if (k < 0 || k >= segment_count || k >= MAX_LATENCY_WORDS) begin
            fail($sformatf("pin %0d: tap record %08h carries no word of the segment", p, tap_data_at[p]));
          end else begin
            latency_edge[p][k] = now;
            if (tap_change_time[p] - edge_time(now) > latency_tap_ns[p]) latency_tap_ns[p] = tap_change_time[p] - edge_time(now);
          end
        end else if (tap_valid_at[p] !== 1'b0 && tap_valid_at[p] !== 1'b1) begin
          fail($sformatf("pin %0d: tap_valid is %b", p, tap_valid_at[p]));
        end
      end
    end
  end
`endif

  // Latency of each pin from the launch of a word at its pin to the edge that loads the word's first
  // record into the dispatch register, in whole core cycles after the launch
  task automatic latency_report();
    int cycles_min [4];
    int cycles_max [4];
    int words [4];
    real after_pin [4];
    real after_latest [4];
    int common;
    int lowest;
    int highest;
    int latest;
    string verdict;
    int errors_before;
    errors_before = errors;
    latest = latest_lane();
    common = 0;
    for (int p = 0; p < 4; p++) begin
      cycles_min[p] = 1 << 30;
      cycles_max[p] = -1;
      words[p] = 0;
      after_pin[p] = 0.0;
      after_latest[p] = 0.0;
    end
    for (int k = 0; k < segment_count && k < MAX_LATENCY_WORDS; k++) begin
      int found;
      found = 0;
      for (int p = 0; p < 4; p++) begin
        realtime launch;
        int cycles;
        if (latency_edge[p][k] < 0) continue;
        found++;
        words[p]++;
        launch = edge_time(segment_slot + k) + fwd_phase_ns[p];
        cycles = int'($ceil((edge_time(latency_edge[p][k]) - launch) / period_ns - 1.0e-6));
        if (cycles < cycles_min[p]) cycles_min[p] = cycles;
        if (cycles > cycles_max[p]) cycles_max[p] = cycles;
        if ((edge_time(latency_edge[p][k]) - launch) / period_ns > after_pin[p]) after_pin[p] = (edge_time(latency_edge[p][k]) - launch) / period_ns;
        after_latest[p] = (edge_time(latency_edge[p][k]) - edge_time(segment_slot + k) - fwd_phase_ns[latest]) / period_ns;

        // The latency table puts the record in the dispatch register at R + 4
        if (latency_edge[p][k] != segment_slot + k + latency_read_offset + 4) begin
          fail($sformatf("latency set %0d pin %0d word %0d: record loaded at edge %0d, the read of the word plus 4 is edge %0d",
                         latency_set, p, k, latency_edge[p][k], segment_slot + k + latency_read_offset + 4));
        end
        if (latency_edge[p][k] != latency_edge[0][k]) begin
          fail($sformatf("latency set %0d word %0d: pin %0d loads its record at edge %0d, pin 0 at edge %0d",
                         latency_set, k, p, latency_edge[p][k], latency_edge[0][k]));
        end
      end
      if (found == 4) common++;
      else if (found > 0) fail($sformatf("latency set %0d word %0d: a record at the tap of %0d pins only", latency_set, k, found));
    end

    // Same latency on every pin and for every word, within the limit
    lowest = 1 << 30;
    highest = -1;
    for (int p = 0; p < 4; p++) begin
      if (words[p] == 0) begin
        fail($sformatf("latency set %0d pin %0d: no record at the tap%s", latency_set, p,
                       taps_seen == 0 ? " (the bench needs LATENCY_TAP defined to see the taps)" : ""));
        continue;
      end
      if (cycles_min[p] != cycles_max[p]) fail($sformatf("latency set %0d pin %0d: latency varies from %0d to %0d cycles",
                                                          latency_set, p, cycles_min[p], cycles_max[p]));
      if (cycles_max[p] > LATENCY_LIMIT) fail($sformatf("latency set %0d pin %0d: latency %0d cycles is over %0d",
                                                         latency_set, p, cycles_max[p], LATENCY_LIMIT));
      if (cycles_min[p] < lowest) lowest = cycles_min[p];
      if (cycles_max[p] > highest) highest = cycles_max[p];
    end
    verdict = errors == errors_before ? "PASS" : "FAIL";
    for (int p = 0; p < 4; p++) begin
      $display("LATENCY set=%0d kind=%s pin=%0d phase_ns=%0.3f latest=%0d release_count=%0d read_offset=%0d cycles=%0d min=%0d max=%0d words=%0d after_pin=%0.2f after_latest=%0.2f tap_ns=%0.3f",
               latency_set, kind_name(latency_kind), p, fwd_phase_ns[p], latest, latency_release, latency_read_offset,
               cycles_max[p], words[p] ? cycles_min[p] : -1, cycles_max[p], words[p], after_pin[p], after_latest[p],
               latency_tap_ns[p]);
    end
    $display("LATENCY set=%0d kind=%s spread=%0d words=%0d verdict=%s", latency_set, kind_name(latency_kind),
             highest >= lowest ? highest - lowest : -1, common, verdict);
    $fflush();
    latency_on = 0;
  endtask

  // Arrival spread of the same item across the four pins
  task automatic figure_spread();
    int count;
    longint spread;
    longint earliest;
    longint latest;
    count = arrival_count[0];
    for (int p = 1; p < 4; p++) if (arrival_count[p] < count) count = arrival_count[p];
    if (count > MAX_ITEMS) count = MAX_ITEMS;
    spread = 0;
    for (int k = 0; k < count; k++) begin
      earliest = arrival[0][k];
      latest = arrival[0][k];
      for (int p = 1; p < 4; p++) begin
        if (expected_item(p, epoch, k) != expected_item(0, epoch, k)) fail("the four pins have different expectations");
        if (arrival[p][k] < earliest) earliest = arrival[p][k];
        if (arrival[p][k] > latest) latest = arrival[p][k];
      end
      if (latest - earliest > spread) spread = latest - earliest;
    end
    if (count == 0) fail("no items to compare across pins");
    $display("tile bench: %0d items compared across the four pins", count);
    $display("FIGURE latency_spread_cycles %0d", spread);
  endtask

endmodule
