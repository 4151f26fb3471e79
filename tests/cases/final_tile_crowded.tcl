# Tile database with its cells over 58% of the core

read_db $::env(DATABASE)
set top [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$top getCoreArea]

# Find the standard cell area without taps and fillers
set cell_area 0.0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}

# Add buffers at the core origin until the cells fill 70% of the core
# The buffers overlap, which the utilization figure does not see.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight])}]
set wanted [expr {0.70 * [$core dx] * double([$core dy])}]
set added 0
while {$cell_area < $wanted} {
  set inst [odb::dbInst_create $top $buffer crowding_$added]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set cell_area [expr {$cell_area + $buffer_area}]
  incr added
}
puts [format "test: added %d buffers, cells now %.1f%% of the core" $added \
  [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]

write_db $::env(BAD_DATABASE)
puts "test: wrote $::env(BAD_DATABASE)"
