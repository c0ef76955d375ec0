# Detailed placement and placement reports
source flow/settings.tcl
set start [clock milliseconds]

open_stage $flow_dir/5_global_place.odb
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Legalize, repair setup against the placed wires, and legalize what the repair moved
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports_dir/6_check_placement.rpt

# ---------------------------------------------------------------- checks
connect_supplies
check_supplies place
check_macros place
check_constraints place
write_db $flow_dir/6_place.odb
write_def $flow_dir/6_place.def

# ---------------------------------------------------------------- reports
# Utilization and cell counts
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set summary [dict create \
  placed_cells $cells \
  cell_area_um2 [format %.0f $cell_area] \
  macro_area_um2 [format %.0f $macro_area] \
  core_area_um2 [format %.0f $core_area] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]]

# Setup at the slow corner with ideal clocks
estimate_parasitics -placement
with_output_to_variable timing {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 3
  check_setup -verbose
}
set handle [open $reports_dir/6_timing.rpt w]
puts $handle $timing
close $handle
# Worst paths with their depth: cells and, of those, cells other than buffers and inverters
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1]
set paths [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 9]
set handle [open $reports_dir/6_worst_paths.rpt w]
foreach path $paths {
  set cells 0
  set logic 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    incr cells
    if {![regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]]} { incr logic }
  }
  set line [format "%7.3f ns  %s -> %s  %d cells, %d logic" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $cells $logic]
  puts "place: path $line"
  puts $handle $line
}
close $handle
dict set summary setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set summary setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Congestion from a global route of the placed cells, read from the router's own report
set route_start [clock milliseconds]
set route_log $reports_dir/6_global_route.rpt
utl::teeFileBegin $route_log
global_route -verbose -allow_congestion -congestion_report_file $reports_dir/6_congestion.rpt
utl::teeFileEnd
set handle [open $route_log]
set routing [read $handle]
close $handle
if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) / +(\d+) / +(\d+)} $routing -> usage horizontal vertical overflow]} {
  error "place: the global route report has no total"
}
regexp {Total wirelength: ([0-9]+)} $routing -> wirelength
dict set summary global_route_usage_pct $usage
dict set summary global_route_overflow $overflow
dict set summary global_route_wirelength_um $wirelength
dict set summary global_route_minutes [format %.1f [expr {([clock milliseconds] - $route_start) / 60000.0}]]

set handle [open $reports_dir/6_place_summary.rpt w]
dict for {key value} $summary {
  puts "place: $key $value"
  puts $handle "$key $value"
}
close $handle

# Layout picture
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports_dir/6_place.png
report_runtime place $start
