// Lane deskew

module lane_deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [3:0][4:0]  lane_count,
  input  logic [3:0][33:0] lane_word,
  output logic [3:0]       lane_pop,
  input  logic [3:0]       lane_overflow,
  input  logic [3:0]       lane_in_reset,
  output logic             sample_valid,
  output logic [1:0]       sample_branch,
  output logic [15:0]      sample_i,
  output logic [15:0]      sample_q,
  output logic             sample_start,
  output logic             aligned,
  output logic             align_acquired,
  output logic             align_lost,
  output logic             mismatch,
  output logic             underflow,
  output logic             invalid_sample
);

  // Move each lane's next word into its head register
  // The head register is the first core flop behind the lane-clock
  // storage, so the crossing path is the buffer's read multiplexer alone
  // and every decision below starts from core registers. It costs one
  // cycle: the worst deskew latency is now 8 core cycles, 2 to the first
  // synchronizer stage, 1 to the second, 1 into the head, 1 to issue
  // lane 0 and 3 more for lanes 1 to 3.
  logic [3:0]       head_full;
  logic [3:0][33:0] head_word;
  logic [3:0]       head_take;
  logic [3:0]       head_load;

  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    logic head_clk;

    assign head_load[lane] = !lane_in_reset[lane] && (lane_count[lane] != 5'd0) &&
                             (!head_full[lane] || head_take[lane]);

    clock_gate u_head_gate (
      .clk      (clk),
      .enable   (head_load[lane]),
      .scan_en  (scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_word[lane] <= lane_word[lane];
    end
  end

  // Drop the head of a lane in reset, since the buffer drains behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= '0;
    end else begin
      head_full <= ~lane_in_reset & (head_load | (head_full & ~head_take));
    end
  end

  assign lane_pop = head_load;

  // Classify each lane head
  // A searching lane drops its frame-start word once it holds more than
  // 8 words, since some other lane then has no frame start at its head.
  logic [3:0]      holds_word;
  logic [3:0]      holds_any;
  logic [3:0]      head_start;
  logic [3:0][5:0] held;
  logic [3:0]      holds_many;
  logic [3:0]      search_drop;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign holds_word[lane]  = !lane_in_reset[lane] && head_full[lane];
    assign head_start[lane]  = holds_word[lane] && head_word[lane][33];
    assign held[lane]        = {1'b0, lane_count[lane]} + {5'd0, head_full[lane]};
    assign holds_any[lane]   = !lane_in_reset[lane] && (held[lane] != 6'd0);
    assign holds_many[lane]  = !lane_in_reset[lane] && (held[lane] > 6'd8);
    assign search_drop[lane] = holds_word[lane] && (!head_word[lane][33] || holds_many[lane]);
  end

  // Decide search, group issue and loss
  // Clearing enable while aligned is a loss too, so that every unit
  // downstream flushes. The underflow test waits for the end of a group,
  // because the last lanes of a group still hold its word, and with six
  // samples of skew and a late pointer on lane 0 the earliest lane can then
  // hold 9.
  logic [1:0] group_lane;
  logic       start_group;
  logic       searching;
  logic       running;
  logic       acquire;
  logic       group_opens;
  logic       split_group;
  logic       lane_lost;
  logic       lose;
  logic       issue;

  assign searching   = enable && !aligned;
  assign running     = enable && aligned;
  assign acquire     = searching && (&head_start);
  assign group_opens = running && (group_lane == 2'd0) && (&holds_word);
  assign split_group = group_opens && (|head_start) && !(&head_start);
  assign lane_lost   = running && ((|lane_in_reset) || ((group_lane == 2'd0) && (|holds_many) && !(&holds_any)));
  assign lose        = split_group || lane_lost || (running && (|lane_overflow)) || (aligned && !enable);
  assign issue       = acquire || (running && !lose && ((group_lane != 2'd0) || group_opens));

  // Take the issued head, or drop heads while searching or disabled
  always_comb begin
    head_take = '0;
    if (issue) begin
      head_take[group_lane] = 1'b1;
    end else if (!enable) begin
      head_take = holds_word;
    end else if (searching) begin
      head_take = search_drop;
    end
  end

  // Track alignment and the lane within a group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      group_lane  <= '0;
      start_group <= 1'b0;
    end else begin
      aligned     <= enable && (aligned ? !lose : acquire);
      group_lane  <= issue ? group_lane + 2'd1 : 2'd0;
      start_group <= acquire || (start_group && issue && (group_lane != 2'd3));
    end
  end

  // Register flags and event pulses
  logic [33:0] issue_word;
  logic        issue_valid;
  logic [31:0] issue_iq;

  always_comb begin
    case (group_lane)
      2'd0:    issue_word = head_word[0];
      2'd1:    issue_word = head_word[1];
      2'd2:    issue_word = head_word[2];
      default: issue_word = head_word[3];
    endcase
  end

  assign issue_valid = issue_word[32];
  assign issue_iq    = issue_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid   <= 1'b0;
      sample_start   <= 1'b0;
      align_acquired <= 1'b0;
      align_lost     <= 1'b0;
      mismatch       <= 1'b0;
      underflow      <= 1'b0;
      invalid_sample <= 1'b0;
    end else begin
      sample_valid   <= issue;
      sample_start   <= issue && (acquire || start_group);
      align_acquired <= issue && start_group && (group_lane == 2'd3);
      align_lost     <= lose;
      mismatch       <= split_group;
      underflow      <= lane_lost;
      invalid_sample <= issue && !issue_valid;
    end
  end

  // Load the sample, zero when the word is not valid
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_branch <= '0;
      sample_i      <= '0;
      sample_q      <= '0;
    end else begin
      sample_branch <= group_lane;
      sample_i      <= issue_valid ? issue_iq[31:16] : 16'd0;
      sample_q      <= issue_valid ? issue_iq[15:0] : 16'd0;
    end
  end

  // Check that an issued lane holds a word
  assert property (@(posedge clk) !issue || holds_word[group_lane]);

endmodule
