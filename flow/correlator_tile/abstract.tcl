# Tile abstract

source flow/common/setup.tcl

if {[llength $corners] != 1} {
  utl::error FLW 940 "abstract: set CORNERS to one corner, not $corners"
}
set corner [lindex $corners 0]
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Read the tile without port drivers
# write_timing_model would count the clock port's driving cell into every
# arc, so the SDC leaves set_driving_cell out while this flag is set.
# Before the tree clocks are ideal and wires are estimated from placement.
# On a routed database the tree is propagated, so the view carries the
# insertion delay, and the wires are extracted.
read_db $build_dir/$source_stage.odb
set_parasitics
set_layers
set routed [expr {[string match 6_* $source_stage] || [string match 5_route* $source_stage]}]
set ::clock_tree_built [expr {$routed || [string match 4_cts* $source_stage]}]
set ::writing_timing_model 1
read_sdc $func_sdc
if {$routed} {
  set spef_file $abstract_dir/${block}_$corner.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# Input slews of the view
# write_timing_model gives every arc one value, taken at the slew that the SDC
# sets at the port. Setup is taken at the largest slew that the top may bring
# and hold at none, so that the view is safe for any slew up to that limit,
# and each input pin of the view carries the limit as its max_transition, so
# that the top's repairs and its sign-off keep to it. The history inputs come
# straight from the SRAMs' outputs, whose slews reach about 350 ps at SS; the
# other inputs come from buffered top wires.
set history_slew 400
set input_slew 80
set history_inputs [get_ports {history_even_rd[*] history_odd_rd[*]}]
set other_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "clk" || [string match history_* $name]} continue
  lappend other_inputs $port
}
set_input_transition -max $history_slew $history_inputs
set_input_transition -max $input_slew $other_inputs
set_input_transition -min 0 [concat $history_inputs $other_inputs]

# Add the slew limit to each input pin of the view that is a signal port, so
# the clock and the supplies keep none
set slew_limits [dict create]
foreach port $history_inputs { dict set slew_limits [get_full_name $port] $history_slew }
foreach port $other_inputs { dict set slew_limits [get_full_name $port] $input_slew }

proc limit_input_slews {lib_file slew_limits} {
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
      if {[dict exists $slew_limits $pin]} {
        lappend out "${indent}max_transition : [dict get $slew_limits $pin];"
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
set limited [limit_input_slews $lib_file $slew_limits]
set expected [dict size $slew_limits]
if {$limited != $expected} {
  utl::error FLW 941 "abstract: limited the slew of $limited input pins, not $expected"
}
puts "abstract: wrote $lib_file from $source_stage, input slews limited to $input_slew ps and $history_slew ps at the history inputs"

# Write the LEF once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$block.lef
  puts "abstract: wrote $abstract_dir/$block.lef"
}
