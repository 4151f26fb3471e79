# Common stage setup

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tile_abstract_dir build/correlator_tile/abstract
set func_sdc constraints/$block.func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}

set_thread_count 4
file mkdir $build_dir/reports

# Read technology and cell LEFs
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
if {$block eq "correlator"} {
  read_lef $tile_abstract_dir/correlator_tile.lef
}

# Read Liberty at SS and FF
source $platform_dir/liberty_suppressions.tcl
# The SRAM ships one typical view, so both corners read it. A session that
# writes timing views sets CORNERS to a single corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
  if {$block eq "correlator"} {
    read_liberty -corner $corner $tile_abstract_dir/correlator_tile_${corner}.lib
  }
}

source flow/common/settings.tcl
source flow/common/report.tcl

# Cells kept from synthesis and repair
# DFFHQx4 has no scan twin, and the scan and gate cells are placed by the project's own scripts.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Layer parasitics, once a netlist is linked
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
}

# Routing layers of the block
proc set_layers {} {
  set top [setting top_layer]
  set_routing_layers -signal [setting bottom_layer]-$top -clock M4-$top
}

# Open and save stage databases
proc open_stage {name} {
  read_db $::build_dir/$name.odb
  set_parasitics
  set_layers
  read_sdc $::func_sdc
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}
