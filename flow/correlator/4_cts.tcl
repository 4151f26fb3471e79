# Top clock trees

source flow/common/setup.tcl
source flow/correlator/banks.tcl
set stage_start [clock milliseconds]
open_stage 4_place
set_dont_use $dont_use_cells

set top [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Read the tile's mean insertion from its slow view
# The view gives the earliest and latest register as the min and max
# clock_tree_path arcs of clk. Their middle lies within 1 ps of the mean
# over the tile's registers.
proc tile_mean_insertion_ps {} {
  set path $::tile_abstract_dir/correlator_tile_slow.lib
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 943 "clock: no ${kind}_clock_tree_path on the clk pin in $path"
    }
    set insertion($kind) $value
  }
  return [expr {($insertion(min) + $insertion(max)) / 2.0}]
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
  set insertion [tile_mean_insertion_ps]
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

# Give every constant input its own tie cell
# Synthesis leaves one TIELO for the readout's zero bits and the tiles'
# unused column inputs, and its net reached a 3 ns slew on the first routed
# top.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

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

# Move registers off the tree's inner nets
# The builder left a few registers on nets that also drive tree buffers,
# and one readout FIFO register saw 107 ps of clock slew at TT on the first
# routed top against the limit of 60. Each moves to the nearest leaf net.
set leaf_nets [list]
foreach net [$top getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    lappend leaf_nets [list $net [$driver getInst]]
  }
}
set moved_sinks 0
foreach net [$top getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers [list]
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $iterm
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        incr buffers
      }
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaf_nets {
      lassign $leaf leaf_net leaf_buffer
      lassign [$leaf_buffer getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf_net
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
    puts [format "cts: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
puts "cts: moved $moved_sinks registers off inner tree nets"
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

# Drive each macro's clock pin from a buffer chain
# A tile's clock pin must lead the register mean by the tile's own mean
# insertion delay, and an SRAM's by 50 ps, which carries the hold of its
# inputs. Each macro gets a chain fed from the nearest tree net that
# arrives at least 100 ps before its target, and 0.4 ps more for each um
# of the way to the pin. The chain's first buffer sits
# at that net's nearest pin, so that the long wire to the macro loads the
# chain and not the tree, and repeaters split that wire. The other buffers
# stand beside the macro's pin,
# and the chain is rebuilt with one stage more or less per 30 ps of error
# until the pin is within 10 ps of its target. The chains load the tree, so
# the register mean and every target are measured again in each round, on
# legal placements.
proc nearest_source {pin_x pin_y target} {
  set best ""
  set best_distance 1e12
  foreach tap $::taps {
    lassign $tap net arrival points
    foreach point $points {
      lassign $point x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
      if {$arrival <= $target - 100.0 - 0.4 * $distance && $distance < $best_distance} {
        set best_distance $distance
        set best [list $net $arrival $x $y]
      }
    }
  }
  return $best
}

proc remove_chain {macro_name} {
  foreach inst [dict get $::chains $macro_name instances] {
    odb::dbInst_destroy $inst
  }
  foreach net [dict get $::chains $macro_name nets] {
    odb::dbNet_destroy $net
  }
}

proc build_chain {macro_name source stages} {
  lassign $source source_net arrival source_x source_y
  set top [ord::get_db_block]
  set macro [$top findInst $macro_name]
  set tile [expr {[[$macro getMaster] getName] eq "correlator_tile"}]
  set iterm [$macro findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set base [string map {. _} $macro_name]
  set strong [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set weak [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

  # Repeat the long wire every 80 um along the line to the pin
  set distance [expr {(abs($pin_x - $source_x) + abs($pin_y - $source_y)) / double($::dbu)}]
  set repeaters [expr {int($distance / 80.0)}]
  set points [list [list $source_x $source_y $strong]]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {$index / double($repeaters + 1)}]
    lappend points [list [expr {round($source_x + $fraction * ($pin_x - $source_x))}] \
      [expr {round($source_y + $fraction * ($pin_y - $source_y))}] $strong]
  }
  for {set stage 1} {$stage < $stages} {incr stage} {
    set last [expr {$stage == $stages - 1}]
    if {$tile} {
      set x [expr {$pin_x + (($stage - 1) % 4 - 2) * 2 * $::dbu}]
      set y [expr {$pin_y + (1 + ($stage - 1) / 4) * $::dbu}]
    } else {
      set x [expr {$pin_x + ([$macro getOrient] eq "MY" ? 1 + 2 * (($stage - 1) / 4) : -3 - 2 * (($stage - 1) / 4)) * $::dbu}]
      set y [expr {$pin_y + (($stage - 1) % 4 - 2) * $::dbu}]
    }
    lappend points [list $x $y [expr {$last && $tile ? $strong : $weak}]]
  }

  set instances [list]
  set nets [list]
  set driver_net $source_net
  set index 0
  foreach point $points {
    lassign $point x y master
    set buffer [odb::dbInst_create $top $master ${base}_clock_chain_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $top ${base}_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    lappend instances $buffer
    lappend nets $net
    set driver_net $net
    incr index
  }
  $iterm connect $driver_net
  dict set ::chains $macro_name [dict create instances $instances nets $nets source $source stages $stages]
}

# Aim the tile chains 38 ps late on placement estimates
# Their long wires are estimated on M5 and routed higher. On the first top
# routed with chains, the tile pins came out 21 to 39 ps early at SS and 37
# to 54 ps early at FF on extracted wires, and the SRAM pins within 22 ps
# either way.
set tile_lead [expr {[tile_mean_insertion_ps] - 38.0}]
set sram_lead 50.0
set stage_delay 30.0
set chains [dict create]
set leads [dict create]
dict for {macro_name old_net} $macro_clocks {
  set macro [$top findInst $macro_name]
  set tile [expr {[[$macro getMaster] getName] eq "correlator_tile"}]
  set target [expr {[dict get $::clock_means clk slow] - ($tile ? $tile_lead : $sram_lead)}]
  dict set leads $macro_name [expr {$tile ? $tile_lead : $sram_lead}]
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set source [nearest_source $pin_x $pin_y $target]
  if {$source eq ""} {
    utl::error FLW 944 "cts: no tree net arrives early enough for $macro_name"
  }
  lassign $source net arrival
  set stages [expr {max(2, round(($target - $arrival) / $stage_delay) - 1)}]
  build_chain $macro_name $source $stages
  puts [format "cts: %s target %.1f ps, fed from %s at %.1f ps through %d buffers" \
    $macro_name $target [$net getName] $arrival $stages]
}

# Tune each chain by its measured error
proc register_mean_slow {} {
  set latency [::clock_arrival::latencies [::clock_arrival::macros]]
  set times [list]
  dict for {pin corners} [dict get $latency clk] {
    lappend times [expr {[dict get $corners slow] * 1e12}]
  }
  return [mean $times]
}

for {set round 1} {$round <= 5} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack -max
  set register_mean [register_mean_slow]
  set changed 0
  set worst 0.0
  dict for {macro_name lead} $leads {
    set arrival [pin_arrival $macro_name/clk clk]
    if {$arrival eq ""} {
      utl::error FLW 945 "cts: clk does not reach $macro_name/clk through its chain"
    }
    set error [expr {[dict get $arrival slow] - ($register_mean - $lead)}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= 10.0} {
      continue
    }
    set stages [dict get $chains $macro_name stages]
    set step [expr {round(-$error / $stage_delay)}]
    if {$step == 0} {
      set step [expr {$error > 0 ? -1 : 1}]
    }
    set new_stages [expr {max(2, $stages + $step)}]
    if {$new_stages == $stages} {
      continue
    }
    set source [dict get $chains $macro_name source]
    remove_chain $macro_name
    build_chain $macro_name $source $new_stages
    incr changed
    puts [format "cts: round %d %s %+.1f ps off, %d buffers instead of %d" \
      $round $macro_name $error $new_stages $stages]
  }
  puts [format "cts: round %d register mean %.1f ps, worst macro clock error %.1f ps, %d chains rebuilt" \
    $round $register_mean $worst $changed]
  if {$changed == 0} {
    break
  }
}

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
