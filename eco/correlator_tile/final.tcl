# Tile final database and GDS after the copies and swaps

source flow/common/setup.tcl
source flow/correlator_tile/clock_report.tcl
set ::clock_tree_built 1
read_db $build_dir/swaps.odb
set_parasitics
set_layers
read_sdc $func_sdc

# Fill the rows and connect the supplies
set fillers [list]
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Save the database, DEF and netlist
write_db $build_dir/6_final.odb
set def_file $build_dir/6_final.def
write_def $def_file
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build_dir/6_final.v

# Stream the GDS with the cells as instances
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set views [list [file normalize $lef_dir/asap7_tech_1x_201209.lef]]
foreach vt {R L SL} {
  lappend views [file normalize $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef] \
    $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
puts [exec $python flow/correlator_tile/stream_gds.py $platform_dir/KLayout/asap7.lyt \
  $def_file $block $build_dir/6_final.gds {*}$views]

# Time the routed tile on extracted wires
set spef_file $build_dir/6_final.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_clock_tree 6_final
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_final_electrical.rpt
