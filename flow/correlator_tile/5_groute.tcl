# Tile global route

source flow/common/setup.tcl
set ::clock_tree_built 1
open_stage 4_cts
set_dont_use $dont_use_cells

# Leave the scan enable free
# The SDC holds scan_en at 0, which hides its net from repair_design: its
# 3,727 SE and clock gate pins were then driven by one port buffer at 78 ns
# of slew. Free, it gets a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]

# Route globally
# The router reports overflow instead of stopping on it, so that the
# congestion report can show where the buses crowd.
set congestion_file $build_dir/reports/5_groute_congestion.rpt
file delete $congestion_file
set_global_routing_layer_adjustment [setting bottom_layer]-[setting top_layer] 0.25
pin_access
utl::teeStringBegin
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
set route_log [utl::teeStringEnd]

# Read the overflow from the router's table
set total_overflow ""
foreach line [split $route_log \n] {
  if {[regexp {^Total\s+(\d+)\s+(\d+)\s+\S+\s+\S+\s+\S+\s+(\d+)} $line -> resource demand overflow]} {
    set total_overflow $overflow
  }
}
if {$total_overflow eq ""} {
  utl::error FLW 930 "groute: no total overflow in the router's table"
}

# Count congested cells near the bus edges
# A marker of the congestion report whose box lies within 5 um of the north
# or south die edge counts for that edge.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die_height [expr {[[[ord::get_db_block] getDieArea] dy] / double($dbu)}]
set edge_band 5.0
set markers [dict create north 0 south 0 inside 0]
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      if {$y1 >= $die_height - $edge_band} {
        dict incr markers north
      } elseif {$y0 <= $edge_band} {
        dict incr markers south
      } else {
        dict incr markers inside
      }
    }
  }
  close $channel
}

# Repair on the global routes
# Slew and timing are repaired again on the routed wire lengths, and each
# repair is legalized and rerouted incrementally. On the 130.68 um tile the
# extracted wires read up to 13% more slew on long nets than the global
# routes, 362 ps against the 320 ps limit, and setup 8 to 13 ps and hold
# 2.5 to 3.5 ps worse, so slew and capacitance keep 20% of margin here, setup
# 25 ps and hold 7 ps. The setup margin covers the long history_odd_rd inputs,
# which cross the tile to the level-2 current registers by the north pins.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 7
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose

# Check antennas on the guides
# The ASAP7 technology LEF has no antenna rules, so this finds nothing to
# repair, and a nonzero count stops the stage.
set antenna_nets [check_antennas -report_file $build_dir/reports/5_groute_antenna.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 931 "groute: $antenna_nets nets break antenna rules"
}

# Report timing on the routes
estimate_parasitics -global_routing
report_stage 5_groute

set summary [open $build_dir/reports/5_groute_summary.rpt a]
foreach {label value} [list overflow $total_overflow \
    congested_north [dict get $markers north] congested_south [dict get $markers south] \
    congested_inside [dict get $markers inside]] {
  puts $summary "$label $value"
  puts "report: 5_groute $label $value"
}
close $summary

# Draw the placed tile
write_layout_picture 5_groute 6

save_stage 5_groute
