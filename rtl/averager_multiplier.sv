// Averager shared multiplier
module averager_multiplier (
  input  logic               clk,
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  input  logic               round_enable,
  input  logic [4:0]         round_position,
  output logic signed [33:0] product
);

  logic signed [16:0] a_q;
  logic signed [16:0] b_q;
  logic signed [26:0] low_q;
  logic signed [24:0] high_q;

  // Register operands
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // Multiply by the low nine and high eight bits of b
  always_ff @(posedge clk) begin
    low_q  <= a_q * signed'({1'b0, b_q[8:0]});
    high_q <= a_q * signed'(b_q[16:9]);
  end

  // Add partial products and the rounding bit of the final sum
  always_ff @(posedge clk) begin
    product <= 34'(low_q) + (34'(high_q) <<< 9) + (34'(round_enable) <<< round_position);
  end

endmodule
