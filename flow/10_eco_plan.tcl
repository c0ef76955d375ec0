# Resizes for one round of the ECO: ECO_FROM names the routed database and its extraction,
# ECO_TO the round's result, whose plan this writes
source flow/settings.tcl
set start [clock milliseconds]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# The plan sizes cells itself, one at a time, and never calls the resizer. The resizer
# replaces the extracted parasitics of each net it touches by an estimate from the global
# route: on run R10 its plan read -0.174 ns and the routed ECO -0.384 ns, and a second plan
# on R11's database read -0.520 to -0.158 ns with no resize kept at all, only resizes taken
# back and pin swaps. Here every net keeps its extracted wires, a resized cell only changes
# its pins' loads and drive, and an upsized cell stays in its row, widening into free
# sites beside it or pushing a few neighbours aside, so that the ECO routes the nets
# of the cells moved again over almost the same way.
set ::clock_tree_built 1
open_stage $flow_dir/$from.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${from}_$corner.spef
}
proc state {} {
  return [format "setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "plan: extracted, [state]"
remove_fillers

# Limits: registers, latches and clock gates keep their size, since a faster register
# shortens the scan and hold paths it launches; hold is at +0.003 ns in shift mode (run
# R11). No cell moves by more than the width it gains: larger moves had detoured the
# nets routed again (run R10).
set max_resizes 400
set time_limit_ms [expr {40 * 60000}]
set hold_floor 0.030

# Cells of each row, sorted by x: {x_low x_high name}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_extent {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_extent [lindex [$row getOrigin] 1] [list [$box xMin] [$box xMax]]
}
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $row_extent $y]} continue
  dict lappend row_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}
foreach y [dict keys $row_cells] {
  dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
}

# Room for a master of the new width in the cell's own row: the cell widens to the right
# and to the left by whole sites, and pushes its neighbours aside by as much, up to four
# on each side. Registers, latches, clock gates, clock buffers and held cells are not
# pushed, so that no clock wire is routed again. Returns the moves, a list of cell and new
# x, with the fewest cells moved, or {} if there is no room.
set max_push 4
proc is_wall {name} {
  global block
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "PLACED"} { return 1 }
  if {[regexp {^(clkbuf_|clock_|delaybuf_|clkload)} $name]} { return 1 }
  return [regexp {^sg13g2_(s?df|s?dl|s?lgcp|sighold|antenna)} [[$inst getMaster] getName]]
}
proc push {cells index edge direction} {
  # Moves for the cells beyond index when the edge on that side moves to edge
  global max_push
  set moves {}
  set count 0
  for {set j [expr {$index + $direction}]} {$j >= 0 && $j < [llength $cells]} {incr j $direction} {
    lassign [lindex $cells $j] x_low x_high name
    if {$direction > 0} {
      if {$x_low >= $edge} { return $moves }
      set shift [expr {$edge - $x_low}]
    } else {
      if {$x_high <= $edge} { return $moves }
      set shift [expr {$edge - $x_high}]
    }
    if {[incr count] > $max_push || [is_wall $name]} { return "none" }
    lappend moves $name [expr {$x_low + $shift}]
    set edge [expr {$direction > 0 ? $x_high + $shift : $x_low + $shift}]
  }
  return $moves
}
proc fit {inst width} {
  global row_cells row_extent site_width
  lassign [$inst getLocation] x y
  set name [$inst getName]
  set cells [dict get $row_cells $y]
  set index [lsearch -index 2 -exact $cells $name]
  lassign [dict get $row_extent $y] row_low row_high
  set extra [expr {$width - [[$inst getMaster] getWidth]}]
  set best {}
  for {set left 0} {$left <= $extra} {incr left $site_width} {
    set new_x [expr {$x - $left}]
    set new_high [expr {$new_x + $width}]
    if {$new_x < $row_low || $new_high > $row_high} continue
    set moves_left [push $cells $index $new_x -1]
    set moves_right [push $cells $index $new_high 1]
    if {$moves_left eq "none" || $moves_right eq "none"} continue
    set moves [list $name $new_x {*}$moves_left {*}$moves_right]
    set fits 1
    foreach {other other_x} $moves {
      if {$other_x < $row_low || $other_x > $row_high} { set fits 0 }
    }
    if {$fits && ($best eq "" || [llength $moves] < [llength $best])} { set best $moves }
  }
  return $best
}
proc apply_moves {y moves} {
  global row_cells block
  set cells {}
  foreach cell [dict get $row_cells $y] {
    lassign $cell x_low x_high name
    if {[dict exists $moves $name]} {
      set x_low [dict get $moves $name]
      set inst [$block findInst $name]
      $inst setLocation $x_low $y
      set x_high [expr {$x_low + [[$inst getMaster] getWidth]}]
    }
    lappend cells [list $x_low $x_high $name]
  }
  dict set row_cells $y [lsort -integer -index 0 $cells]
}

# The larger masters of the same function: the same name up to the drive strength
proc larger_masters {master} {
  global db
  set name [$master getName]
  if {![regexp {^(.*)_([0-9]+)$} $name -> base drive]} { return {} }
  set found {}
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" [$other getName] -> other_drive] && $other_drive > $drive} {
        lappend found [list $other_drive $other]
      }
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}
proc sizable {inst} {
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} { return 0 }
  return [expr {![regexp {^sg13g2_(s?df|s?dl|s?lgcp|sighold)} [[$inst getMaster] getName]]}]
}

# Greedy: take the worst endpoint that can still gain, try the next larger master of each
# cell on its path, keep the one that gains most at that endpoint without losing setup TNS
# or hold, until no endpoint gains
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set stuck {}
set resizes 0
set tried 0
while {$resizes < $max_resizes && [clock milliseconds] - $start < $time_limit_ms} {
  # Read the path's cells at once: a path found before a timing update is no longer valid
  # after it, and reading one then stopped the session
  set endpoint ""
  set drivers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set endpoint_pin [get_property $path endpoint]
    set name [get_full_name $endpoint_pin]
    if {[dict exists $stuck $name]} continue
    set endpoint $name
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} { lappend drivers [get_full_name [get_cells -of_objects $pin]] }
    }
    break
  }
  if {$endpoint eq ""} break
  set slack [get_property $endpoint_pin slack_max]
  set tns [sta::total_negative_slack_cmd max]
  set best {}
  set best_gain 1e-12
  foreach driver $drivers {
    set inst [$block findInst $driver]
    if {$inst eq "NULL" || ![sizable $inst]} continue
    set master [$inst getMaster]
    set larger [lindex [larger_masters $master] 0]
    if {$larger eq ""} continue
    set moves [fit $inst [$larger getWidth]]
    if {$moves eq ""} continue
    incr tried
    $inst swapMaster $larger
    set gain [expr {[get_property $endpoint_pin slack_max] - $slack}]
    if {$gain > $best_gain && [sta::total_negative_slack_cmd max] >= $tns - 1e-12 \
        && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor} {
      set best [list $inst $larger $moves]
      set best_gain $gain
    }
    $inst swapMaster $master
  }
  if {$best eq ""} {
    dict set stuck $endpoint 1
    continue
  }
  lassign $best inst larger moves
  $inst swapMaster $larger
  apply_moves [lindex [$inst getLocation] 1] $moves
  incr resizes
  if {$resizes % 10 == 0} {
    puts [format "plan: %d resizes, %.1f minutes, %s" $resizes [expr {([clock milliseconds] - $start) / 60000.0}] [state]]
  }
}
puts "plan: $resizes resizes kept of $tried tried, [dict size $stuck] endpoints left that no resize helps, [state]"
if {[clock milliseconds] - $start >= $time_limit_ms} { puts "plan: stopped at the time limit" }

# Legalize the resized and pushed cells with every other cell held: the detailed placer
# may move one a little, where the row's free sites lie under a blockage
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set placed {}
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  dict set placed $name [$inst getLocation]
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set moved 0
dict for {name location} $placed {
  set now [[$block findInst $name] getLocation]
  if {$now eq $location} continue
  set distance [expr {abs([lindex $now 0] - [lindex $location 0]) + abs([lindex $now 1] - [lindex $location 1])}]
  puts "plan: the detailed placer moved $name from $location to $now"
  if {$distance > 5000} { error "plan: the detailed placer moved $name by more than 5 um" }
  incr moved
}
puts "plan: the detailed placer moved $moved of the cells that the plan had placed, none by more than 5 um"

# Write each resized cell with its master, place and orientation
set handle [open $flow_dir/${to}_plan.txt w]
puts $handle "# Plan of the ECO's round $to, generated by flow/10_eco_plan.tcl from $from:"
puts $handle "# cell, master, x and y in database units, orientation"
set resized 0
set pushed 0
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now eq $state} continue
  puts $handle [list $name {*}$now]
  if {[lindex $now 0] eq [lindex $state 0]} { incr pushed } else { incr resized }
}
close $handle
puts "plan: $resized cells resized, $pushed pushed aside"
report_runtime plan $start
