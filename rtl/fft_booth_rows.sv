// FFT radix-4 Booth partial products
module fft_booth_rows (
  input  logic signed [16:0] multiplicand,
  input  logic signed [15:0] multiplier,
  input  logic               negate,
  output logic [33:0]        rows [8],
  output logic [33:0]        corrections
);

  // Minus the sum of 2^(17+2i) for i = 0 to 7, which stands in for the sign extension of every row
  localparam logic [33:0] SIGN_OFFSET = 34'h355560000;

  logic [16:0] window;
  logic        one   [8];
  logic        two   [8];
  logic        minus [8];
  logic [17:0] magnitude [8];
  logic [17:0] term [8];

  // Append the zero below the least significant bit
  assign window = {multiplier, 1'b0};

  // Recode each bit pair into a digit of -2 to 2, negated when asked
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      one[i]   = window[2*i+1] ^ window[2*i];
      two[i]   = (window[2*i+2] & ~window[2*i+1] & ~window[2*i]) | (~window[2*i+2] & window[2*i+1] & window[2*i]);
      minus[i] = window[2*i+2] ^ negate;
    end
  end

  // Select 0, x or 2x and invert the negative digits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      magnitude[i] = ({18{one[i]}} & {multiplicand[16], multiplicand}) | ({18{two[i]}} & {multiplicand, 1'b0});
      term[i]      = magnitude[i] ^ {18{minus[i]}};
    end
  end

  // Place each term at its weight with its sign bit inverted, so that one constant replaces all sign
  // extensions, and collect the +1 that completes each negation in the correction row
  always_comb begin
    corrections = SIGN_OFFSET;
    for (int i = 0; i < 8; i++) begin
      rows[i] = 34'({~term[i][17], term[i][16:0]}) << (2 * i);
      corrections[2*i] = minus[i];
    end
  end

endmodule
