# Slack of a level under the project's SDC or the hand-off's

set role $::env(ROLE)
set block $::env(BLOCK)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
set figures_file $::env(FIGURES)
set mended_dir [expr {[info exists ::env(MENDED_DIR)] ? $::env(MENDED_DIR) : ""}]
set tile_liberty [expr {[info exists ::env(TILE_LIBERTY)] ? $::env(TILE_LIBERTY) : ""}]
set tolerance 0.1
set failures 0

proc say {text} {
  puts "handoff-sdc-check: $::block $::mode $::corner $::role $text"
  flush stdout
}

proc fail {text} {
  puts "handoff-sdc-check: FAIL $::block $::mode $::corner $text"
  flush stdout
  incr ::failures
}

proc stop {text} {
  fail $text
  exit 1
}

# Read Liberty of the corner
set process [dict get {slow SS typical TT fast FF} $corner]
source scripts/handoff_libraries.tcl
set extra [expr {$block eq "correlator" ? [list $tile_liberty] : {}}]
if {[catch { read_handoff_libraries $process $mended_dir $extra } counts]} {
  stop $counts
}

# Read the design and its constraints
# The project's SDC is read on the final database, as sign-off reads it, so
# that its mean clock arrival leaves the macros out. The hand-off's SDC is
# read with the netlist alone.
if {$role eq "project"} {
  set database $::env(DATABASE)
  set sdc constraints/$block.$mode.sdc
  foreach file [list $database $sdc $spef] {
    if {![file isfile $file]} {
      stop "missing $file"
    }
  }
  read_db $database
  set ::clock_tree_built 1
  if {[catch { source $sdc } message]} {
    stop "sdc: $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  set netlist $::env(NETLIST)
  set sdc $::env(SDC)
  foreach file [list $netlist $sdc $spef] {
    if {![file isfile $file]} {
      stop "missing $file"
    }
  }
  read_verilog $netlist
  if {[catch { link_design $block } message] || ![sta::network_is_linked]} {
    stop "link: $message"
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regexp -line {^.*(\msource\M|/opt/|environment\.sdc|-reference_pin).*$} $text line]} {
    fail "[file tail $sdc] names the build machine: $line"
  }
  if {[catch { read_sdc $sdc } message]} {
    stop "sdc: $message"
  }
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
say "read [lindex $counts 0] Liberty files, [file tail $sdc] and [file tail $spef]"

# Worst slack of the level and of every port, in ps
# The timer's worst slack is in seconds and a port's slack property already in
# ps. A path that nothing constrains has a slack of about 1e30 or none.
proc ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return none
  }
  format %.4f [sta::time_sta_ui $seconds]
}

proc port_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  format %.4f $value
}

set figures [dict create]
dict set figures worst setup [ps [sta::worst_slack_cmd max]]
dict set figures worst hold [ps [sta::worst_slack_cmd min]]
set ports 0
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} continue
  set name [get_full_name $port]
  dict set figures $name setup [port_ps [get_property $port slack_max]]
  dict set figures $name hold [port_ps [get_property $port slack_min]]
  incr ports
}
set timed [llength [lsearch -all -not [lmap {name sides} $figures { dict get $sides setup }] none]]
say "worst setup [dict get $figures worst setup] ps, hold [dict get $figures worst hold] ps, $ports ports, $timed with a setup slack"
if {$timed < 2} {
  stop "no port has a setup slack"
}

# Keep the project's figures, or compare the hand-off's with them
if {$role eq "project"} {
  set channel [open $figures_file w]
  dict for {name sides} $figures {
    puts $channel [list $name [dict get $sides setup] [dict get $sides hold]]
  }
  close $channel
  say "wrote $figures_file"
  exit 0
}

if {![file isfile $figures_file]} {
  stop "missing $figures_file"
}
set channel [open $figures_file]
set expected [dict create]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign $line name setup hold
  dict set expected $name setup $setup
  dict set expected $name hold $hold
}
close $channel
if {[dict size $expected] != [dict size $figures]} {
  fail "[dict size $figures] figures against [dict size $expected] of the project's SDC"
}
set largest 0.0
dict for {name sides} $expected {
  foreach side {setup hold} {
    set want [dict get $sides $side]
    if {![dict exists $figures $name $side]} {
      fail "$name $side missing"
      continue
    }
    set have [dict get $figures $name $side]
    if {$want eq "none" || $have eq "none"} {
      if {$want ne $have} {
        fail "$name $side $have ps, project's SDC $want ps"
      }
      continue
    }
    set difference [expr {abs($have - $want)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      fail "$name $side $have ps, project's SDC $want ps"
    }
  }
}
foreach side {setup hold} {
  set verdict [expr {$failures ? "FAIL" : "pass"}]
  puts "handoff-sdc-check: $verdict $block $mode $corner $side [dict get $figures worst $side] ps,\
    project's SDC [dict get $expected worst $side] ps"
}
say "largest difference [format %.4f $largest] ps over [dict size $expected] figures"
exit [expr {$failures ? 1 : 0}]
