# Top scan chain stitch

# Chains 0 to 6 take the clk flops and chain 7 the ring_clk flops, so that no
# chain crosses clocks. The clk flops are cut by location into seven bands of
# equal flop count from north to south. Each chain crosses its band from west
# to east, down one slice of the band and up the next, because its scan_in
# pin is on the west edge and its scan_out pin on the east edge. Chain 7
# crosses the area of the ring flops the same way. SDFHx1 has only QN, so
# every link inverts.

set stitch_block [ord::get_db_block]
set stitch_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_chains 7
set ring_chain 7
set slice_width [expr {round(10.0 * $stitch_dbu)}]

# Find the flops on each clock
# Before the tree each clock port's net reaches the flops straight or through
# buffers, inverters and clock gates, which are followed.
proc clock_flops {net} {
  set flops [list]
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next [list]
    foreach hop $frontier {
      if {[dict exists $seen [$hop getName]]} {
        continue
      }
      dict set seen [$hop getName] 1
      foreach iterm [$hop getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $flops
}

proc flop_place {inst} {
  set box [$inst getBBox]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_of [dict create]
foreach clock {clk ring_clk} {
  set port [$stitch_block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 920 "stitch: no net on the $clock port"
  }
  foreach inst [clock_flops [$port getNet]] {
    dict set clock_of [$inst getName] $clock
  }
}

set core_flops [list]
set ring_flops [list]
foreach inst [$stitch_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $clock_of $name]} {
    utl::error FLW 921 "stitch: flop $name is on neither clk nor ring_clk"
  }
  if {[dict get $clock_of $name] eq "clk"} {
    lappend core_flops [flop_place $inst]
  } else {
    lappend ring_flops [flop_place $inst]
  }
}
puts "stitch: [llength $core_flops] clk flops in $core_chains chains, [llength $ring_flops] ring_clk flops in chain $ring_chain"
if {[llength $core_flops] < $core_chains || [llength $ring_flops] == 0} {
  utl::error FLW 922 "stitch: too few flops for the chains"
}

# Order one band from west to east
# The band is cut into slices of equal width, and the flops of each slice are
# taken north to south and south to north in turn.
proc order_band {flops slice_width} {
  set slices [dict create]
  foreach flop $flops {
    dict lappend slices [expr {[lindex $flop 1] / $slice_width}] $flop
  }
  set ordered [list]
  set southward 1
  foreach slice [lsort -integer [dict keys $slices]] {
    if {$southward} {
      set sorted [lsort -integer -decreasing -index 2 [dict get $slices $slice]]
    } else {
      set sorted [lsort -integer -index 2 [dict get $slices $slice]]
    }
    lappend ordered {*}$sorted
    set southward [expr {!$southward}]
  }
  return $ordered
}

# End no chain on a synchronizer's first stage
# The first stage can go metastable, and a chain that ends on it puts that
# flop straight on a scan_out port. The last flop that is not a first stage
# is moved to the end instead.
proc end_clear {chain} {
  if {![string match *stage_first* [[lindex $chain end 0] getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *stage_first* [[lindex $chain $index 0] getName]]} {
      set flop [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  utl::error FLW 923 "stitch: a chain holds only synchronizer first stages"
}

# Cut the bands and order each chain
set by_y [lsort -integer -decreasing -index 2 $core_flops]
set total [llength $by_y]
set chains [list]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [end_clear [order_band [lrange $by_y $first $last] $slice_width]]
}
lappend chains [end_clear [order_band $ring_flops $slice_width]]

# Find the net on a pin, creating one if it is open
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block $name]
    $iterm connect $net
  }
  return $net
}

# Remember the SI ties of the swap
set old_ties [dict create]
foreach flop [concat $core_flops $ring_flops] {
  set net [[[lindex $flop 0] findITerm SI] getNet]
  if {$net ne "NULL"} {
    dict set old_ties [$net getName] $net
  }
}

# Stitch each chain from scan_in[k] to scan_out[k]
set lengths [list]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set in_port [$stitch_block findBTerm "scan_in\[$chain\]"]
  set out_port [$stitch_block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 924 "stitch: no scan_in or scan_out port for chain $chain"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $stitch_block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }

  set previous $in_net
  set wire 0
  set last_x ""
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net [$inst findITerm QN] scan_chain_${chain}_[$inst getId]]
    if {$last_x ne ""} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }

  # Drive scan_out from the last flop
  # The RTL ties scan_out low through a buffer, which now takes the last
  # flop's QN and stays as the port's driver.
  set out_net [$out_port getNet]
  set drivers [list]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    utl::error FLW 925 "stitch: scan_out\[$chain\] is not driven by one buffer"
  }
  set buffer_input [[[lindex $drivers 0] getInst] findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL"} {
    dict set old_ties [$tie_net getName] $tie_net
  }

  set chain_flops [lindex $chains $chain]
  lappend lengths [llength $chain_flops]
  puts [format "stitch: chain %d scan_in\[%d\] to scan_out\[%d\], %d flops, ends on %s, %.0f um between flops" \
    $chain $chain $chain [llength $chain_flops] [[lindex $chain_flops end 0] getName] \
    [expr {$wire / double($stitch_dbu)}]]
}

# Drop the ties that no pin reads any more
set dropped 0
dict for {name net} $old_ties {
  set readers 0
  set drivers [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  odb::dbNet_destroy $net
}
puts "stitch: dropped $dropped tie cells"

# Check the chains
# Every flop must be on a chain, chains 0 to 6 within one flop of each
# other, and no chain may end on a first stage.
set open 0
foreach flop [concat $core_flops $ring_flops] {
  set net [[[lindex $flop 0] findITerm SI] getNet]
  if {$net eq "NULL" || [string match scan_tie* [$net getName]]} {
    incr open
  }
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$open > 0 || $spread > 1} {
  utl::error FLW 926 "stitch: $open SI pins off the chains, chain lengths $lengths"
}
foreach chain $chains {
  if {[string match *stage_first* [[lindex $chain end 0] getName]]} {
    utl::error FLW 927 "stitch: a chain ends on [[lindex $chain end 0] getName]"
  }
}
puts "stitch: chain lengths $lengths"
