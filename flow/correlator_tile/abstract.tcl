# Tile abstract

source flow/common/setup.tcl

if {[llength $corners] != 1} {
  utl::error FLW 940 "abstract: set CORNERS to one corner, not $corners"
}
set corner [lindex $corners 0]
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "5_groute"}]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Read the tile without port drivers
# write_timing_model would count the clock port's driving cell into every
# arc, so the SDC leaves set_driving_cell out while this flag is set.
read_db $build_dir/$source_stage.odb
set_parasitics
set_layers
set ::writing_timing_model 1
read_sdc $func_sdc
estimate_parasitics -placement

# Write the timing view of this corner
# Clocks are still ideal before the tree, so the view carries no insertion
# delay; the source latency is zeroed as write_timing_model expects.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${block}_$corner -cell_name $block \
  $abstract_dir/${block}_$corner.lib
puts "abstract: wrote $abstract_dir/${block}_$corner.lib from $source_stage"

# Write the LEF once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$block.lef
  puts "abstract: wrote $abstract_dir/$block.lef"
}
