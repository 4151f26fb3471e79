# Top clock trees

source flow/common/setup.tcl
source flow/correlator/banks.tcl
set stage_start [clock milliseconds]
open_stage 4_place
set_dont_use $dont_use_cells

set top [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Read the tile's insertion delay from its slow view
# The abstract gives it as the max_clock_tree_path arc of the clk pin, in ps.
proc tile_insertion_ps {} {
  set path $::tile_abstract_dir/correlator_tile_slow.lib
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
      $text -> insertion]} {
    utl::error FLW 940 "clock: no max_clock_tree_path on the clk pin in $path"
  }
  return $insertion
}

# Find the arrival of a rising clock at a pin, in ps by corner
proc pin_arrival {pin_name clock} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $times $clock] {expr {$seconds * 1e12}}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report insertion, skew and slew of both trees
proc report_top_clocks {stage} {
  set block [ord::get_db_block]
  set report [open $::build_dir/reports/${stage}_clock.rpt w]
  set latency [::clock_arrival::latencies [::clock_arrival::macros]]

  # Find the registers on port paths
  set ports [list]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni {clk ring_clk scan_en rst_n ring_rst_n}} {
      lappend ports $port
    }
  }
  set port_registers [dict create]
  foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] \
      [get_fanin -to $ports -startpoints_only -flat]] {
    if {[[[$pin instance] cell] name] ni [::clock_arrival::macros]} {
      regsub {/[^/]+$} [get_full_name $pin] {} inst_name
      dict set port_registers $inst_name/CLK 1
    }
  }

  foreach clock {clk ring_clk} {
    if {![dict exists $latency $clock]} {
      utl::error FLW 941 "clock: $clock reaches no register"
    }
    foreach corner $::corners {
      set all [list]
      set at_ports [list]
      dict for {pin corners} [dict get $latency $clock] {
        set time [expr {[dict get $corners $corner] * 1e12}]
        lappend all $time
        if {[dict exists $port_registers [get_full_name $pin]]} {
          lappend at_ports $time
        }
      }
      set line [format "clock: %s %s %s insertion mean %.1f ps (%.1f to %.1f) over %d registers" \
        $stage $clock $corner [mean $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
      puts $line
      puts $report $line
      dict set ::clock_means $clock $corner [mean $all]
      if {[llength $at_ports] > 0} {
        set low [tcl::mathfunc::min {*}$at_ports]
        set high [tcl::mathfunc::max {*}$at_ports]
        set line [format "clock: %s %s %s port registers %d, %.1f to %.1f ps, skew %.1f ps, farthest %.1f ps from the mean" \
          $stage $clock $corner [llength $at_ports] $low $high [expr {$high - $low}] \
          [expr {max($high - [mean $all], [mean $all] - $low)}]]
        puts $line
        puts $report $line
      }
    }
  }

  # Compare the tiles and banks with the registers
  set insertion [tile_insertion_ps]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[[$inst findITerm clk] getNet] eq "NULL"} {
      continue
    }
    set tile [expr {[$master getName] eq "correlator_tile"}]
    set arrival [pin_arrival [$inst getName]/clk clk]
    if {$arrival eq ""} {
      utl::error FLW 942 "clock: clk does not reach [$inst getName]/clk"
    }
    set slow [dict get $arrival slow]
    set offset [expr {$slow + ($tile ? $insertion : 0) - [dict get $::clock_means clk slow]}]
    set line [format "clock: %s %-24s clk pin %.1f ps slow, %.1f ps fast, %s%+.1f ps from the register mean at slow" \
      $stage [$inst getName] $slow [dict get $arrival fast] \
      [expr {$tile ? [format "with %.1f ps inside, " $insertion] : ""}] $offset]
    puts $line
    puts $report $line
  }

  # Find the worst clock slew at the registers and in the trees
  # With both corners loaded, slew_max is the slow corner's.
  set worst [dict create registers 0.0 tree 0.0]
  set worst_pin [dict create registers "" tree ""]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|SDF|DFF)} $master] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set kind [expr {[regexp {^(SDF|DFF)} $master] ? "registers" : "tree"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > [dict get $worst $kind]} {
        dict set worst $kind $slew
        dict set worst_pin $kind [get_full_name $pin]
      }
    }
  }
  set line [format "clock: %s slow clock slew %.1f ps at registers (%s), %.1f ps in the tree and at macros (%s)" \
    $stage [dict get $worst registers] [dict get $worst_pin registers] [dict get $worst tree] [dict get $worst_pin tree]]
  puts $line
  puts $report $line
  close $report
}

# Report hold at every SRAM input at FF
# Each bank's worst input and the count of inputs under 7 ps, the margin
# that the plan left there.
proc report_sram_hold {stage} {
  set report [open $::build_dir/reports/${stage}_sram_hold.rpt w]
  set worst_all 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "correlator_tile"} {
      continue
    }
    set pins [list]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && [$mterm getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend pins [$inst getName]/[$mterm getName]
      }
    }
    set worst 1e9
    set worst_pin ""
    set under 0
    foreach path [find_timing_paths -path_delay min -to [get_pins $pins] -scenes fast \
        -group_path_count [llength $pins] -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack < 7.0} {
        incr under
      }
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [get_property $path endpoint]]
      }
    }
    set worst_all [expr {min($worst_all, $worst)}]
    set line [format "sram hold: %s %-24s %d inputs, worst %.1f ps at FF (%s), %d under 7 ps" \
      $stage [$inst getName] [llength $pins] $worst $worst_pin $under]
    puts $line
    puts $report $line
  }
  set line [format "sram hold: %s worst %.1f ps at FF over all banks" $stage $worst_all]
  puts $line
  puts $report $line
  close $report
}

# Take the macro clock pins off the tree
# The builder puts the tiles and SRAMs on a macro tree of their own and
# balances it against the registers with chains of delay buffers, which
# here added 3.4 ns to every register. The macros are hung on the register
# tree once it is built.
set macro_clocks [dict create]
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 960 "cts: [$inst getName] has no clk net"
  }
  dict set macro_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: took [dict size $macro_clocks] macro clock pins off clk"

# Build the trees on clk and ring_clk
# Clock wires are estimated on M5, where the trunks run, since the
# platform's default resistance is nearly three times M5's.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
report_cts -out_file $build_dir/reports/4_cts_builder.rpt
puts [format "cts: trees built at %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

# Read the budgets again on the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_top_clocks 4_cts_built

# Find the clk tree's buffer outputs and their arrivals
proc tree_nets {net} {
  set found [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list $inst [$output getNet]]
          lappend found {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $found
}
set taps [list]
foreach item [tree_nets [[$top findBTerm clk] getNet]] {
  lassign $item inst net
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  set arrival [pin_arrival $output clk]
  if {$arrival ne ""} {
    set points [list [$inst getLocation]]
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend points [[$load getInst] getLocation]
      }
    }
    lappend taps [list $net [dict get $arrival slow] $points]
  }
}
puts "cts: [llength $taps] clk tree nets to tap"

# Hang the macros on the register tree
# A tile's clock pin must lead the register mean by the tile's own insertion
# delay, and an SRAM's by about 50 ps, which carries the hold of its inputs.
# Each macro gets its own buffer beside its clock pin (BUFx12 for a tile,
# whose pin drives its own tree, BUFx4 for an SRAM), on the tree net whose
# arrival is nearest that lead plus the buffer's own 15 ps. Nets that pass
# within 60 um of the pin, at their driver or a load, count first, because a
# long tap wire adds its own delay.
proc nearest_tap {pin_x pin_y target} {
  set best ""
  set best_cost 1e12
  foreach tap $::taps {
    lassign $tap net arrival points
    set distance 1e12
    foreach point $points {
      lassign $point x y
      set distance [expr {min($distance, (abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu))}]
    }
    set cost [expr {abs($arrival - $target) + ($distance > 60.0 ? 1000.0 + $distance : 0.0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

set tile_lead [tile_insertion_ps]
set hung [dict create]
set sram_lead 50.0
set tap_buffer 15.0
set sram_tap [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tile_tap [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {macro_name old_net} $macro_clocks {
  set macro [$top findInst $macro_name]
  set tile [expr {[[$macro getMaster] getName] eq "correlator_tile"}]
  set target [expr {[dict get $::clock_means clk slow] - ($tile ? $tile_lead : $sram_lead) - $tap_buffer}]
  set iterm [$macro findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best [nearest_tap $pin_x $pin_y $target]
  lassign $best net arrival

  # Put the buffer outside the macro, next to its pin
  if {$tile} {
    set buffer_x $pin_x
    set buffer_y [expr {$pin_y + $dbu}]
  } else {
    set buffer_x [expr {$pin_x + ([$macro getOrient] eq "MY" ? 1 : -2) * $dbu}]
    set buffer_y [expr {$pin_y - $dbu}]
  }
  set base [string map {. _} $macro_name]
  set buffer [odb::dbInst_create $top [expr {$tile ? $tile_tap : $sram_tap}] ${base}_clock_tap]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $top ${base}_clock]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  $iterm connect $tap_net
  dict set hung $macro_name [list $buffer $arrival $pin_x $pin_y [expr {$target + $tap_buffer}]]
  puts [format "cts: %s clk on %s, %.1f ps at the tap for a target of %.1f ps" \
    $macro_name [$net getName] $arrival $target]
}

# Move each tap by the error that it shows
# The tap buffer and its wire take more than the 15 ps allowed for them, so
# every macro whose clock pin misses its lead by more than 10 ps is moved
# once to the net that makes up the difference.
estimate_parasitics -placement
sta::worst_slack -max
set moved 0
dict for {macro_name entry} $hung {
  lassign $entry buffer tap_arrival pin_x pin_y wanted
  set error [expr {[dict get [pin_arrival $macro_name/clk clk] slow] - $wanted}]
  if {abs($error) <= 10.0} {
    continue
  }
  lassign [nearest_tap $pin_x $pin_y [expr {$tap_arrival - $error}]] net arrival
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  incr moved
  puts [format "cts: %s clk %+.1f ps off its lead, moved to %s at %.1f ps" $macro_name $error [$net getName] $arrival]
}
puts "cts: moved $moved macro taps"

# Legalize the tree buffers
global_connect
detailed_placement
estimate_parasitics -placement
report_top_clocks 4_cts_tapped

# Repair slew, capacitance and fanout
repair_design

# Repair setup, then hold
# The hold margin of 5 ps covers the step from placed wires to extracted
# ones at the SRAM inputs, whose hold the early tap mostly carries.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees and timing
report_top_clocks 4_cts
report_sram_hold 4_cts
report_stage 4_cts

save_stage 4_cts
puts [format "cts: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
