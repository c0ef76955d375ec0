# Resizes for the ECO
source flow/settings.tcl
set start [clock milliseconds]

# Choose the resizes in a session of its own, so that the ECO's session strips the wires
# of the resized cells' nets only. Each resize that repair makes and takes back leaves
# its nets without wires, and routed again among the kept wires they detoured: with 18 of
# 24 resizes taken back, the multiplier operand path to a_q[16] fell from -0.342 to
# -0.463 ns (run R10).
set ::clock_tree_built 1
open_stage $flow_dir/9_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/9_route_$corner.spef
}
puts [format "plan: extracted, setup WNS %.3f ns, TNS %.1f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Start an incremental global route, as the resizer's changes reach the global router,
# which without one stopped on a segmentation fault in GlobalRouter::addDirtyNet
remove_fillers
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental -allow_congestion
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Legalize with every unchanged cell held where its wires end
proc legalize_held {cells_before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Upsize on the failing paths, then take back each resize whose cell had to move more than
# 5 um to fit and keep repair off that cell in the next round. Held around, two upsized
# gates of the a_q[16] path moved by 60 um, and the path lost 0.16 ns once routed (run R10).
for {set round 1} {$round <= 10} {incr round} {
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "sizeup"
  legalize_held $cells_before
  set undone 0
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    lassign $state master x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) <= 5000} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
    $inst setDoNotTouch true
    incr undone
  }
  puts [format "plan: round %d, %d resizes taken back, setup WNS %.3f ns, TNS %.1f ns" $round $undone \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  if {$undone == 0} break
}
if {$undone} { error "plan: resizes still moved cells in round [incr round -1]" }

# Write each resized cell with its master and place
set handle [open $flow_dir/10_eco_plan.txt w]
puts $handle "# Resizes of the ECO: cell, master, x and y in database units, orientation (flow/10_eco_plan.tcl)"
set resized 0
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {$now eq $state} continue
  puts $handle [list $name {*}$now [$inst getOrient]]
  incr resized
}
close $handle
puts "plan: $resized cells resized"
report_runtime plan $start
