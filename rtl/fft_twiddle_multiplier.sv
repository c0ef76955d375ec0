// FFT twiddle multiplier
module fft_twiddle_multiplier #(
  parameter int PAIR = 0
) (
  input  logic                     clk,
  input  logic [7-2*PAIR:0]        position,
  input  logic signed [15:0]       in_re,
  input  logic signed [15:0]       in_im,
  output logic signed [15:0]       out_re,
  output logic signed [15:0]       out_im
);

  // Exponents are counted in table steps of STRIDE
  localparam int WIDTH   = 8 - 2 * PAIR;
  localparam int STRIDE  = 1 << (2 * PAIR);
  localparam int QUARTER = 64 / STRIDE;

  logic [WIDTH-3:0]   inner;
  logic [WIDTH-1:0]   exponent;
  logic [WIDTH-1:0]   exponent_q;
  logic [WIDTH-2:0]   cosine_index;
  logic [WIDTH-2:0]   sine_index;
  logic [14:0]        cosine;
  logic [14:0]        sine;
  logic [14:0]        cosine_q;
  logic [14:0]        sine_q;
  logic [1:0]         quadrant_q;
  logic signed [15:0] cos_plus_sin;
  logic signed [15:0] cos_minus_sin;
  logic signed [15:0] factor_c;
  logic signed [15:0] factor_d_minus_c;
  logic signed [15:0] factor_c_plus_d;
  logic signed [15:0] factor_c_q;
  logic signed [15:0] factor_d_minus_c_q;
  logic signed [15:0] factor_c_plus_d_q;
  logic signed [16:0] sum_q;
  logic signed [15:0] re_q;
  logic signed [15:0] im_q;
  logic [33:0]        k1_rows [8];
  logic [33:0]        k2_rows [8];
  logic [33:0]        k3_rows [8];
  logic [33:0]        k1_corrections;
  logic [33:0]        k2_corrections;
  logic [33:0]        k3_corrections;
  logic [33:0]        k1_tree_rows [9];
  logic [33:0]        k1_sum;
  logic [33:0]        k1_carry;
  logic [33:0]        real_rows [11];
  logic [33:0]        imag_rows [11];
  logic [33:0]        real_sum;
  logic [33:0]        real_carry;
  logic [33:0]        imag_sum;
  logic [33:0]        imag_carry;
  logic [33:0]        real_sum_q;
  logic [33:0]        real_carry_q;
  logic [33:0]        imag_sum_q;
  logic [33:0]        imag_carry_q;
  logic [33:0]        real_total;
  logic [33:0]        imag_total;
  logic [19:0]        real_scaled_q;
  logic [19:0]        imag_scaled_q;

  // Saturate a scaled product to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -20'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Form the exponent n3 * (k1 + 2 k2)
  assign inner = position[WIDTH-3:0];

  always_comb begin
    case (position[WIDTH-1:WIDTH-2])
      2'b01:   exponent = WIDTH'({inner, 1'b0});
      2'b10:   exponent = WIDTH'(inner);
      2'b11:   exponent = WIDTH'(inner) + WIDTH'({inner, 1'b0});
      default: exponent = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
  end

  // Look up cosine and sine of the angle within its quadrant
  assign cosine_index = (WIDTH-1)'(exponent_q[WIDTH-3:0]);
  assign sine_index   = (WIDTH-1)'(QUARTER) - cosine_index;

  fft_twiddle_rom #(
    .STRIDE     (STRIDE),
    .INDEX_BITS (WIDTH - 1)
  ) u_cosine (
    .index (cosine_index),
    .value (cosine)
  );

  fft_twiddle_rom #(
    .STRIDE     (STRIDE),
    .INDEX_BITS (WIDTH - 1)
  ) u_sine (
    .index (sine_index),
    .value (sine)
  );

  always_ff @(posedge clk) begin
    cosine_q   <= cosine;
    sine_q     <= sine;
    quadrant_q <= exponent_q[WIDTH-1:WIDTH-2];
  end

  // Rotate the factors c, d - c and c + d of W = c + jd into the quadrant. Exponents stay below
  // 192, so the last quadrant never occurs.
  assign cos_plus_sin  = signed'({1'b0, cosine_q}) + signed'({1'b0, sine_q});
  assign cos_minus_sin = signed'({1'b0, cosine_q}) - signed'({1'b0, sine_q});

  always_comb begin
    case (quadrant_q)
      2'd1: begin
        factor_c         = -signed'({1'b0, sine_q});
        factor_d_minus_c = -cos_minus_sin;
        factor_c_plus_d  = -cos_plus_sin;
      end
      2'd2: begin
        factor_c         = -signed'({1'b0, cosine_q});
        factor_d_minus_c = cos_plus_sin;
        factor_c_plus_d  = -cos_minus_sin;
      end
      default: begin
        factor_c         = signed'({1'b0, cosine_q});
        factor_d_minus_c = -cos_plus_sin;
        factor_c_plus_d  = cos_minus_sin;
      end
    endcase
  end

  // Register the factors beside the pre-added data
  always_ff @(posedge clk) begin
    factor_c_q         <= factor_c;
    factor_d_minus_c_q <= factor_d_minus_c;
    factor_c_plus_d_q  <= factor_c_plus_d;
    sum_q              <= 17'(in_re) + 17'(in_im);
    re_q               <= in_re;
    im_q               <= in_im;
  end

  // Form the Booth rows of k1 = c(a + b), k2 = a(d - c) and -k3 = -b(c + d)
  fft_booth_rows u_k1_rows (
    .multiplicand (sum_q),
    .multiplier   (factor_c_q),
    .negate       (1'b0),
    .rows         (k1_rows),
    .corrections  (k1_corrections)
  );

  fft_booth_rows u_k2_rows (
    .multiplicand (17'(re_q)),
    .multiplier   (factor_d_minus_c_q),
    .negate       (1'b0),
    .rows         (k2_rows),
    .corrections  (k2_corrections)
  );

  fft_booth_rows u_k3_rows (
    .multiplicand (17'(im_q)),
    .multiplier   (factor_c_plus_d_q),
    .negate       (1'b1),
    .rows         (k3_rows),
    .corrections  (k3_corrections)
  );

  // Reduce k1 with the rounding offset of 2^13, once for both outputs
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      k1_tree_rows[i] = k1_rows[i];
    end
    k1_tree_rows[8] = k1_corrections | 34'h2000;
  end

  fft_product_tree #(
    .ROWS  (9),
    .WIDTH (34)
  ) u_k1_tree (
    .rows  (k1_tree_rows),
    .sum   (k1_sum),
    .carry (k1_carry)
  );

  // Reduce k1 - k3 and k1 + k2 to carry-save form
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      real_rows[i] = k3_rows[i];
      imag_rows[i] = k2_rows[i];
    end
    real_rows[8]  = k3_corrections;
    imag_rows[8]  = k2_corrections;
    real_rows[9]  = k1_sum;
    imag_rows[9]  = k1_sum;
    real_rows[10] = k1_carry;
    imag_rows[10] = k1_carry;
  end

  fft_product_tree #(
    .ROWS  (11),
    .WIDTH (34)
  ) u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  fft_product_tree #(
    .ROWS  (11),
    .WIDTH (34)
  ) u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  always_ff @(posedge clk) begin
    real_sum_q   <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q   <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // Add the carry-save pairs and keep the bits above 2^14
  assign real_total = real_sum_q + real_carry_q;
  assign imag_total = imag_sum_q + imag_carry_q;

  always_ff @(posedge clk) begin
    real_scaled_q <= real_total[33:14];
    imag_scaled_q <= imag_total[33:14];
  end

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    out_re <= saturate(real_scaled_q);
    out_im <= saturate(imag_scaled_q);
  end

endmodule
