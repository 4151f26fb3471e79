# Tile pin plan

set pin_block [ord::get_db_block]
set pin_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pin_die [$pin_block getDieArea]
set pin_die_width [expr {[$pin_die dx] / double($pin_dbu)}]
set pin_die_height [expr {[$pin_die dy] / double($pin_dbu)}]
set pin_depth 0.2

# Read the pin order file
source flow/common/pin_file.tcl
set pin_file constraints/correlator_tile.pins
if {[catch {read_pin_file $pin_file} pin_plan]} {
  utl::error FLW 923 "pins: $pin_plan"
}

# Check that the file and the design hold the same ports
set missing 0
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pin_plan ports [$bterm getName]]} {
    puts "pins: [$bterm getName] is not in $pin_file"
    incr missing
  }
}
foreach name [dict keys [dict get $pin_plan ports]] {
  if {[$pin_block findBTerm $name] eq "NULL"} {
    puts "pins: $name of $pin_file is not a port"
    incr missing
  }
}
if {$missing > 0} {
  utl::error FLW 925 "pins: $missing ports differ between the design and $pin_file"
}

# Check that the file holds exactly the groups the floorplan places
set pin_groups [dict get $pin_plan groups]
set pin_spans {north/centre north/history_west north/history_east south/history_west
  south/history_east west/column east/column}
foreach key $pin_spans {
  if {![dict exists $pin_groups $key]} {
    utl::error FLW 926 "pins: no group $key in $pin_file"
  }
}
foreach key [dict keys $pin_groups] {
  if {$key ni $pin_spans} {
    utl::error FLW 928 "pins: group $key of $pin_file has no span in the floorplan"
  }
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

# Tell whether a height meets a supply strap
# The M6 straps are block pins that reach the west and east edges.
proc in_strap {y} {
  set core [$::pin_block getCoreArea]
  set core_y [expr {[$core yMin] / double($::pin_dbu)}]
  set strap [setting pdn_[string tolower [setting supply_layer]]]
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

# Place one group of the file along its edge
# The group's pins stand at an even pitch from start, each on its own layer.
# A west or east pin on the supply layer that would meet a strap stops the
# stage, because only the file may change a layer.
proc place_pin_group {edge group start pitch} {
  set i 0
  foreach name [dict get $::pin_groups $edge/$group] {
    set layer [lindex [dict get $::pin_plan ports $name] 2]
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
      if {$layer eq [setting supply_layer] && [in_strap $position]} {
        utl::error FLW 927 [format "pins: %s on %s at y = %.3f um meets a supply strap, give it another layer in %s" \
          $name $layer $position $::pin_file]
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

# Place control, clock and scan pins at the north centre
set centre_pitch 0.192
set centre_width [expr {[llength [dict get $pin_groups north/centre]] * $centre_pitch}]
set centre_start [expr {($pin_die_width - $centre_width) / 2}]
place_pin_group north centre $centre_start $centre_pitch

# Place the history buses by bit
# Column 2k's half of the word runs west of the centre group and column
# 2k+1's half east of it, with rd[i] and wr[i] side by side. The odd bank's
# pins take the same places on the south edge.
set edge_clearance 1.0
set centre_gap 0.5
set half_span [expr {$centre_start - $centre_gap - $edge_clearance}]
set history_pitch [expr {$half_span / 256.0}]
set east_start [expr {$centre_start + $centre_width + $centre_gap}]
foreach edge {north south} {
  place_pin_group $edge history_west $edge_clearance $history_pitch
  place_pin_group $edge history_east $east_start $history_pitch
}
puts [format "pins: history pitch %.3f um, %.3f um on each layer" $history_pitch [expr {2 * $history_pitch}]]

# Place the column bus across the tile
# Outputs stand at the heights of the inputs, so that tile k's column_out
# faces tile k+1's column_in across the channel.
set column_pitch 0.192
foreach edge {west east} {
  set start [expr {($pin_die_height - [llength [dict get $pin_groups $edge/column]] * $column_pitch) / 2}]
  place_pin_group $edge column $start $column_pitch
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
