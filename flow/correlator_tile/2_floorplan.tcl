# Tile floorplan

source flow/common/setup.tcl

# Read the netlist
read_verilog $build_dir/synth/synth.v
link_design $block
set_parasitics
read_sdc $func_sdc

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set site_width 0.054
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

# Allow for repair buffers and resizing at placement
# Timing-driven placement, repair_design and repair_timing changed this
# tile's cell area by -0.2% to +2.4% on netlists that met timing, and by 8%
# on one that missed it by 400 ps.
set repair_growth 0.01
set utilization [setting utilization]

# Derive the width from the SRAM bank above the tile
# The bank (33.25 x 84 um) stands north of the tile with a register strip
# beside its pin edge. The strip holds 256 read-data, 256 write-back and about
# 10 address and enable flops, and room for two hold buffers on each of the
# bank's 267 inputs, at the tile's utilization and the bank's height. With the
# macro halo of 2 um on each side this is the narrowest tile.
set bank_width 33.25
set bank_height 84.0
set bank_halo 2.0
set strip_cells [expr {522 * [master_area SDFHx1_ASAP7_75t_R] + 267 * 2 * [master_area BUFx2_ASAP7_75t_R]}]
set strip_width [expr {$strip_cells / $utilization / $bank_height}]
set bank_column_width [expr {$bank_width + 2 * $bank_halo + $strip_width}]
puts [format "floorplan: strip %.1f um2 of cells, %.2f um wide; bank column %.2f um" \
  $strip_cells $strip_width $bank_column_width]

# Derive the width from the die's 3:2 outline
# Eight tiles of width w and height h = A / w stand in a row with 10 um
# channels, a 16 um west margin and a 40 um east margin; from the south the
# die holds a 30 um band, a bank, a 10 um gap, the tile, a 10 um gap, a bank
# and a 10 um band. So (126 + 8w) = 1.5 (228 + A / w), which gives
# 8w^2 - 216w - 1.5A = 0 with A the tile's whole area.
set core_margin 1.08
set core_area_estimate [expr {$scan_area * (1 + $repair_growth) / $utilization}]
set die_area_estimate [expr {$core_area_estimate * 1.06}]
set aspect_width [expr {(216 + sqrt(216.0 * 216 + 4 * 8 * 1.5 * $die_area_estimate)) / 16}]
puts [format "floorplan: width for a 3:2 die %.2f um" $aspect_width]

set die_width [snap [expr {max($bank_column_width, $aspect_width)}] [expr {2 * $site_width}]]
set core_width [expr {$die_width - 2 * $core_margin}]

# Derive the height from the area
# Tap and end cells come from the platform's tapcell at a 25 um distance: an
# end cell at each end of a row and taps 25 um apart in alternate rows.
set tap_area [master_area TAPCELL_ASAP7_75t_R]
set core_height [expr {$core_area_estimate / $core_width}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {ceil($core_height / $row_height)}]
  set taps [expr {$rows * (2 + $core_width / 50.0)}]
  set placed_area [expr {$scan_area * (1 + $repair_growth) + $taps * $tap_area}]
  set core_height [expr {$placed_area / $utilization / $core_width}]
}
set core_height [snap $core_height [expr {2 * $row_height}]]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $die_width $die_height $core_width $core_height [expr {round($core_height / $row_height)}]]
puts [format "floorplan: expected utilization at placement %.1f%%" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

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
