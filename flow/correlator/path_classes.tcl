# Timing of the top's path classes

# Collect the endpoints of each class around the banks and tiles
# The read-data registers load the SRAM's outputs and the write-back
# registers drive its write data, either pin through at most one inverter or
# buffer, as bank_registers finds them.
proc path_class_pins {} {
  set block [ord::get_db_block]
  set classes [dict create write_back {} sram_inputs {} read_data {} tile_history {} tile_feeders {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set tile [expr {[$master getName] eq "correlator_tile"}]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $name eq "clk"} {
        continue
      }
      if {!$tile} {
        dict lappend classes sram_inputs [$inst getName]/$name
      } elseif {[string match history_* $name]} {
        dict lappend classes tile_history [$inst getName]/$name
      } elseif {[regexp {^(count|control_)} $name]} {
        dict lappend classes tile_feeders [$inst getName]/$name
      }
    }
  }
  dict for {bank sram} [find_banks $block] {
    foreach register [bank_registers $sram] {
      set d_net [[$register findITerm D] getNet]
      set reads_sram 0
      foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {$driver eq $sram || ([is_repeater $driver] && [string match *rd_out* [driver_input_net_pins $driver]])} {
            set reads_sram 1
          }
        }
      }
      set pin [string map {\\ {}} [$register getName]]/D
      if {$reads_sram} {
        dict lappend classes read_data $pin
      } elseif {[regexp {write_back} $pin]} {
        dict lappend classes write_back $pin
      }
    }
  }
  return $classes
}

# Name the pins on the input net of a one-input cell
proc driver_input_net_pins {inst} {
  set pins [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        lappend pins [[$other getMTerm] getName]
      }
    }
  }
  return $pins
}

# Report the worst setup at SS and hold at FF of each class
proc report_path_classes {stage} {
  set report [open $::build_dir/reports/${stage}_path_classes.rpt w]
  dict for {class pins} [path_class_pins] {
    if {[llength $pins] == 0} {
      utl::error FLW 990 "paths: no endpoints in class $class"
    }
    set line [format "paths: %s %-13s %5d endpoints" $stage $class [llength $pins]]
    foreach {delay scene label} {max slow setup min fast hold} {
      set worst 1e9
      set worst_pin ""
      set negative 0
      foreach path [find_timing_paths -path_delay $delay -to [get_pins $pins] -scenes $scene \
          -group_path_count [llength $pins] -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < 0.0} {
          incr negative
        }
        if {$slack < $worst} {
          set worst $slack
          set worst_pin [get_full_name [get_property $path endpoint]]
        }
      }
      if {$worst_pin eq ""} {
        utl::error FLW 991 "paths: class $class has no timed $label path at $scene"
      }
      append line [format ", %s %+.1f ps at %s (%s), %d negative" $label $worst \
        [expr {$scene eq "slow" ? "SS" : "FF"}] $worst_pin $negative]
    }
    puts $line
    puts $report $line
  }
  close $report
}

# Tell the timing repair's and 5_eco3's hold buffers
proc is_hold_buffer {inst} {
  return [expr {[regexp {^(hold|eco3_hold_)} [$inst getName]] && [is_repeater $inst]}]
}

# Count the hold buffers by the class of the pins they delay
# A buffer counts for every class among the loads at the end of its run of
# hold buffers.
proc report_hold_buffers {stage} {
  set block [ord::get_db_block]
  set class_of [dict create]
  dict for {class pins} [path_class_pins] {
    foreach pin $pins {
      dict set class_of $pin $class
    }
  }
  set counts [dict create]
  set total 0
  set table [open $::build_dir/reports/${stage}_hold_buffers.tsv w]
  puts $table "instance\tclasses"
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    incr total
    set classes [dict create]
    set frontier [list [[$inst findITerm Y] getNet]]
    while {[llength $frontier] > 0} {
      set next [list]
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set pin [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
          if {[is_hold_buffer $load]} {
            lappend next [[$load findITerm Y] getNet]
          } elseif {[dict exists $class_of $pin]} {
            dict set classes [dict get $class_of $pin] 1
          } elseif {[[$load getMaster] isBlock]} {
            dict set classes [expr {[[$load getMaster] getName] eq "correlator_tile" ? "tile_other" : "sram_other"}] 1
          } elseif {[regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
            dict set classes other_registers 1
          } else {
            dict set classes other_logic 1
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          dict set classes output_ports 1
        }
      }
      set frontier $next
    }
    foreach class [dict keys $classes] {
      dict incr counts $class
    }
    puts $table "[$inst getName]\t[join [lsort [dict keys $classes]] ,]"
  }
  close $table
  set report [open $::build_dir/reports/${stage}_hold_buffers.rpt w]
  set line "holds: $stage $total hold buffers"
  dict for {class count} $counts {
    append line ", $class $count"
  }
  puts $line
  puts $report $line
  close $report
}
