# Abstract LEF of the routed block
source flow/settings.tcl

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow_dir/9_route.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir
puts "views: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the abstract
# Each layer that the block uses is one obstruction over the whole block, so the top
# routes over it on TopMetal2 alone and never through gaps that the abstract cannot judge.
set lef $views_dir/gourami_dpd.lef
write_abstract_lef -bloat_occupied_layers $lef

# Check the macro, its pins and obstructions
set handle [open $lef]
set text [read $handle]
close $handle
if {![regexp -line {^MACRO gourami_dpd$} $text]} {
  error "views: $lef has no macro gourami_dpd"
}
set pins [regexp -all -line {^\s*PIN } $text]
set ports [llength [$block getBTerms]]
if {$pins != $ports} {
  error "views: $lef has $pins pins for $ports ports"
}
set obstructions [regexp -all -line {^\s*OBS\s*$} $text]
if {!$obstructions} {
  error "views: $lef has no obstructions"
}
puts "views: wrote $lef, $pins pins"
