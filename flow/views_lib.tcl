# Liberty timing view of the routed block, one mode at one corner
source flow/settings.tcl

# Keep the view sessions to two threads
set_thread_count 2

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow_dir/10_clock_late.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
if {![dict exists $corner_files $corner]} {
  error "views: VIEWS_CORNER is $corner, not one of [dict keys $corner_files]"
}
if {![file exists constraints/$mode.sdc]} {
  error "views: FLOW_MODE is $mode, and constraints/$mode.sdc does not exist"
}
set extreme [dict get {slow max fast min} $corner]
set parasitics [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$views_dir/gourami_dpd_$extreme.spef"}]
set liberty [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : "$views_dir/gourami_dpd_${mode}_$corner.lib"}]
file mkdir [file dirname $liberty]
puts "views: $mode mode, $corner corner, reading $database and $parasitics"

# Read one corner's Liberty
# The session holds this corner alone. With both corners loaded, the fast view can take
# the slow corner's clock-to-output, which would hide hold misses at the top.
define_corners $corner
lassign [dict get $corner_files $corner] cells macros
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
foreach master $macro_masters {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macros.lib
}
read_db $database
read_spef -corner $corner $parasitics

# Copy the constraints without set_driving_cell
# write_timing_model counts the clock port's driving cell into every arc, and the top
# then reads hold from the block better than flat timing does.
set handle [open constraints/$mode.sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[lsearch -regexp $kept {^\s*[^#\s].*set_driving_cell}] >= 0} {
  error "views: constraints/$mode.sdc has a set_driving_cell that is not on a line of its own"
}
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of constraints/$mode.sdc"
set constraints [file rootname $liberty].sdc
set handle [open $constraints w]
puts $handle [join $kept \n]
close $handle

# Read the constraints
# The port budgets count from the registers' mean clock arrival only once the trees are
# marked as built. A name that matches nothing stops the view.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch { read_sdc $constraints } error]
set messages [sta::redirect_string_end]
puts $messages
file delete $constraints
if {$failed} {
  error "views: $constraints: $error"
}
if {[regexp -line {^.*(not found|matches nothing|No .* matched).*$} $messages miss]} {
  error "views: the constraints name an object that does not exist: $miss"
}
set_propagated_clock [all_clocks]

# Write the timing model
set name gourami_dpd_${mode}_$corner
set model [file rootname $liberty].model
write_timing_model -library_name $name -cell_name gourami_dpd $model

# Check the cell and its arcs
set handle [open $model]
set text [read $handle]
close $handle
file delete $model
if {![regexp {cell\s*\(\s*"?gourami_dpd"?\s*\)} $text]} {
  error "views: $liberty has no cell gourami_dpd"
}
set arcs [regexp -all {timing\s*\(\s*\)} $text]
if {!$arcs} {
  error "views: $liberty has no timing arcs"
}

# The reset inputs' arcs
# The block bounds each reset input by set_max_delay -ignore_clock_latency from the port,
# launched at an edge of the clock it is sampled on, to its synchronizer. write_timing_model
# writes that as a setup arc against each capture clock, whose value counts the capture
# clock's latency in the block and which a chip checks against the clocks' own edge
# relationship: up to 26 ns looser than the bound (run R17). Each of these arcs is set
# instead so that a chip that launches the input at that clock's edge, with its uncertainty
# and edges, reads the block's own slack under the bound: the arc is the edge relationship
# less the capture clock's setup uncertainty less that slack, for rising and falling data.
set bounded_ports {rst_core_n rst_fh_n rst_dac_n}
set setup_uncertainty {}
foreach line $kept {
  if {[regexp {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
    foreach clock_name $names { dict set setup_uncertainty $clock_name $value }
  }
}
# Setup relationship from a launch clock's rising edges to a capture clock's, both from 0
proc edge_relationship {launch capture} {
  set launch_period [sta::time_sta_ui [[sta::find_clock $launch] period]]
  set capture_period [sta::time_sta_ui [[sta::find_clock $capture] period]]
  set best 1e9
  for {set edge 0} {$edge < 64} {incr edge} {
    set time [expr {$edge * $launch_period}]
    set next [expr {ceil(($time + 1e-4) / $capture_period) * $capture_period}]
    set best [expr {min($best, $next - $time)}]
  }
  return $best
}
proc bounded_slack {port edge capture} {
  set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $capture] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  set worst 1e9
  set launch ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < $worst} {
      set worst $slack
      set launch [get_full_name [get_property $end startpoint_clock]]
    }
  }
  return [list $worst $launch]
}
set rewritten 0
foreach port $bounded_ports {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} { error "views: $liberty has no pin $port" }
  set depth 0
  set close -1
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} { incr depth } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} { set close $index; break }
    }
  }
  if {$close < 0} { error "views: the group of pin $port does not close" }
  set group [string range $text $start $close]
  if {![regexp {direction\s*:\s*(\w+)\s*;} $group -> direction] || ![regexp {capacitance\s*:\s*([0-9.eE+-]+)\s*;} $group -> capacitance]} {
    error "views: pin $port has no direction or capacitance"
  }
  set lines [list "pin(\"$port\") \{" "      direction : $direction;" "      capacitance : $capacitance;"]
  set timings [regexp -all -inline {related_pin\s*:\s*"([^"]+)"\s*;\s*timing_type\s*:\s*(\w+)\s*;} $group]
  if {![llength $timings]} { error "views: pin $port has no timing arcs" }
  if {[llength $timings] / 3 != [regexp -all {timing\s*\(\s*\)} $group]} { error "views: pin $port has a timing group that this step does not read" }
  foreach {match capture type} $timings {
    if {$type ne "setup_rising"} { error "views: pin $port has a $type arc against $capture, not setup_rising" }
    lappend lines "      timing() \{" "        related_pin : \"$capture\";" "        timing_type : $type;"
    foreach edge {rise fall} {
      set found [bounded_slack $port $edge $capture]
      if {$found eq ""} continue
      lassign $found slack launch
      set uncertainty [expr {[dict exists $setup_uncertainty $capture] ? [dict get $setup_uncertainty $capture] : 0.0}]
      set value [expr {[edge_relationship $launch $capture] - $uncertainty - $slack}]
      lappend lines "        ${edge}_constraint(scalar) \{" [format "          values(\"%.5f\");" $value] "        \}"
      puts [format "views: %s %s against %s, launched by %s: slack %.4f ns under the bound, arc %.5f ns" $port $edge $capture $launch $slack $value]
      incr rewritten
    }
    lappend lines "      \}"
  }
  lappend lines "    \}"
  set text "[string range $text 0 [expr {$start - 1}]][join $lines \n][string range $text [expr {$close + 1}] end]"
}
puts "views: $rewritten reset input arcs set from the block's bound"

# Write the view with its header
# The header names the database by its SHA-256, so that a view from another run differs.
set digest [lindex [exec sha256sum $database] 0]
set handle [open $liberty w]
puts $handle "/* Generated by flow/views_lib.tcl (make lib); do not edit."
puts $handle "   gourami_dpd, $mode mode, $corner corner ($cells), parasitics at $extreme RC."
puts $handle "   Routed database SHA-256 $digest. */"
puts -nonewline $handle $text
close $handle
puts "views: wrote $liberty, $arcs timing groups"
