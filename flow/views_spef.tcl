# Parasitics of the routed block
source flow/settings.tcl

# Keep the view sessions to two threads
set_thread_count 2

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow_dir/10_clock_late.odb"}]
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

# Write maximum and minimum RC
# The rules hold nominal figures. Maximum RC is their capacitance times 1.12 and minimum
# RC times 0.88, ground and coupling alike, as sign-off times the slow and fast corners.
# Resistance stays nominal. Each adjust_rc factor applies to the extracted values, not to
# those of the call before.
foreach {extreme scale} {max 1.12 min 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  set spef $views_dir/gourami_dpd_$extreme.spef
  write_spef $spef

  # Count the nets
  set handle [open $spef]
  set nets 0
  while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} { incr nets }
  }
  close $handle
  if {!$nets} {
    error "views: $spef has no nets"
  }
  puts "views: wrote $spef, $nets nets, capacitance times $scale"
}
