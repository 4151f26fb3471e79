# Tile abstract

source flow/common/setup.tcl

if {[llength $corners] != 1} {
  utl::error FLW 940 "abstract: set CORNERS to one corner, not $corners"
}
set corner [lindex $corners 0]
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Read the tile without port drivers
# write_timing_model would count the clock port's driving cell into every
# arc, so the SDC leaves set_driving_cell out while this flag is set.
# Before the tree clocks are ideal and wires are estimated from placement.
# On a routed database the tree is propagated, so the view carries the
# insertion delay, and the wires are extracted.
read_db $build_dir/$source_stage.odb
set_parasitics
set_layers
set routed [expr {[string match 6_* $source_stage] || [string match 5_route* $source_stage]}]
set ::clock_tree_built [expr {$routed || [string match 4_cts* $source_stage]}]
set ::writing_timing_model 1
read_sdc $func_sdc
if {$routed} {
  set spef_file $abstract_dir/${block}_$corner.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# Write the timing view of this corner
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${block}_$corner -cell_name $block \
  $abstract_dir/${block}_$corner.lib
puts "abstract: wrote $abstract_dir/${block}_$corner.lib from $source_stage"

# Write the LEF once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$block.lef
  puts "abstract: wrote $abstract_dir/$block.lef"
}
