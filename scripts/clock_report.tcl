# Clock tree report for one mode at one corner
source flow/settings.tcl

set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$flow_dir/10_clock_late.odb"}]
puts "clock: $mode mode, $corner corner, reading $layout"

# Views and capacitance scale of each corner
# The extraction rules hold nominal figures only, so the slow corner takes their
# capacitance times 1.12 (max RC) and the fast corner times 0.88 (min RC), ground and
# coupling alike. Resistance stays nominal.
set corner_views [dict merge $corner_files {typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}}]
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $corner_views $corner]} {
  puts "clock_script: FAIL $mode, FLOW_CORNER $corner is not one of [dict keys $corner_views]"
  exit 1
}

# Read the corner's cells and macros
# Each session times one corner; the other corners run in sessions of their own.
lassign [dict get $corner_views $corner] cell_view macro_view
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach master $macro_masters {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_view.lib
}
read_db $layout

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extract the routed wires and scale them to the corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set scale [dict get $capacitance_scale $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale

  # Load the timer through a SPEF file
  # extract_parasitics keeps its results in the database and gives the timer nothing, so
  # without the SPEF every wire times at zero load.
  set spef $flow_dir/clock_${mode}_$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
  file delete $spef
  puts "clock: parasitics extracted from the routed wires, capacitance times $scale"
} else {
  set_parasitics
  estimate_parasitics -placement
  puts "clock: no routed wires, parasitics estimated from placement"
}

# Read the constraints with the trees propagated
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set failures 0
proc verdict {ok line} {
  global failures
  if {$ok} {
    puts "pass $line"
  } else {
    puts "FAIL $line"
    incr failures
  }
}

# Judge the tree limits at the slow corner only, and print the other corners
proc corner_verdict {ok line} {
  global corner
  if {$corner eq "slow"} {
    verdict $ok $line
  } else {
    puts "info $line"
  }
}

# Limits: insertion delay and flop skew by clock, in ns
set limits {
  func {clk_core {3.0 0.6} clk_fh {2.7 0.5} clk_dac {2.7 0.5} clk_obs {2.7 0.5}}
  shift {scan_clk {2.7 0.5}}
}

# Planned early offsets of the SRAM clk_core pins, in ns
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

# Ports whose registers carry the port budgets in each mode
set budget_ports {
  func {fh_valid fh_ready fh_data* dac_valid dac_data* adc_data*}
  shift {scan_in* scan_out*}
}

# ---------------------------------------------------------------- parasitics
# Count the routed nets the timer holds no parasitics for
if {$routed} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  set found 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ } $line]} {
      incr found
    } elseif {$found == 1 && [string trim $line] ne ""} {
      dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
  }
  set nets 0
  set bare 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr nets
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
      if {[dict exists $unannotated [string map {\\ {}} [$pin getName]]]} {
        incr bare
        break
      }
    }
  }
  verdict [expr {$found == 2 && $nets > 0 && $bare == 0}] "parasitics $corner: $bare of $nets routed nets without parasitics in the timer"
}

# ---------------------------------------------------------------- tree
# A built tree has clock buffers between each clock port and its registers
set buffers 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { incr buffers }
}
verdict [expr {$buffers > 0}] "tree: $buffers clock nets driven by clock buffers"

# ---------------------------------------------------------------- port registers
# Find the registers behind the budget ports, through at most four cells
set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set matched 0
  foreach pattern [dict get $budget_ports $mode] {
    if {[string match $pattern [$bterm getName]]} { set matched 1 }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} continue
  set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $outward} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] isSequential]} {
          dict set port_registers [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
          if {[$other isOutputSignal] != $outward} { lappend next [$other getNet] }
        }
      }
    }
    set nets $next
  }
}

# ---------------------------------------------------------------- insertion and skew
# Latency of each register's clock pin, clock gates and macros aside
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
dict for {clock limit} [dict get $limits $mode] {
  lassign $limit insertion_limit skew_limit
  if {![dict exists $latencies $clock] || ![dict size [dict get $latencies $clock]]} {
    verdict 0 "$clock reaches no register"
    continue
  }
  set values {}
  set port_values {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $corners $corner]} continue
    set time [expr {[dict get $corners $corner] * 1e9}]
    lappend values $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_values $time }
  }
  if {![llength $values]} {
    verdict 0 "$clock reaches no register at the $corner corner"
    continue
  }
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  corner_verdict [expr {$latest <= $insertion_limit}] [format "insertion %s %s: %.3f ns latest, %.3f ns mean over %d registers (limit %.1f ns)" \
    $clock $corner $latest $mean [llength $values] $insertion_limit]
  corner_verdict [expr {$latest - $earliest <= $skew_limit}] [format "skew %s %s: %.3f ns, registers from %.3f to %.3f ns (limit %.1f ns)" \
    $clock $corner [expr {$latest - $earliest}] $earliest $latest $skew_limit]
  if {[llength $port_values]} {
    puts [format "info port registers %s %s: %.3f ns mean over %d registers, from %.3f to %.3f ns" \
      $clock $corner [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}] [llength $port_values] \
      [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
  } else {
    puts "info port registers $clock $corner: none on this clock"
  }
}

# ---------------------------------------------------------------- offsets
# Each SRAM pin against the mean clk_core latency of the registers. The plan's offsets
# are slow-corner figures, so they are judged there; other corners are printed only.
if {$mode eq "func"} {
  dict for {pin planned} $offsets {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times clk_core $corner] || ![dict exists $means clk_core]} {
      verdict 0 "offset $pin $corner: clk_core does not reach the pin or its registers"
      continue
    }
    set offset [expr {[dict get $means clk_core] - [dict get $times clk_core $corner] * 1e9}]
    corner_verdict [expr {abs($offset - $planned) <= 0.150 && $offset <= 1.5}] \
      [format "offset %s %s: %.3f ns early, planned %.2f ns (within 0.15 ns, at most 1.5 ns)" $pin $corner $offset $planned]
  }
}

# ---------------------------------------------------------------- hold buffers
# Hold repair names its buffers hold*; their area against all standard cells, fill aside
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set share [expr {100 * $hold_area / $cell_area}]
verdict [expr {$share < 8.0}] [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit 8%%)" \
  $hold_cells $hold_area $share $cell_area]

if {$failures} {
  puts "clock_script: FAIL $mode, $failures items over their limits"
  exit 1
}
puts "clock_script: PASS $mode"
