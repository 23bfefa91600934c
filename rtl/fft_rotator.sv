// FFT complex rotator

module fft_rotator
  import evm_tables_pkg::*;
(
  input  logic               clk,
  input  logic [7:0]         table_index,
  input  logic signed [15:0] operand_re,
  input  logic signed [15:0] operand_im,
  output logic signed [15:0] result_re,
  output logic signed [15:0] result_im
);

  // Look up the factor one cycle ahead of the operand. Entry 0 is held as
  // exactly one (32768, 17 bits), so that it passes the operand unchanged.
  logic signed [16:0] factor_re;
  logic signed [15:0] factor_im;

  always_ff @(posedge clk) begin
    if (table_index == 8'd0) begin
      factor_re <= 17'sd32768;
    end else begin
      factor_re <= 17'(ROTATION_RE[table_index]);
    end
    factor_im <= ROTATION_IM[table_index];
  end

  // Split the operand into a signed high byte and an unsigned low byte
  logic signed [7:0] high_re;
  logic signed [7:0] high_im;
  logic signed [8:0] low_re;
  logic signed [8:0] low_im;

  assign high_re = operand_re[15:8];
  assign high_im = operand_im[15:8];
  assign low_re  = {1'b0, operand_re[7:0]};
  assign low_im  = {1'b0, operand_im[7:0]};

  // Form the eight partial products
  logic signed [25:0] real_real_high;
  logic signed [25:0] real_real_low;
  logic signed [25:0] imag_imag_high;
  logic signed [25:0] imag_imag_low;
  logic signed [25:0] real_imag_high;
  logic signed [25:0] real_imag_low;
  logic signed [25:0] imag_real_high;
  logic signed [25:0] imag_real_low;

  always_ff @(posedge clk) begin
    real_real_high <= high_re * factor_re;
    real_real_low  <= low_re * factor_re;
    imag_imag_high <= high_im * factor_im;
    imag_imag_low  <= low_im * factor_im;
    real_imag_high <= high_re * factor_im;
    real_imag_low  <= low_re * factor_im;
    imag_real_high <= high_im * factor_re;
    imag_real_low  <= low_im * factor_re;
  end

  // Combine the halves of equal weight
  logic signed [26:0] sum_re_high;
  logic signed [26:0] sum_re_low;
  logic signed [26:0] sum_im_high;
  logic signed [26:0] sum_im_low;

  always_ff @(posedge clk) begin
    sum_re_high <= real_real_high - imag_imag_high;
    sum_re_low  <= real_real_low - imag_imag_low;
    sum_im_high <= real_imag_high + imag_real_high;
    sum_im_low  <= real_imag_low + imag_real_low;
  end

  // Add the halves and keep the result shifted right by 15.
  // The low half contributes only above its own bit 7, because the high
  // half is weighted by 256 and the shift floors.
  logic signed [27:0] full_re;
  logic signed [27:0] full_im;
  logic signed [20:0] scaled_re;
  logic signed [20:0] scaled_im;

  assign full_re = 28'(sum_re_high) + 28'(sum_re_low >>> 8);
  assign full_im = 28'(sum_im_high) + 28'(sum_im_low >>> 8);

  always_ff @(posedge clk) begin
    scaled_re <= full_re[27:7];
    scaled_im <= full_im[27:7];
  end

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    if (scaled_re > 21'sd32767) begin
      result_re <= 16'sh7fff;
    end else if (scaled_re < -21'sd32768) begin
      result_re <= 16'sh8000;
    end else begin
      result_re <= scaled_re[15:0];
    end

    if (scaled_im > 21'sd32767) begin
      result_im <= 16'sh7fff;
    end else if (scaled_im < -21'sd32768) begin
      result_im <= 16'sh8000;
    end else begin
      result_im <= scaled_im[15:0];
    end
  end

endmodule
