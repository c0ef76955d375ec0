# Clock trees
source flow/settings.tcl
set start [clock milliseconds]

open_stage $flow_dir/6_place.odb
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------- SRAM pins
# Planned early offsets of the SRAM clk_core clock pins, in ns
set offsets {
  u_assembler.u_input_buffer.u_macro/A_CLK 0.70
  u_assembler.u_input_buffer.u_macro/B_CLK 0.70
  u_assembler.u_observation_buffer.u_macro/B_CLK 0.70
  u_output_stage.u_output_buffer.u_macro/A_CLK 0.70
  u_fft_engine.u_stage0.u_line.u_macro/A_CLK 0.90
  u_fft_engine.u_stage0.u_line.u_macro/B_CLK 0.90
  u_fft_engine.u_stage1.u_line.u_macro/A_CLK 0.90
  u_fft_engine.u_stage1.u_line.u_macro/B_CLK 0.90
  u_spectral.u_ping_pong.u_macro/A_CLK 0.85
  u_spectral.u_ping_pong.u_macro/B_CLK 0.85
  u_coefficient_store.u_memory.u_macro/A_CLK 0.90
  u_averager.g_accumulator\[0\].u_accumulator.u_macro/A_CLK 0.90
  u_averager.g_accumulator\[1\].u_accumulator.u_macro/A_CLK 0.90
  u_averager.g_accumulator\[2\].u_accumulator.u_macro/A_CLK 0.90
}

# Take the SRAM clock pins off their nets while the trees are built, since the tree
# builder would balance them with the flops. Each is hung on its own tree again below.
set sram_heads {}
dict for {pin offset} $offsets {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set driver [[$iterm getNet] getFirstOutput]
  dict set sram_heads $pin [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
  $iterm disconnect
}

# Build the four functional trees. The kit's fanout limit of 8 binds the clock nets too.
# Buffers 400 um apart on the long segments keep the number of stages down.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 \
  -apply_ndr none
set_propagated_clock [all_clocks]

# The tree builder leaves some branch points with 16 loads, over the kit's fanout limit of
# 8 (14 nets in run R2, such as the roots of the update stages' gated trees). Each is
# split, and a split that pushes the feeding net over the limit splits that net in turn.
proc split_wide_clock_nets {limit} {
  set block [ord::get_db_block]
  set split 0
  set again 1
  while {$again} {
    set again 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
      if {[llength [$net getITerms]] - 1 <= $limit} continue
      split_clock_net $net
      incr split
      set again 1
    }
  }
  return $split
}
puts "cts: [split_wide_clock_nets 8] clock nets split to the fanout limit"

# Buffer each clock mux beside it. The mux2_2 drove the root buffer, the SRAM branches and
# the engine gate's branch, 370 fF with a 1.16 ns edge, and the root buffer took another
# 0.59 ns on that edge (run R5).
set clock_roots {}
foreach mux {u_core_clock_mux u_fh_clock_mux u_dac_clock_mux u_obs_clock_mux} {
  set cell [$block findInst $mux.u_cell]
  set net [[$cell findITerm X] getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${mux}_root]
  set root_net [odb::dbNet_create $block ${mux}_root_net]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  lassign [$cell getLocation] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  dict set clock_roots $mux.u_cell ${mux}_root
}

# Buffer each clock gate beside it as well. The sg13g2_slgcp_1 drove the first level of
# its tree directly: the update stage 2 gate took 1.14 ns into 227 fF of buffers spread
# over 840 um (run R5's tree).
set gate_roots 0
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$cell findITerm GCLK] getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_gate_root_$gate_roots]
  set root_net [odb::dbNet_create $block clock_gate_root_${gate_roots}_net]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  lassign [$cell getLocation] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  incr gate_roots
}
puts "cts: $gate_roots clock gates buffered"

# Split leaf nets whose registers lie far apart. The tree builder gave some small gated
# trees leaf nets 250 by 520 um wide, whose edges reached 324 ps at the typical corner (run
# R5). Each half gets a copy of the leaf buffer at its centre, so that depth is unchanged.
proc split_far_leaves {limit} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  set again 1
  while {$again} {
    set again 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
      set sinks [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
      }]
      if {[llength $sinks] < 2} continue
      set box [$net getTermBBox]
      if {([$box dx] + [$box dy]) / double($units) <= $limit} continue
      set copy [split_clock_net $net]
      foreach buffer [list [$driver getInst] $copy] {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      }
      incr split
      set again 1
    }
  }
  return $split
}
puts "cts: [split_far_leaves 200] leaf nets split to 200 um"
puts "cts: [split_wide_clock_nets 8] more clock nets split to the fanout limit"
detailed_placement

# Read the constraints again, so that the port budgets count from the built trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set clocks {clk_core clk_fh clk_dac clk_obs}

# Mean latency of each clock at its registers, at the slow corner, in ns
proc mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e9}]
}

# Latest arrival of a clock pin at the slow corner, in ns
proc pin_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set latest 0.0
  dict for {clock corners} $times {
    if {[dict exists $corners slow]} { set latest [expr {max($latest, [dict get $corners slow] * 1e9)}] }
  }
  return $latest
}

# The branch that clocks a register: the first clock gate or clock mux above it, and the
# input of the buffer that starts the branch below that cell
proc branch_of {iterm} {
  set start $iterm
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return [list port $start] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} { return [list [$inst getName] $start] }
    set iterm [$inst findITerm A]

    # A root buffer beside a clock mux, or its copy, starts no branch of its own
    set above [[$iterm getNet] getFirstOutput]
    if {$above ne "NULL" && [[[$above getInst] getMaster] getName] eq "sg13g2_mux2_2"} {
      return [list [[$above getInst] getName] $start]
    }
    set start $iterm
  }
  error "cts: no clock gate or mux above [[$iterm getInst] getName]"
}

# Mean slow-corner latency of each branch, in ns: {head start} -> mean
proc branch_latencies {} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set key [list $clock {*}[branch_of [sta::sta_to_db_pin $pin]]]
      dict lappend sums $key [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return [dict map {key values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# Insert a chain of buffers in front of one input pin
set added 0
proc delay_pin {iterm count} {
  global added units
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  for {set step 0} {$step < $count} {incr step} {
    set name clock_delay_$added
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_pins $pin_name]] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $name -net_name ${name}_net
    incr added
  }
}

foreach clock $clocks {
  puts [format "cts: %s built, mean latency %.3f ns" $clock [mean_latency $clock]]
}

# ---------------------------------------------------------------- spines
# A spine carries the clock from a head cell to one far pin: buffers every 450 um along
# the straight line, so that the tree itself carries no extra load. The spines of one head
# share a root buffer beside it, at most six to a root, so that the head sees one more
# load only.
set spine 0
set roots {}
proc build_spine {head target} {
  global block units spine roots
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set head_inst [[$head getInst] getName]
  lassign [[$head getInst] getLocation] head_x head_y
  lassign [$target getAvgXY] found pin_x pin_y
  if {!$found} { lassign [[$target getInst] getLocation] pin_x pin_y }
  set distance [expr {(abs($pin_x - $head_x) + abs($pin_y - $head_y)) / double($units)}]
  set hops [expr {max(1, int(ceil($distance / 450.0)))}]
  if {![dict exists $roots $head_inst] || [lindex [dict get $roots $head_inst] 1] >= 6} {
    set root [odb::dbInst_create $block $master clock_spine_root_$spine]
    [$root findITerm A] connect [$head getNet]
    set root_net [odb::dbNet_create $block clock_spine_root_${spine}_net]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    $root setLocation $head_x $head_y
    $root setPlacementStatus PLACED
    dict set roots $head_inst [list $root_net 0]
  }
  lassign [dict get $roots $head_inst] net used
  dict set roots $head_inst [list $net [incr used]]
  $target disconnect
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set buffer [odb::dbInst_create $block $master clock_spine_$spine]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_spine_${spine}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set x [expr {int($head_x + ($pin_x - $head_x) * $hop / double($hops))}]
    set y [expr {int($head_y + ($pin_y - $head_y) * $hop / double($hops))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr spine
  }
  $target connect $net
  return $hops
}

# ---------------------------------------------------------------- clock gates
# The tree builder hangs each clock gate at a leaf of the core tree and builds the gate's
# own subtree below it, so the large gates set the insertion of every clock: the update
# stage gates' registers came 3.3 ns after the clock pin, 0.9 ns after the mean of the free
# registers (run R5). Each core clock gate gets a spine from the core root buffer instead,
# so that it fires early; the balancing below pads the shallow gated trees back to the
# common target.
set core_root [[$block findInst u_core_clock_mux_root] findITerm X]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set clock_pin [$inst findITerm CLK]
  if {[lindex [branch_of $clock_pin] 0] ne "u_core_clock_mux.u_cell"} continue
  build_spine $core_root $clock_pin
  incr gates
}
puts "cts: $gates core clock gates fed by spines from the core root buffer"

# Remove the tree buffers that drove only a gate
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    incr unloaded
  }
}
puts "cts: $unloaded tree buffers without loads removed"
puts "cts: [split_wide_clock_nets 8] more clock nets split to the fanout limit"
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- SRAM crossings
# A clock net with loads on both sides of an SRAM crosses it, and a branch can cross it
# twice: the multiplier gate's branch ran from under accumulator 0 to a split buffer above
# it and back to a leaf under it, and its registers were the latest of clk_core after
# every full route (run R15). Such a net above the leaves gets a copy of its buffer for
# the far side, at the middle of the far loads and fed from the buffer's own input, so
# the branch crosses once. Nets higher up are left alone: moving or copying their buffers
# lengthens the gates' and muxes' own nets, and a trial that did so put the multiplier
# gate's branch at 4.1 ns.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc crossed_macro {loads boxes} {
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    foreach axis {vertical horizontal} {
      set near {}
      set far {}
      foreach load $loads {
        lassign $load iterm x y
        if {$axis eq "vertical"} {
          if {$x < $x0 || $x > $x1} continue
          if {$y < $y0} { lappend near $load } elseif {$y > $y1} { lappend far $load }
        } else {
          if {$y < $y0 || $y > $y1} continue
          if {$x < $x0} { lappend near $load } elseif {$x > $x1} { lappend far $load }
        }
      }
      if {[llength $near] && [llength $far]} {
        set middle [expr {$axis eq "vertical" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        return [list $name $axis $middle]
      }
    }
  }
  return {}
}

proc is_leaf_load {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return 1 }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    if {[regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

proc centre_on_loads {buffer} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count} { $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
}

proc split_sram_crossings {} {
  global clock_splits
  set block [ord::get_db_block]
  set boxes [macro_boxes]
  set split 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set again 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [regexp {^clock_spine} [$inst getName]]} continue
      set feed [[[$inst findITerm A] getNet] getFirstOutput]
      if {$feed eq "NULL" || ![regexp {^sg13g2_buf_} [[[$feed getInst] getMaster] getName]]} continue
      set loads {}
      set upper 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^clock_spine} [[$iterm getInst] getName]] || ![is_leaf_load $iterm]} { set upper 1 }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
      if {$upper || [llength $loads] < 2} continue
      set crossing [crossed_macro $loads $boxes]
      if {![llength $crossing]} continue
      lassign $crossing macro axis middle
      lassign [$inst getLocation] driver_x driver_y
      set index [expr {$axis eq "vertical" ? 2 : 1}]
      set driver_high [expr {($axis eq "vertical" ? $driver_y : $driver_x) > $middle}]
      set name clock_split_[incr clock_splits]
      while {[$block findInst $name] ne "NULL"} { set name clock_split_[incr clock_splits] }
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm X] connect $copy_net
      foreach load $loads {
        if {([lindex $load $index] > $middle) == $driver_high} continue
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setPlacementStatus PLACED
      centre_on_loads $copy
      puts "cts: [$net getName] crossed $macro, split with $name"
      incr split
      set again 1
    }
    if {!$again} break
  }
  return $split
}
puts "cts: [split_sram_crossings] clock nets split at an SRAM"
puts "cts: [split_wide_clock_nets 8] more clock nets split to the fanout limit"
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- balance
# The tree builder balances gated against free branches coarsely, and the small trees
# come out short. Every core branch is padded up to the latest branch, and the branches of
# the other clocks up to the mean of the core registers, so that scan_clk reaches all four
# trees alike in shift mode while the small trees keep under their 2.7 ns. A buffer_8 stage adds about
# 0.1 ns at the slow corner; two passes correct the estimate.
# Report the latest branches ahead of balancing
set branches [branch_latencies]
foreach {key mean} [lrange [lsort -real -decreasing -stride 2 -index 1 $branches] 0 15] {
  puts [format "cts: branch under %s at %.3f ns" [lindex $key 1] $mean]
}
for {set pass 0} {$pass < 3} {incr pass} {
  set branches [branch_latencies]
  set target [tcl::mathfunc::max {*}[dict values $branches]]
  set core_mean [mean_latency clk_core]
  set padded 0
  dict for {key mean} $branches {
    lassign $key clock head branch_start
    set goal [expr {$clock eq "clk_core" ? $target : $core_mean}]
    set count [expr {int(floor(($goal - $mean) / 0.1 + 0.3))}]
    if {$count < 1} continue
    delay_pin $branch_start $count
    incr padded
  }
  puts [format "cts: pass %d, target %.3f ns, %d of %d branches padded" $pass $target $padded [dict size $branches]]
  if {!$padded} break
  estimate_parasitics -placement
}
foreach clock $clocks {
  puts [format "cts: %s balanced, mean latency %.3f ns" $clock [mean_latency $clock]]
}

# ---------------------------------------------------------------- leaves
# Balancing by branch leaves the spread inside the large trees: the engine gate's 3,634
# registers ran from 2.43 to 2.89 ns and the free registers from 2.32 ns, for 0.64 ns of
# core skew on the routed wires. Each leaf buffer whose registers arrive more than half a
# stage before the mean of the core registers is padded in front up to it, to the nearest
# stage. The few late leaves still set the latest arrival.
proc leaf_latencies {} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set leaf [$driver getInst]
      if {![regexp {^sg13g2_buf_} [[$leaf getMaster] getName]]} continue
      set above [[[$leaf findITerm A] getNet] getFirstOutput]
      if {$above eq "NULL" || [regexp {^sg13g2_(mux2|slgcp)} [[[$above getInst] getMaster] getName]]} continue
      dict lappend sums [$leaf getName] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return [dict map {leaf values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}
set leaf_target [mean_latency clk_core]
for {set pass 0} {$pass < 2} {incr pass} {
  set padded 0
  dict for {leaf mean} [leaf_latencies] {
    set count [expr {int(floor(($leaf_target - $mean) / 0.1 + 0.5))}]
    if {$count < 1} continue
    delay_pin [[$block findInst $leaf] findITerm A] $count
    incr padded
  }
  puts [format "cts: leaf pass %d, target %.3f ns, %d leaves padded" $pass $leaf_target $padded]
  if {!$padded} break
  estimate_parasitics -placement
}
foreach clock $clocks {
  puts [format "cts: %s after the leaves, mean latency %.3f ns" $clock [mean_latency $clock]]
}

# ---------------------------------------------------------------- SRAM offsets
# Each SRAM pin gets a spine from the cell that clocked it before the tree was built, the
# clock mux or a clock gate. Buffers in front of the pin then lengthen the branch to the
# core latency less the offset, within about half a stage. A branch that arrives late even
# without them falls short.
dict for {pin offset} $offsets {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [dict get $sram_heads $pin] head_inst head_pin
  if {[dict exists $clock_roots $head_inst]} {
    set head_inst [dict get $clock_roots $head_inst]
    set head_pin X
  }
  build_spine [[$block findInst $head_inst] findITerm $head_pin] $iterm
}
detailed_placement
estimate_parasitics -placement

for {set pass 0} {$pass < 3} {incr pass} {
  set target [mean_latency clk_core]
  set padded 0
  dict for {pin offset} $offsets {
    set latency [pin_latency $pin]
    set count [expr {int(floor(($target - $offset - $latency) / 0.1 + 0.5))}]
    if {$count < 1} continue
    delay_pin [sta::sta_to_db_pin [get_pins $pin]] $count
    incr padded
  }
  if {!$padded} break
  estimate_parasitics -placement
}
set target [mean_latency clk_core]
dict for {pin offset} $offsets {
  set latency [pin_latency $pin]
  puts [format "cts: %s at %.3f ns, early by %.3f ns against a planned %.2f" $pin $latency [expr {$target - $latency}] $offset]
}
puts "cts: $added buffers balance the branches and set the SRAM offsets, $spine more lead the gate and SRAM branches"

# ---------------------------------------------------------------- trunk
# Nets that drive other clock buffers form the trunk. They get double width and spacing
# on Metal4 and Metal5, where the global router also keeps them.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $units}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $units}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_trunk]
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set drives_buffers 0
  set drives_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set drives_buffers 1
    } else {
      set drives_sinks 1
    }
  }
  if {$drives_buffers && !$drives_sinks} {
    $net setNonDefaultRule $rule
    incr trunk
  }
}
puts "cts: $trunk trunk nets on the double-width rule"

# Legalize the new buffers and delay cells, after one more split for any net that the
# spines and padding pushed over the limit
puts "cts: [split_wide_clock_nets 8] more clock nets split to the fanout limit"
detailed_placement
check_placement -verbose -report_file_name $reports_dir/7_check_placement.rpt

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
foreach clock $clocks {
  puts [format "cts: %s mean latency %.3f ns" $clock [mean_latency $clock]]
}
with_output_to_variable skew { report_clock_skew -digits 3 }
puts $skew
with_output_to_variable timing {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
}
set handle [open $reports_dir/7_cts_timing.rpt w]
puts $handle $skew
puts $handle $timing
close $handle
puts [format "cts: setup WNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ---------------------------------------------------------------- checks
connect_supplies
check_supplies cts
check_macros cts
check_constraints cts
write_db $flow_dir/7_cts.odb
report_runtime cts $start
