# Hand-off figures of the routed block, one mode at one corner
source flow/settings.tcl

# Keep the view sessions to two threads
set_thread_count 2

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow_dir/10_clock_late.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]
if {![dict exists $corner_files $corner]} {
  error "handoff: VIEWS_CORNER is $corner, not one of [dict keys $corner_files]"
}
set extreme [dict get {slow max fast min} $corner]
set parasitics [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$views_dir/gourami_dpd_$extreme.spef"}]
set figures $views_dir/figures/${mode}_$corner.tsv
file mkdir [file dirname $figures]
puts "handoff: $mode mode, $corner corner, reading $database and $parasitics"

# Read the corner's cells, macros, layout and parasitics
# CELL_LIBERTY_DIR names another folder of the cells' Liberty files, to time the same
# layout with another revision of them (make liberty-revisions); the kit's by default.
define_corners $corner
lassign [dict get $corner_files $corner] cells macros
set cell_liberty_dir [expr {[info exists ::env(CELL_LIBERTY_DIR)] ? $::env(CELL_LIBERTY_DIR) : "$kit/sg13g2_stdcell/lib"}]
set cell_liberty $cell_liberty_dir/$cells.lib
if {![file exists $cell_liberty]} {
  error "handoff: there is no cell Liberty file $cell_liberty"
}
puts "handoff: cells timed with $cell_liberty"
read_liberty -corner $corner $cell_liberty
foreach master $macro_masters {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macros.lib
}
read_db $database
read_spef -corner $corner $parasitics

# Read the constraints with the trees propagated
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set out [open $figures w]
proc emit {args} {
  global out
  puts $out [join $args \t]
}
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
proc name {object} { string map {\\ {}} [get_full_name $object] }

# Worst path of a search as slack, startpoint and endpoint, or "none"
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set best {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [name [get_property $end startpoint]] [name [get_property $end endpoint]]]
    }
  }
  if {$best eq ""} { return {none - -} }
  return [list [format %.4f [lindex $best 0]] {*}[lrange $best 1 end]]
}

# ---------------------------------------------------------------- whole block
set setup [worst -path_delay max]
set hold [worst -path_delay min]
emit worst setup {*}$setup
emit worst hold {*}$hold
puts "handoff: worst setup [lindex $setup 0] ns, worst hold [lindex $hold 0] ns"

# ---------------------------------------------------------------- clocks
# Register latency of each clock, clock gates and macros aside, as the clock report counts it
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  if {![dict exists $latencies $clock_name]} {
    emit clock $clock_name $period none - - 0
    continue
  }
  set values {}
  dict for {pin corners} [dict get $latencies $clock_name] {
    if {[dict exists $corners $corner]} { lappend values [expr {[dict get $corners $corner] * 1e9}] }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock_name $mean
  emit clock $clock_name $period [format %.4f $mean] [format %.4f [tcl::mathfunc::min {*}$values]] \
    [format %.4f [tcl::mathfunc::max {*}$values]] [llength $values]
  puts [format "handoff: clock %s %.3f ns mean, %.3f ns skew over %d registers" $clock_name $mean \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
}

# ---------------------------------------------------------------- port budgets
# Read the budgets back from the timer, with the reference pin's late and early clock
# arrival. The timer launches and captures a -max budget at the pin's late arrival and a
# -min budget at its early one, so the top must add the same to reproduce them.
set written $views_dir/figures/${mode}_${corner}_as_read.sdc
write_sdc -no_timestamp -digits 6 $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written
set budgets {}
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> direction value rest]} continue
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock_name]} continue
  set side [expr {[string match *-min* $rest] ? "min" : [string match *-max* $rest] ? "max" : "both"}]
  set reference ""
  regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> reference
  if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $rest -> ports]} {
    error "handoff: cannot read the ports of: $line"
  }
  foreach port $ports {
    foreach one [expr {$side eq "both" ? {max min} : [list $side]}] {
      dict set budgets $port $one [list $direction $clock_name $value $reference]
    }
  }
}
dict for {port sides} $budgets {
  set row {}
  foreach side {max min} {
    if {![dict exists $sides $side]} {
      lappend row - - 0
      continue
    }
    lassign [dict get $sides $side] direction clock_name value reference
    set arrival 0.0
    if {$reference ne ""} {
      set pin [get_pins -quiet $reference]
      if {![llength $pin]} { set pin [get_pins [string map {[ \\[ ] \\]} $reference]] }
      set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
      set key [list $clock_name $corner rise]
      if {![dict exists $times $key]} {
        error "handoff: $clock_name does not reach the reference pin $reference of $port"
      }
      set arrival [expr {[dict get $times $key] * 1e9}]
    }
    lappend row $clock_name $value [format %.4f $arrival]
  }
  set pins [get_ports $port]
  set period [get_property [get_clocks [lindex $row 0]] period]
  set search [expr {$direction eq "input" ? "-from" : "-to"}]
  set port_setup [lindex [worst $search $pins -path_delay max] 0]
  set port_hold [lindex [worst $search $pins -path_delay min] 0]
  emit port $port $direction $period {*}$row $port_setup $port_hold
}
puts "handoff: [dict size $budgets] ports with budgets"

# ---------------------------------------------------------------- scheduled offsets
# Planned early offsets of the SRAM clk_core pins, as the clock report lists them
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

# Inputs of one port of a macro, its clock aside
proc port_inputs {macro letter} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {[string match ${letter}_* $pin_name] && $pin_name ne "${letter}_CLK"} { lappend found $pin }
  }
  return $found
}

# Each offset against the mean clk_core latency of the registers, with its two bounds:
# the read from the clock pin into the capture register and the write into the port's inputs
if {$mode eq "func"} {
  dict for {pin planned} $offsets {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times clk_core $corner]} {
      error "handoff: clk_core does not reach $pin"
    }
    set achieved [expr {[dict get $means clk_core] - [dict get $times clk_core $corner] * 1e9}]
    regexp {^(.*)/([AB])_CLK$} $pin -> macro letter
    set read_setup [worst -from [get_pins $pin] -path_delay max]
    set read_hold [worst -from [get_pins $pin] -path_delay min]
    set inputs [port_inputs $macro $letter]
    set write_setup [worst -to $inputs -path_delay max]
    set write_hold [worst -to $inputs -path_delay min]
    emit offset [string map {\\ {}} $pin] $planned [format %.4f $achieved] \
      [lindex $read_setup 2] [lindex $read_setup 0] [lindex $read_hold 2] [lindex $read_hold 0] \
      [lindex $write_setup 1] [lindex $write_setup 0] [lindex $write_hold 1] [lindex $write_hold 0]
    puts [format "handoff: offset %s %.3f ns, planned %.2f ns, read setup %s, write setup %s" \
      [string map {\\ {}} $pin] $achieved $planned [lindex $read_setup 0] [lindex $write_setup 0]]
  }
}

# ---------------------------------------------------------------- hold at hazards
# Scan data inputs and lock-up latches
set scan_pins [get_pins -hierarchical */SCD]
set latches [get_cells -hierarchical scan_lockup_*]
if {[llength $latches]} { lappend scan_pins {*}[get_pins -of_objects $latches -filter "lib_pin_name == D"] }
emit hold scan_chains {*}[worst -to $scan_pins -path_delay min]

# Two-port macros that span two clocks, each port's writes and reads
foreach {label macro} {
  observation_buffer u_assembler.u_observation_buffer.u_macro
  output_buffer u_output_stage.u_output_buffer.u_macro
} {
  foreach letter {A B} {
    emit hold ${label}_${letter}_write {*}[worst -to [port_inputs $macro $letter] -path_delay min]
    emit hold ${label}_${letter}_read {*}[worst -from [get_pins $macro/${letter}_CLK] -path_delay min]
  }
}

# Read-modify-write macros: the read into the capture register and the write back
foreach {label macro} {
  accumulator_0 u_averager.g_accumulator\[0\].u_accumulator.u_macro
  accumulator_1 u_averager.g_accumulator\[1\].u_accumulator.u_macro
  accumulator_2 u_averager.g_accumulator\[2\].u_accumulator.u_macro
  delay_line_0 u_fft_engine.u_stage0.u_line.u_macro
  delay_line_1 u_fft_engine.u_stage1.u_line.u_macro
} {
  set letters [expr {[string match accumulator* $label] ? "A" : "A B"}]
  set inputs {}
  set clocks {}
  foreach letter $letters {
    lappend inputs {*}[port_inputs $macro $letter]
    lappend clocks [get_pins $macro/${letter}_CLK]
  }
  emit hold ${label}_write {*}[worst -to $inputs -path_delay min]
  emit hold ${label}_read {*}[worst -from $clocks -path_delay min]
}
puts "handoff: hold at scan chains, two-clock macros and read-modify-write macros written"

# ---------------------------------------------------------------- scan chains
# Trace each chain in the database from scan_in to scan_out through buffers and delay
# cells, counting flops and lock-up latches and the clocks of its flops
set block [ord::get_db_block]
proc next_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$pin_name eq "SCD" || ($pin_name eq "D" && [string match scan_lockup_* [$inst getName]])} {
        lappend loads [list inst $inst]
      }
    }
  }
  return $loads
}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set flops 0
  set lockups 0
  set clocks {}
  set net [$port getNet]
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]} }]
      error "handoff: scan chain $chain forks or breaks after $flops flops, at [$net getName] to [join $names {, }]"
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[string match scan_lockup_* [$item getName]]} {
      incr lockups
    } else {
      incr flops
      set clock_pin [get_pins "[$item getName]/CLK"]
      foreach clock [get_property $clock_pin clocks] { dict set clocks [get_name $clock] 1 }
    }
    set net [[$item findITerm Q] getNet]
  }
  emit chain $chain "scan_in\[$chain\]" $end $flops $lockups [join [dict keys $clocks] ,]
  puts "handoff: scan chain $chain, $flops flops and $lockups lock-up latches to $end"
  incr chain
}

close $out
puts "handoff: wrote $figures"
