# Broadcast register fanout and slack on a routed tile

source flow/common/setup.tcl
source eco/correlator_tile/broadcast.tcl
set ::clock_tree_built 1
read_db $::env(DATABASE)
set_parasitics
set_layers
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {[llength $corners] != 1} {
  utl::error FLW 970 "measure: set CORNERS to one corner, not $corners"
}
set corner [lindex $corners 0]
set path_delay [dict get {slow max typical max fast min} $corner]
read_spef $::env(SPEF)

proc pin_slack {pin_name path_delay} {
  set worst 1e9
  foreach end [find_timing_paths -through [get_pins $pin_name] -path_delay $path_delay] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# Take the registers of the plan, in its order
trace_scan_links $block
set registers [list]
set channel [open $::env(PLAN)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "register\t*" $line]} {
    continue
  }
  lappend registers [lindex [split $line \t] 0]
}
close $channel
if {[llength $registers] == 0} {
  utl::error FLW 971 "measure: no registers in $::env(PLAN)"
}

# Measure each register with its copies
set out [open $::env(OUT) w]
puts $out "# Written by eco/correlator_tile/measure.tcl from $::env(DATABASE) at $corner"
puts $out "register\tflops\tsinks\tlargest\tbuffers\tslack_ps\twidth_um\theight_um"
foreach name $registers {
  set original [$block findInst $name]
  if {$original eq "NULL"} {
    utl::error FLW 972 "measure: no register $name"
  }
  set flops [concat [list $original] [register_copies $block $name]]
  set sinks [list]
  set largest 0
  set buffers 0
  set slack 1e9
  foreach flop $flops {
    set tree [register_tree $flop]
    lappend sinks {*}[dict get $tree sinks]
    set largest [expr {max($largest, [llength [dict get $tree sinks]])}]
    incr buffers [llength [dict get $tree buffers]]
    foreach pin {QN D} {
      set slack [expr {min($slack, [pin_slack [$flop getName]/$pin $path_delay])}]
    }
  }
  lassign [sink_box $sinks $dbu] x0 y0 x1 y1
  puts $out [format "%s\t%d\t%d\t%d\t%d\t%.1f\t%.1f\t%.1f" $name [llength $flops] [llength $sinks] $largest \
    $buffers $slack [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Chains and the count inputs
set largest_count 0.0
foreach port [get_ports count*] {
  utl::teeStringBegin
  report_net [get_full_name $port]
  set text [utl::teeStringEnd]
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
    utl::error FLW 973 "measure: no capacitance for [get_full_name $port]"
  }
  set largest_count [expr {max($largest_count, $high)}]
}
puts $out "# chains [chain_lengths]"
puts $out [format "# count_capacitance_ff %.3f" $largest_count]
puts $out [format "# worst_%s_slack_ps %.1f" $path_delay [sta::worst_slack -$path_delay]]
close $out
puts "measure: wrote $::env(OUT), [llength $registers] registers, chains [chain_lengths]"
