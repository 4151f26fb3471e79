# Scan chain stitch

# The chains are cut by location into vertical strips of equal flop count.
# Each chain runs down the west half of its strip and back up the east half,
# so that both of its ends lie at the north edge beside the scan pins. Within
# a half strip the flops are taken row by row, in alternate directions.
# SDFHx1 has only QN, so each link inverts and a chain inverts its data at
# every flop. Shift tests must allow for that.

set stitch_block [ord::get_db_block]
set stitch_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chain_count 4

# Collect the scan flops and their places
set scan_flops [list]
foreach inst [$stitch_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend scan_flops [list $inst $x $y]
  }
}
set flop_total [llength $scan_flops]
if {$flop_total < $chain_count} {
  utl::error FLW 905 "stitch: $flop_total scan flops for $chain_count chains"
}
puts "stitch: $flop_total scan flops in $chain_count chains"

# Order one half strip row by row, north to south
proc order_rows {flops row_height} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $row_height)}] $flop
  }
  set ordered [list]
  set westward 0
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    if {$westward} {
      set sorted [lsort -integer -decreasing -index 1 [dict get $rows $row]]
    } else {
      set sorted [lsort -integer -index 1 [dict get $rows $row]]
    }
    lappend ordered {*}$sorted
    set westward [expr {!$westward}]
  }
  return $ordered
}

# Cut the strips and order each chain
set row_height [expr {round(0.27 * $stitch_dbu)}]
set by_x [lsort -integer -index 1 $scan_flops]
set chains [list]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_total / $chain_count}]
  set last [expr {($chain + 1) * $flop_total / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [order_rows [lrange $strip 0 [expr {$half - 1}]] $row_height]
  set up [lreverse [order_rows [lrange $strip $half end] $row_height]]
  lappend chains [concat $down $up]
}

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
foreach flop $scan_flops {
  set net [[[lindex $flop 0] findITerm SI] getNet]
  if {$net ne "NULL"} {
    dict set old_ties [$net getName] $net
  }
}

# Stitch each chain from scan_in[k] to scan_out[k]
set lengths [list]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$stitch_block findBTerm "scan_in\[$chain\]"]
  set out_port [$stitch_block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 906 "stitch: no scan_in or scan_out port for chain $chain"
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
  if {[llength $drivers] == 1 && [string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    set buffer_input [[[lindex $drivers 0] getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL"} {
      dict set old_ties [$tie_net getName] $tie_net
    }
  } else {
    foreach iterm $drivers {
      $iterm disconnect
    }
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $previous
    }
    $out_port disconnect
    $out_port connect $previous
    odb::dbNet_destroy $out_net
  }

  set length [llength [lindex $chains $chain]]
  lappend lengths $length
  puts [format "stitch: chain %d scan_in\[%d\] to scan_out\[%d\], %d flops, %.0f um between flops" \
    $chain $chain $chain $length [expr {$wire / double($stitch_dbu)}]]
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

# Check balance and that every flop is on a chain
set open 0
foreach flop $scan_flops {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$open > 0 || $spread > 1} {
  utl::error FLW 907 "stitch: $open open SI pins, chain lengths $lengths"
}
puts "stitch: chain lengths $lengths"
