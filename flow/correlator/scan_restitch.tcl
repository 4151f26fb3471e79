# Top scan chain stitch by clock leaf

# The chains of 4_place are stitched before the tree exists, in slices 10 um
# wide, so a chain crosses the leaves of the tree many times, and each link
# from an early leaf to a later one needs hold buffers at FF in both modes
# (1,139 of the 2,240 hold buffers of the clean build of aba28fc end at other
# registers, nearly all at SI pins). Once the tree is built, chains 0 to 6
# are stitched again: the clk flops are cut into the same seven bands of
# equal count from north to south, and each band is taken from west to east
# leaf by leaf. The next leaf is one of the unvisited leaves whose centre lies
# within leaf_window of the westernmost one, so that the chain still crosses
# the die towards its scan_out pin; of those it is the latest leaf that
# arrives at most leaf_tolerance after the leaf just left, so that links run
# from later leaves to earlier ones, and where every such leaf arrives later,
# the latest of the window, which starts a new descent. Among leaves within
# leaf_tolerance of the one chosen the nearest is taken. Within a leaf the
# flops follow the nearest neighbour. Chain 7 (ring_clk) keeps its stitch.

set restitch_block [ord::get_db_block]
set restitch_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set restitch_chains 7
# 3 ps is a fifth of the fastest clock-to-output of SDFHx1 at FF.
set leaf_tolerance 3e-12
# About seven leaves of the tree across a band's height
set leaf_window [expr {60.0 * $restitch_dbu}]

# Find the chain ends of the first stitch
# The head is the net behind the scan_in port's buffer, and the tail the
# input of the buffer that drives the scan_out port's buffer (the RTL's
# scan_out buffer). The placement's repair may have put wire buffers between
# these and the first stitch's end flops; they lose their load below.
proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc restitch_head {chain} {
  set net [[$::restitch_block findBTerm "scan_in\[$chain\]"] getNet]
  set buffers [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {$net eq "NULL" || [llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
    utl::error FLW 930 "restitch: scan_in\[$chain\] does not feed one buffer alone"
  }
  return [[[lindex $buffers 0] findITerm Y] getNet]
}

proc restitch_tail {chain} {
  set net [[$::restitch_block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer [restitch_driver $net]
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    utl::error FLW 931 "restitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set tail [$port_buffer findITerm A]
  set inner [restitch_driver [$tail getNet]]
  if {$inner ne "" && [string match BUF* [[$inner getMaster] getName]]} {
    set tail [$inner findITerm A]
  }
  return $tail
}

set heads [list]
set tails [list]
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
  lappend heads [restitch_head $chain]
  lappend tails [restitch_tail $chain]
}

# Read each clk flop's leaf and its arrival at FF
# A leaf is the net on the flop's clock pin. Flops on ring_clk are left out.
estimate_parasitics -placement
set restitch_latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set restitch_flops [list]
foreach inst [$restitch_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {![dict exists $restitch_latency $pin]} {
    continue
  }
  set box [$inst getBBox]
  lappend restitch_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[[$inst findITerm CLK] getNet] getName] [dict get $restitch_latency $pin fast]]
}
set flop_total [llength $restitch_flops]
if {$flop_total < $restitch_chains} {
  utl::error FLW 932 "restitch: only $flop_total clk flops have a clock arrival"
}
puts "restitch: $flop_total clk flops in $restitch_chains chains"

# The centre of a list of points
proc restitch_centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 1]}]
    set y [expr {$y + [lindex $flop 2]}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Distance from a point to the nearest flop of a list
proc restitch_reach {flops x y} {
  set best ""
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Order one band by leaf, as the header describes
# Returns the ordered flops and the number of leaves.
proc restitch_band {band start_x start_y} {
  set leaves [dict create]
  foreach flop $band {
    dict lappend leaves [lindex $flop 3] $flop
  }
  set arrival [dict create]
  set centre_x [dict create]
  dict for {leaf flops} $leaves {
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [lindex $flop 4]}]
    }
    dict set arrival $leaf [expr {$sum / [llength $flops]}]
    dict set centre_x $leaf [lindex [restitch_centre $flops] 0]
  }
  set leaf_count [dict size $leaves]
  set ::restitch_leaf_mean [dict merge $::restitch_leaf_mean $arrival]

  set ordered [list]
  set x $start_x
  set y $start_y
  set current ""
  while {[dict size $leaves] > 0} {
    set west [tcl::mathfunc::min {*}[dict values $centre_x]]
    set window [list]
    dict for {leaf cx} $centre_x {
      if {$cx <= $west + $::leaf_window} {
        lappend window $leaf
      }
    }
    # The latest leaf of the window that keeps the descent, or the latest
    set pool [list]
    if {$current ne ""} {
      foreach leaf $window {
        if {[dict get $arrival $leaf] <= $current + $::leaf_tolerance} {
          lappend pool $leaf
        }
      }
    }
    if {[llength $pool] == 0} {
      set pool $window
    }
    set latest ""
    foreach leaf $pool {
      set time [dict get $arrival $leaf]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    set best_leaf ""
    set best_distance ""
    foreach leaf $pool {
      if {[dict get $arrival $leaf] < $latest - $::leaf_tolerance} {
        continue
      }
      set distance [restitch_reach [dict get $leaves $leaf] $x $y]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_leaf $leaf
        set best_distance $distance
      }
    }

    set left [dict get $leaves $best_leaf]
    set current [dict get $arrival $best_leaf]
    dict unset leaves $best_leaf
    dict unset centre_x $best_leaf
    while {[llength $left] > 0} {
      set best 0
      set best_distance ""
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      lappend ordered $flop
      set x [lindex $flop 1]
      set y [lindex $flop 2]
      set left [lreplace $left $best $best]
    }
  }
  return [list $ordered $leaf_count]
}

# End no chain on a synchronizer's first stage, as the first stitch does
proc restitch_end_clear {chain} {
  if {![string match *stage_first* [[lindex $chain end 0] getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *stage_first* [[lindex $chain $index 0] getName]]} {
      set flop [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  utl::error FLW 933 "restitch: a chain holds only synchronizer first stages"
}

# Find the net on a pin, creating one if it is open
proc restitch_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::restitch_block $name]
    $iterm connect $net
  }
  return $net
}

# Free every SI pin of the clk flops
foreach flop $restitch_flops {
  [[lindex $flop 0] findITerm SI] disconnect
}

# Stitch each band from its head to its tail
# A link longer than 30 um is noted, to be buffered below.
set long_link [expr {30.0 * $restitch_dbu}]
set long_links [list]
set restitch_leaf_mean [dict create]
set by_y [lsort -integer -decreasing -index 2 $restitch_flops]
set lengths [list]
set die_west [[$restitch_block getDieArea] xMin]
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
  set first [expr {$chain * $flop_total / $restitch_chains}]
  set last [expr {($chain + 1) * $flop_total / $restitch_chains - 1}]
  set band [lrange $by_y $first $last]
  set start_y [lindex [restitch_centre $band] 1]
  lassign [restitch_band $band $die_west $start_y] ordered leaf_count
  set ordered [restitch_end_clear $ordered]

  set previous [lindex $heads $chain]
  set wire 0
  set last_x ""
  set leaf_links 0
  set late_links 0
  set last_leaf ""
  set last_inst ""
  foreach flop $ordered {
    lassign $flop inst x y leaf arrival
    [$inst findITerm SI] connect $previous
    set previous [restitch_net [$inst findITerm QN] scan_chain_${chain}_[$inst getId]]
    if {$last_x ne ""} {
      set link [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set wire [expr {$wire + $link}]
      if {$link > $long_link} {
        lappend long_links [list [$inst getName] $last_inst]
      }
      if {$leaf ne $last_leaf} {
        incr leaf_links
        if {[dict get $restitch_leaf_mean $leaf] > [dict get $restitch_leaf_mean $last_leaf] + $leaf_tolerance} {
          incr late_links
        }
      }
    }
    set last_x $x
    set last_y $y
    set last_leaf $leaf
    set last_inst $inst
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous

  lappend lengths [llength $ordered]
  puts [format "restitch: chain %d, %d flops on %d leaves, %d links between leaves, %d of them over %.0f ps to a later leaf, %.0f um between flops, ends on %s" \
    $chain [llength $ordered] $leaf_count $leaf_links $late_links [expr {$leaf_tolerance * 1e12}] \
    [expr {$wire / double($restitch_dbu)}] [[lindex $ordered end 0] getName]]
}

# Remove buffers that drive nothing
# The placement's repair buffered long links of the first stitch, whose
# buffers now have no load. The stock tree's dummy loads (clkload*) have none
# by design and stay. remove_buffers keeps the resizer's records in step.
set removed 0
while {1} {
  set idle [list]
  foreach inst [$restitch_block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *clkload* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle [$inst getName]
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  estimate_parasitics -placement
  remove_buffers {*}$idle
  incr removed [llength $idle]
}
puts "restitch: removed $removed buffers left without a load"

# Buffer the long links at their driver
# A long link on the QN net of an SDFHx1 slows the flop's functional loads,
# so a buffer beside the driver takes the link's wire off that net.
estimate_parasitics -placement
set buffered 0
foreach item $long_links {
  lassign $item load_name driver
  set box [$driver getBBox]
  set name scan_link_$buffered
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $load_name/SI] \
    -location [list [expr {[$box xMin] / double($restitch_dbu)}] [expr {[$box yMin] / double($restitch_dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  incr buffered
}
puts "restitch: buffered $buffered links longer than 30 um"

# Check balance, that every clk flop is on a chain, and the chain ends
set open 0
foreach flop $restitch_flops {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$open > 0 || $spread > 1} {
  utl::error FLW 934 "restitch: $open open SI pins, chain lengths $lengths"
}
puts "restitch: chain lengths $lengths"
