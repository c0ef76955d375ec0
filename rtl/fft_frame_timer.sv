// FFT frame timer
module fft_frame_timer #(
  parameter int WIDTH = 8,
  parameter int DELAY = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       start_tag,
  output logic [WIDTH-1:0] position,
  output logic [1:0]       tag,
  output logic             armed,
  output logic             next_start
);

  // Hand the frame on DELAY cycles after its first sample
  assign next_start = armed & (position == WIDTH'(DELAY - 1));

  // Count positions from the first sample, then run free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (start) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // Hold the frame until it is handed on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      tag   <= 2'd0;
    end else if (start) begin
      armed <= 1'b1;
      tag   <= start_tag;
    end else if (next_start) begin
      armed <= 1'b0;
    end
  end

endmodule
