// CIC decimator by eight

module cic_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_branch,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  input  logic        in_start,
  output logic        out_valid,
  output logic [1:0]  out_branch,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_start
);

  // The registers are one bit narrower than 27. Bit 26 never reaches a
  // lower bit and the output takes bits 25:10, so it is left out.
  localparam int WIDTH = 26;

  typedef struct packed {
    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;
    logic [WIDTH-1:0] stage3;
  } integrators_t;

  // Register the input with its branch decoded. The state read below
  // selects 156 bits by branch, so the I and Q halves get their own select,
  // the Q one stored inverted so that synthesis keeps the two apart.
  logic        take_valid;
  logic [1:0]  take_branch;
  logic        take_start;
  logic [3:0]  take_select_i;
  logic [3:0]  take_select_q_n;
  logic [17:0] take_i;
  logic [17:0] take_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_branch <= 2'd0;
      take_start <= 1'b0;
      take_select_i <= 4'd0;
      take_select_q_n <= 4'hf;
    end else begin
      take_valid <= in_valid;
      take_branch <= in_branch;
      take_start <= in_start;
      take_select_i <= 4'd1 << in_branch;
      take_select_q_n <= ~(4'd1 << in_branch);
    end
  end

  always_ff @(posedge clk) begin
    take_i <= in_i;
    take_q <= in_q;
  end

  // Count samples per branch
  logic [3:0][2:0] sample_count;
  logic [3:0]      first_pending;
  logic [2:0]      count_now;
  logic            decimate_now;

  assign count_now = take_start ? 3'd0 : sample_count[take_branch];
  assign decimate_now = take_valid && count_now == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      first_pending <= '0;
    end else if (take_valid) begin
      sample_count[take_branch] <= count_now + 3'd1;
      if (take_start) begin
        first_pending[take_branch] <= 1'b1;
      end else if (decimate_now) begin
        first_pending[take_branch] <= 1'b0;
      end
    end
  end

  // Read the branch state, cleared on a start sample
  integrators_t [3:0] state_i;
  integrators_t [3:0] state_q;
  integrators_t       read_i;
  integrators_t       read_q;
  logic [17:0]        read_input_i;
  logic [17:0]        read_input_q;
  logic               read_valid;
  logic [1:0]         read_branch;
  logic               read_decimate;
  logic               read_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_branch <= 2'd0;
      read_decimate <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_valid <= take_valid;
      read_branch <= take_branch;
      read_decimate <= decimate_now;
      read_first <= first_pending[take_branch];
    end
  end

  integrators_t selected_i;
  integrators_t selected_q;

  always_comb begin
    selected_i = '0;
    selected_q = '0;
    for (int branch = 0; branch < 4; branch++) begin
      if (take_select_i[branch]) begin
        selected_i = selected_i | state_i[branch];
      end
      if (!take_select_q_n[branch]) begin
        selected_q = selected_q | state_q[branch];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_i <= take_start ? '0 : selected_i;
    read_q <= take_start ? '0 : selected_q;
    read_input_i <= take_i;
    read_input_q <= take_q;
  end

  // Integrate; every right-hand side is the value before the update
  integrators_t next_i;
  integrators_t next_q;

  assign next_i.stage1 = read_i.stage1 + WIDTH'(signed'(read_input_i));
  assign next_i.stage2 = read_i.stage2 + read_i.stage1;
  assign next_i.stage3 = read_i.stage3 + read_i.stage2;
  assign next_q.stage1 = read_q.stage1 + WIDTH'(signed'(read_input_q));
  assign next_q.stage2 = read_q.stage2 + read_q.stage1;
  assign next_q.stage3 = read_q.stage3 + read_q.stage2;

  // Write the branch state back
  for (genvar branch = 0; branch < 4; branch++) begin : g_state
    logic state_clk;

    clock_gate u_state_gate (
      .clk      (clk),
      .enable   (read_valid && read_branch == 2'(branch)),
      .scan_en  (scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      state_i[branch] <= next_i;
      state_q[branch] <= next_q;
    end
  end

  // Take the eighth sample into the combs
  logic [3:0]            comb_clk;
  logic [3:0]            comb_valid;
  logic [3:0][1:0]       comb_branch;
  logic [3:0]            comb_first;
  logic [3:0][WIDTH-1:0] comb_i;
  logic [3:0][WIDTH-1:0] comb_q;

  clock_gate u_decimate_gate (
    .clk      (clk),
    .enable   (read_decimate),
    .scan_en  (scan_en),
    .gated_clk(comb_clk[0])
  );

  always_ff @(posedge comb_clk[0]) begin
    comb_i[0] <= next_i.stage3;
    comb_q[0] <= next_q.stage3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid[0] <= 1'b0;
      comb_branch[0] <= 2'd0;
      comb_first[0] <= 1'b0;
    end else begin
      comb_valid[0] <= read_decimate;
      comb_branch[0] <= read_branch;
      comb_first[0] <= read_first;
    end
  end

  // Run three combs, one a stage. The first output after a start takes
  // zero delays, which clears them without a write that could meet the
  // last comb update of the previous decimation.
  //
  // Each comb's delay is picked one cycle ahead, while its operand is
  // still in the stage before, so the branch select does not stand in
  // front of the subtraction. A branch decimates at most once in eight
  // of its samples, so the delay read early is never one being written.
  logic [2:0]       ahead_valid;
  logic [2:0][1:0]  ahead_branch;
  logic [2:0]       ahead_first;

  assign ahead_valid[0] = read_decimate;
  assign ahead_branch[0] = read_branch;
  assign ahead_first[0] = read_first;

  for (genvar comb = 1; comb <= 3; comb++) begin : g_comb
    logic [3:0][WIDTH-1:0] delay_i;
    logic [3:0][WIDTH-1:0] delay_q;
    logic [WIDTH-1:0]      previous_i;
    logic [WIDTH-1:0]      previous_q;
    logic                  previous_clk;

    if (comb > 1) begin : g_ahead
      assign ahead_valid[comb - 1] = comb_valid[comb - 2];
      assign ahead_branch[comb - 1] = comb_branch[comb - 2];
      assign ahead_first[comb - 1] = comb_first[comb - 2];
    end

    // Pick the delay of the branch about to enter the stage before
    clock_gate u_previous_gate (
      .clk      (clk),
      .enable   (ahead_valid[comb - 1]),
      .scan_en  (scan_en),
      .gated_clk(previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous_i <= ahead_first[comb - 1] ? '0 : delay_i[ahead_branch[comb - 1]];
      previous_q <= ahead_first[comb - 1] ? '0 : delay_q[ahead_branch[comb - 1]];
    end

    // Keep one delay per branch
    for (genvar branch = 0; branch < 4; branch++) begin : g_delay
      logic delay_clk;

      clock_gate u_delay_gate (
        .clk      (clk),
        .enable   (comb_valid[comb - 1] && comb_branch[comb - 1] == 2'(branch)),
        .scan_en  (scan_en),
        .gated_clk(delay_clk)
      );

      always_ff @(posedge delay_clk) begin
        delay_i[branch] <= comb_i[comb - 1];
        delay_q[branch] <= comb_q[comb - 1];
      end
    end

    clock_gate u_comb_gate (
      .clk      (clk),
      .enable   (comb_valid[comb - 1]),
      .scan_en  (scan_en),
      .gated_clk(comb_clk[comb])
    );

    always_ff @(posedge comb_clk[comb]) begin
      comb_i[comb] <= comb_i[comb - 1] - previous_i;
      comb_q[comb] <= comb_q[comb - 1] - previous_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        comb_valid[comb] <= 1'b0;
        comb_branch[comb] <= 2'd0;
        comb_first[comb] <= 1'b0;
      end else begin
        comb_valid[comb] <= comb_valid[comb - 1];
        comb_branch[comb] <= comb_branch[comb - 1];
        comb_first[comb] <= comb_first[comb - 1];
      end
    end
  end

  assign out_valid = comb_valid[3];
  assign out_branch = comb_branch[3];
  assign out_start = comb_first[3];
  assign out_i = comb_i[3][25:10];
  assign out_q = comb_q[3][25:10];

endmodule
