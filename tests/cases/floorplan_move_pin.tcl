# Tile database with a misplaced pin

# Move history_even_rd[0] from the north edge to the middle of the west edge
# on M4, so that the floorplan check must reject the copy.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set y [expr {[$die dy] / 2.0 / $dbu + 0.012}]
place_pin -pin_name {history_even_rd[0]} -layer M4 -location [list 0.1 $y] -pin_size {0.2 0.024} \
  -force_to_die_boundary -placed_status
puts "test: moved history_even_rd\[0\] to the west edge at y $y um"
write_db $::env(BAD_DATABASE)
puts "test: wrote $::env(BAD_DATABASE)"
