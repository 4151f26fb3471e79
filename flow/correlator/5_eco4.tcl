# Top last threshold-voltage ECO on the routed database
# 5_eco3 routes every net again, and on the clean build of 7b61014 its new
# wires left one port path 0.19 ps short of setup at SS in the sign-off
# (readout_ready to readout_data[52]). This stage swaps flavours on the
# routed wires of 5_eco3 and keeps hold at FF, so no net is routed again.

source flow/common/setup.tcl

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

# Repair setup by threshold voltage alone
# The sign-off timer read the port path 1.1 ps worse than this timer
# (-0.19 against +0.9 ps), so the margin of 8 ps of 5_eco2 holds here too.
repair_timing -setup -setup_margin 8 -sequence vt_swap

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
puts [format "eco: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
