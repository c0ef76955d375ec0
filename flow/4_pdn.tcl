# Power grid
source flow/settings.tcl
set start [clock milliseconds]

open_stage $flow_dir/3_scan.odb
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows: Metal1 rails joined by TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $block_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supply pins run upright on Metal4 (VDD! at the pin edge, VDDARRAY! beyond
# it, VSS! along the whole height), so Metal5 straps cross them every 16.8 um. The
# shortest VDD! bar is 38.8 um, which two VDD straps always cross.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.8 -offset 4.2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Keep signal wires off Metal4 and Metal5 over the SRAMs, where the supply bars and the
# straps run. Open, these layers drew wires across the macros that the detailed router
# left shorted to the supplies: 28 on Metal5 (run R2), then 2 on Metal4 (run R3).
set block [ord::get_db_block]
set covered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach name {Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  incr covered
}
puts "pdn: Metal4 and Metal5 closed to signals over $covered macros"

# ---------------------------------------------------------------- checks
# Every Metal4 supply bar of every SRAM must carry a via up to the Metal5 straps
set via_boxes {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] eq "Metal4"} { dict lappend via_boxes $net $box }
    }
  }
}
set bars 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [[$iterm getNet] getName]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "Metal4"} continue
      set reached 0
      foreach box [dict get $via_boxes $net] {
        if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        error "pdn: a Metal4 bar of [$inst getName]/[[$iterm getMTerm] getName] reaches no Metal5 strap"
      }
      incr bars
    }
  }
}
puts "pdn: all $bars SRAM supply bars reach the Metal5 straps"

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/4_pdn_$net.rpt
}
check_supplies pdn
check_macros pdn
check_constraints pdn

write_db $flow_dir/4_pdn.odb
report_runtime pdn $start
