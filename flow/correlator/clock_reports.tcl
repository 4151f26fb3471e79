# Top clock reports

# Read the tile's mean insertion from its view of a corner
# The view gives the earliest and latest register as the min and max
# clock_tree_path arcs of clk. Their middle lies within 1 ps of the mean
# over the tile's registers.
proc tile_mean_insertion_ps {{corner slow}} {
  set path $::tile_abstract_dir/correlator_tile_$corner.lib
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
