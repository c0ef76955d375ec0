// Two-stage signed multiplier
module spectral_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 17
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int LOW_WIDTH  = 9;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  // Split b into a signed high part and an unsigned low part
  logic signed [HIGH_WIDTH-1:0]         b_high;
  logic signed [LOW_WIDTH:0]            b_low;
  logic signed [A_WIDTH+LOW_WIDTH:0]    partial_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;

  assign b_high = b[B_WIDTH-1:LOW_WIDTH];
  assign b_low  = {1'b0, b[LOW_WIDTH-1:0]};

  // Form partial products
  always_ff @(posedge clk) begin
    partial_low  <= a * b_low;
    partial_high <= a * b_high;
  end

  // Add partial products
  always_ff @(posedge clk) begin
    product <= (A_WIDTH+B_WIDTH)'(partial_low) + ((A_WIDTH+B_WIDTH)'(partial_high) <<< LOW_WIDTH);
  end

endmodule
