# Flat timing of the top with its tiles

set mode $::env(MODE)
set corner $::env(CORNER)
set tile_signoff $::env(TILE_SIGNOFF)
set top_signoff $::env(TOP_SIGNOFF)
set report_dir $::env(REPORT_DIR)
set failures 0

# Report progress and verdicts
proc say {text} {
  puts "flat: $::mode $::corner $text"
  flush stdout
}

proc fail {text} {
  puts "flat: FAIL $::mode $::corner $text"
  flush stdout
  incr ::failures
}

proc stop {text} {
  fail $text
  exit 1
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc judge {side slack} {
  set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
  puts "flat: $verdict $::mode $::corner $side [ps $slack]"
  flush stdout
  if {$slack < 0} {
    incr ::failures
  }
}

# Name the tile instance that holds a pin, or top
proc level {pin} {
  if {[$pin is_top_level_port]} {
    return top
  }
  set instance [$pin instance]
  set top [sta::top_instance]
  while {[$instance parent] ne $top} {
    set instance [$instance parent]
  }
  if {[$instance is_leaf]} {
    return top
  }
  return [get_full_name $instance]
}

# Check the inputs
file mkdir $report_dir
if {$corner ni {SS FF}} {
  stop "unknown corner $corner"
}
set tile_netlist $tile_signoff/layout/final.v
if {[info exists ::env(TILE_NETLIST)] && $::env(TILE_NETLIST) ne ""} {
  set tile_netlist $::env(TILE_NETLIST)
}
set top_netlist $top_signoff/layout/final.v
if {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""} {
  set top_netlist $::env(TOP_NETLIST)
}
set tile_spef $tile_signoff/parasitics/$corner.spef
set top_spef $top_signoff/parasitics/$corner.spef
set sdc [file normalize constraints/correlator.$mode.sdc]
foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
if {$failures} {
  exit 1
}
say "tile $tile_netlist, $tile_spef"
say "top $top_netlist, $top_spef"

# Read Liberty of every threshold flavour
# Sign-off times the tile with its own mended copies of the sequential libraries, in which a clock gate's falling arc
# has no condition. The stock condition disables the gate's rising arc, so the copies are read wherever they exist.
suppress_msg 1212 1010
set library_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $library_dir/fakeram7_256x256.lib
set mended 0
set stock_sequential {}
foreach library $libraries {
  set copy $tile_signoff/liberty[file normalize $library]
  if {[file isfile $copy]} {
    set library $copy
    incr mended
  } elseif {[string match *_SEQ_* $library]} {
    lappend stock_sequential $library
  }
  if {![file isfile $library]} {
    stop "missing $library"
  }
  read_liberty $library
}
say "read [llength $libraries] Liberty files, $mended of them sign-off's mended copies"

# Link the top with the tile's netlist
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design correlator} message] || ![sta::network_is_linked]} {
  stop "link: $message"
}
set tiles {}
set iterator [[sta::top_instance] child_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[[$instance cell] name] eq "correlator_tile"} {
    lappend tiles $instance
  }
}
$iterator finish
if {![llength $tiles]} {
  stop "link: no correlator_tile instance in the top"
}
foreach tile $tiles {
  if {[$tile is_leaf]} {
    stop "link: [get_full_name $tile] has no netlist"
  }
}
set unviewed 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unviewed
  }
}
if {$unviewed} {
  stop "link: $unviewed instances without a Liberty view"
}
set gates [llength [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]]
if {$gates && [llength $stock_sequential]} {
  stop "liberty: $gates clock gates but no mended copy of [file tail [lindex $stock_sequential 0]] in $tile_signoff/liberty"
}
say "linked correlator with [llength $tiles] tiles, [sta::network_leaf_instance_count] cells"

# Read the parasitics of each level
proc read_parasitics {} {
  foreach {file path} [concat [list $::top_spef {}] [join [lmap tile $::tiles { list $::tile_spef [get_full_name $tile] }]]] {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    sta::set_path_divider /
  }
}
set started [clock seconds]
read_parasitics
say "read [expr {[llength $tiles] + 1}] SPEF files in [expr {[clock seconds] - $started}] s"

# Count the top's own registers only in the mean clock arrival
# The top's sign-off takes the mean over its own registers, leaving out the tiles and SRAMs. Flat, the tiles' registers
# would move the reference pin of every port budget into a tile, so register queries are narrowed while the SDC runs.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::all_registers_flat {*}$args] {
    set instance [expr {[lsearch -glob $args -*_pins] >= 0 ? [$object instance] : $object}]
    if {[$instance parent] eq [sta::top_instance] && [[$instance cell] name] ne "fakeram7_256x256"} {
      lappend found $object
    }
  }
  return $found
}

# Source the mode's SDC as sign-off does
set role [dict get {SS slow FF fast} $corner]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set started [clock seconds]
if {[catch { source $sdc } message]} {
  stop "sdc: $message"
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
say "sourced [file tail $sdc] in [expr {[clock seconds] - $started}] s"
if {[info exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    say "port budgets of [join [split $key ,] " from "]"
  }
}

# Read the parasitics again
# The timer keeps each net's reduced model from the SDC's arrival queries, and a load set afterwards would not reach it.
read_parasitics

# Check the annotation
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set channel [open $report_dir/annotation.rpt]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "annotation: cannot parse report_parasitic_annotation"
}
# Leave out drivers with no load, such as the tree's dummy loads, whose outputs stay unconnected.
# A partly annotated driver is followed by its missing loads, indented one step further.
set loaded 0
set listed 0
foreach line [split $text \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set name [string map {\\ {}} [string trim $name]]
  incr listed
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "annotation: cannot find pin $name"
  }
  if {[$pin net] ne "NULL"} {
    incr loaded
    if {$loaded <= 5} {
      say "unannotated net at $name"
    }
  }
}
if {$listed != $unannotated + $partial} {
  stop "annotation: listed $listed drivers for [expr {$unannotated + $partial}] found"
}
if {$loaded} {
  fail "annotation $loaded nets"
} else {
  say "annotation complete, [expr {$unannotated - $loaded}] unloaded drivers left out"
}

# Check that every register is clocked
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    incr unclocked
  }
}
if {$unclocked} {
  fail "clocks $unclocked register clock pins reach no clock"
} else {
  say "every register clock pin is clocked"
}

# Report the worst paths
set started [clock seconds]
set tile_pins [get_pins -of_objects [get_cells [lmap tile $tiles { get_full_name $tile }]]]
foreach {side word} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 > $report_dir/$word.rpt
  report_checks -path_delay $side -through $tile_pins -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $report_dir/${word}_boundary.rpt
}
say "reported the worst paths in [expr {[clock seconds] - $started}] s"

# Sort each endpoint's worst path by level
# The path ends are read before any other search, which would free them.
# Every hold endpoint under HOLD_FLOOR_PS (0 unless set) is listed for repair.
set hold_floor [expr {[info exists ::env(HOLD_FLOOR_PS)] ? $::env(HOLD_FLOOR_PS) : 0.0}]
set hold_under {}
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total 0.0
  set violating 0
  foreach class {tile boundary top} {
    set count($class) 0
    set class_total($class) 0.0
  }
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint] {
    set slack [$end slack]
    set from [level [get_property $end startpoint]]
    set to [level [$end pin]]
    set class [expr {$from eq $to ? ($to eq "top" ? "top" : "tile") : "boundary"}]
    incr count($class)
    if {$slack < 0} {
      incr violating
      set total [expr {$total + $slack}]
      set class_total($class) [expr {$class_total($class) + $slack}]
    }
    if {![info exists class_worst($class)] || $slack < [$class_worst($class) slack]} {
      set class_worst($class) $end
    }
    if {$side eq "min" && [ps $slack] < $hold_floor} {
      lappend hold_under [list [get_full_name [$end pin]] [ps $slack] [get_full_name [get_property $end startpoint]] $class]
    }
  }
  if {![array size class_worst]} {
    fail "$word no path checked"
    continue
  }
  judge $word $worst
  say "$word TNS [ps $total] ps over $violating endpoints"
  set worst_ends {}
  foreach class {tile boundary top} {
    if {![info exists class_worst($class)]} {
      say "$word $class no path"
      continue
    }
    set end $class_worst($class)
    set start [get_full_name [get_property $end startpoint]]
    say "$word $class [ps [$end slack]] ps, TNS [ps $class_total($class)] ps over $count($class) endpoints, $start to [get_full_name [$end pin]]"
    lappend worst_ends $end
  }
  array unset class_worst
  sta::redirect_file_begin $report_dir/${word}_levels.rpt
  sta::report_path_ends $worst_ends
  sta::redirect_file_end
}

set channel [open $report_dir/hold_under.tsv w]
puts $channel [join {endpoint slack_ps startpoint class} \t]
foreach row $hold_under {
  puts $channel [join $row \t]
}
close $channel
say "hold [llength $hold_under] endpoints under $hold_floor ps, listed in $report_dir/hold_under.tsv"

# Compare clock insertion across the hierarchy
# Each register's insertion is the midpoint of its early and late arrival, the sign-off measure of latency.
set channel [open $report_dir/clock_insertion.rpt w]
puts $channel [format "%-10s %-12s %8s %9s %9s %9s" clock group registers min mean max]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  set group [level $pin]
  if {$group eq "top" && [[[$pin instance] cell] name] eq "fakeram7_256x256"} {
    set group sram
  }
  lappend insertion([get_name [lindex $clocks 0]],$group) [expr {($early + $late) / 2.0}]
}
foreach key [lsort [array names insertion]] {
  lassign [split $key ,] clock group
  set values [lsort -real $insertion($key)]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set summary($clock,$group) [list [lindex $values 0] $mean [lindex $values end]]
  puts $channel [format "%-10s %-12s %8d %9.1f %9.1f %9.1f" $clock $group [llength $values] [lindex $values 0] $mean \
    [lindex $values end]]
}
close $channel
foreach clock [lsort -unique [lmap key [array names summary] { lindex [split $key ,] 0 }]] {
  set groups [lmap key [lsort [array names summary $clock,*]] { lindex [split $key ,] 1 }]
  set lowest [tcl::mathfunc::min {*}[lmap group $groups { lindex $summary($clock,$group) 0 }]]
  set highest [tcl::mathfunc::max {*}[lmap group $groups { lindex $summary($clock,$group) 2 }]]
  set means [lmap group $groups { format "%s %.1f" $group [lindex $summary($clock,$group) 1] }]
  say "clock $clock mean insertion [join $means {, }] ps"
  say "clock $clock insertion [format %.1f $lowest] to [format %.1f $highest] ps, skew across the hierarchy [format %.1f [expr {$highest - $lowest}]] ps"
}

puts "flat: $mode $corner done, $failures failures"
exit [expr {$failures ? 1 : 0}]
