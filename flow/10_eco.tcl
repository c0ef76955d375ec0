# Timing and antenna ECO on the routed layout
source flow/settings.tcl
set start [clock milliseconds]

set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$flow_dir/9_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "10_eco"}]
set ::clock_tree_built 1
open_stage $input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires once, at the rules' nominal values, and load each corner with
# its capacitance scaled as sign-off scales it (1.12 at the slow corner, 0.88 at the fast).
# Each factor applies to the extracted values, not to the last scaled ones.
# The timer sees extracted values only through a SPEF file.
define_process_corner -ext_model_index 0 nominal
proc extract_corners {name} {
  global platform flow_dir
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  foreach {corner scale} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $flow_dir/${name}_$corner.spef
    read_spef -corner $corner $flow_dir/${name}_$corner.spef
  }
}
extract_corners ${output}_input

proc report_state {label} {
  with_output_to_variable slew { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set over [llength [regexp -all -inline -line {VIOLATED} $slew]]
  puts [format "eco: %s, setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, %d slew, capacitance or fanout misses" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $over]
}
report_state "extracted"
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {cap slew fanout} -digits 3
  report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -corner fast -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
}
set handle [open $reports_dir/${output}_before.rpt w]
puts $handle $paths
close $handle

# Record every cell's master and place, so that the changed ones can be found
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Put a diode beside each gate that the routed wires overcharge, as the route stage's
# antenna check lists them
set antenna_report $reports_dir/[file rootname [file tail $input]]_antenna.rpt
if {![file exists $antenna_report]} { error "eco: no antenna report $antenna_report" }
set handle [open $antenna_report]
set net_name ""
set pin_name ""
set violations {}
foreach line [split [read $handle] \n] {
  if {[regexp {^Net:\s+(\S+)} $line -> net_name]} continue
  if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} continue
  if {[string match *VIOLATED* $line]} { dict set violations $net_name $inst_name 1 }
}
close $handle
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
dict for {net_name gates} $violations {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "eco: antenna net $net_name is not in the layout" }
  foreach inst_name [dict keys $gates] {
    set gate [$block findInst $inst_name]
    if {$gate eq "NULL"} { error "eco: antenna gate $inst_name is not in the layout" }
    set diode [odb::dbInst_create $block $diode_master antenna_eco_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "eco: $diodes diodes on [dict size $violations] nets that break the antenna rule"
remove_fillers

# Repair against the extracted wires, with the route stage's layers and congestion model,
# since the layout is routed again from this global route. Without them, the second route
# of run R4 ran 3% longer and detoured nets that the repair had not seen.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental -allow_congestion -congestion_iterations 10

# Upsize the clock buffers whose loads see a slow edge, or split their nets where the
# buffer is already the largest. Sign-off holds clock pins to 150 ps at the typical
# corner. The timer gives the worst corner's slew, and on these wire-loaded nets the slow
# corner reads about 15% above the typical one, so the target is 0.17 ns.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch $sizes [[[$driver getInst] getMaster] getName]] < 0} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] > 0.17} {
      lappend slow_nets $net
      break
    }
  }
}
set upsized 0
set split 0
foreach net $slow_nets {
  set inst [[$net getFirstOutput] getInst]
  set size [lsearch $sizes [[$inst getMaster] getName]]
  if {$size < [llength $sizes] - 1} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
    incr upsized
  } else {
    split_clock_net $net
    incr split
  }
}
puts "eco: [llength $slow_nets] clock nets over the slew target, $upsized buffers upsized, $split nets split"

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

# Legalize the new and resized cells around the others, which stay where they were
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Count the new, resized and moved cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} { incr changed }
}
puts "eco: $changed cells new, resized or moved"
global_route -end_incremental -allow_congestion

# Take the detailed wires off every net and route the whole layout again from the global
# route. Kept, the old wires were not taken as a start: the detailed router read them
# back as non-orthogonal at off-grid pins (DRT-1010), and with those nets cleared it
# counted 754,245 markers after its first pass (run R3). Routed again, run R4 came out
# worse than its first route (setup -4.094 ns against -2.331 ns), so the stage is not
# part of the sign-off chain.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Add diodes where the new global route would still break the antenna rule
repair_antennas sg13g2_antennanp -iterations 10 -ratio_margin 40 -allow_congestion

if {[info exists ::env(ECO_SKIP_ROUTE)]} {
  write_db $flow_dir/${output}_unrouted.odb
  report_runtime eco $start
  exit 0
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
set_thread_count 12
detailed_route -output_drc $reports_dir/${output}_drc.rpt -verbose 1
set_thread_count 4

# Extract the new wires and report the result
extract_corners $output
report_state "routed"
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {cap slew fanout} -digits 3
  report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -corner fast -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
}
set handle [open $reports_dir/${output}_after.rpt w]
puts $handle $paths
close $handle

# ---------------------------------------------------------------- checks
check_antennas -report_file $reports_dir/${output}_antenna.rpt
check_placement -verbose -report_file_name $reports_dir/${output}_check_placement.rpt
check_supplies eco
check_macros eco
write_db $flow_dir/$output.odb
write_def $flow_dir/$output.def
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports_dir/$output.png
report_runtime eco $start
