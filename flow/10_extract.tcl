# Extraction of the routed layout for the ECO
source flow/settings.tcl
set start [clock milliseconds]

# Extract in a session of its own. After an extraction in the ECO's session, the detailed
# router read the stored wires with 946,000 false markers after its first pass or stopped
# on DRT-1010 (run R10); reloaded without one, it read none.
set ::clock_tree_built 1
open_stage $flow_dir/9_route.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

# Scale capacitance as sign-off does, 1.12 at the slow corner and 0.88 at the fast one.
# Each factor applies to the extracted values, not to the last scaled ones.
foreach {corner scale} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $flow_dir/9_route_$corner.spef
}
report_runtime extract $start
