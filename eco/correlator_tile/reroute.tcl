# Tile route of the placed copies from fresh global routes

source flow/common/setup.tcl
set ::clock_tree_built 1
set stage_start [clock milliseconds]
open_stage copies_placed
set db_block [ord::get_db_block]

# Strip every wire
set stripped 0
foreach net [$db_block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "report: reroute nets_stripped $stripped"

# Route globally with the tile's own settings, then in detail
# The guides of the incremental route are dropped, because a second route on
# them kept 878 markers on the closed tile. Pin access and the global routes
# are made again as in the tile's own route.
set_global_routing_layer_adjustment [setting bottom_layer]-[setting top_layer] 0.25
pin_access
global_route -allow_congestion -verbose
set drc_file $build_dir/reports/reroute_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -save_guide_updates -verbose 1

# Count what the router left
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "report: reroute router_violations $violations"
if {$violations > 0} {
  utl::error FLW 966 "eco: the router left $violations violations"
}
write_db $build_dir/copies.odb
puts [format "eco: reroute done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
