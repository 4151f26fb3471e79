# Tile threshold-voltage swaps on the routed copies

source flow/common/setup.tcl
set ::clock_tree_built 1
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "setup"}]
set script $build_dir/logs/swaps.tcl
set spef_file $build_dir/swaps.spef
set setup_swaps $build_dir/reports/swaps_setup.txt
set hold_swaps $build_dir/reports/swaps_hold.txt

# Setup goal and hold goal of this timer
# The closed tile signed off at 13.3 ps of setup, on the input path from
# column_in_index[1] to column_out_data[12], which this timer reads at 20.3 ps,
# and at 3.5 ps of hold, which it reads equal. The setup margin covers that
# gap with 1.7 ps to spare. Each corner is timed in a session of its own for
# hold, as the sign-off does, because the port budgets follow the register
# mean of the corner that is loaded.
set setup_margin 22
set hold_target 4.0

proc read_swaps {files} {
  set swaps [list]
  foreach file $files {
    if {[file exists $file]} {
      set channel [open $file]
      lappend swaps {*}[read $channel]
      close $channel
    }
  }
  return $swaps
}

proc apply_swaps {swaps} {
  foreach {name master} $swaps {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}

proc open_routed {} {
  read_db $::build_dir/copies.odb
  set_parasitics
  set_layers
  read_sdc $::func_sdc
  set_dont_use $::dont_use_cells
}

proc run_step {step corners} {
  set log [exec env ECO_STEP=$step CORNERS=$corners openroad -threads 4 -exit -no_init $::script 2>@1]
  foreach line [split $log \n] {
    if {[string match eco:* $line] || [string match report:* $line]} {
      puts $line
    }
  }
}

# Save the swapped database
# extract_parasitics drops the router's patches from the wires in memory, so
# the swaps are saved from a session that only reads the database and swaps
# the masters, as in the tile's own 5_eco.
if {$step eq "save"} {
  read_db $build_dir/copies.odb
  set swaps [read_swaps [list $setup_swaps $hold_swaps]]
  apply_swaps $swaps
  write_db $build_dir/swaps.odb
  puts "eco: saved [expr {[llength $swaps] / 2}] swaps in $build_dir/swaps.odb"
  exit
}

# Time one corner with every swap
if {$step eq "check"} {
  open_routed
  apply_swaps [read_swaps [list $setup_swaps $hold_swaps]]
  read_spef $spef_file
  puts [format "eco: %s setup %.1f ps, hold %.1f ps with the swaps" $corners [sta::worst_slack -max] [sta::worst_slack -min]]
  exit
}

# Slow the hold paths at FF
# A cell on the data path of an endpoint under the target takes the next
# slower threshold voltage, starting at the launch side, unless the setup
# swaps made it faster.
if {$step eq "hold"} {
  open_routed
  set swaps [read_swaps [list $setup_swaps]]
  apply_swaps $swaps
  set fast [dict create {*}$swaps]
  read_spef $spef_file
  set slower {_SL _L _L _R}
  set changes [list]
  # Take the paths before any swap, which would make them stale
  set hold_paths [list]
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_target] {
    set endpoint_pin [[$end path] pin]
    set cells [list]
    foreach pin [lrange [[$end path] pins] 1 end] {
      set name [get_full_name [$pin instance]]
      set db_inst [[ord::get_db_block] findInst $name]
      if {$db_inst eq "NULL"} {
        break
      }
      set master [$db_inst getMaster]
      if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
        break
      }
      if {$name ni $cells} {
        lappend cells $name
      }
    }
    lappend hold_paths [list $endpoint_pin $cells]
  }
  foreach hold_path $hold_paths {
    lassign $hold_path endpoint_pin cells
    set endpoint [get_full_name $endpoint_pin]
    foreach name [lreverse $cells] {
      set slack [get_property $endpoint_pin slack_min]
      if {$slack >= $hold_target} {
        break
      }
      set inst [[ord::get_db_block] findInst $name]
      set master [[$inst getMaster] getName]
      if {[dict exists $fast $name] || ![regexp {^(.*)(_SL|_L)$} $master -> base flavor]} {
        continue
      }
      set target [[ord::get_db] findMaster $base[string map $slower $flavor]]
      if {$target eq "NULL"} {
        continue
      }
      $inst swapMaster $target
      lappend changes $name [$target getName]
      puts [format "eco: hold %s %.1f ps, %s %s to %s" $endpoint $slack $name $master [$target getName]]
    }
  }
  set channel [open $hold_swaps w]
  puts $channel $changes
  close $channel
  puts [format "eco: %d hold swaps, hold %.1f ps at %s" [expr {[llength $changes] / 2}] [sta::worst_slack -min] $corners]
  exit
}

# Repair setup by threshold voltage alone, with both corners loaded
# The copies drive their sinks straight from an x1 flop, where the buffer
# trees gave them a stronger driver. A swap keeps every pin and wire in
# place, and needs an incremental global route open on a routed database.
open_routed
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_stage swaps_before
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap

# List the swaps, which must keep each cell's footprint
set swap_list [list]
foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  set now [[$inst getMaster] getName]
  if {$now eq $before} {
    continue
  }
  regsub {_(R|L|SL)$} $now {} now_base
  regsub {_(R|L|SL)$} $before {} base
  if {$now_base ne $base} {
    utl::error FLW 976 "eco: [$inst getName] changed from $before to $now"
  }
  lappend swap_list [$inst getName] $now
}
set channel [open $setup_swaps w]
puts $channel $swap_list
close $channel
file delete $hold_swaps
puts "report: swaps setup_swaps [expr {[llength $swap_list] / 2}]"

# Slow the hold paths at FF, then check each corner alone
run_step hold fast
foreach corner {slow fast} {
  run_step check $corner
}
run_step save slow
if {![file exists $build_dir/swaps.odb] || [file mtime $build_dir/swaps.odb] < [file mtime $setup_swaps]} {
  utl::error FLW 977 "eco: the swapped database was not saved"
}
