# Global routing and repair against the routed lengths
source flow/settings.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_stage $flow_dir/8_repair_shift.odb
set_propagated_clock [all_clocks]

# Routing layers and the congestion model of the placement stages. The clock trunk keeps
# its double-width rule on Metal4 and Metal5 but may use every signal layer: held to
# Metal4 and Metal5, trunk nets could not cross the SRAMs, whose obstructions reach Metal4,
# and the global route did not converge round the delay lines.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Take the double-width rule off the clock trunk. The global router gives up the rule
# of one net at a time where it congests and then starts its iterations again, which
# did not end in 40 minutes; the trunk is routed at default width.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Route every net and return the overflow that the router reports
proc route_all {} {
  global reports_dir
  set route_log $reports_dir/9_global_route.rpt
  utl::teeFileBegin $route_log
  global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $reports_dir/9_congestion.rpt
  utl::teeFileEnd
  set handle [open $route_log]
  set routing [read $handle]
  close $handle
  if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) / +(\d+) / +(\d+)} $routing -> usage horizontal vertical overflow]} {
    error "route: the global route report has no total"
  }
  puts "route: global route usage $usage%, overflow $overflow"

  # A few gcells at the SRAM corners can stay over capacity after ten iterations (13 at
  # the mouths of the channel between accumulators 1 and 2 in run R15): route again with
  # more negotiation before the overflow is taken as the round's
  if {$overflow > 0} {
    utl::teeFileBegin $route_log
    global_route -verbose -allow_congestion -congestion_iterations 50 -congestion_report_file $reports_dir/9_congestion.rpt
    utl::teeFileEnd
    set handle [open $route_log]
    set routing [read $handle]
    close $handle
    if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) / +(\d+) / +(\d+)} $routing -> usage horizontal vertical overflow]} {
      error "route: the global route report has no total"
    }
    puts "route: global route again with 50 iterations, usage $usage%, overflow $overflow"
  }
  estimate_parasitics -global_routing
  return $overflow
}

# Print each clock's mean and latest register arrival at the slow corner, on the routed
# lengths, since the tree stage's estimate misses the detours
proc report_clocks {when} {
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} { lappend values [expr {[dict get $corners slow] * 1e9}] }
    }
    if {![llength $values]} continue
    puts [format "route: %s, %s from %.3f to %.3f ns, mean %.3f ns" $when $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

proc report_slack {when} {
  puts [format "route: %s, setup WNS %.3f ns, hold WNS %.3f ns" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

route_all
report_slack "after global route"
report_clocks "global route"

# Repair against the routed lengths. Placement sees no detour round a macro, and the
# write data of accumulator 0, whose pins face north, missed setup by 8 ns (run R1).
# The margins cover the detailed router's detours: the estimate with the fitted wire RC
# read 4% less capacitance than the extraction on the worst nets (run record P6), but up
# to 28% less on single nets, such as accumulator 1's A_DOUT[9], which sign-off read at
# 65.69 fF against the pin's 64 (run R5).
#
# Runs R7 to R14 repaired design rules here against a slew target of 0.8 ns, to make
# repair_design buffer long wires that weak gates drove on R6's worst paths. On R14 that
# target inserted 3,007 buffers in 1,604 nets, put on each wire's straight path, over the
# SRAMs too, and their legalization moved 1,767 cells by over 20 um; without it the design
# repair inserted 492 buffers in 449 nets and moved 170 cells (run R15). The setup repair
# buffers and sizes the weak drivers of critical wires itself, and sign-off's slew check
# is the kit's, so the design repair now keeps the Liberty and constraint limits. The
# timing repairs leave misses of their own (R15's routed database had 33, slew up to
# 3.48 ns against 2.51 and fanout up to 14 against 8), so each round ends with a design
# repair as well.

# Legalize after a repair and report how far cells moved. repair_design puts the buffers
# of a long wire on its straight path, over the SRAMs too, and the setup repair sizes up
# cells where rows are already full; legalizing both after the setup repair moved cells by
# up to 280 um in run R14, behind the repair's back (setup +0.096 ns before, -8.636 ns
# after). Each repair therefore works on the positions that the previous one legalized.
proc legalize {label} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set before $inst [$inst getLocation]
  }

  # Hold the clock trees still: a clock buffer moved aside by a sized-up neighbour moves
  # its registers' arrival, and R14's round 1 read the latest core register 0.53 ns later
  set locked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend locked $inst
        break
      }
    }
  }
  foreach inst $locked { $inst setPlacementStatus FIRM }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  connect_supplies
  global reports_dir
  set route_log $reports_dir/9_incremental_route.rpt
  utl::teeFileBegin $route_log
  global_route -end_incremental -allow_congestion
  utl::teeFileEnd
  set handle [open $route_log]
  set ::incremental_congested [regexp {GRT-0115} [read $handle]]
  close $handle
  estimate_parasitics -global_routing
  set far 0
  set most 0.0
  set moves {}
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
    if {$moved > 20} {
      incr far
      lappend moves [list $moved [$inst getName] [[$inst getMaster] getName] [expr {$x0 / double($units)}] [expr {$y0 / double($units)}]]
    }
    if {$moved > $most} { set most $moved }
  }
  puts [format "route: %s, legalization moved %d cells by over 20 um, at most %.1f um, with %d clock cells held" $label $far $most [llength $locked]]
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 7] {
    puts [format "route:   moved %.1f um: %s (%s) from %.1f, %.1f" {*}$move]
  }
  report_checks -path_delay max -corner slow -group_path_count 6 -endpoint_path_count 1 -format end -digits 3
  return $most
}

# A round: design repair and its legalization, then setup and hold repair, legalized,
# repeated while the legalization costs setup
proc repair_round {round} {
  repair_design -slew_margin 20 -cap_margin 35
  legalize "round $round, design repair"
  report_slack "round $round, after the design repair"
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
    repair_timing -hold -hold_margin 0.1
    legalize "round $round, timing repair $pass"
    report_slack "round $round, after timing repair $pass"
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0 && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} break
  }

  # Repair the slew, capacitance and fanout that the timing repairs left over. On R15's
  # kept round this took the misses from 12 to 3 at no cost in setup or hold.
  repair_design -slew_margin 20 -cap_margin 35
  legalize "round $round, last design repair"
  report_slack "round $round, after the last design repair"
}

# Repair, then route every net again from the start. The incremental route leaves the
# congestion of the repaired nets in place with a warning only, and one such net crossed
# accumulator 2 on the closed Metal4 as if it were free: the detailed router left it
# shorted to the supplies (run R5). The full route takes it round the macro, and the
# round repeats while that costs setup.
#
# Each round's full route moves setup by up to 0.2 ns either way: in run R7 the rounds
# read -0.669, -0.206 and -0.368 ns, and the last one went on to the detailed route. Each
# round without overflow and with hold of at least -0.01 ns is therefore written, with its
# checks and its path report, and the round with the best setup becomes the stage's
# database. The hold bound allows for the estimate: R7's last round read +0.007 ns of hold
# here and +0.036 ns at sign-off.
set best_round 0
set best_setup -1e9
proc keep_round {round} {
  global flow_dir reports_dir best_round best_setup
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$hold < -0.01 || $setup <= $best_setup} return
  with_output_to_variable paths {
    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {cap slew fanout} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
  }
  check_supplies global_route
  check_macros global_route
  write_db $flow_dir/9_global_route_round.odb
  set handle [open $reports_dir/9_global_route_paths.rpt w]
  puts $handle "# Round $round of the global route's repair"
  puts $handle $paths
  close $handle
  set best_round $round
  set best_setup $setup
}
for {set round 1} {$round <= 3} {incr round} {
  repair_round $round
  report_slack "after repair round $round"
  set overflow [route_all]
  report_slack "after the full route of round $round"
  report_clocks "round $round"
  report_checks -path_delay min -corner fast -group_path_count 8 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay max -corner slow -group_path_count 4 -endpoint_path_count 1 -format end -digits 3

  # The full route moves the clock nets' wires, and hold with them: the multiplier
  # registers, behind the deepest gated branch, read -0.059 ns after round 1's full route
  # and -0.106 ns after a second one that followed a hold repair (run R15). Hold is
  # therefore repaired on the full route's wires and the repair's nets are routed
  # incrementally; the round counts only if that route reports no congestion.
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < -0.01} {
    repair_timing -hold -hold_margin 0.1
    legalize "round $round, hold repair after the full route"
    report_slack "after the hold repair of round $round"
    if {$::incremental_congested} {
      puts "route: round $round, the incremental route of the hold repair left congestion"
      set overflow -1
    }
    report_checks -path_delay min -corner fast -group_path_count 8 -endpoint_path_count 1 -format end -digits 3
  }
  write_db $flow_dir/9_global_route_round_$round.odb
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$overflow == 0} { keep_round $round }
  if {$overflow == 0 && $setup >= -0.05 && $hold >= 0} break
}
if {$best_round == 0} {
  error "route: no round of the global route ends without overflow and with hold of at least -0.01 ns"
}
puts [format "route: round %d kept, setup WNS %.3f ns" $best_round $best_setup]
file rename -force $flow_dir/9_global_route_round.odb $flow_dir/9_global_route.odb
report_runtime global_route $start
