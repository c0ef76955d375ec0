# Gourami-DPD scan shift mode

# ---------------------------------------------------------------- clocks
# The tester clock reaches every register through the four clock muxes.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ---------------------------------------------------------------- mode
# Shift mode: the clock muxes select scan_clk and every scan flop and clock gate shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Tester, on scan_clk
set tester_clock [at_mean_arrival scan_clk]
set_input_delay {*}$tester_clock -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester_clock -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester_clock -min 0.0 [get_ports {scan_out[*]}]

# The tester holds the functional inputs and ignores the functional outputs while it
# shifts. The inputs are asynchronous here, and one scan_clk period bounds both, in place
# of a port budget.
set functional_inputs [get_ports {fh_valid fh_data[*] adc_data[*]}]
set functional_outputs [get_ports {fh_ready dac_valid dac_data[*]}]
set_max_delay 40.0 -ignore_clock_latency -from $functional_inputs
set_max_delay 40.0 -ignore_clock_latency -to $functional_outputs
# Held inputs and ignored outputs carry no hold requirement during shift.
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs

# Asynchronous resets enter the reset synchronizers only, which shift like every other
# register. The tester holds the resets inactive, and the bound is one scan_clk period.
set reset_ports [get_ports {rst_core_n rst_fh_n rst_dac_n rst_obs_n}]
# The two synchronizers that take a raw reset at a data input need a launch for the bound
# to time that path.
set_input_delay 0.0 -clock scan_clk [get_ports {rst_core_n rst_fh_n rst_dac_n}]
set reset_stages [get_pins {u_core_reset.u_stage*/RESET_B u_obs_side_reset.u_stage*/RESET_B u_fifo_core_reset.u_stage1/D u_dac_side_reset.u_stage1/D}]
set_max_delay 40.0 -ignore_clock_latency -from $reset_ports -to $reset_stages
# A held reset has no removal requirement during shift.
set_false_path -hold -from $reset_ports -to $reset_stages
