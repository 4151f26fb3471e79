# Top ECO on the routed database

source flow/common/setup.tcl
set stage_start [clock milliseconds]
set ::clock_tree_built 1
open_stage 5_route
set_dont_use $dont_use_cells

set top [ord::get_db_block]
set reports $build_dir/reports

# Time the routed wires
# The platform gives M8 and M9 no resistance, so the extraction rules'
# values are set first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef_file $build_dir/5_eco_before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_stage 5_eco_before

# Record every cell and connection
proc net_pins {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$top getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$top getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair hold on the extracted wires
# The margin of 10 ps covers the step from this session's timing to the
# sign-off timer's. Port paths differ most, by about 5 ps, because with two
# corners loaded the mean clock arrival picks another reference register.
# Setup keeps 5 ps, as at the earlier stages.
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 5

# Place the new cells without moving the routed ones
# Every cell that was there is locked while the new ones are legalized,
# so that only the new cells' nets need wires.
set locked [list]
foreach inst [$top getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find what changed
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$top getNets] {
  if {![$net isSpecial] && (![dict exists $nets_before [$net getName]] ||
      [dict get $nets_before [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] 1
  }
}
if {$moved > 0} {
  utl::error FLW 960 "eco: $moved routed cells moved"
}
puts "report: 5_eco cells_added $added"
puts "report: 5_eco cells_resized $resized"
puts "report: 5_eco nets_changed [dict size $touched]"

# Keep the routed wires when nothing changed
if {$added == 0 && $resized == 0} {
  global_route -end_incremental -allow_congestion
  puts "report: 5_eco nets_stripped 0"
  report_stage 5_eco
  save_stage 5_eco
  puts [format "eco: nothing to repair, done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
  exit
}

# Route every net again from its guides
# A detailed route read from a database reroutes every net from its guides,
# and old wires left in place are taken as shorts (nearly 800,000 markers in
# the first pass). The wires are stripped and the guides kept, so the
# untouched nets follow their old paths.
global_route -end_incremental -allow_congestion
set stripped 0
foreach net [$top getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "report: 5_eco nets_stripped $stripped"
set_thread_count 8
set drc_file $reports/5_eco_drc.rpt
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
set antenna_nets [check_antennas -report_file $reports/5_eco_antenna.rpt]
puts "report: 5_eco router_violations $violations"
puts "report: 5_eco antenna_nets $antenna_nets"
if {$violations > 0} {
  utl::error FLW 961 "eco: the router left $violations violations"
}

# Time the patched wires
set spef_file $build_dir/5_eco.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_stage 5_eco
save_stage 5_eco
puts [format "eco: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
