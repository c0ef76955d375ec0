# Flow settings and checks shared by the OpenROAD stages

# Runs repeat only with a fixed thread count
set_thread_count 4

set flow_dir build/flow
set reports_dir $flow_dir/reports
file mkdir $reports_dir

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Signals use Metal2 to Metal5 and the grid Metal5 and TopMetal1, as TopMetal2 is the chip's
set signal_layers Metal2-Metal5
set clock_trunk_layers Metal4-Metal5
set block_pin_layer TopMetal1

# Floorplan targets, also read by the floorplan check
set macro_halo 40.0
set port_region_depth 60.0

# Read the technology, the cells and the macros
proc read_views {} {
  global tech_lef cell_lef kit macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

# Read the slow and fast Liberty of the cells and macros, one corner each
proc read_timing_views {} {
  global kit macro_masters corner_files platform
  define_corners {*}[dict keys $corner_files]
  dict for {corner names} $corner_files {
    lassign $names cells macros
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macros.lib
    }
  }
}

# Wire resistance and capacitance per layer, fitted to sign-off's extraction of the routed
# nets on the worst paths of run R4 (run record P6). The platform's figures read 1.55 times
# too little capacitance on those nets, mostly on Metal5, and six times the wire resistance
# but a tenth of the via resistance. Capacitance is the extraction's times 1.12 at the slow
# corner and times 0.88 at the fast one; resistance is the same at both.
set layer_rc {
  Metal2 {0.1284 0.4287}
  Metal3 {0.1905 0.4446}
  Metal4 {0.1852 0.4296}
  Metal5 {0.2130 0.4403}
}
set corner_capacitance_scale {slow 1.0 fast 0.7857}
proc set_parasitics {} {
  global platform layer_rc corner_capacitance_scale
  source $platform/setRC.tcl
  dict for {corner scale} $corner_capacitance_scale {
    # A session of one corner, such as the clock script's, has no other
    if {[sta::find_scene $corner] eq "NULL"} continue
    dict for {layer values} $layer_rc {
      lassign $values capacitance resistance
      set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $scale * 1e-3}] \
        -resistance [expr {$resistance * 1e-3}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance 0.020
    }
  }
  # Estimate clock wires with the fitted Metal4 figures. The kit's own Metal4 figures
  # read half of the extracted capacitance, and the update stage gate's first clock net
  # 0.39 pF against 0.63 pF extracted (run R6).
  lassign [dict get $layer_rc Metal4] capacitance resistance
  dict for {corner scale} $corner_capacitance_scale {
    if {[sta::find_scene $corner] eq "NULL"} continue
    set_wire_rc -clock -corner $corner -capacitance [expr {$capacitance * $scale * 1e-3}] \
      -resistance [expr {$resistance * 1e-3}]
  }
}

# Read one mode's constraints, functional unless FLOW_MODE names another, stopping on a
# name that matches nothing
proc read_constraints {} {
  set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
  sta::redirect_string_begin
  set failed [catch { read_sdc constraints/$mode.sdc } error]
  set messages [sta::redirect_string_end]
  puts $messages
  if {$failed} {
    error "constraints/$mode.sdc: $error"
  }
  set misses [regexp -all -inline -line {^.*(not found|matches nothing|No .* matched).*$} $messages]
  if {[llength $misses]} {
    error "constraints/$mode.sdc names objects that do not exist:\n[join $misses \n]"
  }
}

# Stop on endpoints or registers that no constraint reaches
proc check_constraints {stage} {
  global reports_dir
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }

  # Inputs that a mode holds still are asynchronous there, bounded by set_max_delay alone,
  # which OpenSTA does not count as a constraint: their endpoints are dropped from the list
  set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
  set held [dict get {func {scan_in*} shift {fh_valid fh_data* adc_data*}} $mode]
  set dropped {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $held { if {[string match $pattern [$bterm getName]]} { set matched 1 } }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        } else {
          dict set dropped [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        }
      }
    }
  }
  set kept {}
  set count 0
  foreach line [split $report \n] {
    if {[dict exists $dropped [string trim $line]]} continue
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
    if {[regexp {^\s+\S} $line]} { incr count }
    lappend kept $line
  }
  set report [string trim [join $kept \n]]
  if {$report ne ""} { set report "Unconstrained or unclocked:\n$report" }
  set handle [open $reports_dir/${stage}_check_setup.rpt w]
  puts $handle $report
  close $handle
  if {[string trim $report] ne ""} {
    puts $report
    error "$stage: check_setup reports unconstrained endpoints, unclocked registers or loops"
  }
  puts "$stage: every endpoint is constrained"
}

# Stop on a macro that is unplaced, turned, off the grid, outside the core or overlapping
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MX}} { lappend problems "orientation [$inst getOrient]" }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend problems "origin off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "overlaps $other"
      }
    }
    lappend boxes $name $box
    if {[llength $problems]} {
      error "$stage: macro $name is illegal: [join $problems {, }]"
    }
  }
  puts "$stage: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Stop on a supply pin that is on no net
proc check_supplies {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins are on no net, such as [lrange $open 0 4]"
  }
  puts "$stage: every supply pin is connected"
}

# Connect the supply pins of cells and macros to the two nets
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
}

# Read the previous stage's database with its views and constraints
proc open_stage {checkpoint} {
  read_timing_views
  read_db $checkpoint

  # Keep repair off the smallest buffer: strings of sg13g2_buf_1 fanout buffers drove up
  # to 210 fF with 1.1 ns edges (run P7)
  set_dont_use [get_lib_cells */sg13g2_buf_1]
  set_parasitics
  read_constraints
}

# Report the time a stage took
proc report_runtime {stage start} {
  puts [format "%s: %.1f minutes" $stage [expr {([clock milliseconds] - $start) / 60000.0}]]
}

# Split a clock net between its buffer and a copy of it, fed from the same net. The copy
# takes the loads beyond the median along the net's longer side. It sits beside the
# buffer, so that the feeding net gains no wire: placed at the centre of its loads, three
# copies hung 300 to 500 um of wire on the update stage gate's first clock net, whose far
# end then saw a 0.56 ns edge (run R6).
set clock_splits 0
proc split_clock_net {net} {
  global clock_splits
  set block [ord::get_db_block]
  set inst [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend loads [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set moved [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]
  set name clock_split_[incr clock_splits]
  while {[$block findInst $name] ne "NULL"} { set name clock_split_[incr clock_splits] }
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm X] connect $copy_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}
