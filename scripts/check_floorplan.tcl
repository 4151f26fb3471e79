# Floorplan and scan check

set block $::env(BLOCK)
set database $::env(DATABASE)
source flow/common/settings.tcl

set failures 0
set failed_checks [list]

proc fail {check reason} {
  puts "check: FAIL $check: $reason"
  incr ::failures
  lappend ::failed_checks $check
}

proc pass {check detail} {
  if {$check in $::failed_checks} {
    puts "check: $check: $detail"
  } else {
    puts "check: pass $check: $detail"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    return -1
  }
  return $number
}

# Read the locked layer limits
set limits_file signoff/$block.limits.toml
if {![file exists $limits_file]} {
  puts "check: FAIL limits: $limits_file is missing"
  exit 1
}
set channel [open $limits_file]
set limits_text [read $channel]
close $channel
if {![regexp -line {^\s*top_layer\s*=\s*"(M[0-9]+)"} $limits_text -> locked_top] ||
    ![regexp -line {^\s*top_supply_layer\s*=\s*"(M[0-9]+)"} $limits_text -> locked_supply]} {
  puts "check: FAIL limits: no top_layer or top_supply_layer in $limits_file"
  exit 1
}
puts "check: $block, $database, locked layers $locked_top and $locked_supply"

# Hold the flow settings to the locked layers
if {[layer_number [setting top_layer]] > [layer_number $locked_top]} {
  fail settings "signal layers reach [setting top_layer], above the locked $locked_top"
} else {
  pass settings "signal layers up to [setting top_layer], supply up to [setting supply_layer]"
}
if {[layer_number [setting supply_layer]] > [layer_number $locked_supply]} {
  fail settings "supply layer [setting supply_layer] is above the locked $locked_supply"
}

if {![file exists $database]} {
  puts "check: FAIL database: $database is missing"
  exit 1
}
read_db $database
set chip_block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$chip_block getDieArea]
set core [$chip_block getCoreArea]

# Check utilization
set cell_area 0
set unplaced 0
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
if {$unplaced > 0} {
  fail placement "$unplaced instances are not placed"
} else {
  pass placement "[llength [$chip_block getInsts]] instances placed"
}
if {[dict exists [dict get $flow_settings $block] placed_utilization]} {
  set target [expr {100.0 * [setting placed_utilization]}]
  set tolerance [expr {100.0 * [setting utilization_tolerance]}]
  if {abs($utilization - $target) > $tolerance} {
    fail utilization [format "%.1f%%, target %.1f%% +/- %.0f points" $utilization $target $tolerance]
  } else {
    pass utilization [format "%.1f%%, target %.1f%% +/- %.0f points" $utilization $target $tolerance]
  }
} else {
  pass utilization [format "%.1f%% (no target at this level)" $utilization]
}

# Check macros
set macros 0
foreach inst [$chip_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail macro "$name is [$inst getOrient], not upright (R0 or MY)"
  }
}
pass macro "$macros macros looked at"

# Find the edge of a pin box
proc pin_edge {box} {
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# Read the pin order file
source flow/common/pin_file.tcl
set pin_file [expr {[info exists ::env(PIN_FILE)] ? $::env(PIN_FILE) : "constraints/$block.pins"}]
if {[catch {read_pin_file $pin_file} pin_plan]} {
  fail pins $pin_plan
  set pin_plan [dict create edges {} groups {} ports {}]
}

# Report the first few of many pin failures
proc pin_fault {kind reason} {
  dict incr ::pin_faults $kind
  if {[dict get $::pin_faults $kind] <= 10} {
    fail pins $reason
  }
}
set pin_faults [dict create]

# Check pin edges and layers against the file
set top_number [layer_number [setting top_layer]]
set supply_number [layer_number [setting supply_layer]]
set pins 0
set placed [dict create]
foreach bterm [$chip_block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail pins "$name has no pin"
    continue
  }
  if {!$supply} {
    if {[dict exists $pin_plan ports $name]} {
      lassign [dict get $pin_plan ports $name] planned_edge group planned_layer
    } else {
      pin_fault absent "$name is not in $pin_file"
      set planned_edge ""
    }
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {[layer_number $layer] > $supply_number} {
          fail layers "supply pin $name is on $layer, above [setting supply_layer]"
        }
        continue
      }
      incr pins
      if {[layer_number $layer] > $top_number} {
        fail layers "pin $name is on $layer, above [setting top_layer]"
      }
      set edge [pin_edge $box]
      set along [expr {$edge in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
      dict lappend placed $edge [list $along $name]
      if {$planned_edge eq ""} {
        continue
      }
      if {$edge ne $planned_edge} {
        pin_fault edge "$name is on the $edge edge, $planned_edge in $pin_file"
      }
      if {$layer ne $planned_layer} {
        pin_fault layer "$name is on $layer, $planned_layer in $pin_file"
      }
    }
  }
}
foreach name [dict keys [dict get $pin_plan ports]] {
  if {[$chip_block findBTerm $name] eq "NULL"} {
    pin_fault port "$name of $pin_file is not a port of $block"
  }
}

# Check the order along each edge
# Ports that sit on another edge than the file's are left out of both lists,
# since the edge item above has reported them.
dict for {edge planned_names} [dict get $pin_plan edges] {
  set actual [list]
  set on_edge [dict create]
  if {[dict exists $placed $edge]} {
    foreach item [lsort -integer -index 0 [dict get $placed $edge]] {
      set name [lindex $item 1]
      if {[dict exists $pin_plan ports $name] && [lindex [dict get $pin_plan ports $name] 0] eq $edge} {
        lappend actual $name
        dict set on_edge $name 1
      }
    }
  }
  set planned [list]
  foreach name $planned_names {
    if {[dict exists $on_edge $name]} {
      lappend planned $name
    }
  }
  for {set i 0} {$i < [llength $planned]} {incr i} {
    if {[lindex $actual $i] ne [lindex $planned $i]} {
      pin_fault order "$edge edge: place [expr {$i + 1}] holds [lindex $actual $i], [lindex $planned $i] in $pin_file"
      break
    }
  }
}
dict for {kind count} $pin_faults {
  if {$count > 10} {
    fail pins "$count $kind differences from $pin_file in all, the first 10 shown"
  }
}
pass pins "$pins signal pin shapes looked at against [dict size [dict get $pin_plan ports]] ports of $pin_file"

# Read the layers of a routed wire
proc wire_layers {wire} {
  set layers [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# Check wires and route guides against the layer limits
set high_nets [dict create]
set wired 0
set guided 0
foreach net [$chip_block getNets] {
  set name [$net getName]
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_number : $top_number}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {[layer_number $layer] > $limit} {
        dict set high_nets $name $layer
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    foreach layer [wire_layers $wire] {
      if {[layer_number $layer] > $limit} {
        dict set high_nets $name $layer
      }
    }
  }
  foreach guide [$net getGuides] {
    incr guided
    set layer [[$guide getLayer] getName]
    if {[layer_number $layer] > $limit} {
      dict set high_nets $name $layer
    }
  }
}
dict for {net layer} $high_nets {
  fail layers "net $net reaches $layer"
}
pass layers "$wired routed nets and $guided route guides within the layer limits"

# Check scan flops
set scan_flops 0
set plain_flops 0
set open_scan 0
foreach inst [$chip_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail scan "[$inst getName] is a $master without scan"
    }
  } elseif {[string match SDF* $master]} {
    incr scan_flops
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        incr open_scan
      }
    }
  }
}
if {$plain_flops > 0} {
  fail scan "$plain_flops flops without scan"
}
if {$open_scan > 0} {
  fail scan "$open_scan SE or SI pins are open"
}
if {$scan_flops == 0} {
  fail scan "no scan flops"
}
pass scan "$scan_flops scan flops, $plain_flops without scan"
puts "check: not judged here: chain order and balance, since the chains are stitched after placement"

# Check the top's keep-out and channels
if {[dict exists [dict get $flow_settings $block] keepout]} {
  lassign [setting keepout] keepout_width keepout_height
  set x0 [expr {[$die xMax] - round($keepout_width * $dbu)}]
  set y1 [expr {[$die yMin] + round($keepout_height * $dbu)}]
  proc in_keepout {box} {
    return [expr {[$box xMax] > $::x0 && [$box yMin] < $::y1}]
  }
  set intruders 0
  foreach inst [$chip_block getInsts] {
    if {[in_keepout [$inst getBBox]]} {
      incr intruders
      if {$intruders <= 5} {
        fail keepout "instance [$inst getName] lies in the keep-out"
      }
    }
  }
  foreach bterm [$chip_block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[in_keepout $box]} {
          incr intruders
          fail keepout "pin [$bterm getName] lies in the keep-out"
        }
      }
    }
  }
  foreach net [$chip_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[in_keepout $box]} {
          incr intruders
          fail keepout "net [$net getName] has a wire in the keep-out"
        }
      }
    }
    foreach guide [$net getGuides] {
      if {[in_keepout [$guide getBox]]} {
        incr intruders
        fail keepout "net [$net getName] has a route guide in the keep-out"
        break
      }
    }
  }
  if {$intruders == 0} {
    pass keepout "$keepout_width x $keepout_height um south-east corner is clear"
  }

  set tiles [list]
  foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] getName] eq "correlator_tile"} {
      set box [$inst getBBox]
      lappend tiles [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  if {[llength $tiles] < 2} {
    fail channels "[llength $tiles] tiles found, expected a row"
  }
  set widest 0
  for {set i 1} {$i < [llength $tiles]} {incr i} {
    set gap [expr {[lindex $tiles $i 0] - [lindex $tiles [expr {$i - 1}] 1]}]
    set widest [expr {max($widest, $gap)}]
    if {[um $gap] > [setting channel_max]} {
      fail channels [format "%.2f um between %s and %s, limit %s um" [um $gap] \
        [lindex $tiles [expr {$i - 1}] 2] [lindex $tiles $i 2] [setting channel_max]]
    }
  }
  pass channels [format "%d tiles, widest channel %.2f um" [llength $tiles] [um $widest]]
}

if {$failures > 0} {
  puts "check: $block FAILED with $failures failures"
  exit 1
}
puts "check: $block passed"
