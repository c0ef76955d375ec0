# Detailed routing
source flow/settings.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_stage $flow_dir/9_global_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Diodes where a net's metal would collect more charge than its gates allow. The margin
# is wide, since the detailed router's wires run longer than the global route's: with 20%,
# 16 nets still broke the rule after detailed routing (run R2).
repair_antennas sg13g2_antennanp -iterations 10 -ratio_margin 40 -allow_congestion
check_placement -verbose -report_file_name $reports_dir/9_check_placement.rpt

# Fill the free sites ahead of detailed routing, which then routes round them
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
connect_supplies

# Detailed route on more threads; the result repeats at this fixed count
set_thread_count 12
detailed_route -output_drc $reports_dir/9_route_drc.rpt -verbose 1

# Repair what the detailed wires break, with diodes beside the gates and a detailed route
# of the changed nets. The global route's estimate missed 19 nets (run R4).
proc antenna_violations {report} {
  check_antennas -report_file $report
  set handle [open $report]
  set count [regexp -all -line {^Net:\s+\S+} [read $handle]]
  close $handle
  return $count
}
for {set round 1} {$round <= 3} {incr round} {
  set violations [antenna_violations $reports_dir/9_route_antenna_$round.rpt]
  puts "route: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  remove_fillers
  set existing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set existing $inst [$inst getLocation] }
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  # Legalize the new diodes only, with the routed cells held where their wires end. Left
  # free, legalization moved the diode ANTENNA_125 by 11.3 um after the first detailed
  # route, and the router, which traces again only the nets that changed, left it off its
  # net (run R9, an open in sign-off's LVS). A routed cell that the diode placement itself
  # moved has its nets' wires taken off, so that the router traces them again.
  dict for {inst location} $existing { $inst setPlacementStatus LOCKED }
  detailed_placement
  set moved 0
  dict for {inst location} $existing {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] eq $location} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  puts "route: antenna round $round, $moved routed cells moved, their nets to be routed again"
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route -output_drc $reports_dir/9_route_drc.rpt -verbose 1
}

set_thread_count 4

# ---------------------------------------------------------------- checks
set violations [antenna_violations $reports_dir/9_route_antenna.rpt]
puts "route: $violations nets over the antenna ratio after detailed routing"
check_supplies route
check_macros route
write_db $flow_dir/9_route.odb
write_def $flow_dir/9_route.def

# Layout picture
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports_dir/9_route.png
report_runtime route $start
