# Tile floorplan

source flow/common/setup.tcl

# Read the netlist
read_verilog $build_dir/synth/synth.v
link_design $block
set_parasitics
read_sdc $func_sdc

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set row_height 0.27

proc master_area {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 910 "floorplan: no master $name"
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Measure the netlist
# Every flop grows into its scan twin, and every eight flops get an SI tie
# cell, so both are counted here, before the core is sized.
set cell_area 0.0
set cell_count 0
set flop_count 0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    utl::error FLW 911 "floorplan: the tile plans no macro, found [$inst getName]"
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    incr flop_count
    set scan_growth [expr {$scan_growth + [master_area SDFHx${drive}_ASAP7_75t_$vt] - $area \
      + [master_area TIELOx1_ASAP7_75t_R] / 8}]
  }
}
set scan_area [expr {$cell_area + $scan_growth}]
puts [format "floorplan: netlist %d cells, %d flops, %.1f um2" $cell_count $flop_count $cell_area]
puts [format "floorplan: with scan flops and SI ties %.1f um2" $scan_area]

# Allow for the growth after the scan netlist
# On the tile frozen at RTL freeze the standard cells grew from 3,115.8 um2
# in the scan netlist to 3,430.0 um2 in the final database (taps not
# counted): placement, the clock tree, hold repair and the ECO together added
# 10.1%. The core is sized so that the final cells fill 58% of it.
set final_growth 0.101
set utilization [setting utilization]
set final_area [expr {$scan_area * (1 + $final_growth)}]
puts [format "floorplan: final cells expected %.1f um2 (%.1f%% over the scan netlist)" \
  $final_area [expr {100 * $final_growth}]]

# Keep the width of the frozen tile
# The width was set at the first floorplan by the bank column above the tile
# and by the 3:2 die, and the top's column pitch, bank strips and the tile's
# 512 history pins on each edge were planned on it, so the tile grows in
# height only.
set core_margin 1.08
set die_width [setting width]
set core_width [expr {$die_width - 2 * $core_margin}]

# Derive the height from the final area
set core_height [snap [expr {$final_area / $utilization / $core_width}] [expr {2 * $row_height}]]
set die_height [expr {$core_height + 2 * $core_margin}]
set tap_area [master_area TAPCELL_ASAP7_75t_R]
set rows [expr {round($core_height / $row_height)}]
set taps [expr {$rows * (2 + $core_width / 50.0)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $die_width $die_height $core_width $core_height $rows]
puts [format "floorplan: expected utilization %.1f%% with the scan netlist and taps, %.1f%% final" \
  [expr {100.0 * ($scan_area + $taps * $tap_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $final_area / ($core_width * $core_height)}]]

# Create the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

source flow/correlator_tile/pins.tcl

# Insert tap and end cells
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# Swap flops for scan flops
source flow/scan/scan_replace.tcl

# Report the plan
set block_handle [ord::get_db_block]
set core_box [$block_handle getCoreArea]
set core_um2 [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set total_area 0.0
set tap_count 0
foreach inst [$block_handle getInsts] {
  set master [$inst getMaster]
  set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} {
    incr tap_count
  }
}
puts [format "floorplan: %d cells with %d taps, %.1f um2, utilization %.1f%% before repair" \
  [llength [$block_handle getInsts]] $tap_count $total_area [expr {100.0 * $total_area / $core_um2}]]

save_stage 2_floorplan
