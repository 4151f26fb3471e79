# Top placement

source flow/common/setup.tcl
source flow/correlator/banks.tcl
set stage_start [clock milliseconds]
open_stage 3_pdn

set top [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reports $build_dir/reports
set_dont_use $dont_use_cells

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu_of {value} {
  return [expr {round($value * $::dbu)}]
}

# Find the banks and their strips
# A bank's strip runs from its pin edge to the middle of the shared strip,
# where the partner bank's strip begins, and down or up to its tile's edge.
set banks [dict create]
dict for {bank sram} [find_banks $top] {
  regexp {u_bank_(even|odd)_([0-9]+)} $bank -> side column
  dict set banks $bank [list $sram $side $column]
}
set strips [dict create]
dict for {bank entry} $banks {
  lassign $entry inst side column
  set partner [dict get $banks u_bank_${side}_[expr {$column ^ 1}]]
  set box [$inst getBBox]
  set partner_box [[lindex $partner 0] getBBox]
  set tile_box [[$top findInst u_tile_$column] getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {([$box xMax] + [$partner_box xMin]) / 2}]
  } else {
    set x0 [expr {([$partner_box xMax] + [$box xMin]) / 2}]
    set x1 [$box xMin]
  }
  if {$side eq "even"} {
    set y0 [$tile_box yMax]
    set y1 [$box yMax]
  } else {
    set y0 [$box yMin]
    set y1 [$tile_box yMin]
  }
  dict set strips $bank [list $x0 $y0 $x1 $y1]
}

# Collect each bank's registers
# This is done before any buffering, while each register still sits next to
# its SRAM pin in the netlist.
set registers [dict create]
dict for {bank entry} $banks {
  dict set registers $bank [bank_registers [lindex $entry 0]]
}

# Add each bank's clock gates and their enable flops
foreach inst [$top getInsts] {
  if {[regexp {^(u_bank_(even|odd)_[0-9]+)\.(read_open|u_gate_)} [$inst getName] -> bank]} {
    dict lappend registers $bank $inst
  }
}

# Report how far each bank's registers lie from its strip
# Legalisation may shift a register about its own width across the strip's
# edge where the rows end at a macro halo, so only those more than 2 um
# outside count.
set strip_tolerance 2.0
proc report_strips {label} {
  set worst_um 0.0
  set total 0
  set outside 0
  dict for {bank entry} $::banks {
    lassign [dict get $::strips $bank] x0 y0 x1 y1
    set bank_outside 0
    set bank_worst 0.0
    set members [dict get $::registers $bank]
    foreach inst $members {
      lassign [$inst getLocation] x y
      set dx [expr {max(0, $x0 - $x, $x - $x1)}]
      set dy [expr {max(0, $y0 - $y, $y - $y1)}]
      set distance [microns [expr {max($dx, $dy)}]]
      if {$distance > $::strip_tolerance} {
        incr bank_outside
        set bank_worst [expr {max($bank_worst, $distance)}]
      }
    }
    incr total [llength $members]
    incr outside $bank_outside
    set worst_um [expr {max($worst_um, $bank_worst)}]
    puts [format "place: %-8s %-14s %4d registers, %4d outside the strip, worst %.1f um" \
      $label $bank [llength $members] $bank_outside $bank_worst]
  }
  puts [format "place: %-8s all banks %d registers, %d outside their strips, worst %.1f um" \
    $label $total $outside $worst_um]
  return $outside
}

# Seed the readout FIFO under its pins
# Each data bit's 16 entry flops and its port register stand in a column over
# that bit's readout_data pin, one flop in every other row from the core's
# south edge, and are held FIRM through global placement. The placer then
# puts the select, enable and port logic beside them. Moving the FIFO after
# global placement instead left its unnamed logic behind in a bank strip,
# and its 960 entry wires then crowded the strip.
set core [$top getCoreArea]
set row_height [dbu_of 0.27]
set seeded [list]
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {[regexp {^u_readout_fifo\.storage\\?\[([0-9]+)\\?\]\.entry\\?\[([0-9]+)\\?\]} $name -> slot bit]} {
    set level [expr {$slot + 1}]
  } elseif {[regexp {^readout_data\\?\[([0-9]+)\\?\]\$} $name -> bit]} {
    set level 0
  } else {
    continue
  }
  set pin_box [[$top findBTerm "readout_data\[$bit\]"] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}]
  set y [expr {[$core yMin] + (2 * $level + 1) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend seeded $inst
}
puts "place: seeded [llength $seeded] FIFO flops in columns over their readout_data pins"
if {[llength $seeded] < 16 * 60} {
  utl::error FLW 983 "place: found only [llength $seeded] FIFO entry and port flops"
}

# Seed the ring node in the west margin
# Its flops are set in lines beside the ring_in pins, and its logic follows
# them in global placement.
set tile_box [[$top findInst u_tile_0] getBBox]
set margin_x0 [expr {[$core xMin] + [dbu_of 0.5]}]
set margin_x1 [expr {[$tile_box xMin] - [dbu_of 1.5]}]
set x $margin_x0
set y [expr {([$tile_box yMin] + [$tile_box yMax]) / 2 - 8 * $row_height}]
set ring_count 0
foreach inst [$top getInsts] {
  if {![string match u_ring_node.* [$inst getName]] || ![is_register $inst]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $margin_x1} {
    set x $margin_x0
    set y [expr {$y + 2 * $row_height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend seeded $inst
  set x [expr {$x + $width + [dbu_of 0.3]}]
  incr ring_count
}
puts "place: seeded $ring_count ring node flops in the west margin"

# Place globally
set density 0.60
global_placement -density $density -timing_driven -routability_driven
puts [format "place: global placement done at %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}
report_strips global

# Pull stray bank registers into their strips
# The global placer leaves a few registers between their bank and the
# sequencer or the next tile, chiefly the address and enable registers that
# share one driver. Each one outside its strip is moved to the nearest point
# inside it before repair and legalisation. The placer's region support was
# tried for this and diverged, and legalising into regions failed.
proc pull_registers {tolerance inset} {
  set pulled 0
  set margin [dbu_of $inset]
  dict for {bank entry} $::banks {
    lassign [dict get $::strips $bank] x0 y0 x1 y1
    foreach inst [dict get $::registers $bank] {
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      set outside [expr {max(0, $x0 - $x, $x + [$box getDX] - $x1, $y0 - $y, $y + [$box getDY] - $y1)}]
      if {$outside <= [dbu_of $tolerance]} {
        continue
      }
      set new_x [expr {min(max($x, $x0 + $margin), $x1 - [$box getDX] - $margin)}]
      set new_y [expr {min(max($y, $y0 + $margin), $y1 - [$box getDY] - $margin)}]
      $inst setLocation $new_x $new_y
      incr pulled
    }
  }
  return $pulled
}
set pulled [pull_registers 0.0 0.0]
puts "place: pulled $pulled bank registers into their strips"

# Stitch the scan chains
# Chains are stitched on the global placement, before the ports are buffered
# and repaired, so that the scan ports get buffers and repair sizes the chain
# nets.
source flow/correlator/scan_stitch.tcl

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
# The SDC holds scan_en at 0, and the repair skips a constant net, so the
# case is lifted while the repair buffers the enable of every flop.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 100

# Place in rows
# Legalization can push a register at a strip's edge out by more than its
# width where repair buffers crowd the edge, so such registers are set back
# inside and legalized once more, 1 um deeper in each of up to three rounds.
# With the tile of commit 2729837 one register of u_bank_odd_0 still lay
# 2.1 um out after a single round.
detailed_placement
for {set round 1} {$round <= 3} {incr round} {
  set pulled [pull_registers $strip_tolerance [expr {1.0 * $round}]]
  puts "place: pulled $pulled bank registers back after legalization, round $round"
  if {$pulled == 0} {
    break
  }
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
set outside [report_strips detailed]

# Hold the bank registers to their strips
if {$outside > 0} {
  utl::error FLW 980 "place: $outside bank registers lie outside their strips"
}

# Report timing and area
report_stage 4_place
puts [format "place: reports written at %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

# Analyse the static drop
# The platform gives M8 and M9 no resistance, so the extraction rules'
# values are set here. Cells draw their slow-corner power at the default
# activity, each SRAM 6 mW, and each tile an estimate until its own power
# run gives a figure. The grid is fed over its M9 pins, and the top's share
# of the drop is 2% of the supply.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply_volts 0.63
set sram_mw 6.0
set tile_mw 30.0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set mw [expr {[$master getName] eq "correlator_tile" ? $tile_mw : $sram_mw}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}] -corner slow
  }
}
set drop_limit_pct 2.0
set drop_report [open $reports/4_place.ir.rpt w]
set drop_failures 0
foreach net {VDD VSS} {
  set net_volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $net_volts -corner slow
  set voltage_file $reports/4_place.$net.voltage.csv
  analyze_power_grid -net $net -corner slow -voltage_file $voltage_file

  # Find the worst node
  set worst_drop 0.0
  set worst_node ""
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {abs($volts - $net_volts)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_node "$inst $terminal $layer ($x, $y)"
    }
  }
  close $channel
  if {$worst_node eq ""} {
    utl::error FLW 981 "place: no nodes in $voltage_file"
  }
  set drop_pct [expr {100.0 * $worst_drop / $supply_volts}]
  set verdict [expr {$drop_pct <= $drop_limit_pct ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr drop_failures
  }
  set line [format "%s worst drop %.2f mV (%.2f%% of %.2f V, limit %.1f%%) %s at %s" \
    $net [expr {1000 * $worst_drop}] $drop_pct $supply_volts $drop_limit_pct $verdict $worst_node]
  puts $drop_report $line
  puts "place: $line"
}
close $drop_report

save_stage 4_place
puts [format "place: done in %.0f s, %d drop failures" \
  [expr {([clock milliseconds] - $stage_start) / 1000.0}] $drop_failures]
