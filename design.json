{
  "top": "gourami_dpd",
  "files": [
    "rtl/gourami_pkg.sv",
    "rtl/assembler.sv",
    "rtl/assembler_capture.sv",
    "rtl/assembler_schedule.sv",
    "rtl/assembler_window.sv",
    "rtl/averager.sv",
    "rtl/averager_multiplier.sv",
    "rtl/averager_prefix_adder.sv",
    "rtl/averager_update.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coefficient_store.sv",
    "rtl/fft_booth_rows.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_frame_timer.sv",
    "rtl/fft_product_tree.sv",
    "rtl/fft_stage_memory.sv",
    "rtl/fft_stage_register.sv",
    "rtl/fft_twiddle_multiplier.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/ingress.sv",
    "rtl/ingress_fifo.sv",
    "rtl/ingress_parser.sv",
    "rtl/ingress_probe_table.sv",
    "rtl/output_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/spectral.sv",
    "rtl/spectral_multiplier.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/gourami_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_fh",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_dac",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "clk_obs",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fh_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gourami_dpd_tb",
    "files": [
      "tb/gourami_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,obsdrift,fhresetcycle +seed=1",
      "+test=resets +seed=1",
      "+test=resets,dacreset,dacresetcycle +seed=2",
      "+test=malformed,stall,saturation,probes,burst,coefficients +seed=1",
      "+test=obsreset,delayrestart,stalehold,slowdrift +seed=1",
      "+test=ppm,obsppm +seed=1",
      "+test=loop,windowphase +seed=1",
      "+test=adapt,drift,zeroset,tonedelay,delayjump +seed=1",
      "+test=adapt,restartpass +seed=2",
      "+test=adapt,obsppm20,obsppm50 +seed=10",
      "+test=tones,slopereset +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gourami_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
