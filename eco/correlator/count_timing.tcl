# Top timing at the tile count pins

set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set tile_liberty $::env(TILE_LIBERTY)
set out $::env(OUT)

proc say {text} {
  puts "count: $::corner $text"
  flush stdout
}

proc stop {text} {
  puts "count: FAIL $::corner $text"
  flush stdout
  exit 1
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Check the inputs
if {$corner ni {SS FF}} {
  stop "unknown corner $corner"
}
set sdc [file normalize constraints/correlator.func.sdc]
foreach file [list $netlist $spef $tile_liberty $sdc] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}
say "top $netlist, $spef"
say "tile view $tile_liberty"

# Read the kit's Liberty, the SRAM's and the tile's view
suppress_msg 1212 1010
set library_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $library_dir/fakeram7_256x256.lib
read_liberty $tile_liberty

# Link the top with the tile as its view
read_verilog $netlist
if {[catch {link_design correlator} message] || ![sta::network_is_linked]} {
  stop "link: $message"
}
set tiles [get_cells -quiet -filter "ref_name == correlator_tile" *]
set count_pins [get_pins -quiet [lmap tile $tiles { string cat [get_full_name $tile]/count* }]]
if {[llength $tiles] != 8 || [llength $count_pins] != 64} {
  stop "link: [llength $tiles] tiles and [llength $count_pins] count pins, 8 and 64 expected"
}
say "linked correlator, [llength $tiles] tiles, [llength $count_pins] count pins"

# Source the SDC as sign-off does
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast} $corner] SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
read_spef $spef
if {[catch { source $sdc } message]} {
  stop "sdc: $message"
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again
# The timer keeps each net's reduced model from the SDC's arrival queries, and a load set afterwards would not reach it.
read_spef $spef

# Find the worst path through the given options, as slack, startpoint and endpoint
# The search gives one path for each group, so the worst is picked among them. Each search frees the paths of the one
# before, so only their figures are kept.
proc worst_path {side args} {
  set path ""
  foreach candidate [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$path eq "" || [$candidate slack] < [$path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    stop "no path found for $args"
  }
  return [list [$path slack] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}

proc describe {path} {
  lassign $path slack start end
  return "[ps $slack] ps, $start to $end"
}

# Report each count pin's load and slack
set side [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set channel [open $out w]
puts $channel [join {pin capacitance_ff slack_ps startpoint} \t]
set worst ""
foreach pin $count_pins {
  set port [get_lib_pins correlator_tile/[get_property $pin lib_pin_name]]
  set path [worst_path $side -to $pin]
  lassign $path slack start
  puts $channel [join [list [get_full_name $pin] [format %.4f [get_property $port capacitance]] [ps $slack] $start] \t]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst $path
  }
}
close $channel
say "$check worst at the count pins [describe $worst]"

# Report the worst paths into any tile pin and of the whole top
set tile_inputs [get_pins -quiet -filter "direction == input" [lmap tile $tiles { string cat [get_full_name $tile]/* }]]
say "$check worst at the tile inputs [describe [worst_path $side -to $tile_inputs]]"
say "$check worst of the top [describe [worst_path $side]]"
say "wrote $out"
say "done"
