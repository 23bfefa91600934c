// Channel filter

module channel_filter
  import evm_tables_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [1:0]       in_branch,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic             in_start,
  output logic             out_valid,
  output logic [1:0]       out_branch,
  output logic [15:0]      out_i,
  output logic [15:0]      out_q,
  output logic             out_start,
  output logic [1:0]       line_cs0,
  output logic [1:0]       line_we0,
  output logic [1:0][7:0]  line_addr0,
  output logic [1:0][31:0] line_din0,
  input  logic [1:0][31:0] line_dout0,
  output logic [1:0]       line_cs1,
  output logic [1:0][7:0]  line_addr1,
  input  logic [1:0][31:0] line_dout1
);

  // Each read cycle takes two symmetric pairs, one on port 0 of both
  // macros (near pair) and one on port 1 (far pair). The tap count comes
  // with the tap table, so the two always agree.
  localparam int TAPS = FILTER_TAPS;
  localparam int PAIRS = TAPS / 2;
  localparam int STEPS = (PAIRS + 1) / 2;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int AGE_BITS = $clog2(TAPS);
  localparam int POSITION_BITS = 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // Size the multipliers and the accumulator from the taps
  function automatic int coefficient_bits();
    int width;
    width = 2;
    for (int n = 0; n < PAIRS; n++) begin
      while (filter_coef(n) < -(1 << (width - 1)) || filter_coef(n) > (1 << (width - 1)) - 1) begin
        width++;
      end
    end
    return width;
  endfunction

  function automatic int accumulator_bits(int product_bits);
    longint bound;
    int width;
    bound = 0;
    for (int n = 0; n < PAIRS; n++) begin
      bound += 65536 * ((filter_coef(n) < 0) ? -longint'(filter_coef(n)) : longint'(filter_coef(n)));
    end
    width = product_bits;
    while ((longint'(1) << (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  localparam int COEF_BITS = coefficient_bits();
  localparam int DIGITS = (COEF_BITS + 1) / 2;
  localparam int SUM_BITS = 17;
  localparam int ACC_BITS = accumulator_bits(SUM_BITS + COEF_BITS);
  localparam int ROWS = DIGITS + 1;

  typedef struct packed {
    logic [1:0]          branch;
    logic                start;
    logic [POSITION_BITS-1:0] position;
    logic [AGE_BITS-1:0] history;
  } job_t;

  typedef struct packed {
    logic                 valid;
    logic [STEP_BITS-1:0] step;
    logic                 first;
    logic                 last;
    logic [3:0]           keep;
    logic [1:0]           branch;
    logic                 start;
  } control_t;

  // Track each branch's line position and its samples since start
  logic [3:0][POSITION_BITS-1:0] write_position;
  logic [3:0][AGE_BITS-1:0]      branch_history;
  job_t                          arriving;

  always_comb begin
    arriving.branch = in_branch;
    arriving.start = in_start;
    arriving.position = write_position[in_branch];
    if (in_start) begin
      arriving.history = '0;
    end else if (branch_history[in_branch] == AGE_BITS'(TAPS - 1)) begin
      arriving.history = branch_history[in_branch];
    end else begin
      arriving.history = branch_history[in_branch] + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
      branch_history <= '0;
    end else if (in_valid) begin
      write_position[in_branch] <= write_position[in_branch] + 1'b1;
      branch_history[in_branch] <= arriving.history;
    end
  end

  // Queue the arriving samples as jobs
  job_t                  queue [QUEUE_DEPTH];
  logic [QUEUE_BITS:0]   queue_write;
  logic [QUEUE_BITS:0]   queue_read;
  logic                  queue_empty;
  logic                  queue_full;
  logic                  job_begin;

  assign queue_empty = queue_write == queue_read;
  assign queue_full = queue_write == {~queue_read[QUEUE_BITS], queue_read[QUEUE_BITS-1:0]};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;
    job_t held;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (in_valid && queue_write[QUEUE_BITS-1:0] == QUEUE_BITS'(entry)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= arriving;
    end

    assign queue[entry] = held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (in_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (job_begin) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  queue_never_overflows : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && queue_full));

  // Step through the job. A write of an arriving sample takes port 0 of
  // both macros, so the reads of that cycle wait; this also keeps the
  // ports from reading an address that is being written.
  logic [1:0]               job_branch;
  logic                     job_start;
  logic [AGE_BITS-1:0]      job_history;
  logic                     job_active;
  logic [STEP_BITS-1:0]     job_step;
  logic                     job_last;
  logic                     issue;
  logic [POSITION_BITS-1:0] near_newer;
  logic [POSITION_BITS-1:0] near_older;
  logic [POSITION_BITS-1:0] far_newer;
  logic [POSITION_BITS-1:0] far_older;
  job_t                     head;

  assign head = queue[queue_read[QUEUE_BITS-1:0]];
  assign issue = job_active && !in_valid;
  assign job_last = job_step == STEP_BITS'(STEPS - 1);
  assign job_begin = !queue_empty && (!job_active || (issue && job_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_step <= '0;
      job_branch <= 2'd0;
      job_start <= 1'b0;
      job_history <= '0;
    end else if (job_begin) begin
      job_active <= 1'b1;
      job_step <= '0;
      job_branch <= head.branch;
      job_start <= head.start;
      job_history <= head.history;
    end else if (issue) begin
      job_active <= !job_last;
      job_step <= job_step + 1'b1;
    end
  end

  // Walk the four read addresses, newest and oldest toward the middle
  always_ff @(posedge clk) begin
    if (job_begin) begin
      near_newer <= head.position;
      far_newer <= head.position - 1'b1;
      near_older <= head.position - POSITION_BITS'(TAPS - 1);
      far_older <= head.position - POSITION_BITS'(TAPS - 2);
    end else if (issue) begin
      near_newer <= near_newer - POSITION_BITS'(2);
      far_newer <= far_newer - POSITION_BITS'(2);
      near_older <= near_older + POSITION_BITS'(2);
      far_older <= far_older + POSITION_BITS'(2);
    end
  end

  // Drive the macro ports; every arriving sample is written to both
  logic [7:0] write_address;

  assign write_address = {in_branch, write_position[in_branch]};

  assign line_cs0 = {2{in_valid || issue}};
  assign line_we0 = {2{in_valid}};
  assign line_addr0[0] = in_valid ? write_address : {job_branch, near_newer};
  assign line_addr0[1] = in_valid ? write_address : {job_branch, near_older};
  assign line_din0[0] = {in_i, in_q};
  assign line_din0[1] = {in_i, in_q};
  assign line_cs1 = {2{issue}};
  assign line_addr1[0] = {job_branch, far_newer};
  assign line_addr1[1] = {job_branch, far_older};

  // Keep only samples from the branch's start on, and no far pair past
  // the last tap when the pair count is odd
  control_t issued;
  logic [AGE_BITS:0] newer_age;
  logic [AGE_BITS:0] older_age;
  logic              far_pair_used;

  assign newer_age = (AGE_BITS + 1)'(job_step) << 1;
  assign older_age = (AGE_BITS + 1)'(TAPS - 1) - newer_age;
  assign far_pair_used = newer_age + 1'b1 < (AGE_BITS + 1)'(PAIRS);

  assign issued.valid = issue;
  assign issued.step = job_step;
  assign issued.first = job_step == '0;
  assign issued.last = job_last;
  assign issued.keep[0] = newer_age <= (AGE_BITS + 1)'(job_history);
  assign issued.keep[1] = older_age <= (AGE_BITS + 1)'(job_history);
  assign issued.keep[2] = far_pair_used && newer_age + 1'b1 <= (AGE_BITS + 1)'(job_history);
  assign issued.keep[3] = far_pair_used && older_age - 1'b1 <= (AGE_BITS + 1)'(job_history);
  assign issued.branch = job_branch;
  assign issued.start = job_start;

  // Delay the control with the data. Stage 1 is the macro's address
  // register, stage 2 the read data registers, stage 6 the far total and
  // stage 7 the resolved sum.
  control_t control [1:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 7; stage++) begin
        control[stage] <= '0;
      end
    end else begin
      control[1] <= issued;
      for (int stage = 2; stage <= 7; stage++) begin
        control[stage] <= control[stage - 1];
      end
    end
  end

  // Copy out the stages whose fields are read below, because Icarus
  // cannot select a field of an unpacked array element
  control_t resolve_control;
  control_t result_control;

  assign resolve_control = control[6];
  assign result_control  = control[7];

  // Capture the read data straight from the macros. Port 1 data is
  // captured north of the macros and registered once more on this side.
  logic [1:0][31:0] near_data;
  logic [1:0][31:0] far_capture;
  logic [1:0][31:0] far_data;

  always_ff @(posedge clk) begin
    near_data <= line_dout0;
    far_capture <= line_dout1;
  end

  always_ff @(posedge clk) begin
    far_data <= far_capture;
  end

  // Recode the taps of each step as radix-4 Booth digits
  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } digit_t;

  typedef digit_t [DIGITS-1:0] digits_t;

  function automatic digits_t recode(input int tap);
    logic [2*DIGITS:0] bits;
    digits_t           digits;
    bits = {(2 * DIGITS)'(tap), 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_t value;
      value.negative = bits[2 * digit + 2];
      value.one = bits[2 * digit + 1] ^ bits[2 * digit];
      value.two = (bits[2 * digit +: 3] == 3'b100) || (bits[2 * digit +: 3] == 3'b011);
      digits[digit] = value;
    end
    return digits;
  endfunction

  digits_t near_digits [STEPS];
  digits_t far_digits [STEPS];

  for (genvar step = 0; step < STEPS; step++) begin : g_tap
    assign near_digits[step] = recode(filter_coef(2 * step));
    if (2 * step + 1 < PAIRS) begin : g_far
      assign far_digits[step] = recode(filter_coef(2 * step + 1));
    end else begin : g_none
      assign far_digits[step] = recode(0);
    end
  end

  // Form digit x sum at weight 4^position. A negative digit inverts the
  // row, and its +1 goes into the correction row.
  function automatic logic [ACC_BITS-1:0] partial_row(input logic signed [SUM_BITS-1:0] sum,
                                                     input digit_t digit,
                                                     input int position);
    logic signed [SUM_BITS:0] magnitude;
    logic [ACC_BITS-1:0]      row;
    if (digit.one) begin
      magnitude = (SUM_BITS + 1)'(sum);
    end else if (digit.two) begin
      magnitude = (SUM_BITS + 1)'(sum) <<< 1;
    end else begin
      magnitude = '0;
    end
    row = ACC_BITS'(magnitude);
    if (digit.negative) begin
      row = ~row;
    end
    return row << (2 * position);
  endfunction

  // Add three words into a sum word and a carry word
  function automatic logic [1:0][ACC_BITS-1:0] carry_save(input logic [ACC_BITS-1:0] first,
                                                        input logic [ACC_BITS-1:0] second,
                                                        input logic [ACC_BITS-1:0] third);
    logic [1:0][ACC_BITS-1:0] pair;
    pair[0] = first ^ second ^ third;
    pair[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return pair;
  endfunction

  // Reduce the partial products to a sum word and a carry word
  function automatic logic [1:0][ACC_BITS-1:0] compress(input logic [ROWS-1:0][ACC_BITS-1:0] rows);
    logic [ROWS-1:0][ACC_BITS-1:0] work;
    logic [ROWS-1:0][ACC_BITS-1:0] reduced;
    int count;
    int next;
    work = rows;
    count = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > 2) begin
        next = 0;
        reduced = '0;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (3 * group + 2 < count) begin
            {reduced[next + 1], reduced[next]} = carry_save(work[3 * group], work[3 * group + 1], work[3 * group + 2]);
            next = next + 2;
          end
        end
        for (int row = 0; row < ROWS; row++) begin
          if (row >= 3 * (count / 3) && row < count) begin
            reduced[next] = work[row];
            next = next + 1;
          end
        end
        work = reduced;
        count = next;
      end
    end
    return {work[1], work[0]};
  endfunction

  // Pre-add, multiply into carry-save form, accumulate in carry-save form.
  // Every sum wraps at ACC_BITS, which holds the finished total.
  logic [1:0][ACC_BITS-1:0] near_total_i;
  logic [1:0][ACC_BITS-1:0] near_total_q;

  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int SUM_STAGE = 3 + side;
    localparam int PRODUCT_STAGE = 4 + side;

    logic [1:0][31:0]              data;
    logic                          keep_newer;
    logic                          keep_older;
    logic signed [15:0]            newer_i;
    logic signed [15:0]            newer_q;
    logic signed [15:0]            older_i;
    logic signed [15:0]            older_q;
    logic signed [SUM_BITS-1:0]    sum_i;
    logic signed [SUM_BITS-1:0]    sum_q;
    digits_t                       digits;
    logic [ROWS-1:0][ACC_BITS-1:0] rows_i;
    logic [ROWS-1:0][ACC_BITS-1:0] rows_q;
    logic [1:0][ACC_BITS-1:0]      product_i;
    logic [1:0][ACC_BITS-1:0]      product_q;
    logic [1:0][ACC_BITS-1:0]      total_i;
    logic [1:0][ACC_BITS-1:0]      total_q;
    logic                          total_clk;
    control_t                      sum_control;
    control_t                      product_control;

    assign sum_control     = control[SUM_STAGE - 1];
    assign product_control = control[PRODUCT_STAGE];

    if (side == 0) begin : g_near
      assign data = near_data;
      assign keep_newer = sum_control.keep[0];
      assign keep_older = sum_control.keep[1];
    end else begin : g_far
      assign data = far_data;
      assign keep_newer = sum_control.keep[2];
      assign keep_older = sum_control.keep[3];
    end

    // Drop samples from before the start
    assign newer_i = keep_newer ? data[0][31:16] : '0;
    assign newer_q = keep_newer ? data[0][15:0] : '0;
    assign older_i = keep_older ? data[1][31:16] : '0;
    assign older_q = keep_older ? data[1][15:0] : '0;

    always_ff @(posedge clk) begin
      sum_i <= SUM_BITS'(newer_i) + SUM_BITS'(older_i);
      sum_q <= SUM_BITS'(newer_q) + SUM_BITS'(older_q);
      if (side == 0) begin
        digits <= near_digits[sum_control.step];
      end else begin
        digits <= far_digits[sum_control.step];
      end
    end

    // Select the partial products and reduce them without a carry chain
    always_comb begin
      rows_i = '0;
      rows_q = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows_i[digit] = partial_row(sum_i, digits[digit], digit);
        rows_q[digit] = partial_row(sum_q, digits[digit], digit);
        rows_i[ROWS - 1][2 * digit] = digits[digit].negative;
        rows_q[ROWS - 1][2 * digit] = digits[digit].negative;
      end
    end

    always_ff @(posedge clk) begin
      product_i <= compress(rows_i);
      product_q <= compress(rows_q);
    end

    // Accumulate, starting afresh on the first step. The far side also
    // takes the finished near total on its last step.
    logic [1:0][ACC_BITS-1:0] own_i;
    logic [1:0][ACC_BITS-1:0] own_q;
    logic [1:0][ACC_BITS-1:0] partial_i;
    logic [1:0][ACC_BITS-1:0] partial_q;

    assign own_i = product_control.first ? '0 : total_i;
    assign own_q = product_control.first ? '0 : total_q;
    assign partial_i = carry_save(own_i[0], own_i[1], product_i[0]);
    assign partial_q = carry_save(own_q[0], own_q[1], product_q[0]);

    clock_gate u_total_gate (
      .clk      (clk),
      .enable   (product_control.valid),
      .scan_en  (scan_en),
      .gated_clk(total_clk)
    );

    if (side == 0) begin : g_near_total
      always_ff @(posedge total_clk) begin
        total_i <= carry_save(partial_i[0], partial_i[1], product_i[1]);
        total_q <= carry_save(partial_q[0], partial_q[1], product_q[1]);
      end

      assign near_total_i = total_i;
      assign near_total_q = total_q;
    end else begin : g_far_total
      logic [1:0][ACC_BITS-1:0] near_part_i;
      logic [1:0][ACC_BITS-1:0] near_part_q;
      logic [1:0][ACC_BITS-1:0] merged_i;
      logic [1:0][ACC_BITS-1:0] merged_q;
      logic [1:0][ACC_BITS-1:0] joined_i;
      logic [1:0][ACC_BITS-1:0] joined_q;

      assign near_part_i = product_control.last ? near_total_i : '0;
      assign near_part_q = product_control.last ? near_total_q : '0;
      assign merged_i = carry_save(product_i[1], near_part_i[0], near_part_i[1]);
      assign merged_q = carry_save(product_q[1], near_part_q[0], near_part_q[1]);
      assign joined_i = carry_save(partial_i[0], partial_i[1], merged_i[0]);
      assign joined_q = carry_save(partial_q[0], partial_q[1], merged_q[0]);

      always_ff @(posedge total_clk) begin
        total_i <= carry_save(joined_i[0], joined_i[1], merged_i[1]);
        total_q <= carry_save(joined_q[0], joined_q[1], merged_q[1]);
      end
    end
  end

  // Resolve the finished far total
  logic                       resolve_ready;
  logic                       resolve_clk;
  logic signed [ACC_BITS-1:0] final_i;
  logic signed [ACC_BITS-1:0] final_q;

  assign resolve_ready = resolve_control.valid && resolve_control.last;

  clock_gate u_resolve_gate (
    .clk      (clk),
    .enable   (resolve_ready),
    .scan_en  (scan_en),
    .gated_clk(resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    final_i <= g_side[1].total_i[0] + g_side[1].total_i[1];
    final_q <= g_side[1].total_q[0] + g_side[1].total_q[1];
  end

  // Scale and saturate the finished sum
  function automatic logic [15:0] saturate(logic signed [ACC_BITS-1:0] total);
    logic signed [ACC_BITS-16:0] scaled;
    scaled = total[ACC_BITS-1:15];
    if (scaled > 32767) begin
      return 16'h7fff;
    end else if (scaled < -32768) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  logic result_clk;
  logic result_ready;

  assign result_ready = result_control.valid && result_control.last;

  clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_ready),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_i <= saturate(final_i);
    out_q <= saturate(final_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_branch <= 2'd0;
      out_start <= 1'b0;
    end else begin
      out_valid <= result_ready;
      if (result_ready) begin
        out_branch <= result_control.branch;
        out_start <= result_control.start;
      end
    end
  end

endmodule
