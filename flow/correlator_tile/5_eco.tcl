# Tile ECO on the routed database

source flow/common/setup.tcl

# Apply the swaps to the routed database
# extract_parasitics drops the router's patches from the wires in memory, so
# the swaps are found in one session and saved from another that only reads
# the database and swaps the masters.
if {[info exists ::env(ECO_SWAPS)]} {
  read_db $build_dir/5_route.odb
  set apply_block [ord::get_db_block]
  proc wire_lengths {block} {
    set lengths [dict create]
    foreach net [$block getNets] {
      set wire [$net getWire]
      dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire length]}]
    }
    return $lengths
  }
  set wires_before [wire_lengths $apply_block]
  set channel [open $::env(ECO_SWAPS)]
  foreach {name master} [read $channel] {
    [$apply_block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    puts "eco: applied $name $master"
  }
  close $channel

  # Check that the swaps left every wire in place
  if {[wire_lengths $apply_block] ne $wires_before} {
    utl::error FLW 953 "eco: a swap changed the routed wires"
  }
  save_stage 5_eco
  exit
}

set ::clock_tree_built 1
open_stage 5_route
set_dont_use $dont_use_cells

# Time the routed wires
set spef_file $build_dir/5_eco.spef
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
proc net_wire {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire length]}]
}
set nets_before [dict create]
foreach net [$eco_block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [list [net_pins $net] [net_wire $net]]
  }
}

# Repair setup by threshold voltage alone
# The margin of 12 ps takes the paths that extraction slowed most past the
# margin that global routing left, such as the long history_odd_rd inputs of
# the 130.68 um tile. The three flavours of a cell share its layout but for the implant, so a
# swap keeps every pin and wire in place and needs no routing. A swap on a
# routed database crashes in the global router's callback unless an
# incremental global route is open, and closing it strips the detailed wires
# of every net on a swapped cell, so it is left open.
global_route -start_incremental
repair_timing -setup -setup_margin 12 -sequence vt_swap

# Speed up the drivers of nets over the slew limit
# The far pins of long broadcast nets can end a fraction of a picosecond over
# the limit once the wires are extracted. Their driver takes the SLVT flavour,
# which keeps its layout.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set drivers [dict create]
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
      set driver_inst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$driver_inst getName] $driver_inst
    }
  }
}
dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  if {[regsub {_(R|L)$} $master {_SL} faster]} {
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts "eco: slew driver $name $master to $faster"
  }
}

# Stop where hold or slew would need new cells
# Buffers on a routed tile need a new detailed route, which the ECO does not
# run. Such a miss goes back to the stages before routing.
set hold_wns [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "eco: hold %.1f ps, %d slew and %d capacitance misses" $hold_wns $slew_misses $capacitance_misses]
if {$hold_wns < 0 || $slew_misses > 0 || $capacitance_misses > 0} {
  utl::error FLW 950 "eco: hold, slew or capacitance needs new cells and a new route"
}

# Check that only threshold voltages changed
set swaps 0
set swap_list [list]
set moved 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr moved
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  set now [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  } elseif {$now ne $master} {
    regsub {_(R|L|SL)$} $now {} now_base
    regsub {_(R|L|SL)$} $master {} base
    if {$now_base ne $base} {
      incr moved
    } else {
      incr swaps
      lappend swap_list $name $now
      puts "eco: $name $master to $now"
    }
  }
}
# Skip the wires of swapped cells' nets, which the incremental global route
# strips in memory only; the session that saves the swaps checks them.
set swapped [dict create]
foreach {name master} $swap_list {
  dict set swapped $name 1
}
set rewired 0
foreach net [$eco_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr rewired
    continue
  }
  lassign [dict get $nets_before $name] pins length
  if {$pins ne [net_pins $net]} {
    incr rewired
    continue
  }
  set on_swap 0
  foreach iterm [$net getITerms] {
    if {[dict exists $swapped [[$iterm getInst] getName]]} {
      set on_swap 1
    }
  }
  if {!$on_swap && $length != [net_wire $net]} {
    incr rewired
  }
}
if {$moved > 0 || $rewired > 0 || [llength [$eco_block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 951 "eco: $moved cells added, moved or resized and $rewired nets rewired or unrouted"
}
puts "report: 5_eco vt_swaps $swaps"
report_stage 5_eco

# Save the swapped database from a fresh session
set swap_file $build_dir/reports/5_eco_swaps.txt
set channel [open $swap_file w]
puts $channel $swap_list
close $channel
set apply_log [exec env ECO_SWAPS=$swap_file openroad -threads 4 -exit -no_init flow/correlator_tile/5_eco.tcl 2>@1]
foreach line [split $apply_log \n] {
  if {[string match eco:* $line]} {
    puts $line
  }
}
if {![file exists $build_dir/5_eco.odb] || [file mtime $build_dir/5_eco.odb] < [file mtime $swap_file]} {
  utl::error FLW 952 "eco: the swapped database was not saved"
}
