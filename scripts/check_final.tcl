# Final database checks

set block $::env(BLOCK)
set database $::env(DATABASE)
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "slvt utilization aspect floorplan clocks"}]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]

set failures 0

proc fail {check reason} {
  puts "check: FAIL $check: $reason"
  incr ::failures
}

proc pass {check detail} {
  puts "check: pass $check: $detail"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc finish {} {
  if {$::failures > 0} {
    puts "check: $::block FAILED with $::failures failures"
    exit 1
  }
  puts "check: $::block passed"
  exit 0
}

puts "check: $block, $database, checks: $checks"
if {![file exists $database]} {
  fail database "$database is missing"
  exit 1
}

# Run the floorplan check on the final database
# Its utilization counts fillers, which fill every row of a final database,
# so only its pin, keep-out and channel items are taken here.
if {"floorplan" in $checks} {
  set items [expr {$block eq "correlator" ? {pins keepout channels} : {pins}}]
  puts "check: running the floorplan check for $items"
  catch {exec $openroad -threads 2 -exit -no_init scripts/check_floorplan.tcl 2>@1} output
  file mkdir $::env(BUILD_DIR)
  set log [open $::env(BUILD_DIR)/floorplan.log w]
  puts $log $output
  close $log
  foreach item $items {
    set failed [regexp -all -line -inline "^check: FAIL $item: .*\$" $output]

    # Leave route guides to the routed-wire check below
    # A guide is a global-route cell, which can overlap the keep-out edge by
    # less than a track while the wire that it led stays outside.
    set guides [lsearch -all -inline $failed "* has a route guide in the keep-out"]
    set failed [lsearch -all -inline -not $failed "* has a route guide in the keep-out"]
    if {[llength $failed] == 0 && [llength $guides] > 0} {
      set nets [lmap line [lrange $guides 0 4] {lindex [regexp -inline {net (\S+) has} $line] 1}]
      pass $item "no cells, pins or special wires; route guides of [join $nets {, }] reach it, and the routed wires are judged below"
    } elseif {[llength $failed] > 0} {
      set first [string range [lindex $failed 0] [string length "check: FAIL $item: "] end]
      fail $item [expr {[llength $failed] > 1 ? "$first, and [expr {[llength $failed] - 1}] more" : $first}]
    } elseif {[regexp -line "^check: pass $item: (.*)\$" $output -> detail]} {
      pass $item $detail
    } else {
      fail $item "the floorplan check gave no verdict on it, see $::env(BUILD_DIR)/floorplan.log"
    }
  }
}

source flow/common/setup.tcl
set_thread_count 2
read_db $database
set top [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$top getDieArea]
set core [$top getCoreArea]

# Count standard cells by class and threshold voltage
# Taps and fillers are told apart by their LEF class (CORE WELLTAP and CORE
# SPACER), and the tiles and SRAMs by their BLOCK class.
set cells 0
set slvt 0
set cell_area 0.0
set skipped [dict create]
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER}} {
    dict incr skipped [expr {[$master isBlock] ? "BLOCK" : $type}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "check: $cells standard cells counted; not counted: [join [lmap {kind count} $skipped {format "%d %s" $count $kind}] {, }]"

# Check the SLVT share
if {"slvt" in $checks} {
  if {$cells == 0} {
    fail slvt "no standard cells found"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    set figure [format "%d of %d standard cells are SLVT (%.2f%%), limit 25%%; taps, fillers, tiles and SRAMs not counted" \
      $slvt $cells $share]
    if {$share > 25.0} {
      fail slvt $figure
    } else {
      pass slvt $figure
    }
  }
}

# Check the tile utilization
# The final figure is held to 58% at most. The floorplan check's tolerance
# of three points serves placement, before the tree and hold buffers are in.
if {"utilization" in $checks} {
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  if {$block eq "correlator_tile"} {
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set figure [format "%.1f%% (%.1f um2 of standard cells without taps and fillers in a %.1f um2 core), target 58%%" \
      $utilization $cell_area $core_area]
    if {$cells == 0 || $core_area <= 0} {
      fail utilization "no cells or no core area found"
    } elseif {$utilization > 58.0} {
      fail utilization $figure
    } else {
      pass utilization $figure
    }
  } else {
    set macro_area 0.0
    foreach inst [$top getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
      }
    }
    pass utilization [format "%.1f%% of the core outside the tiles and SRAMs (%.1f um2 of standard cells in %.1f um2); figure only, the specification sets no utilization for the top" \
      [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}]]
  }
}

# Check the outline aspect
# About 3:2 is read as nearer to 3:2 than to 4:3 or 5:3, a ratio between
# 17:12 and 19:12, with the die wider than it is high.
if {"aspect" in $checks} {
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set figure [format "die %.3f x %.3f um, width to height %.3f:1" $width $height [expr {$width / $height}]]
  if {$width <= 0 || $height <= 0} {
    fail aspect "the die has no area"
  } elseif {$block ne "correlator"} {
    pass aspect "$figure; figure only, the specification sets no aspect for the tile"
  } elseif {$width / $height < 17.0 / 12 || $width / $height > 19.0 / 12} {
    fail aspect "$figure, against about 3:2 wide (1.417 to 1.583)"
  } else {
    pass aspect "$figure, about 3:2 wide (1.417 to 1.583)"
  }
}

# Check the routed wires against the keep-out
# The floorplan check sees special wires and route guides, but not the
# detailed routes, which are read here point by point. A rectilinear wire
# that enters a corner region has a vertex in it, so the points, widened by
# half the layer's wire width, suffice.
if {"floorplan" in $checks && $block eq "correlator"} {
  lassign [setting keepout] keepout_width keepout_height
  set keepout_x [expr {[$die xMax] - round($keepout_width * $dbu)}]
  set keepout_y [expr {[$die yMin] + round($keepout_height * $dbu)}]
  set routed 0
  set intruders [list]
  set decoder [odb::dbWireDecoder]
  set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
  set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
  foreach net [$top getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin $wire
    set half 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $paths} {
        set half [expr {[[$decoder getLayer] getWidth] / 2}]
      } elseif {$opcode in $points} {
        lassign [$decoder getPoint] x y
        if {$x + $half > $keepout_x && $y - $half < $keepout_y} {
          lappend intruders [$net getName]
          break
        }
      }
    }
  }
  if {$routed == 0} {
    fail keepout_routing "no routed signal nets found"
  } elseif {[llength $intruders] > 0} {
    fail keepout_routing "[llength $intruders] of $routed routed nets enter the $keepout_width x $keepout_height um keep-out, first [lindex $intruders 0]"
  } else {
    pass keepout_routing "none of $routed routed signal nets enters the $keepout_width x $keepout_height um keep-out"
  }
}

if {"clocks" ni $checks} {
  puts "check: clocks not checked in this run"
  finish
}

# Time the final database on extracted wires
# The tile is read without port drivers, as its timing view is written, so
# that its insertion delay counts from its clock pin. The platform gives M8
# and M9 no resistance, so the extraction rules' values are set first.
set_parasitics
set ::clock_tree_built 1
set ::writing_timing_model [expr {$block eq "correlator_tile"}]
read_sdc $func_sdc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef_file $build_dir/final.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
puts "check: parasitics extracted and read at $corners"

# Find the registers on port paths
set clock_ports [list]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports [list]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni [concat $clock_ports scan_en]} {
    lappend ports $port
  }
}
set macros [::clock_arrival::macros]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] [get_fanin -to $ports -startpoints_only -flat]] {
  if {[[[$pin instance] cell] name] ni $macros} {
    regsub {/[^/]+$} [get_full_name $pin] {} inst_name
    dict set port_registers $inst_name/CLK 1
  }
}

# Report insertion and skew at the port registers
set latency [::clock_arrival::latencies $macros]
puts "check: [llength $ports] timed ports besides clocks and scan_en"
set register_mean [dict create]
foreach clock [lmap clock [all_clocks] {get_property $clock name}] {
  foreach corner $corners {
    if {![dict exists $latency $clock]} {
      fail port_registers_${clock}_$corner "$clock reaches no register"
      continue
    }
    set all [list]
    set at_ports [list]
    dict for {pin times} [dict get $latency $clock] {
      set time [expr {[dict get $times $corner] * 1e12}]
      lappend all $time
      if {[dict exists $port_registers [get_full_name $pin]]} {
        lappend at_ports $time
      }
    }
    dict set register_mean $clock $corner [mean $all]
    if {[llength $at_ports] == 0} {
      fail port_registers_${clock}_$corner "no port registers found on $clock"
      continue
    }
    set low [tcl::mathfunc::min {*}$at_ports]
    set high [tcl::mathfunc::max {*}$at_ports]
    pass port_registers_${clock}_$corner [format "%d registers at %.1f to %.1f ps, skew %.1f ps, at most %.1f ps from the mean of all %d registers (%.1f ps); figures only, the specification gives no skew limit" \
      [llength $at_ports] $low $high [expr {$high - $low}] \
      [expr {max($high - [mean $all], [mean $all] - $low)}] [llength $all] [mean $all]]
  }
}

# Read the tile's clock tree window from its timing views
# Each view gives the earliest and latest register behind the clk pin as
# min_clock_tree_path and max_clock_tree_path. The top's tree takes the
# latest one of the slow view as the tile's insertion delay.
set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $tile_abstract_dir}]
set window [dict create]
foreach corner $corners {
  set path $abstract_dir/correlator_tile_$corner.lib
  if {![file exists $path]} {
    fail tile_insertion_$corner "$path is missing"
    continue
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $side]
    if {[regexp $pattern $text -> value]} {
      dict set window $corner $side $value
    }
  }
  if {![dict exists $window $corner max] || ![dict exists $window $corner min]} {
    fail tile_insertion_$corner "no clock tree path on the clk pin in $path"
    dict unset window $corner
  }
}

# Compare the tile's registers with its timing views
# Every register must lie in the window that the top reads, or the top's
# timing and its tree rest on another tile.
if {$block eq "correlator_tile"} {
  dict for {corner limits} $window {
    set times [lmap {pin arrivals} [dict get $latency clk] {expr {[dict get $arrivals $corner] * 1e12}}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set figure [format "registers at %.1f to %.1f ps (mean %.1f ps) from the clk pin, view window %.1f to %.1f ps, whose latest end is %+.1f ps from the mean" \
      $low $high [mean $times] [dict get $limits min] [dict get $limits max] [expr {[dict get $limits max] - [mean $times]}]]
    if {$low < [dict get $limits min] || $high > [dict get $limits max]} {
      fail tile_insertion_$corner $figure
    } else {
      pass tile_insertion_$corner $figure
    }
  }
}

# Compare each tile's registers with the top's registers
# The specification gives no figure for it. The tile registers, at the clk
# pin arrival plus the view's window, are held to 5% of the period from the
# mean of the top's registers, the bar that sign-off holds the top's own port
# registers to, because the E1 to E2 and E3 to E4 paths run between them.
if {$block eq "correlator"} {
  set bar [expr {0.05 * [get_property [get_clocks clk] period]}]
  dict for {corner limits} $window {
    set worst 0.0
    set worst_tile ""
    set offsets [list]
    foreach inst [$top getInsts] {
      if {[[$inst getMaster] getName] ne "correlator_tile"} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times clk $corner]} {
        fail tile_clock_$corner "clk does not reach [$inst getName]/clk"
        continue
      }
      set arrival [expr {[dict get $times clk $corner] * 1e12}]
      set early [expr {$arrival + [dict get $limits min] - [dict get $register_mean clk $corner]}]
      set late [expr {$arrival + [dict get $limits max] - [dict get $register_mean clk $corner]}]
      lappend offsets [format "%s %+.0f to %+.0f" [$inst getName] $early $late]
      if {max(abs($early), abs($late)) > $worst} {
        set worst [expr {max(abs($early), abs($late))}]
        set worst_tile [$inst getName]
      }
    }
    if {[llength $offsets] == 0} {
      fail tile_clock_$corner "no tiles found"
      continue
    }
    set figure [format "tile registers up to %.1f ps from the top's register mean of %.1f ps (%s), limit %.1f ps; %s" \
      $worst [dict get $register_mean clk $corner] $worst_tile $bar [join $offsets {, }]]
    if {$worst > $bar} {
      fail tile_clock_$corner $figure
    } else {
      pass tile_clock_$corner $figure
    }
  }
}

finish
