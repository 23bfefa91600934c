diff -ruN a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -13,7 +13,7 @@
 
   localparam logic [11:0] ADDR_ID       = 12'h000;
   localparam logic [11:0] ADDR_NCO_FREQ = 12'h00C;
-  localparam logic [31:0] ID_VALUE      = 32'h4D45_0100;
+  localparam logic [31:0] ID_VALUE      = 32'h4D45_0101;
   localparam logic [31:0] TEST_WORD     = 32'h1357_9BDF;
 
   // Every input starts unknown
diff -ruN a/tb/molasse_evm_tb.sv b/tb/molasse_evm_tb.sv
--- a/tb/molasse_evm_tb.sv
+++ b/tb/molasse_evm_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] ADDR_UNMAPPED      = 12'h0F0;
   localparam logic [11:0] ADDR_LEAK_MEMORY   = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D45_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D45_0101;
 
   localparam int STATUS_MISMATCH  = 4;
   localparam int STATUS_UNDERFLOW = 5;
@@ -54,9 +54,9 @@
   logic        core_clk = 1'b0;
   logic        pclk = 1'b0;
   logic        lck [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
-  logic        rst_core_n = 1'b0;
-  logic        rst_lane_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
-  logic        rst_apb_n = 1'b0;
+  logic        rst_core_n = 1'b1;
+  logic        rst_lane_n [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
+  logic        rst_apb_n = 1'b1;
 
   logic [31:0] lane_iq [4] = '{32'd0, 32'd0, 32'd0, 32'd0};
   logic        lane_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
@@ -319,6 +319,9 @@
 
   lane_override_t overrides [$];
 
+  bit     record_writes = 1'b0;
+  longint write_edge [longint];
+
   function automatic void drive_lane_word(int lane);
     longint      next_edge;
     longint      sample;
@@ -361,9 +364,12 @@
       end
     end
 
-    // Record the edge that writes the frame-start word of sample 0
+    // Record the edge that writes the frame-start word of sample 0, and
+    // the core edge count at every write when asked
     always @(posedge lck[lane]) begin
       lane_edge[lane]++;
+      if (record_writes && driven_active[lane])
+        write_edge[4 * driven_sample[lane] + lane] = core_edges;
       if (driven_active[lane] && driven_sample[lane] == 0 && rst_lane_n[lane] && !frame_start_seen[lane]) begin
         frame_start_seen[lane] = 1'b1;
         frame_start_edge[lane] = core_edges;
@@ -666,7 +672,8 @@
   end
 
   // APB master
-  bit apb_abort = 1'b0;
+  bit     apb_abort = 1'b0;
+  longint apb_launch_edge = 0;
 
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error, output bit ended, output int cycles);
@@ -690,6 +697,7 @@
 
     // Access phase, sampled mid-cycle
     @(posedge pclk);
+    apb_launch_edge = core_edges;
     #1;
     apb_penable = 1'b1;
     forever begin
@@ -757,12 +765,16 @@
       #(delay);
   endtask
 
+  // Assert every reset 1 ns after time 0. An asynchronous reset acts on its
+  // falling edge, and a port that is low from time 0 has none, so a random
+  // start state would otherwise stay until the first clock edge.
   task automatic power_up();
+    wait_ns(1.0);
     rst_core_n = 1'b0;
     rst_apb_n = 1'b0;
     for (int lane = 0; lane < 4; lane++)
       rst_lane_n[lane] = 1'b0;
-    wait_ns(2.0 * lane_period_ns);
+    wait_ns(2.0 * lane_period_ns - 1.0);
     monitor_on = 1'b1;
     wait_ns(8.0 * lane_period_ns + 3.3);
     rst_core_n = 1'b1;
@@ -1250,6 +1262,14 @@
     int          events_before;
     real         assert_time;
 
+    // Every reset together at the minimum length from the power-up state
+    wait_ns(1.0);
+    rst_core_n = 1'b0;
+    rst_apb_n = 1'b0;
+    for (int lane = 0; lane < 4; lane++)
+      rst_lane_n[lane] = 1'b0;
+    wait_ns(8.0 * lane_period_ns);
+
     // Random start state, then every reset together at the minimum length
     rst_core_n = 1'b1;
     rst_apb_n = 1'b1;
@@ -1500,7 +1520,8 @@
   localparam logic [11:0] FIELD_ADDRESS [5] = '{ADDR_CONTROL, ADDR_NCO_FREQ, ADDR_REPETITION, ADDR_PILOT_PATTERN, ADDR_GAIN_INIT};
   localparam logic [31:0] FIELD_MASK [5] = '{32'h0000_0007, 32'hFFFF_FFFF, 32'h000F_0F7F, 32'h0000_FFFF, 32'hFFFF_FFFF};
   localparam logic [31:0] PATTERNS [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
-  localparam logic [11:0] READ_ONLY [5] = '{ADDR_ID, ADDR_STATUS, ADDR_TIMING, ADDR_DROP_COUNT, ADDR_INVALID_COUNT};
+  localparam logic [11:0] READ_ONLY [3] = '{ADDR_ID, ADDR_STATUS, ADDR_TIMING};
+  localparam logic [11:0] COUNTERS [2] = '{ADDR_DROP_COUNT, ADDR_INVALID_COUNT};
 
   task automatic test_apb();
     logic [31:0] value;
@@ -1545,15 +1566,19 @@
         check_register(FIELD_ADDRESS[f], FIELD_MASK[f], PATTERNS[p], $sformatf("register %03h reads back %08h", FIELD_ADDRESS[f], PATTERNS[p]));
       end
 
-    // Writes to read-only registers are ignored
+    // Writes to read-only registers are ignored, and writes to the counters clear them
     foreach (READ_ONLY[r]) begin
       apb_access(1'b1, READ_ONLY[r], 32'hFFFF_FFFF, value, error, ended, cycles);
       check(ended && !error, $sformatf("write to read-only %03h ends without error", READ_ONLY[r]));
     end
+    foreach (COUNTERS[c]) begin
+      apb_access(1'b1, COUNTERS[c], 32'hFFFF_FFFF, value, error, ended, cycles);
+      check(ended && !error, $sformatf("write to counter %03h ends without error", COUNTERS[c]));
+    end
     check_register(ADDR_STATUS, 32'h0000_F17F, 32'd0, "STATUS is unchanged by writing ones");
     check_register(ADDR_TIMING, 32'hFFFF_FFFF, 32'd0, "TIMING is unchanged by a write");
-    check_register(ADDR_DROP_COUNT, 32'h0000_FFFF, 32'd0, "DROP_COUNT is unchanged by a write");
-    check_register(ADDR_INVALID_COUNT, 32'h0000_FFFF, 32'd0, "INVALID_COUNT is unchanged by a write");
+    check_register(ADDR_DROP_COUNT, 32'h0000_FFFF, 32'd0, "DROP_COUNT reads zero after a write");
+    check_register(ADDR_INVALID_COUNT, 32'h0000_FFFF, 32'd0, "INVALID_COUNT reads zero after a write");
 
     // Leakage memory words at both levels
     for (int word = 0; word < 256; word += 37) begin
@@ -1695,6 +1720,446 @@
     check_stream_health("back-pressure");
   endtask
 
+  // Counter clears
+  // The bench cannot see the cycle in which a clear or a counted event falls,
+  // only windows for both. An invalid word or a dropped event packet is
+  // counted within this many core cycles of the latest lane's write of its
+  // sample: 8 of deskew latency, and the rest for the event queue and the
+  // counter.
+  localparam int EVENT_CYCLES = 16;
+
+  // A dropping round acquires on a frame start on every lane and loses on a
+  // lone one on lane 0 in the next sample. Lane 0 holds that word until it
+  // holds more than 8, so the next round waits this many samples.
+  localparam int ROUND_SAMPLES = 12;
+
+  // Clear launches swept, in core cycles after the latest lane's write
+  localparam int INVALID_SWEEP_FIRST = -4;
+  localparam int INVALID_SWEEP_LAST  = 12;
+  localparam int DROP_SWEEP_FIRST    = -4;
+  localparam int DROP_SWEEP_LAST     = 16;
+
+  typedef struct {
+    longint sample;
+    int     lane;
+  } event_source_t;
+
+  event_source_t invalid_sources [$];
+  event_source_t drop_sources [$];
+  longint        sweep_offsets [$];
+  int            sweep_counts [$];
+  int            sweep_outside = 0;
+  longint        next_round_sample = 0;
+  int            drops_expected = 0;
+
+  // Core edges counted by the bench up to a time
+  function automatic longint core_edges_at(real time_ns);
+    return longint'($floor(((time_ns + 0.0005) / (core_period_ns / 2.0) + 1.0) / 2.0));
+  endfunction
+
+  // Core edges counted at the latest lane's write of a sample, ahead of it and once made
+  function automatic longint predicted_write_edge(longint sample);
+    longint latest;
+    longint count;
+    latest = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      count = core_edges_at(lane_rise_time(lane, go_edge + pre_roll_base + lane_skew[lane] + sample));
+      if (count > latest)
+        latest = count;
+    end
+    return latest;
+  endfunction
+
+  function automatic bit sample_written(longint sample);
+    for (int lane = 0; lane < 4; lane++)
+      if (!write_edge.exists(4 * sample + lane))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic longint written_edge(longint sample);
+    longint latest;
+    latest = 0;
+    for (int lane = 0; lane < 4; lane++)
+      if (write_edge.exists(4 * sample + lane) && write_edge[4 * sample + lane] > latest)
+        latest = write_edge[4 * sample + lane];
+    return latest;
+  endfunction
+
+  // Wait until every event of a sample can have been counted
+  task automatic wait_counted(longint sample);
+    while (!sample_written(sample) || core_edges <= written_edge(sample) + EVENT_CYCLES)
+      @(posedge core_clk);
+  endtask
+
+  // Count the events that surely and that possibly fall between a clear and a read
+  function automatic void count_bounds(ref event_source_t sources [$], input longint clear_first, input longint clear_last,
+                                       input longint read_first, input longint read_last, output int low, output int high);
+    longint first;
+    longint last;
+    low = 0;
+    high = 0;
+    foreach (sources[i]) begin
+      if (!sample_written(sources[i].sample))
+        continue;
+      first = written_edge(sources[i].sample) + 1;
+      if (sources[i].lane >= 0)
+        first = write_edge[4 * sources[i].sample + sources[i].lane] + 1;
+      last = written_edge(sources[i].sample) + EVENT_CYCLES;
+      if (first >= clear_last && last < read_first)
+        low++;
+      if (last >= clear_first && first < read_last)
+        high++;
+    end
+  endfunction
+
+  // Clear or read a counter, with the core cycles in which the access can act
+  task automatic clear_counter(logic [11:0] address, output longint first, output longint last);
+    apb_write(address, 32'hFFFF_FFFF);
+    first = apb_launch_edge + 1;
+    last = core_edges;
+  endtask
+
+  task automatic read_counter(logic [11:0] address, output int count, output longint first, output longint last);
+    logic [31:0] value;
+    apb_read(address, value);
+    count = value[15:0];
+    first = apb_launch_edge + 1;
+    last = core_edges;
+  endtask
+
+  // Find the first sample from earliest on, and the pclk edge, at which an
+  // APB access is launched the given number of core cycles after the latest
+  // lane's write of that sample
+  function automatic void plan_clear(longint offset, longint earliest, output longint sample, output real launch_time);
+    real    half;
+    real    start;
+    real    stop;
+    real    lowest;
+    longint index;
+    half = pclk_period_ns / 2.0;
+    for (sample = earliest; sample < earliest + 20; sample++) begin
+      start = (2 * (predicted_write_edge(sample) + offset) - 1) * core_period_ns / 2.0;
+      stop = start + core_period_ns - 0.01;
+      lowest = start + 0.01;
+      if (lowest < $realtime + 2.0 * pclk_period_ns + 1.0)
+        lowest = $realtime + 2.0 * pclk_period_ns + 1.0;
+      index = longint'($ceil(((lowest - 0.137) / half + 1.0) / 2.0));
+      launch_time = (2 * index - 1) * half + 0.137;
+      if (launch_time < stop)
+        return;
+    end
+    launch_time = -1.0;
+  endfunction
+
+  // Clear a counter on a planned launch edge, then read it once the round's events are counted
+  task automatic sweep_round(logic [11:0] address, longint offset, int kind, ref event_source_t sources [$], input string what);
+    longint sample;
+    real    launch_time;
+    longint clear_first;
+    longint clear_last;
+    longint read_first;
+    longint read_last;
+    longint achieved;
+    int     count;
+    int     low;
+    int     high;
+
+    // Plan the round
+    plan_clear(offset, (next_round_sample > latest_driven_sample() + 2) ? next_round_sample : latest_driven_sample() + 2, sample, launch_time);
+    if (launch_time < 0.0)
+      require(1'b0, $sformatf("%s: an APB launch edge is found for offset %0d", what, offset));
+    sources.delete();
+    if (kind == OVERRIDE_DROP_VALID) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        overrides.push_back('{lane: lane, sample: sample, kind: OVERRIDE_DROP_VALID});
+        sources.push_back('{sample: sample, lane: lane});
+      end
+      next_round_sample = sample + 1;
+    end else begin
+      for (int lane = 0; lane < 4; lane++)
+        overrides.push_back('{lane: lane, sample: sample, kind: OVERRIDE_FRAME_START});
+      overrides.push_back('{lane: 0, sample: sample + 1, kind: OVERRIDE_FRAME_START});
+      sources.push_back('{sample: sample, lane: -1});
+      sources.push_back('{sample: sample + 1, lane: -1});
+      drops_expected += 2;
+      next_round_sample = sample + ROUND_SAMPLES;
+    end
+
+    // Clear, then read once every event of the round is counted
+    while ($realtime < launch_time - 2.0 * pclk_period_ns - 0.5)
+      @(posedge pclk);
+    clear_counter(address, clear_first, clear_last);
+    wait_counted(sample + ((kind == OVERRIDE_DROP_VALID) ? 0 : 1));
+    read_counter(address, count, read_first, read_last);
+    count_bounds(sources, clear_first, clear_last, read_first, read_last, low, high);
+    achieved = clear_first - 1 - written_edge(sample);
+    note($sformatf("%s: clear launched %0d core cycles after the write of sample %0d (planned %0d), %0d of %0d counted, bounds %0d to %0d",
+                   what, achieved, sample, offset, count, sources.size(), low, high));
+    sweep_offsets.push_back(achieved);
+    sweep_counts.push_back(count);
+    if (count < low || count > high)
+      sweep_outside++;
+    overrides.delete();
+  endtask
+
+  // Judge a sweep of clears across a group of events. Every core cycle
+  // from the last clear that counted them all to the first that counted
+  // none must have been tried, so that some clear fell in the cycle of each
+  // event. A later clear never counts more, with two cycles allowed for
+  // the synchronizers on the clear's path and the events' path.
+  task automatic judge_sweep(string what, int group);
+    longint all_last;
+    longint none_first;
+    bit     seen_all;
+    bit     seen_none;
+    bit     covered;
+    bit     ordered;
+    seen_all = 1'b0;
+    seen_none = 1'b0;
+    all_last = 0;
+    none_first = 0;
+    foreach (sweep_offsets[i]) begin
+      if (sweep_counts[i] == group && (!seen_all || sweep_offsets[i] > all_last)) begin
+        seen_all = 1'b1;
+        all_last = sweep_offsets[i];
+      end
+      if (sweep_counts[i] == 0 && (!seen_none || sweep_offsets[i] < none_first)) begin
+        seen_none = 1'b1;
+        none_first = sweep_offsets[i];
+      end
+    end
+    covered = seen_all && seen_none;
+    for (longint offset = all_last; covered && offset <= none_first; offset++) begin
+      bit found;
+      found = 1'b0;
+      foreach (sweep_offsets[i])
+        found |= sweep_offsets[i] == offset;
+      covered &= found;
+    end
+    ordered = 1'b1;
+    foreach (sweep_offsets[i])
+      foreach (sweep_offsets[j])
+        if (sweep_offsets[j] >= sweep_offsets[i] + 3 && sweep_counts[j] > sweep_counts[i])
+          ordered = 1'b0;
+    check(sweep_outside == 0, $sformatf("%s: every count lies within the bounds of its clear and read (%0d of %0d outside)",
+                                        what, sweep_outside, sweep_offsets.size()));
+    check(covered, $sformatf("%s: clears were launched in every core cycle from all %0d events counted (offset %0d) to none (offset %0d)",
+                             what, group, all_last, none_first));
+    check(ordered, {what, ": a later clear never counts more events"});
+    sweep_offsets.delete();
+    sweep_counts.delete();
+    sweep_outside = 0;
+  endtask
+
+  task automatic align_lanes(string what);
+    int events_before;
+    events_before = events.size();
+    force_frame_start(4);
+    wait_event(3, events_before, 40.0 * lane_period_ns, what);
+    overrides.delete();
+  endtask
+
+  // Invalid words every third sample, one lane after another, cleared in their midst
+  task automatic invalid_traffic_case();
+    longint first_sample;
+    longint clear_first;
+    longint clear_last;
+    longint read_first;
+    longint read_last;
+    int     count;
+    int     low;
+    int     high;
+    note("counters: invalid words every third sample, INVALID_COUNT cleared in their midst");
+    first_sample = latest_driven_sample() + 3;
+    invalid_sources.delete();
+    for (int j = 0; j < 24; j++) begin
+      overrides.push_back('{lane: j % 4, sample: first_sample + 3 * j, kind: OVERRIDE_DROP_VALID});
+      invalid_sources.push_back('{sample: first_sample + 3 * j, lane: j % 4});
+    end
+    wait_counted(first_sample + 3 * 7);
+    read_counter(ADDR_INVALID_COUNT, count, read_first, read_last);
+    count_bounds(invalid_sources, 0, 0, read_first, read_last, low, high);
+    check(count > 0 && count >= low && count <= high,
+          $sformatf("INVALID_COUNT counts the invalid words before the clear (%0d, expected %0d to %0d)", count, low, high));
+    clear_counter(ADDR_INVALID_COUNT, clear_first, clear_last);
+    wait_counted(first_sample + 3 * 10);
+    read_counter(ADDR_INVALID_COUNT, count, read_first, read_last);
+    count_bounds(invalid_sources, clear_first, clear_last, read_first, read_last, low, high);
+    check(count >= low && count <= high,
+          $sformatf("INVALID_COUNT read while invalid words go on counts those since the clear (%0d, expected %0d to %0d)", count, low, high));
+    wait_counted(first_sample + 3 * 23);
+    read_counter(ADDR_INVALID_COUNT, count, read_first, read_last);
+    count_bounds(invalid_sources, clear_first, clear_last, read_first, read_last, low, high);
+    check(count >= low && count <= high,
+          $sformatf("INVALID_COUNT counts every invalid word since the clear in mid-traffic (%0d, expected %0d to %0d)", count, low, high));
+    overrides.delete();
+  endtask
+
+  // Drop event packets with tready low, DROP_COUNT cleared in their midst
+  task automatic drop_traffic_case();
+    longint first_sample;
+    longint clear_first;
+    longint clear_last;
+    longint read_first;
+    longint read_last;
+    int     count;
+    int     low;
+    int     high;
+    int     events_before;
+
+    // End the alignment and let the lone frame start go
+    events_before = events.size();
+    overrides.push_back('{lane: 0, sample: latest_driven_sample() + 4, kind: OVERRIDE_FRAME_START});
+    wait_event(4, events_before, 40.0 * lane_period_ns, "counters, lone frame start");
+    wait_ns(ROUND_SAMPLES * lane_period_ns);
+    wait_stream_idle(100, "counters, alignment lost");
+    overrides.delete();
+
+    // Fill the FIFO and the output register with 16 event packets
+    note("counters: 8 acquire and loss rounds with tready low fill the stream FIFO");
+    ready_mode = 2;
+    drops_allowed = 1'b1;
+    first_sample = latest_driven_sample() + 3;
+    for (int round = 0; round < 14; round++) begin
+      longint sample;
+      sample = first_sample + ROUND_SAMPLES * round;
+      for (int lane = 0; lane < 4; lane++)
+        overrides.push_back('{lane: lane, sample: sample, kind: OVERRIDE_FRAME_START});
+      overrides.push_back('{lane: 0, sample: sample + 1, kind: OVERRIDE_FRAME_START});
+      if (round >= 8) begin
+        drop_sources.push_back('{sample: sample, lane: -1});
+        drop_sources.push_back('{sample: sample + 1, lane: -1});
+      end
+    end
+    wait_counted(first_sample + ROUND_SAMPLES * 7 + 1);
+    check_register(ADDR_DROP_COUNT, 32'h0000_FFFF, 32'd0, "DROP_COUNT stays zero while the FIFO takes 16 event packets");
+
+    // Six more rounds, cleared after the third
+    note("counters: six more rounds, each dropping two event packets, DROP_COUNT cleared in their midst");
+    wait_counted(first_sample + ROUND_SAMPLES * 10 + 1);
+    read_counter(ADDR_DROP_COUNT, count, read_first, read_last);
+    count_bounds(drop_sources, 0, 0, read_first, read_last, low, high);
+    check(count > 0 && count >= low && count <= high,
+          $sformatf("DROP_COUNT counts the dropped event packets before the clear (%0d, expected %0d to %0d)", count, low, high));
+    clear_counter(ADDR_DROP_COUNT, clear_first, clear_last);
+    wait_counted(first_sample + ROUND_SAMPLES * 13 + 1);
+    read_counter(ADDR_DROP_COUNT, count, read_first, read_last);
+    count_bounds(drop_sources, clear_first, clear_last, read_first, read_last, low, high);
+    check(count >= low && count <= high,
+          $sformatf("DROP_COUNT counts every dropped packet since the clear in mid-traffic (%0d, expected %0d to %0d)", count, low, high));
+    drops_expected = 12;
+    next_round_sample = first_sample + ROUND_SAMPLES * 14;
+    overrides.delete();
+  endtask
+
+  // Clears during and right after a core reset
+  task automatic counter_reset_case();
+    logic [31:0] value;
+    logic [31:0] drops;
+    bit          error;
+    bit          ended;
+    int          cycles;
+    real         assert_time;
+    longint      first_sample;
+    longint      read_first;
+    longint      read_last;
+    int          count;
+    int          low;
+    int          high;
+
+    // Core reset with both counters nonzero and invalid words going on
+    apb_read(ADDR_DROP_COUNT, drops);
+    apb_read(ADDR_INVALID_COUNT, value);
+    check(drops[15:0] > 0 && value[15:0] > 0,
+          $sformatf("both counters hold counts before the core reset (DROP_COUNT %0d, INVALID_COUNT %0d)", drops[15:0], value[15:0]));
+    first_sample = latest_driven_sample() + 3;
+    for (int j = 0; j < 30; j++)
+      overrides.push_back('{lane: j % 4, sample: first_sample + 2 * j, kind: OVERRIDE_DROP_VALID});
+    note("counters: core reset in mid-traffic, both counters written during it and in the first cycle after it");
+    while (latest_driven_sample() < first_sample + 6)
+      @(posedge core_clk);
+    wait_ns(core_period_ns * 0.41);
+    assert_time = $realtime;
+    rst_core_n = 1'b0;
+    repeat (4) @(posedge pclk);
+    apb_access(1'b1, ADDR_DROP_COUNT, 32'hFFFF_FFFF, value, error, ended, cycles);
+    check(ended && error && cycles == 1, $sformatf("write to DROP_COUNT during the core reset ends in its first access cycle with pslverr (cycles %0d, pslverr %0d)", cycles, error));
+    apb_access(1'b1, ADDR_INVALID_COUNT, 32'hFFFF_FFFF, value, error, ended, cycles);
+    check(ended && error && cycles == 1, $sformatf("write to INVALID_COUNT during the core reset ends in its first access cycle with pslverr (cycles %0d, pslverr %0d)", cycles, error));
+    wait_ns(assert_time + 8.0 * lane_period_ns - $realtime);
+    rst_core_n = 1'b1;
+    apb_access(1'b1, ADDR_INVALID_COUNT, 32'hFFFF_FFFF, value, error, ended, cycles);
+    check(ended, $sformatf("write to INVALID_COUNT in the first cycle after the core reset ends (pslverr %0d after %0d cycles)", error, cycles));
+    repeat (8) @(posedge pclk);
+    check_register(ADDR_DROP_COUNT, 32'h0000_FFFF, 32'd0, "DROP_COUNT stays zero after the core reset and the writes around it");
+    check_register(ADDR_INVALID_COUNT, 32'h0000_FFFF, 32'd0, "INVALID_COUNT stays zero after the core reset and the writes around it");
+    overrides.delete();
+
+    // Count again from zero
+    apb_write(ADDR_CONTROL, 32'd1);
+    align_lanes("counters, after the core reset");
+    first_sample = latest_driven_sample() + 3;
+    invalid_sources.delete();
+    for (int j = 0; j < 6; j++) begin
+      overrides.push_back('{lane: (j + 1) % 4, sample: first_sample + 2 * j, kind: OVERRIDE_DROP_VALID});
+      invalid_sources.push_back('{sample: first_sample + 2 * j, lane: (j + 1) % 4});
+    end
+    wait_counted(first_sample + 10);
+    read_counter(ADDR_INVALID_COUNT, count, read_first, read_last);
+    count_bounds(invalid_sources, 0, 0, read_first, read_last, low, high);
+    check(count == 6 && low == 6, $sformatf("INVALID_COUNT counts from zero after the core reset (%0d, expected %0d to %0d)", count, low, high));
+    overrides.delete();
+  endtask
+
+  task automatic test_counters();
+    int gap_before;
+    int events_before;
+    for (int lane = 0; lane < 4; lane++)
+      lane_skew[lane] = 0;
+    power_up();
+    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID reads its fixed value");
+
+    // Align on random words
+    note("counters: lanes without skew, aligned on random words");
+    record_writes = 1'b1;
+    apb_write(ADDR_CONTROL, 32'd1);
+    start_lanes();
+    repeat (4) @(posedge lck[0]);
+    align_lanes("counters");
+
+    // INVALID_COUNT in mid-traffic and swept across a group of four invalid words
+    invalid_traffic_case();
+    note($sformatf("counters: INVALID_COUNT cleared from %0d to %0d core cycles around four invalid words in a row",
+                   INVALID_SWEEP_LAST, INVALID_SWEEP_FIRST));
+    for (int offset = INVALID_SWEEP_LAST; offset >= INVALID_SWEEP_FIRST; offset--)
+      sweep_round(ADDR_INVALID_COUNT, offset, OVERRIDE_DROP_VALID, invalid_sources, "INVALID_COUNT sweep");
+    judge_sweep("INVALID_COUNT sweep", 4);
+
+    // DROP_COUNT in mid-traffic and swept across two dropped event packets
+    gap_before = sequence_gap_total;
+    drop_traffic_case();
+    note($sformatf("counters: DROP_COUNT cleared from %0d to %0d core cycles around an acquired and a lost packet",
+                   DROP_SWEEP_LAST, DROP_SWEEP_FIRST));
+    for (int offset = DROP_SWEEP_LAST; offset >= DROP_SWEEP_FIRST; offset--)
+      sweep_round(ADDR_DROP_COUNT, offset, OVERRIDE_FRAME_START, drop_sources, "DROP_COUNT sweep");
+    judge_sweep("DROP_COUNT sweep", 2);
+
+    // Drain the FIFO, then one more acquisition shows every drop
+    ready_mode = 0;
+    repeat (2 * FIFO_WORDS) @(posedge core_clk);
+    wait_stream_idle(200, "counters, event packets drained");
+    events_before = events.size();
+    force_frame_start(ROUND_SAMPLES);
+    wait_event(3, events_before, 40.0 * lane_period_ns, "counters, acquisition after the drops");
+    overrides.delete();
+    check(sequence_gap_total - gap_before == drops_expected,
+          $sformatf("sequence numbers skip the %0d event packets dropped (gap %0d)", drops_expected, sequence_gap_total - gap_before));
+
+    counter_reset_case();
+    check_stream_health("counters");
+  endtask
+
   // Option parsing
   function automatic void parse_skews();
     string text;
@@ -1738,7 +2203,7 @@
     $display("[%0t] bench: lane skews %0d %0d %0d %0d samples, phases %0.2f %0.2f %0.2f %0.2f periods", $time,
              lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3], lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]);
 
-    if (test_name != "apb")
+    if (test_name != "apb" && test_name != "counters")
       load_case(case_name);
 
     // Set the watchdog about a quarter above the run's own length
@@ -1749,6 +2214,7 @@
       "errors":            watchdog_ns = 1400000.0;
       "apb":               watchdog_ns = 100000.0;
       "backpressure":      watchdog_ns = 700000.0;
+      "counters":          watchdog_ns = 80000.0;
       default:             watchdog_ns = 1000.0;
     endcase
     clocks_ready = 1'b1;
@@ -1761,6 +2227,7 @@
       "errors":       test_errors();
       "apb":          test_apb();
       "backpressure": test_backpressure();
+      "counters":     test_counters();
       default:        check(1'b0, {"known test name ", test_name});
     endcase
 
