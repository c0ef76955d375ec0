# Clock ECO on the routed layout: ECO_FROM names the routed database and its extraction,
# ECO_TO the result. The clock trees that the tree and repair stages built on placement
# estimates are set right on the extracted wires, and the changed clock nets are routed
# again.
#
# Design review, case 11: no group of flops is clocked apart, and only the SRAM clock pins
# are scheduled. The targets are the requirements' insertion delay (3.0 ns on clk_core, 2.7
# ns on the other clocks) and flop skew (0.6 ns in clk_core, 0.5 ns elsewhere) at the slow
# corner, which scripts/clock_report.tcl judges. The edits, in this order:
#  1. A clock gate whose output edge is slower than 0.4 ns drives a wire to a far load:
#     it moves beside that load, so that the buffer above it drives the long wire, and its
#     branch is padded back to the clock's mean latency.
#  2. The repair stage's schedule_skew buffers, which delay three schedule copies' clock
#     for setup, are taken out.
#  3. Padding buffers that the tree stage sized on placement estimates are taken out, one
#     at a time, where the registers below them came out late on the routed wires.
#  4. A clock buffer above a register still over its clock's limit, with loads on the far
#     side of an SRAM, gets a copy there for those loads.
#  5. A leaf whose registers would come before the early floor gets one stage.
#  6. A scan input that an edit would leave short of hold gets a delay cell in front.
# Each edit that moves registers' clocks is estimated first, with the setup and hold of
# the paths into and out of those registers read path by path, and refused where they
# would fall under the margins below.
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
  puts [format "clock_eco: %s, setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_state "extracted"

# Limits of the padding step, in ns at the slow corner: registers later than the goal
# lose padding; no register is brought earlier than the floor, which keeps the shift
# mode's skew over all four trees within its limit
set padding_goal {clk_core 2.95 clk_fh 2.66 clk_dac 2.66 clk_obs 2.66}
set padding_floor 2.50
# An edit must leave this much setup slack at the slow corner, and hold slack at the fast
# corner, on the paths into and out of the registers it moves, after every earlier edit.
# The hold margin is the timing ECO's hold floor. Setup may fall to -0.2 ns in the flow's
# view, which times the cells with the kit's Liberty (revision 0.1.4): that view read the
# block's worst path 0.289 ns worse than sign-off does with revision 0.1.3 (run R17).
set setup_margin -0.20
set hold_margin 0.03
# A scan input whose hold slack would fall under this gets a delay cell in front of it;
# its setup is a shift-mode path at the 40 ns scan_clk period
set scan_hold_goal 0.10
set scan_hold_cell sg13g2_dlygate4sd1_1
set scan_hold_fixes {}
set candidate_fixes {}
set gate_slew_limit 0.4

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
proc report_clocks {label} {
  global latency register_clock
  set by_clock {}
  dict for {pin times} $latency { dict lappend by_clock [dict get $register_clock $pin] [lindex $times 0] }
  dict for {clock values} $by_clock {
    puts [format "clock_eco: %s, %s %d registers from %.3f to %.3f ns" $label $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
report_clocks "extracted"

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
puts $plan "# Generated by flow/10_clock.tcl: the clock ECO's edits on $from.odb, with the estimated latency change"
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

# ---------------------------------------------------------------- 1. clock gates
set gate_moves {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(slgcp|lgcp)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
  if {$slew <= $gate_slew_limit} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} {
    error "clock_eco: gate [$inst getName] has a $slew ns edge and [llength $loads] loads; only a single far load is moved to"
  }
  set load [lindex $loads 0]
  lassign [[$load getInst] getLocation] x y
  # Estimated gain: the gate and its load's buffer back to a fast edge, less the wire that
  # the buffer above now drives. On R17's layout the gate and its load took 1.28 ns at the
  # slow corner, and the move brought the 48 registers below 0.875 ns earlier.
  set name [$inst getName]
  set load_name [[$load getInst] getName]
  lassign [cell_delay $load_name] load_slow load_fast
  set gate_in [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise]
  set gate_out [::clock_arrival::at_vertex [lindex [[get_pins $name/GCLK] vertices] 0] rise]
  set clock [lindex [dict keys $gate_out] 0]
  set gate_slow [expr {([dict get $gate_out $clock slow] - [dict get $gate_in $clock slow]) * 1e9}]
  set gate_fast [expr {([dict get $gate_out $clock fast] - [dict get $gate_in $clock fast]) * 1e9}]
  set gain [expr {$gate_slow + $load_slow - 0.40}]
  set gain_fast [expr {$gate_fast + $load_fast - 0.20}]
  set pins [expr {[dict exists $below $name] ? [dict get $below $name] : {}}]
  lappend gate_moves [list $inst $x $y $load_name $gain $gain_fast $pins]
  puts $plan "move $name [[$inst getMaster] getName] to $load_name at [expr {double($x) / $units}] [expr {double($y) / $units}] um: edge $slew ns, [llength $pins] registers about [format %.2f $gain] ns earlier"
}

# ---------------------------------------------------------------- 2. schedule skew
foreach inst [$block getInsts] {
  if {![string match schedule_skew_* [$inst getName]]} continue
  set name [$inst getName]
  lassign [cell_delay $name] slow fast
  set pins [expr {[dict exists $below $name] ? [dict get $below $name] : {}}]
  add_shift $pins [expr {-$slow}] [expr {-$fast}]
  lappend removals $name
  puts $plan [format "remove %s: schedule skew, %d registers %.3f ns earlier" $name [llength $pins] $slow]
}

# ---------------------------------------------------------------- 3. padding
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
  puts $plan [format "%s: %d registers %.3f ns earlier, setup %.3f ns and hold %.3f ns after the shift" \
    $what [llength $pins] $slow $setup $hold]
  return 1
}
# The moved gates' branches: padded in sg13g2_buf_8 stages of about 0.1 ns back towards
# the clock's mean, and further while hold out of their registers would fall under the
# margin, as long as the latest stays within the goal
set clock_means {}
dict for {pin times} $latency { dict lappend clock_means [dict get $register_clock $pin] [lindex $times 0] }
set clock_means [dict map {clock values} $clock_means { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
set gate_pads {}
set refused {}
foreach move $gate_moves {
  lassign $move inst x y load_name gain gain_fast pins
  set name [$inst getName]
  set clock [dict get $register_clock [lindex $pins 0]]
  set latest 0.0
  foreach p $pins { set latest [expr {max($latest, [lindex [estimate $p] 0] - $gain)}] }
  set mean [dict get $clock_means $clock]
  set stages [expr {max(0, int(round(($mean - $latest) / 0.1)))}]
  while {1} {
    set candidate_fixes {}
    set shift_slow [expr {$gain - 0.1 * $stages}]
    set shift_fast [expr {$gain_fast - 0.045 * $stages}]
    set hold [shifted_worst $pins [expr {-$shift_fast}] hold]
    set setup [shifted_worst $pins [expr {-$shift_slow}] setup]
    if {$hold >= $hold_margin || $latest + 0.1 * ($stages + 1) > [dict get $padding_goal $clock]} break
    incr stages
  }
  add_shift $pins [expr {-$shift_slow}] [expr {-$shift_fast}]
  set scan_hold_fixes [dict merge $scan_hold_fixes $candidate_fixes]
  dict set gate_pads $name [list $load_name $stages]
  puts $plan [format "pad %s: %d stages after the move, %d registers %.3f ns earlier, setup %.3f ns and hold %.3f ns after the shift" \
    $name $stages [llength $pins] $shift_slow $setup $hold]
  if {$hold < $hold_margin} { puts $plan "note: hold out of the registers below $name stays under the margin" }
}

set late {}
dict for {pin times} $latency {
  set clock [dict get $register_clock $pin]
  if {![dict exists $padding_goal $clock]} continue
  lappend late [list [lindex [estimate $pin] 0] $pin]
}
set late [lsort -real -decreasing -index 0 $late]
foreach entry $late {
  set pin [lindex $entry 1]
  set goal [dict get $padding_goal [dict get $register_clock $pin]]
  foreach cell [dict get $chains $pin] {
    if {[lindex [estimate $pin] 0] <= $goal} break
    if {![string match clock_delay_* $cell] || [dict exists $offset_cells $cell] || $cell in $removals} continue
    if {[dict exists $refused $cell]} continue
    lassign [cell_delay $cell] slow fast
    if {[try_shift $cell [dict get $below $cell] $slow $fast "remove $cell: padding"]} { lappend removals $cell }
  }
}
# 4. A register still over its clock's limit, with no padding left above it, may hang on
# a clock buffer whose net crosses an SRAM, as the moved gate's did: the buffer stands on
# one side of the macro and some of its loads on the other, so that its wire runs round
# the macro. Those loads then get a buffer of their own, a copy placed at their centroid
# and fed from the same net, which keeps the number of stages. The estimate takes the
# buffer's delay less 0.15 ns as the gain.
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
set limits {clk_core 3.0 clk_fh 2.7 clk_dac 2.7 clk_obs 2.7}
set side_splits {}
foreach entry $late {
  set pin [lindex $entry 1]
  set limit [dict get $limits [dict get $register_clock $pin]]
  if {[lindex [estimate $pin] 0] <= $limit} continue
  set chain [dict get $chains $pin]
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set cell [lindex $chain $index]
    set inst [$block findInst $cell]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || $cell in $removals || [dict exists $offset_cells $cell]} continue
    if {[dict exists $side_splits $cell] || [dict exists $refused $cell]} break
    lassign [$inst getLocation] x y
    set far {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {[crosses_macro $x $y $load_x $load_y]} { lappend far [[$iterm getInst] getName] }
    }
    if {![llength $far]} continue
    set pins {}
    foreach load $far { if {[dict exists $below $load]} { lappend pins {*}[dict get $below $load] } }
    lassign [cell_delay $cell] slow fast
    set slow [expr {$slow - 0.15}]
    set fast [expr {$fast - 0.07}]
    if {$slow <= 0 || ![llength $pins]} continue
    if {[try_shift $cell $pins $slow $fast "split $cell: [llength $far] loads across an SRAM get a buffer of their own"]} {
      dict set side_splits $cell $far
    }
    break
  }
}
# 5. The registers of a leaf with one before the early floor get one sg13g2_buf_8 stage,
# if its latest register stays 0.02 ns within the clock's limit, so that the shift mode's skew over
# all four trees stays within its limit; the stage is taken as 0.1 ns at the slow corner
# and 0.045 ns at the fast one
set early_floor 2.545
set leaf_pads {}
set leaf_times {}
dict for {pin times} $latency {
  dict lappend leaf_times [lindex [dict get $chains $pin] 0] $pin
}
dict for {leaf pins} $leaf_times {
  set earliest 1e9
  set latest 0.0
  foreach p $pins {
    set time [lindex [estimate $p] 0]
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
  }
  set limit [expr {[dict get $limits [dict get $register_clock [lindex $pins 0]]] - 0.02}]
  if {$earliest >= $early_floor || [dict exists $offset_cells $leaf]} continue
  if {$latest + 0.1 > $limit} {
    puts $plan [format "keep %s unpadded: %d registers from %.3f to %.3f ns, a stage would pass %.2f ns" $leaf [llength $pins] $earliest $latest $limit]
    continue
  }
  set inst [$block findInst $leaf]
  if {$inst eq "NULL" || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
  # A pad on a net that also drives clock buffers changes that net's wires, and so the
  # time of every register below it: on variant c of run R18 it made the block's worst
  # path 7 ps worse through a leaf beside the padded register. Such a pad stands only
  # where every path into and out of the registers below keeps 0.5 ns of setup.
  set all [dict get $below $leaf]
  if {[llength $all] != [llength $pins]} {
    set cells [registers_of $all]
    set near [expr {min([worst -to $cells -path_delay max -corner slow], [worst -from $cells -path_delay max -corner slow])}]
    if {$near < 0.5} {
      puts $plan [format "keep %s unpadded: it drives clock buffers too, and a path of the %d registers below has %.3f ns of setup" $leaf [llength $all] $near]
      continue
    }
  }
  set candidate_fixes {}
  set setup [shifted_worst $pins 0.1 setup]
  set hold [shifted_worst $pins 0.045 hold]
  if {$setup < $setup_margin || $hold < $hold_margin} {
    puts $plan [format "keep %s unpadded: %d registers, setup %.3f ns and hold %.3f ns after a stage" $leaf [llength $pins] $setup $hold]
    continue
  }
  set scan_hold_fixes [dict merge $scan_hold_fixes $candidate_fixes]
  add_shift $pins 0.1 0.045
  dict set leaf_pads $leaf $pins
  puts $plan [format "pad %s: %d registers from %.3f to %.3f ns, 0.1 ns later, setup %.3f ns and hold %.3f ns after the stage" \
    $leaf [llength $pins] $earliest $latest $setup $hold]
}
foreach pin_name [dict keys $scan_hold_fixes] { puts $plan "hold $pin_name: a $scan_hold_cell in front" }
# Estimated result
set by_clock {}
dict for {pin times} $latency { dict lappend by_clock [dict get $register_clock $pin] [lindex [estimate $pin] 0] }
dict for {clock values} $by_clock {
  set line [format "estimate %s: %d registers from %.3f to %.3f ns" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $plan $line
  puts "clock_eco: $line"
}
set ranked {}
dict for {pin times} $latency { lappend ranked [list [lindex [estimate $pin] 0] $pin [dict get $register_clock $pin]] }
# Registers still over the goal, by leaf buffer
set over {}
dict for {pin times} $latency {
  set clock [dict get $register_clock $pin]
  set time [lindex [estimate $pin] 0]
  if {![dict exists $padding_goal $clock] || $time <= [dict get $padding_goal $clock]} continue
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
puts "clock_eco: [llength $gate_moves] clock gates to move, [llength $removals] buffers to take out, [dict size $side_splits] clock nets split at an SRAM"
if {[info exists ::env(CLOCK_ECO_PLAN_ONLY)]} { exit 0 }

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
  if {$inst eq "NULL"} { error "clock_eco: no cell $name" }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL"} { error "clock_eco: $name is not connected on both sides" }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  if {[llength [$output getBTerms]]} { error "clock_eco: $name drives a port" }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "clock_eco: [llength $removals] buffers taken out"

# Give the loads across an SRAM of each chosen buffer a copy of it at their centroid, fed
# from the same net
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set new_cells {}
set split_count 0
dict for {cell far} $side_splits {
  set inst [$block findInst $cell]
  set source [[$inst findITerm A] getNet]
  set name clock_eco_side_$split_count
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $source
  [$copy findITerm X] connect $copy_net
  set x 0
  set y 0
  foreach load $far {
    set load_inst [$block findInst $load]
    lassign [$load_inst getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    set iterm [$load_inst findITerm A]
    if {$iterm eq "NULL"} { error "clock_eco: load $load of $cell is not a buffer" }
    $iterm disconnect
    $iterm connect $copy_net
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend new_cells [list $copy $x $y]
  puts "clock_eco: $name ([[$inst getMaster] getName]) takes [llength $far] loads of $cell across an SRAM, fed from [$source getName]"
  incr split_count
}

# A delay cell in front of each scan input that the edits above would leave short of hold
foreach pin_name [dict keys $scan_hold_fixes] {
  set pin [get_pins $pin_name]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set cell [insert_buffer -buffer_cell $scan_hold_cell -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_eco_hold -net_name clock_eco_hold_net]
  if {$cell eq "NULL"} { error "clock_eco: no delay cell was inserted at $pin_name" }
  lappend new_cells [list [$block findInst [get_full_name $cell]] $x $y]
  puts "clock_eco: [get_full_name $cell] ($scan_hold_cell) in front of $pin_name"
}
puts "clock_eco: [dict size $scan_hold_fixes] scan inputs get a delay cell for hold"

# Move each gate onto its load's place and pad its branch there, then legalize them, the
# buffers for loads across an SRAM and the delay cells with every other cell held
set pad_count 0
foreach move $gate_moves {
  lassign $move inst x y load_name
  $inst setLocation $x $y
  lappend new_cells [list $inst $x $y]
  lassign [dict get $gate_pads [$inst getName]] load_name stages
  set load_pin [get_pins $load_name/A]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set pad [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pin \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clock_eco_pad -net_name clock_eco_pad_net]
    if {$pad eq "NULL"} { error "clock_eco: no pad was inserted after [$inst getName]" }
    set pad_inst [$block findInst [get_full_name $pad]]
    [[$pad_inst findITerm X] getNet] setSigType CLOCK
    [[$pad_inst findITerm A] getNet] setSigType CLOCK
    lappend new_cells [list $pad_inst $x $y]
    incr pad_count
  }
}
puts "clock_eco: $pad_count pad buffers after the moved gates"
# The pad takes the leaf's register pins, so that any clock buffer on the same net keeps
# its time
dict for {leaf pins} $leaf_pads {
  set objects {}
  set x 0
  set y 0
  foreach pin $pins {
    lappend objects {*}[get_pins $pin]
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  if {[llength $objects] != [llength $pins]} { error "clock_eco: the register pins of $leaf do not all match" }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set pad [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $objects \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_eco_pad -net_name clock_eco_pad_net]
  if {$pad eq "NULL"} { error "clock_eco: no pad was inserted after $leaf" }
  set pad_inst [$block findInst [get_full_name $pad]]
  [[$pad_inst findITerm X] getNet] setSigType CLOCK
  lappend new_cells [list $pad_inst $x $y]
}
puts "clock_eco: [dict size $leaf_pads] leaves' registers padded by a stage"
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
    puts [format "clock_eco: %s legalized %.2f um from its target, at %.2f %.2f um" [$inst getName] $distance \
      [expr {double($now_x) / $units}] [expr {double($now_y) / $units}]]
    # The cells round a load can be packed: on R17's layout the gate found a free site 49 um
    # away, and a buffer placed at its loads' centroid one 73 um away
    if {$distance > 100} { error "clock_eco: the detailed placer moved [$inst getName] more than 100 um from its target" }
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
puts "clock_eco: [dict size $changed_cells] cells moved, [dict size $reroute] nets changed, $destroyed of them still had wires, taken off"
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
  puts "clock_eco: antenna round $round, $violations nets over the ratio"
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
  puts "clock_eco: antenna round $round, $moved routed cells moved, their nets to be routed again"
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route -output_drc $reports_dir/${to}_drc.rpt -verbose 1
}
set_thread_count 4

# ---------------------------------------------------------------- checks
set violations [antenna_violations $reports_dir/${to}_antenna.rpt]
puts "clock_eco: $violations nets over the antenna ratio after detailed routing"
check_placement -verbose -report_file_name $reports_dir/${to}_check_placement.rpt
check_supplies clock_eco
check_macros clock_eco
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
report_runtime clock_eco $start
