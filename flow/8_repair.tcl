# Timing repair after the clock trees, one mode a session
source flow/settings.tcl
set start [clock milliseconds]

# Functional mode repairs the clock-tree database; shift mode then repairs hold on the
# scan paths, which functional mode holds still by case analysis
set mode $::env(FLOW_MODE)
set input [dict get {func 7_cts shift 8_repair_func} $mode]
set ::clock_tree_built 1
open_stage $flow_dir/$input.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
estimate_parasitics -placement

proc report_slack {label} {
  puts [format "repair_%s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $::mode $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack before

# Useful skew for three of the schedule's four cycle copies. Each copy's next value takes
# the schedule's anchor and check, which start at the coefficient store's init_done in the
# north-east and cross the die to the copies (5 mm of wire through the schedule in the
# south-west). They missed by up to 0.35 ns after the tree's repair in run R14, and were the
# worst setup paths left by the global route's repair in run R15 (-0.67 ns), with their
# registers clocked 0.39 ns before init_done's. Copies 0, 2 and 3 launch paths with 3.2 ns
# or more to spare, so their registers' clock is delayed by buffers on a leaf net of their
# own: four stages of about 0.1 ns each for copies 0 and 3, two for copy 2, whose worst
# input path missed by 0.19 ns. Copy 1 launches a path with 0.08 ns to spare and keeps its
# clock. This comes ahead of the functional repair, so that the shift repair after it sees
# the delayed scan captures.
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  # Delay stages by copy: copy 0 holds bits 0 to 9 of sched_cycle_copy, copy 3 bits 30 to 39
  set skew_stages [dict create 0 4 2 2 3 4]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_assembler\.sched_cycle_copy\\?\[([0-9]+)\\?\]_reg$} [$inst getName] -> bit]} continue
    set copy [expr {$bit / 10}]
    if {![dict exists $skew_stages $copy]} continue
    set clock_pin [$inst findITerm CLK]
    dict lappend leaves [list $copy [[$clock_pin getNet] getName]] "[$inst getName]/CLK"
  }
  set skew_buffers 0
  set skew_registers 0
  dict for {key pins} $leaves {
    lassign $key copy leaf
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[$block findInst [file dirname $pin]] getLocation] x_pin y_pin
      incr x $x_pin
      incr y $y_pin
    }
    set location [list [expr {double($x) / [llength $pins] / $units}] [expr {double($y) / [llength $pins] / $units}]]
    set objects {}
    foreach pin $pins { lappend objects {*}[get_pins $pin] }
    if {[llength $objects] != [llength $pins]} {
      error "repair_func: the clock pins of schedule copy $copy on $leaf do not all match"
    }
    for {set stage 0} {$stage < [dict get $skew_stages $copy]} {incr stage} {
      set name schedule_skew_$skew_buffers
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $objects -location $location \
        -buffer_name $name -net_name ${name}_net
      [[[$block findInst [file dirname [lindex $pins 0]]] findITerm CLK] getNet] setSigType CLOCK
      incr skew_buffers
    }
    incr skew_registers [llength $pins]
  }
  if {$skew_registers != 30} {
    error "repair_func: $skew_registers schedule copy registers found for useful skew, not 30"
  }
  puts "repair_func: $skew_buffers buffers delay the clock of $skew_registers schedule copy registers"
  estimate_parasitics -placement
  report_slack "after the schedule skew"
}

# Repair slew, capacitance and fanout, then setup, then hold at both corners. Clock nets
# are left alone. Hold keeps 0.1 ns of margin, as the global-route estimate with the
# fitted wire RC read hold within 0.075 ns of sign-off's extraction at the 1st percentile
# and within 0.05 ns on every endpoint under 0.15 ns (run record P6). The functional
# repair may not cost setup: with 0.3 ns and setup violations allowed, delay cells at the
# start of shared paths took 1.3 ns from the coefficient store's write data (run P7).
repair_design -slew_margin 20 -cap_margin 20
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  repair_timing -hold -hold_margin 0.1
} else {
  repair_timing -hold -hold_margin 0.1 -allow_setup_violations
}
detailed_placement
check_placement -verbose -report_file_name $reports_dir/8_${mode}_check_placement.rpt
estimate_parasitics -placement
report_slack after

# ---------------------------------------------------------------- reports
with_output_to_variable timing {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay max -digits 3 -fields {fanout slew cap}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set handle [open $reports_dir/8_${mode}_timing.rpt w]
puts $handle $timing
close $handle

# ---------------------------------------------------------------- checks
connect_supplies
check_supplies repair_$mode
check_macros repair_$mode
check_constraints repair_$mode
write_db $flow_dir/8_repair_$mode.odb
report_runtime repair_$mode $start
