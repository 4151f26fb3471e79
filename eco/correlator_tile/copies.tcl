# Tile broadcast-register copies on the frozen final database

source flow/common/setup.tcl
source eco/correlator_tile/broadcast.tcl
set stage_start [clock milliseconds]
set ::clock_tree_built 1
read_db $build_dir/frozen.odb
set_parasitics
set_layers
read_sdc $func_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set reports $build_dir/reports

# Leave the scan enable free, so that hold repair sees the shift paths
unset_case_analysis [get_ports scan_en]

# Time the frozen wires
foreach corner $corners {
  read_spef -corner $corner $build_dir/frozen.spef
}
report_stage copies_before

# Copy plan
# A copy takes at most this many sinks. A register is copied where its loads
# spread wider than one region in either direction, or where its worst setup
# slack lies within the margin of the tile's worst.
set cluster_sinks 16
set region_um 16.0
set worst_margin_ps 20.0
set leaf_room 4
set leaf_reach_um 12.0
set chain_slack 2
set wide_picks 0

# Trace the chains and the broadcast trees
trace_scan_links $block
set lengths_before [chain_lengths]
puts "eco: chain lengths before $lengths_before"
set tile_setup [sta::worst_slack -max]

proc pin_slack {pin_name path_delay scene} {
  set worst 1e9
  foreach end [find_timing_paths -through [get_pins $pin_name] -path_delay $path_delay -scenes $scene] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

proc register_slack {name path_delay scene} {
  return [expr {min([pin_slack $name/QN $path_delay $scene], [pin_slack $name/D $path_delay $scene])}]
}

set registers [find_broadcast_registers $block $dbu]
set plan [dict create]
set selection [open $reports/copies_selection.rpt w]
puts $selection [format "%-46s %5s %4s %8s %8s %7s %7s %6s %s" register sinks bufs setup_ps hold_ps width height copies reason]
foreach name $registers {
  set inst [$block findInst $name]
  set tree [register_tree $inst]
  set sinks [dict get $tree sinks]
  lassign [sink_box $sinks $dbu] x0 y0 x1 y1
  set setup [register_slack $name max slow]
  set hold [register_slack $name min fast]
  set reason ""
  if {[llength $sinks] > $cluster_sinks} {
    if {$x1 - $x0 > $region_um || $y1 - $y0 > $region_um} {
      set reason spread
    } elseif {$setup - $tile_setup < $worst_margin_ps} {
      set reason slack
    }
  }
  set clusters [expr {$reason eq "" ? 1 : int(ceil([llength $sinks] / double($cluster_sinks)))}]
  dict set plan $name [dict create tree $tree clusters $clusters]
  puts $selection [format "%-46s %5d %4d %8.1f %8.1f %7.1f %7.1f %6d %s" $name [llength $sinks] \
    [llength [dict get $tree buffers]] $setup $hold [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [expr {$clusters - 1}] [expr {$reason eq "" ? "kept" : $reason}]]
}
close $selection
puts "eco: [llength $registers] broadcast registers, selection in $reports/copies_selection.rpt"

# Split sinks into clusters by halving the longer side
# Each half gets a share of the clusters in proportion, so that every
# cluster ends with about the same count.
proc split_sinks {sinks clusters} {
  if {$clusters <= 1} {
    return [list $sinks]
  }
  set xs [list]
  set ys [list]
  set points [list]
  foreach iterm $sinks {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $iterm $x $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set first_clusters [expr {$clusters / 2}]
  set cut [expr {int(round([llength $points] * $first_clusters / double($clusters)))}]
  set first [list]
  set second [list]
  foreach point [lrange $points 0 [expr {$cut - 1}]] {
    lappend first [lindex $point 0]
  }
  foreach point [lrange $points $cut end] {
    lappend second [lindex $point 0]
  }
  return [concat [split_sinks $first $first_clusters] [split_sinks $second [expr {$clusters - $first_clusters}]]]
}

proc cluster_centre {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [inst_center [$iterm getInst]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Scan flop of the same threshold voltage for a cluster of sinks
# The buffer trees gave each cluster a stronger driver than an x1 flop, so a
# copy, and an original that keeps a cluster, takes a drive by its sink count.
proc flop_for_sinks {master count} {
  set drive [expr {$count > 12 ? 3 : ($count > 6 ? 2 : 1)}]
  regsub {^SDFHx[0-9]} [$master getName] SDFHx$drive name
  set sized [$::db findMaster $name]
  if {$sized eq "NULL"} {
    utl::error FLW 967 "eco: no master $name"
  }
  return $sized
}

# Is a D net fed from a tile input through buffers alone
proc fed_by_input {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[buffer_input [$driver getInst]] getNet]
  }
  return 0
}

# Largest pin load on a count input, wires aside
proc count_pin_capacitance {} {
  set total 0.0
  foreach port [get_ports count*] {
    utl::teeStringBegin
    report_net [get_full_name $port]
    set text [utl::teeStringEnd]
    if {![regexp {Pin capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
      utl::error FLW 960 "eco: no capacitance for [get_full_name $port]"
    }
    set total [expr {max($total, $high)}]
  }
  return $total
}

# Clock leaves, and the flops of each leaf on a chain
set leaves [free_clock_leaves $block]
set leaf_copies [dict create]
puts "eco: [llength $leaves] free clock leaves"

proc leaf_flops {net} {
  set flops [list]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_flop [[$inst getMaster] getName]] && [dict exists $::scan_chain_of [$inst getName]] &&
        [dict exists $::scan_next [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Pick the leaf for a copy
# Among the leaves within reach of the nearest one that have room, the one
# whose chains include the shortest is taken, so that the chains stay balanced.
# Where every leaf in reach carries only chains longer than the shortest by
# more than the slack, the reach is doubled: on the closed tile the corners
# far from the pins hold one chain each, and 12 um left the chains 5 flops apart.
proc best_leaf {ranked reach} {
  set nearest [lindex $ranked 0 1]
  set best ""
  foreach candidate $ranked {
    lassign $candidate net distance
    if {$distance > $nearest + $reach} {
      break
    }
    set shortest 1e9
    foreach flop [leaf_flops $net] {
      set chain [dict get $::scan_chain_of [$flop getName]]
      set shortest [expr {min($shortest, [llength [lindex $::scan_chains $chain]])}]
    }
    if {$best eq "" || $shortest < [lindex $best 1]} {
      set best [list $net $shortest]
    }
  }
  return $best
}

proc pick_leaf {x y} {
  set ranked [list]
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    if {[dict exists $::leaf_copies [$net getName]] && [dict get $::leaf_copies [$net getName]] >= $::leaf_room} {
      continue
    }
    if {[llength [leaf_flops $net]] == 0} {
      continue
    }
    lappend ranked [list $net [expr {hypot($leaf_x - $x, $leaf_y - $y) / $::dbu}]]
  }
  set ranked [lsort -real -index 1 $ranked]
  if {[llength $ranked] == 0} {
    utl::error FLW 961 "eco: no free clock leaf with room"
  }
  set best [best_leaf $ranked $::leaf_reach_um]
  if {[lindex $best 1] > [tcl::mathfunc::min {*}[chain_lengths]] + $::chain_slack} {
    set best [best_leaf $ranked [expr {2 * $::leaf_reach_um}]]
    incr ::wide_picks
  }
  dict incr ::leaf_copies [[lindex $best 0] getName]
  return [lindex $best 0]
}

# Link a copy into the chain of its leaf after the nearest flop of that chain
proc link_copy {copy leaf} {
  lassign [inst_center $copy] x y
  set shortest 1e9
  foreach flop [leaf_flops $leaf] {
    set length [llength [lindex $::scan_chains [dict get $::scan_chain_of [$flop getName]]]]
    set shortest [expr {min($shortest, $length)}]
  }
  set best ""
  foreach flop [leaf_flops $leaf] {
    set chain [dict get $::scan_chain_of [$flop getName]]
    if {[llength [lindex $::scan_chains $chain]] != $shortest} {
      continue
    }
    lassign [inst_center $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $flop $distance]
    }
  }
  set previous [lindex $best 0]
  set previous_name [$previous getName]
  set next_name [dict get $::scan_next $previous_name]
  set head [dict get $::scan_head $next_name]
  set copy_output [[$copy findITerm QN] getNet]

  [$copy findITerm SI] connect [[$previous findITerm QN] getNet]
  $head disconnect
  $head connect $copy_output

  set chain [dict get $::scan_chain_of $previous_name]
  set order [lindex $::scan_chains $chain]
  set position [lsearch -exact $order $previous_name]
  lset ::scan_chains $chain [linsert $order [expr {$position + 1}] [$copy getName]]
  dict set ::scan_chain_of [$copy getName] $chain
  dict set ::scan_next $previous_name [$copy getName]
  dict set ::scan_next [$copy getName] $next_name
  dict set ::scan_head $next_name $head
  dict set ::scan_head [$copy getName] [$copy findITerm SI]
  return $previous_name
}

# Record every cell and connection
proc net_pins {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set count_capacitance_before [count_pin_capacitance]

# Make the copies
# Netlist edits on a routed database need an incremental global route open.
global_route -start_incremental
set fanout_plan [open $reports/copies_plan.tsv w]
puts $fanout_plan "# Generated by eco/correlator_tile/copies.tcl: planned sinks of each broadcast register and its copies"
puts $fanout_plan "register\tsinks\tbuffers\tflops\tlargest"
set added_cells [list]
set removed_cells [list]
set input_buffers 0
dict for {name entry} $plan {
  set tree [dict get $entry tree]
  set clusters [dict get $entry clusters]
  set sinks [dict get $tree sinks]
  if {$clusters <= 1} {
    puts $fanout_plan "$name\t[llength $sinks]\t[llength [dict get $tree buffers]]\t1\t[llength $sinks]"
    continue
  }
  set original [$block findInst $name]
  set master [$original getMaster]
  set groups [split_sinks $sinks $clusters]

  # Keep the cluster nearest the original on the original
  lassign [inst_center $original] original_x original_y
  set nearest 0
  set nearest_distance 1e18
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [cluster_centre [lindex $groups $index]] x y
    set distance [expr {abs($x - $original_x) + abs($y - $original_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set groups [concat [list [lindex $groups $nearest]] [lreplace $groups $nearest $nearest]]

  # Feed the copies of a register on a tile input from one buffer
  set data_net [[$original findITerm D] getNet]
  if {[fed_by_input $data_net]} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_copy_input_$input_buffers]
    set copies_data [odb::dbNet_create $block eco_copy_input_${input_buffers}_net]
    [$buffer findITerm A] connect $data_net
    [$buffer findITerm Y] connect $copies_data
    $buffer setLocation $original_x $original_y
    $buffer setPlacementStatus PLACED
    lappend added_cells [$buffer getName]
    incr input_buffers
    set data_net $copies_data
  }

  # Drive the original's own cluster directly
  $original swapMaster [flop_for_sinks $master [llength [lindex $groups 0]]]
  set output [[$original findITerm QN] getNet]
  foreach iterm [lindex $groups 0] {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [dict get $tree ports] {
    $iterm disconnect
    $iterm connect $output
  }
  if {[dict exists $::scan_next $name]} {
    set scan_pin [dict get $::scan_head [dict get $::scan_next $name]]
    if {[$scan_pin getNet] ne $output} {
      $scan_pin disconnect
      $scan_pin connect $output
    }
  }

  # Place a copy at each other cluster's centre
  set largest [llength [lindex $groups 0]]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set largest [expr {max($largest, [llength $group])}]
    set copy_master [flop_for_sinks $master [llength $group]]
    set copy [odb::dbInst_create $block $copy_master [copy_name $name $index]]
    lassign [cluster_centre $group] x y
    $copy setOrient [$original getOrient]
    $copy setLocation [expr {$x - [$copy_master getWidth] / 2}] [expr {$y - [$copy_master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    set copy_output [odb::dbNet_create $block [$copy getName]_QN]
    [$copy findITerm QN] connect $copy_output
    [$copy findITerm D] connect $data_net
    [$copy findITerm SE] connect [[$original findITerm SE] getNet]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_output
    }
    set leaf [pick_leaf $x $y]
    [$copy findITerm CLK] connect $leaf
    set previous [link_copy $copy $leaf]
    lappend added_cells [$copy getName]
    puts [format "eco: %s %d sinks at (%.1f, %.1f), leaf %s, after %s in chain %d" [$copy getName] [llength $group] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$leaf getName] $previous \
      [dict get $::scan_chain_of [$copy getName]]]
  }

  # Remove the tree's buffers, which now drive only each other
  set tree_buffers [dict create]
  foreach buffer [dict get $tree buffers] {
    dict set tree_buffers [$buffer getName] 1
  }
  set tree_nets [list]
  foreach buffer [dict get $tree buffers] {
    set buffer_net [[buffer_output $buffer] getNet]
    foreach iterm [net_loads $buffer_net] {
      if {![dict exists $tree_buffers [[$iterm getInst] getName]]} {
        utl::error FLW 962 "eco: [$buffer getName] of $name still drives [[$iterm getInst] getName]"
      }
    }
    lappend tree_nets $buffer_net
  }
  foreach buffer [dict get $tree buffers] {
    lappend removed_cells [$buffer getName]
    odb::dbInst_destroy $buffer
  }
  foreach buffer_net $tree_nets {
    odb::dbNet_destroy $buffer_net
  }
  puts $fanout_plan "$name\t[llength $sinks]\t0\t$clusters\t$largest"
}
close $fanout_plan
set lengths_after [chain_lengths]
puts "eco: chain lengths after $lengths_after, $wide_picks copies on a leaf beyond the first reach"
puts "eco: [llength $added_cells] cells added and [llength $removed_cells] tree buffers removed"
set listing [open $reports/copies_cells.txt w]
puts $listing "added $added_cells"
puts $listing "removed $removed_cells"
close $listing
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 4} {
  utl::error FLW 963 "eco: chains out of balance, $lengths_after"
}

# Keep every net whose pins the edits left alone, and the cells on such nets only
# The estimated wires read the frozen tile's scan links under the hold
# margin, and repairing them added 180 buffers on the first try. Repair then
# reaches only the copies, their loads, the D nets they share and the links
# they made, and the swaps on the extracted wires take any hold elsewhere.
set kept_nets [list]
set touched_cells [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
    lappend kept_nets $net
  } else {
    foreach iterm [$net getITerms] {
      dict set touched_cells [[$iterm getInst] getName] 1
    }
  }
}
set kept_cells [list]
foreach inst [$block getInsts] {
  if {![dict exists $touched_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend kept_cells $inst
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
puts "eco: repair reaches [dict size $touched_cells] cells, [llength $kept_cells] kept"

# Repair slew, hold, then setup, on estimated wires
# Both corners are loaded and scan_en is free, so hold is repaired at FF on
# the functional and the shift paths alike.
# The copies of one register share its D net, which repair_design buffers.
estimate_parasitics -placement
report_stage copies_edited
repair_design
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100
report_stage copies_repaired

# Release the kept nets and cells, or the swaps could not reach them
foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

# Legalize the new and resized cells alone
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne [lindex [dict get $cells_before [$inst getName]] 1]} {
    utl::error FLW 964 "eco: [$inst getName] moved in legalization"
  }
}
check_placement -verbose
set count_capacitance_after [count_pin_capacitance]
puts [format "report: copies count_capacitance_ff %.3f before %.3f after" $count_capacitance_before $count_capacitance_after]

# Count what changed
set added 0
set removed 0
set resized 0
set moved_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict set moved_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    dict set moved_cells $name 1
  }
}
dict for {name entry} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "report: copies cells_added $added"
puts "report: copies cells_removed $removed"
puts "report: copies cells_resized $resized"

# Route the touched nets again
# A net is touched where its pins changed or one of its cells is new or moved.
global_route -end_incremental -allow_congestion
set touched [list]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
puts "report: copies nets_touched [llength $touched]"
write_db $build_dir/copies_placed.odb

proc strip_wires {nets} {
  set stripped 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  return $stripped
}

# Route in detail on the incremental guides
# DRT-1231 can stop the router on nets that the ECO did not touch, and a
# second route on these guides stalled at 878 markers on the closed tile.
# Either way the stage ends here without copies.odb, and make runs
# reroute.tcl on copies_placed.odb, which routes from fresh global routes.
puts "report: copies nets_stripped [strip_wires $touched]"
set drc_file $reports/copies_drc.rpt
file delete $drc_file
set fallback ""
if {[catch {detailed_route -output_drc $drc_file -drc_report_iter_step 5 -save_guide_updates -verbose 1} message]} {
  puts "eco: detailed route stopped: $message"
  if {![string match *DRT-1231* $message]} {
    utl::error FLW 965 "eco: detailed route failed"
  }
  set fallback "the route stopped on DRT-1231"
} else {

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
  puts "report: copies router_violations $violations"
  if {$violations > 0} {
    set fallback "the route left $violations markers"
  }
}

# Hand the route to reroute.tcl, or save the routed database
if {$fallback ne ""} {
  puts [format "eco: %s, placed copies in %s after %.0f s" $fallback $build_dir/copies_placed.odb \
    [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
  exit
}
write_db $build_dir/copies.odb
puts [format "eco: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
