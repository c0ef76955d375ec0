# Pin order of the routed block
source flow/settings.tcl

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow_dir/9_route.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir
puts "views: reading $database"
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find each port's side, layer and pin centre
# The supply ports are stripes across the block that touch no edge. They are listed
# after the four sides as side "area", at the centre of the box round all their stripes.
set side_order {north east south west area}
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {![llength $boxes]} {
    error "views: port $name has no pin"
  }
  set layers {}
  set x_min {}
  set y_min {}
  set x_max {}
  set y_max {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} { lappend layers $layer }
    lappend x_min [$box xMin]
    lappend y_min [$box yMin]
    lappend x_max [$box xMax]
    lappend y_max [$box yMax]
  }
  set x_min [tcl::mathfunc::min {*}$x_min]
  set y_min [tcl::mathfunc::min {*}$y_min]
  set x_max [tcl::mathfunc::max {*}$x_max]
  set y_max [tcl::mathfunc::max {*}$y_max]
  set x [expr {($x_min + $x_max) / 2.0 / $units}]
  set y [expr {($y_min + $y_max) / 2.0 / $units}]
  if {$y_max >= [$die yMax]} {
    set side north
    set position $x
  } elseif {$x_max >= [$die xMax]} {
    set side east
    set position $y
  } elseif {$y_min <= [$die yMin]} {
    set side south
    set position $x
  } elseif {$x_min <= [$die xMin]} {
    set side west
    set position $y
  } else {
    set side area
    set position $x
  }
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list [lsearch $side_order $side] $position $side $name $direction [join $layers ,] $x $y]
}

# Sort by side, then by position along it. Tcl's sort is stable, so the last key leads.
set rows [lsort -dictionary -index 3 $rows]
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# Write the table
set pinorder $views_dir/gourami_dpd.pinorder
set handle [open $pinorder w]
puts $handle [format "%-6s %-16s %-9s %-10s %12s %12s" "# side" port direction layer x_um y_um]
foreach row $rows {
  lassign $row rank position side name direction layers x y
  puts $handle [format "%-6s %-16s %-9s %-10s %12.3f %12.3f" $side $name $direction $layers $x $y]
}
close $handle

# Check that every port is listed once
set ports [llength [$block getBTerms]]
set names [lsort -unique [lmap row $rows { lindex $row 3 }]]
if {!$ports || [llength $rows] != $ports || [llength $names] != $ports} {
  error "views: $pinorder lists [llength $rows] rows of [llength $names] names for $ports ports"
}
set counts {}
foreach side $side_order {
  set count [llength [lsearch -all -index 2 $rows $side]]
  if {$count} { lappend counts "$count $side" }
}
puts "views: wrote $pinorder, $ports ports: [join $counts {, }]"
