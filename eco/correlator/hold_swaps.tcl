# Top hold swaps at the ECO'd tile's outputs

# Flat timing of the closed top on the ECO'd tile lists each hold endpoint
# under the floor. Each one that is a register of the top gets the regular
# threshold voltage of its cell. The swap keeps the footprint and the pins,
# so no wire is routed again.
source eco/correlator/tile_views.tcl
source flow/common/setup.tcl
check_tile_reads
read_db $build_dir/frozen.odb
set top [ord::get_db_block]

# Collect the endpoints under the floor
set endpoints [dict create]
foreach list $::env(HOLD_LISTS) {
  set channel [open $list]
  gets $channel header
  if {$header ne "endpoint\tslack_ps\tstartpoint\tclass"} {
    utl::error FLW 986 "swaps: $list does not begin with the flat timing's header"
  }
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] pin slack start class
    if {![string is double -strict $slack]} {
      utl::error FLW 986 "swaps: cannot read '$line' in $list"
    }
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
  close $channel
}
puts "swaps: [dict size $endpoints] endpoints under the floor in $::env(HOLD_LISTS)"

# Swap each endpoint's register to the regular flavour
# An endpoint that the top cannot mend is listed and left, so that the top is
# still built and signed off, and flat timing of the swapped top fails on it.
proc leave {pin slack reason} {
  lappend ::left $pin
  puts "swaps: NOT MENDED $pin, hold $slack ps, $reason"
}
set swaps {}
set left {}
dict for {pin slack} $endpoints {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$top findInst $name]
  if {$inst eq "NULL"} {
    set inst [$top findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    leave $pin $slack "not on a cell of the top"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^((?:SDFH|DFFH)\w*_ASAP7_75t)_(L|SL|R)$} $master -> base flavour]} {
    leave $pin $slack "on $master, not a register"
    continue
  }
  if {$flavour eq "R" && ![dict exists $swaps $name]} {
    leave $pin $slack "on $master, already the slowest flavour"
    continue
  }
  if {[dict exists $swaps $name]} {
    continue
  }
  set slower [[ord::get_db] findMaster ${base}_R]
  if {$slower eq "NULL"} {
    utl::error FLW 987 "swaps: no master ${base}_R for $pin"
  }
  $inst swapMaster $slower
  dict set swaps $name [list $master ${base}_R $slack]
  puts "swaps: $name $master to ${base}_R, hold $slack ps"
}
puts "report: top_eco hold_swaps [dict size $swaps]"
puts "report: top_eco hold_left [llength $left]"

# Save the database, DEF and netlist
set channel [open $build_dir/reports/hold_swaps.tsv w]
puts $channel [join {instance was now slack_ps} \t]
dict for {name row} $swaps {
  puts $channel [join [concat $name $row] \t]
}
close $channel
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set fillers [list]
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build_dir/6_final.v
puts "swaps: wrote $build_dir/6_final.odb"
