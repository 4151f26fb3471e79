# Tile netlist with a delay chain

# Put a chain of hold buffers ahead of the D pin of the accumulator's top bit,
# so that flat timing must find a setup miss inside every tile and nets that
# the tile's SPEF does not annotate.
set netlist $::env(NETLIST)
set bad_netlist $::env(BAD_NETLIST)
set length 16

# Read the tile netlist
set channel [open $netlist]
set text [read $channel]
close $channel
puts "test: read $netlist"

# Find the register and its data net
set register {\word[0].u_accumulator.accumulator[43]$_SDFF_PP0_ }
set start [string first $register $text]
if {$start < 0} {
  puts "test: FAIL, no register $register in $netlist"
  exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regexp {\.D\(([^()]+)\)} $instance connection data]} {
  puts "test: FAIL, $register has no D connection"
  exit 1
}
set data [string trim $data]

# Build the chain
set wires {}
set cells {}
set from $data
for {set stage 0} {$stage < $length} {incr stage} {
  set to delay_chain_$stage
  append wires " wire $to;\n"
  append cells " HB4xp67_ASAP7_75t_R delay_chain_cell_$stage (.A($from),\n    .Y($to));\n"
  set from $to
}
set instance [string map [list $connection ".D($from)"] $instance]
set text [string replace $text $start $end "$instance\n$cells"]

# Declare the new nets beside the first wire
set first [string first "\n wire " $text]
set text [string replace $text $first $first "\n$wires"]

# Write the copy
file mkdir [file dirname $bad_netlist]
set channel [open $bad_netlist w]
puts -nonewline $channel $text
close $channel
puts "test: put $length HB4xp67 cells between $data and the D pin of [string trim $register]"
puts "test: wrote $bad_netlist"
