# One round of the timing ECO on the routed layout: ECO_FROM names the routed database and
# its extraction, ECO_TO the result, whose plan flow/10_eco_plan.tcl wrote
source flow/settings.tcl
set start [clock milliseconds]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

set ::clock_tree_built 1
open_stage $flow_dir/$from.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the extraction made in a session of its own. On run R9 this session read the same
# worst setup slack (-0.568 ns) from that extraction as from sign-off's SPEF. Sign-off
# itself reads -0.311 ns there: it times the cells with the flow platform's Liberty
# (revision 0.1.3), and the flow with the kit's (revision 0.1.4), whose cells are about 3%
# slower on that path. The repair below therefore works with that much in hand.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${from}_$corner.spef
}

proc report_state {label} {
  with_output_to_variable slew { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set over [llength [regexp -all -inline -line {VIOLATED} $slew]]
  puts [format "eco: %s, setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, %d slew, capacitance or fanout misses" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $over]
}
proc report_paths {file} {
  with_output_to_variable paths {
    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {cap slew fanout} -digits 3
    report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
    report_checks -path_delay min -corner fast -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
  }
  set handle [open $file w]
  puts $handle $paths
  close $handle
}
report_state "extracted"
report_paths $reports_dir/${to}_before.rpt

# Record every cell's master and place, and the net on each pin
proc cell_states {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
proc pin_nets {block} {
  set pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set pins [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}
remove_fillers
set cells_before [cell_states $block]
set pins_before [pin_nets $block]

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental -allow_congestion

# Apply the resizes chosen in their own session, each at the place where it fits
set handle [open $flow_dir/${to}_plan.txt]
set resized 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the layout" }
  # Set the orientation too, ahead of the place, which it would shift: a cell moved to
  # the next row without it kept its old one, and its rails shorted VDD to VSS (run R11,
  # sign-off's routing check)
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setOrient $orient
  $inst setLocation $x $y
  incr resized
}
close $handle
puts "eco: $resized resizes applied"

# Buffer each net over the slew or capacitance limit at the slow corner, read on the
# extracted wires with the resizes applied. Such a net is not on a failing path, so the
# plan's resizes do not reach it, and its driver may have no larger size: on run R16 an
# sg13g2_a22oi_1 drove a 590 um wire to one register with a 3.36 ns edge, against the
# cells' limit of 2.507 ns. The session aims at 2.2 ns, short of that limit. A buffer takes
# every load of the net and is placed on its driver, then legalized with every other cell
# held, so that the buffer drives the long wire.
set drv_slew_target 2.2
set drv_buffer sg13g2_buf_4
set_max_transition $drv_slew_target [current_design]
with_output_to_variable drv_report { report_check_types -max_slew -max_capacitance -violators -corner slow }
set drv_nets {}
foreach line [split $drv_report \n] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin_name]} {
    error "eco: unparsed line of the design-rule report: $line"
  }
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
    error "eco: design-rule miss at $pin_name on net $net_name, which this step does not buffer"
  }
  dict set drv_nets $net_name $db_net
}
set drv_buffers {}
dict for {net_name db_net} $drv_nets {
  set driver ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $pin_name }
  }
  if {$driver eq "" || [llength [$db_net getBTerms]] || ![llength $loads]} {
    error "eco: net $net_name has no cell driver or no cell load, which this step does not buffer"
  }
  lassign [[$driver getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  # One name at a time: get_pins takes a list of escaped names as one pattern
  set objects {}
  foreach load $loads { lappend objects {*}[get_pins $load] }
  if {[llength $objects] != [llength $loads]} { error "eco: the loads of net $net_name do not all match" }
  set buffer [insert_buffer -buffer_cell $drv_buffer -load_pins $objects \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_drv -net_name eco_drv_net]
  if {$buffer eq "NULL"} { error "eco: no buffer was inserted on net $net_name" }
  # The resizer appends a number to the name given
  set name [get_full_name $buffer]
  lappend drv_buffers $name
  puts "eco: $name ($drv_buffer) placed on [[$driver getInst] getName], driving the [llength $loads] loads of $net_name"
}
# Both corners' cell Liberty limit every pin to 2.5074 ns, so this restores the limit
# that the reports below count against
set_max_transition 2.5074 [current_design]
if {[llength $drv_buffers]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $drv_buffers} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set targets {}
  foreach name $drv_buffers { dict set targets $name [[$block findInst $name] getLocation] }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  dict for {name target} $targets {
    set now [[$block findInst $name] getLocation]
    set distance [expr {abs([lindex $now 0] - [lindex $target 0]) + abs([lindex $now 1] - [lindex $target 1])}]
    puts [format "eco: %s legalized %.2f um from its driver" $name [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    if {$distance > 20 * [$block getDbUnitsPerMicron]} { error "eco: the detailed placer moved $name more than 20 um from its driver" }
  }
}
puts "eco: [llength $drv_buffers] design-rule buffers inserted"

# Check that every cell faces its row's rails, which check_placement does not: R0 and MY
# share a row's rails, MX and R180 the flipped row's
set row_flips {}
foreach row [$block getRows] {
  dict set row_flips [lindex [$row getOrigin] 1] [expr {[$row getOrient] in {MX R180}}]
}
set flipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $row_flips $y]} continue
  if {[dict get $row_flips $y] != ([$inst getOrient] in {MX R180})} { incr flipped }
}
if {$flipped} { error "eco: $flipped cells oriented against their row" }
check_placement -verbose -report_file_name $reports_dir/${to}_check_resized.rpt

# Take the wires off each net with a resized cell on it. The router traces those nets
# again and keeps every other wire.
set cells_after [cell_states $block]
set pins_after [pin_nets $block]
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set changed_cells $name 1 }
}
set removed_cells 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} { incr removed_cells }
}
set reroute {}
foreach {pins other} [list $pins_before $pins_after $pins_after $pins_before] {
  dict for {pin net} $pins {
    set cell [lindex [split $pin /] 0]
    if {![dict exists $other $pin] || [dict get $other $pin] ne $net || [dict exists $changed_cells $cell]} {
      dict set reroute $net 1
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: [dict size $changed_cells] cells new, resized or moved, $removed_cells removed; [dict size $reroute] nets changed, $destroyed of them still had wires, taken off"
global_route -end_incremental -allow_congestion

# Route the changed nets on more threads; the result repeats at this fixed count
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
set_thread_count 12
detailed_route -output_drc $reports_dir/${to}_drc.rpt -verbose 1

# Repair antennas as the route stage does, with every routed cell held
proc antenna_violations {report} {
  check_antennas -report_file $report
  set handle [open $report]
  set count [regexp -all -line {^Net:\s+\S+} [read $handle]]
  close $handle
  return $count
}
for {set round 1} {$round <= 3} {incr round} {
  set violations [antenna_violations $reports_dir/${to}_antenna_$round.rpt]
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  remove_fillers
  set existing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set existing $inst [$inst getLocation] }
  }
  # Without -allow_congestion the diodes' global route marks its guides congested, and
  # the router then refuses them (DRT-0352)
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion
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
  puts "eco: antenna round $round, $moved routed cells moved, their nets to be routed again"
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route -output_drc $reports_dir/${to}_drc.rpt -verbose 1
}
set_thread_count 4

# ---------------------------------------------------------------- checks
set violations [antenna_violations $reports_dir/${to}_antenna.rpt]
puts "eco: $violations nets over the antenna ratio after detailed routing"
check_placement -verbose -report_file_name $reports_dir/${to}_check_placement.rpt
check_supplies eco
check_macros eco
write_db $flow_dir/$to.odb
write_def $flow_dir/$to.def
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports_dir/$to.png

# Extract the new wires for the report only after the database is written, as the
# router must not read wires that an extraction has seen
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
foreach {corner scale} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $flow_dir/${to}_$corner.spef
  read_spef -corner $corner $flow_dir/${to}_$corner.spef
}
report_state "routed"
report_paths $reports_dir/${to}_after.rpt
report_runtime $to $start
