# Gourami-DPD sign-off configuration for the flat level gourami_dpd
include = ["signoff/gourami_dpd.limits.toml", "signoff/gourami_dpd.coverage.toml", "signoff/gourami_dpd.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/10_clock_late.odb"
def = "build/flow/10_clock_late.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_assembler.u_window.g_count_sync[*].u_sync.d_reg", "u_ingress.u_fifo.g_read_sync[*].u_sync.d_reg", "u_ingress.u_fifo.g_write_sync[*].u_sync.d_reg", "u_ingress.u_fifo.read_side_up_reg", "u_output_stage.start_level_reg"]
reason = "Gray-coded FIFO pointers and ADC write count, and single levels that change once per restart, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_stage.dac_running_reg"]
reason = "DAC-side running level, which rises once per start of the DAC side, into a two-stage synchronizer. The core times the block launch from its arrival, and a metastable first stage moves that by one core cycle, a quarter sample of window placement."

[[crossing]]
scheme = "reset"
from = ["rst_obs_n"]
to = ["u_obs_side_reset.u_stage1", "u_obs_side_reset.u_stage2"]
reason = "monitor reset, asserted asynchronously and released through the clk_obs reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fh_n"]
to = ["u_fifo_core_reset.u_stage1"]
reason = "framer reset, sampled at the data input of the FIFO's clk_core reset synchronizer, so the FIFO's core side is cleared at a clk_core edge"

[[crossing]]
scheme = "reset"
from = ["u_fifo_core_reset.u_stage2"]
to = ["u_fifo_fh_reset.u_stage1", "u_fifo_fh_reset.u_stage2"]
reason = "the FIFO core side's clear into the clk_fh reset synchronizer of the framer side, which asserts at once and releases at clk_fh edges, so the framer side is cleared only after the core side"

[[crossing]]
scheme = "reset"
from = ["rst_dac_n"]
to = ["u_dac_side_reset.u_stage1"]
reason = "DAC reset, sampled at the data input of the clk_dac reset synchronizer's first stage, so the DAC side is cleared and released at clk_dac edges"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "u_dac_side_reset.u_stage2", "u_obs_side_reset.u_stage2"]
reason = "core reset, and the far-side resets copied into the core through reset synchronizers of their own, each sampled at its first stage's data input"

[[crossing]]
scheme = "qualified"
from = ["u_output_stage.start_address[*]_reg"]
to = ["u_output_stage.read_address[*]_reg"]
reason = "start address held for the whole block and loaded by the DAC side only after the synchronized start level rises"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.entries[*]_reg"]
to = ["u_ingress.probe_write_bin[*]_reg", "u_ingress.probe_write_enable_reg", "u_ingress.u_parser.address[*]_reg", "u_ingress.u_parser.beat[*]_reg"]
reason = "FIFO words read by the core only after the synchronized write pointer shows them, and held until the read pointer passes"

# ---------------------------------------------------------------- hand-off views
# make views builds them from the routed database, and make views-commit copies them here
[[rebuilt]]
committed = "views/gourami_dpd.lef"
built = "build/views/gourami_dpd.lef"

[[rebuilt]]
committed = "views/gourami_dpd_*.lib"
built = "build/views/gourami_dpd_*.lib"

[[rebuilt]]
committed = "views/gourami_dpd_*.sdc"
built = "build/views/gourami_dpd_*.sdc"

[[rebuilt]]
committed = "views/gourami_dpd.pinorder"
built = "build/views/gourami_dpd.pinorder"
