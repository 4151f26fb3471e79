#!/usr/bin/env tclsh
# Pin order file writer

# Usage: tclsh scripts/make_pin_files.tcl block netlist output ?die_height?
# The tile needs its die height, because a column bus pin that would meet an
# M6 supply strap at its height is given M4.
lassign $argv block netlist output die_height
if {$output eq "" || ($block eq "correlator_tile" && $die_height eq "")} {
  puts stderr "usage: tclsh scripts/make_pin_files.tcl block netlist output ?die_height?"
  exit 1
}
source flow/common/settings.tcl

# Read the port widths of the block
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "\nmodule $block\(" $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0} {
  puts stderr "pins: no module $block in $netlist"
  exit 1
}
set body [string range $text $start $end]
set widths [dict create]
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[[0-9]+:0\]\s+)?(\w+);} $body] {
  regexp {\[([0-9]+):0\]} $range -> msb
  dict set widths $name [expr {$range eq "" ? 0 : $msb + 1}]
}
if {[dict size $widths] == 0} {
  puts stderr "pins: no ports found in $block of $netlist"
  exit 1
}
puts "pins: $block has [dict size $widths] ports in $netlist"

# Name the bits of a port, lowest first
proc bits {port {first 0} {last ""}} {
  if {![dict exists $::widths $port]} {
    puts stderr "pins: $::block has no port $port"
    exit 1
  }
  set width [dict get $::widths $port]
  if {$width == 0} {
    return [list $port]
  }
  if {$last eq ""} {
    set last [expr {$width - 1}]
  }
  set names [list]
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

set lines [list]
set used [dict create]

# Add one group, its layers taken in turn
# A rule, if given, may change the layer of each pin.
proc add_group {edge group names layers {rule ""}} {
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    if {$rule ne ""} {
      set layer [$rule $edge $i $layer [llength $names]]
    }
    lappend ::lines [format "%-5s %-13s %-26s %s" $edge $group $name $layer]
    dict set ::used [regsub {\[[0-9]+\]$} $name ""] 1
    incr i
  }
}

if {$block eq "correlator_tile"} {
  set core_margin 1.08
  set column_pitch 0.192

  # Give M4 to a column bus pin that would meet an M6 strap
  # The height is the pin's place before it is snapped to a track, exactly
  # as pins.tcl computes it, and the band keeps 0.1 um clear of the strap pair.
  proc column_layer {edge index layer count} {
    if {$edge ni {west east} || $layer ne "M6"} {
      return $layer
    }
    set y [expr {($::die_height - $count * $::column_pitch) / 2 + $index * $::column_pitch}]
    set strap [setting pdn_m6]
    dict with strap {
      set band [expr {2 * $width + $spacing}]
      set phase [expr {fmod($y - $::core_margin - $offset, $pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $pitch}]
      }
    }
    set clearance 0.1
    if {$phase > $pitch - $clearance || $phase < $band + $clearance} {
      return M4
    }
    return M6
  }

  # Interleave read and write bits of one half
  proc history_pairs {side first last} {
    set names [list]
    foreach read [bits history_${side}_rd $first $last] write [bits history_${side}_wr $first $last] {
      lappend names $read $write
    }
    return $names
  }

  # North and south edges
  set centre [concat [bits scan_in] [bits scan_en] [bits rst_n] [bits count] [bits clk] \
    [bits control_valid] [bits control_bank] [bits control_frame] [bits control_restart] \
    [bits control_copy] [bits scan_out]]
  add_group north history_west [history_pairs even 0 127] {M3 M5}
  add_group north centre $centre {M5 M3}
  add_group north history_east [history_pairs even 128 255] {M3 M5}
  add_group south history_west [history_pairs odd 0 127] {M3 M5}
  add_group south history_east [history_pairs odd 128 255] {M3 M5}

  # West and east edges
  foreach {direction edge} {in west out east} {
    add_group $edge column [concat [bits column_${direction}_valid] [bits column_${direction}_hop] \
      [bits column_${direction}_index] [bits column_${direction}_data]] {M4 M6} column_layer
  }
  set outline [format "for a die %.3f um high" $die_height]
} elseif {$block eq "correlator"} {

  # North edge
  # The clock, reset and frame start group stands at the die centre, which
  # lies between columns 3 and 4.
  for {set column 0} {$column < 8} {incr column} {
    if {$column == 4} {
      add_group north centre [concat [bits sensor_frame_start] [bits clk] [bits rst_n]] M5
    }
    add_group north sensor_$column [bits sensor_count [expr {8 * $column}] [expr {8 * $column + 7}]] M5
  }

  # South edge
  add_group south readout [concat [bits readout_data] [bits readout_valid] [bits readout_ready] \
    [bits window_start] [bits window_stop]] M5

  # West and east edges
  # The ring groups face the tiles and the scan groups the north banks above them.
  add_group west ring [concat [bits ring_clk] [bits ring_rst_n] [bits ring_in_valid] [bits ring_in_data]] M4
  add_group west scan [concat [bits scan_en] [bits scan_in]] M4
  add_group east ring [concat [bits ring_out_valid] [bits ring_out_data]] M4
  add_group east scan [bits scan_out] M4
  set outline "for any die height"
} else {
  puts stderr "pins: no pin rules for $block"
  exit 1
}

# Check that every port has a group
foreach port [dict keys $widths] {
  if {![dict exists $used $port]} {
    puts stderr "pins: port $port of $block has no group"
    exit 1
  }
}

# Write the file
set channel [open $output w]
puts $channel "# Pin order of $block, generated by scripts/make_pin_files.tcl $outline"
puts $channel "# from the ports of $netlist. Run make pin-files to write it again."
puts $channel "# Each line is edge, group, port and layer. Ports are in order along the edge,"
puts $channel "# west to east on north and south, south to north on west and east."
foreach line $lines {
  puts $channel $line
}
close $channel
puts "pins: wrote [llength $lines] ports of $block to $output"
