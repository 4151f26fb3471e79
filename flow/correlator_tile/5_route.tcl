# Tile detailed route

source flow/common/setup.tcl
set ::clock_tree_built 1
open_stage 5_groute

# Route in detail
# Detailed routing alone runs on 8 threads. The layers are the block's own
# from set_layers.
set_thread_count 8
set drc_file $build_dir/reports/5_route_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -save_guide_updates -verbose 1
set_thread_count 4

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
set antenna_nets [check_antennas -report_file $build_dir/reports/5_route_antenna.rpt]
puts "report: 5_route router_violations $violations"
puts "report: 5_route antenna_nets $antenna_nets"
set summary [open $build_dir/reports/5_route_summary.rpt w]
puts $summary "router_violations $violations"
puts $summary "antenna_nets $antenna_nets"
close $summary

save_stage 5_route
