# Clock ECO on the late registers: ECO_FROM names the routed database and its extraction,
# ECO_TO the result. The tree stage laid each clock gate's spine with a buffer every 450 um
# or less, and each such buffer costs about 0.12 ns at the slow corner against 0.01 ns for
# the wire it drives. The registers still later than the goal below lose padding or a
# spine buffer above them, and where a buffer's input wire runs round an SRAM, that buffer
# gets a driver of its own beside the old one. The port buffer of scan_clk, which every
# register's clock passes in shift mode, is sized up. Each edit is estimated and checked
# path by path as in flow/10_clock.tcl, and the changed nets are routed again.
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
  puts [format "clock_late: %s, setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_state "extracted"

# Goal of the latest clk_core register and floor of the earliest, in ns at the slow corner.
# scan_clk reaches each register through its port buffer and a clock mux, about 0.12 ns
# after clk_core with the larger port buffer, so 2.92 ns keeps scan_clk near 3.04 ns. The
# small trees meet their insertion target and are left alone.
set late_goal {clk_core 2.92}
set padding_floor 2.50
# Margins of flow/10_clock.tcl: setup in the flow's view (kit Liberty 0.1.4) and hold
set setup_margin -0.20
set hold_margin 0.03
set scan_hold_goal 0.10
set scan_hold_cell sg13g2_dlygate4sd1_1
set scan_hold_fixes {}
set candidate_fixes {}
# A spine buffer taken out leaves its driver a wire twice as long: about 0.015 ns more
# driver delay and 0.01 ns more wire at the slow corner (kit Liberty, 0.125 fF/um)
set spine_penalty {0.03 0.015}
set port_buffer_cell sg13g2_buf_8

# ---------------------------------------------------------------- measure
# Latency of each register clock pin at both corners, in ns, and the chain of cells above it
set latency {}
set register_clock {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} continue
    set name [get_full_name $pin]
    dict set latency $name [list [expr {[dict get $corners slow] * 1e9}] [expr {[dict get $corners fast] * 1e9}]]
    dict set register_clock $name $clock
  }
}
# The cells above a pin, nearest first, up to a clock mux or a port
proc chain_above {iterm} {
  set chain {}
  for {set depth 0} {$depth < 80} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $chain
}
set chains {}
set below {}
dict for {pin times} $latency {
  set chain [chain_above [sta::sta_to_db_pin [get_pins $pin]]]
  dict set chains $pin $chain
  foreach cell $chain { dict lappend below $cell $pin }
}
# Cells above an SRAM clock pin keep the planned offsets and are never taken out
set offset_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    foreach cell [chain_above $iterm] { dict set offset_cells $cell 1 }
  }
}
# Delay of a buffer at both corners, from its input to its output
proc cell_delay {name} {
  set result {}
  foreach corner {slow fast} {
    set input [::clock_arrival::at_vertex [lindex [[get_pins $name/A] vertices] 0] rise]
    set output [::clock_arrival::at_vertex [lindex [[get_pins $name/X] vertices] 0] rise]
    set delay 0.0
    dict for {clock corners} $output {
      if {[dict exists $corners $corner] && [dict exists $input $clock $corner]} {
        set delay [expr {max($delay, ([dict get $corners $corner] - [dict get $input $clock $corner]) * 1e9)}]
      }
    }
    lappend result $delay
  }
  return $result
}
# Worst slack of a search, at one corner, or a large number where none
proc worst {args} {
  set best 1e9
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set best [expr {min($best, [get_property $end slack])}]
  }
  return $best
}
proc registers_of {pins} {
  set cells {}
  foreach pin $pins { lappend cells {*}[get_cells [file dirname $pin]] }
  return $cells
}

set plan [open $reports_dir/${to}_plan.txt w]
puts $plan "# Generated by flow/10_clock_late.tcl: the late-register clock ECO's edits on $from.odb, with the estimated latency change"
set removals {}
# Shift of each register pin that the edits below bring, slow and fast, in ns
set shift {}
proc add_shift {pins slow fast} {
  global shift
  foreach pin $pins {
    lassign [expr {[dict exists $shift $pin] ? [dict get $shift $pin] : {0.0 0.0}}] s f
    dict set shift $pin [list [expr {$s + $slow}] [expr {$f + $fast}]]
  }
}

# Estimated latency after the edits so far
proc estimate {pin} {
  global latency shift
  lassign [dict get $latency $pin] slow fast
  if {[dict exists $shift $pin]} {
    lassign [dict get $shift $pin] s f
    set slow [expr {$slow + $s}]
    set fast [expr {$fast + $f}]
  }
  return [list $slow $fast]
}
# Clock pin of each register, by cell
set clock_pin_of {}
dict for {pin times} $latency { dict set clock_pin_of [file dirname $pin] $pin }
proc shift_of {pin corner} {
  global shift
  if {![dict exists $shift $pin]} { return 0.0 }
  return [lindex [dict get $shift $pin] [expr {$corner eq "slow" ? 0 : 1}]]
}
# Worst slack, after the shifts so far and a further shift of the pins given, of the paths
# into those registers (setup, slow corner) or out of them (hold, fast corner). The worst
# 200 endpoints are read path by path; any further path is bounded by the last of them
# less the largest shift.
proc shifted_worst {pins delta kind {side ""}} {
  global clock_pin_of
  set moved {}
  foreach pin $pins { dict set moved $pin 1 }
  set cells [registers_of $pins]
  # An earlier clock shortens setup into the registers and hold out of them; a later one
  # setup out of them and hold into them
  if {$side eq ""} { set side [expr {$delta < 0 ? ($kind eq "setup" ? "-to" : "-from") : ($kind eq "setup" ? "-from" : "-to")}] }
  if {$kind eq "setup"} {
    set ends [find_timing_paths $side $cells -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1]
    set corner slow
  } else {
    set ends [find_timing_paths $side $cells -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1]
    set corner fast
  }
  set worst 1e9
  set last -1e9
  foreach end $ends {
    set slack [get_property $end slack]
    set last [expr {max($last, $slack)}]
    set shifts {}
    foreach side {startpoint endpoint} {
      set cell [get_full_name [[get_property $end $side] instance]]
      set pin [expr {[dict exists $clock_pin_of $cell] ? [dict get $clock_pin_of $cell] : ""}]
      set value [expr {$pin eq "" ? 0.0 : [shift_of $pin $corner]}]
      if {$pin ne "" && [dict exists $moved $pin]} { set value [expr {$value + $delta}] }
      lappend shifts $value
    }
    lassign $shifts launch capture
    set new [expr {$kind eq "setup" ? $slack - $launch + $capture : $slack + $launch - $capture}]
    if {$kind eq "hold" && $new < $::scan_hold_goal} {
      set endpoint [get_full_name [get_property $end endpoint]]
      if {[string match */SCD $endpoint]} {
        # A scan input is timed for hold only here; its delay cell covers it
        dict set ::candidate_fixes $endpoint 1
        continue
      }
    }
    set worst [expr {min($worst, $new)}]
  }
  if {[llength $ends] >= 200} {
    set most 0.0
    foreach pin $pins { set most [expr {max($most, abs([shift_of $pin $corner] + $delta))}] }
    set worst [expr {min($worst, $last - $most)}]
  }
  return $worst
}
# Accept an edit that brings the registers below a cell earlier by the delays given, if
# none comes before the floor and slack holds; report it either way
proc try_shift {cell pins slow fast what} {
  global padding_floor setup_margin hold_margin plan refused scan_hold_fixes candidate_fixes
  set candidate_fixes {}
  set earliest 1e9
  foreach p $pins { set earliest [expr {min($earliest, [lindex [estimate $p] 0] - $slow)}] }
  if {$earliest < $padding_floor} {
    dict set refused $cell 1
    puts $plan [format "keep %s: %d registers, the earliest would come at %.3f ns" $cell [llength $pins] $earliest]
    return 0
  }
  set setup [shifted_worst $pins [expr {-$slow}] setup]
  set hold [shifted_worst $pins [expr {-$fast}] hold]
  if {$setup < $setup_margin || $hold < $hold_margin} {
    dict set refused $cell 1
    puts $plan [format "keep %s: %d registers, setup %.3f ns and hold %.3f ns after the shift" $cell [llength $pins] $setup $hold]
    return 0
  }
  add_shift $pins [expr {-$slow}] [expr {-$fast}]
  set scan_hold_fixes [dict merge $scan_hold_fixes $candidate_fixes]
  puts $plan [format "%s: %d registers %.3f ns earlier, setup %.3f ns and hold %.3f ns after the shift, %d scan inputs short of hold" \
    $what [llength $pins] $slow $setup $hold [dict size $candidate_fixes]]
  return 1
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] + $units}] [expr {[$box yMin] + $units}] [expr {[$box xMax] - $units}] [expr {[$box yMax] - $units}]]
}
# Whether the straight line between two points passes through a macro (Liang-Barsky)
proc crosses_macro {x0 y0 x1 y1} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    set low 0.0
    set high 1.0
    set dx [expr {double($x1 - $x0)}]
    set dy [expr {double($y1 - $y0)}]
    set inside 1
    foreach {p q} [list [expr {-$dx}] [expr {$x0 - $left}] $dx [expr {$right - $x0}] [expr {-$dy}] [expr {$y0 - $bottom}] $dy [expr {$top - $y0}]] {
      if {$p == 0} {
        if {$q < 0} { set inside 0; break }
        continue
      }
      set t [expr {$q / $p}]
      if {$p < 0} { set low [expr {max($low, $t)}] } else { set high [expr {min($high, $t)}] }
      if {$low > $high} { set inside 0; break }
    }
    if {$inside} { return 1 }
  }
  return 0
}
# Accept an edit that brings the registers below a cell earlier by the delays given, if
# none comes before the floor and slack holds; report it either way
proc try_shift {cell pins slow fast what} {
  global padding_floor setup_margin hold_margin plan refused scan_hold_fixes candidate_fixes
  set candidate_fixes {}
  set earliest 1e9
  foreach p $pins { set earliest [expr {min($earliest, [lindex [estimate $p] 0] - $slow)}] }
  if {$earliest < $padding_floor} {
    dict set refused $cell 1
    puts $plan [format "keep %s: %d registers, the earliest would come at %.3f ns" $cell [llength $pins] $earliest]
    return 0
  }
  set setup [shifted_worst $pins [expr {-$slow}] setup]
  set hold [shifted_worst $pins [expr {-$fast}] hold]
  if {$setup < $setup_margin || $hold < $hold_margin} {
    dict set refused $cell 1
    puts $plan [format "keep %s: %d registers, setup %.3f ns and hold %.3f ns after the shift" $cell [llength $pins] $setup $hold]
    return 0
  }
  add_shift $pins [expr {-$slow}] [expr {-$fast}]
  set scan_hold_fixes [dict merge $scan_hold_fixes $candidate_fixes]
  puts $plan [format "%s: %d registers %.3f ns earlier, setup %.3f ns and hold %.3f ns after the shift, %d scan inputs short of hold" \
    $what [llength $pins] $slow $setup $hold [dict size $candidate_fixes]]
  return 1
}
set refused {}

# Late registers, latest first
proc late_registers {} {
  global latency register_clock late_goal
  set late {}
  dict for {pin times} $latency {
    set clock [dict get $register_clock $pin]
    if {![dict exists $late_goal $clock]} continue
    set time [lindex [estimate $pin] 0]
    if {$time > [dict get $late_goal $clock]} { lappend late [list $time $pin] }
  }
  return [lsort -real -decreasing -index 0 $late]
}

# ---------------------------------------------------------------- 1. padding and spines
# A spine buffer goes only where neither neighbour on its spine has gone
proc spine_neighbours {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set neighbours {}
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL"} { lappend neighbours [[$driver getInst] getName] }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend neighbours [[$iterm getInst] getName] }
  }
  return $neighbours
}
set spine_removals 0
foreach entry [late_registers] {
  set pin [lindex $entry 1]
  set goal [dict get $late_goal [dict get $register_clock $pin]]
  foreach cell [dict get $chains $pin] {
    if {[lindex [estimate $pin] 0] <= $goal} break
    if {[dict exists $offset_cells $cell] || $cell in $removals || [dict exists $refused $cell]} continue
    if {[string match clock_delay_* $cell]} {
      lassign [cell_delay $cell] slow fast
      if {[try_shift $cell [dict get $below $cell] $slow $fast "remove $cell: padding"]} { lappend removals $cell }
    } elseif {[regexp {^clock_spine_[0-9]+$} $cell]} {
      set adjacent 0
      foreach neighbour [spine_neighbours $cell] {
        if {$neighbour in $removals} { set adjacent 1 }
      }
      if {$adjacent} continue
      lassign [cell_delay $cell] slow fast
      lassign $spine_penalty penalty_slow penalty_fast
      set slow [expr {$slow - $penalty_slow}]
      set fast [expr {$fast - $penalty_fast}]
      if {[try_shift $cell [dict get $below $cell] $slow $fast "remove $cell: spine buffer"]} {
        lappend removals $cell
        incr spine_removals
      }
    }
  }
}

# ---------------------------------------------------------------- 2. drivers round an SRAM
# A buffer whose driver stands across an SRAM from it hangs on a wire round the macro,
# which the driver's other loads share. It gets a copy of the driver beside the driver, fed
# from the same net, for itself alone. The estimate takes half of the old wire's delay.
set own_drivers {}
foreach entry [late_registers] {
  set pin [lindex $entry 1]
  set chain [dict get $chains $pin]
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set cell [lindex $chain $index]
    set driver [lindex $chain [expr {$index + 1}]]
    set inst [$block findInst $cell]
    set driver_inst [$block findInst $driver]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || ![regexp {^sg13g2_buf_} [[$driver_inst getMaster] getName]]} continue
    if {$cell in $removals || $driver in $removals || [dict exists $offset_cells $driver]} continue
    if {[dict exists $own_drivers $cell] || [dict exists $refused $cell]} break
    if {[llength [[[$driver_inst findITerm X] getNet] getITerms]] < 3} continue
    lassign [$inst getLocation] x y
    lassign [$driver_inst getLocation] driver_x driver_y
    if {![crosses_macro $driver_x $driver_y $x $y]} continue
    set wire {}
    foreach corner {slow fast} {
      set input [::clock_arrival::at_vertex [lindex [[get_pins $cell/A] vertices] 0] rise]
      set output [::clock_arrival::at_vertex [lindex [[get_pins $driver/X] vertices] 0] rise]
      set clock [lindex [dict keys $input] 0]
      lappend wire [expr {0.5 * ([dict get $input $clock $corner] - [dict get $output $clock $corner]) * 1e9}]
    }
    lassign $wire slow fast
    if {$slow <= 0.02} continue
    if {[try_shift $cell [dict get $below $cell] $slow $fast "drive $cell from a copy of $driver beside it"]} {
      dict set own_drivers $cell $driver
    }
    break
  }
}

# ---------------------------------------------------------------- 3. scan clock port buffer
set scan_net [[$block findBTerm scan_clk] getNet]
set port_buffer {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} { lappend port_buffer [$iterm getInst] }
}
if {[llength $port_buffer] != 1 || ![regexp {^sg13g2_buf_} [[[lindex $port_buffer 0] getMaster] getName]]} {
  error "clock_late: scan_clk does not drive exactly one buffer"
}
set port_buffer [lindex $port_buffer 0]
puts $plan "resize [$port_buffer getName]: [[$port_buffer getMaster] getName] to $port_buffer_cell, the scan_clk port buffer"

foreach pin_name [dict keys $scan_hold_fixes] { puts $plan "hold $pin_name: a $scan_hold_cell in front" }
# Estimated result
set by_clock {}
dict for {pin times} $latency { dict lappend by_clock [dict get $register_clock $pin] [lindex [estimate $pin] 0] }
dict for {clock values} $by_clock {
  set line [format "estimate %s: %d registers from %.3f to %.3f ns" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $plan $line
  puts "clock_late: $line"
}
set ranked {}
dict for {pin times} $latency { lappend ranked [list [lindex [estimate $pin] 0] $pin [dict get $register_clock $pin]] }
# Registers still over the goal, by leaf buffer
set over {}
dict for {pin times} $latency {
  set clock [dict get $register_clock $pin]
  set time [lindex [estimate $pin] 0]
  if {![dict exists $late_goal $clock] || $time <= [dict get $late_goal $clock]} continue
  dict lappend over [lindex [dict get $chains $pin] 0] $time
}
dict for {leaf times} $over {
  puts $plan [format "over %s: %d registers up to %.3f ns" $leaf [llength $times] [tcl::mathfunc::max {*}$times]]
}
set shown {}
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry time pin clock
  if {[dict exists $shown $clock] && [dict get $shown $clock] >= 10} continue
  dict incr shown $clock
  puts $plan [format "latest %s %.3f ns %s" $clock $time $pin]
}
close $plan
puts "clock_late: [llength $removals] buffers to take out ($spine_removals spine buffers), [dict size $own_drivers] buffers get a driver of their own"
if {[info exists ::env(CLOCK_LATE_PLAN_ONLY)]} { exit 0 }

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
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} { dict set pins PIN/[$bterm getName] [$net getName] }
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

# Take a buffer out: its loads join its input net, and its output net goes
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock_late: no cell $name" }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL"} { error "clock_late: $name is not connected on both sides" }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  if {[llength [$output getBTerms]]} { error "clock_late: $name drives a port" }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "clock_late: [llength $removals] buffers taken out"

# Give each chosen buffer a copy of its driver beside the driver
set new_cells {}
set copy_count 0
dict for {cell driver} $own_drivers {
  set driver_inst [$block findInst $driver]
  set name clock_late_driver_$copy_count
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  set iterm [[$block findInst $cell] findITerm A]
  $iterm disconnect
  $iterm connect $copy_net
  lassign [$driver_inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend new_cells [list $copy $x $y]
  puts "clock_late: $name drives $cell, beside $driver"
  incr copy_count
}

# Size up the scan_clk port buffer in place
lassign [$port_buffer getLocation] x y
$port_buffer swapMaster [[ord::get_db] findMaster $port_buffer_cell]
lappend new_cells [list $port_buffer $x $y]
puts "clock_late: [$port_buffer getName] is now $port_buffer_cell"

# A delay cell in front of each scan input that the edits above would leave short of hold
foreach pin_name [dict keys $scan_hold_fixes] {
  set pin [get_pins $pin_name]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set cell [insert_buffer -buffer_cell $scan_hold_cell -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_late_hold -net_name clock_late_hold_net]
  if {$cell eq "NULL"} { error "clock_late: no delay cell was inserted at $pin_name" }
  lappend new_cells [list [$block findInst [get_full_name $cell]] $x $y]
  puts "clock_late: [get_full_name $cell] ($scan_hold_cell) in front of $pin_name"
}
puts "clock_late: [dict size $scan_hold_fixes] scan inputs get a delay cell for hold"

if {[llength $new_cells]} {
  set placed {}
  foreach entry $new_cells { lappend placed [lindex $entry 0] }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $placed} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach entry $new_cells {
    lassign $entry inst x y
    lassign [$inst getLocation] now_x now_y
    set distance [expr {double(abs($now_x - $x) + abs($now_y - $y)) / $units}]
    puts [format "clock_late: %s legalized %.2f um from its target, at %.2f %.2f um" [$inst getName] $distance \
      [expr {double($now_x) / $units}] [expr {double($now_y) / $units}]]
    # The rows round the probe table are packed: a delay cell found its site 122 um away
    # there. Its longer wire only adds to the hold it mends, on a shift path of 40 ns.
    set limit [expr {[string match clock_late_hold* [$inst getName]] ? 200 : 100}]
    if {$distance > $limit} { error "clock_late: the detailed placer moved [$inst getName] more than $limit um from its target" }
  }
}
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
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "clock_late: [dict size $changed_cells] cells moved, [dict size $reroute] nets changed, $destroyed of them still had wires, taken off"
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
  puts "clock_late: antenna round $round, $violations nets over the ratio"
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
  puts "clock_late: antenna round $round, $moved routed cells moved, their nets to be routed again"
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route -output_drc $reports_dir/${to}_drc.rpt -verbose 1
}
set_thread_count 4

# ---------------------------------------------------------------- checks
set violations [antenna_violations $reports_dir/${to}_antenna.rpt]
puts "clock_late: $violations nets over the antenna ratio after detailed routing"
check_placement -verbose -report_file_name $reports_dir/${to}_check_placement.rpt
check_supplies clock_late
check_macros clock_late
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
report_runtime clock_late $start
