# Top ECO on the routed database

source flow/common/setup.tcl
set stage_start [clock milliseconds]
set ::clock_tree_built 1
open_stage 5_route
set_dont_use $dont_use_cells

set top [ord::get_db_block]
set reports $build_dir/reports

# Time the routed wires
# The platform gives M8 and M9 no resistance, so the extraction rules'
# values are set first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef_file $build_dir/5_eco_before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_stage 5_eco_before

# Record every cell and connection
proc net_pins {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$top getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$top getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Find the arrival of a rising clock at a pin, in ps by corner
proc pin_arrival {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    utl::error FLW 962 "eco: clk does not reach $pin_name"
  }
  return [dict map {corner seconds} [dict get $times clk] {expr {$seconds * 1e12}}]
}

# Read the tile's mean insertion from its view of a corner
proc tile_mean_insertion_ps {corner} {
  set channel [open $::tile_abstract_dir/correlator_tile_$corner.lib]
  set text [read $channel]
  close $channel
  set total 0.0
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 963 "eco: no ${kind}_clock_tree_path in the tile's $corner view"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2.0}]
}

# Retune the macro clock chains on the extracted wires
# The chains were tuned on placement estimates with clock wires on M5, and
# their long wires were routed higher and came out up to 35 ps faster. Each
# chain gains or loses a BUFx4 ahead of its last buffer for every 17 ps of
# error, taken for a tile as the mean of its errors at SS and FF and for an
# SRAM at FF, scaled to SS.
set latency [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner $corners {
  set times [list]
  dict for {pin by_corner} [dict get $latency clk] {
    lappend times [expr {[dict get $by_corner $corner] * 1e12}]
  }
  set register_mean($corner) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
global_route -start_incremental
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chain_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set retuned 0
foreach macro [$top getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set tile [expr {[[$macro getMaster] getName] eq "correlator_tile"}]
  set arrival [pin_arrival [$macro getName]/clk]
  set errors [list]
  foreach corner $corners {
    if {$tile} {
      set lead [tile_mean_insertion_ps $corner]
    } else {
      set lead [expr {50.0 * $register_mean($corner) / $register_mean(fast)}]
    }
    lappend errors [expr {[dict get $arrival $corner] - ($register_mean($corner) - $lead)}]
  }
  set error [expr {[tcl::mathop::+ {*}$errors] / double([llength $errors])}]

  # Hold an SRAM to its lead at FF, where its inputs' hold is decided
  if {!$tile} {
    set error [expr {[lindex $errors end] * $register_mean(slow) / $register_mean(fast)}]
  }
  set steps [expr {max(-4, min(4, round(-$error / 17.0)))}]
  set last [[[$macro findITerm clk] getNet] getFirstOutput]
  if {$steps == 0 || $last eq "NULL"} {
    continue
  }
  set last_inst [$last getInst]
  set base [string map {. _} [$macro getName]]
  for {set step 0} {$step < abs($steps)} {incr step} {
    set input [$last_inst findITerm A]
    set input_net [$input getNet]
    if {$steps > 0} {

      # Insert a buffer ahead of the last one
      set buffer [odb::dbInst_create $top $chain_buffer ${base}_clock_trim_$step]
      lassign [$last_inst getLocation] x y
      $buffer setLocation $x [expr {$y + ($step + 1) * $dbu}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $top ${base}_clock_trim_$step]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      $input connect $net
    } else {

      # Remove the BUFx4 stage ahead of the last buffer
      set previous [$input_net getFirstOutput]
      if {$previous eq "NULL"} {
        break
      }
      set previous_inst [$previous getInst]
      if {[[$previous_inst getMaster] getName] ne "BUFx4_ASAP7_75t_L" ||
          ![string match *_clock_* [$previous_inst getName]] ||
          [llength [$input_net getITerms]] != 2} {
        break
      }
      set upstream [[$previous_inst findITerm A] getNet]
      $input disconnect
      odb::dbInst_destroy $previous_inst
      odb::dbNet_destroy $input_net
      $input connect $upstream
    }
  }
  incr retuned
  puts [format "eco: %s clock %+.1f ps off (%s), %+d chain buffers" [$macro getName] $error \
    [join [lmap value $errors {format %+.1f $value}] " "] $steps]
}
puts "report: 5_eco chains_retuned $retuned"

# Repair slew, setup and hold on the extracted wires
# The margin of 10 ps covers the step from this session's timing to the
# sign-off timer's. Port paths differ most, by about 5 ps, because with two
# corners loaded the mean clock arrival picks another reference register.
# Setup keeps 5 ps, as at the earlier stages.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 5

# Place the new cells without moving the routed ones
# Every cell that was there is locked while the new ones are legalized,
# so that only the new cells' nets need wires.
set locked [list]
foreach inst [$top getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find what changed
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$top getNets] {
  if {![$net isSpecial] && (![dict exists $nets_before [$net getName]] ||
      [dict get $nets_before [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] 1
  }
}
if {$moved > 0} {
  utl::error FLW 960 "eco: $moved routed cells moved"
}
puts "report: 5_eco cells_added $added"
puts "report: 5_eco cells_resized $resized"
puts "report: 5_eco nets_changed [dict size $touched]"

# Keep the routed database when nothing changed
# extract_parasitics has dropped the router's patches from the wires in
# memory, so the routed database is copied rather than saved again.
if {$added == 0 && $resized == 0} {
  puts "report: 5_eco nets_stripped 0"
  report_stage 5_eco
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
  puts [format "eco: nothing to repair, done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
  exit
}

# Route every net again from its guides
# A detailed route read from a database reroutes every net from its guides,
# and old wires left in place are taken as shorts (nearly 800,000 markers in
# the first pass). The wires are stripped and the guides kept, so the
# untouched nets follow their old paths.
global_route -end_incremental -allow_congestion
set stripped 0
foreach net [$top getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "report: 5_eco nets_stripped $stripped"
set_thread_count 8
set drc_file $reports/5_eco_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -save_guide_updates -verbose 1
set_thread_count 4

# Count what the router left
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
set antenna_nets [check_antennas -report_file $reports/5_eco_antenna.rpt]
puts "report: 5_eco router_violations $violations"
puts "report: 5_eco antenna_nets $antenna_nets"
if {$violations > 0} {
  utl::error FLW 961 "eco: the router left $violations violations"
}

# Save the routed database before extraction
# extract_parasitics drops the router's patches from the wires in memory.
# Saved after it, the first ECO's database streamed a GDS with 16,088
# V1.M2.EN.2 and 1,070 M3.S.6 markers.
save_stage 5_eco

# Time the patched wires
set spef_file $build_dir/5_eco.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_stage 5_eco
puts [format "eco: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
