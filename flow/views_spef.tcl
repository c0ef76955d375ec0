# Parasitics of the routed block
source flow/settings.tcl

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow_dir/9_route.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir
puts "views: reading $database"
read_db $database

# Extract the routed wires
set rules $platform/IHP_rcx_patterns.rules
if {![file exists $rules]} {
  error "views: extraction rules $rules do not exist"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Write and count the nets
# The capacitance is the rules' nominal. Sign-off and the timing views scale it to
# each corner, 1.12 times at the slow corner and 0.88 times at the fast.
set spef $views_dir/gourami_dpd.spef
write_spef $spef
set handle [open $spef]
set nets 0
while {[gets $handle line] >= 0} {
  if {[string match {\*D_NET *} $line]} { incr nets }
}
close $handle
if {!$nets} {
  error "views: $spef has no nets"
}
puts "views: wrote $spef, $nets nets"
