# Global placement
source flow/settings.tcl
set start [clock milliseconds]

open_stage $flow_dir/4_pdn.odb

# Routing layers and the congestion model shared with the global router. Metal2 carries
# most pin access, so it keeps the largest reserve.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Free the scan controls while buffering, since the repair leaves nets held by case
# analysis alone, and scan_en drives every scan flop through a tree of its own
unset_case_analysis [get_ports {scan_mode scan_en}]

# Buffer every switching port, so that the port's load and drive are the buffer's
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Place for timing and routability, around the pins and macros of the floorplan. A site
# of padding on each side of every cell leaves room beside the timing-driven clusters:
# without it the rows above the output buffer stood at 81% after the repairs, and the
# legalization after the global route's first setup repair moved 664 cells by over 20 um
# and took setup from -0.944 to -6.093 ns (run R16). The legalizer packs the cells again
# without padding, so the room stays where the placement spread it.
global_placement -skip_io -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1

# Stitch the scan chains by location
source flow/scan_chains.tcl

# Where a pin is: its shapes' centre, which for a macro pin lies on the macro's pin edge
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  return [[$iterm getInst] getLocation]
}

# Share each tie cell among at most eight neighbouring loads. Synthesis leaves one tie
# per constant and module, and the scan stage one for all scan data inputs, so a tie
# net can span a whole unit. Its loads are taken in serpentine order along bands of rows.
# A macro's constant inputs get ties of their own, four pins each, in the first row
# outside the macro's halo in front of its pins: a shared tie reached accumulator 1's
# BIST inputs through a wire that broke the slew limit (run R4).
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {int(30 * $units)}]
set tie_fanout 8
set macro_tie_fanout 4
set ties_added 0
proc new_tie {tie output group x y} {
  global block ties_added
  set name [$tie getName]_[incr ties_added]
  set group_tie [odb::dbInst_create $block [$tie getMaster] $name]
  set group_net [odb::dbNet_create $block ${name}_net]
  [$group_tie findITerm [[$output getMTerm] getName]] connect $group_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $group_net
  }
  $group_tie setLocation $x $y
  $group_tie setPlacementStatus PLACED
}
set front [expr {int(($macro_halo + 2.0) * $units)}]
foreach tie [$block getInsts] {
  if {[[$tie getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  set output [lindex [lmap iterm [$tie getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set macro_loads [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [pin_location $iterm] x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macro_loads [$iterm getInst] [list $x $y $iterm]
      continue
    }
    set row [expr {$y / $band}]
    lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
  }

  # Tie each macro's pins from beside them
  dict for {macro pins} $macro_loads {
    set box [$macro getBBox]
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $macro_tie_fanout} {
      set group [lrange $pins $first [expr {$first + $macro_tie_fanout - 1}]]
      set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
      set y [lindex $group 0 1]
      set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $front : [$box yMax] + $front}]
      new_tie $tie $output [lmap pin $group { lindex $pin 2 }] $x $y
    }
  }

  # Share the tie among the other loads
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
    set group [lmap load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] { lindex $load 2 }]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [pin_location $iterm] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$first == 0} {
      foreach iterm $group {
        if {[$iterm getNet] ne $net} { $iterm disconnect; $iterm connect $net }
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
    } else {
      new_tie $tie $output $group $x $y
    }
  }
  if {![llength $loads]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "global_place: $ties_added tie cells added to share constants locally"

# Repair slew, capacitance and fanout, which also buffers the reset and scan enable trees
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# ---------------------------------------------------------------- checks
connect_supplies
check_supplies global_place
check_macros global_place
check_constraints global_place

report_design_area
write_db $flow_dir/5_global_place.odb
report_runtime global_place $start
