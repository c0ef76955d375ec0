// Block assembler
module assembler
  import gourami_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [13:0] sample_data,
  input  logic        init_done,
  input  logic        ctrl_observe_enable,
  input  logic [8:0]  ctrl_obs_delay,
  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic        obs_reset_n,
  input  logic [13:0] adc_data,
  input  logic        dac_reset_n,
  input  logic        dac_running,
  output logic        sched_run,
  output logic        sched_lead,
  output logic [9:0]  sched_cycle,
  output logic [9:0]  sched_cycle_copy [4],
  output logic [2:0]  sched_block,
  output logic [1:0]  sched_age,
  output logic        obs_frame,
  output logic        obs_bad,
  output logic signed [9:0] obs_delay_step,
  output logic        fwd_valid,
  output logic        fwd_first,
  output logic [1:0]  fwd_tag,
  output logic [15:0] fwd_re,
  output logic [15:0] fwd_im
);

  // Reads start this many cycles before the frame so that sample 0 leaves
  // the squarer pipeline at cycle 0 and observation sample 0 at OBS_START.
  localparam logic [9:0] FORWARD_READ_START = 10'(BLOCK_CYCLES - 6);
  localparam logic [9:0] OBSERVE_READ_START = 10'(OBS_START - 4);
  localparam logic [8:0] FIRST_BASE         = 9'd480;
  localparam logic [8:0] BLOCK_ADVANCE      = 9'd224;
  localparam logic [7:0] OVERLAP            = 8'd32;
  localparam logic [13:0] SQUARE_MAX        = 14'd8191;

  // schedule and input buffer
  logic        anchor;
  logic [8:0]  samples_written;
  logic [15:0] input_read_data;

  // forward read
  logic        forward_active;
  logic [7:0]  forward_position;
  logic [8:0]  forward_address;
  logic [8:0]  forward_base;
  logic        first_block;
  logic        forward_zero;
  logic        read_valid;
  logic        read_first;
  logic        read_zero;

  // squarer
  logic [13:0] sample_capture;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_zero;
  logic [13:0] sample_held;
  logic [13:0] magnitude;
  logic        magnitude_valid;
  logic        magnitude_first;
  logic [13:0] sample_product;
  logic [13:0] product_high;
  logic [13:0] product_cross;
  logic [13:0] product_low;
  logic        product_valid;
  logic        product_first;
  logic [26:0] square;
  logic [13:0] square_rounded;
  logic [13:0] square_limited;

  // observation
  logic        capture_write;
  logic [8:0]  capture_address;
  logic [15:0] capture_data;
  logic [8:0]  count_gray;
  logic [8:0]  window_start;
  logic        window_lost;
  logic        observe_active;
  logic [7:0]  observe_position;
  logic [8:0]  observe_address;
  logic [15:0] observe_read_data;
  logic        observe_read_valid;
  logic        observe_read_first;
  logic        observe_read_lost;
  logic [13:0] observe_capture;
  logic        observe_capture_valid;
  logic        observe_capture_first;

  assembler_schedule u_schedule (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_valid    (sample_valid),
    .init_done       (init_done),
    .sched_run       (sched_run),
    .sched_lead      (sched_lead),
    .sched_cycle     (sched_cycle),
    .sched_cycle_copy (sched_cycle_copy),
    .sched_block     (sched_block),
    .sched_age       (sched_age),
    .anchor          (anchor),
    .samples_written (samples_written)
  );

  // Input buffer, sample i at address i mod 512
  sram_2p_512x16 u_input_buffer (
    .scan_en (scan_en),
    .a_clk   (clk),
    .a_en    (sample_valid),
    .a_we    (1'b1),
    .a_addr  (samples_written),
    .a_wdata ({{2{sample_data[13]}}, sample_data}),
    .a_rdata (),
    .b_clk   (clk),
    .b_en    (forward_active),
    .b_we    (1'b0),
    .b_addr  (forward_address),
    .b_wdata (16'd0),
    .b_rdata (input_read_data)
  );

  // Step through the 256 samples of the next block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_active   <= 1'b0;
      forward_position <= 8'd0;
      forward_address  <= 9'd0;
      forward_base     <= FIRST_BASE;
      first_block      <= 1'b0;
      forward_zero     <= 1'b0;
    end else if (anchor) begin
      forward_active <= 1'b0;
      forward_base   <= FIRST_BASE;
      first_block    <= 1'b1;
    end else if (!sched_run) begin
      forward_active <= 1'b0;
    end else if (sched_cycle == FORWARD_READ_START) begin
      forward_active   <= 1'b1;
      forward_position <= 8'd0;
      forward_address  <= forward_base;
      forward_base     <= forward_base + BLOCK_ADVANCE;
      first_block      <= 1'b0;
      forward_zero     <= first_block;
    end else if (forward_active) begin
      forward_active   <= forward_position != 8'd255;
      forward_position <= forward_position + 8'd1;
      forward_address  <= forward_address + 9'd1;
    end
  end

  // The overlap of block 0 has no earlier samples and reads as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_first    <= 1'b0;
      read_zero     <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_zero  <= 1'b0;
    end else begin
      read_valid    <= forward_active & sched_run;
      read_first    <= forward_active & (forward_position == 8'd0);
      read_zero     <= forward_zero & (forward_position < OVERLAP);
      capture_valid <= read_valid & sched_run;
      capture_first <= read_first;
      capture_zero  <= read_zero;
    end
  end

  // Capture the read data at the macro
  always_ff @(posedge clk) begin
    sample_capture <= input_read_data[13:0];
  end

  // Square in three stages: magnitude, partial products, sum and round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      product_valid   <= 1'b0;
      product_first   <= 1'b0;
    end else begin
      magnitude_valid <= capture_valid & sched_run;
      magnitude_first <= capture_first;
      product_valid   <= magnitude_valid & sched_run;
      product_first   <= magnitude_first;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_zero) begin
      sample_held <= 14'd0;
      magnitude   <= 14'd0;
    end else begin
      sample_held <= sample_capture;
      magnitude   <= sample_capture[13] ? 14'(-sample_capture) : sample_capture;
    end
    sample_product <= sample_held;
    product_high   <= magnitude[13:7] * magnitude[13:7];
    product_cross  <= magnitude[13:7] * magnitude[6:0];
    product_low    <= magnitude[6:0] * magnitude[6:0];
  end

  assign square         = ({13'd0, product_high} << 14) + ({13'd0, product_cross} << 8) + {13'd0, product_low};
  assign square_rounded = 14'((square + 27'd4096) >> 13);
  assign square_limited = (square_rounded > SQUARE_MAX) ? SQUARE_MAX : square_rounded;

  // Observation capture on the ADC clock
  assembler_capture u_capture (
    .clk_obs       (clk_obs),
    .rst_obs_n     (rst_obs_n),
    .adc_data      (adc_data),
    .write_enable  (capture_write),
    .write_address (capture_address),
    .write_data    (capture_data),
    .count_gray    (count_gray)
  );

  sram_2p_512x16 u_observation_buffer (
    .scan_en (scan_en),
    .a_clk   (clk_obs),
    .a_en    (capture_write),
    .a_we    (1'b1),
    .a_addr  (capture_address),
    .a_wdata (capture_data),
    .a_rdata (),
    .b_clk   (clk),
    .b_en    (observe_active & ~window_lost),
    .b_we    (1'b0),
    .b_addr  (observe_address),
    .b_wdata (16'd0),
    .b_rdata (observe_read_data)
  );

  assembler_window u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sched_run           (sched_run),
    .sched_lead          (sched_lead),
    .sched_cycle         (sched_cycle),
    .sched_block         (sched_block),
    .sched_age           (sched_age),
    .ctrl_observe_enable (ctrl_observe_enable),
    .ctrl_obs_delay      (ctrl_obs_delay),
    .obs_reset_n         (obs_reset_n),
    .count_gray          (count_gray),
    .dac_reset_n         (dac_reset_n),
    .dac_running         (dac_running),
    .obs_frame           (obs_frame),
    .obs_bad             (obs_bad),
    .obs_delay_step      (obs_delay_step),
    .window_start        (window_start),
    .window_lost         (window_lost)
  );

  // Step through the observation window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      observe_active   <= 1'b0;
      observe_position <= 8'd0;
      observe_address  <= 9'd0;
    end else if (!sched_run) begin
      observe_active <= 1'b0;
    end else if (obs_frame & (sched_cycle == OBSERVE_READ_START)) begin
      observe_active   <= 1'b1;
      observe_position <= 8'd0;
      observe_address  <= window_start;
    end else if (observe_active) begin
      observe_active   <= observe_position != 8'd255;
      observe_position <= observe_position + 8'd1;
      observe_address  <= observe_address + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      observe_read_valid    <= 1'b0;
      observe_read_first    <= 1'b0;
      observe_read_lost     <= 1'b0;
      observe_capture_valid <= 1'b0;
      observe_capture_first <= 1'b0;
    end else begin
      observe_read_valid    <= observe_active & sched_run;
      observe_read_first    <= observe_active & (observe_position == 8'd0);
      observe_read_lost     <= window_lost;
      observe_capture_valid <= observe_read_valid & sched_run;
      observe_capture_first <= observe_read_first;
    end
  end

  // Capture the read data at the macro, zeros for a lost window
  always_ff @(posedge clk) begin
    observe_capture <= observe_read_lost ? 14'd0 : observe_read_data[13:0];
  end

  // Drive the engine input, forward and observation frames never overlap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_first <= 1'b0;
      fwd_tag   <= TAG_FORWARD;
      fwd_re    <= 16'd0;
      fwd_im    <= 16'd0;
    end else if (observe_capture_valid & sched_run) begin
      fwd_valid <= 1'b1;
      fwd_first <= observe_capture_first;
      fwd_tag   <= TAG_OBSERVE;
      fwd_re    <= {observe_capture, 2'b00};
      fwd_im    <= 16'd0;
    end else if (product_valid & sched_run) begin
      fwd_valid <= 1'b1;
      fwd_first <= product_first;
      fwd_tag   <= TAG_FORWARD;
      fwd_re    <= {sample_product, 2'b00};
      fwd_im    <= {square_limited, 2'b00};
    end else begin
      fwd_valid <= 1'b0;
      fwd_first <= 1'b0;
      fwd_tag   <= TAG_FORWARD;
      fwd_re    <= 16'd0;
      fwd_im    <= 16'd0;
    end
  end

endmodule
