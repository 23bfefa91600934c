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

  // Classify each lane head
  // A searching lane drops its frame-start word once it holds more than
  // 8 words, since some other lane then has no frame start at its head.
  logic [3:0] holds_word;
  logic [3:0] head_start;
  logic [3:0] holds_many;
  logic [3:0] search_drop;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign holds_word[lane]  = !lane_in_reset[lane] && (lane_count[lane] != 5'd0);
    assign head_start[lane]  = holds_word[lane] && lane_word[lane][33];
    assign holds_many[lane]  = !lane_in_reset[lane] && (lane_count[lane] > 5'd8);
    assign search_drop[lane] = holds_word[lane] && (!lane_word[lane][33] || holds_many[lane]);
  end

  // Decide search, group issue and loss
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
  assign lane_lost   = running && ((|lane_in_reset) || ((|holds_many) && !(&holds_word)));
  assign lose        = split_group || lane_lost || (running && (|lane_overflow));
  assign issue       = acquire || (running && !lose && ((group_lane != 2'd0) || group_opens));

  // Pop the issued lane, or drop words while searching or disabled
  always_comb begin
    lane_pop = '0;
    if (issue) begin
      lane_pop[group_lane] = 1'b1;
    end else if (!enable) begin
      lane_pop = holds_word;
    end else if (searching) begin
      lane_pop = search_drop;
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
      2'd0:    issue_word = lane_word[0];
      2'd1:    issue_word = lane_word[1];
      2'd2:    issue_word = lane_word[2];
      default: issue_word = lane_word[3];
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
