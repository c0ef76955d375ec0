// FFT radix-2 butterfly
module fft_butterfly (
  input  logic signed [15:0] head_re,
  input  logic signed [15:0] head_im,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               second_half,
  input  logic               rotate,
  input  logic               halve,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic signed [15:0] feedback_re,
  output logic signed [15:0] feedback_im
);

  logic signed [15:0] partner_re;
  logic signed [15:0] partner_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] diff_re;
  logic signed [15:0] plus_im;
  logic signed [15:0] minus_im;

  // Add or subtract, then halve with rounding or keep the sum, and saturate. Both halves of the
  // operands are added in one carry chain, and the low bits decide its carry-in, so the rounding
  // needs no second adder. With a = 2 a1 + a0 and b = 2 b1 + b0:
  //   floor((a + b) / 2)     = a1 + b1 + (a0 & b0)
  //   floor((a + b + 1) / 2) = a1 + b1 + (a0 | b0)
  //   floor((a - b) / 2)     = a1 + ~b1 + (a0 | ~b0)
  //   floor((a - b + 1) / 2) = a1 + ~b1 + 1 + (a0 & ~b0)
  function automatic logic signed [15:0] combine(
    input logic signed [15:0] a,
    input logic signed [15:0] b,
    input logic               subtract,
    input logic               halve_result
  );
    logic signed [15:0] operand;
    logic               round_up;
    logic [1:0]         low;
    logic signed [16:0] half;
    logic               parity;
    operand = subtract ? ~b : b;
    parity  = a[0] ^ b[0];
    if (!subtract) begin
      low = {1'b0, halve_result ? (a[0] | b[0]) : (a[0] & b[0])};
    end else if (halve_result) begin
      round_up = a[0] & ~b[0];
      low = {round_up, ~round_up};
    end else begin
      low = {1'b0, a[0] | ~b[0]};
    end
    half = 17'(signed'(a[15:1])) + 17'(signed'(operand[15:1])) + 17'(low);
    if (halve_result) begin
      combine = (half[16:15] == 2'b01) ? 16'sh7fff : half[15:0];
    end else if (half[16:14] == 3'b000 || half[16:14] == 3'b111) begin
      combine = {half[14:0], parity};
    end else begin
      combine = half[16] ? 16'sh8000 : 16'sh7fff;
    end
  endfunction

  // Multiply the partner by -j: (a, b) becomes (b, -a)
  assign partner_re = rotate ? in_im : in_re;
  assign partner_im = rotate ? in_re : in_im;

  // Form the four scaled sums
  assign sum_re   = combine(head_re, partner_re, 1'b0, halve);
  assign diff_re  = combine(head_re, partner_re, 1'b1, halve);
  assign plus_im  = combine(head_im, partner_im, 1'b0, halve);
  assign minus_im = combine(head_im, partner_im, 1'b1, halve);

  // Pass the delayed word in the first half, the sum in the second
  assign out_re = second_half ? sum_re : head_re;
  assign out_im = second_half ? (rotate ? minus_im : plus_im) : head_im;

  // Store the input in the first half, the difference in the second
  assign feedback_re = second_half ? diff_re : in_re;
  assign feedback_im = second_half ? (rotate ? plus_im : minus_im) : in_im;

endmodule
