// Ingress FIFO, parser and probe table
module ingress #(
  parameter int PROBE_COUNT = 16
) (
  input  logic        clk_fh,
  input  logic        rst_fh_n,
  input  logic        fh_valid,
  output logic        fh_ready,
  input  logic [31:0] fh_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_fifo_n,
  input  logic        scan_en,
  input  logic        init_done,
  output logic        sample_valid,
  output logic [13:0] sample_data,
  output logic        ctrl_update_enable,
  output logic        ctrl_probe_enable,
  output logic        ctrl_observe_enable,
  output logic [2:0]  ctrl_avg_length,
  output logic [3:0]  ctrl_step,
  output logic [8:0]  ctrl_obs_delay,
  output logic        commit_request,
  output logic        cfg_valid,
  output logic [6:0]  cfg_bin,
  output logic [63:0] cfg_data,
  input  logic        cfg_ready,
  input  logic [6:0]  probe_bin,
  output logic        probe_hit,
  output logic [15:0] probe_re,
  output logic [15:0] probe_im
);

  logic        beat_available;
  logic [31:0] beat;
  logic        beat_pop;
  logic        probe_write;
  logic [5:0]  probe_write_entry;
  logic        probe_write_enable;
  logic [6:0]  probe_write_bin;
  logic [15:0] probe_write_re;
  logic [15:0] probe_write_im;

  ingress_fifo u_fifo (
    .clk_fh     (clk_fh),
    .rst_fh_n   (rst_fh_n),
    .fh_valid   (fh_valid),
    .fh_ready   (fh_ready),
    .fh_data    (fh_data),
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_fifo_n (rst_fifo_n),
    .core_ready (init_done),
    .read_valid (beat_available),
    .read_data  (beat),
    .read_pop   (beat_pop)
  );

  ingress_parser #(
    .PROBE_COUNT (PROBE_COUNT)
  ) u_parser (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .beat_available      (beat_available),
    .beat_in             (beat),
    .beat_pop            (beat_pop),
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
    .probe_write         (probe_write),
    .probe_write_entry   (probe_write_entry),
    .probe_write_enable  (probe_write_enable),
    .probe_write_bin     (probe_write_bin),
    .probe_write_re      (probe_write_re),
    .probe_write_im      (probe_write_im)
  );

  ingress_probe_table #(
    .PROBE_COUNT (PROBE_COUNT)
  ) u_probe_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (probe_write),
    .write_entry    (probe_write_entry),
    .write_enable   (probe_write_enable),
    .write_bin      (probe_write_bin),
    .write_re       (probe_write_re),
    .write_im       (probe_write_im),
    .probes_enabled (ctrl_probe_enable),
    .probe_bin      (probe_bin),
    .probe_hit      (probe_hit),
    .probe_re       (probe_re),
    .probe_im       (probe_im)
  );

endmodule
