// Two-stage signed multiplier

module signed_multiplier (
  input  logic               clk,
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  output logic signed [35:0] product
);

  logic signed [26:0] low_partial;
  logic signed [26:0] high_partial;

  // Form the partial products of the low and high multiplier halves
  always_ff @(posedge clk) begin
    low_partial  <= multiplicand * $signed({1'b0, multiplier[8:0]});
    high_partial <= multiplicand * $signed(multiplier[17:9]);
  end

  // Add the halves
  always_ff @(posedge clk) begin
    product <= (36'(high_partial) <<< 9) + 36'(low_partial);
  end

endmodule
