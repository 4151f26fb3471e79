# Top hand-off views

source flow/common/setup.tcl

if {[llength $corners] != 1} {
  utl::error FLW 940 "abstract: set CORNERS to one corner, not $corners"
}
set corner [lindex $corners 0]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Read the routed top without port drivers
# write_timing_model would count the clock port's driving cell into every
# arc, so the SDC leaves set_driving_cell out while this flag is set.
read_db $build_dir/6_final.odb
set_parasitics
set_layers
set ::clock_tree_built 1
set ::writing_timing_model 1
read_sdc $func_sdc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef_file $abstract_dir/${block}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# Write the timing view of this corner
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${block}_$corner -cell_name $block \
  $abstract_dir/${block}_$corner.lib
puts "abstract: wrote $abstract_dir/${block}_$corner.lib"

# Write the LEF once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$block.lef
  puts "abstract: wrote $abstract_dir/$block.lef"
}
