// Gourami-DPD top level
module gourami_dpd
  import gourami_pkg::*;
#(
  parameter int PROBE_COUNT = 16
) (
  input  logic        clk_core,
  input  logic        clk_fh,
  input  logic        clk_dac,
  input  logic        clk_obs,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_fh_n,
  input  logic        rst_dac_n,
  input  logic        rst_obs_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        fh_valid,
  output logic        fh_ready,
  input  logic [31:0] fh_data,
  output logic        dac_valid,
  output logic [15:0] dac_data,
  input  logic [13:0] adc_data
);

  // clocks
  logic core_clk;
  logic fh_clk;
  logic dac_clk;
  logic obs_clk;

  // resets
  logic core_reset_n;
  logic fifo_core_reset_n;
  logic fifo_fh_reset_n;
  logic dac_side_reset_n;
  logic dac_core_reset_n;
  logic obs_side_reset_n;
  logic obs_core_reset_n;

  // ingress
  logic        sample_valid;
  logic [13:0] sample_data;
  logic        ctrl_update_enable;
  logic        ctrl_probe_enable;
  logic        ctrl_observe_enable;
  logic [2:0]  ctrl_avg_length;
  logic [3:0]  ctrl_step;
  logic [8:0]  ctrl_obs_delay;
  logic        commit_request;
  logic        cfg_valid;
  logic [6:0]  cfg_bin;
  logic [63:0] cfg_data;
  logic        cfg_ready;
  logic [6:0]  probe_bin;
  logic        probe_hit;
  logic [15:0] probe_re;
  logic [15:0] probe_im;

  // schedule
  logic        sched_run;
  logic        sched_lead;
  logic [9:0]  sched_cycle;
  // Cycle copies for the spectral unit, coefficient store, averager and output stage
  logic [9:0]  sched_cycle_copy [4];
  logic [2:0]  sched_block;
  logic [1:0]  sched_age;
  logic        obs_frame;
  logic        obs_bad;
  logic signed [9:0] obs_delay_step;
  logic        init_done;
  logic        coefficients_ready;
  logic        accumulators_ready;
  logic        dac_running;

  // engine input and output
  logic        fwd_valid;
  logic        fwd_first;
  logic [1:0]  fwd_tag;
  logic [15:0] fwd_re;
  logic [15:0] fwd_im;
  logic        inv_valid;
  logic        inv_first;
  logic [15:0] inv_re;
  logic [15:0] inv_im;
  logic        engine_in_valid;
  logic        engine_in_first;
  logic [1:0]  engine_in_tag;
  logic [15:0] engine_in_re;
  logic [15:0] engine_in_im;
  logic        engine_out_valid;
  logic        engine_out_first;
  logic [1:0]  engine_out_tag;
  logic [7:0]  engine_out_index;
  logic [15:0] engine_out_re;
  logic [15:0] engine_out_im;

  // coefficient and averager traffic
  logic        coef_rd_en;
  logic [6:0]  coef_rd_bin;
  logic [63:0] coef_rd_data;
  logic        avg_rd_en;
  logic [7:0]  avg_rd_word;
  logic [31:0] avg_rd_data;
  logic        upd_rd_en;
  logic [6:0]  upd_rd_bin;
  logic [63:0] upd_rd_data;
  logic        upd_wr_en;
  logic [6:0]  upd_wr_bin;
  logic [63:0] upd_wr_data;
  logic        update_commit;

  // Chains are stitched in layout
  assign scan_out = 8'd0;

  // Select the scan clock in shift mode
  clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  clock_mux u_fh_clock_mux (
    .clk_func  (clk_fh),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fh_clk)
  );

  clock_mux u_dac_clock_mux (
    .clk_func  (clk_dac),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (dac_clk)
  );

  clock_mux u_obs_clock_mux (
    .clk_func  (clk_obs),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (obs_clk)
  );

  // Release each reset in its own domain
  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  // Clear each crossing structure when either side is reset. The FIFO's core side and the
  // DAC side take the assertion at an edge of their own clock, so that no register outside
  // their reset samples a clear between edges. The FIFO's framer side is cleared by the
  // core side's clear, so its cleared write pointer can only reach a core side that is
  // already held clear, whatever the delays of the layout.
  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_fifo_core_reset (
    .clk         (core_clk),
    .rst_async_n (rst_core_n & rst_fh_n),
    .scan_mode   (scan_mode),
    .rst_n       (fifo_core_reset_n)
  );

  reset_sync u_fifo_fh_reset (
    .clk         (fh_clk),
    .rst_async_n (fifo_core_reset_n),
    .scan_mode   (scan_mode),
    .rst_n       (fifo_fh_reset_n)
  );

  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_dac_side_reset (
    .clk         (dac_clk),
    .rst_async_n (rst_dac_n & rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (dac_side_reset_n)
  );

  reset_sync u_obs_side_reset (
    .clk         (obs_clk),
    .rst_async_n (rst_obs_n & rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (obs_side_reset_n)
  );

  // Core copies follow the far side's own release, so the core never acts on
  // a side that is still held in reset. The core uses both copies as levels in
  // its logic, so they are asserted at a clk_core edge as well.
  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_dac_core_reset (
    .clk         (core_clk),
    .rst_async_n (dac_side_reset_n),
    .scan_mode   (scan_mode),
    .rst_n       (dac_core_reset_n)
  );

  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_obs_core_reset (
    .clk         (core_clk),
    .rst_async_n (obs_side_reset_n),
    .scan_mode   (scan_mode),
    .rst_n       (obs_core_reset_n)
  );

  // Framer stream, registers and probe table
  ingress #(
    .PROBE_COUNT (PROBE_COUNT)
  ) u_ingress (
    .clk_fh              (fh_clk),
    .rst_fh_n            (fifo_fh_reset_n),
    .fh_valid            (fh_valid),
    .fh_ready            (fh_ready),
    .fh_data             (fh_data),
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .rst_fifo_n          (fifo_core_reset_n),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .sample_valid        (sample_valid),
    .sample_data         (sample_data),
    .ctrl_update_enable  (ctrl_update_enable),
    .ctrl_probe_enable   (ctrl_probe_enable),
    .ctrl_observe_enable (ctrl_observe_enable),
    .ctrl_avg_length     (ctrl_avg_length),
    .ctrl_step           (ctrl_step),
    .ctrl_obs_delay      (ctrl_obs_delay),
    .commit_request      (commit_request),
    .cfg_valid           (cfg_valid),
    .cfg_bin             (cfg_bin),
    .cfg_data            (cfg_data),
    .cfg_ready           (cfg_ready),
    .probe_bin           (probe_bin),
    .probe_hit           (probe_hit),
    .probe_re            (probe_re),
    .probe_im            (probe_im)
  );

  // Start the schedule once both memories are initialized
  assign init_done = coefficients_ready & accumulators_ready;

  assembler u_assembler (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .sample_valid        (sample_valid),
    .sample_data         (sample_data),
    .init_done           (init_done),
    .ctrl_observe_enable (ctrl_observe_enable),
    .ctrl_obs_delay      (ctrl_obs_delay),
    .clk_obs             (obs_clk),
    .rst_obs_n           (obs_side_reset_n),
    .obs_reset_n         (obs_core_reset_n),
    .adc_data            (adc_data),
    .dac_reset_n         (dac_core_reset_n),
    .dac_running         (dac_running),
    .sched_run           (sched_run),
    .sched_lead          (sched_lead),
    .sched_cycle         (sched_cycle),
    .sched_cycle_copy    (sched_cycle_copy),
    .sched_block         (sched_block),
    .sched_age           (sched_age),
    .obs_frame           (obs_frame),
    .obs_bad             (obs_bad),
    .obs_delay_step      (obs_delay_step),
    .fwd_valid           (fwd_valid),
    .fwd_first           (fwd_first),
    .fwd_tag             (fwd_tag),
    .fwd_re              (fwd_re),
    .fwd_im              (fwd_im)
  );

  // Merge the engine inputs, the slots never overlap
  assign engine_in_valid = fwd_valid | inv_valid;
  assign engine_in_first = inv_valid ? inv_first : fwd_first;
  assign engine_in_tag   = inv_valid ? TAG_INVERSE : fwd_tag;
  assign engine_in_re    = inv_valid ? inv_re : fwd_re;
  assign engine_in_im    = inv_valid ? inv_im : fwd_im;

  fft_engine u_fft_engine (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (engine_in_valid),
    .in_first  (engine_in_first),
    .in_tag    (engine_in_tag),
    .in_re     (engine_in_re),
    .in_im     (engine_in_im),
    .out_valid (engine_out_valid),
    .out_first (engine_out_first),
    .out_tag   (engine_out_tag),
    .out_index (engine_out_index),
    .out_re    (engine_out_re),
    .out_im    (engine_out_im)
  );

  spectral u_spectral (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .sched_run    (sched_run),
    .sched_lead   (sched_lead),
    .sched_cycle  (sched_cycle_copy[0]),
    .sched_block  (sched_block),
    .sched_age    (sched_age),
    .obs_frame    (obs_frame),
    .fwd_valid    (engine_out_valid),
    .fwd_first    (engine_out_first),
    .fwd_tag      (engine_out_tag),
    .fwd_index    (engine_out_index),
    .fwd_re       (engine_out_re),
    .fwd_im       (engine_out_im),
    .coef_rd_en   (coef_rd_en),
    .coef_rd_bin  (coef_rd_bin),
    .coef_rd_data (coef_rd_data),
    .probe_bin    (probe_bin),
    .probe_hit    (probe_hit),
    .probe_re     (probe_re),
    .probe_im     (probe_im),
    .avg_rd_en    (avg_rd_en),
    .avg_rd_word  (avg_rd_word),
    .avg_rd_data  (avg_rd_data),
    .inv_valid    (inv_valid),
    .inv_first    (inv_first),
    .inv_re       (inv_re),
    .inv_im       (inv_im)
  );

  coefficient_store u_coefficient_store (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sched_run      (sched_run),
    .sched_cycle    (sched_cycle_copy[1]),
    .spec_rd_en     (coef_rd_en),
    .spec_rd_bin    (coef_rd_bin),
    .spec_rd_data   (coef_rd_data),
    .upd_rd_en      (upd_rd_en),
    .upd_rd_bin     (upd_rd_bin),
    .upd_rd_data    (upd_rd_data),
    .upd_wr_en      (upd_wr_en),
    .upd_wr_bin     (upd_wr_bin),
    .upd_wr_data    (upd_wr_data),
    .cfg_valid      (cfg_valid),
    .cfg_bin        (cfg_bin),
    .cfg_data       (cfg_data),
    .cfg_ready      (cfg_ready),
    .commit_request (commit_request),
    .update_commit  (update_commit),
    .init_done      (coefficients_ready)
  );

  averager u_averager (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .sched_run          (sched_run),
    .sched_lead         (sched_lead),
    .sched_cycle        (sched_cycle_copy[2]),
    .sched_age          (sched_age),
    .obs_frame          (obs_frame),
    .obs_bad            (obs_bad),
    .obs_delay_step     (obs_delay_step),
    .ctrl_update_enable (ctrl_update_enable),
    .ctrl_avg_length    (ctrl_avg_length),
    .ctrl_step          (ctrl_step),
    .obs_valid          (engine_out_valid),
    .obs_first          (engine_out_first),
    .obs_tag            (engine_out_tag),
    .obs_index          (engine_out_index),
    .obs_re             (engine_out_re),
    .obs_im             (engine_out_im),
    .avg_rd_en          (avg_rd_en),
    .avg_rd_word        (avg_rd_word),
    .avg_rd_data        (avg_rd_data),
    .upd_rd_en          (upd_rd_en),
    .upd_rd_bin         (upd_rd_bin),
    .upd_rd_data        (upd_rd_data),
    .upd_wr_en          (upd_wr_en),
    .upd_wr_bin         (upd_wr_bin),
    .upd_wr_data        (upd_wr_data),
    .update_commit      (update_commit),
    .init_done          (accumulators_ready)
  );

  // Inverse output to the DAC
  output_stage u_output_stage (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .sched_run   (sched_run),
    .sched_lead  (sched_lead),
    .sched_cycle (sched_cycle_copy[3]),
    .sched_age   (sched_age),
    .inv_valid   (engine_out_valid),
    .inv_first   (engine_out_first),
    .inv_tag     (engine_out_tag),
    .inv_index   (engine_out_index),
    .inv_re      (engine_out_re),
    .inv_im      (engine_out_im),
    .clk_dac     (dac_clk),
    .rst_dac_n   (dac_side_reset_n),
    .dac_reset_n (dac_core_reset_n),
    .dac_running (dac_running),
    .dac_valid   (dac_valid),
    .dac_data    (dac_data)
  );

endmodule
