# Top last threshold-voltage ECO on the routed database
# 5_eco3 routes every net again, and on the clean build of 7b61014 its new
# wires left one port path 0.19 ps short of setup at SS in the sign-off
# (readout_ready to readout_data[52]). This stage swaps flavours on the
# routed wires of 5_eco3 and keeps hold at FF, so no net is routed again.

source flow/common/setup.tcl

# Sessions with one corner, as sign-off times them
# The SDC counts every port budget from the register nearest the mean clock
# arrival of the corners that are loaded, so a session with both corners
# takes another reference register than sign-off's session of one corner.
# On the clean build of f74f9f1 the input readout_ready read +25.5 ps of
# setup at SS in this stage and +3.0 ps in sign-off, whose reference register
# at SS (a write-back register behind its bank's gate) arrives 22 ps later
# on the late path than the one taken here. A session of one corner reads the
# wires before the SDC, as sign-off does, so that it takes sign-off's
# reference register. With ECO_SLOW_SWAPS it swaps flavours for setup at SS
# and writes the swaps, which the session with both corners applies and
# checks for hold at FF; with ECO_CHECK it only reports the worst slack.
proc open_one_corner {odb spef} {
  set ::clock_tree_built 1
  read_db $odb
  set_parasitics
  set_layers
  read_spef $spef
  read_sdc $::func_sdc
  read_spef $spef
  if {[info exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      puts "eco: [lindex $::corners 0] port budgets of [join [split $key ,] " from "]"
    }
  }
}

if {[info exists ::env(ECO_CHECK)]} {
  open_one_corner $::env(ECO_CHECK) $::env(ECO_SPEF)
  set side [dict get {slow max fast min} [lindex $corners 0]]
  puts [format "eco: %s alone, worst %s slack %.1f ps" [lindex $corners 0] \
    [dict get {max setup min hold} $side] [sta::worst_slack -$side]]
  exit
}

if {[info exists ::env(ECO_SLOW_SWAPS)]} {
  open_one_corner $build_dir/5_eco3.odb $::env(ECO_SPEF)
  set_dont_use $dont_use_cells
  set top [ord::get_db_block]
  set masters_before [dict create]
  foreach inst [$top getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  puts [format "eco: slow alone, setup %.1f ps at SS before" [sta::worst_slack -max]]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SLOW_MARGIN) -sequence vt_swap
  puts [format "eco: slow alone, setup %.1f ps at SS after" [sta::worst_slack -max]]
  set swap_list [list]
  foreach inst [$top getInsts] {
    set now [[$inst getMaster] getName]
    if {$now ne [dict get $masters_before [$inst getName]]} {
      lappend swap_list [$inst getName] $now
    }
  }
  set channel [open $::env(ECO_SLOW_SWAPS) w]
  puts $channel $swap_list
  close $channel
  puts "eco: slow alone, [expr {[llength $swap_list] / 2}] swaps"
  exit
}

# Apply the swaps to the routed database
# extract_parasitics drops the router's patches from the wires in memory, so
# the swaps are found in one session and saved from another that only reads
# the database and swaps the masters.
if {[info exists ::env(ECO_SWAPS)]} {
  read_db $build_dir/5_eco3.odb
  set channel [open $::env(ECO_SWAPS)]
  foreach {name master} [read $channel] {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
    puts "eco: applied $name $master"
  }
  close $channel
  save_stage 5_eco4
  exit
}

set stage_start [clock milliseconds]
set ::clock_tree_built 1
open_stage 5_eco3
set_dont_use $dont_use_cells
set top [ord::get_db_block]

# Time the routed wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef_file $build_dir/5_eco4.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_stage 5_eco4_before

# Record every master
set masters_before [dict create]
foreach inst [$top getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Keep the global router open while masters change
# A swap on a routed database crashes in the global router's callback
# unless an incremental global route is open, and closing it strips the
# detailed wires of every net on a swapped cell, so it is left open.
global_route -start_incremental

# The hold floor at FF
# Swaps may take hold at FF down to the lower of 3 ps and the hold that the
# routed database has now; the sign-off reads hold within 1 ps of this
# timer on the final top.
set hold_before [sta::worst_slack -min]
set hold_floor [expr {min(3.0, $hold_before)}]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF before, hold floor %.1f ps" \
  [sta::worst_slack -max] $hold_before $hold_floor]

# Repair setup at SS against sign-off's port budgets
# The session of the slow corner alone swaps up to a margin of 12 ps, the
# specification's 10 ps and 2 ps for the difference between this
# extraction and sign-off's; the swaps come back here, where hold at FF
# is checked.
proc one_corner_lines {log} {
  foreach line [split $log \n] {
    if {[string match eco:* $line]} {
      puts $line
    }
  }
}
set slow_swaps $build_dir/reports/5_eco4_slow_swaps.txt
file delete $slow_swaps
one_corner_lines [exec env CORNERS=slow ECO_SLOW_SWAPS=$slow_swaps ECO_SPEF=$spef_file ECO_SLOW_MARGIN=12 \
  openroad -threads 4 -exit -no_init flow/correlator/5_eco4.tcl 2>@1]
if {![file exists $slow_swaps]} {
  utl::error FLW 995 "eco: the session of the slow corner wrote no swaps"
}
set channel [open $slow_swaps]
set slow_list [read $channel]
close $channel
foreach {name master} $slow_list {
  [$top findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
puts "report: 5_eco4 slow_alone_swaps [expr {[llength $slow_list] / 2}]"

# Repair setup by threshold voltage alone
# The sign-off timer read the port path 1.1 ps worse than this timer
# (-0.19 against +0.9 ps), so the margin of 8 ps of 5_eco2 holds here too.
repair_timing -setup -setup_margin 8 -sequence vt_swap

# Pins over their slew limit, as {pin limit slew} in ps
# The timer's violator report is read, and a line that names a violation
# but cannot be parsed stops the stage.
proc slew_violations {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set found [list]
  set flagged 0
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    incr flagged
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      # The stage's sessions report time in ps, so a limit under 1 is in another unit.
      if {$limit < 1.0} {
        utl::error FLW 998 "eco: slew limit $limit at $pin is not in ps"
      }
      lappend found [list $pin $limit $slew]
    }
  }
  if {$flagged != [llength $found]} {
    utl::error FLW 998 "eco: [expr {$flagged - [llength $found]}] slew violations could not be read"
  }
  return $found
}

# Repair slew by threshold voltage
# 5_eco3's hold buffers sit at their loads, so a weak driver can be left
# with the whole wire: on the build of c75eaf3 a write-back register
# (SDFHx1, LVT) drove 107 um to a hold buffer at its SRAM input, 351.6 ps
# at SS against the limit of 320 ps. The driver of each pin over its limit
# takes the SLVT flavour, which keeps its footprint and every wire (313.1 ps
# there, with hold at FF down from 45.7 to 36.8 ps at its other load). Hold
# at FF is checked below with the setup swaps.
set slew_swaps 0
foreach violation [slew_violations] {
  lassign $violation pin_name limit slew
  set split [string last / $pin_name]
  set inst [$top findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 999 "eco: slew violation at $pin_name, a pin not found in the database"
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    puts [format "eco: %s slew %.1f ps of %.1f, driven by a port" $pin_name $slew $limit]
    continue
  }
  set driver_inst [$driver getInst]
  set old [[$driver_inst getMaster] getName]
  if {![regsub {_(R|L)$} $old {_SL} new] || [[ord::get_db] findMaster $new] eq "NULL"} {
    puts [format "eco: %s slew %.1f ps of %.1f, driver %s (%s) has no faster flavour" \
      $pin_name $slew $limit [$driver_inst getName] $old]
    continue
  }
  $driver_inst swapMaster [[ord::get_db] findMaster $new]
  incr slew_swaps
  puts [format "eco: %s slew %.1f ps of %.1f, driver %s from %s to %s" \
    $pin_name $slew $limit [$driver_inst getName] $old $new]
}
puts "report: 5_eco4 slew_swaps $slew_swaps"

# Put back the old flavour on hold paths under the floor
# For each endpoint under the floor at FF, the cells on its worst hold path
# that this stage swapped go back to their old masters, for up to three
# rounds; a cell that goes back is not swapped again.
set reverted [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_floor]
  set count 0
  foreach path $paths {
    if {[get_property $path slack] >= $hold_floor} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {![dict exists $masters_before $name]} {
        continue
      }
      set was [dict get $masters_before $name]
      if {[[$inst getMaster] getName] ne $was} {
        $inst swapMaster [[ord::get_db] findMaster $was]
        dict set reverted $name 1
        incr count
      }
    }
  }
  puts [format "eco: round %d, %d cells back to their old flavour, hold %.1f ps at FF" \
    $round $count [sta::worst_slack -min]]
  if {$count == 0} {
    break
  }
}
puts "report: 5_eco4 reverted [dict size $reverted]"
if {[sta::worst_slack -min] < $hold_floor} {
  utl::error FLW 990 [format "eco: hold %.1f ps at FF stays under the floor of %.1f ps" \
    [sta::worst_slack -min] $hold_floor]
}

# No pin may stay over its slew limit
# The sign-off fails a routed top with one such pin, so the build stops here.
set left [slew_violations]
foreach violation $left {
  puts [format "eco: %s slew %.1f ps of %.1f after the swaps" {*}[list [lindex $violation 0] \
    [lindex $violation 2] [lindex $violation 1]]]
}
puts "report: 5_eco4 slew_violations [llength $left]"
if {[llength $left] > 0} {
  utl::error FLW 997 "eco: [llength $left] pins stay over their slew limit"
}

# Check that only threshold voltages changed
set swap_list [list]
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    utl::error FLW 991 "eco: $name was added"
  }
  set now [[$inst getMaster] getName]
  set was [dict get $masters_before $name]
  if {$now ne $was} {
    regsub {_(R|L|SL)$} $now {} now_base
    regsub {_(R|L|SL)$} $was {} was_base
    if {$now_base ne $was_base} {
      utl::error FLW 992 "eco: $name changed from $was to $now"
    }
    lappend swap_list $name $now
  }
}
if {[llength [$top getInsts]] != [dict size $masters_before]} {
  utl::error FLW 993 "eco: cells were removed"
}
puts "report: 5_eco4 vt_swaps [expr {[llength $swap_list] / 2}]"
report_stage 5_eco4

# Save the swapped database from a fresh session
set swap_file $build_dir/reports/5_eco4_swaps.txt
set channel [open $swap_file w]
puts $channel $swap_list
close $channel
file delete $build_dir/5_eco4.odb
set apply_log [exec env ECO_SWAPS=$swap_file openroad -threads 4 -exit -no_init flow/correlator/5_eco4.tcl 2>@1]
foreach line [split $apply_log \n] {
  if {[string match eco:* $line]} {
    puts $line
  }
}
if {![file exists $build_dir/5_eco4.odb]} {
  utl::error FLW 994 "eco: the swapped database was not saved"
}

# Report the saved database as sign-off times it, one corner a session
# Swaps keep every wire, so the extraction of 5_eco3 still holds.
foreach corner {slow fast} {
  set log [exec env CORNERS=$corner ECO_CHECK=$build_dir/5_eco4.odb ECO_SPEF=$spef_file \
    openroad -threads 4 -exit -no_init flow/correlator/5_eco4.tcl 2>@1]
  one_corner_lines $log
  if {![regexp {eco: \S+ alone, worst \S+ slack (-?[0-9.]+) ps} $log -> slack]} {
    utl::error FLW 996 "eco: the session of the $corner corner alone gave no slack"
  }
  puts "report: 5_eco4 [dict get {slow setup fast hold} $corner]_${corner}_alone_ps $slack"
}
puts [format "eco: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
