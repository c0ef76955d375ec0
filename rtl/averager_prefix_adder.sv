// Averager parallel prefix adder
module averager_prefix_adder #(
  parameter int WIDTH = 41
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Count the prefix levels that span the carry input and every bit
  function automatic int level_count(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width + 1) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  // Generate and propagate per bit, the carry input taking position 0
  logic [WIDTH:0] generate_bit [LEVELS + 1];
  logic [WIDTH:0] propagate_bit [LEVELS + 1];

  assign generate_bit[0]  = {a & b, carry_in};
  assign propagate_bit[0] = {a ^ b, 1'b0};

  // Combine spans that double at every level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_combine
        assign generate_bit[l + 1][i]  = generate_bit[l][i] | (propagate_bit[l][i] & generate_bit[l][i - (1 << l)]);
        assign propagate_bit[l + 1][i] = propagate_bit[l][i] & propagate_bit[l][i - (1 << l)];
      end else begin : g_pass
        assign generate_bit[l + 1][i]  = generate_bit[l][i];
        assign propagate_bit[l + 1][i] = propagate_bit[l][i];
      end
    end
  end

  assign sum = propagate_bit[0][WIDTH:1] ^ generate_bit[LEVELS][WIDTH-1:0];

endmodule
