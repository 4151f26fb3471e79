# Top threshold-voltage ECO on the routed database

source flow/common/setup.tcl

# Apply the swaps to the routed database
# extract_parasitics drops the router's patches from the wires in memory, so
# the swaps are found in one session and saved from another that only reads
# the database and swaps the masters.
if {[info exists ::env(ECO_SWAPS)]} {
  read_db $build_dir/5_eco.odb
  set channel [open $::env(ECO_SWAPS)]
  foreach {name master} [read $channel] {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
    puts "eco: applied $name $master"
  }
  close $channel
  save_stage 5_eco2
  exit
}

set ::clock_tree_built 1
open_stage 5_eco
set_dont_use $dont_use_cells
set top [ord::get_db_block]

# Time the routed wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef_file $build_dir/5_eco2.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_stage 5_eco2_before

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

# Find the worst hold slack at an SRAM's inputs at FF
proc sram_hold_ps {sram} {
  set pins [list]
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pins [$sram getName]/[[$iterm getMTerm] getName]
    }
  }
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -to [get_pins $pins] -scenes fast -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Speed up the clock chain of an SRAM that misses hold
# The ECO's retune moved some SRAM clock pins later, and the hold buffers
# placed before the final route fell short at one bank by 8.7 ps. The
# chain's buffers take the SLVT flavour, which keeps their layout and moves
# the pin earlier; the SRAM's own setup has over 600 ps to spare.
set swaps 0
foreach sram [$top getInsts] {
  set master [$sram getMaster]
  if {![$master isBlock] || [$master getName] eq "correlator_tile"} {
    continue
  }
  set before [sram_hold_ps $sram]
  if {$before >= 3.0} {
    continue
  }
  set net [[$sram findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match *_clock_* [$buffer getName]]} {
      break
    }
    set name [[$buffer getMaster] getName]
    if {[regsub {_(R|L)$} $name {_SL} faster]} {
      $buffer swapMaster [[ord::get_db] findMaster $faster]
      incr swaps
    }
    set net [[$buffer findITerm A] getNet]
  }
  puts [format "eco: %s hold %.1f ps at FF, %.1f ps after its chain went to SLVT" \
    [$sram getName] $before [sram_hold_ps $sram]]
}
puts "report: 5_eco2 clock_swaps $swaps"

# Slow the data paths into an SRAM that is still short of hold
# Registers, buffers and gates on each path under 4 ps go one flavour
# slower, SLVT to LVT or LVT to RVT. The bank registers that launch these
# paths have over 500 ps of setup slack at their own inputs.
foreach sram [$top getInsts] {
  set master [$sram getMaster]
  if {![$master isBlock] || [$master getName] eq "correlator_tile" || [sram_hold_ps $sram] >= 4.0} {
    continue
  }
  set pins [list]
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pins [$sram getName]/[[$iterm getMTerm] getName]
    }
  }
  set slowed [dict create]
  foreach path [find_timing_paths -path_delay min -to [get_pins $pins] -scenes fast \
      -group_path_count [llength $pins] -endpoint_path_count 1 -slack_max 4.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $slowed [$inst getName]]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {[regexp {^ICG} $name] || [string match *_clock_* [$inst getName]]} {
        continue
      }
      if {[regsub {_L$} $name {_R} slower] || [regsub {_SL$} $name {_L} slower]} {
        $inst swapMaster [[ord::get_db] findMaster $slower]
        dict set slowed [$inst getName] 1
      }
    }
  }
  puts [format "eco: %s hold %.1f ps at FF after %d cells on its input paths went one flavour slower" \
    [$sram getName] [sram_hold_ps $sram] [dict size $slowed]]
}

# Bring late port registers toward the register mean
# The sign-off holds the registers on port paths to 5% of the period from
# the mean clock arrival. Late ones get their leaf clock buffer, and then
# that buffer's driver, in the SLVT flavour, for up to three rounds.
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
set limit [expr {0.05 * 941.0 - 7.0}]
set climbed [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner $corners {
    set times [list]
    dict for {pin by_corner} $latency {
      lappend times [expr {[dict get $by_corner $corner] * 1e12}]
    }
    set register_mean($corner) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
  set late 0
  set worst 0.0
  dict for {pin by_corner} $latency {
    set name [get_full_name $pin]
    if {![dict exists $port_registers $name]} {
      continue
    }
    set offset 0.0
    foreach corner $corners {
      set offset [expr {max($offset, [dict get $by_corner $corner] * 1e12 - $register_mean($corner))}]
    }
    set worst [expr {max($worst, $offset)}]
    if {$offset <= $limit} {
      continue
    }
    incr late

    # Climb from the register to the first buffer that is not yet SLVT
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set master [[$buffer getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} {
        break
      }
      if {[regsub {_(R|L)$} $master {_SL} faster]} {
        $buffer swapMaster [[ord::get_db] findMaster $faster]
        dict set climbed [$buffer getName] 1
        break
      }
      set net [[$buffer findITerm A] getNet]
    }
  }
  puts [format "eco: round %d, %d port registers over %.1f ps from the mean, worst %.1f ps" \
    $round $late $limit $worst]
  if {$late == 0} {
    break
  }
}
puts "report: 5_eco2 clock_buffers_faster [dict size $climbed]"

# Speed up the gates on input port paths short of setup
# The sign-off timer measured readout_ready to fifo_occupancy at -1.6 ps
# where this session reads over +14 ps, because of the reference register,
# so input paths under 20 ps get their gates in the SLVT flavour. Hold
# buffers and registers keep theirs.
set ports [list]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk scan_en rst_n ring_rst_n}} {
    lappend ports $port
  }
}
set hurried [dict create]
foreach path [find_timing_paths -from $ports -path_delay max -scenes slow \
    -group_path_count 100 -endpoint_path_count 1 -slack_max 20.0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [string match hold* [$inst getName]]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $name]} {
      continue
    }
    if {[regsub {_(R|L)$} $name {_SL} faster]} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      dict set hurried [$inst getName] 1
    }
  }
}
puts "report: 5_eco2 port_path_gates_faster [dict size $hurried]"

# Repair setup by threshold voltage alone
# The margin of 8 ps covers the port paths, where this session's reference
# register for the mean clock arrival differs from the sign-off timer's.
repair_timing -setup -setup_margin 8 -sequence vt_swap

# Check that only threshold voltages changed
set swap_list [list]
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    utl::error FLW 970 "eco: $name was added"
  }
  set now [[$inst getMaster] getName]
  set was [dict get $masters_before $name]
  if {$now ne $was} {
    regsub {_(R|L|SL)$} $now {} now_base
    regsub {_(R|L|SL)$} $was {} was_base
    if {$now_base ne $was_base} {
      utl::error FLW 971 "eco: $name changed from $was to $now"
    }
    lappend swap_list $name $now
  }
}
if {[llength [$top getInsts]] != [dict size $masters_before]} {
  utl::error FLW 972 "eco: cells were removed"
}
puts "report: 5_eco2 vt_swaps [expr {[llength $swap_list] / 2}]"
report_stage 5_eco2

# Save the swapped database from a fresh session
set swap_file $build_dir/reports/5_eco2_swaps.txt
set channel [open $swap_file w]
puts $channel $swap_list
close $channel
set apply_log [exec env ECO_SWAPS=$swap_file openroad -threads 4 -exit -no_init flow/correlator/5_eco2.tcl 2>@1]
foreach line [split $apply_log \n] {
  if {[string match eco:* $line]} {
    puts $line
  }
}
if {![file exists $build_dir/5_eco2.odb] || [file mtime $build_dir/5_eco2.odb] < [file mtime $swap_file]} {
  utl::error FLW 973 "eco: the swapped database was not saved"
}
