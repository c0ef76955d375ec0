# Liberty timing view of the routed block at one corner
source flow/settings.tcl

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow_dir/9_route.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]
if {![dict exists $corner_files $corner]} {
  error "views: VIEWS_CORNER is $corner, not one of [dict keys $corner_files]"
}
file mkdir $views_dir
puts "views: $corner corner, functional mode, reading $database"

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

# Extract the routed wires
set rules $platform/IHP_rcx_patterns.rules
if {![file exists $rules]} {
  error "views: extraction rules $rules do not exist"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Scale the capacitance to the corner
# The extraction rules are nominal. Sign-off times the slow corner at 1.12 times their
# capacitance and the fast corner at 0.88 times, ground and coupling alike.
set scale [dict get {slow 1.12 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale

# Load the timer through a SPEF
# extract_parasitics keeps its results in the database and gives the timer nothing, so
# the SPEF is written, read back and removed.
set parasitics $views_dir/gourami_dpd_${corner}_model.spef
write_spef $parasitics
read_spef -corner $corner $parasitics
file delete $parasitics
puts "views: parasitics extracted from the routed wires, capacitance times $scale"

# Copy the constraints without set_driving_cell
# write_timing_model counts the clock port's driving cell into every arc, and the top
# then reads hold from the block better than flat timing does. The model is written
# from a copy of the functional constraints without that line; the copy is removed once read.
set handle [open constraints/func.sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[lsearch -regexp $kept {^\s*[^#\s].*set_driving_cell}] >= 0} {
  error "views: constraints/func.sdc has a set_driving_cell that is not on a line of its own"
}
set constraints $views_dir/gourami_dpd_${corner}_model.sdc
set handle [open $constraints w]
puts $handle [join $kept \n]
close $handle
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of constraints/func.sdc"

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
set liberty $views_dir/gourami_dpd_$corner.lib
write_timing_model -library_name gourami_dpd_$corner -cell_name gourami_dpd $liberty

# Check the cell and its arcs
set handle [open $liberty]
set text [read $handle]
close $handle
if {![regexp {cell\s*\(\s*"?gourami_dpd"?\s*\)} $text]} {
  error "views: $liberty has no cell gourami_dpd"
}
set arcs [regexp -all {timing\s*\(\s*\)} $text]
if {!$arcs} {
  error "views: $liberty has no timing arcs"
}
puts "views: wrote $liberty, $arcs timing groups"
