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

  // Both factors are recoded as radix-4 Booth digits, which the operand
  // then selects. The real factor has 17 bits (entry 0 is exactly one,
  // 32768), so it takes nine digits and the imaginary factor eight.
  localparam int RE_DIGITS = 9;
  localparam int IM_DIGITS = 8;
  localparam int WIDTH = 32;
  localparam int ROWS = RE_DIGITS + IM_DIGITS + 2;
  localparam int LOW_BITS = 16;

  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } digit_t;

  function automatic digit_t recode(input logic [2:0] bits);
    digit_t digit;
    digit.negative = bits[2];
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits == 3'b100) || (bits == 3'b011);
    return digit;
  endfunction

  // Form digit x operand at weight 4^position. A negative digit inverts
  // the row, and its +1 goes into a separate correction row.
  function automatic logic [WIDTH-1:0] partial_row(input logic signed [15:0] operand,
                                                  input digit_t digit,
                                                  input logic negate,
                                                  input int position);
    logic signed [16:0] magnitude;
    logic [WIDTH-1:0]   row;
    if (digit.one) begin
      magnitude = 17'(operand);
    end else if (digit.two) begin
      magnitude = 17'(operand) <<< 1;
    end else begin
      magnitude = '0;
    end
    row = WIDTH'(magnitude);
    if (digit.negative ^ negate) begin
      row = ~row;
    end
    return row << (2 * position);
  endfunction

  // Reduce the rows to a sum and a carry word with 3:2 counters
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] work;
    logic [ROWS-1:0][WIDTH-1:0] reduced;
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
            reduced[next] = work[3 * group] ^ work[3 * group + 1] ^ work[3 * group + 2];
            reduced[next + 1] = ((work[3 * group] & work[3 * group + 1]) |
                                 (work[3 * group] & work[3 * group + 2]) |
                                 (work[3 * group + 1] & work[3 * group + 2])) << 1;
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

  // Look up and recode the factors one cycle ahead of the operand
  logic [18:0]            factor_re;
  logic [16:0]            factor_im;
  digit_t [RE_DIGITS-1:0] digit_re;
  digit_t [IM_DIGITS-1:0] digit_im;

  always_comb begin
    if (table_index == 8'd0) begin
      factor_re = {18'd32768, 1'b0};
    end else begin
      factor_re = {18'(rotation_re(table_index)), 1'b0};
    end
    factor_im = {16'(rotation_im(table_index)), 1'b0};
  end

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < RE_DIGITS; digit++) begin
      digit_re[digit] <= recode(factor_re[2 * digit +: 3]);
    end
    for (int digit = 0; digit < IM_DIGITS; digit++) begin
      digit_im[digit] <= recode(factor_im[2 * digit +: 3]);
    end
  end

  // Select the partial products of each part and keep them in carry-save
  // form. The real part subtracts operand_im x factor_im by inverting the
  // digits of that product.
  logic [ROWS-1:0][WIDTH-1:0] rows_re;
  logic [ROWS-1:0][WIDTH-1:0] rows_im;
  logic [1:0][WIDTH-1:0]      saved_re;
  logic [1:0][WIDTH-1:0]      saved_im;

  always_comb begin
    rows_re = '0;
    rows_im = '0;
    for (int digit = 0; digit < RE_DIGITS; digit++) begin
      rows_re[digit] = partial_row(operand_re, digit_re[digit], 1'b0, digit);
      rows_im[digit] = partial_row(operand_im, digit_re[digit], 1'b0, digit);
      rows_re[ROWS - 2][2 * digit] = digit_re[digit].negative;
      rows_im[ROWS - 2][2 * digit] = digit_re[digit].negative;
    end
    for (int digit = 0; digit < IM_DIGITS; digit++) begin
      rows_re[RE_DIGITS + digit] = partial_row(operand_im, digit_im[digit], 1'b1, digit);
      rows_im[RE_DIGITS + digit] = partial_row(operand_re, digit_im[digit], 1'b0, digit);
      rows_re[ROWS - 1][2 * digit] = !digit_im[digit].negative;
      rows_im[ROWS - 1][2 * digit] = digit_im[digit].negative;
    end
  end

  always_ff @(posedge clk) begin
    saved_re <= compress(rows_re);
    saved_im <= compress(rows_im);
  end

  // Add the low half, and the high half both without and with the carry
  // that the low half may bring. Only bit 15 of the low half survives the
  // shift right by 15.
  localparam int HIGH_BITS = WIDTH - LOW_BITS;

  logic [LOW_BITS:0]    low_re;
  logic [LOW_BITS:0]    low_im;
  logic [HIGH_BITS-1:0] high_re;
  logic [HIGH_BITS-1:0] high_im;
  logic [HIGH_BITS-1:0] high_carry_re;
  logic [HIGH_BITS-1:0] high_carry_im;

  always_ff @(posedge clk) begin
    low_re <= (LOW_BITS + 1)'(saved_re[0][LOW_BITS-1:0]) + (LOW_BITS + 1)'(saved_re[1][LOW_BITS-1:0]);
    low_im <= (LOW_BITS + 1)'(saved_im[0][LOW_BITS-1:0]) + (LOW_BITS + 1)'(saved_im[1][LOW_BITS-1:0]);
    high_re <= saved_re[0][WIDTH-1:LOW_BITS] + saved_re[1][WIDTH-1:LOW_BITS];
    high_im <= saved_im[0][WIDTH-1:LOW_BITS] + saved_im[1][WIDTH-1:LOW_BITS];
    high_carry_re <= saved_re[0][WIDTH-1:LOW_BITS] + saved_re[1][WIDTH-1:LOW_BITS] + 1'b1;
    high_carry_im <= saved_im[0][WIDTH-1:LOW_BITS] + saved_im[1][WIDTH-1:LOW_BITS] + 1'b1;
  end

  // Pick the high half by the carry, which gives the product shifted right
  // by 15, and saturate it to 16 bits
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;

  assign scaled_re = {low_re[LOW_BITS] ? high_carry_re : high_re, low_re[LOW_BITS-1]};
  assign scaled_im = {low_im[LOW_BITS] ? high_carry_im : high_im, low_im[LOW_BITS-1]};

  always_ff @(posedge clk) begin
    if (scaled_re[16] != scaled_re[15]) begin
      result_re <= scaled_re[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      result_re <= scaled_re[15:0];
    end

    if (scaled_im[16] != scaled_im[15]) begin
      result_im <= scaled_im[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      result_im <= scaled_im[15:0];
    end
  end

endmodule
