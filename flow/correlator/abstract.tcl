# Top hand-off views

source flow/common/setup.tcl

if {[llength $corners] != 1} {
  utl::error FLW 940 "abstract: set CORNERS to one corner, not $corners"
}
set corner [lindex $corners 0]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Read the routed top without port drivers
# write_timing_model would count the clock port's driving cell into every
# arc, so the SDC leaves set_driving_cell out while this flag is set.
read_db $build_dir/6_final.odb
set_parasitics
set_layers
set ::clock_tree_built 1
set ::writing_timing_model 1
read_sdc $func_sdc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef_file $abstract_dir/${block}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# Input slews of the view
# write_timing_model takes every arc at the slew that the SDC sets at the port.
# Setup is taken at the largest slew that the chip may bring and hold at none,
# so that the view is safe for any slew up to that limit, and each signal
# input of the view carries the limit as its max_transition.
set input_slew 80
set signal_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend signal_inputs $port
  }
}
set_input_transition -max $input_slew $signal_inputs
set_input_transition -min 0 $signal_inputs

# Add the slew limit to each signal input pin of the view
proc limit_input_slews {lib_file pins slew} {
  set in [open $lib_file r]
  set lines [split [read $in] \n]
  close $in
  set out {}
  set pin ""
  set limited 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      if {$pin in $pins} {
        lappend out "${indent}max_transition : $slew;"
        incr limited
      }
      set pin ""
    }
  }
  set out_file [open $lib_file w]
  puts -nonewline $out_file [join $out \n]
  close $out_file
  return $limited
}

# Write the timing view of this corner
set_clock_latency -source 0 [all_clocks]
set lib_file $abstract_dir/${block}_$corner.lib
write_timing_model -scene $corner -library_name ${block}_$corner -cell_name $block $lib_file
set pins [lmap port $signal_inputs { get_full_name $port }]
set limited [limit_input_slews $lib_file $pins $input_slew]
if {$limited != [llength $pins]} {
  utl::error FLW 944 "abstract: limited the slew of $limited input pins, not [llength $pins]"
}
puts "abstract: wrote $lib_file, taken at $input_slew ps of input slew for setup and none for hold"

# Write the LEF once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$block.lef
  puts "abstract: wrote $abstract_dir/$block.lef"
}
