# Top detailed route

source flow/common/setup.tcl
set stage_start [clock milliseconds]
set ::clock_tree_built 1
open_stage 5_groute

# Route in detail
# Detailed routing alone runs on 8 threads, on the layers of set_layers:
# signals on M2 to M7, with the supplies on M8 and M9 already in place.
set_thread_count 8
set drc_file $build_dir/reports/5_route_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -save_guide_updates -verbose 1
set_thread_count 4
puts [format "route: routed at %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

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
set summary [open $build_dir/reports/5_route_summary.rpt w]
foreach {label value} [list router_violations $violations antenna_nets $antenna_nets] {
  puts $summary "$label $value"
  puts "report: 5_route $label $value"
}
close $summary

save_stage 5_route
puts [format "route: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
