# Tile pin plan

set pin_block [ord::get_db_block]
set pin_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pin_die [$pin_block getDieArea]
set pin_die_width [expr {[$pin_die dx] / double($pin_dbu)}]
set pin_die_height [expr {[$pin_die dy] / double($pin_dbu)}]
set pin_depth 0.2

# Find ports by name, in bit order
proc ports_by_bit {pattern} {
  set found [list]
  foreach bterm [$::pin_block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 920 "pins: no port matches $pattern"
  }
  set names [list]
  foreach item [lsort -integer -index 0 $found] {
    lappend names [lindex $item 1]
  }
  return $names
}

# Snap a coordinate to the nearest track of a layer
proc snap_to_track {layer_name coordinate axis} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$::pin_block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($coordinate * $::pin_dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($::pin_dbu)}]
}

# Tell whether a height meets an M6 supply strap
proc in_m6_strap {y} {
  set core [$::pin_block getCoreArea]
  set core_y [expr {[$core yMin] / double($::pin_dbu)}]
  set strap [setting pdn_m6]
  dict with strap {
    set band [expr {2 * $width + $spacing}]
    set phase [expr {fmod($y - $core_y - $offset, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
  }
  set clearance 0.1
  return [expr {$phase > $pitch - $clearance || $phase < $band + $clearance}]
}

# Place a row of pins along one edge
# Pins alternate over the given layers at an even pitch, starting at start.
# On the west and east edges an M6 pin that would meet a supply strap takes
# M4 instead.
proc place_pin_row {edge names layers start pitch} {
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set position [expr {$start + $i * $pitch}]
    if {$edge in {north south}} {
      set x [snap_to_track $layer $position x]
      set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($::pin_dbu)}]
      set size [list $width $::pin_depth]
      if {$edge eq "north"} {
        set y [expr {$::pin_die_height - $::pin_depth / 2}]
      } else {
        set y [expr {$::pin_depth / 2}]
      }
    } else {
      if {$layer eq "M6" && [in_m6_strap $position]} {
        set layer M4
      }
      set y [snap_to_track $layer $position y]
      set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($::pin_dbu)}]
      set size [list $::pin_depth $width]
      if {$edge eq "east"} {
        set x [expr {$::pin_die_width - $::pin_depth / 2}]
      } else {
        set x [expr {$::pin_depth / 2}]
      }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary -placed_status
    incr i
  }
}

# Interleave read and write bits
proc history_pairs {side first last} {
  set read [ports_by_bit history_${side}_rd*]
  set write [ports_by_bit history_${side}_wr*]
  set names [list]
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names [lindex $read $bit] [lindex $write $bit]
  }
  return $names
}

# Place control, clock and scan pins at the north centre
set centre_names [concat \
  [ports_by_bit scan_in*] [ports_by_bit scan_en] [ports_by_bit rst_n] [ports_by_bit count*] \
  [ports_by_bit clk] \
  [ports_by_bit control_valid] [ports_by_bit control_bank] [ports_by_bit control_frame*] \
  [ports_by_bit control_restart] [ports_by_bit control_copy] [ports_by_bit scan_out*]]
set centre_pitch 0.192
set centre_width [expr {[llength $centre_names] * $centre_pitch}]
set centre_start [expr {($pin_die_width - $centre_width) / 2}]
place_pin_row north $centre_names {M5 M3} $centre_start $centre_pitch

# Place the history buses by bit
# Column 2k's half of the word runs west of the centre group and column
# 2k+1's half east of it, with rd[i] and wr[i] side by side. The odd bank's
# pins take the same places on the south edge.
set edge_clearance 1.0
set centre_gap 0.5
set half_span [expr {$centre_start - $centre_gap - $edge_clearance}]
set history_pitch [expr {$half_span / 256.0}]
set east_start [expr {$centre_start + $centre_width + $centre_gap}]
foreach {side edge} {even north odd south} {
  place_pin_row $edge [history_pairs $side 0 127] {M3 M5} $edge_clearance $history_pitch
  place_pin_row $edge [history_pairs $side 128 255] {M3 M5} $east_start $history_pitch
}
puts [format "pins: history pitch %.3f um, %.3f um on each layer" $history_pitch [expr {2 * $history_pitch}]]

# Place the column bus across the tile
# Outputs stand at the heights of the inputs, so that tile k's column_out
# faces tile k+1's column_in across the channel.
set column_pitch 0.192
foreach {direction edge} {in west out east} {
  set names [concat [ports_by_bit column_${direction}_valid] [ports_by_bit column_${direction}_hop*] \
    [ports_by_bit column_${direction}_index*] [ports_by_bit column_${direction}_data*]]
  set start [expr {($pin_die_height - [llength $names] * $column_pitch) / 2}]
  place_pin_row $edge $names {M4 M6} $start $column_pitch
}

# Check that every port has a place and pins keep two tracks apart
set unplaced 0
set positions [dict create]
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    incr unplaced
    puts "pins: [$bterm getName] has no place"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {M3 M5}} {
      set edge [expr {[$box yMax] >= [$pin_die yMax] ? "north" : "south"}]
      dict lappend positions $edge/$layer [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set edge [expr {[$box xMax] >= [$pin_die xMax] ? "east" : "west"}]
      dict lappend positions $edge/$layer [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
if {$unplaced > 0} {
  utl::error FLW 921 "pins: $unplaced ports have no place"
}
dict for {key coordinates} $positions {
  lassign [split $key /] edge layer
  set layer_pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  set sorted [lsort -integer $coordinates]
  set closest 1e9
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set closest [expr {min($closest, [lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]])}]
  }
  puts [format "pins: %-5s %s %3d pins, closest %.3f um (%.1f tracks)" $edge $layer \
    [llength $sorted] [expr {$closest / double($pin_dbu)}] [expr {$closest / double($layer_pitch)}]]
  if {$closest < 2 * $layer_pitch} {
    utl::error FLW 922 "pins: $edge pins on $layer closer than two tracks"
  }
}
