// Pin-channel partition testbench

`timescale 1ns/1ps

module tia_channel_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_TAPS = 8192;
  localparam int MAX_ITEMS = 8192;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_HITS = 16384;
  localparam int LATE_HIT_CYCLES = 8;
  localparam int NO_BIN = 'h1FF;

  // Register addresses
  localparam logic [7:0] STATUS = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] PERIOD_CONFIG = 8'h02;
  localparam logic [7:0] JITTER_CONFIG = 8'h03;
  localparam logic [7:0] RECORD_COUNT = 8'h04;
  localparam logic [7:0] QUEUE_DROPS = 8'h05;
  localparam logic [7:0] STREAM_DROPS = 8'h06;
  localparam logic [7:0] FIFO_LEVEL = 8'h07;
  localparam logic [7:0] PERIOD_BASE = 8'h10;
  localparam logic [7:0] JITTER_BASE = 8'h18;
  localparam logic [7:0] HIST_ADDR = 8'h0;
  localparam logic [7:0] HIST_DATA = 8'h1;
  localparam logic [7:0] HIST_TAKE = 8'h2;
  localparam logic [7:0] HIST_CLEAR = 8'h3;
  localparam logic [7:0] HIST_CLEAR_ALL = 8'h4;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fwd_clk = 1'b0;
  logic fwd_rst_n = 1'b0;
  logic [31:0] lane_data = '0;
  logic lane_marker = 1'b0;
  logic [47:0] tb_count = '0;
  logic read_release = 1'b0;
  logic [31:0] rec_data;
  logic rec_valid;
  logic rec_ready = 1'b1;
  logic [31:0] tap_data;
  logic tap_valid;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic csr_ack;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  tia_channel dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fwd_clk      (fwd_clk),
    .fwd_rst_n    (fwd_rst_n),
    .lane_data    (lane_data),
    .lane_marker  (lane_marker),
    .tb_count     (tb_count),
    .read_release (read_release),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .tap_data     (tap_data),
    .tap_valid    (tap_valid),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .csr_ack      (csr_ack),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // Case data
  string test_name;
  string folder;
  real period;
  real phase;
  logic [31:0] config_mem [0:23];
  logic [31:0] lane_mem [0:23];
  logic [35:0] words [0:MAX_WORDS-1];
  logic [47:0] counts [0:MAX_WORDS-1];
  logic [95:0] events [0:MAX_EVENTS-1];
  logic [95:0] taps [0:1][0:MAX_TAPS-1];
  logic [127:0] items [0:1][0:MAX_ITEMS-1];
  logic [95:0] registers [0:15];
  logic [31:0] power_up [0:1][0:255];
  bit keep_power_up;
  int word_count;
  int event_count;
  int variants;
  int tap_count [0:1];
  int item_count [0:1];
  int transitions;

  // Timeline: core edge c at T0 + c P, forwarded edge m at T0 + m P + phase
  int cyc = -1;
  int fwd_edge = -1;
  int first_word_edge = 1 << 30;
  int slot0_edge = 1 << 30;
  bit started = 1'b0;
  bit checking = 1'b0;
  int errors = 0;
  int variant_errors [0:1];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s", message);
  endfunction

  // Keep the first mismatches of each model reading until the end shows which one held
  string variant_messages [0:1][0:7];

  function automatic void variant_fail(int v, string message);
    if (variant_errors[v] < 8)
      variant_messages[v][variant_errors[v]] = message;
    variant_errors[v]++;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 7.518;
  end

  initial begin
    #(period);
    forever begin
      core_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
      #(period / 2.0);
    end
  end

  bit fwd_hold = 1'b0;

  initial begin
    #(period + phase);
    forever begin
      fwd_clk = !fwd_hold;
      #(period / 2.0);
      fwd_clk = 1'b0;
      #(period / 2.0);
    end
  end

  always @(posedge core_clk)
    cyc <= cyc + 1;

  always @(posedge fwd_clk)
    fwd_edge <= fwd_edge + 1;

  // Lane words
  int lane_release_word = 1 << 30;
  int stray_word = 1 << 30;
  int slip_word = 1 << 30;
  int phase_before = 0;
  int phase_after = 0;

  function automatic logic [35:0] word_at(int i);
    logic [35:0] w;
    if (i < 0)
      w = {4'b0, {32{words[0][0]}}};
    else if (i < word_count)
      w = words[i];
    else
      w = {4'b0, words[word_count - 1][31:0]};
    w[32] = (((i - (i >= slip_word ? phase_after : phase_before)) % 8) + 8) % 8 == 0;
    if (i == stray_word)
      w[32] = 1'b1;
    return w;
  endfunction

  always @(posedge fwd_clk) begin
    int i;
    logic [35:0] w;
    #0.001;
    i = fwd_edge - first_word_edge;
    for (int e = 0; e < event_count; e++)
      if (started && events[e][95:88] == 8'h02 && int'(events[e][87:64]) == i + 2)
        lane_release_word = i + 2;
    if (started && i == lane_release_word - 2) begin
      fork
        begin
          #(period / 2.0);
          fwd_rst_n = 1'b1;
        end
      join_none
    end
    #1.499;
    w = word_at(i);
    lane_data = w[31:0];
    lane_marker = w[32];
  end

  // Time base and control inputs
  int core_reset_edge = 1 << 30;
  int core_release_edge = 1 << 30;
  int rec_ready_mode = 1;
  int rec_ready_chance = 256;
  bit release_high = 1'b0;
  bit in_core_reset = 1'b1;

  function automatic logic [47:0] count_at(int k);
    if (k < 0)
      return counts[0] + 48'(k);
    if (k < word_count)
      return counts[k];
    return counts[word_count - 1] + 48'(k - word_count + 1);
  endfunction

  function automatic int edge_of(int offset);
    return slot0_edge + offset;
  endfunction

  always @(posedge core_clk) begin
    int sample;
    #1.0;
    sample = cyc + 1;
    if (started) begin
      tb_count = count_at(sample - slot0_edge + 1);
      for (int e = 0; e < event_count; e++) begin
        int code;
        int position;
        code = int'(events[e][95:88]);
        position = int'(events[e][87:64]);
        case (code)
          1: if (cyc == edge_of(position)) begin
               fork
                 begin
                   #(period / 2.0 - 1.0);
                   fwd_rst_n = 1'b0;
                 end
               join_none
             end
          3: if (sample == edge_of(position)) begin
               core_rst_n = 1'b0;
               release_high = 1'b0;
             end
          4: if (sample == edge_of(position))
               core_rst_n = 1'b1;
          5: if (sample == edge_of(position) - 1)
               release_high = 1'b1;
          6: if (sample == edge_of(position)) begin
               rec_ready_mode = int'(events[e][63:32]);
               rec_ready_chance = int'(events[e][31:0]);
               if (test_name == "owed_marker")
                 $display("rec_ready %s from edge %0d", rec_ready_mode == 0 ? "low" : "high", position);
             end
          default: ;
        endcase
      end
    end
    read_release = release_high;
    case (rec_ready_mode)
      0: rec_ready = 1'b0;
      1: rec_ready = 1'b1;
      default: rec_ready = ($urandom % 256) < rec_ready_chance;
    endcase
  end

  // Register bus
  int ack_count = 0;
  logic [31:0] ack_data;
  int ack_edge;
  bit request_open = 1'b0;
  bit previous_ack = 1'b0;
  int reset_quiet = 0;

  always @(posedge core_clk) begin
    #0.5;
    if (core_rst_n)
      reset_quiet++;
    else
      reset_quiet = 0;
    if (checking && reset_quiet > 0) begin
      if (reset_quiet > 2 && ($isunknown(csr_ack) || $isunknown(csr_rdata)))
        fail($sformatf("csr outputs unknown at cycle %0d", cyc));
      if (csr_ack === 1'b1) begin
        if (!request_open)
          fail($sformatf("csr_ack without a request at cycle %0d", cyc));
        if (previous_ack)
          fail($sformatf("csr_ack longer than one cycle at cycle %0d", cyc));
        ack_data = csr_rdata;
        ack_edge = cyc;
        ack_count++;
      end else if (reset_quiet > 2 && csr_rdata !== 32'h0) begin
        fail($sformatf("csr_rdata %h without csr_ack at cycle %0d", csr_rdata, cyc));
      end
      previous_ack = csr_ack;
    end
  end

  int request_edge;

  // Wait for the next core edge; cyc then holds its number
  task automatic wait_edge();
    @(posedge core_clk);
    #0.2;
  endtask

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] data, input int at_edge = -1);
    int seen;
    int waited;
    if (at_edge >= 0) begin
      while (cyc < at_edge - 1)
        wait_edge();
      if (cyc != at_edge - 1)
        fail($sformatf("csr request for edge %0d is late (cycle %0d)", at_edge, cyc));
    end else begin
      wait_edge();
    end
    #0.8;
    seen = ack_count;
    request_open = 1'b1;
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = value;
    request_edge = cyc + 1;
    wait_edge();
    #0.8;
    csr_req = 1'b0;
    waited = 0;
    while (ack_count == seen && waited < 1000) begin
      wait_edge();
      #0.4;
      waited++;
    end
    if (ack_count == seen)
      fail($sformatf("no csr_ack for %s of %h", write ? "write" : "read", address));
    data = ack_data;
    #0.4;
    request_open = 1'b0;
    csr_we = $urandom;
    csr_addr = 8'hFF;
    csr_wdata = $urandom;
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    csr_access(1'b1, address, value, unused);
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    csr_access(1'b0, address, 32'h0, data);
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Tap and stream checks
  int tap_cursor [0:1];
  int item_cursor [0:1];
  int receiver_high [0:1];
  int receiver_low [0:1];
  int missing_records [0:1];
  int idle_markers [0:1];
  bit marker_since_record [0:1];
  int records_seen = 0;
  int window_records = 0;
  int latency_max = 0;
  int latency_min = 1 << 30;
  logic [22:0] last_latency_count = '1;
  bit expect_drops;
  bit previous_rec_valid = 1'b0;
  logic [31:0] previous_rec_data;
  bit reset_window = 1'b0;
  bit gap_marker_open [0:1];
  logic [31:0] gap_marker [0:1];
  int gap_markers [0:1];
  logic [24:0] own_high = '0;
  logic [22:0] own_low = '0;
  logic [47:0] count_of_item [logic [31:0]];
  bit unresolved_item [logic [31:0]];
  int rebuilt_records = 0;
  int rebuilt_wrong = 0;
  int unmatched_records = 0;
  bit last_rebuild_wrong = 1'b0;
  bit show_items = $test$plusargs("show_items");
  int wrong_runs = 0;

  // Hits seen at the tap, for histogram checks (variant 0 only)
  int hit_count = 0;
  int hit_edge [0:MAX_HITS-1];
  int hit_bin [0:MAX_HITS-1];
  bit hit_uncertain [0:MAX_HITS-1];
  int hit_at [0:1][int];
  int final_hits [0:1][0:1][0:255];
  int slack_hits [0:1][0:1][0:255];

  function automatic int slot_of_count(logic [22:0] count);
    for (int k = 0; k < word_count; k++)
      if (counts[k][22:0] == count)
        return k;
    return -1;
  endfunction

  task automatic check_tap(int v, int offset);
    logic [95:0] entry;
    while (tap_cursor[v] < tap_count[v] && int'(taps[v][tap_cursor[v]][95:64]) < offset) begin
      entry = taps[v][tap_cursor[v]];
      if (!entry[56])
        variant_fail(v, $sformatf("record %h expected at edge %0d never reached the tap", entry[31:0],
                                  int'(entry[95:64])));
      tap_cursor[v]++;
    end
    if (tap_valid !== 1'b1)
      return;
    entry = taps[v][tap_cursor[v] < MAX_TAPS ? tap_cursor[v] : 0];
    if (tap_cursor[v] >= tap_count[v] || int'(entry[95:64]) != offset || entry[31:0] !== tap_data) begin
      variant_fail(v, $sformatf("tap %h at edge %0d, expected %h at edge %0d", tap_data, offset,
                                entry[31:0], int'(entry[95:64])));
      return;
    end
    tap_cursor[v]++;
    if (entry[49:41] != NO_BIN) begin
      if (entry[57]) begin
        slack_hits[v][0][entry[49:41]]++;
        slack_hits[v][1][entry[39:32]]++;
      end else begin
        final_hits[v][0][entry[49:41]]++;
        final_hits[v][1][entry[39:32]]++;
      end
      if (v == 0) begin
        hit_at[0][offset] = int'(entry[49:41]);
        hit_at[1][offset] = int'(entry[39:32]);
      end
      if (v == 0 && hit_count + 2 <= MAX_HITS) begin
        hit_edge[hit_count] = offset;
        hit_bin[hit_count] = int'(entry[49:41]);
        hit_uncertain[hit_count] = entry[57];
        hit_count++;
        hit_edge[hit_count] = offset;
        hit_bin[hit_count] = 256 + int'(entry[39:32]);
        hit_uncertain[hit_count] = entry[57];
        hit_count++;
      end
    end
  endtask

  // A marker that the model does not list was written after a gap. It must hold the receiver rule's
  // state after every item dispatched ahead of the next item that the stream delivers.
  task automatic check_owed(int v, logic [127:0] entry);
    if (!gap_marker_open[v])
      return;
    gap_marker_open[v] = 1'b0;
    gap_markers[v]++;
    if (gap_marker[v] !== entry[127:96])
      variant_fail(v, $sformatf("full marker %h written after a gap ahead of item %h, expected %h", gap_marker[v],
                                entry[31:0], entry[127:96]));
    if (v == 0 && gap_markers[v] <= 40)
      $display("full marker %h after a gap at edge %0d, ahead of item %h, %s", gap_marker[v], cyc - slot0_edge,
               entry[31:0], gap_marker[v] === entry[127:96] ? "as owed" : $sformatf("expected %h", entry[127:96]));
  endtask

  task automatic receive_item(int v, logic [31:0] item);
    logic [127:0] entry;
    int high;
    int full_high;
    if (idle_markers[v] > 0 && item_cursor[v] == 0) begin
      if (item !== 32'h8000_0000)
        variant_fail(v, $sformatf("stream item %h where STREAM_EN owed 80000000, the pin having dispatched nothing",
                                  item));
      idle_markers[v]--;
      receiver_high[v] = 0;
      receiver_low[v] = 0;
      return;
    end
    if (item_cursor[v] >= item_count[v]) begin
      variant_fail(v, $sformatf("stream item %h beyond the expected %0d items", item, item_count[v]));
      return;
    end
    entry = items[v][item_cursor[v]];
    if (entry[31:0] === item) begin
      check_owed(v, entry);
      item_cursor[v]++;
    end else if (expect_drops && item[31]) begin
      // Take an unexpected marker as the marker written after a drop
      gap_marker_open[v] = 1'b1;
      gap_marker[v] = item;
    end else if (expect_drops) begin
      while (item_cursor[v] < item_count[v] && items[v][item_cursor[v]][31:0] !== item) begin
        if (!items[v][item_cursor[v]][31])
          missing_records[v]++;
        item_cursor[v]++;
      end
      if (item_cursor[v] >= item_count[v]) begin
        variant_fail(v, $sformatf("stream record %h is not in the expected stream", item));
        return;
      end
      if (!marker_since_record[v])
        variant_fail(v, $sformatf("stream record %h follows a gap without a full marker", item));
      entry = items[v][item_cursor[v]];
      check_owed(v, entry);
      item_cursor[v]++;
    end else begin
      variant_fail(v, $sformatf("stream item %h, expected %h (item %0d)", item, entry[31:0], item_cursor[v]));
      item_cursor[v]++;
      return;
    end

    // Apply the receiver rule
    if (item[31]) begin
      receiver_high[v] = int'(item[24:0]);
      receiver_low[v] = int'(item[25]) << 22;
      marker_since_record[v] = 1'b1;
      return;
    end
    marker_since_record[v] = 1'b0;
    high = receiver_high[v];
    if (int'(item[30:8]) < receiver_low[v])
      high = (high + 1) & 32'h1FF_FFFF;
    receiver_high[v] = high;
    receiver_low[v] = int'(item[30:8]);
    full_high = int'(entry[95:71]);
    if (!entry[35] && high != full_high)
      variant_fail(v, $sformatf("receiver rule gives high bits %h for record %h, expected %h", high, item,
                                full_high));
  endtask

  task automatic skip_to_restart(int v);
    while (item_cursor[v] < item_count[v] && !items[v][item_cursor[v]][34]) begin
      if (!items[v][item_cursor[v]][32])
        variant_fail(v, $sformatf("stream item %h was due before the core reset", items[v][item_cursor[v]][31:0]));
      item_cursor[v]++;
    end
    receiver_high[v] = 0;
    receiver_low[v] = 0;
    gap_marker_open[v] = 1'b0;
    if (v == 0) begin
      own_high = 0;
      own_low = 0;
    end
  endtask

  // Rebuild every record by the receiver rule and compare it with its word's count
  task automatic rebuild_item(logic [31:0] item);
    logic [47:0] full;
    if (item[31]) begin
      own_high = 25'(item[24:0]);
      own_low = {item[25], 22'h0};
      return;
    end
    if (item[30:8] < own_low)
      own_high = own_high + 25'h1;
    own_low = item[30:8];
    if (!count_of_item.exists(item) || unresolved_item.exists(item)) begin
      unmatched_records++;
      return;
    end
    rebuilt_records++;
    full = {own_high, own_low};
    if (full !== count_of_item[item]) begin
      rebuilt_wrong++;
      if (!last_rebuild_wrong)
        wrong_runs++;
      if (!last_rebuild_wrong && wrong_runs <= 40)
        $display("record %h at edge %0d rebuilt to count %h, its word's count is %h, first of a run", item,
                 cyc - slot0_edge, full, count_of_item[item]);
    end
    last_rebuild_wrong = full !== count_of_item[item];
  endtask

  always @(posedge core_clk) begin
    int offset;
    #0.5;
    if (checking) begin
      offset = cyc - slot0_edge;

      // Outputs held quiet through a core reset
      if (cyc >= core_reset_edge + 2 && cyc <= core_release_edge) begin
        if (tap_valid !== 1'b0 || rec_valid !== 1'b0 || csr_ack !== 1'b0)
          fail($sformatf("outputs active during the core reset at edge %0d", offset));
      end else if (reset_quiet > 2) begin
        if ($isunknown(tap_valid) || $isunknown(rec_valid) || (tap_valid && $isunknown(tap_data)) ||
            (rec_valid && $isunknown(rec_data)))
          fail($sformatf("unknown tap or stream outputs at edge %0d", offset));
      end
      if (cyc == core_reset_edge + 1) begin
        for (int v = 0; v < variants; v++)
          skip_to_restart(v);
        previous_rec_valid = 1'b0;
      end

      // Hold an item that the merge did not take
      if (previous_rec_valid && rec_ready !== 1'b1 && reset_quiet > 2 &&
          (cyc < core_reset_edge - 1 || cyc > core_release_edge + 2) &&
          (rec_valid !== 1'b1 || rec_data !== previous_rec_data))
        fail($sformatf("rec_valid %b, rec_data %h at edge %0d, but %h was not taken", rec_valid, rec_data, offset,
                       previous_rec_data));

      // Stream item taken at this edge
      if (previous_rec_valid && rec_ready && reset_quiet > 1) begin
        if (show_items)
          $display("stream item %h at edge %0d", previous_rec_data, offset);
        rebuild_item(previous_rec_data);
        for (int v = 0; v < variants; v++)
          receive_item(v, previous_rec_data);
      end
      previous_rec_valid = rec_valid === 1'b1;
      previous_rec_data = rec_data;

      // Edge records at the tap
      for (int v = 0; v < variants; v++)
        check_tap(v, offset);
      if (tap_valid === 1'b1) begin
        int slot;
        int latency;
        records_seen++;
        if (offset >= int'(config_mem[18]) && offset <= int'(config_mem[19]))
          window_records++;
        slot = test_name == "latency" ? slot_of_count(tap_data[30:8]) : -1;
        if (slot >= 0 && tap_data[30:8] != last_latency_count) begin
          real launch;
          last_latency_count = tap_data[30:8];
          launch = real'(first_word_edge + slot) * period + phase;
          latency = $rtoi($ceil((real'(cyc) * period - launch) / period - 1.0e-6));
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
        end
      end
    end
  end

  // Histogram checks
  function automatic longint saturated(logic [31:0] start, int hits);
    longint count;
    count = longint'(start) + longint'(hits);
    return count > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : count;
  endfunction

  // Read what every bin holds before the traffic. A bin keeps its power-up count until a hit or a
  // clear writes it, so its hits count on from there and may reach saturation.
  task automatic read_power_up(input logic [7:0] base, input int which);
    int full;
    int held;
    full = 0;
    held = 0;
    csr_write(base + HIST_ADDR, 32'h0);
    for (int b = 0; b < 256; b++) begin
      csr_read(base + HIST_DATA, power_up[which][b]);
      if (power_up[which][b] != 0)
        held++;
      if (power_up[which][b][25:0] == 26'h3FF_FFFF)
        full++;
    end
    $display("%s histogram uncleared, %0d bins hold a count, %0d with the low 26 bits all ones",
             which ? "jitter" : "period", held, full);
  endtask

  task automatic read_histogram(input logic [7:0] base, input int which);
    logic [31:0] data;
    csr_write(base + HIST_ADDR, 32'h0);
    for (int b = 0; b < 256; b++) begin
      int fits;
      csr_read(base + HIST_DATA, data);
      for (int v = 0; v < variants; v++) begin
        longint low;
        longint high;
        low = saturated(power_up[which][b], final_hits[v][which][b]);
        high = saturated(power_up[which][b], final_hits[v][which][b] + slack_hits[v][which][b]);
        if (longint'(data) < low || longint'(data) > high) begin
          if (power_up[which][b] != 0)
            variant_fail(v, $sformatf("%s bin %0d holds %h, expected %h to %h from %h at power-up and %0d hits",
                                      which ? "jitter" : "period", b, data, 32'(low), 32'(high), power_up[which][b],
                                      final_hits[v][which][b]));
          else
            variant_fail(v, $sformatf("%s bin %0d holds %0d, expected %0d (+%0d uncertain)",
                                      which ? "jitter" : "period", b, data, final_hits[v][which][b],
                                      slack_hits[v][which][b]));
        end
      end
    end
    csr_expect(base + HIST_ADDR, 32'h0, "histogram address after 256 reads");
  endtask

  task automatic clear_histogram(input logic [7:0] base, input bit verify);
    logic [31:0] data;
    csr_write(base + HIST_ADDR, 32'h5A);
    csr_write(base + HIST_CLEAR_ALL, 32'hFFFF_FFFF);
    csr_expect(base + HIST_ADDR, 32'h5A, "histogram address after CLEAR_ALL");
    if (!verify)
      return;
    csr_write(base + HIST_ADDR, 32'h0);
    for (int b = 0; b < 256; b++) begin
      csr_read(base + HIST_DATA, data);
      if (data != 0)
        fail($sformatf("bin %0d of histogram %h holds %0d after CLEAR_ALL", b, base, data));
    end
  endtask

  // Count hits on one bin that reached the tap in an edge range
  function automatic int hits_between(int bin, int first, int last);
    int n = 0;
    for (int h = 0; h < hit_count; h++)
      if (hit_bin[h] == bin && hit_edge[h] >= first && hit_edge[h] <= last)
        n++;
    return n;
  endfunction

  // Hits that count, leaving out those dropped by register operations
  function automatic int kept_between(int bin, int first, int last);
    int n;
    n = hits_between(bin, first, last);
    for (int d = 0; d < drop_count; d++)
      if (drop_bin[d] == bin && drop_edge[d] >= first && drop_edge[d] <= last)
        n--;
    return n;
  endfunction

  // Follow each histogram's displaced hit through the tap edges. An operation requested at edge E
  // may enter at E - 1. While a hit is held it waits, three cycles at most, and then enters all the
  // same. A hit of that cycle on the held bin joins the held hit, and any other is dropped.
  localparam int MAX_DROPS = 4096;
  localparam int HISTOGRAM_WAIT = 3;
  int drop_count = 0;
  int drop_edge [0:MAX_DROPS-1];
  int drop_bin [0:MAX_DROPS-1];
  int unit_edge [0:1] = '{-1000000, -1000000};
  int unit_held [0:1] = '{-1, -1};
  int unit_held_hits [0:1] = '{1, 1};
  int base_latency [0:1][0:4] = '{'{-1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1}};

  function automatic int tap_hit(int which, int at);
    if (hit_at[which].exists(at))
      return hit_at[which][at];
    return -1;
  endfunction

  // Retire the held hit at one edge, with a hit on its bin
  function automatic void follow_edge(int which, int at);
    int h;
    h = tap_hit(which, at);
    if (unit_held[which] < 0)
      return;
    if (h == unit_held[which] && unit_held_hits[which] == 1) begin
      unit_held[which] = -1;
    end else begin
      unit_held[which] = h;
      unit_held_hits[which] = 1;
    end
  endfunction

  // Returns the cycles that the operation waited for a held hit
  function automatic int follow_operation(int which, int request);
    int h;
    int at;
    int waited;
    if (unit_held[which] < 0 && unit_edge[which] < request - 1)
      unit_edge[which] = request - 1;
    for (at = unit_edge[which]; at < request - 1; at++)
      follow_edge(which, at);
    waited = 0;
    at = request - 1;
    while (unit_held[which] >= 0 && waited < HISTOGRAM_WAIT) begin
      follow_edge(which, at);
      waited++;
      at++;
    end
    h = tap_hit(which, at);
    if (unit_held[which] < 0) begin
      unit_held[which] = h;
      unit_held_hits[which] = 1;
    end else if (h == unit_held[which] && unit_held_hits[which] == 1) begin
      unit_held_hits[which] = 2;
    end else if (h >= 0 && drop_count < MAX_DROPS) begin
      drop_edge[drop_count] = at;
      drop_bin[drop_count] = 256 * which + h;
      drop_count++;
    end
    unit_edge[which] = at + 1;
    return waited;
  endfunction

  // Bounds on the number of hits of a bin that entered before an operation
  int cut_low [0:511];
  int cut_high [0:511];
  int cleared_low [0:511];
  int cleared_high [0:511];
  bit touched [0:511];
  int operations = 0;

  // One read, take or clear of the bin at the histogram's address, checked against the hits around it
  task automatic histogram_access(input int bin, input int kind, input int at_offset = -1);
    logic [7:0] base;
    logic [31:0] data;
    int low;
    int high;
    int request;
    base = bin >= 256 ? JITTER_BASE : PERIOD_BASE;
    if (at_offset >= 0 && cyc >= edge_of(at_offset) - 1)
      at_offset = -1;
    csr_access(kind == HIST_CLEAR, base + 8'(kind), 32'h0, data, at_offset >= 0 ? edge_of(at_offset) : -1);
    request = request_edge - slot0_edge;

    // Check the entry cycle through the acknowledge, one cycle later after a wait
    begin
      int which;
      int latency;
      int waited;
      which = bin >= 256 ? 1 : 0;
      waited = follow_operation(which, request);
      latency = ack_edge - request_edge - waited;
      if (base_latency[which][kind] < 0)
        base_latency[which][kind] = latency;
      else if (latency != base_latency[which][kind])
        fail($sformatf("%s of bin %0d at edge %0d acknowledged after %0d cycles, expected %0d%s",
                       kind == HIST_TAKE ? "take" : kind == HIST_CLEAR ? "clear" : "read", bin % 256, request,
                       ack_edge - request_edge, base_latency[which][kind] + waited,
                       waited > 0 ? $sformatf(" after a wait of %0d cycles for a held hit", waited) : ""));
    end
    low = kept_between(bin, -1000000, request - LATE_HIT_CYCLES);
    high = kept_between(bin, -1000000, ack_edge - slot0_edge - 1);
    if (low < cut_low[bin])
      low = cut_low[bin];
    cut_low[bin] = low;
    touched[bin] = 1'b1;
    operations++;
    if (kind == HIST_CLEAR) begin
      cleared_low[bin] = low;
      cleared_high[bin] = high;
    end else begin
      int lo = cleared_low[bin] + int'(data);
      int hi = cleared_high[bin] + int'(data);
      if (hi < low || lo > high)
        fail($sformatf("%s of bin %0d returned %0d at edge %0d, outside %0d to %0d hits since the clear",
                       kind == HIST_TAKE ? "take" : "read", bin, data, request, low - cleared_high[bin],
                       high - cleared_low[bin]));
      if (kind == HIST_TAKE) begin
        cleared_low[bin] = lo > low ? lo : low;
        cleared_high[bin] = hi < high ? hi : high;
      end else begin
        if (cleared_low[bin] < low - int'(data))
          cleared_low[bin] = low - int'(data);
        if (cleared_high[bin] > high - int'(data))
          cleared_high[bin] = high - int'(data);
      end
    end
  endtask

  task automatic histogram_operation(input int bin, input int kind, input int at_offset = -1);
    logic [7:0] base;
    base = bin >= 256 ? JITTER_BASE : PERIOD_BASE;
    csr_write(base + HIST_ADDR, 32'(bin % 256));
    histogram_access(bin, kind, at_offset);
    csr_expect(base + HIST_ADDR, 32'((bin + 1) % 256), "histogram address after an operation");
  endtask

  // Walk the address through every bin of both histograms with reads and takes
  task automatic histogram_sweeps(int until_offset);
    int sweeps;
    sweeps = 0;
    while (cyc - slot0_edge < until_offset || sweeps < 2) begin
      int which;
      int kind;
      logic [7:0] base;
      which = (sweeps / 2) % 2;
      kind = sweeps % 2 == 0 ? HIST_TAKE : HIST_DATA;
      base = which ? JITTER_BASE : PERIOD_BASE;
      csr_write(base + HIST_ADDR, 32'h0);
      for (int b = 0; b < 256; b++)
        histogram_access(256 * which + b, kind);
      csr_expect(base + HIST_ADDR, 32'h0, "histogram address after a sweep of every bin");
      sweeps++;
    end
    $display("%0d sweeps of every bin, ending at edge %0d", sweeps, cyc - slot0_edge);
  endtask

  // Time operations on the first bin of hit pairs, so that some enter just after the pair
  task automatic paired_operations(int until_offset);
    int t;
    int step;
    t = 0;
    step = 0;
    while (cyc - slot0_edge < until_offset && t + 1 < tap_count[0]) begin
      int first_edge;
      first_edge = int'(taps[0][t][95:64]);
      if (taps[0][t][49:41] != NO_BIN && taps[0][t + 1][49:41] != NO_BIN &&
          int'(taps[0][t + 1][95:64]) == first_edge + 1 && first_edge > cyc - slot0_edge + 24) begin
        if (step % 2 == 0)
          histogram_operation(256 + int'(taps[0][t][39:32]), HIST_TAKE, first_edge + (step / 2) % 13 - 6);
        else
          histogram_operation(int'(taps[0][t][49:41]), step % 4 == 1 ? HIST_TAKE : HIST_DATA,
                              first_edge + (step / 2) % 13 - 6);
        step++;
      end
      t++;
    end
    $display("%0d histogram operations timed against hit pairs", step);
  endtask

  task automatic histogram_operations(int until_offset);
    int period_bin;
    int jitter_bins [0:1];
    int step;

    // Pick the busiest bins of the model before the end of the operations
    period_bin = 0;
    for (int t = 0; t < tap_count[0]; t++)
      if (taps[0][t][49:41] != NO_BIN && int'(taps[0][t][95:64]) < until_offset)
        period_bin = int'(taps[0][t][49:41]);
    begin
      int tally [0:255];
      for (int b = 0; b < 256; b++)
        tally[b] = 0;
      for (int t = 0; t < tap_count[0]; t++)
        if (taps[0][t][49:41] != NO_BIN && int'(taps[0][t][95:64]) < until_offset)
          tally[taps[0][t][39:32]]++;
      jitter_bins[0] = 0;
      for (int b = 0; b < 256; b++)
        if (tally[b] > tally[jitter_bins[0]])
          jitter_bins[0] = b;
      jitter_bins[1] = jitter_bins[0] == 0 ? 1 : 0;
      for (int b = 0; b < 256; b++)
        if (b != jitter_bins[0] && tally[b] > tally[jitter_bins[1]])
          jitter_bins[1] = b;
    end
    $display("histogram operations on period bin %0d and jitter bins %0d and %0d", period_bin,
             jitter_bins[0], jitter_bins[1]);
    // Operations timed against hit pairs, then a free mix of takes, reads and clears
    paired_operations(until_offset);
    step = 0;
    while (cyc - slot0_edge < until_offset) begin
      case (step % 6)
        0: histogram_operation(period_bin, HIST_TAKE);
        1: histogram_operation(256 + jitter_bins[0], HIST_TAKE);
        2: histogram_operation(period_bin, HIST_DATA);
        3: histogram_operation(256 + jitter_bins[1], step % 12 == 3 ? HIST_CLEAR : HIST_DATA);
        4: histogram_operation(256 + jitter_bins[0], HIST_DATA);
        5: histogram_operation(256 + jitter_bins[1], HIST_TAKE);
      endcase
      step++;
    end
    $display("%0d histogram operations during traffic", operations);
  endtask

  task automatic final_histogram_check(input logic [7:0] base, input int which);
    logic [31:0] data;
    csr_write(base + HIST_ADDR, 32'h0);
    for (int b = 0; b < 256; b++) begin
      int bin = which * 256 + b;
      int total = kept_between(bin, -1000000, 1000000);
      csr_read(base + HIST_DATA, data);
      if (touched[bin]) begin
        if (int'(data) < total - cleared_high[bin] || int'(data) > total - cleared_low[bin])
          fail($sformatf("%s bin %0d holds %0d after operations, expected %0d to %0d",
                         which ? "jitter" : "period", b, data, total - cleared_high[bin],
                         total - cleared_low[bin]));
      end else if (int'(data) != total) begin
        fail($sformatf("%s bin %0d holds %0d, expected %0d", which ? "jitter" : "period", b, data, total));
      end
    end
  endtask

  // Histogram operations timed against the hits, each checked against the model's outcome for an
  // entry three cycles after the request and hits three cycles after the tap
  localparam int MAX_OUTCOMES = 1024;
  logic [63:0] outcomes [0:MAX_OUTCOMES-1];
  logic [15:0] checked_bins [0:255];
  int operation_count = 0;
  int checked_count = 0;
  int entry_offset = 0;
  int idle_latency [0:1][0:4];
  int operations_done = 0;
  int operation_errors = 0;
  bit cleared_since_power_up [0:1][0:255];
  string operation_names [0:4] = '{"", "DATA", "TAKE", "CLEAR", "CLEAR_ALL"};

  // The model counts from empty bins. A bin that kept its power-up count adds it until a clear enters.
  function automatic logic [31:0] expected_count(int which, int b, logic [31:0] from_empty);
    if (!keep_power_up || cleared_since_power_up[which][b])
      return from_empty;
    if (longint'(power_up[which][b]) + longint'(from_empty) > 64'hFFFF_FFFF)
      return 32'hFFFF_FFFF;
    return power_up[which][b] + from_empty;
  endfunction

  // List every operation mismatch, also beyond the first 20 failures, so that each operation's outcome shows
  function automatic void operation_fail(string message);
    operation_errors++;
    errors++;
    $display("BENCH FAIL %s", message);
  endfunction

  task automatic scheduled_operation(logic [95:0] entry);
    int position;
    int index;
    int which;
    int kind;
    int target;
    int request;
    int latency;
    int expected_latency;
    int seen;
    logic [7:0] base;
    logic [31:0] data;
    logic [63:0] row;
    logic [31:0] expected;
    string note;
    position = int'(entry[87:64]);
    index = int'(entry[31:0]);
    which = int'(entry[48]);
    kind = int'(entry[47:40]);
    target = int'(entry[39:32]);
    base = which ? JITTER_BASE : PERIOD_BASE;
    row = outcomes[index];

    // Set the address, then request at the scheduled edge
    while (cyc - slot0_edge < position - 24)
      wait_edge();
    if (kind != HIST_CLEAR_ALL)
      csr_write(base + HIST_ADDR, 32'(target));
    seen = ack_count;
    csr_access(kind == HIST_CLEAR || kind == HIST_CLEAR_ALL, base + 8'(kind), 32'h0, data, edge_of(position));
    request = request_edge - slot0_edge;
    latency = ack_edge - request_edge;
    operations_done++;
    if (ack_count == seen) begin
      operation_fail($sformatf("operation %0d: no csr_ack for %s %s", index, which ? "JITTER" : "PERIOD",
                               operation_names[kind]));
      return;
    end
    if (request != position)
      operation_fail($sformatf("operation %0d: requested at edge %0d, scheduled for edge %0d", index, request,
                               position));
    if (entry[56])
      idle_latency[which][kind] = latency;
    if (idle_latency[which][kind == HIST_CLEAR_ALL ? HIST_CLEAR : kind] < 0)
      operation_fail($sformatf("operation %0d: no reference latency for %s_%s", index, which ? "JITTER" : "PERIOD",
                               operation_names[kind]));

    // Compare the acknowledge cycle and the count with the model's
    expected_latency = idle_latency[which][kind == HIST_CLEAR_ALL ? HIST_CLEAR : kind] + int'(signed'(row[63:48]));
    expected = expected_count(which, target, row[31:0]);
    note = entry[56] ? " (reference)" : "";
    $display("operation %0d: %s_%s bin %0d at edge %0d, csr_ack after %0d cycles%s, count %h", index,
             which ? "JITTER" : "PERIOD", operation_names[kind], target, request, latency, note, data);
    if (latency != expected_latency)
      operation_fail($sformatf("operation %0d: %s_%s bin %0d at edge %0d gave csr_ack after %0d cycles, expected %0d",
                               index, which ? "JITTER" : "PERIOD", operation_names[kind], target, request, latency,
                               expected_latency));
    if (!row[32] && data !== expected)
      operation_fail($sformatf("operation %0d: %s_%s bin %0d at edge %0d returned %h, expected %h", index,
                               which ? "JITTER" : "PERIOD", operation_names[kind], target, request, data, expected));

    // Note the bins that no longer hold their power-up count
    if (kind == HIST_TAKE || kind == HIST_CLEAR)
      cleared_since_power_up[which][target] = 1'b1;
    if (kind == HIST_CLEAR_ALL)
      for (int b = 0; b < 256; b++)
        cleared_since_power_up[which][b] = 1'b1;

    // Check the address
    if (kind != HIST_CLEAR_ALL)
      csr_expect(base + HIST_ADDR, 32'((target + 1) % 256), "histogram address after an operation");
  endtask

  // Read every bin at the end and compare it with the model's count
  task automatic final_operation_check();
    logic [31:0] from_empty [0:1][0:255];
    logic [31:0] data;
    for (int which = 0; which < 2; which++)
      for (int b = 0; b < 256; b++)
        from_empty[which][b] = 32'h0;
    for (int j = 0; j < checked_count; j++)
      from_empty[checked_bins[j][8]][checked_bins[j][7:0]] = outcomes[operation_count + j][31:0];
    for (int which = 0; which < 2; which++) begin
      csr_write((which ? JITTER_BASE : PERIOD_BASE) + HIST_ADDR, 32'h0);
      for (int b = 0; b < 256; b++) begin
        csr_read((which ? JITTER_BASE : PERIOD_BASE) + HIST_DATA, data);
        if (data !== expected_count(which, b, from_empty[which][b]))
          operation_fail($sformatf("%s bin %0d holds %h after the hits, expected %h", which ? "jitter" : "period", b,
                                   data, expected_count(which, b, from_empty[which][b])));
        else if (data != 0)
          $display("%s bin %0d holds %h", which ? "jitter" : "period", b, data);
      end
    end
    if (operation_errors > 0)
      $display("HISTOGRAM ACCESS FAIL, %0d mismatches in %0d of %0d operations and the final bins", operation_errors,
               operations_done, operation_count);
    else
      $display("HISTOGRAM ACCESS PASS, %0d operations, each entering with the hits of the tap in cycle E%0d of its request edge E",
               operations_done, entry_offset);
  endtask

  // Register reset values and write masks
  task automatic check_registers(input string when, input bit walk);
    for (int r = 0; r < 16; r++) begin
      logic [7:0] address;
      int kind;
      logic [31:0] reset_value;
      logic [31:0] mask;
      if (registers[r] === 'x || registers[r][95:80] == 16'hFFFF)
        continue;
      address = registers[r][87:80];
      kind = int'(registers[r][79:64]);
      reset_value = registers[r][63:32];
      mask = registers[r][31:0];
      csr_expect(address, reset_value, {when, " reset value"});
      if (!walk)
        continue;
      csr_write(address, 32'hFFFF_FFFF);
      csr_expect(address, kind == 0 ? mask : (kind == 1 ? reset_value : 32'h0), "write of ones");
      // STREAM_EN back at 1 before any record owes a full marker of time 0
      if (address == CONTROL) begin
        csr_write(address, 32'h2);
        csr_expect(address, 32'h2, "write of HIST_EN low");
        csr_write(address, 32'h1);
        csr_expect(address, 32'h1, "write of STREAM_EN low");
        for (int v = 0; v < 2; v++)
          idle_markers[v]++;
      end else begin
        csr_write(address, 32'h0);
        csr_expect(address, kind == 1 ? reset_value : 32'h0, "write of zeros");
      end
      csr_write(address, reset_value);
    end
  endtask

  task automatic check_unused();
    logic [7:0] unused [0:5];
    unused[0] = 8'h08;
    unused[1] = 8'h0F;
    unused[2] = 8'h15;
    unused[3] = 8'h1D;
    unused[4] = 8'h40;
    unused[5] = 8'hFF;
    for (int u = 0; u < 6; u++) begin
      csr_write(unused[u], 32'hFFFF_FFFF);
      csr_expect(unused[u], 32'h0, "unused address");
    end
  endtask

  // Load the case
  task automatic load_case();
    string name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    folder = {"tests/cases/channel/", test_name};
    for (int i = 0; i < 24; i++)
      config_mem[i] = '0;
    $readmemh({folder, "/config.hex"}, config_mem);
    $readmemh({folder, "/lane0.hex"}, lane_mem);
    $readmemh("tests/cases/channel/registers.hex", registers);
    transitions = int'(config_mem[1]);
    word_count = int'(config_mem[3]);
    event_count = int'(config_mem[12]);
    variants = int'(config_mem[17]);
    expect_drops = config_mem[22][0];
    keep_power_up = config_mem[13][0];
    if (word_count < 16 || word_count > MAX_WORDS || variants < 1 || variants > 2) begin
      fail($sformatf("case %s cannot be read", folder));
      $finish;
    end
    $readmemh({folder, "/words0.hex"}, words, 0, word_count - 1);
    $readmemh({folder, "/counts.hex"}, counts, 0, word_count - 1);
    if (event_count > 0)
      $readmemh({folder, "/events.hex"}, events, 0, event_count - 1);
    for (int v = 0; v < variants; v++) begin
      string suffix = v == 0 ? "" : "_alt";
      logic [95:0] tap_list [0:MAX_TAPS-1];
      logic [127:0] item_list [0:MAX_ITEMS-1];
      tap_count[v] = int'(lane_mem[12 * v]);
      item_count[v] = int'(lane_mem[12 * v + 1]);
      if (tap_count[v] > 0)
        $readmemh({folder, "/tap0", suffix, ".hex"}, tap_list, 0, tap_count[v] - 1);
      if (item_count[v] > 0)
        $readmemh({folder, "/stream0", suffix, ".hex"}, item_list, 0, item_count[v] - 1);
      for (int t = 0; t < tap_count[v]; t++)
        taps[v][t] = tap_list[t];
      for (int t = 0; t < item_count[v]; t++)
        items[v][t] = item_list[t];
    end

    // Index the word count of every record of the model's stream
    for (int t = 0; t < item_count[0]; t++) begin
      logic [127:0] entry;
      entry = items[0][t];
      if (entry[31])
        continue;
      if (entry[35] || (count_of_item.exists(entry[31:0]) && count_of_item[entry[31:0]] !== entry[95:48]))
        unresolved_item[entry[31:0]] = 1'b1;
      count_of_item[entry[31:0]] = entry[95:48];
    end

    // Histogram operations and the model's outcomes
    operation_count = int'(config_mem[14]);
    checked_count = int'(config_mem[15]);
    entry_offset = int'(signed'(config_mem[16]));
    if (operation_count > 0) begin
      if (operation_count + checked_count > MAX_OUTCOMES || checked_count > 256) begin
        fail($sformatf("case %s: outcome table too large", folder));
        $finish;
      end
      $readmemh({folder, "/outcomes.hex"}, outcomes, 0, operation_count + checked_count - 1);
      if (checked_count > 0)
        $readmemh({folder, "/bins.hex"}, checked_bins, 0, checked_count - 1);
    end
    phase = real'(config_mem[8]) / 1000.0;
    begin
      int phase_ps;
      if ($value$plusargs("phase_ps=%d", phase_ps))
        phase = real'(phase_ps) / 1000.0;
    end
    $display("case %s: %0d words, %0d records, %0d stream items, %0d events, TRANSITIONS %0d, phase %0.3f ns",
             test_name, word_count, tap_count[0], item_count[0], event_count, transitions, phase);
  endtask

  // Main sequence
  int last_offset;
  int watchdog_cycles;
  logic [31:0] kept_reads [0:255];

  initial begin
    logic [31:0] data;
    for (int v = 0; v < 2; v++) begin
      variant_errors[v] = 0;
      tap_cursor[v] = 0;
      item_cursor[v] = 0;
      receiver_high[v] = 0;
      receiver_low[v] = 0;
      missing_records[v] = 0;
      idle_markers[v] = 0;
      marker_since_record[v] = 1'b0;
      gap_marker_open[v] = 1'b0;
      gap_marker[v] = '0;
      gap_markers[v] = 0;
      tap_count[v] = 0;
      item_count[v] = 0;
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < 256; b++) begin
          final_hits[v][h][b] = 0;
          slack_hits[v][h][b] = 0;
          power_up[h][b] = '0;
          cleared_since_power_up[h][b] = 1'b0;
        end
    end
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < 5; k++)
        idle_latency[h][k] = -1;
    for (int r = 0; r < 16; r++)
      registers[r] = {16'hFFFF, 80'h0};
    for (int b = 0; b < 512; b++) begin
      cut_low[b] = 0;
      cleared_low[b] = 0;
      cleared_high[b] = 0;
      touched[b] = 1'b0;
    end
    load_case();
    last_offset = 0;
    for (int v = 0; v < variants; v++)
      if (tap_count[v] > 0 && int'(taps[v][tap_count[v] - 1][95:64]) > last_offset)
        last_offset = int'(taps[v][tap_count[v] - 1][95:64]);
    watchdog_cycles = word_count * 3 + 20000;

    // Reset both domains, then an access in the first cycle after the core reset
    $display("reset");
    repeat (8) wait_edge();
    checking = 1'b1;
    #0.8;
    core_rst_n = 1'b1;
    csr_access(1'b0, CONTROL, 32'h0, data, cyc + 1);
    if (data !== 32'h3)
      fail($sformatf("first access after reset reads CONTROL %h, expected 3", data));
    in_core_reset = 1'b0;

    // Register reset values, write masks and unused addresses
    $display("registers");
    check_registers("power-up", 1'b1);
    check_unused();

    // Configure and clear the histograms
    $display("configure");
    csr_write(PERIOD_CONFIG, config_mem[5]);
    csr_write(JITTER_CONFIG, config_mem[6]);
    csr_expect(PERIOD_CONFIG, config_mem[5] & 32'hFFFF_FF0F, "PERIOD_CONFIG");
    if (keep_power_up) begin
      read_power_up(PERIOD_BASE, 0);
      read_power_up(JITTER_BASE, 1);
    end else begin
      clear_histogram(PERIOD_BASE, test_name == "histogram");
      clear_histogram(JITTER_BASE, test_name == "histogram");
    end
    csr_write(CONTROL, config_mem[4]);

    // Start the lane so that word 0 is the first word taken after the lane reset
    first_word_edge = fwd_edge + 8;
    lane_release_word = 0;
    slot0_edge = first_word_edge + 2 + $rtoi($ceil((phase + 4.7) / period - 1.0e-9));
    started = 1'b1;
    $display("lane starts at forwarded edge %0d, word 0 is read at core edge %0d", first_word_edge, slot0_edge);

    // Register events and histogram operations in order
    for (int e = 0; e < event_count; e++) begin
      int code;
      int position;
      code = int'(events[e][95:88]);
      position = int'(events[e][87:64]);
      case (code)
        3: begin
             core_reset_edge = edge_of(position);
           end
        4: begin
             logic [31:0] value;
             core_release_edge = edge_of(position);
             while (cyc < core_reset_edge)
               wait_edge();
             $display("core reset at edge %0d", position);
             csr_access(1'b0, events[e][39:32], 32'h0, value, edge_of(position));
             if (value !== events[e][31:0])
               fail($sformatf("first access after the core reset reads %h, expected %h", value,
                              events[e][31:0]));
             csr_expect(PERIOD_CONFIG, 32'h0, "PERIOD_CONFIG after core reset");
             csr_expect(RECORD_COUNT, 32'h0, "RECORD_COUNT after core reset");
             csr_expect(FIFO_LEVEL, 32'h0, "FIFO_LEVEL after core reset");
             csr_write(PERIOD_CONFIG, config_mem[5]);
             csr_write(JITTER_CONFIG, config_mem[6]);
             csr_write(CONTROL, config_mem[4]);
           end
        7: begin
             while (cyc - slot0_edge < position)
               wait_edge();
             csr_write(events[e][39:32], events[e][31:0]);
           end
        8: begin
             logic [31:0] value;
             logic [31:0] compared;
             while (cyc - slot0_edge < position)
               wait_edge();
             compared = ~{24'h0, events[e][47:40]};
             csr_read(events[e][39:32], value);
             if ((value & compared) !== (events[e][31:0] & compared))
               fail($sformatf("register check at edge %0d: register %h reads %h, expected %h under mask %h", position,
                              events[e][39:32], value, events[e][31:0], compared));
           end
        9: begin
             while (cyc - slot0_edge < position)
               wait_edge();
             histogram_operations(int'(events[e][63:32]));
           end
        10: begin
             while (cyc - slot0_edge < position)
               wait_edge();
             histogram_sweeps(int'(events[e][63:32]));
           end
        12: scheduled_operation(events[e]);
        11: begin
             logic [7:0] address;
             logic [31:0] value;
             while (cyc - slot0_edge < position)
               wait_edge();
             address = events[e][39:32];
             csr_read(address, value);
             if (events[e][0] && value !== kept_reads[address])
               fail($sformatf("register check at edge %0d: register %h reads %h, expected it unchanged at %h",
                              position, address, value, kept_reads[address]));
             kept_reads[address] = value;
           end
        default: ;
      endcase
    end

    // Drain
    $display("traffic");
    while (cyc - slot0_edge < last_offset + 16)
      wait_edge();
    begin
      int quiet;
      int waited;
      quiet = 0;
      waited = 0;
      while (quiet < 40 && waited < 4000) begin
        wait_edge();
        #0.5;
        waited++;
        quiet = (rec_valid === 1'b1) ? 0 : quiet + 1;
      end
    end
    $display("drained at edge %0d, %0d records at the tap", cyc - slot0_edge, records_seen);

    // Final counters and flags
    final_checks();

    // Lane error and crossing error from a stray marker, then recovery
    if (test_name == "resets")
      stray_marker();

    report();
  end

  task automatic final_checks();
    logic [31:0] status;
    logic [31:0] record_count;
    logic [31:0] queue_drops;
    logic [31:0] stream_drops;
    logic [31:0] level;
    csr_read(STATUS, status);
    csr_read(RECORD_COUNT, record_count);
    csr_read(QUEUE_DROPS, queue_drops);
    csr_read(STREAM_DROPS, stream_drops);
    csr_read(FIFO_LEVEL, level);
    if (level != 0)
      fail($sformatf("FIFO_LEVEL %0d after the stream drained", level));
    $display("STATUS %h, RECORD_COUNT %0d, QUEUE_DROPS %0d, STREAM_DROPS %0d", status, record_count, queue_drops,
             stream_drops);
    for (int v = 0; v < variants; v++) begin
      logic [31:0] expected_status;
      if (tap_cursor[v] < tap_count[v])
        check_tap(v, 1 << 29);
      if (item_cursor[v] < item_count[v])
        variant_fail(v, $sformatf("%0d of %0d stream items never arrived", item_count[v] - item_cursor[v],
                                  item_count[v]));
      if (idle_markers[v] > 0)
        variant_fail(v, "no full marker after STREAM_EN returned before any record");
      expected_status = lane_mem[12 * v + 3];
      if (missing_records[v] > 0)
        expected_status |= 32'h8;
      if (status !== expected_status)
        variant_fail(v, $sformatf("STATUS %h, expected %h", status, expected_status));
      if (record_count !== lane_mem[12 * v + 4])
        variant_fail(v, $sformatf("RECORD_COUNT %0d, expected %0d", record_count, lane_mem[12 * v + 4]));
      if (queue_drops !== lane_mem[12 * v + 5])
        variant_fail(v, $sformatf("QUEUE_DROPS %0d, expected %0d", queue_drops, lane_mem[12 * v + 5]));
      if (stream_drops !== 32'(missing_records[v]))
        variant_fail(v, $sformatf("STREAM_DROPS %0d, but %0d records are missing from the stream",
                                  stream_drops, missing_records[v]));
      if (expect_drops && missing_records[v] == 0)
        variant_fail(v, "no stream record was dropped under back-pressure");
    end

    // Histograms
    if (test_name == "histogram") begin
      $display("%0d hits dropped by operations that waited for a held hit", drop_count);
      final_histogram_check(PERIOD_BASE, 0);
      final_histogram_check(JITTER_BASE, 1);
    end else if (operation_count > 0) begin
      final_operation_check();
    end else begin
      read_histogram(PERIOD_BASE, 0);
      read_histogram(JITTER_BASE, 1);
    end

    // Clear each counter on its own
    csr_write(RECORD_COUNT, 32'h1);
    csr_expect(RECORD_COUNT, 32'h0, "RECORD_COUNT after a write");
    csr_expect(QUEUE_DROPS, queue_drops, "QUEUE_DROPS after a write to RECORD_COUNT");
    csr_expect(STREAM_DROPS, stream_drops, "STREAM_DROPS after a write to RECORD_COUNT");
    csr_write(QUEUE_DROPS, 32'h0);
    csr_expect(QUEUE_DROPS, 32'h0, "QUEUE_DROPS after a write");
    csr_expect(STREAM_DROPS, stream_drops, "STREAM_DROPS after a write to QUEUE_DROPS");
    csr_write(STREAM_DROPS, 32'h0);
    csr_expect(STREAM_DROPS, 32'h0, "STREAM_DROPS after a write");
    csr_expect(STATUS, status, "STATUS after the counters were cleared");
    for (int b = 0; b < 5; b++) begin
      if (status[b]) begin
        status[b] = 1'b0;
        csr_write(STATUS, 32'h1 << b);
        csr_expect(STATUS, status, $sformatf("STATUS after clearing bit %0d", b));
      end
    end
  endtask

  // Move the lane's marker cadence by some words, as a slip of the sampler would
  task automatic slip_markers(int words_moved);
    int base;
    int records_before;
    records_before = records_seen;
    base = fwd_edge - first_word_edge + 16;
    phase_before = phase_after;
    phase_after = phase_after + words_moved;
    slip_word = base;
    while (fwd_edge - first_word_edge < base + 40)
      @(posedge fwd_clk);
    csr_expect(STATUS, 32'h3, $sformatf("STATUS after a marker cadence moved by %0d words", words_moved));
    if (records_seen != records_before)
      fail("records appeared after the misplaced marker");

    // The skipped entries read stale once, so the crossing is in step after a clear
    csr_write(STATUS, 32'h3);
    repeat (40) wait_edge();
    csr_expect(STATUS, 32'h0, $sformatf("STATUS after the stale pass of a marker moved by %0d words", words_moved));
  endtask

  // Reset the lane with the marker cadence back in place, so that the crossing starts in step
  task automatic restart_lane(string what);
    int base;
    fwd_rst_n = 1'b0;
    repeat (4) @(posedge fwd_clk);
    phase_before = 0;
    phase_after = 0;
    base = fwd_edge - first_word_edge + 16;
    lane_release_word = base - (base % 8 + 8) % 8;
    while (fwd_edge - first_word_edge < lane_release_word + 12)
      @(posedge fwd_clk);
    csr_write(STATUS, 32'h3);
    repeat (40) wait_edge();
    csr_expect(STATUS, 32'h0, what);
  endtask

  // The read side trails the writer by one or two entries, so a marker moved by more words than
  // that costs one stale pass. A moved marker leaves the read side further behind, so the lane is
  // reset before the next one.
  task automatic stray_marker();
    int base;
    $display("stopped forwarded clock");

    // A forwarded clock stopped for two laps leaves stale entries that are read once
    fwd_hold = 1'b1;
    repeat (16) wait_edge();
    fwd_hold = 1'b0;
    repeat (24) wait_edge();
    csr_expect(STATUS, 32'h2, "STATUS after a stopped forwarded clock");
    csr_write(STATUS, 32'h2);
    repeat (24) wait_edge();
    csr_expect(STATUS, 32'h0, "STATUS after the stale pass of a stopped forwarded clock");

    $display("misplaced markers");
    slip_markers(3);
    restart_lane("STATUS after a lane reset");
    slip_markers(6);
    restart_lane("STATUS after a lane reset");

    // An extra marker leaves the regular one misplaced as well, which a lane reset repairs
    base = fwd_edge - first_word_edge + 16;
    stray_word = base - (base % 8 + 8) % 8 + 5;
    while (fwd_edge - first_word_edge < stray_word + 40)
      @(posedge fwd_clk);
    csr_expect(STATUS, 32'h3, "STATUS after an extra marker");
    restart_lane("STATUS after recovery from an extra marker");
  endtask

  task automatic report();
    int chosen;
    chosen = -1;
    for (int v = variants - 1; v >= 0; v--)
      if (variant_errors[v] == 0)
        chosen = v;
    if (chosen < 0) begin
      for (int v = 0; v < variants; v++) begin
        if (variants > 1)
          $display("model reading %0d: %0d mismatches", v, variant_errors[v]);
        for (int m = 0; m < 8 && m < variant_errors[v]; m++) begin
          $display("BENCH FAIL %s", variant_messages[v][m]);
          errors++;
        end
      end
    end else if (variants > 1 && chosen == 0) begin
      $display("records match the model's first reading of the record queue");
    end else if (variants > 1) begin
      $display("records match the model's second reading of the record queue");
    end
    $display("receiver rule rebuilt %0d records, %0d to a wrong count, %0d left out (not in the model's stream,",
             rebuilt_records, rebuilt_wrong, unmatched_records, " or a value that two words share)");
    if (rebuilt_wrong > 0)
      fail($sformatf("%0d of %0d records rebuilt by the receiver rule to a wrong count", rebuilt_wrong,
                     rebuilt_records));
    if (expect_drops)
      $display("%0d full markers written after a gap, each checked against the items dispatched ahead of it",
               gap_markers[0]);
    if (test_name == "latency") begin
      $display("pin to record latency %0d to %0d cycles", latency_min, latency_max);
      $display("FIGURE pin_to_record_cycles %0d", latency_max);
      if (latency_max > 10)
        fail($sformatf("pin to record latency %0d cycles", latency_max));
    end
    if (test_name == "workload") begin
      int span = int'(config_mem[19]) - int'(config_mem[18]) + 1;
      $display("FIGURE edges_per_pin_cycle %0.3f", real'(window_records) / real'(span));
      if (window_records < span)
        fail($sformatf("%0d records in a window of %0d cycles", window_records, span));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    #(1.0);
    while (word_count == 0)
      #(100.0);
    #(period * real'(watchdog_cycles));
    $display("BENCH FAIL watchdog after %0d cycles", watchdog_cycles);
    $finish;
  end

endmodule
