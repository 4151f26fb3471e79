# Tile clock tree report

# Walk the tree from a net down to the register clock pins
# Buffers, inverters and clock gates are followed; every other input pin is a
# sink. Each sink is filed under the clock gate above it, or under "free".
proc walk_clock_tree {net gate} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend ::clock_tree_pins [$inst getName]/[[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|ICG)} $master] && [$iterm getMTerm] ne "NULL"} {
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set below [expr {[string match ICG* $master] ? [$inst getName] : $gate}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk_clock_tree [$output getNet] $below
        }
      }
    } else {
      dict lappend ::clock_tree_sinks $gate [$inst getName]
    }
  }
}

proc report_clock_tree {stage} {
  set block [ord::get_db_block]
  set ::clock_tree_pins [list]
  set ::clock_tree_sinks [dict create]
  walk_clock_tree [[$block findBTerm clk] getNet] free

  # Read each register's latency at each corner
  set latency [dict get [::clock_arrival::latencies] clk]
  set corner_names [list]
  dict for {pin corners} $latency {
    set corner_names [dict keys $corners]
    break
  }

  # Find the registers on port paths
  set ports [list]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni {clk scan_en}} {
      lappend ports $port
    }
  }
  set port_registers [dict create]
  foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] \
      [get_fanin -to $ports -startpoints_only -flat]] {
    regsub {/[^/]+$} [get_full_name $pin] {} inst_name
    dict set port_registers $inst_name/CLK 1
  }

  set report [open $::build_dir/reports/${stage}_clock.rpt w]
  foreach corner $corner_names {
    set all [list]
    set at_ports [list]
    dict for {pin corners} $latency {
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend all $time
      if {[dict exists $port_registers [get_full_name $pin]]} {
        lappend at_ports $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set port_mean [expr {[tcl::mathop::+ {*}$at_ports] / [llength $at_ports]}]
    set port_min [tcl::mathfunc::min {*}$at_ports]
    set port_max [tcl::mathfunc::max {*}$at_ports]
    set line [format "clock: %s %s insertion mean %.1f ps (%.1f to %.1f) over %d registers" $stage $corner \
      $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
    puts $line
    puts $report $line
    set line [format "clock: %s %s port registers %d, %.1f to %.1f ps, skew %.1f ps, farthest %.1f ps from the mean" \
      $stage $corner [llength $at_ports] $port_min $port_max [expr {$port_max - $port_min}] \
      [expr {max($port_max - $mean, $mean - $port_min)}]]
    puts $line
    puts $report $line
    dict set ::clock_mean $corner $mean

    # Compare each gate's branch with the mean
    set offsets [list]
    dict for {gate sinks} $::clock_tree_sinks {
      if {$gate eq "free"} {
        continue
      }
      set times [list]
      foreach sink $sinks {
        set pin [get_pins -quiet $sink/CLK]
        if {[llength $pin] && [dict exists $latency [lindex $pin 0]]} {
          lappend times [expr {[dict get $latency [lindex $pin 0] $corner] * 1e12}]
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set branch_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend offsets [list [expr {$branch_mean - $mean}] $gate [llength $times]]
    }
    set offsets [lsort -real -index 0 $offsets]
    if {[llength $offsets] > 0} {
      set line [format "clock: %s %s %d gate branches, %.1f to %.1f ps from the mean (%s, %s)" $stage $corner \
        [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] [lindex $offsets 0 1] [lindex $offsets end 1]]
      puts $line
      puts $report $line
      foreach item $offsets {
        puts $report [format "  %s %s %4d registers %+.1f ps" $corner [lindex $item 1] [lindex $item 2] [lindex $item 0]]
      }
    }
  }

  # Find the worst clock slew in the tree and at the registers
  # With both corners loaded, slew_max is the slow corner's.
  set worst [dict create tree 0 registers 0]
  set worst_pin [dict create tree "" registers ""]
  foreach name $::clock_tree_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    set kind [expr {[dict exists $latency $pin] ? "registers" : "tree"}]
    if {$slew > [dict get $worst $kind]} {
      dict set worst $kind $slew
      dict set worst_pin $kind $name
    }
  }
  set buffers 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match *clkload* [$inst getName]]} {
      incr buffers
    }
  }
  set line [format "clock: %s slow clock slew %.1f ps at registers (%s), %.1f ps in the tree (%s), %d clock buffers" \
    $stage [dict get $worst registers] [dict get $worst_pin registers] [dict get $worst tree] \
    [dict get $worst_pin tree] $buffers]
  puts $line
  puts $report $line
  close $report
}

# Count the buffers on scan links
# A buffer is on a link when an SI pin lies behind it, through buffers only.
# Hold repair names its buffers hold*.
proc report_scan_buffers {stage} {
  set block [ord::get_db_block]
  set found [dict create]
  set links 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    set on_link 0
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      dict set found [$buffer getName] 1
      set on_link 1
      set net [[$buffer findITerm A] getNet]
    }
    incr links $on_link
  }
  set hold_buffers [llength [lsearch -all [dict keys $found] hold*]]
  set line "scan: $stage [dict size $found] buffers ahead of SI pins on $links scan links, $hold_buffers of them hold buffers"
  puts $line
  set report [open $::build_dir/reports/${stage}_scan.rpt w]
  puts $report $line
  close $report
}
