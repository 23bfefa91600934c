// Synchronizer with random capture delay

`ifdef SYNC_CAPTURE_DELAY

package sync_capture_delay_pkg;

  longint unsigned input_changes = 0;
  longint unsigned late_captures = 0;
  int              synchronizers = 0;
  bit              announced = 1'b0;
  bit              reported = 1'b0;

endpackage

module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  import sync_capture_delay_pkg::*;

  localparam int HISTORY = 4;

  logic               stage1;
  logic               stage2;
  logic [HISTORY-1:0] history;
  int                 filled = 0;
  int                 seed = 1;
  int                 late_cycles = 1;
  int                 late_percent = 50;
  longint unsigned    random_state;

  // Take the draw settings from the run
  initial begin
    string           path;
    longint unsigned hash;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync_late_cycles=%d", late_cycles));
    void'($value$plusargs("sync_late_percent=%d", late_percent));
    if (late_cycles < 1 || late_cycles > HISTORY)
      $fatal(1, "sync capture delay: +sync_late_cycles=%0d is outside 1 to %0d", late_cycles, HISTORY);

    // Give every instance its own stream, fixed by the seed and the instance path
    path = $sformatf("%m");
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int index = 0; index < path.len(); index++)
      hash = (hash ^ longint'(path.getc(index))) * 64'h0000_0100_0000_01B3;
    random_state = hash ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    synchronizers++;
    if (!announced) begin
      announced = 1'b1;
      $display("sync capture delay: on, seed %0d, %0d%% of captures take the input of %0d cycle(s) earlier",
               seed, late_percent, late_cycles);
    end
  end

  function automatic longint unsigned mix(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Capture, taking the input of an earlier edge when the draw says late
  // The first edges after start-up have no history, so they capture on time.
  always @(posedge clk or negedge rst_n) begin
    logic            take_late;
    logic            earlier;
    longint unsigned draw;
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      random_state += 64'h9E37_79B9_7F4A_7C15;
      draw = mix(random_state);
      take_late = filled >= late_cycles && (draw % 100) < longint'(late_percent);
      earlier = history[late_cycles - 1];

      // Count changed inputs, and captures that took a value other than the input
      if (filled >= 1 && d != history[0])
        input_changes++;
      if (take_late && earlier != d)
        late_captures++;

      stage1 <= take_late ? earlier : d;
      stage2 <= stage1;
    end
  end

  // Keep the input of the last edges
  always @(posedge clk) begin
    history <= {history[HISTORY-2:0], d};
    if (filled < HISTORY)
      filled <= filled + 1;
  end

  assign q = stage2;

  final begin
    if (!reported) begin
      reported = 1'b1;
      $display("sync capture delay: %0d late captures, %0d input changes, %0d synchronizers",
               late_captures, input_changes, synchronizers);
    end
  end

endmodule

`else

`include "rtl/sync_2ff.sv"

`endif
