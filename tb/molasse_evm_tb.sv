// Molasse-EVM top-level testbench

`timescale 1ns/1ps

module molasse_evm_tb;

  // Register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONTROL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_NCO_FREQ      = 12'h00C;
  localparam logic [11:0] ADDR_REPETITION    = 12'h010;
  localparam logic [11:0] ADDR_PILOT_PATTERN = 12'h014;
  localparam logic [11:0] ADDR_GAIN_INIT     = 12'h018;
  localparam logic [11:0] ADDR_TIMING        = 12'h01C;
  localparam logic [11:0] ADDR_DROP_COUNT    = 12'h020;
  localparam logic [11:0] ADDR_INVALID_COUNT = 12'h024;
  localparam logic [11:0] ADDR_UNMAPPED      = 12'h0F0;
  localparam logic [11:0] ADDR_LEAK_MEMORY   = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4D45_0100;

  localparam int STATUS_MISMATCH  = 4;
  localparam int STATUS_UNDERFLOW = 5;
  localparam int STATUS_LOST      = 6;
  localparam int STATUS_ALIGNED   = 8;

  localparam int SYMBOL_CYCLES_LIMIT = 1372;
  localparam int DESKEW_CYCLES_LIMIT = 8;
  localparam int FIFO_WORDS          = 32;
  localparam int WRITE_EFFECT_CYCLES = 16;
  localparam int QUIET_CYCLES        = 600;

  // A lane this many samples ahead of the latest one already holds that many
  // words, so the 8 written during a minimum-length core reset and the 2 or 3
  // of the pointer crossings can fill its 16 entries.
  localparam int LEAD_TO_FILL        = 3;

  // A leakage memory access waits until the tracker has finished its
  // branch-symbol, up to about 290 core cycles or 190 pclk cycles, so an
  // APB access is given twice that before the bench calls it hung.
  localparam int APB_TIMEOUT_CYCLES  = 400;

  localparam int OVERRIDE_DROP_VALID  = 1;
  localparam int OVERRIDE_ZERO_SAMPLE = 2;
  localparam int OVERRIDE_FRAME_START = 3;

  localparam logic [31:0] GARBAGE_SAMPLE = 32'h7FF3_8001;

  // Leakage memory word that no case uses
  localparam int FREE_LEAK_WORD = 200;

  // Ports
  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        lck [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        rst_core_n = 1'b0;
  logic        rst_lane_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        rst_apb_n = 1'b0;

  logic [31:0] lane_iq [4] = '{32'd0, 32'd0, 32'd0, 32'd0};
  logic        lane_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        lane_frame_start [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  logic [31:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tlast;
  logic        axis_tready = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [15:0] scan_out;

  molasse_evm dut (
    .lck0             (lck[0]),
    .lck1             (lck[1]),
    .lck2             (lck[2]),
    .lck3             (lck[3]),
    .lane0_iq         (lane_iq[0]),
    .lane1_iq         (lane_iq[1]),
    .lane2_iq         (lane_iq[2]),
    .lane3_iq         (lane_iq[3]),
    .lane0_valid      (lane_valid[0]),
    .lane1_valid      (lane_valid[1]),
    .lane2_valid      (lane_valid[2]),
    .lane3_valid      (lane_valid[3]),
    .lane0_frame_start(lane_frame_start[0]),
    .lane1_frame_start(lane_frame_start[1]),
    .lane2_frame_start(lane_frame_start[2]),
    .lane3_frame_start(lane_frame_start[3]),
    .core_clk         (core_clk),
    .axis_tdata       (axis_tdata),
    .axis_tvalid      (axis_tvalid),
    .axis_tlast       (axis_tlast),
    .axis_tready      (axis_tready),
    .pclk             (pclk),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .rst_core_n       (rst_core_n),
    .rst_lane0_n      (rst_lane_n[0]),
    .rst_lane1_n      (rst_lane_n[1]),
    .rst_lane2_n      (rst_lane_n[2]),
    .rst_lane3_n      (rst_lane_n[3]),
    .rst_apb_n        (rst_apb_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // Run options
  string test_name = "workload";
  string case_name = "inband";
  string case_root = "tests/cases";
  int    seed = 1;
  real   core_period_ns = 13.0208;
  real   lane_period_ns = 65.1041;
  real   pclk_period_ns = 20.0;
  real   lane_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  int    lane_skew [4] = '{0, 0, 0, 0};
  int    pre_roll_base = 2;
  bit    clocks_ready = 1'b0;

  // Check bookkeeping
  int    checks_passed = 0;
  int    checks_failed = 0;
  string failures [$];

  function automatic void check(bit condition, string what);
    if (condition) begin
      checks_passed++;
      $display("[%0t] check %s: ok", $time, what);
    end else begin
      checks_failed++;
      failures.push_back(what);
      $display("[%0t] check %s: FAILED", $time, what);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  function automatic void finish_run();
    $display("[%0t] bench: %0d checks passed, %0d failed", $time, checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0)
      $display("BENCH PASS");
    else begin
      foreach (failures[i])
        $display("  failed: %s", failures[i]);
      $display("BENCH FAIL: %0d of %0d checks failed in test %s", checks_failed, checks_passed + checks_failed, test_name);
    end
    $finish;
  endfunction

  // End the run when a wait times out, because every later step would only wait again
  task automatic require(bit condition, string what);
    check(condition, what);
    if (!condition) begin
      finish_run();
      wait (1'b0);
    end
  endtask

  // Case data
  logic [33:0] lane_words [$];
  logic [32:0] expected_words [$];
  int          expected_start [$];
  int          expected_length [$];
  logic [31:0] config_pairs [$];
  int          case_samples = 0;

  function automatic bit read_hex(string path, int width, ref logic [63:0] values [$]);
    int          fd;
    string       line;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() >= 1 && (line.getc(0) == "/" || line.getc(0) == "#"))
        continue;
      if ($sscanf(line, "%h", value) == 1)
        values.push_back(value & ((64'd1 << width) - 1));
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int packet_length(logic [3:0] packet_type);
    case (packet_type)
      4'd1:    return 13;
      4'd2:    return 5;
      4'd3:    return 2;
      4'd4:    return 2;
      default: return 0;
    endcase
  endfunction

  task automatic load_case(string name);
    logic [63:0] raw [$];
    string       directory;
    int          position;
    bit          framing_ok;
    directory = {case_root, "/", name};
    lane_words.delete();
    expected_words.delete();
    expected_start.delete();
    expected_length.delete();
    config_pairs.delete();

    // Read the lane samples
    raw.delete();
    check(read_hex({directory, "/lanes.hex"}, 34, raw), {"case ", name, " lanes.hex can be read"});
    foreach (raw[i])
      lane_words.push_back(raw[i][33:0]);
    case_samples = lane_words.size() / 4;
    check(case_samples > 0 && lane_words.size() % 4 == 0, $sformatf("case %s holds whole four-lane samples (%0d words)", name, lane_words.size()));
    if (case_samples > 0) begin
      bit all_start = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        all_start &= lane_words[lane][33];
      check(all_start, $sformatf("case %s sample 0 carries frame start on every lane", name));
    end

    // Read the configuration
    raw.delete();
    check(read_hex({directory, "/config.hex"}, 32, raw), {"case ", name, " config.hex can be read"});
    foreach (raw[i])
      config_pairs.push_back(raw[i][31:0]);
    check(config_pairs.size() >= 2 && config_pairs.size() % 2 == 0, $sformatf("case %s configuration is address and data pairs", name));
    if (config_pairs.size() >= 2)
      check(config_pairs[config_pairs.size() - 2][11:0] == ADDR_CONTROL && config_pairs[config_pairs.size() - 1][0],
            $sformatf("case %s configuration ends by setting CONTROL.enable", name));

    // Read the expected stream and split it into packets
    raw.delete();
    check(read_hex({directory, "/expected.hex"}, 33, raw), {"case ", name, " expected.hex can be read"});
    foreach (raw[i])
      expected_words.push_back(raw[i][32:0]);
    position = 0;
    framing_ok = 1'b1;
    while (position < expected_words.size()) begin
      int length;
      length = packet_length(expected_words[position][31:28]);
      if (length == 0 || position + length > expected_words.size() || !expected_words[position + length - 1][32]) begin
        framing_ok = 1'b0;
        break;
      end
      expected_start.push_back(position);
      expected_length.push_back(length);
      position += length;
    end
    check(framing_ok && expected_start.size() > 0, $sformatf("case %s expected stream splits into %0d packets", name, expected_start.size()));
    note($sformatf("case %s: %0d samples a lane, %0d configuration writes, %0d expected packets",
                   name, case_samples, config_pairs.size() / 2, expected_start.size()));
  endtask

  // Clocks
  function automatic real lane_rise_time(int lane, longint edge_index);
    return (lane_phase[lane] + edge_index) * lane_period_ns;
  endfunction

  initial begin : core_clock
    longint half_index;
    wait (clocks_ready);
    for (half_index = 1; ; half_index++) begin
      #(half_index * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    longint half_index;
    wait (clocks_ready);
    for (half_index = 1; ; half_index++) begin
      #(half_index * pclk_period_ns / 2.0 + 0.137 - $realtime);
      pclk = ~pclk;
    end
  end

  // Core cycle count and reset epoch
  longint core_edges = 0;
  longint core_release_edge = 0;
  bit     core_reset_since_sample = 1'b0;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge rst_core_n)
    core_release_edge = core_edges;

  // Lanes
  longint lane_edge [4] = '{0, 0, 0, 0};
  longint go_edge = 0;
  longint driven_sample [4] = '{0, 0, 0, 0};
  bit     driven_active [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit     frame_start_seen [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint frame_start_edge [4] = '{0, 0, 0, 0};

  typedef struct {
    int     lane;
    longint sample;
    int     kind;
  } lane_override_t;

  lane_override_t overrides [$];

  function automatic void drive_lane_word(int lane);
    longint      next_edge;
    longint      sample;
    bit          active;
    logic [33:0] word;
    next_edge = lane_edge[lane] + 1;
    active = go_edge > 0 && next_edge >= go_edge;
    sample = next_edge - go_edge - (pre_roll_base + lane_skew[lane]);
    word = {1'b0, 1'b1, $urandom()};
    if (active && sample >= 0 && sample < case_samples)
      word = lane_words[4 * sample + lane];
    if (active) begin
      foreach (overrides[i]) begin
        if (overrides[i].lane == lane && overrides[i].sample == sample) begin
          case (overrides[i].kind)
            OVERRIDE_DROP_VALID:  word = {word[33], 1'b0, GARBAGE_SAMPLE};
            OVERRIDE_ZERO_SAMPLE: word = {word[33], 1'b1, 32'd0};
            OVERRIDE_FRAME_START: word[33] = 1'b1;
            default: ;
          endcase
        end
      end
    end
    lane_frame_start[lane] = word[33];
    lane_valid[lane] = word[32];
    lane_iq[lane] = word[31:0];
    driven_sample[lane] = sample;
    driven_active[lane] = active;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin : clock
      longint edge_index;
      wait (clocks_ready);
      for (edge_index = 1; ; edge_index++) begin
        #(lane_rise_time(lane, edge_index) - $realtime);
        lck[lane] = 1'b1;
        #(lane_rise_time(lane, edge_index) + lane_period_ns / 2.0 - $realtime);
        lck[lane] = 1'b0;
      end
    end

    // Record the edge that writes the frame-start word of sample 0
    always @(posedge lck[lane]) begin
      lane_edge[lane]++;
      if (driven_active[lane] && driven_sample[lane] == 0 && rst_lane_n[lane] && !frame_start_seen[lane]) begin
        frame_start_seen[lane] = 1'b1;
        frame_start_edge[lane] = core_edges;
      end
    end

    always @(negedge lck[lane])
      drive_lane_word(lane);
  end

  function automatic logic [3:0] lanes_that_can_fill();
    int latest;
    latest = 0;
    for (int lane = 0; lane < 4; lane++)
      if (lane_skew[lane] > latest)
        latest = lane_skew[lane];
    for (int lane = 0; lane < 4; lane++)
      lanes_that_can_fill[lane] = latest - lane_skew[lane] >= LEAD_TO_FILL;
  endfunction

  // Start the case on every lane, each after its own pre-roll
  task automatic start_lanes();
    longint latest;
    latest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      frame_start_seen[lane] = 1'b0;
      if (lane_edge[lane] > latest)
        latest = lane_edge[lane];
    end
    go_edge = latest + 3;
  endtask

  // Stream sink
  int ready_mode = 0;
  int ready_percent = 100;

  always @(posedge core_clk) begin
    #1;
    case (ready_mode)
      0:       axis_tready = 1'b1;
      1:       axis_tready = $urandom_range(99) < ready_percent;
      default: axis_tready = 1'b0;
    endcase
  end

  // Stream monitor state
  bit          monitor_on = 1'b0;
  bit          hold_pending = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  logic [32:0] packet_words [$];
  longint      packet_edge = 0;
  int          protocol_errors = 0;
  int          framing_errors = 0;
  int          reset_valid_errors = 0;
  int          words_in_reset = 0;

  // Packet bookkeeping
  bit          sequence_known = 1'b0;
  logic [15:0] next_sequence = 16'd0;
  bit          drops_allowed = 1'b0;
  int          sequence_gap_total = 0;
  int          sequence_gap_errors = 0;
  int          packets_seen = 0;
  longint      last_word_edge = 0;

  typedef struct {
    int          packet_type;
    logic [15:0] sequence_number;
    logic [31:0] timestamp;
    int          packet_index;
    longint      edge_index;
    longint      epoch_edge;
  } event_packet_t;

  event_packet_t events [$];

  // Comparison state
  bit          compare_armed = 1'b0;
  bit          compare_on = 1'b0;
  int          compare_limit = 0;
  int          reference_mode = 0;
  logic [15:0] base_sequence = 16'd0;
  int          packets_compared = 0;
  int          packets_mismatched = 0;
  int          packets_beyond = 0;
  int          mismatch_prints = 0;
  int          worst_deskew = -1;
  int          deskew_measured = 0;
  int          deskew_errors = 0;
  longint      slot_edges [$];
  int          last_symbol = -1;
  logic [32:0] recorded_words [int][$];

  function automatic void accept_event(int packet_type);
    event_packet_t item;
    item.packet_type = packet_type;
    item.sequence_number = packet_words[0][15:0];
    item.timestamp = packet_words[1][31:0];
    item.packet_index = packets_seen;
    item.edge_index = packet_edge;
    item.epoch_edge = core_release_edge + 2;
    events.push_back(item);
    note($sformatf("stream: event packet type %0d, sequence %0d, timestamp %0d", packet_type, item.sequence_number, item.timestamp));
    if (packet_type == 3 && compare_armed) begin
      compare_armed = 1'b0;
      compare_on = 1'b1;
      base_sequence = item.sequence_number + 16'd1;
      packets_compared = 0;
      last_symbol = -1;
      measure_deskew(item);
    end
  endfunction

  function automatic void measure_deskew(event_packet_t item);
    longint latest;
    bit     all_seen;
    longint latency;
    latest = 0;
    all_seen = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      all_seen &= frame_start_seen[lane];
      if (frame_start_edge[lane] > latest)
        latest = frame_start_edge[lane];
    end
    if (!all_seen) begin
      deskew_errors++;
      note("deskew: alignment reported before every lane's frame start was written");
      return;
    end
    latency = item.epoch_edge + item.timestamp - latest;
    deskew_measured++;
    if (latency > worst_deskew)
      worst_deskew = int'(latency);
    note($sformatf("deskew: latest frame start to acquired timestamp %0d core cycles", latency));
    if (latency < 1 || latency > DESKEW_CYCLES_LIMIT)
      deskew_errors++;
  endfunction

  // Compare a packet with the model's or with the recorded run, sequence number aside
  function automatic void compare_packet();
    int          index;
    bit          same;
    logic [32:0] want [$];
    logic [32:0] got;
    index = int'(packet_words[0][15:0] - base_sequence);
    if (index >= compare_limit) begin
      packets_beyond++;
      return;
    end
    if (reference_mode == 1) begin
      recorded_words[index] = packet_words;
      packets_compared++;
      return;
    end

    // Pick the reference
    if (reference_mode == 2) begin
      if (recorded_words.exists(index))
        want = recorded_words[index];
    end else begin
      if (index >= expected_start.size()) begin
        packets_beyond++;
        return;
      end
      for (int i = 0; i < expected_length[index]; i++)
        want.push_back(expected_words[expected_start[index] + i]);
    end

    same = want.size() == packet_words.size();
    if (!same)
      note($sformatf("stream: packet %0d has %0d words, expected %0d", index, packet_words.size(), want.size()));
    else
      foreach (packet_words[i]) begin
        got = packet_words[i];
        if (i == 0) begin
          want[i][15:0] = 16'd0;
          got[15:0] = 16'd0;
        end
        if (want[i] != got) begin
          same = 1'b0;
          if (mismatch_prints < 12) begin
            mismatch_prints++;
            note($sformatf("stream: packet %0d word %0d is %09h, expected %09h", index, i, got, want[i]));
          end
        end
      end
    packets_compared++;
    if (!same)
      packets_mismatched++;
  endfunction

  function automatic void accept_packet();
    logic [31:0] header;
    int          packet_type;
    logic [15:0] gap;
    header = packet_words[0][31:0];
    packet_type = header[31:28];

    // Check the sequence numbers
    if (sequence_known) begin
      gap = header[15:0] - next_sequence;
      if (gap != 0) begin
        sequence_gap_total += gap;
        if (!drops_allowed) begin
          sequence_gap_errors++;
          note($sformatf("stream: sequence %0d follows %0d", header[15:0], next_sequence - 16'd1));
        end
      end
    end
    sequence_known = 1'b1;
    next_sequence = header[15:0] + 16'd1;

    // Route the packet
    if (packet_type == 3 || packet_type == 4)
      accept_event(packet_type);
    else if (compare_on) begin
      compare_packet();
      if (packet_type == 1 && reference_mode == 0) begin
        int symbol;
        symbol = header[19:16];
        if (symbol != last_symbol && (symbol == 0 || symbol == 7))
          slot_edges.push_back(packet_edge);
        last_symbol = symbol;
      end
    end
    packets_seen++;
  endfunction

  function automatic void accept_word(logic [32:0] word, longint edge_index);
    int length;
    if (packet_words.size() == 0)
      packet_edge = edge_index;
    last_word_edge = edge_index;
    packet_words.push_back(word);
    if (packet_words.size() == 1 && word[31:28] == 4'd1)
      -> symbol_header_taken;
    length = packet_length(packet_words[0][31:28]);
    if (length == 0) begin
      framing_errors++;
      note($sformatf("stream: word %09h starts no known packet type", packet_words[0]));
      packet_words.delete();
      return;
    end
    if (packet_words.size() < length && word[32]) begin
      framing_errors++;
      note($sformatf("stream: tlast after %0d of %0d words", packet_words.size(), length));
      packet_words.delete();
      return;
    end
    if (packet_words.size() == length) begin
      if (!word[32]) begin
        framing_errors++;
        note("stream: tlast missing on the last word of a packet");
      end
      accept_packet();
      packet_words.delete();
    end
  endfunction

  event symbol_header_taken;

  // Configuration kept by the core, and whether the deskew ran since its reset
  bit config_intact = 1'b0;
  bit stream_started = 1'b0;

  always @(negedge rst_core_n) begin
    core_reset_since_sample = 1'b1;
    config_intact = 1'b0;
    stream_started = 1'b0;
    if (monitor_on && packet_words.size() != 0)
      note($sformatf("stream: core reset cut a packet after %0d words", packet_words.size()));
    packet_words.delete();
    sequence_known = 1'b0;
  end

  // Sample the stream mid-cycle and take a transfer as made on the next edge
  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (!rst_core_n && !core_reset_since_sample && axis_tvalid !== 1'b0)
        reset_valid_errors++;
      if (hold_pending && !core_reset_since_sample && rst_core_n) begin
        if (axis_tvalid !== 1'b1 || axis_tdata !== held_data || axis_tlast !== held_last) begin
          protocol_errors++;
          if (protocol_errors < 5)
            note("stream: word changed or withdrawn while tready was low");
        end
      end
      hold_pending = axis_tvalid === 1'b1 && axis_tready === 1'b0;
      held_data = axis_tdata;
      held_last = axis_tlast;
      if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
        if (!rst_core_n)
          words_in_reset++;
        else
          accept_word({axis_tlast, axis_tdata}, core_edges + 1);
      end
    end
    core_reset_since_sample = 1'b0;
  end

  // APB master
  bit apb_abort = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit ended, output int cycles);
    read_data = 32'd0;
    error = 1'b0;
    ended = 1'b0;
    cycles = 0;

    // Note a configuration write made outside the case's own configuration
    if (write && address inside {ADDR_NCO_FREQ, ADDR_REPETITION, ADDR_PILOT_PATTERN, ADDR_GAIN_INIT})
      config_intact = 1'b0;

    // Setup phase
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    // Access phase, sampled mid-cycle
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      cycles++;
      if (apb_abort)
        break;
      if (apb_pready === 1'b1) begin
        ended = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr === 1'b1;
        break;
      end
      if (cycles >= APB_TIMEOUT_CYCLES)
        break;
    end

    // Release the bus after the completing edge, or at once when aborted
    if (!apb_abort)
      @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          ended;
    int          cycles;
    apb_access(1'b1, address, data, read_data, error, ended, cycles);
    if (!ended)
      require(1'b0, $sformatf("APB write to %03h ends within %0d cycles", address, APB_TIMEOUT_CYCLES));
    if (error)
      check(1'b0, $sformatf("APB write of %08h to %03h ends without error (ended %0d, pslverr %0d)", data, address, ended, error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit ended;
    int cycles;
    apb_access(1'b0, address, 32'd0, data, error, ended, cycles);
    if (!ended)
      require(1'b0, $sformatf("APB read of %03h ends within %0d cycles", address, APB_TIMEOUT_CYCLES));
    if (error)
      check(1'b0, $sformatf("APB read of %03h ends without error (ended %0d, pslverr %0d)", address, ended, error));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] value;
    apb_read(address, value);
    check((value & mask) == (want & mask), $sformatf("%s (read %08h, expected %08h under mask %08h)", what, value, want, mask));
  endtask

  task automatic apply_config();
    note($sformatf("config: writing %0d registers", config_pairs.size() / 2));
    for (int i = 0; i + 1 < config_pairs.size(); i += 2)
      apb_write(config_pairs[i][11:0], config_pairs[i + 1]);
    config_intact = 1'b1;
  endtask

  // Reset helpers
  task automatic wait_ns(real delay);
    if (delay > 0.0)
      #(delay);
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      rst_lane_n[lane] = 1'b0;
    wait_ns(2.0 * lane_period_ns);
    monitor_on = 1'b1;
    wait_ns(8.0 * lane_period_ns + 3.3);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      rst_lane_n[lane] = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // Replay the case from its frame start and compare the packets that follow
  task automatic start_case(int limit, int mode);
    apb_write(ADDR_CONTROL, 32'd0);

    // Let the tracker finish what it began before the leakage memory is rewritten
    if (stream_started)
      wait_stream_idle(QUIET_CYCLES, "before the configuration");

    // Rewrite the configuration unless it is still as the case left it.
    // A core reset clears it, and leakage adaptation changes the memory.
    if (config_intact && !control_value()[1]) begin
      note("config: unchanged since the last start, enable set again");
      apb_write(ADDR_CONTROL, control_value());
    end else
      apply_config();
    stream_started = 1'b1;
    compare_on = 1'b0;
    compare_limit = limit;
    reference_mode = mode;
    packets_compared = 0;
    packets_mismatched = 0;
    compare_armed = 1'b1;
    start_lanes();
    note($sformatf("lanes: case %s starts at lane edge %0d, skews %0d %0d %0d %0d samples",
                   case_name, go_edge, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]));
  endtask

  task automatic wait_acquired(real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!compare_on && $realtime < deadline)
      @(posedge core_clk);
    require(compare_on, {what, ": alignment acquired packet arrives"});
  endtask

  task automatic wait_packets(int count, real timeout_ns, string what);
    real deadline;
    int  mismatched_before;
    deadline = $realtime + timeout_ns;
    mismatched_before = packets_mismatched;
    while ((!compare_on || packets_compared < count) && packets_mismatched == mismatched_before && $realtime < deadline)
      @(posedge core_clk);
    require(packets_mismatched == mismatched_before, $sformatf("%s: packets are bit-exact (%0d differ)", what, packets_mismatched - mismatched_before));
    require(compare_on && packets_compared >= count, $sformatf("%s: %0d packets arrive (got %0d)", what, count, packets_compared));
  endtask

  function automatic int count_events(int packet_type, int from_index);
    int count;
    count = 0;
    for (int i = from_index; i < events.size(); i++)
      if (events[i].packet_type == packet_type)
        count++;
    return count;
  endfunction

  task automatic wait_event(int packet_type, int from_index, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (count_events(packet_type, from_index) == 0 && $realtime < deadline)
      @(posedge core_clk);
    require(count_events(packet_type, from_index) > 0, {what, $sformatf(": type-%0d packet arrives", packet_type)});
  endtask

  function automatic real case_time_ns();
    return (case_samples + 3000) * lane_period_ns + 200000.0;
  endfunction

  // Symbol 0 of every branch is out about 2,500 samples after frame start
  function automatic real first_packets_ns();
    return 5000.0 * lane_period_ns;
  endfunction

  // Count the case's invalid words among samples 0 to last
  function automatic int invalid_words(longint last);
    int count;
    count = 0;
    for (longint sample = 0; sample <= last && sample < case_samples; sample++)
      for (int lane = 0; lane < 4; lane++)
        if (!lane_words[4 * sample + lane][32])
          count++;
    return count;
  endfunction

  task automatic check_stream_health(string what);
    check(protocol_errors == 0, $sformatf("%s: stream words hold while tready is low (%0d violations)", what, protocol_errors));
    check(framing_errors == 0, $sformatf("%s: every packet is whole with tlast on its last word (%0d errors)", what, framing_errors));
    check(reset_valid_errors == 0, $sformatf("%s: tvalid is low while the core is in reset (%0d cycles high)", what, reset_valid_errors));
    check(sequence_gap_errors == 0, $sformatf("%s: sequence numbers are consecutive (%0d gaps)", what, sequence_gap_errors));
  endtask

  function automatic void leak_config(ref logic [31:0] written [int]);
    for (int i = 0; i + 1 < config_pairs.size(); i += 2)
      if (config_pairs[i][11:0] >= ADDR_LEAK_MEMORY)
        written[(config_pairs[i][11:0] - ADDR_LEAK_MEMORY) / 4] = config_pairs[i + 1];
  endfunction

  // Read back the leakage memory, where adaptation keeps L within its limits
  task automatic check_leak_memory(bit adapting);
    logic [31:0] written [int];
    logic [31:0] value;
    logic [31:0] limit;
    int          wrong;
    leak_config(written);
    wrong = 0;
    for (int word = 0; word < 128; word++) begin
      if (!written.exists(word) || (adapting && word < 64 && !written.exists(word + 64)))
        continue;
      apb_read(ADDR_LEAK_MEMORY + 12'(4 * word), value);
      if (adapting && word < 64) begin
        limit = written[word + 64];
        if (!(leak_within(value[31:16], limit[30:16]) && leak_within(value[15:0], limit[14:0])))
          wrong++;
      end else if (value != written[word])
        wrong++;
    end
    if (adapting)
      check(wrong == 0, $sformatf("leakage memory holds its limits, with every adapted L within them (%0d words wrong)", wrong));
    else
      check(wrong == 0, $sformatf("leakage memory holds the written words (%0d wrong)", wrong));
  endtask

  function automatic bit leak_within(logic signed [15:0] leak, logic [14:0] limit);
    return leak <= $signed({1'b0, limit}) && leak >= -$signed({1'b0, limit});
  endfunction

  // Rewrite each limit word with its own value and read the words back while
  // the tracker works. The packets must stay bit-exact, because every APB
  // access waits for an idle tracker.
  bit leak_traffic_on = 1'b0;
  bit leak_traffic_busy = 1'b0;
  int leak_traffic_accesses = 0;
  int leak_traffic_wrong = 0;

  task automatic leak_traffic(bit adapting);
    logic [31:0] written [int];
    logic [31:0] value;
    int          word;
    leak_config(written);
    if (written.size() < 128)
      return;
    leak_traffic_busy = 1'b1;
    for (int round = 0; leak_traffic_on; round++) begin
      word = 64 + (round * 7) % 64;
      apb_write(ADDR_LEAK_MEMORY + 12'(4 * word), written[word]);
      apb_read(ADDR_LEAK_MEMORY + 12'(4 * word), value);
      if (value != written[word])
        leak_traffic_wrong++;
      apb_read(ADDR_LEAK_MEMORY + 12'(4 * (word - 64)), value);
      if (adapting ? !(leak_within(value[31:16], written[word][30:16]) && leak_within(value[15:0], written[word][14:0]))
                   : value != written[word - 64])
        leak_traffic_wrong++;
      leak_traffic_accesses += 3;
    end
    leak_traffic_busy = 1'b0;
  endtask

  // Full case with bit-exact comparison of every expected packet
  task automatic run_full_case(bit measure_throughput);
    logic [31:0] value;
    longint      low;
    longint      high;
    int          invalid_low;
    int          invalid_high;
    int          events_before;
    power_up();
    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID reads its fixed value");
    events_before = events.size();
    start_case(expected_start.size(), 0);
    wait_acquired(200000.0, case_name);
    if (!measure_throughput) begin
      note("leakage memory: APB traffic while the tracker works");
      leak_traffic_on = 1'b1;
      fork
        leak_traffic(control_value()[1]);
      join_none
    end
    wait_packets(expected_start.size(), case_time_ns(), $sformatf("%s, every expected packet", case_name));
    if (!measure_throughput) begin
      leak_traffic_on = 1'b0;
      wait (!leak_traffic_busy);
      check(leak_traffic_wrong == 0 && leak_traffic_accesses > 1000,
            $sformatf("leakage memory reads right during the case (%0d accesses, %0d wrong)", leak_traffic_accesses, leak_traffic_wrong));
    end

    // Events
    check(count_events(3, events_before) == 1 && events.size() > events_before && events[events_before].packet_index == 0,
          "exactly one alignment acquired packet, first on the stream");
    check(count_events(4, events_before) == 0, "no alignment lost packet");
    check(deskew_errors == 0 && deskew_measured == 1, $sformatf("deskew latency within %0d core cycles (worst %0d)", DESKEW_CYCLES_LIMIT, worst_deskew));
    if (deskew_measured > 0)
      $display("FIGURE deskew_cycles %0d", worst_deskew);

    // Throughput over whole slots
    if (measure_throughput) begin
      if (slot_edges.size() >= 2) begin
        real mean;
        mean = real'(slot_edges[slot_edges.size() - 1] - slot_edges[0]) / (28.0 * (slot_edges.size() - 1));
        note($sformatf("throughput: %0d slots, %0.2f core cycles a branch-symbol", slot_edges.size() - 1, mean));
        $display("FIGURE symbol_cycles %0d", int'(mean));
        check(mean <= SYMBOL_CYCLES_LIMIT, $sformatf("mean branch-symbol interval %0.2f within %0d cycles", mean, SYMBOL_CYCLES_LIMIT));
      end else
        check(1'b0, $sformatf("symbol interval measured over at least one whole slot (%0d slot starts)", slot_edges.size()));
    end

    // Status and counters
    check_register(ADDR_STATUS, 32'h0000_F17F, 32'h0000_0100, "STATUS shows aligned with no sticky event");
    check_register(ADDR_DROP_COUNT, 32'h0000_FFFF, 32'd0, "DROP_COUNT is zero");
    low = driven_sample[0];
    high = low;
    for (int lane = 1; lane < 4; lane++) begin
      if (driven_sample[lane] < low)
        low = driven_sample[lane];
      if (driven_sample[lane] > high)
        high = driven_sample[lane];
    end
    invalid_low = invalid_words(low - 24);
    invalid_high = invalid_words(high);
    apb_read(ADDR_INVALID_COUNT, value);
    check(value[15:0] >= invalid_low && value[15:0] <= invalid_high,
          $sformatf("INVALID_COUNT %0d matches the case's invalid words (%0d to %0d)", value[15:0], invalid_low, invalid_high));
    apb_read(ADDR_TIMING, value);
    if (control_value() & 32'h4)
      check(timing_within(value), $sformatf("TIMING holds offsets within -8 to +8 (%08h)", value));
    else
      check(value == 32'd0, $sformatf("TIMING stays zero without timing_track (%08h)", value));
    check_leak_memory(control_value()[1]);
    check_stream_health(case_name);
  endtask

  function automatic bit timing_within(logic [31:0] value);
    for (int branch = 0; branch < 4; branch++)
      if ($signed(value[8 * branch +: 8]) > 8 || $signed(value[8 * branch +: 8]) < -8)
        return 1'b0;
    return 1'b1;
  endfunction

  // Lane reset in mid-traffic, then realignment on the next frame start
  task automatic lane_reset_case(int lane, real offset_ns);
    logic [31:0] value;
    bit          error;
    bit          ended;
    int          cycles;
    int          events_before;
    string       what;
    what = $sformatf("lane %0d reset", lane);
    events_before = events.size();
    compare_on = 1'b0;

    // Assert the reset at a chosen point of the lane period
    @(posedge lck[lane]);
    wait_ns(offset_ns);
    note($sformatf("%s: asserted %0.2f ns after a lane edge, held 8 lane periods", what, offset_ns));
    rst_lane_n[lane] = 1'b0;
    fork
      wait_ns(8.0 * lane_period_ns);
      begin
        wait_ns(4.0 * core_period_ns);
        apb_read(ADDR_STATUS, value);
        check(value[12 + lane] && !value[STATUS_ALIGNED], $sformatf("%s: STATUS shows lane_reset %0d and not aligned during the reset (%08h)", what, lane, value));
      end
    join
    rst_lane_n[lane] = 1'b1;

    // Access in the first cycle after the reset ends
    apb_access(1'b0, ADDR_ID, 32'd0, value, error, ended, cycles);
    check(ended && !error && value == ID_VALUE, $sformatf("%s: APB read in the first cycle after release returns ID", what));

    wait_event(4, events_before, 20000.0, what);
    wait_ns(40.0 * core_period_ns);
    apb_read(ADDR_STATUS, value);
    check(value[STATUS_LOST] && value[STATUS_UNDERFLOW] && !value[STATUS_ALIGNED] && value[15:12] == 4'd0 && value[3:0] == 4'd0,
          $sformatf("%s: STATUS shows lost and underflow, no lane in reset, no overflow (%08h)", what, value));
    apb_write(ADDR_STATUS, 32'h0000_007F);
    check_register(ADDR_STATUS, 32'h0000_007F, 32'd0, {what, ": STATUS sticky bits clear on write"});
  endtask

  function automatic logic [31:0] control_value();
    for (int i = config_pairs.size() - 2; i >= 0; i -= 2)
      if (config_pairs[i][11:0] == ADDR_CONTROL)
        return config_pairs[i + 1];
    return 32'd1;
  endfunction

  function automatic longint latest_driven_sample();
    longint latest;
    latest = driven_sample[0];
    for (int lane = 1; lane < 4; lane++)
      if (driven_sample[lane] > latest)
        latest = driven_sample[lane];
    return latest;
  endfunction

  // Put a frame start on every lane at one case sample not yet driven
  function automatic void force_frame_start(longint ahead);
    longint sample;
    sample = latest_driven_sample() + ahead;
    for (int lane = 0; lane < 4; lane++)
      overrides.push_back('{lane: lane, sample: sample, kind: OVERRIDE_FRAME_START});
  endfunction

  task automatic wait_stream_idle(int quiet_cycles, string what);
    longint deadline;
    deadline = core_edges + quiet_cycles + 10000;
    while (core_edges - last_word_edge < quiet_cycles && core_edges < deadline)
      @(posedge core_clk);
    require(core_edges - last_word_edge >= quiet_cycles, $sformatf("%s: stream falls idle", what));
  endtask

  // Clear CONTROL.enable while aligned, which ends the alignment without a sticky bit
  task automatic disable_case(string what);
    logic [31:0] value;
    int          events_before;
    longint      first_edge;
    longint      last_edge;
    longint      stamp_edge;
    events_before = events.size();
    first_edge = core_edges;
    apb_write(ADDR_CONTROL, 32'd0);
    last_edge = core_edges;
    wait_event(4, events_before, 3000.0 * core_period_ns, what);
    for (int i = events_before; i < events.size(); i++)
      if (events[i].packet_type == 4) begin
        stamp_edge = events[i].epoch_edge + events[i].timestamp;
        check(stamp_edge > first_edge && stamp_edge <= last_edge + WRITE_EFFECT_CYCLES,
              $sformatf("%s: loss timestamp %0d follows the CONTROL write (%0d to %0d)", what, stamp_edge, first_edge, last_edge));
        break;
      end
    apb_read(ADDR_STATUS, value);
    check(value[6:0] == 7'd0 && !value[STATUS_ALIGNED],
          $sformatf("%s: STATUS shows no sticky bit and not aligned (%08h)", what, value));
  endtask

  // Clear CONTROL.enable once the tracker has begun the case's packet of
  // this index. That packet must still leave whole and bit-exact, directly
  // followed by the loss, and the symbols not yet read out are dropped.
  task automatic disable_in_readout(int index, string what);
    int header_packet;
    int loss_packet;
    int beyond_before;
    do
      @(symbol_header_taken);
    while (int'(packet_words[0][15:0] - base_sequence) != index);
    header_packet = packets_seen;
    beyond_before = packets_beyond;
    disable_case(what);
    wait_stream_idle(QUIET_CYCLES, what);
    check(packets_compared == index + 1 && packets_mismatched == 0 && packets_beyond == beyond_before,
          $sformatf("%s: the begun packet leaves bit-exact and no later symbol follows (%0d packets, %0d differ)",
                    what, packets_compared, packets_mismatched));
    loss_packet = -1;
    foreach (events[i])
      if (events[i].packet_type == 4 && events[i].packet_index > header_packet && loss_packet < 0)
        loss_packet = events[i].packet_index;
    check(loss_packet == header_packet + 1, $sformatf("%s: the loss packet directly follows the begun packet", what));
    compare_on = 1'b0;
  endtask

  // Drop event packets on a full FIFO and count them in DROP_COUNT
  task automatic event_drop_case();
    logic [31:0] value;
    logic [31:0] drops_before;
    int          gap_before;
    int          events_before;
    int          rounds;
    rounds = FIFO_WORDS / 4 + 1;

    // End the alignment with a lone frame start and let every begun packet out
    events_before = events.size();
    compare_on = 1'b0;
    overrides.push_back('{lane: 3, sample: latest_driven_sample() + 4, kind: OVERRIDE_FRAME_START});
    wait_event(4, events_before, 40.0 * lane_period_ns, "backpressure, lone frame start");
    wait_stream_idle(3000, "backpressure, alignment lost");
    apb_read(ADDR_DROP_COUNT, drops_before);
    gap_before = sequence_gap_total;
    events_before = events.size();

    // Acquire and lose the alignment with tready low, two 2-word packets a round
    note($sformatf("backpressure: %0d acquire and loss rounds with tready low", rounds));
    ready_mode = 2;
    for (int round = 0; round < rounds; round++) begin
      force_frame_start(4);
      wait_ns(24.0 * lane_period_ns);
      overrides.push_back('{lane: 0, sample: latest_driven_sample() + 4, kind: OVERRIDE_FRAME_START});
      wait_ns(28.0 * lane_period_ns);
    end
    apb_read(ADDR_DROP_COUNT, value);
    check(value[15:0] - drops_before[15:0] == 16'd2,
          $sformatf("DROP_COUNT counts the two event packets that find the FIFO full (%0d to %0d)", drops_before[15:0], value[15:0]));

    // Drain the FIFO, then one more acquisition shows the gap
    ready_mode = 0;
    repeat (2 * FIFO_WORDS) @(posedge core_clk);
    wait_stream_idle(200, "event packets drained");
    check(count_events(3, events_before) == rounds - 1 && count_events(4, events_before) == rounds - 1,
          $sformatf("the FIFO delivers %0d acquired and %0d lost packets (got %0d and %0d)", rounds - 1, rounds - 1,
                    count_events(3, events_before), count_events(4, events_before)));
    for (int i = events_before + 1; i < events.size(); i++)
      if (events[i].packet_type == events[i - 1].packet_type) begin
        check(1'b0, "acquired and lost packets alternate");
        break;
      end
    events_before = events.size();
    force_frame_start(4);
    wait_event(3, events_before, 40.0 * lane_period_ns, "acquisition after the drops");
    check(sequence_gap_total - gap_before == 2,
          $sformatf("sequence numbers skip the two dropped event packets (gap %0d)", sequence_gap_total - gap_before));
    apb_read(ADDR_DROP_COUNT, value);
    check(value[15:0] == sequence_gap_total, $sformatf("DROP_COUNT %0d equals the gap in sequence numbers %0d", value[15:0], sequence_gap_total));
    overrides.delete();
  endtask

  // Reset lane 3 while its buffer holds a frame start that the other lanes
  // have not sent yet. With lane 3 six samples ahead, the word waits behind
  // the head, and the drain must discard it, so that the other lanes' frame
  // starts find no partner after the reset.
  task automatic stale_frame_start_case();
    longint stale_sample;
    int     events_before;

    // Align with lane 3 six samples ahead
    lane_skew = '{6, 6, 6, 0};
    start_case(4, 0);
    wait_acquired(200000.0, "lane 3 six samples ahead");

    // Put a frame start on every lane at one sample
    stale_sample = latest_driven_sample() + 8;
    force_frame_start(8);
    note($sformatf("stale frame start: frame start at sample %0d on every lane, lane 3 reset as it writes it", stale_sample));
    events_before = events.size();

    // Reset lane 3 just after the edge that writes its frame start
    do
      @(posedge lck[3]);
    while (driven_sample[3] != stale_sample - 1);
    lane_reset_case(3, 0.2 * lane_period_ns);

    // Wait past the point where a stale head would align
    wait_ns(20.0 * lane_period_ns);
    check(count_events(3, events_before) == 0, "stale frame start: no alignment on the frame start that lane 3 wrote before its reset");
    check_register(ADDR_STATUS, 32'h0000_0100, 32'd0, "stale frame start: STATUS not aligned after lane 3 returns");
    overrides.delete();
  endtask

  // Tests
  task automatic test_full_case();
    run_full_case(test_name == "workload");
  endtask

  task automatic test_lane_resets();
    power_up();
    // Reset lanes 0 and 2 while the first window fills, and lanes 1 and 3
    // after two packets, which also check the restart after the reset before
    for (int lane = 0; lane < 4; lane++) begin
      start_case(4, 0);
      wait_acquired(200000.0, $sformatf("lane %0d traffic", lane));
      if (lane % 2 == 0)
        wait_ns(300.0 * lane_period_ns);
      else
        wait_packets(2, first_packets_ns(), $sformatf("before lane %0d reset", lane));
      lane_reset_case(lane, (lane + 0.5) * lane_period_ns / 4.0 + 0.23 * lane);
    end
    stale_frame_start_case();
    start_case(4, 0);
    wait_acquired(200000.0, "after the last lane reset");
    wait_packets(4, first_packets_ns(), "realigned after the last lane reset");
    check(deskew_errors == 0, $sformatf("deskew latency within %0d core cycles on every realignment (worst %0d)", DESKEW_CYCLES_LIMIT, worst_deskew));
    check_stream_health("lane resets");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] previous;
    bit          error;
    bit          ended;
    int          cycles;
    int          events_before;
    real         assert_time;

    // Random start state, then every reset together at the minimum length
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      rst_lane_n[lane] = 1'b1;
    ready_mode = 1;
    ready_percent = 50;
    for (int i = 0; i < 40; i++) begin
      overrides.push_back('{lane: $urandom_range(3), sample: longint'($urandom_range(30)) - 10, kind: OVERRIDE_FRAME_START});
      overrides.push_back('{lane: $urandom_range(3), sample: longint'($urandom_range(30)) - 10, kind: OVERRIDE_DROP_VALID});
    end
    start_lanes();
    wait_ns(3000.0 + $urandom_range(1000));
    overrides.delete();
    go_edge = 0;
    ready_mode = 0;
    note("resets: every reset together for exactly 8 lane periods from a random state");
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      rst_lane_n[lane] = 1'b0;
    wait_ns(1.0);
    monitor_on = 1'b1;
    wait_ns(8.0 * lane_period_ns - 1.0);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      rst_lane_n[lane] = 1'b1;
    apb_access(1'b0, ADDR_ID, 32'd0, value, error, ended, cycles);
    check(ended && (error ? value == 32'd0 : value == ID_VALUE), $sformatf("APB read in the first cycle after all resets ends (pslverr %0d, data %08h)", error, value));
    repeat (8) @(posedge pclk);
    check_register(ADDR_STATUS, 32'h0000_F17F, 32'd0, "STATUS is clear after all resets");
    start_case(8, 0);
    wait_acquired(200000.0, "after all resets");
    wait_packets(4, first_packets_ns(), "after all resets");

    // APB reset alone in mid-traffic, during an access
    events_before = events.size();
    note("resets: APB reset alone during a STATUS read, traffic running");
    fork
      apb_access(1'b0, ADDR_STATUS, 32'd0, value, error, ended, cycles);
      begin
        repeat (3) @(posedge pclk);
        wait_ns(7.1);
        rst_apb_n = 1'b0;
        apb_abort = 1'b1;
      end
    join
    wait_ns(8.0 * lane_period_ns);
    rst_apb_n = 1'b1;
    apb_abort = 1'b0;
    apb_access(1'b0, ADDR_ID, 32'd0, value, error, ended, cycles);
    check(ended && !error && value == ID_VALUE, "APB read in the first cycle after the APB reset returns ID");
    check_register(ADDR_STATUS, 32'h0000_017F, 32'h0000_0100, "STATUS still aligned after the APB reset");

    // APB reset while a leakage memory write waits for the tracker. The write
    // starts 100 core cycles after a symbol header leaves, so the tracker
    // holds the memory for about 150 more and the request is withdrawn while
    // it waits. The write has reached the core, so it must complete, and the
    // next access must get its own answer.
    note("resets: APB reset alone while a leakage memory write waits for the busy tracker");
    apb_read(ADDR_LEAK_MEMORY + 12'(4 * FREE_LEAK_WORD), previous);
    @(symbol_header_taken);
    repeat (100) @(posedge core_clk);
    fork
      apb_access(1'b1, ADDR_LEAK_MEMORY + 12'(4 * FREE_LEAK_WORD), ~previous, value, error, ended, cycles);
      begin
        repeat (6) @(posedge pclk);
        wait_ns(3.1);
        rst_apb_n = 1'b0;
        apb_abort = 1'b1;
      end
    join
    wait_ns(8.0 * lane_period_ns);
    rst_apb_n = 1'b1;
    apb_abort = 1'b0;
    apb_access(1'b0, ADDR_ID, 32'd0, value, error, ended, cycles);
    check(ended && !error && value == ID_VALUE,
          $sformatf("APB read in the first cycle after the APB reset in a leakage memory write returns ID (pslverr %0d, data %08h after %0d cycles)", error, value, cycles));
    check_register(ADDR_LEAK_MEMORY + 12'(4 * FREE_LEAK_WORD), 32'hFFFF_FFFF, ~previous, "the leakage memory write cut by the APB reset completes");
    wait_packets(8, first_packets_ns(), "through the APB resets");
    check(count_events(4, events_before) == 0, "no alignment lost packet through the APB reset");

    // Core reset alone while a symbol packet leaves
    note("resets: core reset alone in mid-traffic, as a symbol packet leaves");
    apb_write(ADDR_NCO_FREQ, 32'h1234_5678);
    apb_write(ADDR_GAIN_INIT, 32'h2000_1000);
    @(symbol_header_taken);
    compare_on = 1'b0;
    @(posedge core_clk);
    wait_ns(core_period_ns * 0.37);
    assert_time = $realtime;
    rst_core_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_access(1'b0, ADDR_ID, 32'd0, value, error, ended, cycles);
    check(ended && error && value == 32'd0 && cycles == 1, $sformatf("APB read during core reset ends in its first access cycle with pslverr and zero data (cycles %0d, pslverr %0d, data %08h)", cycles, error, value));
    apb_access(1'b1, ADDR_CONTROL, 32'h0000_0007, value, error, ended, cycles);
    check(ended && error && cycles == 1, "APB write during core reset ends in its first access cycle with pslverr");
    wait_ns(assert_time + 8.0 * lane_period_ns - $realtime);
    rst_core_n = 1'b1;
    apb_access(1'b0, ADDR_ID, 32'd0, value, error, ended, cycles);
    check(ended && (error ? value == 32'd0 : value == ID_VALUE), $sformatf("APB read in the first cycle after the core reset ends (pslverr %0d, data %08h)", error, value));
    repeat (8) @(posedge pclk);
    check_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL is back to its reset value");
    check_register(ADDR_NCO_FREQ, 32'hFFFF_FFFF, 32'd0, "NCO_FREQ is back to its reset value");
    check_register(ADDR_REPETITION, 32'hFFFF_FFFF, 32'h000F_0401, "REPETITION is back to its reset value");
    check_register(ADDR_GAIN_INIT, 32'hFFFF_FFFF, 32'h4000_0000, "GAIN_INIT is back to its reset value");
    apb_read(ADDR_STATUS, value);
    check((value & 32'h0000_F170) == 32'd0 && (value[3:0] & ~lanes_that_can_fill()) == 4'd0,
          $sformatf("STATUS is clear after the core reset, apart from overflow of a lane %0d or more samples ahead (%08h)", LEAD_TO_FILL, value));
    check_register(ADDR_DROP_COUNT, 32'h0000_FFFF, 32'd0, "DROP_COUNT is clear after the core reset");
    check_register(ADDR_INVALID_COUNT, 32'h0000_FFFF, 32'd0, "INVALID_COUNT is clear after the core reset");
    check(words_in_reset == 0, "no stream word is taken during the core reset");
    start_case(4, 0);
    wait_acquired(200000.0, "after the core reset");
    wait_packets(4, first_packets_ns(), "after the core reset");

    // Every reset together in mid-traffic
    note("resets: every reset together in mid-traffic");
    compare_on = 1'b0;
    @(posedge lck[2]);
    wait_ns(11.9);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      rst_lane_n[lane] = 1'b0;
    wait_ns(8.0 * lane_period_ns);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      rst_lane_n[lane] = 1'b1;
    apb_access(1'b0, ADDR_ID, 32'd0, value, error, ended, cycles);
    check(ended && (error ? value == 32'd0 : value == ID_VALUE), "APB read in the first cycle after all resets in traffic ends");
    repeat (8) @(posedge pclk);
    check_register(ADDR_STATUS, 32'h0000_F17F, 32'd0, "STATUS is clear after all resets in traffic");
    start_case(4, 0);
    wait_acquired(200000.0, "after all resets in traffic");
    wait_packets(4, first_packets_ns(), "after all resets in traffic");
    check(deskew_errors == 0, $sformatf("deskew latency within %0d core cycles on every alignment (worst %0d)", DESKEW_CYCLES_LIMIT, worst_deskew));
    check(words_in_reset == 0, "no stream word is taken during any core reset");
    check_stream_health("resets");
  endtask

  // Wait for a loss of alignment and check the sticky bits it sets
  task automatic expect_loss(int events_before, string what);
    logic [31:0] value;
    wait_event(4, events_before, 200000.0, what);
    wait_ns(40.0 * core_period_ns);
    apb_read(ADDR_STATUS, value);
    check(value[STATUS_MISMATCH] && value[STATUS_LOST],
          $sformatf("%s: STATUS shows mismatch and lost (%08h)", what, value));
    apb_write(ADDR_STATUS, 32'h0000_0040);
    check_register(ADDR_STATUS, 32'h0000_0050, 32'h0000_0010, {what, ": writing lost alone leaves mismatch set"});
    apb_write(ADDR_STATUS, 32'h0000_007F);
    check_register(ADDR_STATUS, 32'h0000_007F, 32'd0, {what, ": STATUS sticky bits clear on write"});
    overrides.delete();
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] invalid_before;
    int          events_before;
    int          invalid_case;

    // Spurious frame start 14 words early on lane 1, dropped by the search
    pre_roll_base = 20;
    for (int lane = 0; lane < 4; lane++)
      lane_skew[lane] = 0;
    power_up();
    note("errors: spurious frame start 14 samples ahead of lane 1's real one");
    overrides.push_back('{lane: 1, sample: -14, kind: OVERRIDE_FRAME_START});
    start_case(4, 0);
    wait_acquired(200000.0, "spurious early frame start");
    wait_packets(1, first_packets_ns(), "aligned past a spurious early frame start");

    // Spurious frame start on lane 3 alone while aligned
    note("errors: frame start on lane 3 alone in mid-traffic");
    events_before = events.size();
    overrides.push_back('{lane: 3, sample: driven_sample[3] + 40, kind: OVERRIDE_FRAME_START});
    expect_loss(events_before, "spurious frame start");

    // Reference run with lane 2 sample 400 forced to a valid zero
    note("errors: lane 2 sample 400 as a valid zero");
    overrides.push_back('{lane: 2, sample: 400, kind: OVERRIDE_ZERO_SAMPLE});
    start_case(4, 1);
    wait_acquired(200000.0, "zero sample reference");
    wait_packets(4, first_packets_ns(), "zero sample reference");

    // Late frame start on lane 2 while aligned
    note("errors: frame start on lane 2 two samples after the other lanes");
    events_before = events.size();
    for (int lane = 0; lane < 4; lane++)
      overrides.push_back('{lane: lane, sample: driven_sample[lane] + 40 + ((lane == 2) ? 2 : 0), kind: OVERRIDE_FRAME_START});
    expect_loss(events_before, "late frame start");

    // The same sample with valid dropped must give the same packets
    note("errors: lane 2 sample 400 with valid dropped");
    apb_read(ADDR_INVALID_COUNT, invalid_before);
    overrides.push_back('{lane: 2, sample: 400, kind: OVERRIDE_DROP_VALID});
    start_case(4, 2);
    wait_acquired(200000.0, "dropped valid");
    events_before = events.size();
    wait_packets(4, first_packets_ns(), "dropped valid gives the packets of a zero sample");
    apb_read(ADDR_INVALID_COUNT, value);
    invalid_case = invalid_words(case_samples - 1);
    check(value[15:0] - invalid_before[15:0] >= 1 && value[15:0] - invalid_before[15:0] <= 1 + 2 * invalid_case,
          $sformatf("INVALID_COUNT steps by one for the dropped valid (%0d to %0d, case has %0d invalid words)",
                    invalid_before[15:0], value[15:0], invalid_case));
    check_register(ADDR_STATUS, 32'h0000_017F, 32'h0000_0100, "STATUS stays aligned with no event through the dropped valid");
    check(count_events(4, events_before) == 0, "no alignment lost packet for a dropped valid");

    // End the alignment again before the next search
    events_before = events.size();
    overrides.push_back('{lane: 0, sample: driven_sample[0] + 40, kind: OVERRIDE_FRAME_START});
    expect_loss(events_before, "second spurious frame start");

    // Frame start 11 samples late on lane 0 during the search
    note("errors: lane 0 frame start 11 samples behind the others during the search");
    events_before = events.size();
    lane_skew[0] = 11;
    start_case(4, 0);
    wait_ns(80.0 * lane_period_ns);
    check(count_events(3, events_before) == 0, "no alignment on a frame start beyond the skew window");
    check_register(ADDR_STATUS, 32'h0000_0100, 32'd0, "STATUS not aligned after a frame start beyond the skew window");

    // Realignment on the next good frame start
    lane_skew[0] = 0;
    start_case(4, 0);
    wait_acquired(200000.0, "realignment on the next good frame start");
    wait_packets(2, first_packets_ns(), "realigned after the failed search");

    // Clear enable while the tracker works on branch 2, then send frame starts while it is clear
    note("errors: CONTROL.enable cleared while branch 2 of symbol 0 is read out");
    disable_in_readout(2, "enable cleared in a readout");
    events_before = events.size();
    force_frame_start(4);
    wait_ns(40.0 * lane_period_ns);
    check(count_events(3, events_before) == 0, "no alignment on frame starts while enable is clear");
    check_register(ADDR_STATUS, 32'h0000_017F, 32'd0, "STATUS not aligned and no sticky bit after frame starts while enable is clear");
    overrides.delete();
    start_case(4, 0);
    wait_acquired(200000.0, "realignment after enable was cleared");
    wait_packets(4, first_packets_ns(), "every unit restarts after enable was cleared");
    check(deskew_errors == 0, $sformatf("deskew latency within %0d core cycles on every alignment (worst %0d)", DESKEW_CYCLES_LIMIT, worst_deskew));
    check_stream_health("errors");
  endtask

  localparam logic [11:0] FIELD_ADDRESS [5] = '{ADDR_CONTROL, ADDR_NCO_FREQ, ADDR_REPETITION, ADDR_PILOT_PATTERN, ADDR_GAIN_INIT};
  localparam logic [31:0] FIELD_MASK [5] = '{32'h0000_0007, 32'hFFFF_FFFF, 32'h000F_0F7F, 32'h0000_FFFF, 32'hFFFF_FFFF};
  localparam logic [31:0] PATTERNS [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
  localparam logic [11:0] READ_ONLY [5] = '{ADDR_ID, ADDR_STATUS, ADDR_TIMING, ADDR_DROP_COUNT, ADDR_INVALID_COUNT};

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] previous;
    bit          error;
    bit          ended;
    int          cycles;
    real         assert_time;
    power_up();

    // Assert every reset once more before reading reset values. RTL simulation
    // applies an asynchronous reset on its falling edge, and a synchronized
    // reset that starts low never falls, so a register on a gated clock keeps
    // its initial value through the power-up reset.
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      rst_lane_n[lane] = 1'b0;
    wait_ns(8.0 * lane_period_ns);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      rst_lane_n[lane] = 1'b1;
    repeat (4) @(posedge pclk);

    // Reset values
    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID reads its fixed value");
    check_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL reset value");
    check_register(ADDR_STATUS, 32'h0000_F17F, 32'd0, "STATUS reset value");
    check_register(ADDR_NCO_FREQ, 32'hFFFF_FFFF, 32'd0, "NCO_FREQ reset value");
    check_register(ADDR_REPETITION, 32'hFFFF_FFFF, 32'h000F_0401, "REPETITION reset value");
    check_register(ADDR_PILOT_PATTERN, 32'hFFFF_FFFF, 32'd0, "PILOT_PATTERN reset value");
    check_register(ADDR_GAIN_INIT, 32'hFFFF_FFFF, 32'h4000_0000, "GAIN_INIT reset value");
    check_register(ADDR_TIMING, 32'hFFFF_FFFF, 32'd0, "TIMING reset value");
    check_register(ADDR_DROP_COUNT, 32'h0000_FFFF, 32'd0, "DROP_COUNT reset value");
    check_register(ADDR_INVALID_COUNT, 32'h0000_FFFF, 32'd0, "INVALID_COUNT reset value");

    // Read back every field bit at both levels
    foreach (PATTERNS[p])
      foreach (FIELD_ADDRESS[f]) begin
        apb_write(FIELD_ADDRESS[f], PATTERNS[p]);
        check_register(FIELD_ADDRESS[f], FIELD_MASK[f], PATTERNS[p], $sformatf("register %03h reads back %08h", FIELD_ADDRESS[f], PATTERNS[p]));
      end

    // Writes to read-only registers are ignored
    foreach (READ_ONLY[r]) begin
      apb_access(1'b1, READ_ONLY[r], 32'hFFFF_FFFF, value, error, ended, cycles);
      check(ended && !error, $sformatf("write to read-only %03h ends without error", READ_ONLY[r]));
    end
    check_register(ADDR_STATUS, 32'h0000_F17F, 32'd0, "STATUS is unchanged by writing ones");
    check_register(ADDR_TIMING, 32'hFFFF_FFFF, 32'd0, "TIMING is unchanged by a write");
    check_register(ADDR_DROP_COUNT, 32'h0000_FFFF, 32'd0, "DROP_COUNT is unchanged by a write");
    check_register(ADDR_INVALID_COUNT, 32'h0000_FFFF, 32'd0, "INVALID_COUNT is unchanged by a write");

    // Leakage memory words at both levels
    for (int word = 0; word < 256; word += 37) begin
      apb_write(ADDR_LEAK_MEMORY + 12'(4 * word), 32'hA5A5_0000 + word);
      apb_write(ADDR_LEAK_MEMORY + 12'(4 * (255 - word)), ~(32'hA5A5_0000 + word));
    end
    for (int word = 0; word < 256; word += 37) begin
      check_register(ADDR_LEAK_MEMORY + 12'(4 * word), 32'hFFFF_FFFF, 32'hA5A5_0000 + word, $sformatf("leakage memory word %0d reads back", word));
      check_register(ADDR_LEAK_MEMORY + 12'(4 * (255 - word)), 32'hFFFF_FFFF, ~(32'hA5A5_0000 + word), $sformatf("leakage memory word %0d reads back", 255 - word));
    end

    // Decoding
    apb_access(1'b0, ADDR_UNMAPPED, 32'd0, value, error, ended, cycles);
    check(ended && error && value == 32'd0, "read of an unmapped address ends with pslverr and zero data");
    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID is unchanged by a write");
    apb_write(ADDR_PILOT_PATTERN, 32'h0000_A5C3);
    check_register(ADDR_PILOT_PATTERN, 32'h0000_FFFF, 32'h0000_A5C3, "PILOT_PATTERN reads back");

    // Core reset in each cycle of a handshake
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] written;
      written = 32'hC0DE_0000 + offset;
      note($sformatf("apb: core reset %0d pclk cycles into a write of NCO_FREQ", offset));
      fork
        apb_access(1'b1, ADDR_NCO_FREQ, written, value, error, ended, cycles);
        begin
          @(posedge pclk);
          repeat (offset) @(posedge pclk);
          wait_ns(1.0 + 1.7 * (offset % 11));
          assert_time = $realtime;
          rst_core_n = 1'b0;
        end
      join
      check(ended, $sformatf("write with a core reset at cycle %0d ends (pslverr %0d after %0d cycles)", offset, error, cycles));

      // Read and write during the reset
      repeat (4) @(posedge pclk);
      apb_access(1'b1, ADDR_NCO_FREQ, 32'hBAD0_0000 + offset, value, error, ended, cycles);
      check(ended && error && cycles == 1, $sformatf("write during core reset %0d ends at once with pslverr", offset));
      apb_access(1'b0, ADDR_NCO_FREQ, 32'd0, value, error, ended, cycles);
      check(ended && error && cycles == 1 && value == 32'd0, $sformatf("read during core reset %0d ends at once with pslverr and zero data", offset));

      wait_ns(assert_time + 8.0 * lane_period_ns - $realtime);
      rst_core_n = 1'b1;

      // Access in the first cycle after release
      apb_access(1'b0, ADDR_NCO_FREQ, 32'd0, value, error, ended, cycles);
      check(ended && value == 32'd0, $sformatf("read in the first cycle after core reset %0d ends with NCO_FREQ at zero (pslverr %0d, data %08h)", offset, error, value));
      repeat (6) @(posedge pclk);
      check_register(ADDR_NCO_FREQ, 32'hFFFF_FFFF, 32'd0, $sformatf("write cut by core reset %0d does not survive it", offset));
      apb_write(ADDR_NCO_FREQ, 32'h5A5A_0000 + offset);
      check_register(ADDR_NCO_FREQ, 32'hFFFF_FFFF, 32'h5A5A_0000 + offset, $sformatf("normal access works after core reset %0d", offset));
    end

    // APB reset in each cycle of a handshake
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] written;
      previous = 32'hA000_0000 + offset;
      written = 32'hB000_0000 + offset;
      apb_write(ADDR_NCO_FREQ, previous);
      note($sformatf("apb: APB reset %0d pclk cycles into a write of NCO_FREQ", offset));
      fork
        apb_access(1'b1, ADDR_NCO_FREQ, written, value, error, ended, cycles);
        begin
          @(posedge pclk);
          repeat (offset) @(posedge pclk);
          wait_ns(1.0 + 1.3 * (offset % 13));
          assert_time = $realtime;
          rst_apb_n = 1'b0;
          apb_abort = 1'b1;
        end
      join
      wait_ns(assert_time + 8.0 * lane_period_ns - $realtime);
      rst_apb_n = 1'b1;
      apb_abort = 1'b0;

      // Access in the first cycle after release
      apb_access(1'b0, ADDR_NCO_FREQ, 32'd0, value, error, ended, cycles);
      check(ended && !error && (value == previous || value == written),
            $sformatf("read in the first cycle after APB reset %0d gives the old or the new value (pslverr %0d, data %08h after %0d cycles)", offset, error, value, cycles));
      apb_read(ADDR_NCO_FREQ, value);
      check(value == previous || value == written, $sformatf("NCO_FREQ holds the old or the new value after APB reset %0d (%08h)", offset, value));
      apb_write(ADDR_NCO_FREQ, 32'h6B6B_0000 + offset);
      check_register(ADDR_NCO_FREQ, 32'hFFFF_FFFF, 32'h6B6B_0000 + offset, $sformatf("normal access works after APB reset %0d", offset));
    end

    // Core and APB reset together during a read
    note("apb: core and APB reset together during a read");
    fork
      apb_access(1'b0, ADDR_STATUS, 32'd0, value, error, ended, cycles);
      begin
        repeat (4) @(posedge pclk);
        wait_ns(3.3);
        rst_core_n = 1'b0;
        rst_apb_n = 1'b0;
        apb_abort = 1'b1;
      end
    join
    wait_ns(8.0 * lane_period_ns);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    apb_abort = 1'b0;
    apb_access(1'b0, ADDR_ID, 32'd0, value, error, ended, cycles);
    check(ended && (error ? value == 32'd0 : value == ID_VALUE), "read in the first cycle after core and APB reset ends");
    repeat (8) @(posedge pclk);
    check_register(ADDR_NCO_FREQ, 32'hFFFF_FFFF, 32'd0, "NCO_FREQ is cleared by the core reset");
    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "normal access works after core and APB reset");
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    int          gap_before;
    power_up();
    start_case(expected_start.size(), 0);

    // Random back-pressure that the FIFO absorbs
    ready_mode = 1;
    ready_percent = 30;
    wait_acquired(200000.0, "back-pressure");
    wait_packets(4, first_packets_ns(), "random back-pressure without drops");
    check(sequence_gap_total == 0, "no packet dropped under light back-pressure");

    // Hold tready low across several packets
    note($sformatf("backpressure: tready held low for 9000 core cycles, %0d-word FIFO", FIFO_WORDS));
    drops_allowed = 1'b1;
    gap_before = sequence_gap_total;
    ready_mode = 2;
    repeat (9000) @(posedge core_clk);
    ready_mode = 1;
    ready_percent = 70;
    wait_packets(14, case_time_ns(), "packets after the overflow");
    ready_mode = 0;
    repeat (200) @(posedge core_clk);
    check(sequence_gap_total > gap_before, $sformatf("whole packets are dropped when the FIFO overflows (%0d dropped)", sequence_gap_total));
    apb_read(ADDR_DROP_COUNT, value);
    check(value[15:0] == sequence_gap_total, $sformatf("DROP_COUNT %0d equals the gap in sequence numbers %0d", value[15:0], sequence_gap_total));
    check_register(ADDR_STATUS, 32'h0000_017F, 32'h0000_0100, "STATUS stays aligned through the overflow");
    event_drop_case();
    check_stream_health("back-pressure");
  endtask

  // Option parsing
  function automatic void parse_skews();
    string text;
    string phases;
    if ($value$plusargs("skew=%s", text) && text.len() == 4)
      for (int lane = 0; lane < 4; lane++)
        lane_skew[lane] = text.getc(lane) - "0";
    if ($value$plusargs("phase=%s", phases) && phases.len() == 8)
      for (int lane = 0; lane < 4; lane++)
        lane_phase[lane] = ((phases.getc(2 * lane) - "0") * 10 + (phases.getc(2 * lane + 1) - "0")) / 100.0;
  endfunction

  // Watchdog
  real watchdog_ns = 1000.0;

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_ns);
    $display("[%0t] watchdog: run did not finish within %0.0f ns", $time, watchdog_ns);
    $display("BENCH FAIL: watchdog expired in test %s", test_name);
    $finish;
  end

  // Main sequence
  initial begin : main
    string text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    lane_period_ns = 5.0 * core_period_ns;
    void'($urandom(seed));

    // Default skews and phases for the workload
    lane_skew = '{2, 5, 0, 4};
    lane_phase = '{0.10, 0.60, 0.35, 0.85};
    parse_skews();
    $display("[%0t] bench: test %s, case %s, seed %0d, core period %0.4f ns, lane period %0.4f ns, pclk period %0.1f ns",
             $time, test_name, case_name, seed, core_period_ns, lane_period_ns, pclk_period_ns);
    $display("[%0t] bench: lane skews %0d %0d %0d %0d samples, phases %0.2f %0.2f %0.2f %0.2f periods", $time,
             lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3], lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]);

    if (test_name != "apb")
      load_case(case_name);

    // Set the watchdog about a quarter above the run's own length
    case (test_name)
      "workload", "sweep": watchdog_ns = 1.2 * case_samples * lane_period_ns + 200000.0;
      "resets":            watchdog_ns = 900000.0;
      "lane_resets":       watchdog_ns = 1400000.0;
      "errors":            watchdog_ns = 1400000.0;
      "apb":               watchdog_ns = 100000.0;
      "backpressure":      watchdog_ns = 700000.0;
      default:             watchdog_ns = 1000.0;
    endcase
    clocks_ready = 1'b1;

    case (test_name)
      "workload":     test_full_case();
      "sweep":        test_full_case();
      "resets":       test_resets();
      "lane_resets":  test_lane_resets();
      "errors":       test_errors();
      "apb":          test_apb();
      "backpressure": test_backpressure();
      default:        check(1'b0, {"known test name ", test_name});
    endcase

    finish_run();
  end

endmodule
