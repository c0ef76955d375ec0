# FIFO reset paths of the routed layout
source flow/settings.tcl
set ::clock_tree_built 1
open_stage $flow_dir/10_clock_late.odb
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/10_clock_late_$corner.spef }
puts "fifo: the core side's clear to the framer side's reset synchronizer"
report_checks -from [get_pins u_fifo_core_reset.u_stage2/CLK] -to [get_pins {u_fifo_fh_reset.u_stage1/RESET_B u_fifo_fh_reset.u_stage2/RESET_B}] -path_delay max -corner slow -format full_clock_expanded -digits 3
puts "fifo: the framer reset port to the core side's synchronizer"
report_checks -from [get_ports rst_fh_n] -to [get_pins u_fifo_core_reset.u_stage1/D] -path_delay max -corner slow -digits 3
