// Observation window placement
module assembler_window
  import gourami_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sched_run,
  input  logic       sched_lead,
  input  logic [9:0] sched_cycle,
  input  logic [2:0] sched_block,
  input  logic [1:0] sched_age,
  input  logic       ctrl_observe_enable,
  input  logic [8:0] ctrl_obs_delay,
  input  logic       obs_reset_n,
  input  logic [8:0] count_gray,
  output logic       obs_frame,
  output logic       obs_bad,
  output logic       obs_later,
  output logic       obs_earlier,
  output logic signed [9:0] obs_delay_step,
  output logic [8:0] window_start,
  output logic       window_lost
);

  localparam logic [9:0] LAST_CYCLE = 10'(BLOCK_CYCLES - 1);
  localparam logic [8:0] OVERLAP    = 9'd32;
  localparam logic [8:0] TWO_BLOCKS = 9'd448;

  // Start the window one address later than the overlap alone gives. The
  // port flop, the buffer write and the synchronizer leave the count taken
  // at the launch cycle one sample behind the DAC launch on average, and the
  // clk_dac phase moves that by up to half a sample either way.
  localparam logic [8:0] WINDOW_LEAD = OVERLAP - 9'd1;

  logic [8:0] count_gray_core;
  logic [8:0] count_binary;
  logic [8:0] obs_count;
  logic [8:0] expected_count;
  logic [8:0] reference_delay;
  logic       reference_valid;
  logic       reset_seen;
  logic       observe_taken;
  logic       even_start;
  logic       even_launch;
  logic       window_moved;
  logic       pending;
  logic       pending_bad;
  logic       pending_later;
  logic       pending_earlier;
  logic signed [9:0] pending_delay_step;
  logic       count_compared;

  // Synchronize the ADC write count
  for (genvar i = 0; i < 9; i++) begin : g_count_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (count_gray[i]),
      .q     (count_gray_core[i])
    );
  end

  for (genvar i = 0; i < 9; i++) begin : g_count_binary
    assign count_binary[i] = ^count_gray_core[8:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_count <= 9'd0;
    end else begin
      obs_count <= count_binary;
    end
  end

  // Take the enable at the start of an even block and place its window at
  // the block's DAC launch in the next period
  assign even_start   = sched_run & ~sched_lead & (sched_cycle == 10'd0) & ~sched_block[0];
  assign even_launch  = sched_run & ~sched_lead & (sched_age != 2'd0) & (sched_cycle == 10'(DAC_LAUNCH_CYCLE)) & sched_block[0];
  assign window_moved = (obs_count != expected_count) | (ctrl_obs_delay != reference_delay);
  assign count_compared = reference_valid & ~reset_seen & obs_reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      observe_taken   <= 1'b0;
      pending         <= 1'b0;
      pending_bad     <= 1'b0;
      pending_later   <= 1'b0;
      pending_earlier <= 1'b0;
      pending_delay_step <= 10'sd0;
      reference_valid <= 1'b0;
      reset_seen      <= 1'b0;
      obs_frame       <= 1'b0;
      obs_bad         <= 1'b0;
      obs_later       <= 1'b0;
      obs_earlier     <= 1'b0;
      obs_delay_step  <= 10'sd0;
    end else if (!sched_run) begin
      observe_taken   <= 1'b0;
      pending         <= 1'b0;
      reference_valid <= 1'b0;
      reset_seen      <= 1'b0;
      obs_frame       <= 1'b0;
      obs_bad         <= 1'b0;
      obs_later       <= 1'b0;
      obs_earlier     <= 1'b0;
      obs_delay_step  <= 10'sd0;
    end else begin
      if (even_start) begin
        observe_taken <= ctrl_observe_enable;
      end

      // Compare with the previous window, also across paused blocks
      if (even_launch & observe_taken) begin
        pending         <= 1'b1;
        pending_bad     <= ~obs_reset_n | (reference_valid & (reset_seen | window_moved));
        pending_later   <= count_compared & (obs_count == expected_count + 9'd1);
        pending_earlier <= count_compared & (obs_count == expected_count - 9'd1);
        pending_delay_step <= reference_valid ? $signed({1'b0, ctrl_obs_delay}) - $signed({1'b0, reference_delay})
                                              : 10'sd0;
        reference_valid <= 1'b1;
        reset_seen      <= ~obs_reset_n;
      end else if (!obs_reset_n) begin
        pending_bad <= 1'b1;
        reset_seen  <= 1'b1;
      end

      // Carry the observation into period n+2. A capture reset after the
      // window was placed spoils it, so the flag also rises during the frame.
      if (sched_cycle == LAST_CYCLE) begin
        obs_frame   <= pending;
        obs_bad     <= pending_bad;
        obs_later   <= pending & pending_later;
        obs_earlier <= pending & pending_earlier;
        obs_delay_step <= pending ? pending_delay_step : 10'sd0;
        pending     <= 1'b0;
      end else if (!obs_reset_n) begin
        obs_bad <= obs_frame;
      end
    end
  end

  // A capture reset restarts the write count at 0, so a window placed from the
  // old count would meet the new writes. Hold it lost until the next placement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_lost <= 1'b0;
    end else if (!obs_reset_n) begin
      window_lost <= 1'b1;
    end else if (even_launch & observe_taken) begin
      window_lost <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (even_launch & observe_taken) begin
      expected_count  <= obs_count + TWO_BLOCKS;
      reference_delay <= ctrl_obs_delay;
      window_start    <= obs_count - WINDOW_LEAD + ctrl_obs_delay;
    end else if (even_launch) begin
      expected_count <= expected_count + TWO_BLOCKS;
    end
  end

endmodule
