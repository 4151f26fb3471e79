# Stage reports

# Report timing at the slow corner, area and threshold voltages
# Clocks are ideal until the tree is built; OCV and uncertainty come from the SDC.
proc report_stage {stage} {
  set dir $::build_dir/reports
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set block [ord::get_db_block]

  report_checks -path_delay max -scenes slow -group_path_count 20 -format summary > $dir/${stage}_paths.rpt
  report_checks -path_delay max -scenes slow -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $dir/${stage}_worst.rpt
  report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 > $dir/${stage}_hold.rpt
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]

  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set cell_area 0.0
  set cells 0
  set taps 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }

  set summary [open $dir/${stage}_summary.rpt w]
  foreach {label value} [list \
      setup_wns_ps [format %.1f $setup_wns] \
      setup_tns_ps [format %.1f $setup_tns] \
      hold_wns_ps [format %.1f $hold_wns] \
      cells $cells \
      taps $taps \
      cell_area_um2 [format %.1f $cell_area] \
      core_area_um2 [format %.1f $core_area] \
      utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]] \
      slvt_pct [format %.2f [expr {100.0 * $slvt / max($cells, 1)}]]] {
    puts $summary "$label $value"
    puts "report: $stage $label $value"
  }
  close $summary
}

# Draw the placed cells and pins
# Each box is written as kind x0 y0 x1 y1 in um, and draw_layout.py paints
# them in that order, so pins come last and stay visible.
proc write_layout_picture {stage pixels_per_um} {
  set dir $::build_dir/reports
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set boxes_path $dir/${stage}_layout.boxes
  set channel [open $boxes_path w]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $channel "die 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
  puts $channel [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
      set kind flop
    } elseif {[string match ICG* $name]} {
      set kind gate
    } elseif {[string match TIE* $name]} {
      set kind tie
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  close $channel
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  puts [exec $python flow/common/draw_layout.py $boxes_path $dir/${stage}_layout.png $pixels_per_um]
}
