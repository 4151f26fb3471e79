# Top clock ECO on the routed database: late port registers onto earlier
# leaves, stronger drivers at tile inputs near their slew limit, the tiles'
# clocks aligned and hold repaired at the tiles' edges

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

# Size up the clock leaves whose registers see a slow edge
# The sign-off holds clock-pin slew to 60 ps at TT, a corner this timer does
# not load, and a leaf of the first routed top with the designed tree read
# 61.4 ps there. A leaf whose register pins read over 55 ps at SS takes the
# next size up in its flavour, and its nets are routed again below.
set leaf_sizes {BUFx8 BUFx12 BUFx16f BUFx24}
set leaves_resized 0
foreach inst [$top getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= 55.0} {
    continue
  }
  set old [[$inst getMaster] getName]
  regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_.*)$} $old -> size flavour
  set index [lsearch $leaf_sizes $size]
  if {$index < 0 || $index >= [llength $leaf_sizes] - 1} {
    puts [format "eco: %s registers at %.1f ps slew at SS, no larger size of %s" [$inst getName] $worst $old]
    continue
  }
  set new [lindex $leaf_sizes [expr {$index + 1}]]_$flavour
  puts [format "eco: %s registers at %.1f ps slew at SS, from %s to %s" [$inst getName] $worst $old $new]
  dict set resized [$inst getName] $new
  incr leaves_resized
}
puts "report: 5_eco3 leaves_resized $leaves_resized"

# Read a tile view's register window at its clk pin, in ps
proc tile_window {corner} {
  set channel [open $::tile_abstract_dir/correlator_tile_$corner.lib]
  set text [read $channel]
  close $channel
  set window [dict create]
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 985 "eco: no ${side}_clock_tree_path on the clk pin of the tile's $corner view"
    }
    dict set window $side $value
  }
  return $window
}

# Find a tile's register window against the top's register mean, by corner
proc tile_offsets {tile} {
  set arrival [pin_arrival [get_pins [$tile getName]/clk]]
  set offsets [dict create]
  foreach corner $::corners {
    set window [dict get $::tile_windows $corner]
    set at [expr {[dict get $arrival $corner] - $::register_mean($corner)}]
    dict set offsets $corner [list [expr {$at + [dict get $window min]}] [expr {$at + [dict get $window max]}]]
  }
  return $offsets
}

# Align the tiles' clocks by their chain buffers' flavour
# The chains were tuned in 4_cts and 5_eco, but 5_eco2 gives late port
# registers SLVT tree buffers, up to the first level of the tree, and on the
# clean build of ce777d4 that moved the register mean 13.5 ps earlier at SS
# while the chains fed from the root stayed. Their long runs of LVT buffers
# also scale more from FF to SS than the top's tree less the tile's own.
# Each buffer that drives only its tile's chain goes one flavour faster (or
# slower for an early tile), from the pin upward, until the tile's registers
# lie within 38 ps of the mean at SS, 9 ps inside the sign-off's 5% of the
# period. The one-flavour step moves SS about four times as far as FF. A swap
# is undone, and the tile left, if it takes a register at FF past 38 ps or
# setup under 5 ps. Hold is repaired below with buffers.
global_route -start_incremental
set tile_windows [dict create]
foreach corner $corners {
  dict set tile_windows $corner [tile_window $corner]
}
set setup_floor [expr {min(5.0, [sta::worst_slack -max])}]
set bound 38.0
set chain_swaps [dict create]
set tiles [list]
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "correlator_tile"} {
    lappend tiles $inst
  }
}
foreach tile $tiles {
  set offsets [tile_offsets $tile]
  set before $offsets
  lassign [dict get $offsets slow] early late
  set direction [expr {$late > $bound ? "faster" : ($early < -$bound ? "slower" : "")}]
  set net [[$tile findITerm clk] getNet]
  while {$direction ne "" && $net ne "NULL"} {
    lassign [dict get $offsets slow] early late
    if {($direction eq "faster" && $late <= $bound) || ($direction eq "slower" && $early >= -$bound)} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      puts "eco: [$tile getName] chain ends at [$net getName], which is not the chain's own"
      break
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {![regexp {^BUF} $master]} {
      puts "eco: [$tile getName] chain ends at [$buffer getName] ($master)"
      break
    }
    set next ""
    if {$direction eq "faster"} {
      if {![regsub {_L$} $master {_SL} next]} {
        regsub {_R$} $master {_L} next
      }
    } elseif {![regsub {_L$} $master {_R} next]} {
      regsub {_SL$} $master {_L} next
    }
    if {$next eq ""} {
      set net [[$buffer findITerm A] getNet]
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $next]
    set trial [tile_offsets $tile]
    lassign [dict get $trial fast] fast_early fast_late
    if {$fast_early < -$bound || $fast_late > $bound || [sta::worst_slack -max] < $setup_floor} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      puts [format "eco: %s kept %s as %s: FF %+.1f to %+.1f ps, setup %.1f ps after the swap" \
        [$tile getName] [$buffer getName] $master $fast_early $fast_late [sta::worst_slack -max]]
      break
    }
    set offsets $trial
    dict set chain_swaps [$buffer getName] [list $master $next]
    if {[regexp {_(SL|R)$} $next]} {
      set net [[$buffer findITerm A] getNet]
    }
  }
  puts [format "eco: %s at SS %+.1f to %+.1f ps, then %+.1f to %+.1f ps; at FF %+.1f to %+.1f ps, then %+.1f to %+.1f ps" \
    [$tile getName] {*}[dict get $before slow] {*}[dict get $offsets slow] {*}[dict get $before fast] {*}[dict get $offsets fast]]
}
puts "report: 5_eco3 tile_chain_swaps [dict size $chain_swaps]"

# Find the side of a tile that a pin sits on, and a point outside it
proc outside_point {tile iterm} {
  set dbu $::dbu
  set tile_box [$tile getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sides [dict create \
    west [expr {$x - [$tile_box xMin]}] east [expr {[$tile_box xMax] - $x}] \
    south [expr {$y - [$tile_box yMin]}] north [expr {[$tile_box yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  switch $side {
    west {set x [expr {[$tile_box xMin] - 2 * $dbu}]}
    east {set x [expr {[$tile_box xMax] + $dbu}]}
    south {set y [expr {[$tile_box yMin] - 2 * $dbu}]}
    north {set y [expr {[$tile_box yMax] + $dbu}]}
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Repair hold at FF on the paths that leave or enter a tile
# The top's timer reads the tiles through their views, and flat timing of
# the clean build of ce777d4 read hold 4.5 ps worse on the history writes
# into the top's write_back registers and 11.7 ps worse on the column bus
# between tiles, where the view read +11.0 ps and flat timing -0.7 ps. A load
# of a tile's output, and a tile input, keep 10 ps at FF in this timer, and a
# tile input that another tile drives keeps 17 ps. Each short load gets
# BUFx2 hold buffers ahead of it, counted as 12 ps at FF and 30 ps at SS,
# if it keeps 10 ps of setup after them. A buffer ahead of a tile input
# stands just outside the tile's edge at the pin.
set tile_delays [list]
set tile_loads [dict create]
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          dict set tile_loads [[$load getInst] getName]/[[$load getMTerm] getName] $load
        }
      }
    } elseif {[$iterm isInputSignal]} {
      dict set tile_loads [$tile getName]/[[$iterm getMTerm] getName] $iterm
    }
  }
}
dict for {load_name iterm} $tile_loads {
  set load_inst [$iterm getInst]
  set into_tile [expr {[[$load_inst getMaster] getName] eq "correlator_tile"}]
  set driver [[$iterm getNet] getFirstOutput]
  set from_tile [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "correlator_tile"}]
  set margin [expr {$into_tile && $from_tile ? 17.0 : 10.0}]
  set pin [get_pins $load_name]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "INF" || $hold >= $margin} {
    continue
  }
  set count [expr {int(ceil(($margin - $hold) / 12.0))}]
  if {$setup ne "INF" && $setup - 30.0 * $count < 10.0} {
    puts [format "eco: %s hold %.1f ps needs %d hold buffers, kept for %.1f ps of setup" $load_name $hold $count $setup]
    continue
  }
  if {$into_tile} {
    set location [outside_point $load_inst $iterm]
  } else {
    set box [$load_inst getBBox]
    set location [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu)}]]
  }
  lappend tile_delays [list $load_name $count $location]
}
puts "report: 5_eco3 tile_hold_loads [llength $tile_delays]"

# Repair the last hold misses inside the top
# The sign-off holds hold at FF to +3 ps. Every other register or SRAM input
# under 6 ps in this timer gets BUFx2 hold buffers as above, beside its cell,
# if it keeps 10 ps of setup after them.
set inner_margin 6.0
set inner_delays [list]
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "correlator_tile" || (![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set load_name [$inst getName]/[[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" ||
        [dict exists $tile_loads $load_name]} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $load_name]]
    if {[llength $pin] == 0} {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $hold >= $inner_margin} {
      continue
    }
    set count [expr {int(ceil(($inner_margin - $hold) / 12.0))}]
    if {$setup ne "INF" && $setup - 30.0 * $count < 10.0} {
      puts [format "eco: %s hold %.1f ps needs %d hold buffers, kept for %.1f ps of setup" $load_name $hold $count $setup]
      continue
    }
    set box [$inst getBBox]
    lappend inner_delays [list [string map {\\ {}} $load_name] $count \
      [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu)}]]]
    puts [format "eco: %s hold %.1f ps at FF, %d hold buffers" $load_name $hold $count]
  }
}
puts "report: 5_eco3 inner_hold_loads [llength $inner_delays]"
lappend tile_delays {*}$inner_delays

# Keep the routed database when nothing moved
# extract_parasitics has dropped the router's patches from the wires in
# memory, so the routed database is copied rather than saved again.
if {[llength $moves] == 0 && [dict size $resized] == 0 && [dict size $chain_swaps] == 0 && [llength $tile_delays] == 0} {
  puts "report: 5_eco3 nets_stripped 0"
  file copy -force $build_dir/5_eco2.odb $build_dir/5_eco3.odb
  puts [format "eco: nothing to move, done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
  exit
}

# Move the clock pins, then route every net again from its guides
# A detailed route read from a database reroutes every net from its guides,
# so the wires are stripped and the guides kept, as in 5_eco.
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
foreach delay $tile_delays {
  lassign $delay load_name count location
  for {set index 0} {$index < $count} {incr index} {
    set name eco3_hold_[llength $inserted]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $load_name] -location $location \
      -buffer_name $name -net_name ${name}_net
    lappend inserted $name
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

# Measure the tiles' clocks again on the new wires
set worst 0.0
foreach tile $tiles {
  set offsets [tile_offsets $tile]
  puts [format "eco: %s after the route at SS %+.1f to %+.1f ps, at FF %+.1f to %+.1f ps" \
    [$tile getName] {*}[dict get $offsets slow] {*}[dict get $offsets fast]]
  foreach corner $corners {
    foreach offset [dict get $offsets $corner] {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
}
puts [format "report: 5_eco3 tile_register_offset_ps %.1f" $worst]
report_stage 5_eco3
puts [format "eco: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
