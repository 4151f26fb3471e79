# Top final database and GDS

source flow/common/setup.tcl
set stage_start [clock milliseconds]
set ::clock_tree_built 1
open_stage 5_eco4

# Rename nets that share a cell's name
# A Verilog netlist cannot declare a wire and an instance of one name, and
# the ECO names its clock trim buffers and their nets alike.
set top [ord::get_db_block]
set renamed 0
foreach net [$top getNets] {
  if {[$top findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: renamed $renamed nets that shared a cell's name"

# Fill the rows and connect the supplies
# Each threshold voltage has its own implant, so every flavour needs fillers.
set fillers [list]
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Save the database, DEF and netlist
save_stage 6_final
set def_file $build_dir/6_final.def
write_def $def_file
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build_dir/6_final.v

# Stream the GDS with the cells, the tile and the banks as instances
# The kit has no GDS of fakeram7_256x256, so the banks are streamed as
# outlines, black boxes to the sign-off decks. A missing tile GDS leaves the
# tile as its LEF outline too.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set views [list [file normalize $lef_dir/asap7_tech_1x_201209.lef]]
foreach vt {R L SL} {
  lappend views [file normalize $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef] \
    $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend views [file normalize $lef_dir/fakeram7_256x256.lef] [file normalize $tile_abstract_dir/correlator_tile.lef]
set tile_gds build/correlator_tile/6_final.gds
if {[file exists $tile_gds]} {
  lappend views [file normalize $tile_gds]
} else {
  puts "final: $tile_gds not found, the tile is streamed as its LEF"
}
puts [exec $python flow/correlator/stream_gds.py $platform_dir/KLayout/asap7.lyt \
  $def_file $block $build_dir/6_final.gds {*}$views]

# Time the routed top on extracted wires
# The platform gives M8 and M9 no resistance, so the extraction rules'
# values are set first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef_file $build_dir/6_final.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_final_electrical.rpt

# Draw the routed top
write_layout_picture 6_final 1.0
puts [format "final: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
