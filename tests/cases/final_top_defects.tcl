# Top database with a wide channel, a wire in the keep-out and a square die

# The three faults do not mask each other. The channel check reads the tile
# positions, the keep-out routing check reads the wires, and the aspect
# check reads the die. The die grows to the north only, so the keep-out in
# the south-east corner stays where it was.
read_db $::env(DATABASE)
set top [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$top getDieArea]

# Move the east tile 5 um further east
# A FIRM instance keeps its origin, so the tile is released for the move.
set tile [$top findInst u_tile_7]
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + 5 * $dbu}] $y
$tile setPlacementStatus $status
puts "test: moved u_tile_7 5 um east"

# Route a new net on M3 through the keep-out
set net [odb::dbNet_create $top keepout_test]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMin] + 10 * $dbu}]
$encoder addPoint [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMin] + 30 * $dbu}]
$encoder end
puts "test: routed keepout_test through the keep-out"

# Make the die as high as it is wide
$top setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
puts "test: die now [expr {[$die dx] / double($dbu)}] um square"

write_db $::env(BAD_DATABASE)
puts "test: wrote $::env(BAD_DATABASE)"
