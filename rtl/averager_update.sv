// Averager coefficient update datapath
module averager_update (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               active,
  input  logic [1:0]         phase,
  input  logic [1:0]         multiplier_phase [6],
  input  logic [3:0]         step,
  input  logic [47:0]        cross_y,
  input  logic [47:0]        cross_x2,
  input  logic [47:0]        power,
  input  logic [63:0]        coefficients,
  input  logic signed [16:0] phasor_re,
  input  logic signed [16:0] phasor_im,
  input  logic               rotation_restart,
  input  logic               rotation_advance,
  input  logic signed [33:0] product [6],
  input  logic signed [40:0] pair_sum [3],
  output logic signed [16:0] operand_a [6],
  output logic signed [16:0] operand_b [6],
  output logic [2:0]         pair_wide_next,
  output logic [5:0]         round_enable_next,
  output logic [4:0]         round_position_next [6],
  output logic               write_flag,
  output logic [31:0]        h1_next,
  output logic [31:0]        h2_next
);

  // Reciprocal segment table, entry k at bits 16k and up
  localparam logic [17*16-1:0] R0 = {
    16'd16384, 16'd16913, 16'd17476, 16'd18079, 16'd18725, 16'd19418,
    16'd20165, 16'd20972, 16'd21845, 16'd22795, 16'd23831, 16'd24966,
    16'd26214, 16'd27594, 16'd29127, 16'd30840, 16'd32768
  };

  // Saturate to 16 bits
  function automatic logic signed [15:0] saturate16(input logic signed [40:0] value);
    logic high_ones;
    logic high_zeros;
    high_ones  = &value[40:15];
    high_zeros = ~|value[40:15];
    if (high_ones | high_zeros) begin
      return value[15:0];
    end
    return value[40] ? 16'sh8000 : 16'sh7fff;
  endfunction

  // saturate16(-saturate16(value)), formed from the value directly: the negation runs beside
  // the range test instead of after it. In series the two made the worst setup path of run
  // R7 (pair_sum to residual_im, 37 cells).
  function automatic logic signed [15:0] negate_saturated(input logic signed [40:0] value);
    if (&value[40:15] | ~|value[40:15]) begin
      return (value[15:0] == 16'h8000) ? 16'sh7fff : 16'(-value[15:0]);
    end
    return value[40] ? 16'sh7fff : 16'sh8001;
  endfunction

  // saturate16(8192 - saturate16(value)), formed from the value directly in the same way
  function automatic logic signed [15:0] offset_saturated(input logic signed [40:0] value);
    logic signed [15:0] low;
    low = value[15:0];
    if (&value[40:15] | ~|value[40:15]) begin
      return (low < -16'sd24575) ? 16'sh7fff : 16'(16'sd8192 - low);
    end
    return value[40] ? 16'sh7fff : -16'sd24575;
  endfunction

  // Shift a step result so that its rounding folds into the following sum
  function automatic logic signed [16:0] step_shift(input logic signed [15:0] value, input logic [3:0] shift);
    if (shift == 4'd0) begin
      return 17'(value) <<< 1;
    end
    return 17'(value) >>> (shift - 4'd1);
  endfunction

  // Stage clocks, one per phase of the four-cycle bin slot. A bin's data arrive at offset 0 (cycle 4b + 2),
  // and a register clocked in phase x takes the value of offset x, x + 4 and so on, holding each for four
  // cycles while the bins behind it use the same registers.
  logic [3:0] stage_clock;

  for (genvar i = 0; i < 4; i++) begin : g_stage_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (active & (phase == 2'(i))),
      .scan_en (scan_en),
      .gclk    (stage_clock[i])
    );
  end

  // Normalize both powers
  logic [23:0] power_1;
  logic [23:0] power_2;
  logic [4:0]  lead_1;
  logic [4:0]  lead_2;
  logic [23:0] mantissa_1;
  logic [23:0] mantissa_2;

  assign power_1 = power[47:24];
  assign power_2 = power[23:0];

  always_comb begin
    lead_1 = 5'd0;
    lead_2 = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (power_1[i]) begin
        lead_1 = 5'(i);
      end
      if (power_2[i]) begin
        lead_2 = 5'(i);
      end
    end
  end

  assign mantissa_1 = power_1 << (5'd23 - lead_1);
  assign mantissa_2 = power_2 << (5'd23 - lead_2);

  // Phase 0 stage: normalized powers and coefficients
  logic [4:0]  norm_exponent_1;
  logic [4:0]  norm_exponent_2;
  logic [3:0]  norm_segment_1;
  logic [3:0]  norm_segment_2;
  logic [11:0] norm_fraction_1;
  logic [11:0] norm_fraction_2;
  logic        norm_low_1;
  logic        norm_low_2;
  logic [63:0] coef_a;

  always_ff @(posedge stage_clock[0]) begin
    norm_exponent_1 <= lead_1;
    norm_exponent_2 <= lead_2;
    norm_segment_1  <= mantissa_1[22:19];
    norm_segment_2  <= mantissa_2[22:19];
    norm_fraction_1 <= mantissa_1[18:7];
    norm_fraction_2 <= mantissa_2[18:7];
    norm_low_1      <= ~|power_1[23:6];
    norm_low_2      <= ~|power_2[23:6];
    coef_a          <= coefficients;
  end

  // Finish the reciprocal mantissas
  logic [16:0] slope_1;
  logic [16:0] slope_2;
  logic [16:0] recip_1;
  logic [16:0] recip_2;

  assign slope_1 = 17'(R0[16 * 5'(norm_segment_1) +: 16] - R0[16 * (5'(norm_segment_1) + 5'd1) +: 16]);
  assign slope_2 = 17'(R0[16 * 5'(norm_segment_2) +: 16] - R0[16 * (5'(norm_segment_2) + 5'd1) +: 16]);
  assign recip_1 = 17'(R0[16 * 5'(norm_segment_1) +: 16]) - 17'(product[0] >>> 12);
  assign recip_2 = 17'(R0[16 * 5'(norm_segment_2) +: 16]) - 17'(product[1] >>> 12);

  logic [16:0] recip_r1;
  logic [16:0] recip_r2;
  logic [4:0]  recip_exponent_1;
  logic [4:0]  recip_exponent_2;
  logic        recip_low_1;
  logic        recip_low_2;
  logic [63:0] coef_b;

  always_ff @(posedge stage_clock[0]) begin
    recip_r1         <= recip_1;
    recip_r2         <= recip_2;
    recip_exponent_1 <= norm_exponent_1;
    recip_exponent_2 <= norm_exponent_2;
    recip_low_1      <= norm_low_1;
    recip_low_2      <= norm_low_2;
    coef_b           <= coef_a;
  end

  // Turn H1 by the bin's delay phasor z = phasor^k on two multipliers of its own, one product pair a cycle:
  // z * phasor in phases 1 and 2, H1 * z in phases 3 and 0. The pairs are summed two cycles after their
  // operands, so z steps at the end of phase 0, in time for the next bin, and the turned H1 is complete at
  // the end of phase 2.
  logic               rotation_clock;
  logic signed [16:0] rotation_re;
  logic signed [16:0] rotation_im;
  logic signed [16:0] rotation_next_re;
  logic signed [16:0] coef_b_re;
  logic signed [16:0] coef_b_im;
  logic signed [16:0] rotation_a [2];
  logic signed [16:0] rotation_b [2];
  logic signed [16:0] rotation_a_q [2];
  logic signed [16:0] rotation_b_q [2];
  logic signed [33:0] rotation_product [2];
  logic signed [34:0] rotation_sum;
  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;

  clock_gate u_rotation_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (rotation_clock)
  );

  assign coef_b_re = 17'(signed'(coef_b[63:48]));
  assign coef_b_im = 17'(signed'(coef_b[47:32]));

  always_comb begin
    case (phase)
      2'd1: begin
        rotation_a = '{rotation_re, -rotation_im};
        rotation_b = '{phasor_re, phasor_im};
      end
      2'd2: begin
        rotation_a = '{rotation_re, rotation_im};
        rotation_b = '{phasor_im, phasor_re};
      end
      2'd3: begin
        rotation_a = '{coef_b_re, -coef_b_im};
        rotation_b = '{rotation_re, rotation_im};
      end
      default: begin
        rotation_a = '{coef_b_re, coef_b_im};
        rotation_b = '{rotation_im, rotation_re};
      end
    endcase
  end

  // Register operands, then products
  always_ff @(posedge rotation_clock) begin
    rotation_a_q[0]     <= rotation_a[0];
    rotation_a_q[1]     <= rotation_a[1];
    rotation_b_q[0]     <= rotation_b[0];
    rotation_b_q[1]     <= rotation_b[1];
    rotation_product[0] <= rotation_a_q[0] * rotation_b_q[0];
    rotation_product[1] <= rotation_a_q[1] * rotation_b_q[1];
  end

  assign rotation_sum = 35'(rotation_product[0]) + 35'(rotation_product[1]) + 35'sd16384;

  // Step the bin phasor, restarting at 1.0 before bin 0
  always_ff @(posedge stage_clock[3]) begin
    rotation_next_re <= 17'(rotation_sum >>> 15);
  end

  always_ff @(posedge stage_clock[0]) begin
    if (rotation_restart) begin
      rotation_re <= 17'sd32768;
      rotation_im <= 17'sd0;
    end else if (rotation_advance) begin
      rotation_re <= rotation_next_re;
      rotation_im <= 17'(rotation_sum >>> 15);
    end
  end

  // Take the turned H1
  always_ff @(posedge stage_clock[1]) begin
    rotated_re <= saturate16(41'(rotation_sum >>> 15));
  end

  always_ff @(posedge stage_clock[2]) begin
    rotated_im <= saturate16(41'(rotation_sum >>> 15));
  end

  // Hold cross-spectra until their reciprocals are ready
  logic [47:0] cross_y_q;
  logic [47:0] cross_x2_q;

  always_ff @(posedge stage_clock[1]) begin
    cross_y_q <= cross_y;
  end

  always_ff @(posedge stage_clock[2]) begin
    cross_x2_q <= cross_x2;
  end

  // Carry exponents and flags
  logic [4:0]  scale_exponent_1;
  logic [4:0]  scale_exponent_2;
  logic        scale_low_1;
  logic        scale_low_2;
  logic [63:0] coef_c;
  logic        flag_d;
  logic        flag_e;
  logic        flag_f;
  logic [63:0] coef_d;
  logic [63:0] coef_e;
  logic [31:0] coef_f;

  always_ff @(posedge stage_clock[0]) begin
    scale_exponent_1 <= recip_exponent_1;
    scale_exponent_2 <= recip_exponent_2;
    scale_low_1      <= recip_low_1;
    scale_low_2      <= recip_low_2;
    coef_c           <= coef_b;
    flag_d           <= ~scale_low_1;
    coef_d           <= coef_c;
    flag_e           <= flag_d;
    coef_e           <= coef_d;
    flag_f           <= flag_e;
    coef_f           <= coef_e[63:32];
  end

  assign write_flag = flag_f;

  // Scale the cross-spectra by the reciprocals, G1 in phase 1 and E2 in phase 2
  logic [4:0]         scale_shift;
  logic signed [15:0] scale_re;
  logic signed [15:0] scale_im;

  assign scale_shift = (phase == 2'd1) ? scale_exponent_1 + 5'd2 : scale_exponent_2 + 5'd2;
  assign scale_re    = saturate16(pair_sum[1] >>> scale_shift);
  assign scale_im    = saturate16(pair_sum[2] >>> scale_shift);

  logic signed [15:0] gain_re;
  logic signed [15:0] gain_im;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  always_ff @(posedge stage_clock[1]) begin
    gain_re <= scale_re;
    gain_im <= scale_im;
  end

  // Zero E2 when X2 carried too little power
  always_ff @(posedge stage_clock[2]) begin
    error_re <= scale_low_2 ? 16'sd0 : scale_re;
    error_im <= scale_low_2 ? 16'sd0 : scale_im;
  end

  // Form U from T, and the shifted D2 real part, in phase 3
  logic signed [15:0] residual_re;
  logic signed [15:0] residual_im;
  logic signed [16:0] step2_re;
  logic signed [16:0] step2_im;


  always_ff @(posedge stage_clock[3]) begin
    residual_re <= offset_saturated(pair_sum[0] >>> 13);
    residual_im <= negate_saturated(pair_sum[1] >>> 13);
    step2_re    <= step_shift(saturate16(pair_sum[2] >>> 13), step);
  end

  // Take the shifted D2 imaginary part and D1 in phase 0
  logic signed [16:0] step1_re;
  logic signed [16:0] step1_im;

  always_ff @(posedge stage_clock[0]) begin
    step2_im <= step_shift(saturate16(pair_sum[2] >>> 13), step);
    step1_re <= step_shift(saturate16(pair_sum[0] >>> 13), step);
    step1_im <= step_shift(saturate16(pair_sum[1] >>> 13), step);
  end

  // Step H2 against D2 in phase 3
  logic signed [17:0] h2_sum_re;
  logic signed [17:0] h2_sum_im;

  assign h2_sum_re = (18'(signed'(coef_e[31:16])) <<< 1) - 18'(step2_re);
  assign h2_sum_im = (18'(signed'(coef_e[15:0])) <<< 1) - 18'(step2_im);

  always_ff @(posedge stage_clock[3]) begin
    h2_next[31:16] <= saturate16(41'(h2_sum_re >>> 1));
    h2_next[15:0]  <= saturate16(41'(h2_sum_im >>> 1));
  end

  // Step H1 along D1 in phase 1
  logic signed [17:0] h1_sum_re;
  logic signed [17:0] h1_sum_im;

  assign h1_sum_re = (18'(signed'(coef_f[31:16])) <<< 1) + 18'(step1_re) + 18'sd1;
  assign h1_sum_im = (18'(signed'(coef_f[15:0])) <<< 1) + 18'(step1_im) + 18'sd1;

  always_ff @(posedge stage_clock[1]) begin
    h1_next[31:16] <= saturate16(41'(h1_sum_re >>> 1));
    h1_next[15:0]  <= saturate16(41'(h1_sum_im >>> 1));
  end

  // Select multiplier operands by phase, negating one operand of each difference
  logic signed [16:0] c1_re_high;
  logic signed [16:0] c1_re_low;
  logic signed [16:0] c1_im_high;
  logic signed [16:0] c1_im_low;
  logic signed [16:0] c2_re_high;
  logic signed [16:0] c2_re_low;
  logic signed [16:0] c2_im_high;
  logic signed [16:0] c2_im_low;
  logic signed [16:0] h1c_re;
  logic signed [16:0] h1c_im;
  logic signed [16:0] h1d_re;
  logic signed [16:0] h1d_im;

  assign c1_re_high = 17'(signed'(cross_y_q[47:36]));
  assign c1_re_low  = 17'(cross_y_q[35:24]);
  assign c1_im_high = 17'(signed'(cross_y_q[23:12]));
  assign c1_im_low  = 17'(cross_y_q[11:0]);
  assign c2_re_high = 17'(signed'(cross_x2_q[47:36]));
  assign c2_re_low  = 17'(cross_x2_q[35:24]);
  assign c2_im_high = 17'(signed'(cross_x2_q[23:12]));
  assign c2_im_low  = 17'(cross_x2_q[11:0]);
  assign h1c_re     = 17'(rotated_re);
  assign h1c_im     = 17'(rotated_im);
  assign h1d_re     = 17'(signed'(coef_d[63:48]));
  assign h1d_im     = 17'(signed'(coef_d[47:32]));

  always_comb begin
    logic signed [16:0] phase_a [4][6];
    logic signed [16:0] phase_b [4][6];

    // D1 = H1 * U and D2 imaginary products
    phase_a[0][0] = h1d_re;
    phase_a[0][1] = -h1d_im;
    phase_a[0][2] = h1d_re;
    phase_a[0][3] = h1d_im;
    phase_a[0][4] = 17'(error_re);
    phase_a[0][5] = 17'(error_im);
    phase_b[0][0] = 17'(residual_re);
    phase_b[0][1] = 17'(residual_im);
    phase_b[0][2] = 17'(residual_im);
    phase_b[0][3] = 17'(residual_re);
    phase_b[0][4] = h1c_im;
    phase_b[0][5] = h1c_re;

    // Reciprocal slopes and C1 * r1
    phase_a[1][0] = slope_1;
    phase_a[1][1] = slope_2;
    phase_a[1][2] = c1_re_high;
    phase_a[1][3] = c1_re_low;
    phase_a[1][4] = c1_im_high;
    phase_a[1][5] = c1_im_low;
    phase_b[1][0] = 17'(norm_fraction_1);
    phase_b[1][1] = 17'(norm_fraction_2);
    phase_b[1][2] = recip_r1;
    phase_b[1][3] = recip_r1;
    phase_b[1][4] = recip_r1;
    phase_b[1][5] = recip_r1;

    // C2 * r2
    phase_a[2][0] = 17'sd0;
    phase_a[2][1] = 17'sd0;
    phase_a[2][2] = c2_re_high;
    phase_a[2][3] = c2_re_low;
    phase_a[2][4] = c2_im_high;
    phase_a[2][5] = c2_im_low;
    phase_b[2][0] = 17'sd0;
    phase_b[2][1] = 17'sd0;
    phase_b[2][2] = recip_r2;
    phase_b[2][3] = recip_r2;
    phase_b[2][4] = recip_r2;
    phase_b[2][5] = recip_r2;

    // T = G1 * H1 and D2 real products
    phase_a[3][0] = 17'(gain_re);
    phase_a[3][1] = -17'(gain_im);
    phase_a[3][2] = 17'(gain_re);
    phase_a[3][3] = 17'(gain_im);
    phase_a[3][4] = 17'(error_re);
    phase_a[3][5] = -17'(error_im);
    phase_b[3][0] = h1c_re;
    phase_b[3][1] = h1c_im;
    phase_b[3][2] = h1c_im;
    phase_b[3][3] = h1c_re;
    phase_b[3][4] = h1c_re;
    phase_b[3][5] = h1c_im;

    // Pick each multiplier's pair by its own copy of the phase
    for (int i = 0; i < 6; i++) begin
      operand_a[i] = phase_a[multiplier_phase[i]][i];
      operand_b[i] = phase_b[multiplier_phase[i]][i];
    end
  end

  // Decide the rounding bits one cycle ahead of the final multiplier stage, by the phase of the operands
  logic [1:0] operand_phase;

  assign operand_phase = phase - 2'd1;

  always_comb begin
    case (operand_phase)
      // D1 and D2 imaginary part, rounded at 13
      2'd0: begin
        round_enable_next   = 6'b010101;
        round_position_next = '{5'd12, 5'd0, 5'd12, 5'd0, 5'd12, 5'd0};
      end
      // Reciprocal slopes rounded at 12, C1 * r1 rounded at e1 + 2
      2'd1: begin
        round_enable_next   = 6'b101011;
        round_position_next = '{5'd11, 5'd11, 5'd0, recip_exponent_1 + 5'd1, 5'd0, recip_exponent_1 + 5'd1};
      end
      // C2 * r2 rounded at e2 + 2
      2'd2: begin
        round_enable_next   = 6'b101000;
        round_position_next = '{5'd0, 5'd0, 5'd0, recip_exponent_2 + 5'd1, 5'd0, recip_exponent_2 + 5'd1};
      end
      // T and D2 real part, rounded at 13
      default: begin
        round_enable_next   = 6'b010101;
        round_position_next = '{5'd12, 5'd0, 5'd12, 5'd0, 5'd12, 5'd0};
      end
    endcase
  end

  // Join the high and low products of C * r in the next cycle, when phase 0 or 1 follows
  logic [1:0] next_phase;

  assign next_phase     = phase + 2'd1;
  assign pair_wide_next = next_phase[1] ? 3'b000 : 3'b110;

endmodule
