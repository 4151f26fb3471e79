# Top clock trees

source flow/common/setup.tcl
source flow/correlator/banks.tcl
source flow/correlator/path_classes.tcl
source flow/correlator/clock_reports.tcl
set stage_start [clock milliseconds]
open_stage 4_place
set_dont_use $dont_use_cells

set top [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Give every constant input its own tie cell
# Synthesis leaves one TIELO for the readout's zero bits and the tiles'
# unused column inputs, and its net reached a 3 ns slew on the first routed
# top.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Take the macro clock pins off clk
# Each macro gets a clock buffer of its own in the tree below.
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

# Build the ring_clk tree with the stock builder
# Clock wires are estimated on M5, where the trunks run, since the
# platform's default resistance is nearly three times M5's.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [[[$top findBTerm ring_clk] getNet] getName] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
report_cts -out_file $build_dir/reports/4_cts_builder.rpt

# Design the clk tree from the floorplan
# A trunk from the clock pin along the north gap feeds a hub in the channel
# of each tile pair. The hub drives the pair's tile clock chains and four
# delay chains, one in each gap beside the tile row and one in each band
# beyond the banks. Every other sink of the pair's part of the die (leaf
# buffers of ungated registers, clock gates, SRAM clock buffers) is reached
# by a spine buffer fed from the tap of its region's chain that brings it to
# the tiles' register arrival. Each clock gate takes the place of the
# spine's leaf level for its 256 registers, so gated and ungated registers
# meet the same target at SS and FF, and no dummy loads are needed.
set master_of [dict create]
foreach {role name} {
  root BUFx24_ASAP7_75t_L
  middle BUFx24_ASAP7_75t_L
  trunk BUFx16f_ASAP7_75t_L
  chain BUFx4_ASAP7_75t_L
  chain_head BUFx12_ASAP7_75t_L
  spine BUFx12_ASAP7_75t_L
  leaf BUFx8_ASAP7_75t_L
  feed BUFx4_ASAP7_75t_L
  feed_last BUFx12_ASAP7_75t_L
  gate ICGx8DC_ASAP7_75t_L
} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 946 "cts: no master $name"
  }
  dict set master_of $role $master
}

set created 0
proc place_buffer {role name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [dict get $::master_of $role] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr ::created
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] connect $net
}

proc feed {inst net} {
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Split sinks by location until each part is small enough
# Each part is cut at its median across its longer side until it holds at
# most max_count sinks within a half-perimeter of max_span um.
proc split_sinks {items max_count max_span} {
  set xs [lmap item $items {lindex $item 1 0}]
  set ys [lmap item $items {lindex $item 1 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_count && ($width + $height) <= $max_span * $::dbu} {
    return [list $items]
  }
  if {[llength $items] == 1} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_sinks [lrange $sorted $half end] $max_count $max_span]]
}

# Find the floorplan's gaps and channels
set tiles [list]
for {set column 0} {$column < 8} {incr column} {
  lappend tiles [$top findInst u_tile_$column]
}
set north_banks [list]
set south_banks [list]
dict for {bank sram} [find_banks $top] {
  if {[string match u_bank_even_* $bank]} {
    lappend north_banks $sram
  } else {
    lappend south_banks $sram
  }
}
set tile_box [[lindex $tiles 0] getBBox]
set north_gap_y [expr {([$tile_box yMax] + [[[lindex $north_banks 0] getBBox] yMin]) / 2}]
set south_gap_y [expr {([$tile_box yMin] + [[[lindex $south_banks 0] getBBox] yMax]) / 2}]
set tile_mid_y [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
set north_bank_top [[[lindex $north_banks 0] getBBox] yMax]
set south_bank_bottom [[[lindex $south_banks 0] getBBox] yMin]
set core_box [$top getCoreArea]
set top_band_y [expr {($north_bank_top + [$core_box yMax]) / 2}]
set band_y [expr {([$core_box yMin] + $south_bank_bottom) / 2}]
proc channel_x {west east} {
  return [expr {([[[lindex $::tiles $west] getBBox] xMax] + [[[lindex $::tiles $east] getBBox] xMin]) / 2}]
}
set pair_x [list [channel_x 0 1] [channel_x 2 3] [channel_x 4 5] [channel_x 6 7]]
set trunk_west_x [channel_x 1 2]
set trunk_mid_x [channel_x 3 4]
set trunk_east_x [channel_x 5 6]
set row [expr {round(0.27 * $dbu)}]
set spine_y [dict create top [expr {$top_band_y - 4 * $row}] north [expr {$north_gap_y + 3 * $row}] \
  south [expr {$south_gap_y - 3 * $row}] band [expr {$band_y + 4 * $row}]]

# Remove the placement's slew buffers from clk
# The placement's repair buffers the unbuilt clock net. Each buffer's loads
# go back to its input net before the tree is designed.
set clk_net [[$top findBTerm clk] getNet]
set unbuffered 0
set found 1
while {$found} {
  set found 0
  foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $clk_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr unbuffered
    set found 1
    break
  }
}
puts "cts: removed $unbuffered slew buffers from clk"

# Collect the clk sinks
set ungated [list]
set gates [list]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    lappend ungated [list $iterm [iterm_point $iterm]]
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } else {
    utl::error FLW 947 "cts: clk drives [$inst getName] ($master), which is neither a register nor a clock gate"
  }
}
puts "cts: clk reaches [llength $ungated] registers straight and [llength $gates] clock gates"

# Cluster the registers under leaf buffers
# A BUFx8 leaf with at most 32 clock pins (0.46 fF each at SS) within a
# half-perimeter of 40 um carries about 25 fF with its wire, so its slew
# stays under 30 ps at TT against the 60 ps clock-pin limit.
set leaf_count 32
set leaf_span 40.0
set leaf_index 0
proc build_leaves {items driver_net} {
  set leaves [list]
  foreach part [split_sinks $items $::leaf_count $::leaf_span] {
    lassign [centre [lmap item $part {lindex $item 1}]] x y
    set buffer [place_buffer leaf clkbuf_leaf_$::leaf_index $x $y]
    set net [clock_net clknet_leaf_$::leaf_index]
    incr ::leaf_index
    drive $buffer $net
    foreach item $part {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    if {$driver_net ne "NULL"} {
      feed $buffer $driver_net
    }
    lappend leaves [list $buffer [list $x $y] [llength $part]]
  }
  return $leaves
}

# Gate groups
set gated_registers 0
set level_one [list]
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set items [list]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 948 "cts: [$gate getName] drives [[$iterm getInst] getName], which is not a register"
      }
      lappend items [list $iterm [iterm_point $iterm]]
    }
  }
  incr gated_registers [llength $items]
  set leaves [build_leaves $items $gated_net]
  lassign [centre [lmap leaf $leaves {lindex $leaf 1}]] x y
  $gate swapMaster [dict get $master_of gate]
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  lappend level_one [list [$gate findITerm CLK] [list $x $y] gate [llength $items]]
}
puts "cts: $gated_registers gated registers under [llength $gates] gates"

# Ungated registers
foreach leaf [build_leaves $ungated NULL] {
  lassign $leaf buffer point count
  lappend level_one [list [$buffer findITerm A] $point leaf $count]
}
puts "cts: $leaf_index leaf buffers"

# Give each macro clock pin a buffer of its own
# A tile's pin takes a chain from its pair's hub, one BUFx4 per step of
# delay and a BUFx12 at the pin. An SRAM's pin takes one BUFx12 beside it.
set tile_feeds [dict create]
dict for {macro_name old_net} $macro_clocks {
  set macro [$top findInst $macro_name]
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set base [string map {. _} $macro_name]
  set tile [expr {[[$macro getMaster] getName] eq "correlator_tile"}]
  if {$tile} {
    set y [expr {$pin_y + 2 * $row}]
  } else {
    set y $pin_y
  }
  set x [expr {$pin_x + ([$macro getOrient] eq "MY" ? 1.0 : -3.0) * $dbu * (!$tile)}]
  set buffer [place_buffer feed_last ${base}_clock_chain_0 $x $y]
  set net [clock_net ${base}_clock_0]
  drive $buffer $net
  [$macro findITerm clk] connect $net
  if {$tile} {
    dict set tile_feeds $macro_name [list $buffer 0 $pin_x $pin_y]
  } else {
    lappend level_one [list [$buffer findITerm A] [list $x $y] sram 1 $macro_name]
  }
}

# Build the trunk and the hubs
set clk_pin_box [[lindex [[$top findBTerm clk] getBPins] 0] getBBox]
set root [place_buffer root clkbuf_root [expr {([$clk_pin_box xMin] + [$clk_pin_box xMax]) / 2}] \
  [expr {[$clk_pin_box yMin] - 4 * $row}]]
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}
feed $root $clk_net
set root_net [clock_net clknet_root]
drive $root $root_net

set middle [place_buffer middle clkbuf_trunk_middle $trunk_mid_x $north_gap_y]
feed $middle $root_net
set middle_net [clock_net clknet_trunk_middle]
drive $middle $middle_net
set hubs [list]
set risers [list]
set ascents [list]
set descents [list]
foreach side {west east} x [list $trunk_west_x $trunk_east_x] pairs {{0 1} {2 3}} {
  set branch [place_buffer trunk clkbuf_trunk_$side $x $north_gap_y]
  feed $branch $middle_net
  set branch_net [clock_net clknet_trunk_$side]
  drive $branch $branch_net
  foreach pair $pairs {
    set hub [place_buffer trunk clkbuf_hub_$pair [lindex $pair_x $pair] $north_gap_y]
    feed $hub $branch_net
    set hub_net [clock_net clknet_hub_$pair]
    drive $hub $hub_net
    lappend hubs $hub_net

    # Repeat the run down the channel halfway, and the runs into the bands
    # beyond the banks from buffers in the gaps
    set riser [place_buffer trunk clkbuf_riser_$pair [lindex $pair_x $pair] $tile_mid_y]
    feed $riser $hub_net
    set riser_net [clock_net clknet_riser_$pair]
    drive $riser $riser_net
    lappend risers $riser_net
    foreach name {ascent descent} y [list [expr {$north_gap_y + 6 * $row}] [expr {$south_gap_y - 6 * $row}]] \
        source [list $hub_net $riser_net] {
      set buffer [place_buffer trunk clkbuf_${name}_$pair [expr {[lindex $pair_x $pair] + 4 * $dbu}] $y]
      feed $buffer $source
      set net [clock_net clknet_${name}_$pair]
      drive $buffer $net
      lappend ${name}s $net
    }
  }
}

# Hang each tile's chain on its pair's hub
proc build_tile_chain {macro_name stages} {
  lassign [dict get $::tile_feeds $macro_name] last old_stages pin_x pin_y
  foreach inst [dict get $::tile_chain_cells $macro_name] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set column [string range $macro_name end end]
  set driver_net [lindex $::hubs [expr {$column / 2}]]
  set cells [list]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set x [expr {$pin_x + (($stage - 1) % 4 - 2) * 2 * $::dbu}]
    set y [expr {$pin_y + (2 + ($stage + 3) / 4) * $::row}]
    set buffer [place_buffer feed ${macro_name}_clock_chain_$stage $x $y]
    feed $buffer $driver_net
    set net [clock_net ${macro_name}_clock_$stage]
    drive $buffer $net
    lappend cells $buffer
    set driver_net $net
  }
  feed $last $driver_net
  dict set ::tile_chain_cells $macro_name $cells
  dict set ::tile_feeds $macro_name [list $last $stages $pin_x $pin_y]
}
set tile_chain_cells [dict create]
dict for {macro_name entry} $tile_feeds {
  dict set tile_chain_cells $macro_name {}
  build_tile_chain $macro_name 0
}

# Build a delay chain in each gap of each pair
# Chain buffers stand in a block of four across in their gap or band, so that a tap's
# delay follows its place in the chain and not its distance.
set chain_length 16
set chains [dict create]
foreach pair {0 1 2 3} {
  foreach half {top north south band} y [list $top_band_y $north_gap_y $south_gap_y $band_y] {
    set driver_net [lindex [set [dict get {top ascents north hubs south risers band descents} $half]] $pair]
    set taps [list]
    for {set stage 1} {$stage <= $chain_length} {incr stage} {
      set x [expr {[lindex $pair_x $pair] + (($stage - 1) % 4 - 2) * 2 * $dbu}]
      set offset [expr {(($stage - 1) / 4) * $row * ($half in {north band} ? 1 : -1)}]
      set buffer [place_buffer [expr {$stage == 1 ? "chain_head" : "chain"}] clkbuf_chain_${half}_${pair}_$stage $x [expr {$y + $offset}]]
      feed $buffer $driver_net
      set net [clock_net clknet_chain_${half}_${pair}_$stage]
      drive $buffer $net
      lappend taps $net
      set driver_net $net
    }
    dict set chains $half,$pair $taps
  }
}

# Find a chain's tap, where tap 0 is the net that feeds the chain
proc tap_net {region tap} {
  if {$tap == 0} {
    lassign [split $region ,] half pair
    return [lindex [set ::[dict get {top ascents north hubs south risers band descents} $half]] $pair]
  }
  return [lindex [dict get $::chains $region] [expr {$tap - 1}]]
}

# Assign each level-one sink to a region of its pair
# The north and south regions hold the strips and gaps, the top and band
# regions the rows beyond the banks, and the end pairs also the margins
# beyond the tile row.
proc sink_region {point} {
  lassign $point x y
  set pair 3
  for {set index 0} {$index < 3} {incr index} {
    if {$x < ([lindex $::pair_x $index] + [lindex $::pair_x [expr {$index + 1}]]) / 2} {
      set pair $index
      break
    }
  }
  if {$y >= $::north_bank_top} {
    return top,$pair
  } elseif {$y >= $::tile_mid_y} {
    return north,$pair
  } elseif {$y >= $::south_bank_bottom} {
    return south,$pair
  }
  return band,$pair
}

# Group each region's sinks of one kind under spine buffers
# A spine serves at most 8 sinks within a half-perimeter of 60 um, so its
# own spread stays under a few ps. Its buffer stands beside the chain and
# drives the run to its sinks, so that every tap carries only short stubs
# and each chain stage adds the same delay.
set spine_index 0
set spines [list]
set grouped [dict create]
foreach sink $level_one {
  lassign $sink iterm point kind
  dict lappend grouped [sink_region $point],$kind [list $sink $point]
}
set first_tap [dict create sram 4 gate 5 leaf 7]
dict for {key items} $grouped {
  lassign [split $key ,] half pair kind
  foreach part [split_sinks $items 8 60.0] {
    set sinks [lmap item $part {lindex $item 0}]
    set x [expr {[lindex $pair_x $pair] + ($spine_index % 6 - 3) * 2 * $dbu}]
    set y [expr {[dict get $spine_y $half] + (($spine_index / 6) % 2) * $row}]
    set buffer [place_buffer spine clkbuf_spine_$spine_index $x $y]
    set net [clock_net clknet_spine_$spine_index]
    incr spine_index
    drive $buffer $net
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set tap [dict get $first_tap $kind]
    feed $buffer [tap_net $half,$pair $tap]
    lappend spines [dict create buffer $buffer kind $kind region $half,$pair tap $tap sinks $sinks]
  }
}
puts "cts: $spine_index spines, [expr {8 * $chain_length}] chain buffers, [dict size $tile_feeds] tile chains"

# Measure a spine's offset from the target at each corner
# The target is the tiles' mean register arrival with their chains as
# short as the spines allow, so that the top's registers meet the tiles'
# and the insertion stays as low as the tiles permit. A spine's error is the
# mean arrival of its registers, or for an SRAM spine its pins' arrival plus
# the SRAM lead, less the target. The SRAM lead is 50 ps at FF, for the hold
# of the SRAM inputs, and the same share of the target at SS.
proc spine_registers {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend pins [$inst getName]/CLK
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      lappend pins {*}[spine_registers [$output getNet]]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/clk
    }
  }
  return $pins
}

proc register_means {} {
  set latency [::clock_arrival::latencies [::clock_arrival::macros]]
  set means [dict create]
  foreach corner $::corners {
    set times [list]
    dict for {pin by_corner} [dict get $latency clk] {
      lappend times [expr {[dict get $by_corner $corner] * 1e12}]
    }
    dict set means $corner [mean $times]
  }
  return $means
}

proc tile_targets {} {
  set targets [dict create]
  foreach corner $::corners {
    set times [list]
    dict for {macro_name entry} $::tile_feeds {
      lappend times [expr {[dict get [pin_arrival $macro_name/clk clk] $corner] + [dict get $::tile_insertion $corner]}]
    }
    dict set targets $corner [mean $times]
  }
  return $targets
}

proc spine_error {spine targets} {
  set pins [spine_registers [[[dict get $spine buffer] findITerm Y] getNet]]
  set errors [dict create]
  foreach corner $::corners {
    set times [list]
    foreach pin $pins {
      set arrival [pin_arrival $pin clk]
      if {$arrival eq ""} {
        utl::error FLW 949 "cts: clk does not reach $pin"
      }
      lappend times [dict get $arrival $corner]
    }
    set lead 0.0
    if {[dict get $spine kind] eq "sram"} {
      set lead [expr {$::sram_lead_fast * [dict get $targets $corner] / [dict get $targets fast]}]
    }
    dict set errors $corner [expr {[mean $times] + $lead - [dict get $targets $corner]}]
  }
  return $errors
}

# Weigh a spine's errors into one, in ps at SS
# An SRAM spine counts at FF, where its lead carries the hold of its inputs,
# and the others count both corners alike, FF scaled to SS.
proc weighed_error {spine errors targets} {
  set scale [expr {[dict get $targets slow] / [dict get $targets fast]}]
  if {[dict get $spine kind] eq "sram"} {
    return [expr {[dict get $errors fast] * $scale}]
  }
  return [expr {([dict get $errors slow] + [dict get $errors fast] * $scale) / 2.0}]
}

proc tile_error {macro_name targets} {
  set arrival [pin_arrival $macro_name/clk clk]
  set errors [dict create]
  foreach corner $::corners {
    dict set errors $corner [expr {[dict get $arrival $corner] + [dict get $::tile_insertion $corner] - [dict get $targets $corner]}]
  }
  return $errors
}

# Measure a chain's mean stage delay at SS
proc chain_stage {region} {
  set taps [dict get $::chains $region]
  if {[llength $taps] < 2} {
    return 15.0
  }
  set first [[[lindex $taps 0] getFirstOutput] getInst]
  set last [[[lindex $taps end] getFirstOutput] getInst]
  set span [expr {[dict get [pin_arrival [$last getName]/Y clk] slow] - [dict get [pin_arrival [$first getName]/Y clk] slow]}]
  return [expr {max(5.0, $span / ([llength $taps] - 1))}]
}

# Move each spine to the tap that brings it nearest the target
# A round moves a spine by the whole chain stages in its error, at most
# four after the first, once the error passes 60% of a stage. Tap 0 is the
# chain's own feed. When a leaf or gate spine is still over 20 ps late
# there, every tile chain gains a BUFx4, which moves the target later.
proc tune_taps {label rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack -max
    set targets [tile_targets]
    set changed 0
    set stuck 0
    set worst [dict create slow 0.0 fast 0.0]
    set updated [list]
    foreach spine $::spines {
      set errors [spine_error $spine $targets]
      foreach corner $::corners {
        dict set worst $corner [expr {max([dict get $worst $corner], abs([dict get $errors $corner]))}]
      }
      set error [weighed_error $spine $errors $targets]
      set region [dict get $spine region]
      set taps [dict get $::chains $region]
      set tap [dict get $spine tap]
      set stage [chain_stage $region]
      set limit [expr {$round == 1 ? $::chain_length : 4}]
      set step [expr {abs($error) < 0.6 * $stage ? 0 : max(-$limit, min($limit, round(-$error / $stage)))}]
      set new_tap [expr {max(0, min([llength $taps], $tap + $step))}]
      if {$round > 1 && $tap == 0 && $error > 20.0 && [dict get $spine kind] ne "sram"} {
        incr stuck
      }
      if {$new_tap != $tap} {
        puts [format "cts: %s round %d %s %s tap %d to %d, error %+.1f ps, stage %.1f ps" $label $round \
          [[dict get $spine buffer] getName] $region $tap $new_tap $error $stage]
        feed [dict get $spine buffer] [tap_net $region $new_tap]
        dict set spine tap $new_tap
        incr changed
      }
      lappend updated $spine
    }
    set ::spines $updated
    if {$stuck > 0} {
      incr ::tile_stages
      dict for {macro_name entry} $::tile_feeds {
        build_tile_chain $macro_name $::tile_stages
      }
      incr changed
    }
    puts [format "cts: %s round %d target %.1f ps SS, %.1f ps FF, worst spine error %.1f ps SS, %.1f ps FF, %d changes, %d spines late at the first tap, tile chains of %d" \
      $label $round [dict get $targets slow] [dict get $targets fast] [dict get $worst slow] [dict get $worst fast] \
      $changed $stuck $::tile_stages]
    if {$changed == 0} {
      break
    }
  }
}

# Read the budgets again on the built tree
set ::clock_tree_built 1
read_sdc $func_sdc

set sram_lead_fast 50.0
set tile_stages 0
set tile_insertion [dict create slow [tile_mean_insertion_ps slow] fast [tile_mean_insertion_ps fast]]
tune_taps taps 8

# Drop unused chain stages
# A chain keeps two stages past its deepest tap in use, for the last
# rounds, and the stages past those are removed.
set removed 0
dict for {key taps} $chains {
  set deepest 0
  foreach spine $spines {
    if {[dict get $spine region] eq $key} {
      set deepest [expr {max($deepest, [dict get $spine tap])}]
    }
  }
  puts "cts: chain $key deepest tap in use $deepest of [llength $taps]"
  if {$deepest > 0} {
    set deepest [expr {min([llength $taps], $deepest + 2)}]
  }
  for {set stage [llength $taps]} {$stage > $deepest} {incr stage -1} {
    set net [lindex $taps [expr {$stage - 1}]]
    set buffer [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  dict set chains $key [lrange $taps 0 [expr {$deepest - 1}]]
}
puts "cts: removed $removed unused chain buffers"
tune_taps trimmed 3

# Drop tree buffers that drive nothing
# The last rounds leave some chain stages past the deepest tap, and an ascent
# or descent whose chain was dropped whole, driving nets without a load. Such
# a net has no wire and so no parasitics, and its buffer only draws power.
# Each round removes the buffers whose output has no load, which can leave
# the stage before them without one.
proc loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set chain_names [dict map {key taps} $chains { lmap net $taps { $net getName } }]
set dropped [list]
set dropped_nets [list]
while {1} {
  set dead [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL" || ![loaded $net]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    lappend dropped [$inst getName]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      lappend dropped_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
}
# Keep each chain's stages up to its first dropped one
dict for {key names} $chain_names {
  set kept [list]
  foreach name $names {
    if {$name in $dropped_nets} break
    lappend kept [[ord::get_db_block] findNet $name]
  }
  dict set chains $key $kept
}
puts "cts: removed [llength $dropped] tree buffers without a load: [join [lsort -dictionary $dropped] { }]"

# Trim each spine by the size of its buffer
# A size step of a spine buffer moves its registers by a few ps, less than a
# chain stage. Each spine keeps the size from BUFx4 to BUFx16f that leaves
# the least error with a slew of at most 80 ps at SS at its loads.
set spine_slew_limit 80.0
set spine_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set targets [tile_targets]
set resized 0
foreach spine $spines {
  set buffer [dict get $spine buffer]
  set original [[$buffer getMaster] getName]
  set best_master $original
  set best_error 1e9
  foreach size $spine_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    sta::worst_slack -max
    set error [weighed_error $spine [spine_error $spine $targets] $targets]
    set slew 0.0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
      }
    }
    if {$slew <= $spine_slew_limit && abs($error) < $best_error} {
      set best_error [expr {abs($error)}]
      set best_master $size
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  if {$best_master ne $original} {
    incr resized
  }
}
puts "cts: $resized spine buffers resized, $created clock cells placed in all"

# Report the trunk
foreach name {clkbuf_root clkbuf_trunk_middle clkbuf_trunk_west clkbuf_trunk_east
    clkbuf_hub_0 clkbuf_hub_1 clkbuf_hub_2 clkbuf_hub_3 clkbuf_riser_0 clkbuf_riser_1 clkbuf_riser_2 clkbuf_riser_3
    clkbuf_ascent_0 clkbuf_descent_0 clkbuf_ascent_3 clkbuf_descent_3} {
  if {$name in $dropped} {
    puts [format "cts: %-20s removed, without a load" $name]
    continue
  }
  set arrival [pin_arrival $name/Y clk]
  set slew_in [get_property [get_pins $name/A] slew_max]
  puts [format "cts: %-20s output at %.1f ps SS, %.1f ps FF, input slew %.1f ps" $name \
    [dict get $arrival slow] [dict get $arrival fast] $slew_in]
}

# Report each spine's tap and error
set spine_report [open $build_dir/reports/4_cts_spines.rpt w]
detailed_placement
estimate_parasitics -placement
sta::worst_slack -max
set targets [tile_targets]
foreach spine $spines {
  set errors [spine_error $spine $targets]
  set line [format "cts: %-18s %-10s %-4s tap %2d, %2d sinks, %+.1f ps SS, %+.1f ps FF" \
    [[dict get $spine buffer] getName] [dict get $spine region] [dict get $spine kind] [dict get $spine tap] \
    [llength [dict get $spine sinks]] [dict get $errors slow] [dict get $errors fast]]
  puts $spine_report $line
}
dict for {macro_name entry} $tile_feeds {
  set errors [tile_error $macro_name $targets]
  puts $spine_report [format "cts: %-18s chain of %d, %+.1f ps SS, %+.1f ps FF" $macro_name [lindex $entry 1] \
    [dict get $errors slow] [dict get $errors fast]]
}
close $spine_report

# Legalize the tree buffers
global_connect
detailed_placement
estimate_parasitics -placement
report_top_clocks 4_cts_tapped
report_path_classes 4_cts_tapped

# Stitch the clk chains again by leaf
source flow/correlator/scan_restitch.tcl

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
report_path_classes 4_cts
report_hold_buffers 4_cts
report_stage 4_cts

save_stage 4_cts
puts [format "cts: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
