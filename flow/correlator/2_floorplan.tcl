# Top floorplan

source flow/common/setup.tcl
source flow/correlator/banks.tcl
set stage_start [clock milliseconds]

# Read the netlist
read_verilog $build_dir/synth/synth.v
link_design $block
set_parasitics
read_sdc $func_sdc

set db [ord::get_db]
set top [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_area {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "floorplan: no master $name"
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc lcm {values} {
  set result 1
  foreach value $values {
    set a $result
    set b $value
    while {$b != 0} {
      set remainder [expr {$a % $b}]
      set a $b
      set b $remainder
    }
    set result [expr {$result / $a * $value}]
  }
  return $result
}

# Find the grid that keeps a macro's pins on the top's tracks
# Pins on vertical layers set the x grid and pins on horizontal layers the y
# grid, in database units.
proc pin_grid {master axis} {
  set pitches {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        if {($axis eq "x") == $vertical} {
          lappend pitches [$layer getPitch]
        }
      }
    }
  }
  return [lcm [lsort -unique -integer [concat 1 $pitches]]]
}

# Find the tiles and banks
set tiles [dict create]
set banks [dict create]
set tile_master ""
set sram_master ""
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_tile_([0-9]+)$} $name -> column]} {
    dict set tiles $column $inst
    set tile_master $master
  } elseif {[regexp {(^|[./])u_bank_(even|odd)_([0-9]+)[./]} $name -> separator side column]} {
    dict set banks $side,$column $inst
    set sram_master $master
  } else {
    utl::error FLW 951 "floorplan: macro $name is neither a tile nor a bank"
  }
}
set tile_count [dict size $tiles]
if {$tile_count != 8 || [dict size $banks] != 2 * $tile_count} {
  utl::error FLW 952 "floorplan: found $tile_count tiles and [dict size $banks] banks, expected 8 and 16"
}
for {set column 0} {$column < $tile_count} {incr column} {
  foreach key [list $column even,$column odd,$column] dict_name {tiles banks banks} {
    if {![dict exists [set $dict_name] $key]} {
      utl::error FLW 953 "floorplan: column $column has no [lindex [split $key ,] 0] macro"
    }
  }
}

set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
puts [format "floorplan: tile %s %.3f x %.3f um, bank %s %.3f x %.3f um" \
  [$tile_master getName] $tile_width $tile_height [$sram_master getName] $sram_width $sram_height]

# Measure the load of each strip
# A strip holds its bank's read-data, write-back, address and enable flops.
# Each flop is counted as its scan twin, and each SRAM input gets room for
# five hold buffers in case the early SRAM clock does not cover hold.
set sram_inputs 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr sram_inputs
  }
}
set most_flops 0
dict for {key bank} $banks {
  set most_flops [expr {max($most_flops, [llength [bank_registers $bank]])}]
}
if {$most_flops == 0} {
  utl::error FLW 954 "floorplan: no registers found at the banks"
}
set strip_density 0.5
set strip_cells [expr {$most_flops * [master_area SDFHx1_ASAP7_75t_R] \
  + 5 * $sram_inputs * [master_area BUFx2_ASAP7_75t_R]}]
set strip_need [expr {$strip_cells / $strip_density / $sram_height}]
puts [format "floorplan: a bank has up to %d flops, %.0f um2 with hold buffers, %.2f um of strip at %.0f%%" \
  $most_flops $strip_cells $strip_need [expr {100 * $strip_density}]]

# Measure the load of the south band
# The band holds the readout FIFO, the sequencer and the port registers of
# readout_data and readout_ready, under the south pins of the first two
# columns. Their flops count as scan twins, and the logic in front of their
# D pins back to the next register counts as it is.
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc cone_cells {net seen_name} {
  upvar $seen_name seen
  set cells [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]] || [is_flop $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend cells {*}[cone_cells [$input getNet] seen]
      }
    }
  }
  return $cells
}
set readout_flops 0
set readout_logic_um2 0.0
set seen [dict create]
foreach inst [$top getInsts] {
  if {![is_flop $inst] ||
      ![regexp {^(u_readout_fifo\.|u_readout_sequencer\.|readout_data\[|readout_valid|fifo_occupancy)} [$inst getName]]} {
    continue
  }
  incr readout_flops
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL"} {
    foreach cell [cone_cells $d_net seen] {
      set master [$cell getMaster]
      set readout_logic_um2 [expr {$readout_logic_um2 + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
set band_density 0.5
set readout_um2 [expr {$readout_flops * [master_area SDFHx1_ASAP7_75t_R] + $readout_logic_um2}]

# Derive the column pitch
# A tile and one channel make the column pitch, and the bank above or below
# leaves the rest of the pitch as its strip. The pitch is snapped down to the
# tile's pin grid, so every tile keeps its pins on the top's tracks and the
# channel stays within its limit.
set site_width 0.054
set row_height 0.27
set tile_x_grid [microns [pin_grid $tile_master x]]
set tile_y_grid [microns [pin_grid $tile_master y]]
set sram_y_grid [microns [lcm [list [pin_grid $sram_master y] [dbu $row_height]]]]
set column_pitch [snap_down [expr {$tile_width + [setting channel_max]}] $tile_x_grid]
set channel [expr {$column_pitch - $tile_width}]
set strip_width [expr {$column_pitch - $sram_width}]
puts [format "floorplan: tile grid %.3f x %.3f um, bank grid %.3f um in y" $tile_x_grid $tile_y_grid $sram_y_grid]
puts [format "floorplan: column pitch %.3f um, channel %.3f um, strip %.3f um a bank" \
  $column_pitch $channel $strip_width]
if {$strip_width < $strip_need} {
  utl::error FLW 955 [format "floorplan: a strip of %.2f um is narrower than the %.2f um its registers need" \
    $strip_width $strip_need]
}

# Derive the outline
# Each pair of tiles (2j, 2j+1) shares one strip between its two banks. The
# even column's bank is mirrored (MY) so its pin edge faces east, and the odd
# column's bank stays at R0 with its pin edge facing west, so the banks of
# neighbouring pairs stand back to back. A tile's registers sit over one end
# of its own edge either way, because the tile's bus pins span its whole
# north and south edges, so the register to pin distance is the same as with
# every bank at R0. The pairing wins on congestion: the shared strip is twice
# as wide, so the 1,024 bus wires of its two pin edges spread over a wider
# channel, no 2 um halo slivers are left between a bank and the next strip,
# and the two banks' address, enable and clock pins sit side by side, so one
# early clock branch can serve both.
#
# From the west the die holds the ring node margin, the tile row and, past
# the last bank, the keep-out. The banks overhang the tile row by half a
# channel at each end. The keep-out is taller than the south band, so it
# stands east of the last south bank, one macro halo away from it. From the
# south the die holds the band for the FIFO, the sequencer and the south
# pins, a bank, a gap, the tile, a gap, a bank and a thin north band under
# the sensor pins.
lassign [setting keepout] keepout_width keepout_height
set west_margin 16.0
set macro_halo 2.0
set core_margin 1.08
set north_band 10.0

set row_x [snap_up $west_margin $tile_x_grid]
set row_width [expr {$tile_count * $tile_width + ($tile_count - 1) * $channel}]

# Size the south band
# The readout cells spread over the span of the south pins, two column
# pitches, and the band also keeps one macro halo under the banks and the
# core margin. 30 um is the least, because the keep-out must stand east of
# the last south bank.
set readout_span [expr {$row_x + 2 * $column_pitch}]
set band_need [expr {$readout_um2 / $band_density / $readout_span + $macro_halo + $core_margin}]
set south_band [expr {max(30.0, $band_need)}]
puts [format "floorplan: readout has %d flops and %.0f um2 of logic, %.0f um2 in all, %.1f um of band at %.0f%%, band %.1f um" \
  $readout_flops $readout_logic_um2 $readout_um2 $band_need [expr {100 * $band_density}] $south_band]
set overhang [expr {$channel / 2.0}]
set die_width [snap_up [expr {$row_x + $row_width + $overhang + $macro_halo + $keepout_width}] \
  [expr {2 * $site_width}]]
set keepout_x [expr {$die_width - $keepout_width}]

set south_bank_y [snap_up $south_band $sram_y_grid]
set tile_y [snap_down [expr {$south_bank_y + $sram_height + $channel}] $tile_y_grid]
set north_bank_y [snap_down [expr {$tile_y + $tile_height + $channel}] $sram_y_grid]
set die_height [snap_up [expr {$north_bank_y + $sram_height + $north_band}] [expr {2 * $row_height}]]
set aspect [expr {$die_width / $die_height}]

puts [format "floorplan: tile row %.3f um from x = %.3f, banks overhang it by %.3f um" \
  $row_width $row_x $overhang]
puts [format "floorplan: south banks at y = %.3f, tiles at %.3f, north banks at %.3f, gaps %.3f and %.3f um" \
  $south_bank_y $tile_y $north_bank_y [expr {$tile_y - $south_bank_y - $sram_height}] \
  [expr {$north_bank_y - $tile_y - $tile_height}]]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
puts [format "floorplan: keep-out x %.3f to %.3f, y 0 to %.3f, last bank ends at x = %.3f" \
  $keepout_x $die_width $keepout_height [expr {$row_x + $row_width + $overhang}]]
if {$keepout_height <= $south_bank_y} {
  utl::warn FLW 956 "floorplan: the keep-out fits in the south band, so the east margin is not needed"
}
if {$aspect < 1.4 || $aspect > 1.6} {
  utl::warn FLW 957 [format "floorplan: aspect %.3f is not about 3:2" $aspect]
}

# Create the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Place the tiles and banks
set strips [dict create]
for {set column 0} {$column < $tile_count} {incr column} {
  set x [expr {$row_x + $column * $column_pitch}]
  set tile [dict get $tiles $column]
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0
  $tile setPlacementStatus FIRM

  set pair_x [expr {$row_x + ($column - $column % 2) * $column_pitch - $overhang}]
  if {$column % 2 == 0} {
    set bank_x $pair_x
    set orient MY
    set strip [list [expr {$pair_x + $sram_width}] [expr {$pair_x + $column_pitch}]]
  } else {
    set bank_x [expr {$pair_x + 2 * $column_pitch - $sram_width}]
    set orient R0
    set strip [list [expr {$pair_x + $column_pitch}] $bank_x]
  }
  foreach side {even odd} y [list $north_bank_y $south_bank_y] {
    set bank [dict get $banks $side,$column]
    place_macro -macro_name [$bank getName] -location [list $bank_x $y] -orientation $orient
    $bank setPlacementStatus FIRM
  }
  dict set strips $column $strip
}

# Report the macro plan
proc report_macro {label inst {extra ""}} {
  set box [$inst getBBox]
  puts [format "floorplan: %-14s %-3s x %8.3f to %8.3f, y %8.3f to %8.3f%s" $label [$inst getOrient] \
    [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] $extra]
}
for {set column 0} {$column < $tile_count} {incr column} {
  report_macro u_tile_$column [dict get $tiles $column]
  lassign [dict get $strips $column] strip_x0 strip_x1
  foreach side {even odd} {
    report_macro u_bank_${side}_$column [dict get $banks $side,$column] \
      [format ", strip x %8.3f to %8.3f" $strip_x0 $strip_x1]
  }
}

# Check that no macros overlap
set macros [concat [dict values $tiles] [dict values $banks]]
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      utl::error FLW 958 "floorplan: [$a getName] overlaps [$b getName]"
    }
  }
}

# Place the pins
# The pin order file gives each port its edge, group, place in the group and
# layer. Each column's sensor group stands over the part of its tile that lies
# under the tile's north strip, so the feeder registers in the strip have
# their pins straight above them.
source flow/common/pin_file.tcl
set pin_file constraints/correlator.pins
if {[catch {read_pin_file $pin_file} pin_plan]} {
  utl::error FLW 960 "floorplan: $pin_plan"
}
set pin_groups [dict get $pin_plan groups]
set pin_depth 0.24
proc place_pin_group {edge group from to} {
  if {![dict exists $::pin_groups $edge/$group]} {
    utl::error FLW 961 "floorplan: no group $edge/$group in $::pin_file"
  }
  set names [dict get $::pin_groups $edge/$group]
  dict set ::placed_groups $edge/$group 1
  set step [expr {($to - $from) / double([llength $names])}]
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set index 0
  foreach name $names {
    set layer [lindex [dict get $::pin_plan ports $name] 2]
    set thickness [microns [[$::tech findLayer $layer] getWidth]]
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {set location [list $position $height]; set size [list $thickness $::pin_depth]}
      south {set location [list $position 0]; set size [list $thickness $::pin_depth]}
      west {set location [list 0 $position]; set size [list $::pin_depth $thickness]}
      east {set location [list $width $position]; set size [list $::pin_depth $thickness]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %3d pins of %s on the %s edge from %.1f to %.1f um" [llength $names] $group $edge $from $to]
}

# Check that the file and the design hold the same ports
set missing 0
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pin_plan ports [$bterm getName]]} {
    puts "floorplan: port [$bterm getName] is not in $pin_file"
    incr missing
  }
}
foreach name [dict keys [dict get $pin_plan ports]] {
  if {[$top findBTerm $name] eq "NULL"} {
    puts "floorplan: $name of $pin_file is not a port"
    incr missing
  }
}
if {$missing > 0} {
  utl::error FLW 962 "floorplan: $missing ports differ between the design and $pin_file"
}

# Place the sensor groups and the north centre group
set placed_groups [dict create]
for {set column 0} {$column < $tile_count} {incr column} {
  set tile_box [[dict get $tiles $column] getBBox]
  lassign [dict get $strips $column] strip_x0 strip_x1
  set from [expr {max($strip_x0, [microns [$tile_box xMin]]) + 1.0}]
  set to [expr {min($strip_x1, [microns [$tile_box xMax]]) - 1.0}]
  place_pin_group north sensor_$column $from $to
}
set centre [expr {$die_width / 2.0}]
place_pin_group north centre [expr {$centre - 3.0}] [expr {$centre + 3.0}]

# The south pins span the first two columns, over the FIFO in the south-west.
place_pin_group south readout $row_x [expr {$row_x + 2 * $column_pitch}]

# The ring pins face the ring node beside the tile row. The scan pins take
# the edges beside the north banks, above the keep-out in the east.
foreach edge {west east} {
  place_pin_group $edge ring [expr {$tile_y + 20.0}] [expr {$tile_y + $tile_height - 20.0}]
  place_pin_group $edge scan $north_bank_y [expr {$north_bank_y + $sram_height}]
}

# Check that every group of the file has a span
foreach key [dict keys $pin_groups] {
  if {![dict exists $placed_groups $key]} {
    utl::error FLW 963 "floorplan: group $key of $pin_file has no span in the floorplan"
  }
}

# Check that every port has a pin
set unplaced 0
foreach bterm [$top getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "floorplan: port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 959 "floorplan: $unplaced ports have no pin"
}

# Block the keep-out
# A hard placement blockage keeps cells out and an obstruction on every
# routing layer keeps wires out, supply straps included.
create_blockage -region [list $keepout_x 0 $die_width $keepout_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $top $layer [dbu $keepout_x] 0 [dbu $die_width] [dbu $keepout_height]
  }
}

# Keep logic out of the channels
# Soft blockages keep the global placer out of the channels between tiles
# and out of the gaps under the banks, where the bus wires run along the
# tile edges. Repair buffers may still go there.
for {set column 0} {$column < $tile_count - 1} {incr column} {
  set x0 [microns [[[dict get $tiles $column] getBBox] xMax]]
  create_blockage -soft -region [list $x0 $tile_y [expr {$x0 + $channel}] [expr {$tile_y + $tile_height}]]
}
dict for {key bank} $banks {
  set box [$bank getBBox]
  if {[string match even,* $key]} {
    set y0 [expr {$tile_y + $tile_height}]
    set y1 [microns [$box yMin]]
  } else {
    set y0 [microns [$box yMax]]
    set y1 $tile_y
  }
  create_blockage -soft -region [list [microns [$box xMin]] $y0 [microns [$box xMax]] $y1]
}

# Cut the rows under the keep-out
# tapcell cuts rows only at macros, so the rows that reach into the keep-out
# are shortened here, before the taps and end cells go in.
set cut_rows 0
foreach row [$top getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $keepout_height || [microns [$box xMax]] <= $keepout_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set x0 [$box xMin]
  set y0 [$box yMin]
  odb::dbRow_destroy $row
  set sites [expr {int(floor(([dbu $keepout_x] - $x0) / double($spacing)))}]
  if {$sites > 0} {
    odb::dbRow_create $top $name $site $x0 $y0 $orient HORIZONTAL $sites $spacing
  }
  incr cut_rows
}
puts "floorplan: cut $cut_rows rows at the keep-out"

# Insert tap and end cells
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Swap flops for scan flops
if {[file exists flow/scan/scan_replace.tcl]} {
  source flow/scan/scan_replace.tcl
} else {
  puts "floorplan: flow/scan/scan_replace.tcl not found, flops keep no scan"
}

# Report the plan
set core_box [$top getCoreArea]
set core_um2 [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set macro_um2 0.0
set cell_um2 0.0
set cell_count 0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
    incr cell_count
  }
}
set free_um2 [expr {$core_um2 - $macro_um2 - $keepout_width * $keepout_height}]
puts [format "floorplan: core %.0f um2, macros %.0f um2, free %.0f um2" $core_um2 $macro_um2 $free_um2]
puts [format "floorplan: %d cells of %.0f um2, %.1f%% of the free area" $cell_count $cell_um2 \
  [expr {100.0 * $cell_um2 / $free_um2}]]

save_stage 2_floorplan
puts [format "floorplan: done in %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
