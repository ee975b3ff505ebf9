Revision 1 bench: RESTARTED and REVISION checks, the restart run, a restart before the release, and the measurement procedure around RESTARTED
diff --git a/model/tia_model.py b/model/tia_model.py
index 2b8964f..4bf9326 100644
--- a/model/tia_model.py
+++ b/model/tia_model.py
@@ -29,14 +29,28 @@ CHANNEL_REGISTERS = [
 ]
 
 
+# TB_STATUS bits
+RUNNING = 1 << 0
+RELEASED = 1 << 1
+RESTARTED = 1 << 2
+
+# ID: tile, REVISION and TRANSITIONS
+ID_TILE = 0x71A0_0000
+REVISION = 0x01
+
+
+def tile_id(transitions):
+    return ID_TILE | (REVISION << 8) | transitions
+
+
 def tile_registers(transitions):
     return [
-        ("ID", 0x0000, 0x71A0_0000 | transitions, 0, "ro"),
+        ("ID", 0x0000, tile_id(transitions), 0, "ro"),
         ("RELEASE_COUNT", 0x0001, 0x0000_0010, 0x0000_FFFF, "rw"),
         ("TB_START_LOW", 0x0002, 0, MASK32, "rw"),
         ("TB_START_HIGH", 0x0003, 0, 0x0000_FFFF, "rw"),
         ("TB_NOW_HIGH", 0x0005, 0, 0, "ro"),
-        ("TB_STATUS", 0x0006, 0, 0, "ro"),
+        ("TB_STATUS", 0x0006, 0, RESTARTED, "w1c"),
         ("SKEW_CONTROL", 0x0008, 0, 0x000F_0331, "rw"),
         ("RISE_ADDR", 0x0010, 0, 0x0000_00FF, "rw"),
         ("FALL_ADDR", 0x0018, 0, 0x0000_00FF, "rw"),
@@ -359,3 +373,68 @@ def skew_hits(pin_dispatches, selected, reference, shift):
             target = rise if polarity else fall
             target[b] = target.get(b, 0) + 1
     return rise, fall
+
+
+# Time base status
+
+class TimeBaseStatus:
+    """TB_STATUS of the time base, one core edge at a time.
+
+    A tb_sync edge first sampled high at core edge e starts or restarts the count at edge e + 1, and
+    sets RESTARTED at that edge on a restart. A register access is carried out at the core edge that
+    samples it: a write acts at that edge, and a read returns the state present at it. Events of one
+    edge act together: a restart sets RESTARTED even at the edge of a write that clears it. Only
+    bit 2 takes writes.
+    """
+
+    def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        self.running = False
+        self.released = False
+        self.restarted = False
+
+    def edge(self, start=False, write=None, release=False):
+        """One core edge with a start or restart of the count, a TB_STATUS write, or the release."""
+        # Set or clear RESTARTED
+        restart = start and self.running
+        clear = write is not None and write & RESTARTED != 0
+        self.restarted = restart or (self.restarted and not clear)
+
+        # Start the count
+        if start:
+            self.running = True
+        if release and self.running:
+            self.released = True
+
+    def value(self):
+        return ((RUNNING if self.running else 0) | (RELEASED if self.released else 0) |
+                (RESTARTED if self.restarted else 0))
+
+    def copy(self):
+        other = TimeBaseStatus()
+        other.running, other.released, other.restarted = self.running, self.released, self.restarted
+        return other
+
+
+def restart_at_write(status, restart_offset, data):
+    """Time base status after a write of data carried out at one edge and a restart restart_offset
+    edges after it, from the state of status before both."""
+    trial = status.copy()
+    for edge in range(min(restart_offset, 0), max(restart_offset, 0) + 1):
+        trial.edge(start=edge == restart_offset, write=data if edge == 0 else None)
+    return trial
+
+
+def restart_at_read(status, restart_offset):
+    """TB_STATUS as a read carried out at one edge returns it, with a restart restart_offset edges
+    after that edge, and the time base status after both. The read returns the state present at its
+    edge, before that edge acts."""
+    trial = status.copy()
+    value = None
+    for edge in range(min(restart_offset, 0), max(restart_offset, 0) + 1):
+        if edge == 0:
+            value = trial.value()
+        trial.edge(start=edge == restart_offset)
+    return value, trial
diff --git a/tb/tia_tile_tb.sv b/tb/tia_tile_tb.sv
index 130cdac..0da0189 100644
--- a/tb/tia_tile_tb.sv
+++ b/tb/tia_tile_tb.sv
@@ -30,6 +30,40 @@ module tia_tile_tb;
   localparam int LATENCY_LIMIT = 10;
   localparam real TAP_MARGIN_NS = 0.3;
 
+  // Restart at an access. A register access is carried out a fixed number of core edges after the
+  // cfg_clk edge that raises it, as long as no cfg_clk edge of the access comes near a core edge. The
+  // bench raises each access that meets a restart 1 ns after a cfg_clk edge in one of two phase
+  // windows after a core edge, so that the next four cfg_clk edges, each PHASE_STEP_NS later in
+  // phase, stay clear of the following core edge. Two accesses raised a whole number of cfg_clk
+  // cycles apart, whose length misses a whole number of core periods by less than PHASE_DRIFT_NS,
+  // have the same phase.
+  localparam real PHASE_WINDOW0_FROM_NS = 0.8;
+  localparam real PHASE_WINDOW0_TO_NS = 2.3;
+  localparam real PHASE_WINDOW1_FROM_NS = 4.0;
+  localparam real PHASE_WINDOW1_TO_NS = 5.5;
+  localparam real PHASE_STEP_NS = 0.23;
+  localparam real PHASE_DRIFT_NS = 0.05;
+  localparam int PHASE_MIN_CYCLES = 24;
+  localparam int ACCESS_LATENCY_LIMIT = 64;
+
+  // TB_STATUS bits and events
+  localparam logic [31:0] RUNNING = 32'h1;
+  localparam logic [31:0] RELEASED = 32'h2;
+  localparam logic [31:0] RESTARTED = 32'h4;
+  localparam int EVENT_RESET = 0;
+  localparam int EVENT_FIRST_START = 1;
+  localparam int EVENT_RELEASE = 2;
+  localparam int EVENT_RESTART = 3;
+  localparam int EVENT_WRITE = 4;
+  localparam int EVENT_STREAM = 5;
+  localparam int EVENT_CFG_RESET = 6;
+  localparam int EVENT_CFG_REQUEST = 7;
+  localparam int EVENT_CORE_RESET = 8;
+  localparam int EVENT_START_AFTER_RESET = 9;
+  localparam int EVENT_RESTART_BEFORE_RELEASE = 10;
+  localparam int EVENT_CLEAN_BLOCK = 11;
+  localparam int EVENT_RESTART_BLOCK = 12;
+
   // Step codes
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_WAIT_SLOT = 8'h01;
@@ -47,8 +81,12 @@ module tia_tile_tb;
   localparam logic [7:0] OP_FIGURE_LOST = 8'h19;
   localparam logic [7:0] OP_READ_RECORDS = 8'h1A;
   localparam logic [7:0] OP_READ_SINCE = 8'h1B;
+  localparam logic [7:0] OP_READ_STATUS = 8'h1C;
   localparam logic [7:0] OP_START = 8'h20;
   localparam logic [7:0] OP_TB_SYNC_NOW = 8'h21;
+  localparam logic [7:0] OP_RESTART_AT_ACCESS = 8'h22;
+  localparam logic [7:0] OP_SYNC_AT_RELEASE = 8'h23;
+  localparam logic [7:0] OP_RESTART_AHEAD = 8'h24;
   localparam logic [7:0] OP_READY = 8'h30;
   localparam logic [7:0] OP_MODE = 8'h31;
   localparam logic [7:0] OP_CHECK_DONE = 8'h32;
@@ -238,11 +276,19 @@ module tia_tile_tb;
   int access_cycles;
   bit port_checking;
   realtime core_release_time;
+  realtime cfg_release_time;
   bit core_in_reset;
   bit cfg_in_reset;
   longint tb_sync_edge;
+  longint tb_sync_level_edge;
+  int tb_sync_level_cycles;
   int release_count;
 
+  // Restart at an access
+  int phase_cycles;
+  longint phase_edges;
+  int access_latency;
+
   // Verdict
   int errors = 0;
   int printed = 0;
@@ -473,7 +519,7 @@ module tia_tile_tb;
     longint now;
     now = edge_now();
     #(1.0 + io_delay_ns);
-    tb_sync = (now == tb_sync_edge);
+    tb_sync = (now == tb_sync_edge) || (now >= tb_sync_level_edge && now < tb_sync_level_edge + tb_sync_level_cycles);
     case (ready_mode)
       0: stream_ready = 1'b1;
       1: stream_ready = 1'b0;
@@ -754,7 +800,12 @@ module tia_tile_tb;
     latency_on = 0;
     taps_seen = 0;
     tb_sync_edge = -1;
+    tb_sync_level_edge = -1;
+    tb_sync_level_cycles = 0;
     release_count = 16;
+    phase_cycles = 0;
+    access_latency = -1;
+    cfg_release_time = 0.0;
     ready_mode = 0;
     ready_low_share = 0;
     epoch = 0;
@@ -882,8 +933,12 @@ module tia_tile_tb;
       OP_READ: begin
         read_register(b[15:0], data);
         if ((data & d) != (c & d)) fail($sformatf("read %04h: %08h, expected %08h under mask %08h", b[15:0], data, c, d));
+        else if (a[1]) $display("tile bench: read %04h: %08h as expected under mask %08h", b[15:0], data, d);
         if (d == 0 || trace) $display("tile bench: read %04h: %08h", b[15:0], data);
       end
+      OP_READ_STATUS: begin
+        read_status(a[7:0], a[8], b, c, d);
+      end
       OP_READ_ADD: begin
         read_register(b[15:0], data);
         sums[a] += data;
@@ -968,6 +1023,13 @@ module tia_tile_tb;
         @(posedge core_clk);
         tb_sync_edge = edge_now() + 1;
         repeat (3) @(posedge core_clk);
+        if (trace) $display("tile bench: tb_sync sampled high at edge %0d", tb_sync_edge + 1);
+      end
+      OP_RESTART_AHEAD: begin
+        restart_ahead(a);
+      end
+      OP_RESTART_AT_ACCESS: begin
+        restart_at_access($signed(a[7:0]), a[8], a[9], b, c, d);
       end
       OP_READY: begin
         ready_mode = a;
@@ -1007,7 +1069,10 @@ module tia_tile_tb;
         #(a / 1000.0);
         core_rst_n = 0;
         core_in_reset = 1;
-        $display("tile bench: core reset asserted at core cycle %0d", edge_now());
+        $display("tile bench: core reset asserted at core cycle %0d, last beat taken at edge %0d", edge_now(), last_beat_edge);
+      end
+      OP_SYNC_AT_RELEASE: begin
+        sync_at_release($signed(a[7:0]), b);
       end
       OP_CORE_RELEASE: begin
         #(a / 1000.0);
@@ -1031,10 +1096,18 @@ module tia_tile_tb;
         $display("tile bench: cfg reset asserted");
       end
       OP_CFG_RELEASE: begin
-        #(a / 1000.0);
+        // Align the release with b[0]
+        if (b[0]) begin
+          @(posedge cfg_clk);
+          #(cfg_period_ns - a / 1000.0);
+        end else begin
+          #(a / 1000.0);
+        end
         cfg_rst_n = 1;
         cfg_in_reset = 0;
-        $display("tile bench: cfg reset released");
+        cfg_release_time = $realtime;
+        if (b[0]) $display("tile bench: cfg reset released %0.3f ns ahead of a cfg_clk rising edge", a / 1000.0);
+        else $display("tile bench: cfg reset released");
       end
       OP_LANE_RESET: begin
         lane_reset(a[7:0], b, c, d, a[8]);
@@ -1066,7 +1139,10 @@ module tia_tile_tb;
         if (request_busy) fail("a background request did not finish");
         else if (request_aborted) $display("tile bench: the background request ended by the cfg reset");
         else if ((request_data & d) != (c & d)) fail($sformatf("background read %08h, expected %08h", request_data, c));
+        else if (d != 0) $display("tile bench: background read %08h as expected under mask %08h", request_data, d);
         if (a[1] && request_ack_time < core_release_time) fail("reg_ack came while the core was in reset");
+        else if (a[1]) $display("tile bench: background request acknowledged %0.3f ns after the core reset ended",
+                                request_ack_time - core_release_time);
       end
       OP_NO_ACK: begin
         #(0.5);
@@ -1162,6 +1238,256 @@ module tia_tile_tb;
     end
   endtask
 
+  // Latest core edge at a time, and its phase
+  function automatic longint edge_at(realtime t);
+    return longint'($floor((t - period_ns / 2.0) / period_ns + 0.001));
+  endfunction
+
+  function automatic real core_phase(realtime t);
+    return t - edge_time(edge_at(t));
+  endfunction
+
+  // Name a TB_STATUS event
+  function automatic string status_event(int code, logic [31:0] data);
+    case (code)
+      EVENT_RESET: return "before the first start";
+      EVENT_FIRST_START: return "after the first start";
+      EVENT_RELEASE: return "after the release";
+      EVENT_RESTART: return "after a restart of the running time base";
+      EVENT_WRITE: return $sformatf("after a write of %08h", data);
+      EVENT_STREAM: return "while records stream";
+      EVENT_CFG_RESET: return "after the register port's reset alone";
+      EVENT_CFG_REQUEST: return $sformatf("after a write of %08h raised during the register port's reset", data);
+      EVENT_CORE_RESET: return "after the core reset, which ended with tb_sync high";
+      EVENT_START_AFTER_RESET: return "after the first start that follows a core reset";
+      EVENT_RESTART_BEFORE_RELEASE: return "after a restart ahead of the release";
+      EVENT_CLEAN_BLOCK: return "at the end of a measurement block without a restart";
+      EVENT_RESTART_BLOCK: return "at the end of a measurement block with a restart inside";
+      default: return "after an unnamed event";
+    endcase
+  endfunction
+
+  // Offset with its sign
+  function automatic string signed_text(int value);
+    if (value >= 0) return $sformatf("+%0d", value);
+    return $sformatf("%0d", value);
+  endfunction
+
+  // Fields of TB_STATUS under a mask
+  function automatic string status_fields(logic [31:0] value, logic [31:0] mask);
+    return $sformatf("RUNNING %s, RELEASED %s, RESTARTED %s", mask[0] ? (value[0] ? "1" : "0") : "-",
+                     mask[1] ? (value[1] ? "1" : "0") : "-", mask[2] ? (value[2] ? "1" : "0") : "-");
+  endfunction
+
+  // Read and compare TB_STATUS
+  // With first_cycle set, the read must be raised in the first cfg_clk cycle after the cfg reset ends.
+  task automatic read_status(int code, bit first_cycle, logic [31:0] data, logic [31:0] expected, logic [31:0] mask);
+    logic [31:0] value;
+    read_register(16'h0006, value);
+
+    // Check the raise time
+    if (first_cycle) begin
+      if (request_raise_time < cfg_release_time || request_raise_time - cfg_release_time > cfg_period_ns) begin
+        fail($sformatf("the TB_STATUS read was raised %0.3f ns after the cfg reset ended, not in the first cfg_clk cycle",
+                       request_raise_time - cfg_release_time));
+      end else begin
+        $display("tile bench: TB_STATUS read raised %0.3f ns after the cfg reset ended, in the first cfg_clk cycle",
+                 request_raise_time - cfg_release_time);
+      end
+    end
+
+    // Compare the fields
+    if ((value & mask) != (expected & mask)) begin
+      fail($sformatf("TB_STATUS %s: %08h (%s), expected %08h (%s)", status_event(code, data), value,
+                     status_fields(value, mask), expected & mask, status_fields(expected, mask)));
+    end else begin
+      $display("tile bench: TB_STATUS %s: %s, as expected", status_event(code, data), status_fields(value, mask));
+    end
+  endtask
+
+  // Choose the spacing in phase
+  task automatic choose_phase_spacing();
+    real step;
+    real drift;
+    step = cfg_period_ns - $floor(cfg_period_ns / period_ns + 0.5) * period_ns;
+    if (step < 0.0 || step > PHASE_STEP_NS) begin
+      fail($sformatf("the phase windows need a cfg_clk period 0 to %0.3f ns over a whole number of core periods, not %0.3f ns",
+                     PHASE_STEP_NS, step));
+    end
+    for (int cycles = PHASE_MIN_CYCLES; cycles < 1000; cycles++) begin
+      phase_edges = longint'($floor(cycles * cfg_period_ns / period_ns + 0.5));
+      drift = cycles * cfg_period_ns - phase_edges * period_ns;
+      if (drift > -PHASE_DRIFT_NS && drift < PHASE_DRIFT_NS) begin
+        phase_cycles = cycles;
+        $display("tile bench: restart at an access: %0d cfg_clk cycles are %0d core periods and %0.3f ns", phase_cycles,
+                 phase_edges, drift);
+        return;
+      end
+    end
+    fail("no whole number of cfg_clk cycles is close to a whole number of core periods");
+    phase_cycles = PHASE_MIN_CYCLES;
+    phase_edges = 0;
+  endtask
+
+  // Wait for a phase window
+  task automatic wait_phase_window(int window, output realtime rise);
+    real phase;
+    forever begin
+      @(negedge cfg_clk);
+      rise = $realtime + cfg_period_ns / 2.0;
+      phase = core_phase(rise);
+      if (window == 0 && phase >= PHASE_WINDOW0_FROM_NS && phase <= PHASE_WINDOW0_TO_NS) break;
+      if (window == 1 && phase >= PHASE_WINDOW1_FROM_NS && phase <= PHASE_WINDOW1_TO_NS) break;
+    end
+  endtask
+
+  // Wait ahead of a raise
+  task automatic wait_raise(realtime raise);
+    realtime due;
+    due = raise - 1.0 - cfg_period_ns / 4.0;
+    if (due < $realtime) fail($sformatf("the raise at %0.3f ns has passed", raise));
+    else #(due - $realtime);
+  endtask
+
+  // Check a raise time
+  function automatic bit raised_at(realtime raise);
+    return request_raise_time > raise - 0.001 && request_raise_time < raise + 0.001;
+  endfunction
+
+  // Core edge where a TB_NOW_LOW read raised at a cfg_clk edge is carried out
+  // An access is carried out at the core edge that samples its request: a read returns the values
+  // present at that edge, and a write takes effect at it. The count takes TB_START at edge
+  // tb_sync_edge + 2, so the read carried out at edge X returns TB_START + X - tb_sync_edge - 3.
+  task automatic timed_now_read(realtime rise, logic [31:0] start_low, output longint read_edge);
+    logic [31:0] low;
+    read_register(16'h0004, low);
+    if (!raised_at(rise + 1.0)) fail($sformatf("the TB_NOW_LOW read was raised at %0.3f ns, not at %0.3f ns",
+                                              request_raise_time, rise + 1.0));
+    read_edge = tb_sync_edge + 3 + longint'($signed(low - start_low));
+  endtask
+
+  // Restart at an access: an access to TB_STATUS carried out at edge X and a restart that sets
+  // RESTARTED at edge X + offset, where the count takes TB_START. The access is a write of data, or
+  // with read_only set a read. A TB_NOW_LOW read raised in a phase window gives the latency from the
+  // raising cfg_clk edge to the edge where an access is carried out. The access under test is raised
+  // phase_cycles cfg_clk cycles later, at the same phase, and so is carried out phase_edges core
+  // edges after the read. A second TB_NOW_LOW read at the same phase confirms that the restart loaded
+  // TB_START at its edge.
+  task automatic restart_at_access(int offset, int window, bit read_only, logic [31:0] expected,
+                                   logic [31:0] start_low, logic [31:0] data);
+    realtime rise;
+    realtime access_rise;
+    realtime check_rise;
+    longint read_edge;
+    longint access_edge;
+    longint restart_edge;
+    longint check_edge;
+    int latency;
+    int laps;
+    logic [31:0] value;
+    string name;
+    if (read_only) name = {"restart at a read ", signed_text(offset)};
+    else name = {"restart at a write ", signed_text(offset)};
+    if (phase_cycles == 0) choose_phase_spacing();
+
+    // Measure the access latency
+    wait_phase_window(window, rise);
+    timed_now_read(rise, start_low, read_edge);
+    latency = int'(read_edge - edge_at(rise));
+    if (latency <= 0 || latency > ACCESS_LATENCY_LIMIT) begin
+      fail($sformatf("%s: TB_NOW_LOW read raised after edge %0d reads the count of edge %0d", name, edge_at(rise), read_edge));
+      return;
+    end
+    if (access_latency >= 0 && latency != access_latency) begin
+      fail($sformatf("%s: an access raised %0.3f ns after a core edge is carried out %0d edges later, earlier ones %0d",
+                     name, core_phase(rise) + 1.0, latency, access_latency));
+    end
+    access_latency = latency;
+    $display("tile bench: %s, window %0d: TB_NOW_LOW read raised %0.3f ns after core edge %0d is carried out at edge %0d",
+             name, window, core_phase(rise) + 1.0, edge_at(rise), read_edge);
+
+    // Place the restart
+    access_rise = rise + phase_cycles * cfg_period_ns;
+    access_edge = read_edge + phase_edges;
+    restart_edge = access_edge + offset;
+    if (restart_edge - 2 <= edge_now() + 1) begin
+      fail($sformatf("%s: the restart edge %0d has passed", name, restart_edge));
+      return;
+    end
+    tb_sync_edge = restart_edge - 2;
+
+    // Raise the access in phase
+    wait_raise(access_rise + 1.0);
+    if (read_only) read_register(16'h0006, value);
+    else write_register(16'h0006, data);
+    if (!raised_at(access_rise + 1.0)) fail($sformatf("%s: the access was raised at %0.3f ns, not at %0.3f ns",
+                                                     name, request_raise_time, access_rise + 1.0));
+    if (read_only) begin
+      $display("tile bench: %s: read of TB_STATUS carried out at edge %0d, restart sets RESTARTED at edge %0d",
+               name, access_edge, restart_edge);
+    end else begin
+      $display("tile bench: %s: write of %08h to TB_STATUS carried out at edge %0d, restart sets RESTARTED at edge %0d",
+               name, data, access_edge, restart_edge);
+      read_register(16'h0006, value);
+    end
+
+    // Compare TB_STATUS
+    if (value != expected) begin
+      fail($sformatf("%s: TB_STATUS %08h (%s), expected %08h (%s)", name, value, status_fields(value, '1), expected,
+                     status_fields(expected, '1)));
+    end else begin
+      $display("tile bench: %s: TB_STATUS %s, as expected", name, status_fields(value, '1));
+    end
+
+    // Confirm the restart edge
+    laps = 1;
+    while (rise + laps * phase_cycles * cfg_period_ns - cfg_period_ns / 4.0 < $realtime) laps++;
+    check_rise = rise + laps * phase_cycles * cfg_period_ns;
+    wait_raise(check_rise + 1.0);
+    timed_now_read(check_rise, start_low, check_edge);
+    if (check_edge != read_edge + laps * phase_edges) begin
+      fail($sformatf("%s: the count read at edge %0d puts the restart at edge %0d, not %0d", name, read_edge + laps * phase_edges,
+                     restart_edge + read_edge + laps * phase_edges - check_edge, restart_edge));
+    end else begin
+      $display("tile bench: %s: the count read at edge %0d puts the restart at edge %0d", name, check_edge, restart_edge);
+    end
+  endtask
+
+  // Restart the time base a number of edges after the sampled edge of its start
+  task automatic restart_ahead(int lead);
+    longint sampled;
+    sampled = tb_sync_edge + 1 + lead;
+    if (sampled - 1 <= edge_now() + 1) begin
+      fail($sformatf("the restart %0d edges after the start, at edge %0d, has passed", lead, sampled));
+      return;
+    end
+    tb_sync_level_edge = sampled - 1;
+    tb_sync_level_cycles = 1;
+    while (edge_now() < sampled + 1) @(posedge core_clk);
+    tb_sync_edge = sampled - 1;
+    tb_sync_level_cycles = 0;
+    $display("tile bench: restart sampled at edge %0d, %0d edges after the start, %0d edges ahead of the release",
+             sampled, lead, release_count - lead);
+  endtask
+
+  // Release the core reset with tb_sync high around it
+  // Edge R is the first core edge after the release. tb_sync is high at the edges from R + offset on,
+  // for cycles edges, with a negative offset while the core is still in reset.
+  task automatic sync_at_release(int offset, int cycles);
+    longint first;
+    @(posedge core_clk);
+    first = edge_now() + 4;
+    tb_sync_level_edge = first + offset - 1;
+    tb_sync_level_cycles = cycles;
+    #(edge_time(first) - 1.1 - $realtime);
+    core_rst_n = 1;
+    core_in_reset = 0;
+    core_release_time = $realtime;
+    $display("tile bench: core reset released ahead of edge %0d, tb_sync high at edges %0d to %0d", first, first + offset,
+             first + offset + cycles - 1);
+    while (edge_now() < first + offset + cycles + 4) @(posedge core_clk);
+  endtask
+
   // All expected items of the epoch have arrived
   task automatic check_done(bit prefix);
     int size;
diff --git a/tests/gen/tile_cases.py b/tests/gen/tile_cases.py
index 914b4ee..4eea3a9 100644
--- a/tests/gen/tile_cases.py
+++ b/tests/gen/tile_cases.py
@@ -48,8 +48,12 @@ READ_DROPS = 0x18
 FIGURE_LOST = 0x19
 READ_RECORDS = 0x1A
 READ_SINCE = 0x1B
+READ_STATUS = 0x1C
 START = 0x20
 TB_SYNC_NOW = 0x21
+RESTART_AT_ACCESS = 0x22
+SYNC_AT_RELEASE = 0x23
+RESTART_AHEAD = 0x24
 READY = 0x30
 MODE = 0x31
 CHECK_DONE = 0x32
@@ -71,6 +75,29 @@ LATENCY_START = 0x61
 LATENCY_REPORT = 0x62
 PHASES = 0x70
 
+# TB_STATUS events
+EVENT_RESET = 0
+EVENT_FIRST_START = 1
+EVENT_RELEASE = 2
+EVENT_RESTART = 3
+EVENT_WRITE = 4
+EVENT_STREAM = 5
+EVENT_CFG_RESET = 6
+EVENT_CFG_REQUEST = 7
+EVENT_CORE_RESET = 8
+EVENT_START_AFTER_RESET = 9
+EVENT_RESTART_BEFORE_RELEASE = 10
+EVENT_CLEAN_BLOCK = 11
+EVENT_RESTART_BLOCK = 12
+
+# Read step flags
+FIRST_CYCLE = 1
+REPORT = 2
+
+# Restart at an access: second phase window, a read
+SECOND_WINDOW = 1 << 8
+AT_READ = 1 << 9
+
 # Stream check modes and item flags
 EXACT = 0
 DROPS = 1
@@ -964,17 +991,24 @@ def run_histogram(rng):
 # steps must end
 BLOCK_LEAD = 16
 BLOCK_BEFORE = 20
-BLOCK_GAP = 1800
+BLOCK_GAP = 3300
 
 
-def interval_block(case, controls, periods):
+def interval_block(case, controls, periods, restart_inside=False):
     """Histograms disabled and enabled between two runs of edges, then one long measurement.
 
     Every pin rises in every second word, so each histogram hits one bin once a period, past the
     count at which every carry of the increment up to bit 12 has been taken. The edges before the
     gap leave a previous rising edge, which the first rising edge after HIST_EN rises must not
     measure against. Such an interval would be long and land in bin 255.
+
+    The block follows the procedure for RESTARTED: histograms off, the flag cleared, histograms on
+    and cleared, the measurement, the histograms read, and TB_STATUS read last. The block's own
+    start is a restart, which the procedure clears. With restart_inside, the time base restarts in
+    the middle of the measurement, the bins hold intervals across it, and the last read must show it.
     """
+    if restart_inside:
+        case.step(MODE, 0xF, IGNORE)
     period = [((16 * p) << 8) | 2 for p in range(4)]
     jitter = [(256 << 8) | p for p in range(4)]
     for p in range(4):
@@ -1019,26 +1053,42 @@ def interval_block(case, controls, periods):
         case.notes.append("interval block pin %d: period bin %d, jitter bin %d" % (
             p, min(period_bins), min(jitter_bins)))
 
-    # Histograms off, then on, with the watched bins taken
+    # Histograms off, flag cleared, histograms on and cleared
+    # The skew unit is off throughout, so its histograms are left as they are.
     case.step(WAIT_SLOT, gap + 4)
     for p in range(4):
         case.write(channel(p, CONTROL), controls[p] & ~1)
+    case.write(SKEW_CONTROL, 0)
+    case.write(TB_STATUS, tm.RESTARTED)
     for p in range(4):
         case.write(channel(p, CONTROL), controls[p])
-    for base, bins in watched:
-        for b in bins:
-            case.write(base + HIST_ADDR, b)
-            case.read(base + HIST_TAKE, 0, 0)
+    for p in range(4):
+        case.hist_clear_all(channel(p, PERIOD))
+        case.hist_clear_all(channel(p, JITTER))
     case.step(WAIT_SLOT, gap + BLOCK_GAP - 4, 1)
 
-    # Bins after the measurement
+    # Restart in the measurement
+    if restart_inside:
+        case.step(WAIT_SLOT, gap + BLOCK_GAP + periods)
+        case.step(TB_SYNC_NOW)
+
+    # Bins after the measurement, then TB_STATUS
     case.step(WAIT_SLOT, seg.n + STREAM_LAG)
     case.step(WAIT_QUIET, 30)
     case.step(CHECK_DONE)
     for base, bins in watched:
         for b in sorted(bins):
+            if restart_inside and b == 255:
+                continue
             case.write(base + HIST_ADDR, b)
-            case.read(base + HIST_DATA, bins[b])
+            if restart_inside:
+                case.read(base + HIST_DATA, 0, 0)
+            else:
+                case.read(base + HIST_DATA, bins[b])
+    if restart_inside:
+        case.step(READ_STATUS, EVENT_RESTART_BLOCK, 0, tm.RESTARTED, tm.RESTARTED)
+    else:
+        case.step(READ_STATUS, EVENT_CLEAN_BLOCK, 0, 0, tm.RESTARTED)
 
 
 def take(case, number, base, b):
@@ -1069,7 +1119,7 @@ def run_registers(rng):
             case.write(address, 0xA5C3_5A3C)
             case.read(address, 0xA5C3_5A3C & writable)
             case.write(address, reset)
-        elif kind == "ro":
+        elif kind in ("ro", "w1c"):
             case.write(address, ONES)
             case.read(address, reset)
     for name, offset, reset, writable, kind in tm.CHANNEL_REGISTERS:
@@ -1113,7 +1163,8 @@ def run_registers(rng):
                 case.read(channel(p, offset), reset)
 
     # Traffic that sets a flag on its own pin
-    case.read(TB_STATUS, 0)
+    status = tm.TimeBaseStatus()
+    case.read(TB_STATUS, status.value())
     start = 0x1234_FFFF_FF00
     case.write(TB_START_LOW, start & ONES)
     case.write(TB_START_HIGH, start >> 32)
@@ -1124,13 +1175,15 @@ def run_registers(rng):
     lanes = [wave_from_plan(rng, plan) for plan in plans]
     case.step(MODE, 0xF, EXACT)
     seg = case.start(lanes, start)
+    status.edge(start=True)
     results = seg.simulate([3] * 4, [0] * 4, [0] * 4)
     seg.no_drops()
     for p in range(4):
         case.expect(p, seg.stream(p, 3))
     case.step(LANE_MARKER, 2, 340 + 3)
     case.step(WAIT_CYCLES, 40)
-    case.read(TB_STATUS, 3)
+    status.edge(release=True)
+    case.read(TB_STATUS, status.value())
     case.step(READ_TIME, 0, start & ONES, start >> 32)
 
     # An extra marker on lane 2. On lane 3 a forwarded clock stopped for two laps, then markers
@@ -1174,19 +1227,21 @@ def run_registers(rng):
     case.step(WAIT_QUIET, 20)
     case.step(CHECK_DONE)
 
-    # Restarts of the time base keep the release
+    # Restarts of the time base keep the release and set RESTARTED
     case.step(MODE, 0xF, IGNORE)
     case.step(TB_SYNC_NOW)
+    status.edge(start=True)
     case.step(READ_TIME, 0, start & ONES, start >> 32)
     case.step(WAIT_CYCLES, 150)
     case.step(READ_TIME, 0, start & ONES, start >> 32)
-    case.read(TB_STATUS, 3)
+    case.read(TB_STATUS, status.value())
     restart = 0x0000_0000_0042
     case.write(TB_START_LOW, restart & ONES)
     case.write(TB_START_HIGH, restart >> 32)
     case.step(TB_SYNC_NOW)
+    status.edge(start=True)
     case.step(READ_TIME, 0, restart & ONES, restart >> 32)
-    case.read(TB_STATUS, 3)
+    case.read(TB_STATUS, status.value())
     case.read(TB_NOW_HIGH, 0)
     uncleared_hits(case, rng)
     return case
@@ -1336,7 +1391,7 @@ def run_resets(rng):
     case.step(NO_ACK)
     case.step(CFG_RELEASE, 2300)
     case.read(TB_START_LOW, 0x2222_0000)
-    case.read(ID, 0x71A0_0000 | TRANSITIONS)
+    case.read(ID, tm.tile_id(TRANSITIONS))
 
     # Lanes that started at different times after the release read without a lane or crossing error
     case.step(WAIT_SLOT, 372)
@@ -1387,7 +1442,7 @@ def run_resets(rng):
     seg.no_drops()
     for p in range(4):
         case.expect(p, seg.stream(p, 3))
-    case.step(REQUEST_WAIT, 2, 0, 0x71A0_0000 | TRANSITIONS, ONES)
+    case.step(REQUEST_WAIT, 2, 0, tm.tile_id(TRANSITIONS), ONES)
     case.step(WAIT_SLOT, seg.n + STREAM_LAG)
     case.step(WAIT_QUIET, 30)
     case.step(CHECK_DONE)
@@ -1438,8 +1493,245 @@ def stream_after_reset(case, rng):
         case.step(READ_RECORDS, p)
 
 
+def read_status(case, status, event, data=0, mask=ONES, first_cycle=False):
+    """Read TB_STATUS and compare it with the model's value after an event."""
+    case.step(READ_STATUS, event | (FIRST_CYCLE << 8 if first_cycle else 0), data, status.value(), mask)
+
+
+def write_status(case, status, data):
+    """Write TB_STATUS, in the model as well, and read it back."""
+    case.write(TB_STATUS, data)
+    status.edge(write=data)
+    read_status(case, status, EVENT_WRITE, data)
+
+
+# RELEASE_COUNT whose count down passes through every bit up to bit 12, and the cycles between the
+# start and the read ahead of the release that are not spent waiting (two reads, with margin)
+LONG_RELEASE = 0x1010
+RELEASE_AHEAD = 160
+
+
+def run_restart(rng):
+    """RESTARTED in TB_STATUS, bit 2, across the first start, restarts, writes, both resets, and a
+    clearing write that meets a restart at the same core edge."""
+    case = Case("restart", [1300, 3400, 5500, 7000])
+    status = tm.TimeBaseStatus()
+    identity = tm.tile_id(TRANSITIONS)
+
+    # Read the reset values
+    case.step(READ, REPORT, ID, identity, ONES)
+    read_status(case, status, EVENT_RESET)
+
+    # Write before any start
+    for data in (ONES, tm.RUNNING | tm.RELEASED):
+        write_status(case, status, data)
+
+    # Start the time base first
+    first_start = 0x0000_0031_7000
+    lanes = [[0] * 8 + pulses(rng, 240) for _ in range(4)]
+    seg = case.start(lanes, first_start)
+    status.edge(start=True)
+    read_status(case, status, EVENT_FIRST_START, mask=tm.RUNNING | tm.RESTARTED)
+    seg.simulate([3] * 4, [0] * 4, [0] * 4)
+    seg.no_drops()
+    for p in range(4):
+        case.expect(p, seg.stream(p, 3))
+    case.step(WAIT_CYCLES, RELEASE_DEFAULT + 8)
+    status.edge(release=True)
+    read_status(case, status, EVENT_RELEASE)
+    case.step(WAIT_SLOT, 120)
+    read_status(case, status, EVENT_STREAM)
+    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
+    case.step(WAIT_QUIET, 30)
+    case.step(CHECK_DONE)
+
+    # Restart the running time base
+    case.step(MODE, 0xF, IGNORE)
+    case.step(TB_SYNC_NOW)
+    status.edge(start=True)
+    read_status(case, status, EVENT_RESTART)
+    case.step(READ_TIME, 0, first_start & ONES, first_start >> 32)
+    restart = 0x0000_0000_0500
+    case.write(TB_START_LOW, restart & ONES)
+    case.write(TB_START_HIGH, restart >> 32)
+    for _ in range(2):
+        case.step(TB_SYNC_NOW)
+        status.edge(start=True)
+        read_status(case, status, EVENT_RESTART)
+    case.step(READ_TIME, 0, restart & ONES, restart >> 32)
+
+    # Write each TB_STATUS field
+    not_restarted = ONES & ~tm.RESTARTED
+    for data in (0, tm.RUNNING | tm.RELEASED, not_restarted, tm.RESTARTED, tm.RUNNING | tm.RELEASED, 0, tm.RESTARTED):
+        write_status(case, status, data)
+    case.step(TB_SYNC_NOW)
+    status.edge(start=True)
+    read_status(case, status, EVENT_RESTART)
+    write_status(case, status, ONES)
+    case.step(TB_SYNC_NOW)
+    status.edge(start=True)
+    read_status(case, status, EVENT_RESTART)
+    write_status(case, status, not_restarted)
+
+    # Restart at a read
+    for offset in (-1, 0):
+        write_status(case, status, tm.RESTARTED)
+        value, status = tm.restart_at_read(status, offset)
+        case.step(RESTART_AT_ACCESS, (offset & 0xFF) | AT_READ, value, restart & ONES)
+        case.notes.append("restart %+d edges from a read: TB_STATUS %x" % (offset, value))
+
+    # Restart at a clearing write
+    for window, offsets in ((0, (-1, 0, 1)), (1, (1, -1, 0))):
+        for offset in offsets:
+            write_status(case, status, tm.RESTARTED)
+            status = tm.restart_at_write(status, offset, tm.RESTARTED)
+            case.step(RESTART_AT_ACCESS, (offset & 0xFF) | (SECOND_WINDOW if window else 0), status.value(), restart & ONES,
+                      tm.RESTARTED)
+            case.notes.append("restart %+d edges from a write, window %d: TB_STATUS %x" % (
+                offset, window, status.value()))
+    case.step(READ_TIME, 0, restart & ONES, restart >> 32)
+
+    # Pulse the register port reset
+    read_status(case, status, EVENT_RESTART)
+    case.step(CFG_RESET, 1000)
+    case.step(WAIT_CYCLES, 12)
+    case.step(NO_ACK)
+    case.step(CFG_RELEASE, 2000, 1)
+    read_status(case, status, EVENT_CFG_RESET, first_cycle=True)
+
+    # Write during that reset
+    case.step(CFG_RESET, 1000)
+    case.step(REQUEST, 1, TB_STATUS, tm.RESTARTED)
+    case.step(REQUEST_WAIT)
+    case.step(WAIT_CYCLES, 12)
+    case.step(CFG_RELEASE, 3100, 1)
+    read_status(case, status, EVENT_CFG_REQUEST, tm.RESTARTED, first_cycle=True)
+
+    # Clear RESTARTED
+    write_status(case, status, tm.RESTARTED)
+
+    # Restart with a new segment
+    # Words ahead of the segment carry the restarted count from its first edge, and their marker
+    # equals the one that the model puts at word 0.
+    case.step(MODE, 0xF, EXACT)
+    segment_start = 0x0000_0BAD_1000
+    lanes = [[0] * 8 + pulses(rng, 400) for _ in range(4)]
+    seg = case.start(lanes, segment_start)
+    if tm.full_marker(segment_start) != tm.full_marker(segment_start + RELEASE_DEFAULT):
+        raise SystemExit("restart run: the restart's marker differs from the segment's first")
+    status.edge(start=True)
+    seg.simulate([3] * 4, [0] * 4, [0] * 4)
+    seg.no_drops()
+    for p in range(4):
+        case.expect(p, seg.stream(p, 3))
+    case.step(WAIT_SLOT, 80)
+    read_status(case, status, EVENT_STREAM)
+    case.step(READ_TIME, 0, segment_start & ONES, segment_start >> 32)
+
+    # Reset the core in mid traffic
+    # A TB_STATUS read waits through the reset, which ignores a tb_sync pulse, and is carried out in
+    # the first core cycles after it. tb_sync rises three edges ahead of the release and stays high
+    # for 24 edges, a level that starts nothing.
+    case.step(WAIT_SLOT, 300, 1)
+    case.step(CORE_RESET, 2100)
+    status.core_reset()
+    case.step(WAIT_CYCLES, 4)
+    case.step(REQUEST, 0, TB_STATUS)
+    case.step(TB_SYNC_NOW)
+    case.step(WAIT_CYCLES, 40)
+    case.step(NO_ACK)
+    case.step(SYNC_AT_RELEASE, -3 & 0xFF, 24)
+    case.step(REQUEST_WAIT, 2, 0, status.value(), ONES)
+    case.step(CHECK_DONE, 1)
+    read_status(case, status, EVENT_CORE_RESET)
+    case.read(TB_NOW_LOW, 0)
+
+    # Start again after the reset
+    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
+    case.step(WAIT_QUIET, 30)
+    case.step(MODE, 0xF, EXACT)
+    start = 0x0000_0077_0000
+    lanes = [[0] * 8 + pulses(rng, 160) for _ in range(4)]
+    seg = case.start(lanes, start, release=LONG_RELEASE)
+    status.edge(start=True)
+    read_status(case, status, EVENT_START_AFTER_RESET)
+
+    # Read again shortly ahead of the release
+    case.step(WAIT_CYCLES, LONG_RELEASE - RELEASE_AHEAD)
+    read_status(case, status, EVENT_START_AFTER_RESET)
+    seg.simulate([3] * 4, [0] * 4, [0] * 4)
+    seg.no_drops()
+    for p in range(4):
+        case.expect(p, seg.stream(p, 3))
+    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
+    case.step(WAIT_QUIET, 30)
+    case.step(CHECK_DONE)
+    status.edge(release=True)
+    read_status(case, status, EVENT_RELEASE)
+    restart_before_release(case, rng, status)
+
+    # Measurement block by the procedure with a restart inside
+    # The histogram run holds the block without a restart.
+    interval_block(case, [3] * 4, BLOCK_PERIODS, restart_inside=True)
+    status.edge(start=True)
+    status.edge(write=tm.RESTARTED)
+    status.edge(start=True)
+    read_status(case, status, EVENT_RESTART_BLOCK)
+    case.step(READ, REPORT, ID, identity, ONES)
+    return case
+
+
+# Release count of a start that a restart follows before the release, and the restart's edge after
+# the first start's sampled tb_sync edge, late enough for a TB_START write and early enough for a
+# TB_STATUS read before the release
+AHEAD_RELEASE = 0x100
+RESTART_LEAD = 96
+
+# Periods of the measurement block in the restart run
+BLOCK_PERIODS = 60
+
+
+def restart_before_release(case, rng, status):
+    """A restart after the first start that follows a core reset, before RELEASE_COUNT has ended.
+
+    The restart sets RESTARTED, and the release still comes RELEASE_COUNT cycles after the first
+    start. The first word read carries the restarted count RELEASE_COUNT - RESTART_LEAD cycles on.
+    """
+    case.step(CORE_RESET, 1700)
+    status.core_reset()
+    case.step(WAIT_CYCLES, 8)
+    case.step(CORE_RELEASE, 2500)
+    first = 0x0000_0022_0000
+    restart = 0x0000_0A51_3000
+    if first >> 32 != restart >> 32:
+        raise SystemExit("restart run: the restart needs a TB_START_HIGH write")
+    lanes = [[0] * 8 + pulses(rng, 160) for _ in range(4)]
+    seg = case.start(lanes, first, release=AHEAD_RELEASE)
+    status.edge(start=True)
+
+    # Restart ahead of the release
+    case.write(TB_START_LOW, restart & ONES)
+    case.step(RESTART_AHEAD, RESTART_LEAD)
+    status.edge(start=True)
+    read_status(case, status, EVENT_RESTART_BEFORE_RELEASE)
+    case.step(READ_TIME, 0, restart & ONES, restart >> 32)
+
+    # Stream from the release on
+    seg.first_count = (restart + AHEAD_RELEASE - RESTART_LEAD) & tm.MASK48
+    seg.simulate([3] * 4, [0] * 4, [0] * 4)
+    seg.no_drops()
+    for p in range(4):
+        case.expect(p, seg.stream(p, 3))
+    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
+    case.step(WAIT_QUIET, 30)
+    case.step(CHECK_DONE)
+    status.edge(release=True)
+    read_status(case, status, EVENT_RELEASE)
+    write_status(case, status, tm.RESTARTED)
+
+
 RUNS = [run_workload, run_phases, run_burst, run_skew, run_wrap, run_backpressure, run_registers,
-        run_resets, run_histogram, run_latency]
+        run_resets, run_histogram, run_latency, run_restart]
 
 
 def main():
