# Constraints of one mode on the routed block
source flow/settings.tcl

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow_dir/9_route.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
if {![file exists constraints/$mode.sdc]} {
  error "views: FLOW_MODE is $mode, and constraints/$mode.sdc does not exist"
}
file mkdir $views_dir
puts "views: $mode mode, reading $database"

# Read the layout at both corners
read_timing_views
read_db $database

# Extract the routed wires
set rules $platform/IHP_rcx_patterns.rules
if {![file exists $rules]} {
  error "views: extraction rules $rules do not exist"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Load each corner with its capacitance
# The rules are nominal, and sign-off times the slow corner at 1.12 times their
# capacitance and the fast at 0.88. extract_parasitics gives the timer nothing, so each
# corner is loaded through a SPEF that is then removed. Each adjust_rc factor applies
# to the extracted values, not to those of the call before.
foreach {corner scale} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  set parasitics $views_dir/gourami_dpd_${mode}_$corner.spef
  write_spef $parasitics
  read_spef -corner $corner $parasitics
  file delete $parasitics
}
puts "views: parasitics extracted from the routed wires, capacitance times 1.12 slow and 0.88 fast"

# Read the constraints
# The port budgets count from the registers' mean clock arrival only once the trees are
# marked as built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the constraints as read
set sdc $views_dir/gourami_dpd_$mode.sdc
write_sdc -no_timestamp $sdc

# Check the clocks
set handle [open $sdc]
set text [read $handle]
close $handle
set clocks [regexp -all -line {^create_clock } $text]
if {!$clocks} {
  error "views: $sdc defines no clock"
}
if {![regexp -line {^set_propagated_clock } $text]} {
  error "views: $sdc does not propagate its clocks"
}
puts "views: wrote $sdc, $clocks clocks"
