// FFT butterfly stage with a flip-flop delay line
module fft_stage_register #(
  parameter int DELAY = 1
) (
  input  logic               clk,
  input  logic               second_half,
  input  logic               rotate,
  input  logic               halve,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic [31:0]        line [DELAY];
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] feedback_re;
  logic signed [15:0] feedback_im;

  assign head_re = line[DELAY-1][31:16];
  assign head_im = line[DELAY-1][15:0];

  fft_butterfly u_butterfly (
    .head_re     (head_re),
    .head_im     (head_im),
    .in_re       (in_re),
    .in_im       (in_im),
    .second_half (second_half),
    .rotate      (rotate),
    .halve       (halve),
    .out_re      (sum_re),
    .out_im      (sum_im),
    .feedback_re (feedback_re),
    .feedback_im (feedback_im)
  );

  // Shift the delay line
  always_ff @(posedge clk) begin
    line[0] <= {feedback_re, feedback_im};
    for (int i = 1; i < DELAY; i++) begin
      line[i] <= line[i-1];
    end
  end

  // Register the stage output
  always_ff @(posedge clk) begin
    out_re <= sum_re;
    out_im <= sum_im;
  end

endmodule
