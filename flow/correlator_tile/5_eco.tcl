# Tile ECO on the routed database

source flow/common/setup.tcl
set ::clock_tree_built 1
open_stage 5_route
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]

# Time the routed wires
set spef_file $build_dir/5_eco_before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_stage 5_eco_before

# Record every cell and connection
set eco_block [ord::get_db_block]
proc net_pins {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$eco_block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$eco_block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3 -repair_tns 100
repair_timing -hold -hold_margin 5

# Legalize only new and resized cells
# Unchanged cells are locked, so that their wires stay as routed.
set locked [list]
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed or moved
set touched [dict create]
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$eco_block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set new_cells [expr {[llength [$eco_block getInsts]] - [dict size $cells_before]}]
puts "eco: [dict size $touched] nets touched, $new_cells cells added"

# Reroute the touched nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_file $build_dir/reports/5_eco_drc.rpt
file delete $drc_file
if {[dict size $touched] > 0} {
  set_thread_count 8
  detailed_route -output_drc $drc_file -drc_report_iter_step 5 -save_guide_updates -verbose 1
  set_thread_count 4
}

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
puts "report: 5_eco router_violations $violations"
puts "report: 5_eco nets_touched [dict size $touched]"

save_stage 5_eco
