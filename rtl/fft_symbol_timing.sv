// FFT window timing of one branch

module fft_symbol_timing (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,
  input  logic              sample,
  input  logic              start,
  input  logic              step_valid,
  input  logic              step_later,
  output logic              in_window,
  output logic [6:0]        position,
  output logic [3:0]        symbol,
  output logic              first,
  output logic signed [4:0] offset
);

  // The state describes the next sample of the branch. In a gap, count is
  // the number of gap samples left before the window, this one included.
  // In a window, count is the window position m.
  logic       active;
  logic       window;
  logic [6:0] count;
  logic       step_pending;
  logic       step_pending_later;

  logic       next_active;
  logic       next_window;
  logic [6:0] next_count;
  logic [3:0] next_symbol;
  logic       next_first;
  logic signed [4:0] next_offset;
  logic       next_step_pending;
  logic       next_step_pending_later;

  // Decide a pending step in the gap ahead of a slot's first symbol
  logic       slot_gap;
  logic       step_apply_later;
  logic       step_apply_earlier;
  logic       step_drop;
  logic [6:0] gap_left;

  assign slot_gap = !window && (symbol == 4'd0 || symbol == 4'd7);

  // An earlier step needs two gap samples left, because this sample must
  // stay in the gap; otherwise it waits for the next slot.
  always_comb begin
    step_apply_later   = 1'b0;
    step_apply_earlier = 1'b0;
    step_drop          = 1'b0;
    if (step_pending && slot_gap) begin
      if (step_pending_later) begin
        step_apply_later = (offset != 5'sd8);
        step_drop        = (offset == 5'sd8);
      end else begin
        step_apply_earlier = (offset != -5'sd8) && (count >= 7'd2);
        step_drop          = (offset == -5'sd8);
      end
    end
  end

  always_comb begin
    if (step_apply_later) begin
      gap_left = count;
    end else if (step_apply_earlier) begin
      gap_left = count - 7'd2;
    end else begin
      gap_left = count - 7'd1;
    end
  end

  // Advance by one sample
  always_comb begin
    next_active             = active;
    next_window             = window;
    next_count              = count;
    next_symbol             = symbol;
    next_first              = first;
    next_offset             = offset;
    next_step_pending       = step_pending;
    next_step_pending_later = step_pending_later;

    if (sample && start) begin
      next_active       = 1'b1;
      next_window       = 1'b0;
      next_count        = 7'd25;
      next_symbol       = 4'd0;
      next_first        = 1'b1;
      next_offset       = 5'sd0;
      next_step_pending = 1'b0;
    end else if (flush) begin
      next_active       = 1'b0;
      next_step_pending = 1'b0;
    end else begin
      if (sample && active && window) begin
        if (count == 7'd127) begin
          next_window = 1'b0;
          next_first  = 1'b0;
          if (symbol == 4'd6 || symbol == 4'd13) begin
            next_count = 7'd10;
          end else begin
            next_count = 7'd9;
          end
          if (symbol == 4'd13) begin
            next_symbol = 4'd0;
          end else begin
            next_symbol = symbol + 4'd1;
          end
        end else begin
          next_count = count + 7'd1;
        end
      end

      if (sample && active && !window) begin
        if (step_apply_later) begin
          next_offset = offset + 5'sd1;
        end
        if (step_apply_earlier) begin
          next_offset = offset - 5'sd1;
        end
        if (step_apply_later || step_apply_earlier || step_drop) begin
          next_step_pending = 1'b0;
        end
        if (gap_left == 7'd0) begin
          next_window = 1'b1;
          next_count  = 7'd0;
        end else begin
          next_count = gap_left;
        end
      end

      // Take a new step; the latest one wins
      if (step_valid && active) begin
        next_step_pending       = 1'b1;
        next_step_pending_later = step_later;
      end
    end
  end

  // Hold the state between this branch's samples
  logic state_clk;

  clock_gate u_state_gate (
    .clk      (clk),
    .enable   (sample || step_valid || flush),
    .scan_en  (scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      active             <= 1'b0;
      window             <= 1'b0;
      count              <= 7'd0;
      symbol             <= 4'd0;
      first              <= 1'b0;
      offset             <= 5'sd0;
      step_pending       <= 1'b0;
      step_pending_later <= 1'b0;
    end else begin
      active             <= next_active;
      window             <= next_window;
      count              <= next_count;
      symbol             <= next_symbol;
      first              <= next_first;
      offset             <= next_offset;
      step_pending       <= next_step_pending;
      step_pending_later <= next_step_pending_later;
    end
  end

  assign in_window = active && window;
  assign position  = count;

  // Check that no step is taken in a slot gap. There a step can be applied a
  // slot early, or miss the last two gap samples and be applied a slot late.
  step_outside_slot_gap : assert property (@(posedge clk) disable iff (!rst_n)
    !(step_valid && active && !flush && !(sample && start) &&
      (slot_gap || (!next_window && (next_symbol == 4'd0 || next_symbol == 4'd7)))))
    else $error("timing step taken in a slot gap (symbol %0d, window %0d, count %0d)", symbol, window, count);

endmodule
