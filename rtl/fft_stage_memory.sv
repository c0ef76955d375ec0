// FFT butterfly stage with an SRAM delay line
module fft_stage_memory #(
  parameter int DELAY = 128
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               second_half,
  input  logic               rotate,
  input  logic               halve,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // A word written from the write register is read DELAY - 3 cycles later, so that with the
  // read cycle and the capture register it meets the input DELAY cycles after it was formed.
  localparam logic [7:0] READ_OFFSET = 8'(3 - DELAY);

  logic [7:0]         write_address;
  logic [7:0]         read_address;
  logic [31:0]        write_word;
  logic [31:0]        read_data;
  logic [31:0]        capture;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] feedback_re;
  logic signed [15:0] feedback_im;

  // Advance the write address every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
    end else begin
      write_address <= write_address + 8'd1;
    end
  end

  // Read at a fixed offset from the write address. A second counter reset to a nonzero value
  // falls out of step in a two-state simulation that holds the reset from time zero, because
  // this gated clock does not tick during that reset.
  assign read_address = write_address + READ_OFFSET;

  // Delay line, port A writes and port B reads
  sram_2p_256x32 u_line (
    .scan_en (scan_en),
    .a_clk   (clk),
    .a_en    (1'b1),
    .a_we    (1'b1),
    .a_addr  (write_address),
    .a_wdata (write_word),
    .a_rdata (),
    .b_clk   (clk),
    .b_en    (1'b1),
    .b_we    (1'b0),
    .b_addr  (read_address),
    .b_wdata (32'd0),
    .b_rdata (read_data)
  );

  // Capture the read data
  always_ff @(posedge clk) begin
    capture <= read_data;
  end

  fft_butterfly u_butterfly (
    .head_re     (capture[31:16]),
    .head_im     (capture[15:0]),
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

  // Register the write word and the stage output
  always_ff @(posedge clk) begin
    write_word <= {feedback_re, feedback_im};
    out_re     <= sum_re;
    out_im     <= sum_im;
  end

endmodule
