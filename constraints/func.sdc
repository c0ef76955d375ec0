# Gourami-DPD functional mode

# ---------------------------------------------------------------- clocks
# Each clock is defined at its port, since the clock muxes pass it while scan_mode is low.
create_clock -name clk_core -period 8.138 [get_ports clk_core]
create_clock -name clk_fh -period 16.276 [get_ports clk_fh]
create_clock -name clk_dac -period 32.552 [get_ports clk_dac]
create_clock -name clk_obs -period 32.552 [get_ports clk_obs]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.2442 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4883 [get_clocks clk_fh]
set_clock_uncertainty -setup 0.9766 [get_clocks clk_dac]
set_clock_uncertainty -setup 0.9766 [get_clocks clk_obs]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fh clk_dac clk_obs}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ---------------------------------------------------------------- mode
# Functional mode: the clock muxes select the functional clocks and every scan enable is low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Framer, on clk_fh
set framer_clock [at_mean_arrival clk_fh]
set_input_delay {*}$framer_clock -max 7.3 [get_ports {fh_valid fh_data[*]}]
set_input_delay {*}$framer_clock -min 0.0 [get_ports {fh_valid fh_data[*]}]
set_output_delay {*}$framer_clock -max 7.3 [get_ports fh_ready]
set_output_delay {*}$framer_clock -min 0.0 [get_ports fh_ready]

# DAC, on clk_dac
set dac_clock [at_mean_arrival clk_dac]
set_output_delay {*}$dac_clock -max 13.0 [get_ports {dac_valid dac_data[*]}]
set_output_delay {*}$dac_clock -min 0.0 [get_ports {dac_valid dac_data[*]}]

# Monitor ADC, on clk_obs
set adc_clock [at_mean_arrival clk_obs]
set_input_delay {*}$adc_clock -max 16.3 [get_ports {adc_data[*]}]
set_input_delay {*}$adc_clock -min 0.0 [get_ports {adc_data[*]}]

# The scan ports carry nothing in functional mode: the tester holds scan_in and ignores
# scan_out. scan_in is an asynchronous input here, and one clk_core period bounds both.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 8.138 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# A held input and an ignored output carry no hold requirement.
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Asynchronous resets enter the reset synchronizers only. The bound keeps the port-to-
# synchronizer delay under one clk_core period. The assertion then reaches the registers
# through the synchronizers' clear arcs, untimed like any asynchronous assertion, except
# at the FIFO's core side and the DAC side, whose synchronizers take the reset at the
# first stage's data input and assert it at an edge of their own clock.
set reset_ports [get_ports {rst_core_n rst_fh_n rst_dac_n rst_obs_n}]
# The two synchronizers that take a raw reset at a data input need a launch for the bound
# to time that path. Each port is given the clock of the side it is sampled on.
set_input_delay 0.0 -clock clk_core [get_ports {rst_core_n rst_fh_n}]
set_input_delay 0.0 -clock clk_dac [get_ports rst_dac_n]
set reset_stages [get_pins {u_core_reset.u_stage*/RESET_B u_obs_side_reset.u_stage*/RESET_B u_fifo_core_reset.u_stage1/D u_dac_side_reset.u_stage1/D}]
set_max_delay 8.138 -ignore_clock_latency -from $reset_ports -to $reset_stages
# Release is resynchronized in each domain, so no removal check applies at the ports.
set_false_path -hold -from $reset_ports -to $reset_stages

# ---------------------------------------------------------------- crossings
# Every bound below is one clk_core period, the shortest period on either side.

# Ingress FIFO, clk_fh to clk_core. The write pointer crosses in Gray code, so its bits
# must arrive within one period of the faster clock for the synchronizer to see one step.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_fh] -to [get_pins u_ingress.u_fifo.g_write_sync*.u_sync.u_stage1/D]
# A Gray pointer bit is sampled by a synchronizer, so its hold window is meaningless.
set_false_path -hold -from [get_clocks clk_fh] -to [get_pins u_ingress.u_fifo.g_write_sync*.u_sync.u_stage1/D]

# The FIFO entries are read by the core only after the synchronized pointer shows them,
# at least two clk_core cycles after the write, so they need one period only.
set_max_delay 8.138 -ignore_clock_latency -from [get_cells u_ingress.u_fifo.entries*] -to [get_clocks clk_core]
# The entry is held stable while the core reads it, so hold across the clocks cannot fail.
set_false_path -hold -from [get_cells u_ingress.u_fifo.entries*] -to [get_clocks clk_core]

# Ingress FIFO, clk_core to clk_fh: the read pointer in Gray code and the read side's state
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_ingress.u_fifo.g_read_sync*.u_sync.u_stage1/D u_ingress.u_fifo.u_read_side_sync.u_stage1/D}]
# Both are sampled by synchronizers, so their hold window is meaningless.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_ingress.u_fifo.g_read_sync*.u_sync.u_stage1/D u_ingress.u_fifo.u_read_side_sync.u_stage1/D}]

# Observation buffer, clk_obs to clk_core. The macro's two ports are timed on their own
# clocks, and the core follows the ADC write count, which crosses in Gray code.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_obs] -to [get_pins u_assembler.u_window.g_count_sync*.u_sync.u_stage1/D]
# The count is sampled by synchronizers, so its hold window is meaningless.
set_false_path -hold -from [get_clocks clk_obs] -to [get_pins u_assembler.u_window.g_count_sync*.u_sync.u_stage1/D]

# Output buffer, clk_core to clk_dac. The macro's two ports are timed on their own clocks,
# and the DAC side starts on a synchronized level and then loads the start address.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_output_stage.u_start_sync.u_stage1/D]
# The start level is sampled by a synchronizer, so its hold window is meaningless.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_output_stage.u_start_sync.u_stage1/D]

# The start address is set one core cycle before the level rises and then held for the
# whole block, so the DAC side loads it at least two clk_dac cycles after it settles.
set_max_delay 8.138 -ignore_clock_latency -from [get_cells u_output_stage.start_address*] -to [get_clocks clk_dac]
# The address is held stable while the DAC side loads it, so hold cannot fail.
set_false_path -hold -from [get_cells u_output_stage.start_address*] -to [get_clocks clk_dac]

# DAC side to the core: the running level, which rises once per start of the DAC side and
# times the block launch in the core.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_dac] -to [get_pins u_assembler.u_window.u_running_sync.u_stage1/D]
# The level is sampled by a synchronizer, so its hold window is meaningless.
set_false_path -hold -from [get_clocks clk_dac] -to [get_pins u_assembler.u_window.u_running_sync.u_stage1/D]

# Reset copies: the core-side copy of each far-side reset takes that reset at the data
# input of its own reset_sync, so it is asserted and released at clk_core edges.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks {clk_dac clk_obs}] -to [get_pins {u_dac_core_reset.u_stage1/D u_obs_core_reset.u_stage1/D}]
# Both copies are resynchronized in the core, so their hold window is meaningless.
set_false_path -hold -from [get_clocks {clk_dac clk_obs}] -to [get_pins {u_dac_core_reset.u_stage1/D u_obs_core_reset.u_stage1/D}]

# FIFO framer side: its reset synchronizer is cleared by the core side's clear, which
# asserts at a clk_core edge. The assertion is asynchronous to clk_fh and the release is
# resynchronized there, so the bound is one clk_core period and no removal check applies.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_fifo_fh_reset.u_stage*/RESET_B]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_fifo_fh_reset.u_stage*/RESET_B]

# ---------------------------------------------------------------- scheduled offsets
# Planned early offsets of the SRAM clk_core clock pins, built by the clock tree. An early
# macro clock gives its read and its input hold the offset, and takes it from input setup.
# The tables take the kit's slow Liberty (clock slew 0.06 to 0.19 ns, data slew 0.03 to
# 0.19 ns, load 1.4 to 34 fF) and the plan's per-pin figures. Slack is at zero offset,
# from the synthesized netlist with ideal clocks, 5% derate and 3% uncertainty.
#
#   macro             clock to DOUT   DIN/BM setup   DIN/BM hold slow   DIN/BM hold fast
#   2P 512x16         6.27-6.49 ns    -0.73..-0.49   0.59-0.85 ns       0.21-0.33 ns
#   2P 256x32         5.17-5.40 ns    -0.95..-0.71   0.81-1.07 ns       0.29-0.41 ns
#   2P 512x32         6.46-6.69 ns    -0.95..-0.70   0.81-1.07 ns       0.29-0.41 ns
#   1P 256x64         5.07-5.29 ns    -0.97..-0.67   0.78-1.09 ns       0.28-0.42 ns
#   1P 256x48         5.17-5.40 ns    -1.00..-0.76   0.86-1.11 ns       0.31-0.43 ns
#   (ADDR hold 0.58-1.00 slow and 0.22-0.42 fast, MEN and WEN setup up to 0.56 ns)
#
# Each offset lies between its two bounding paths: the read into the capture register
# (slack grows by the offset) and the write path into the macro's inputs (slack shrinks by
# it). The input hold at the slow corner sets its least value.
#
#   clock pin                                       ns      read bound: capture register, slack     write bound: launch register, slack          hold
#   u_assembler.u_input_buffer.u_macro/A_CLK        0.70    none, write only                         u_ingress.sample_valid_reg, 6.96             -0.57
#   u_assembler.u_input_buffer.u_macro/B_CLK        0.70    u_assembler.sample_capture_reg, 1.01     u_assembler.forward_active_reg, 6.97         -0.55
#   u_assembler.u_observation_buffer.u_macro/B_CLK  0.70    u_assembler.observe_capture_reg, 1.01    u_assembler.observe_active_reg, 6.97         -0.55
#   u_output_stage.u_output_buffer.u_macro/A_CLK    0.70    none, read on clk_dac                    u_output_stage.u_output_buffer.a_en_reg, 7.01 -0.59
#   u_fft_engine.u_stage0.u_line.u_macro/A_CLK      0.90    none, write only                         u_fft_engine.u_stage0.u_line.a_addr_reg, 8.06 -0.79
#   u_fft_engine.u_stage0.u_line.u_macro/B_CLK      0.90    u_fft_engine.u_stage0.capture_reg, 2.17  u_fft_engine.u_stage0.u_line.a_addr_reg, 6.76 -0.39
#   u_fft_engine.u_stage1.u_line.u_macro/A_CLK      0.90    none, write only                         u_fft_engine.u_stage1.u_line.a_addr_reg, 8.06 -0.79
#   u_fft_engine.u_stage1.u_line.u_macro/B_CLK      0.90    u_fft_engine.u_stage1.capture_reg, 2.17  u_fft_engine.u_stage1.u_line.a_addr_reg, 6.78 -0.39
#   u_spectral.u_ping_pong.u_macro/A_CLK            0.85    u_spectral.capture_a_reg, 0.80           u_spectral.a_en_q_reg, 6.99                  -0.79
#   u_spectral.u_ping_pong.u_macro/B_CLK            0.85    u_spectral.avg_rd_data_reg, 0.80         u_spectral.b_write_q_reg, 5.91               -0.77
#   u_coefficient_store.u_memory.u_macro/A_CLK      0.90    u_coefficient_store.spec_rd_data_reg, 2.28  u_averager.upd_wr_bin_reg, 4.38           -0.55
#   u_averager.g_accumulator[0].u_accumulator.u_macro/A_CLK
#                                                   0.90    u_averager.capture_reg, 2.17             u_averager.upd_wr_data_reg, 4.56             -0.73
#   u_averager.g_accumulator[1].u_accumulator.u_macro/A_CLK
#                                                   0.90    u_averager.capture_reg, 2.17             u_averager.upd_wr_data_reg, 4.12             -0.73
#   u_averager.g_accumulator[2].u_accumulator.u_macro/A_CLK
#                                                   0.90    u_averager.capture_reg, 2.17             u_averager.capture_reg, 4.61                 -0.62
#
# The accumulators read into u_averager.capture and write back the saturated sum from the
# same register, so the read bound and the accumulation's write bound run through it. Both
# ports of an FFT delay line take one offset, since the engine's clock gate clocks them
# together. The clk_obs and clk_dac ports of the observation and output buffers keep none.
