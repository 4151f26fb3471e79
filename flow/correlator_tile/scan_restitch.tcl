# Scan chain stitch by clock leaf

# Chains stitched by location before the tree exists often link a flop on an
# early leaf to one on a late leaf, and each such link needs hold buffers in
# shift. Once the tree is built the chains are stitched again: the flops are
# cut into the same four vertical strips of equal count, and within a strip
# the leaves are taken from the latest arrival at FF to the earliest, so that
# a link stays under one leaf or runs from a later leaf to an earlier one.
# Within a leaf the flops follow the nearest neighbour.

set restitch_block [ord::get_db_block]
set restitch_chains 4

# Find the chain ends of the first stitch
# The head is the net that feeds the first SI of a chain behind the port's
# buffers, and the tail is the buffer input that takes the last flop's QN.
proc chain_head {chain} {
  set net [[$::restitch_block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  utl::error FLW 908 "restitch: no SI found behind scan_in\[$chain\]"
}

proc chain_tail {chain} {
  set net [[$::restitch_block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      return $tail
    }
    if {![string match BUF* $master]} {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  utl::error FLW 909 "restitch: no buffer between the last flop and scan_out\[$chain\]"
}

set heads [list]
set tails [list]
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
  lappend heads [chain_head $chain]
  lappend tails [chain_tail $chain]
}

# Read each flop's leaf and its arrival at FF
estimate_parasitics -placement
set leaf_latency [dict get [::clock_arrival::latencies] clk]
set flops [list]
foreach inst [$restitch_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {![dict exists $leaf_latency $pin]} {
    utl::error FLW 912 "restitch: [$inst getName] has no clock arrival"
  }
  set corners [dict get $leaf_latency $pin]
  set arrival [expr {[dict exists $corners fast] ? [dict get $corners fast] : [lindex [dict values $corners] 0]}]
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[[$inst findITerm CLK] getNet] getName] $arrival]
}
set flop_total [llength $flops]
puts "restitch: $flop_total scan flops in $restitch_chains chains"

# Order a strip by leaf, latest leaf first
# Taken strictly by arrival, the chain jumps across the strip between leaves
# of nearly equal arrival. The next leaf is therefore the nearest of those
# that arrive at most leaf_tolerance after the latest one left, which keeps
# every link between leaves within that much of running late to early. 3 ps
# is a fifth of the fastest clock-to-output at FF.
set leaf_tolerance 3e-12
proc order_by_leaf {strip start_x start_y} {
  set leaves [dict create]
  set times [dict create]
  foreach flop $strip {
    set leaf [lindex $flop 3]
    dict lappend leaves $leaf $flop
    dict lappend times $leaf [lindex $flop 4]
  }
  set arrival [dict create]
  dict for {leaf values} $times {
    dict set arrival $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set leaf_count [dict size $leaves]
  set ::leaf_mean $arrival

  set ordered [list]
  set x $start_x
  set y $start_y
  while {[dict size $leaves] > 0} {
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set best_leaf ""
    set best_distance ""
    dict for {leaf time} $arrival {
      if {$time < $latest - $::leaf_tolerance} {
        continue
      }
      foreach flop [dict get $leaves $leaf] {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_leaf $leaf
          set best_distance $distance
        }
      }
    }

    set left [dict get $leaves $best_leaf]
    dict unset leaves $best_leaf
    dict unset arrival $best_leaf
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

# Find the net on a pin, creating one if it is open
proc restitch_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::restitch_block $name]
    $iterm connect $net
  }
  return $net
}

# Free every SI pin
foreach flop $flops {
  [[lindex $flop 0] findITerm SI] disconnect
}

# Stitch each strip from its head to its tail
# A link longer than 30 um is noted, to be buffered below.
set long_link [expr {30.0 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
set long_links [list]
set by_x [lsort -integer -index 1 $flops]
set lengths [list]
set die_top [[$restitch_block getDieArea] yMax]
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
  set first [expr {$chain * $flop_total / $restitch_chains}]
  set last [expr {($chain + 1) * $flop_total / $restitch_chains - 1}]
  set strip [lrange $by_x $first $last]
  set centre_x [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2}]
  lassign [order_by_leaf $strip $centre_x $die_top] ordered leaf_count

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
        if {[dict get $::leaf_mean $leaf] > [dict get $::leaf_mean $last_leaf]} {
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
  puts [format "restitch: chain %d, %d flops on %d leaves, %d links between leaves, %d of them to a later leaf, %.0f um between flops" \
    $chain [llength $ordered] $leaf_count $leaf_links $late_links \
    [expr {$wire / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]]
}

# Remove buffers that drive nothing
# Repair at placement may have buffered a chain link, whose buffer now has no
# load. The tree's dummy loads (clkload*) have none by design and stay.
# remove_buffers keeps the resizer's own records in step, where deleting the
# cells in the database crashed the next repair.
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
# A long link on the QN net of an SDFHx1 slowed the flop's functional loads
# past the slew limit once extracted. A buffer beside the driver takes the
# link's wire off that net.
estimate_parasitics -placement
set buffered 0
foreach item $long_links {
  lassign $item load_name driver
  set box [$driver getBBox]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set name scan_link_$buffered
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $load_name/SI] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  incr buffered
}
puts "restitch: buffered $buffered links longer than 30 um"

# Check balance and that every flop is on a chain
set open 0
foreach flop $flops {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$open > 0 || $spread > 1} {
  utl::error FLW 913 "restitch: $open open SI pins, chain lengths $lengths"
}
puts "restitch: chain lengths $lengths"
