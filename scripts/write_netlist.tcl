# Final netlist from the routed database
source flow/settings.tcl

read_db $flow_dir/10_clock_late.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $flow_dir/final.v
puts "netlist: wrote $flow_dir/final.v"
