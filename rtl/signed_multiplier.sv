// Three-stage signed multiplier

module signed_multiplier (
  input  logic               clk,
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  output logic signed [35:0] product
);

  // Form the four 9 x 9 products; the low halves are unsigned
  logic        [17:0] low_low;
  logic signed [18:0] low_high;
  logic signed [18:0] high_low;
  logic signed [17:0] high_high;

  always_ff @(posedge clk) begin
    low_low   <= {9'd0, multiplicand[8:0]} * {9'd0, multiplier[8:0]};
    low_high  <= $signed({1'b0, multiplicand[8:0]}) * $signed(multiplier[17:9]);
    high_low  <= $signed(multiplicand[17:9]) * $signed({1'b0, multiplier[8:0]});
    high_high <= $signed(multiplicand[17:9]) * $signed(multiplier[17:9]);
  end

  // Add the cross products
  logic        [17:0] low_low_delayed;
  logic signed [17:0] high_high_delayed;
  logic signed [19:0] middle;

  always_ff @(posedge clk) begin
    low_low_delayed   <= low_low;
    high_high_delayed <= high_high;
    middle            <= 20'(low_high) + 20'(high_low);
  end

  // Place the cross sum between the outer products, which do not overlap
  always_ff @(posedge clk) begin
    product <= $signed({high_high_delayed, low_low_delayed}) + (36'(middle) <<< 9);
  end

endmodule
