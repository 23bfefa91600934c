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

  // Count samples per branch
  logic [3:0][2:0] sample_count;
  logic [3:0]      first_pending;
  logic [2:0]      count_now;
  logic            decimate_now;

  assign count_now = in_start ? 3'd0 : sample_count[in_branch];
  assign decimate_now = in_valid && count_now == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      first_pending <= '0;
    end else if (in_valid) begin
      sample_count[in_branch] <= count_now + 3'd1;
      if (in_start) begin
        first_pending[in_branch] <= 1'b1;
      end else if (decimate_now) begin
        first_pending[in_branch] <= 1'b0;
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
      read_valid <= in_valid;
      read_branch <= in_branch;
      read_decimate <= decimate_now;
      read_first <= first_pending[in_branch];
    end
  end

  always_ff @(posedge clk) begin
    read_i <= in_start ? '0 : state_i[in_branch];
    read_q <= in_start ? '0 : state_q[in_branch];
    read_input_i <= in_i;
    read_input_q <= in_q;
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
  for (genvar comb = 1; comb <= 3; comb++) begin : g_comb
    logic [3:0][WIDTH-1:0] delay_i;
    logic [3:0][WIDTH-1:0] delay_q;
    logic [WIDTH-1:0]      previous_i;
    logic [WIDTH-1:0]      previous_q;

    assign previous_i = comb_first[comb - 1] ? '0 : delay_i[comb_branch[comb - 1]];
    assign previous_q = comb_first[comb - 1] ? '0 : delay_q[comb_branch[comb - 1]];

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
