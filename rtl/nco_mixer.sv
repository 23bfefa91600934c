// NCO and CORDIC mixer

module nco_mixer
  import evm_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] freq_word,
  input  logic        in_valid,
  input  logic [1:0]  in_branch,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_start,
  output logic        out_valid,
  output logic [1:0]  out_branch,
  output logic [17:0] out_i,
  output logic [17:0] out_q,
  output logic        out_start
);

  localparam int ITERATIONS = 16;
  localparam int XY_BITS = 20;

  // Size the angle register of each stage from the range that z can reach
  // there. After the first iteration z lies in -32768..32767, and each later
  // iteration maps -low..high to -max(a, low - a)..max(high - a, a - 1).
  function automatic int angle_bits(int iteration);
    int low;
    int high;
    int width;
    low = 32768;
    high = 32767;
    for (int step = 1; step < iteration; step++) begin
      int angle;
      angle = cordic_angle(step);
      low = (angle > low - angle) ? angle : low - angle;
      high = (high - angle > angle - 1) ? high - angle : angle - 1;
    end
    width = 1;
    while (low > (1 << (width - 1)) || high > (1 << (width - 1)) - 1) begin
      width++;
    end
    return width;
  endfunction

  // Phase of the group
  logic        group_first;
  logic [31:0] group_phase;
  logic [31:0] next_phase;
  logic [31:0] sample_phase;
  logic        phase_clk;

  assign group_first = in_valid && in_branch == 2'd0;

  always_comb begin
    if (!group_first) begin
      sample_phase = group_phase;
    end else if (in_start) begin
      sample_phase = 32'd0;
    end else begin
      sample_phase = next_phase;
    end
  end

  clock_gate u_phase_gate (
    .clk      (clk),
    .enable   (group_first),
    .scan_en  (scan_en),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    group_phase <= sample_phase;
  end

  // Add the frequency word in two halves, then add the carry into the
  // upper half. The next group's first sample comes at least four cycles
  // after the phase loads, and the sum is ready after two.
  logic [16:0] phase_low_sum;
  logic [15:0] phase_high_partial;
  logic [15:0] phase_high_sum;

  always_ff @(posedge clk) begin
    phase_low_sum <= {1'b0, group_phase[15:0]} + {1'b0, freq_word[15:0]};
    phase_high_partial <= group_phase[31:16] + freq_word[31:16];
    phase_high_sum <= phase_high_partial + {15'd0, phase_low_sum[16]};
  end

  assign next_phase = {phase_high_sum, phase_low_sum[15:0]};

  // Register the two sums that the quadrant step and the first iteration
  // can produce, with the quadrant and the angle left after the first
  // iteration. The angle is never negative after the quadrant step, so the
  // first iteration always turns the same way.
  logic                     stage_valid [0:ITERATIONS];
  logic [1:0]               stage_branch [0:ITERATIONS];
  logic                     stage_start [0:ITERATIONS];
  logic signed [XY_BITS-1:0] stage_x [1:ITERATIONS];
  logic signed [XY_BITS-1:0] stage_y [1:ITERATIONS];
  logic signed [17:0]       operand_sum;
  logic signed [17:0]       operand_difference;
  logic [1:0]               operand_quadrant;
  logic [15:0]              operand_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_branch[0] <= 2'd0;
      stage_start[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
      stage_branch[0] <= in_branch;
      stage_start[0] <= in_start;
    end
  end

  always_ff @(posedge clk) begin
    operand_sum <= 18'(signed'(in_i)) + 18'(signed'(in_q));
    operand_difference <= 18'(signed'(in_q)) - 18'(signed'(in_i));
    operand_quadrant <= sample_phase[31:30];
    operand_angle <= {~sample_phase[29], sample_phase[28:14]};
  end

  // Apply the quadrant. Quadrants 1 to 3 need the negated sums, and I - Q
  // is the negated difference.
  logic signed [17:0] negated_sum;
  logic signed [17:0] negated_difference;
  logic signed [17:0] first_x;
  logic signed [17:0] first_y;

  assign negated_sum = -operand_sum;
  assign negated_difference = -operand_difference;

  always_comb begin
    case (operand_quadrant)
      2'd0: begin
        first_x = operand_sum;
        first_y = operand_difference;
      end
      2'd1: begin
        first_x = operand_difference;
        first_y = negated_sum;
      end
      2'd2: begin
        first_x = negated_sum;
        first_y = negated_difference;
      end
      default: begin
        first_x = negated_difference;
        first_y = operand_sum;
      end
    endcase
  end

  // Register the first iteration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
      stage_branch[1] <= 2'd0;
      stage_start[1] <= 1'b0;
    end else begin
      stage_valid[1] <= stage_valid[0];
      stage_branch[1] <= stage_branch[0];
      stage_start[1] <= stage_start[0];
    end
  end

  always_ff @(posedge clk) begin
    stage_x[1] <= {first_x, 2'b00};
    stage_y[1] <= {first_y, 2'b00};
  end

  // The width of 20 bits holds every x and y, because the input is at most
  // 2^17 times sqrt(2) in magnitude and the CORDIC gain is below 1.65.
  for (genvar iteration = 1; iteration < ITERATIONS; iteration++) begin : g_iteration
    localparam int Z_BITS = angle_bits(iteration);
    localparam int NEXT_Z_BITS = angle_bits(iteration + 1);

    logic signed [Z_BITS-1:0] previous_z;
    logic signed [Z_BITS-1:0] z;
    logic                     turn_x_positive;
    logic signed [XY_BITS-1:0] x_shifted;
    logic signed [XY_BITS-1:0] y_shifted;
    logic signed [XY_BITS-1:0] next_x;
    logic signed [XY_BITS-1:0] next_y;

    // Take the angle of the previous stage. The x update gets its own
    // copy of the turn, stored inverted so that it is not merged with the
    // sign bit, because one bit driving all three updates is too slow.
    if (iteration == 1) begin : g_first_angle
      assign previous_z = operand_angle;
    end else begin : g_later_angle
      assign previous_z = g_iteration[iteration - 1].g_angle_step.next_z;
    end

    always_ff @(posedge clk) begin
      z <= previous_z;
      turn_x_positive <= !previous_z[Z_BITS-1];
    end

    // Rotate toward zero angle
    assign x_shifted = stage_x[iteration] >>> iteration;
    assign y_shifted = stage_y[iteration] >>> iteration;

    always_comb begin
      if (turn_x_positive) begin
        next_x = stage_x[iteration] + y_shifted;
      end else begin
        next_x = stage_x[iteration] - y_shifted;
      end
      if (!z[Z_BITS-1]) begin
        next_y = stage_y[iteration] - x_shifted;
      end else begin
        next_y = stage_y[iteration] + x_shifted;
      end
    end

    // Step the angle, which the last iteration no longer needs
    if (iteration < ITERATIONS - 1) begin : g_angle_step
      logic signed [NEXT_Z_BITS-1:0] next_z;
      logic signed [Z_BITS:0]        wide_angle;

      assign wide_angle = (Z_BITS + 1)'(cordic_angle(iteration));

      always_comb begin
        if (!z[Z_BITS-1]) begin
          next_z = NEXT_Z_BITS'(z - wide_angle);
        end else begin
          next_z = NEXT_Z_BITS'(z + wide_angle);
        end
      end
    end

    // Pass the sample on
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[iteration + 1] <= 1'b0;
        stage_branch[iteration + 1] <= 2'd0;
        stage_start[iteration + 1] <= 1'b0;
      end else begin
        stage_valid[iteration + 1] <= stage_valid[iteration];
        stage_branch[iteration + 1] <= stage_branch[iteration];
        stage_start[iteration + 1] <= stage_start[iteration];
      end
    end

    always_ff @(posedge clk) begin
      stage_x[iteration + 1] <= next_x;
      stage_y[iteration + 1] <= next_y;
    end
  end

  // Drop the three low bits
  assign out_valid = stage_valid[ITERATIONS];
  assign out_branch = stage_branch[ITERATIONS];
  assign out_start = stage_start[ITERATIONS];
  assign out_i = 18'(stage_x[ITERATIONS] >>> 3);
  assign out_q = 18'(stage_y[ITERATIONS] >>> 3);

endmodule
