# Top clock ECO on the routed database: late port registers onto earlier
# leaves, and stronger drivers at tile inputs near their slew limit

source flow/common/setup.tcl
set stage_start [clock milliseconds]
set ::clock_tree_built 1
open_stage 5_eco2
set_dont_use $dont_use_cells
set top [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set reports $build_dir/reports

# Time the routed wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef_file $build_dir/5_eco3_before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_stage 5_eco3_before

# Find the arrival of a rising clk at a pin, in ps by corner
proc pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict map {corner seconds} [dict get $times clk] {expr {$seconds * 1e12}}]
}

# Find the registers on port paths, as the sign-off's port skew does
set ports [list]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni {clk ring_clk scan_en rst_n ring_rst_n}} {
    lappend ports $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] \
    [get_fanin -to $ports -startpoints_only -flat]] {
  set inst [$pin instance]
  if {![$inst is_leaf] || [[$inst cell] name] in [::clock_arrival::macros]} {
    continue
  }
  dict set port_registers [get_full_name $inst]/CLK 1
}

# The register mean of each corner
set latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner $corners {
  set times [list]
  dict for {pin by_corner} $latency {
    lappend times [expr {[dict get $by_corner $corner] * 1e12}]
  }
  set register_mean($corner) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# Leaf nets of the clk tree and the arrival at their drivers
# A leaf net is one that a clkbuf_leaf buffer drives.
set leaves [list]
foreach inst [$top getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend leaves [list [$output getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [pin_arrival [get_pins [$inst getName]/Y]]]
}

# Move each late port register to the nearest leaf that brings it within the bound
# The sign-off holds port registers to 5% of the period (47.05 ps) from the
# mean clock arrival. 5_eco2 has already given the late ones SLVT leaf
# buffers. A register still more than 40 ps late, less the reference
# register's difference between this session and the sign-off timer, moves
# its clock pin to a leaf within 20 um that arrives early enough, if its
# hold at FF and setup at SS keep 5 ps after the move.
set limit [expr {0.05 * 941.0 - 7.0}]
set reach [expr {20.0 * $dbu}]
set moves [list]
set touched [dict create]
dict for {pin by_corner} $latency {
  set name [get_full_name $pin]
  if {![dict exists $port_registers $name]} {
    continue
  }
  set offset 0.0
  foreach corner $corners {
    set offset [expr {max($offset, [dict get $by_corner $corner] * 1e12 - $register_mean($corner))}]
  }
  if {$offset <= $limit} {
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  set old_net [$db_pin getNet]
  set old_driver [[$old_net getFirstOutput] getInst]
  set old_arrival [pin_arrival [get_pins [$old_driver getName]/Y]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Setup at SS into the register, and hold at FF at each load of its output
  set setup 1e9
  foreach input {D SI} {
    set slack [get_property [get_pins [$inst getName]/$input] slack_max]
    if {$slack ne "INF"} {
      set setup [expr {min($setup, $slack)}]
    }
  }
  set loads [list]
  set output_net [[$inst findITerm QN] getNet]
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set load_pin [get_pins $load_name]
    set hold [get_property $load_pin slack_min]
    set setup_load [get_property $load_pin slack_max]
    if {$hold eq "INF"} {
      set hold 1e9
    }
    if {$setup_load eq "INF"} {
      set setup_load 1e9
    }
    lappend loads [list $iterm $load_name $hold $setup_load]
  }

  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y arrival
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$net eq $old_net || $distance > $reach} {
      continue
    }
    set after 0.0
    foreach corner $corners {
      set shift [expr {[dict get $old_arrival $corner] - [dict get $arrival $corner]}]
      set after [expr {max($after, [dict get $by_corner $corner] * 1e12 - $shift - $register_mean($corner))}]
    }
    set advance_fast [expr {[dict get $old_arrival fast] - [dict get $arrival fast]}]
    set advance_slow [expr {[dict get $old_arrival slow] - [dict get $arrival slow]}]
    if {$after > $limit - 5.0 || $after < -$limit + 5.0 || $setup - $advance_slow < 10.0} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $after $advance_fast $advance_slow]
    }
  }
  if {$best eq ""} {
    puts [format "eco: %s %.1f ps late, no leaf within reach brings it within %.1f ps" $name $offset $limit]
    continue
  }
  lassign $best net distance after advance_fast advance_slow
  puts [format "eco: %s %.1f ps late, from %s to %s (%.1f um), then %.1f ps; setup in %.1f ps less %.1f" \
    $name $offset [$old_net getName] [$net getName] [expr {$distance / double($dbu)}] $after \
    $setup $advance_slow]

  # Delay each load whose hold at FF would keep less than 8 ps
  # A BUFx2 of the hold repair's kind is counted as 12 ps at FF and 30 ps at
  # SS, and a load keeps 10 ps of setup after its buffers.
  set delays [list]
  foreach load $loads {
    lassign $load iterm load_name hold setup_load
    set short [expr {8.0 - ($hold - $advance_fast)}]
    if {$short <= 0} {
      puts [format "eco:   load %s hold %.1f ps less %.1f, no buffer" $load_name $hold $advance_fast]
      continue
    }
    set count [expr {int(ceil($short / 12.0))}]
    if {$setup_load - 30.0 * $count < 10.0} {
      utl::error FLW 981 "eco: $load_name needs $count hold buffers but has $setup_load ps of setup"
    }
    puts [format "eco:   load %s hold %.1f ps less %.1f, %d hold buffers" $load_name $hold $advance_fast $count]
    lappend delays [list $iterm $count]
  }
  lappend moves [list $db_pin $net $delays]
  dict set touched [$old_net getName] 1
  dict set touched [$net getName] 1
}
puts "report: 5_eco3 registers_moved [llength $moves]"

# Read the tile's input slew limits from its slow view
# The tile's views give each input the slew at which its arcs were taken as
# max_transition, in ps.
proc tile_slew_limits {} {
  set channel [open $::tile_abstract_dir/correlator_tile_slow.lib]
  set limits [dict create]
  set name ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      continue
    }
    if {$name ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $name $value
      set name ""
    }
  }
  close $channel
  if {[dict size $limits] == 0} {
    utl::error FLW 984 "eco: no max_transition read from the tile's slow view"
  }
  return $limits
}

# Give a driver the next stronger size of its function in the SLVT flavour
# Sizes are those of the kit's names (x2, x3, x4, x4f, ...); the stage's
# dont-use list still applies. The drive is at least doubled where the kit
# has such a size.
proc stronger_master {master_name} {
  if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> base size suffix vt]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^${base}x(\[0-9\]+)(f?)_ASAP7_75t_SL\$" $name -> other other_suffix]} {
        continue
      }
      set dont 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
          set dont 1
        }
      }
      if {$dont || $other <= $size} {
        continue
      }
      # The smallest size at or over double, else the largest over the old one
      set doubled [expr {$other >= 2 * $size}]
      set best_doubled [expr {$best_size >= 2 * $size}]
      if {$best eq "" || ($doubled && (!$best_doubled || $other < $best_size)) \
          || (!$doubled && !$best_doubled && $other > $best_size)} {
        set best $name
        set best_size $other
      }
    }
  }
  return $best
}

# Size up the drivers of tile inputs whose routed slew nears the limit
# Repair at global route keeps 20% of slew margin, but routed wires at the
# tile's inputs read up to 16% more slew than their estimates (93 ps against
# 80 at one control input of the clean build of 7b61014). A driver whose
# load pin reads over 90% of its limit at SS takes a stronger size of its
# function in the SLVT flavour, and its nets are routed again below.
set slew_limits [tile_slew_limits]
set resized [dict create]
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne "correlator_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![dict exists $slew_limits $port]} {
      continue
    }
    set pin [get_pins [$inst getName]/$port]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set limit [dict get $slew_limits $port]
    if {$slew <= 0.9 * $limit} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "eco: %s/%s slew %.1f ps of %.1f, driven by a port" [$inst getName] $port $slew $limit]
      continue
    }
    set driver_inst [$driver getInst]
    if {[dict exists $resized [$driver_inst getName]]} {
      continue
    }
    # A stronger driver is faster, so every load of its net keeps 15 ps of hold at FF
    set hold 1e9
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set slack [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slack_min]
        if {$slack ne "INF"} {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
    set old [[$driver_inst getMaster] getName]
    if {$hold < 15.0} {
      puts [format "eco: %s/%s slew %.1f ps of %.1f, %s kept: hold %.1f ps at a load" \
        [$inst getName] $port $slew $limit [$driver_inst getName] $hold]
      continue
    }
    set new [stronger_master $old]
    if {$new eq ""} {
      puts [format "eco: %s/%s slew %.1f ps of %.1f, no stronger size of %s" [$inst getName] $port $slew $limit $old]
      continue
    }
    puts [format "eco: %s/%s slew %.1f ps of %.1f, %s from %s to %s" \
      [$inst getName] $port $slew $limit [$driver_inst getName] $old $new]
    dict set resized [$driver_inst getName] $new
  }
}
puts "report: 5_eco3 drivers_resized [dict size $resized]"

# Keep the routed database when nothing moved
# extract_parasitics has dropped the router's patches from the wires in
# memory, so the routed database is copied rather than saved again.
if {[llength $moves] == 0 && [dict size $resized] == 0} {
  puts "report: 5_eco3 nets_stripped 0"
  file copy -force $build_dir/5_eco2.odb $build_dir/5_eco3.odb
  puts [format "eco: nothing to move, done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
  exit
}

# Move the clock pins, then route every net again from its guides
# A detailed route read from a database reroutes every net from its guides,
# so the wires are stripped and the guides kept, as in 5_eco.
global_route -start_incremental
set names_before [dict create]
foreach inst [$top getInsts] {
  dict set names_before [$inst getName] 1
}
dict for {name master} $resized {
  [$top findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
set inserted [list]
foreach move $moves {
  lassign $move db_pin net delays
  $db_pin disconnect
  $db_pin connect $net
  foreach delay $delays {
    lassign $delay iterm count
    set load_inst [$iterm getInst]
    set load_name [$load_inst getName]/[[$iterm getMTerm] getName]
    set box [$load_inst getBBox]
    for {set index 0} {$index < $count} {incr index} {
      set name eco3_hold_[llength $inserted]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $load_name] \
        -location [list [expr {[$box xMin] / double($dbu) - 1.0 * ($index + 1)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      lappend inserted $name
    }
  }
}
puts "report: 5_eco3 hold_buffers [llength $inserted]"

# Legalize the new buffers and the resized drivers alone
# insert_buffer appends a number to the names it is given, so the new cells
# are those that were not there before.
set new_cells [list]
set locked [list]
foreach inst [$top getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend new_cells [$inst getName]
  } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new_cells] != [llength $inserted]} {
  utl::error FLW 983 "eco: [llength $new_cells] new cells, not [llength $inserted]: $new_cells"
}
puts "eco: new cells $new_cells"
set places_before [dict create]
foreach inst $locked {
  dict set places_before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne [dict get $places_before [$inst getName]]} {
    utl::error FLW 982 "eco: [$inst getName] moved in legalization"
  }
}
check_placement -verbose
global_route -end_incremental -allow_congestion
set stripped 0
foreach net [$top getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "report: 5_eco3 nets_stripped $stripped"
set_thread_count 8
set drc_file $reports/5_eco3_drc.rpt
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
set antenna_nets [check_antennas -report_file $reports/5_eco3_antenna.rpt]
puts "report: 5_eco3 router_violations $violations"
puts "report: 5_eco3 antenna_nets $antenna_nets"
if {$violations > 0} {
  utl::error FLW 980 "eco: the router left $violations violations"
}

# Save the routed database before extraction
save_stage 5_eco3

# Time the new wires and measure the moved registers again
set spef_file $build_dir/5_eco3.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
set latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner $corners {
  set times [list]
  dict for {pin by_corner} $latency {
    lappend times [expr {[dict get $by_corner $corner] * 1e12}]
  }
  set register_mean($corner) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
set worst 0.0
dict for {pin by_corner} $latency {
  if {![dict exists $port_registers [get_full_name $pin]]} {
    continue
  }
  foreach corner $corners {
    set worst [expr {max($worst, abs([dict get $by_corner $corner] * 1e12 - $register_mean($corner)))}]
  }
}
puts [format "report: 5_eco3 port_register_offset_ps %.1f" $worst]
report_stage 5_eco3
puts [format "eco: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
