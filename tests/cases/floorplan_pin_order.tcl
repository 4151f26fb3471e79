# Tile database with pins out of order and on the wrong layer

# Swap the places of history_even_rd[0] and history_even_rd[1], both on M3,
# and move history_even_wr[5] from M5 to M3 where it stands, so that the
# floorplan check must report an order and a layer difference from the pin
# order file.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc pin_box {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Place a pin on a layer with its centre and size in um
proc move_pin {name layer box} {
  lassign $box x0 y0 x1 y1
  set location [list [expr {($x0 + $x1) / 2.0 / $::dbu}] [expr {($y0 + $y1) / 2.0 / $::dbu}]]
  set size [list [expr {($x1 - $x0) / double($::dbu)}] [expr {($y1 - $y0) / double($::dbu)}]]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
  puts "test: $name on $layer at $location um"
}

# Swap two read pins
set first [pin_box {history_even_rd[0]}]
set second [pin_box {history_even_rd[1]}]
move_pin {history_even_rd[0]} [lindex $second 0] [lrange $second 1 end]
move_pin {history_even_rd[1]} [lindex $first 0] [lrange $first 1 end]

# Move a write pin to M3
set write [pin_box {history_even_wr[5]}]
move_pin {history_even_wr[5]} M3 [lrange $write 1 end]

write_db $::env(BAD_DATABASE)
puts "test: wrote $::env(BAD_DATABASE)"
