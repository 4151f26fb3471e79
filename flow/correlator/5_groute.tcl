# Top global route

source flow/common/setup.tcl
source flow/correlator/banks.tcl
source flow/correlator/path_classes.tcl
source flow/correlator/clock_reports.tcl
set stage_start [clock milliseconds]
set ::clock_tree_built 1
open_stage 4_cts
set_dont_use $dont_use_cells

set top [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set reports $build_dir/reports

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Route globally
# The run goes on past overflow, so that its report shows where the routes
# do not fit.
set adjustment 0.25
set_global_routing_layer_adjustment [setting bottom_layer]-[setting top_layer] $adjustment
set congestion_file $reports/5_groute.congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
puts [format "groute: routed at %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

# Find the regions of the floorplan
# The bus edges are the gaps between each bank row and the tile row, split
# into the parts under the banks and under the strips.
set die [$top getDieArea]
set tile_y0 [$die yMax]
set tile_y1 [$die yMin]
set north_bank_y0 [$die yMax]
set south_bank_y1 [$die yMin]
set bank_boxes {}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "correlator_tile"} {
    set tile_y0 [expr {min($tile_y0, [$box yMin])}]
    set tile_y1 [expr {max($tile_y1, [$box yMax])}]
  } else {
    lappend bank_boxes $box
  }
}
foreach box $bank_boxes {
  if {[$box yMin] >= $tile_y1} {
    set north_bank_y0 [expr {min($north_bank_y0, [$box yMin])}]
  } else {
    set south_bank_y1 [expr {max($south_bank_y1, [$box yMax])}]
  }
}
set regions {}
foreach box $bank_boxes {
  if {[$box yMin] >= $tile_y1} {
    lappend regions [list "north gap, under banks" [$box xMin] $tile_y1 [$box xMax] $north_bank_y0]
  } else {
    lappend regions [list "south gap, under banks" [$box xMin] $south_bank_y1 [$box xMax] $tile_y0]
  }
}
lappend regions [list "north gap, under strips" [$die xMin] $tile_y1 [$die xMax] $north_bank_y0]
lappend regions [list "south gap, under strips" [$die xMin] $south_bank_y1 [$die xMax] $tile_y0]
lappend regions [list "tile row" [$die xMin] $tile_y0 [$die xMax] $tile_y1]
lappend regions [list "north banks and strips" [$die xMin] $north_bank_y0 [$die xMax] [$die yMax]]
lappend regions [list "south banks and strips" [$die xMin] [$die yMin] [$die xMax] $south_bank_y1]
set region_names [lsort -unique [lmap region $regions {lindex $region 0}]]

proc region_of {x y} {
  foreach region $::regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return elsewhere
}

# Measure wire use by region and layer
# Each route guide adds its length along its layer's direction to the
# region that holds its centre, against the track length that the region
# offers on that layer.
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 &&
      [$layer getRoutingLevel] <= [string range [setting top_layer] 1 end]} {
    lappend layers $layer
  }
}
set wire [dict create]
set guides 0
set congested_guides 0
foreach net [$top getNets] {
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      set length [$box dx]
    } else {
      set length [$box dy]
    }
    set previous [expr {[dict exists $wire $name $layer] ? [dict get $wire $name $layer] : 0}]
    dict set wire $name $layer [expr {$previous + $length}]
    if {[$guide isCongested]} {
      incr congested_guides
    }
  }
}
if {$guides == 0} {
  utl::error FLW 990 "groute: no route guides in the database"
}

set area [dict create]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set previous [expr {[dict exists $area $name] ? [dict get $area $name] : 0.0}]
  dict set area $name [expr {$previous + ($x1 - $x0) * double($y1 - $y0)}]
}
# Overlapping region boxes count only where region_of would put them, so the
# strips' gap area is the gap row less its parts under the banks.
foreach side {north south} {
  set gap "$side gap, under strips"
  set under "$side gap, under banks"
  if {[dict exists $area $under]} {
    dict set area $gap [expr {[dict get $area $gap] - [dict get $area $under]}]
  }
}

# Sort the overflow by region
# The router reports each overflowing gcell with its direction and box.
set overflow [dict create]
set overflow_total 0
set overflow_cells 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  set text [read $channel]
  close $channel
  set entries 0
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr entries
    if {![regexp {^\s*(\S+) congestion} $entry -> direction] ||
        ![regexp {overflow:\s*([0-9]+)} $entry -> excess] ||
        ![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $entry -> x0 y0 x1 y1]} {
      continue
    }
    set name [region_of [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]]
    dict incr overflow "$name [string tolower $direction]" $excess
    incr overflow_total $excess
    incr overflow_cells
  }
  if {$entries != $overflow_cells} {
    utl::error FLW 991 "groute: read $overflow_cells of $entries entries in $congestion_file"
  }
}

# Write the congestion table
set table [open $reports/5_groute.regions.rpt w]
puts $table [format "%-24s %-5s %12s %8s" region layer wire_um use_pct]
foreach name $region_names {
  foreach layer $layers {
    set layer_name [$layer getName]
    set tracks_um [expr {[dict get $area $name] / double([$layer getPitch]) / $dbu}]
    set wire_um [expr {[dict exists $wire $name $layer_name] ? [microns [dict get $wire $name $layer_name]] : 0.0}]
    set line [format "%-24s %-5s %12.0f %8.1f" $name $layer_name $wire_um \
      [expr {100.0 * $wire_um / max($tracks_um, 1e-9)}]]
    puts $table $line
    puts "groute: $line"
  }
}
puts $table ""
puts $table [format "%-24s %-10s %8s" region direction overflow]
foreach name [concat $region_names elsewhere] {
  foreach direction {horizontal vertical} {
    if {[dict exists $overflow "$name $direction"]} {
      set line [format "%-24s %-10s %8d" $name $direction [dict get $overflow "$name $direction"]]
      puts $table $line
      puts "groute: $line"
    }
  }
}
set line "total overflow $overflow_total in $overflow_cells gcells, $congested_guides congested guides of $guides"
puts $table $line
puts "groute: $line"
close $table

# Repair setup and slew on the global routes
# The routes are not updated while the repairs run, because the incremental
# router's usage underflowed (GRT-0228, usage 65535) when repair_timing undid
# a move. A net that a repair makes has no route and reads as ideal, so no
# buffer is removed, and the top is routed again and repaired a second time
# on the new routes. The slew margin of 20% covers the scan links between
# bank registers, which reached 0.44 ns at SS on the first routed top against
# the 0.32 ns limit.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
detailed_placement
global_route -allow_congestion
puts [format "groute: routed after the first repair at %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal

# Repair hold with placement parasitics
# Timed on the global routes, the register tree arrives 112 ps later than
# on placement estimates, while the macros' clock chains move by 2 ps, so
# every tile output would show a false hold miss. The routed top's
# extracted tree agreed with placement within 16 ps. Clock wires are
# estimated on M5, as at the tree. The margin of 10 ps covers the step to
# extracted wires, which cost the scan and SRAM inputs up to 13 ps on the
# first routed top.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement

# Route the repaired top globally again
global_route -allow_congestion
puts [format "groute: routed again at %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
check_placement -verbose

# Report the tree and timing on placement parasitics
estimate_parasitics -placement
report_top_clocks 5_groute
report_sram_hold 5_groute
report_path_classes 5_groute
report_hold_buffers 5_groute
report_stage 5_groute

# Draw the placed top
# The picture must stay under 200 kB, so the scale drops until it does.
foreach pixels_per_um {2.0 1.5 1.0} {
  write_layout_picture 5_groute $pixels_per_um
  if {[file size $reports/5_groute_layout.png] < 200000} {
    break
  }
}
puts "groute: picture [file size $reports/5_groute_layout.png] bytes"

save_stage 5_groute
puts [format "groute: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
