# Synthesis
yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out build/flow
set reports $out/reports
file mkdir $reports
set slow_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Read kit cells and macros as black boxes
read_liberty -lib $slow_lib
foreach macro $macros {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the RTL, package first
set sources [list rtl/gourami_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}
read_slang --keep-hierarchy --ignore-assertions --no-implicit-memories --top gourami_dpd {*}$sources
hierarchy -check -top gourami_dpd

# Keep the units below the top apart, while the small wrappers there join the top
set synth_args [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top gourami_dpd -run :fine {*}$synth_args
set units {}
foreach module [split [tee -q -s result.string select -list-mod gourami_dpd/c:* %M A:blackbox %d] "\n"] {
  set module [string trim $module]
  if {$module eq "" || [regexp {^\\?(reset_sync|clock_mux|clock_gate|sync_bit)} $module]} continue
  lappend units $module
  setattr -mod -set keep_hierarchy 1 $module
}
puts "synth: units kept apart while mapping: [join $units {, }]"

# Map with the units kept as modules
synth -top gourami_dpd -flatten -run coarse:fine {*}$synth_args
synth -top gourami_dpd -noabc -run fine:check {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Map flip-flops and latches, without scan flops, which a later stage brings
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner, with area recovery within the bound
set constraints $out/1_synth.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
set abc_script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
set period_ps 8138
abc -D $period_ps -liberty $slow_lib -constr $constraints -script $abc_script {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Read each cell's area from the Liberty files
set liberty_args [list -liberty $slow_lib]
foreach macro $macros {
  lappend liberty_args -liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set cell_area [dict create]
foreach {option file} $liberty_args {
  set handle [open $file]
  set name ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} continue
    if {$name ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
      dict set cell_area $name $area
      set name ""
    }
  }
  close $handle
}

# Report cells and area by unit
proc add {name unit key value} {
  upvar $name table
  dict set table $unit $key [expr {[dict get $table $unit $key] + $value}]
}

tee -q -o $reports/1_synth_units.txt stat {*}$liberty_args
set handle [open $reports/1_synth_units.txt]
set table [dict create]
set unit ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^=== (.*) ===} $line -> module]} {
    set unit [expr {$module eq "gourami_dpd" ? "top" : [lindex [split $module .] end]}]
    if {[string match "* *" $module]} { set unit "" }
    foreach key {cells buffers flops gates macros std_area macro_area} { dict set table $unit $key 0 }
  } elseif {$unit ne "" && [regexp {^\s+(\d+)\s+\S+\s+((sg13g2|RM_IHPSG13)_\w+)$} $line -> count type]} {
    set area [expr {$count * [dict get $cell_area $type]}]
    if {[string match RM_* $type]} {
      add table $unit macros $count
      add table $unit macro_area $area
      continue
    }
    add table $unit cells $count
    add table $unit std_area $area
    if {[string match sg13g2_buf_* $type]} { add table $unit buffers $count }
    if {[string match sg13g2_*df* $type]} { add table $unit flops $count }
    if {[string match sg13g2_slgcp_* $type]} { add table $unit gates $count }
  }
}
close $handle
dict unset table ""

set handle [open $reports/1_synth_units.rpt w]
set format "%-22s %8s %8s %8s %6s %7s %13s %13s"
set header [format $format unit cells buffers flops gates macros std_area_um2 macro_area_um2]
puts $header
puts $handle $header
set totals [dict create cells 0 buffers 0 flops 0 gates 0 macros 0 std_area 0 macro_area 0]
foreach unit [lsort [dict keys $table]] {
  set row [dict get $table $unit]
  dict for {key value} $row { dict set totals $key [expr {[dict get $totals $key] + $value}] }
  set line [format $format $unit {*}[lmap key {cells buffers flops gates macros} { dict get $row $key }] \
    [format %.0f [dict get $row std_area]] [format %.0f [dict get $row macro_area]]]
  puts $line
  puts $handle $line
}
set line [format $format total {*}[lmap key {cells buffers flops gates macros} { dict get $totals $key }] \
  [format %.0f [dict get $totals std_area]] [format %.0f [dict get $totals macro_area]]]
puts $line
puts $handle $line
close $handle

# Record the areas that size the floorplan
set handle [open $out/1_synth_area.txt w]
puts $handle "std_cells [dict get $totals cells]"
puts $handle "std_area_um2 [format %.3f [dict get $totals std_area]]"
puts $handle "macro_area_um2 [format %.3f [dict get $totals macro_area]]"
close $handle

# Flatten and write the netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $reports/1_synth_check.txt check -assert -mapped
tee -q -o $reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
