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
  input  logic       dac_reset_n,
  input  logic       dac_running,
  output logic       obs_frame,
  output logic       obs_bad,
  output logic signed [9:0] obs_delay_step,
  output logic [8:0] window_start,
  output logic       window_lost
);

  localparam logic [9:0] LAST_CYCLE = 10'(BLOCK_CYCLES - 1);
  localparam logic [8:0] OVERLAP    = 9'd32;
  localparam logic [8:0] TWO_BLOCKS = 9'd448;

  // The DAC side launches the first new sample of a block 12 core cycles
  // after its running level rises, and the level reaches the core two
  // cycles after that edge
  localparam logic [9:0] LAUNCH_AFTER_SEEN = 10'd10;

  // Start the window one address later than the overlap alone gives. The
  // count taken in the launch cycle stands for the ADC edges up to about
  // three core cycles earlier, so the sample after it is the one nearest
  // the launch.
  localparam logic [8:0] WINDOW_LEAD = OVERLAP - 9'd1;

  logic [8:0] count_gray_core;
  logic [8:0] count_binary;
  logic [8:0] obs_count;
  logic [8:0] expected_count;
  logic [8:0] reference_delay;
  logic       reference_valid;
  logic       reset_seen;
  logic       observe_taken;
  logic       running_seen;
  logic       running_held;
  logic [9:0] launch_cycle;
  logic       output_period;
  logic       block_launch;
  logic       dac_watch;
  logic       dac_down;
  logic       dac_missed;
  logic       even_start;
  logic       even_launch;
  logic       window_moved;
  logic       pending;
  logic       pending_bad;
  logic signed [9:0] pending_delay_step;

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

  // Find the launch cycle from the DAC side's running level
  sync_bit u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dac_running),
    .q     (running_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_held <= 1'b0;
      launch_cycle <= 10'(DAC_LAUNCH_CYCLE);
    end else begin
      running_held <= running_seen;
      if (running_seen & ~running_held & sched_run) begin
        launch_cycle <= sched_cycle + LAUNCH_AFTER_SEEN;
      end
    end
  end

  // Take the enable at the start of an even block and place its window at
  // the block's DAC launch in the next period
  assign output_period = sched_run & ~sched_lead & (sched_age != 2'd0);
  assign block_launch  = output_period & (sched_cycle == launch_cycle);
  assign even_start    = sched_run & ~sched_lead & (sched_cycle == 10'd0) & ~sched_block[0];
  assign even_launch   = block_launch & sched_block[0];
  assign window_moved  = (obs_count != expected_count) | (ctrl_obs_delay != reference_delay);

  // Watch the DAC side from the first launch of a run. A block is spoiled if
  // the side stopped at any time from the previous launch to its last sample,
  // because the side starts again only at a block's first new sample.
  assign dac_down = dac_watch & (~dac_reset_n | ~running_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_watch  <= 1'b0;
      dac_missed <= 1'b0;
    end else if (!sched_run) begin
      dac_watch  <= 1'b0;
      dac_missed <= 1'b0;
    end else if (block_launch) begin
      dac_watch  <= 1'b1;
      dac_missed <= ~dac_reset_n | ~running_seen;
    end else begin
      dac_missed <= dac_missed | dac_down;
    end
  end

  // The reference window and a clk_obs reset seen while the schedule is
  // stopped are kept, so that the first window of a restarted run is
  // compared with the last one before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      observe_taken   <= 1'b0;
      pending         <= 1'b0;
      pending_bad     <= 1'b0;
      pending_delay_step <= 10'sd0;
      reference_valid <= 1'b0;
      reset_seen      <= 1'b0;
      obs_frame       <= 1'b0;
      obs_bad         <= 1'b0;
      obs_delay_step  <= 10'sd0;
    end else if (!sched_run) begin
      observe_taken   <= 1'b0;
      pending         <= 1'b0;
      obs_frame       <= 1'b0;
      obs_bad         <= 1'b0;
      obs_delay_step  <= 10'sd0;
      if (!obs_reset_n) begin
        reset_seen <= 1'b1;
      end
    end else begin
      if (even_start) begin
        observe_taken <= ctrl_observe_enable;
      end

      // Compare with the previous window, also across paused blocks and restarts
      if (even_launch & observe_taken) begin
        pending         <= 1'b1;
        pending_bad     <= ~obs_reset_n | ~dac_reset_n | ~running_seen | dac_missed
                         | (reference_valid & (reset_seen | window_moved));
        pending_delay_step <= reference_valid ? $signed({1'b0, ctrl_obs_delay}) - $signed({1'b0, reference_delay})
                                              : 10'sd0;
        reference_valid <= 1'b1;
        reset_seen      <= ~obs_reset_n;
      end else begin
        if (!obs_reset_n) begin
          pending_bad <= 1'b1;
          reset_seen  <= 1'b1;
        end
        if (dac_down) begin
          pending_bad <= 1'b1;
        end
      end

      // Carry the observation into period n+2. A capture reset after the
      // window was placed spoils it, and so does a DAC stop before the
      // block's last sample, so the flag also rises during the frame.
      if (sched_cycle == LAST_CYCLE) begin
        obs_frame   <= pending;
        obs_bad     <= pending_bad;
        obs_delay_step <= pending ? pending_delay_step : 10'sd0;
        pending     <= 1'b0;
      end else if (!obs_reset_n | (dac_down & (sched_cycle <= launch_cycle))) begin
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
