# Diodes at the SRAMs' edges, an ECO on the routed layout: ECO_FROM names the routed
# database and its extraction, ECO_TO the result.
#
# OpenROAD's antenna check sees neither the metal nor the gates inside a macro, and counts
# a driver from the lowest metal of its net, where the wafer joins it only at the metal
# that reaches it. A net into an SRAM input carries the macro's own wire as well, up to
# 41% of the limit on these macros' pins, and a net from an SRAM output joins its driver
# only at the macro's pin. On run R18's layout, where the route and repair stages had left
# no net over the ratio in OpenROAD's check, the strict antenna check (make antenna) read
# 230.8 and 227.9 against 200 at two SRAM inputs and 201.8 to 204.0 at three more.
# So each net into an SRAM input gets an sg13g2_antennanp in the first row outside the
# macro's halo in front of its pins, and every cell input that an SRAM output drives gets
# one beside it; the diodes are legalized with every other cell held, and their nets are
# routed again. A tie's net joins up to four neighbouring pins of one macro, and one diode
# joined to the net serves all their gates. Every such net gets its diode whatever the
# route, since a new route moves the faults to other nets. A diode that finds no free site
# near its target is taken out again (below), and the strict antenna check judges the result.
source flow/settings.tcl
set start [clock milliseconds]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

set ::clock_tree_built 1
open_stage $flow_dir/$from.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${from}_$corner.spef
}

proc report_state {label} {
  puts [format "diodes: %s, setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_state "extracted"

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { error "diodes: no sg13g2_antennanp in the cell library" }
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
# The macro's pins face the logic; a diode goes one row beyond the halo in front of them
set front [expr {int(($macro_halo + 2.0) * $units)}]
# A diode legalized further than this from its target is taken out again, and its pins
# are listed: its branch would load the net with up to 130 um of wire. The placement pads
# each cell by a site, so the rows in front of the pins have few gaps of the diode's three
# sites: on the first routed layout of run R19, one diode per pin came 31.7 um from its
# target on average and 156 um at most, and one per net 25.1 um and 132 um.
set displacement_limit 60.0

# A net into an SRAM input whose pin is already near its limits gets no diode: the diode's
# branch would take it over them. On run R19's first routed layout with a diode on every
# such net, five SRAM inputs went over their 0.60 ns slew limit (accumulator 0's A_DIN[21]
# from 0.50 to 0.68 ns; none of them was under 0.42 ns before), and sign-off read -0.031 ns
# of setup at the coefficient memory's A_WEN, which had +0.002 ns in the flow's view. The
# bounds below are read at the slow corner in the flow's view, before any diode.
set slew_bound 0.35
set slack_bound 0.50

# ---------------------------------------------------------------- targets
# Each target: the net, the pin it protects, and the point the diode is placed at
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  return [[$iterm getInst] getLocation]
}
set targets {}
set net_pins {}
set near_limits {}
set macros 0
set input_pins 0
set driven_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      # The nearest edge of the macro, and a point beyond its halo in front of the pin
      lassign [pin_location $iterm] x y
      set edges [list \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $front - $diode_height}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $front}]] \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $front - $diode_width}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $front}] $y]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] gap target_x target_y
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      dict lappend net_pins $net [list $pin_name $target_x $target_y]
      set pin [get_pins $pin_name]
      if {[llength $pin] != 1} { error "diodes: no single timing pin $pin_name" }
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if {$slew ne "INF" && $slew > $slew_bound} { dict set near_limits $net "$pin_name slew [format %.3f $slew] ns" }
      if {$slack ne "INF" && $slack < $slack_bound} { dict set near_limits $net "$pin_name setup slack [format %.3f $slack] ns" }
      incr input_pins
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} {
          error "diodes: [$inst getName] drives the macro [$load_inst getName] directly"
        }
        if {[[$load_inst getMaster] getName] eq "sg13g2_antennanp"} continue
        lassign [pin_location $load] x y
        lappend targets [list $net "[$load_inst getName]/[[$load getMTerm] getName]" \
          [expr {$x - $diode_width / 2}] [expr {$y - $diode_height / 2}]]
        incr driven_pins
      }
    }
  }
}
# One diode for each net into the macros' inputs, in front of its pins' centre: a tie's net
# joins up to four neighbouring pins of one macro, and one diode joined to it protects all
# their gates
set report [open $reports_dir/${to}_near_limits.txt w]
puts $report "# Generated by flow/10_diodes.tcl: nets into SRAM inputs left without a diode, with the pin near its limits"
dict for {net reason} $near_limits { puts $report "[$net getName] $reason" }
close $report
puts "diodes: [dict size $near_limits] nets into SRAM inputs left without a diode, their pins over $slew_bound ns of slew or under $slack_bound ns of setup slack ($reports_dir/${to}_near_limits.txt)"
dict for {net pins} $net_pins {
  if {[dict exists $near_limits $net]} continue
  set x 0
  set y 0
  foreach pin $pins {
    set x [expr {$x + [lindex $pin 1]}]
    set y [expr {$y + [lindex $pin 2]}]
  }
  set count [llength $pins]
  lappend targets [list $net [join [lmap pin $pins { lindex $pin 0 }] ,] \
    [expr {$x / $count - $diode_width / 2}] [expr {$y / $count}]]
}
if {$macros == 0 || $input_pins == 0 || $driven_pins == 0} {
  error "diodes: $macros macros, $input_pins macro inputs and $driven_pins driven pins found"
}
puts "diodes: $macros macros, $input_pins connected macro inputs, $driven_pins cell inputs driven by a macro"

# ---------------------------------------------------------------- apply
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

set new_cells {}
set count 0
foreach target $targets {
  lassign $target net pin x y
  set diode [odb::dbInst_create $block $diode_master macro_diode_$count]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  lappend new_cells [list $diode [expr {int($x)}] [expr {int($y)}] $pin]
  incr count
}
connect_supplies

# Legalize the diodes with every other cell held
set placed {}
foreach entry $new_cells { dict set placed [lindex $entry 0] 1 }
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set report [open $reports_dir/${to}_placed.txt w]
puts $report "# Generated by flow/10_diodes.tcl: each diode, the pins it protects and its distance from its target, in um;"
puts $report "# a diode over $displacement_limit um is taken out and marked so"
set worst 0.0
set total 0.0
set kept 0
set dropped {}
foreach entry $new_cells {
  lassign $entry inst x y pin
  lassign [$inst getLocation] now_x now_y
  set distance [expr {double(abs($now_x - $x) + abs($now_y - $y)) / $units}]
  if {$distance > $displacement_limit} {
    puts $report [format "%s %s %.2f taken out" [$inst getName] $pin $distance]
    lappend dropped $pin
    odb::dbInst_destroy $inst
    continue
  }
  set worst [expr {max($worst, $distance)}]
  set total [expr {$total + $distance}]
  incr kept
  puts $report [format "%s %s %.2f" [$inst getName] $pin $distance]
}
close $report
puts [format "diodes: %d diodes kept, %.2f um from their targets on average, %.2f um at most" \
  $kept [expr {$total / max(1, $kept)}] $worst]
puts "diodes: [llength $dropped] diodes taken out, legalized over $displacement_limit um from their targets ($reports_dir/${to}_placed.txt)"
check_placement -verbose -report_file_name $reports_dir/${to}_check_moved.rpt

# Take the wires off each net whose pins changed or whose cells moved
set cells_after [cell_states $block]
set pins_after [pin_nets $block]
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set changed_cells $name 1 }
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
set moved 0
dict for {name state} $changed_cells {
  if {[dict exists $cells_before $name]} { incr moved }
}
if {$moved} { error "diodes: $moved routed cells moved in legalization" }
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "diodes: [dict size $changed_cells] cells new, [dict size $reroute] nets changed, $destroyed of them had wires, taken off"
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
  puts "diodes: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  remove_fillers
  set existing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set existing $inst [$inst getLocation] }
  }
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
  puts "diodes: antenna round $round, $moved routed cells moved, their nets to be routed again"
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route -output_drc $reports_dir/${to}_drc.rpt -verbose 1
}
set_thread_count 4

# ---------------------------------------------------------------- checks
set violations [antenna_violations $reports_dir/${to}_antenna.rpt]
puts "diodes: $violations nets over the antenna ratio after detailed routing"
check_placement -verbose -report_file_name $reports_dir/${to}_check_placement.rpt
check_supplies diodes
check_macros diodes
write_db $flow_dir/$to.odb
write_def $flow_dir/$to.def
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports_dir/$to.png

# Extract the new wires for the next stage only after the database is written, as the
# router must not read wires that an extraction has seen. Each factor applies to the
# extracted values, not to the last scaled ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
foreach {corner scale} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $flow_dir/${to}_$corner.spef
  read_spef -corner $corner $flow_dir/${to}_$corner.spef
}
report_state "routed"
report_runtime diodes $start
