# Tile views of the top's ECO sessions

# Point the tile's LEF and Liberty reads at the ECO'd tile
# The common setup names build/correlator_tile/abstract, and editing it would
# change the stamp of every stage of both levels, so the two read commands
# are wrapped for the session instead.
set tile_views [file normalize $::env(TILE_VIEWS)]
set tile_reads {}
foreach command {read_lef read_liberty} {
  rename $command ${command}_as_named
  proc $command {args} [string map [list COMMAND ${command}_as_named] {
    set args [string map [list build/correlator_tile/abstract $::tile_views] $args]
    if {[string match correlator_tile* [file tail [lindex $args end]]]} {
      lappend ::tile_reads [lindex $args end]
      puts "views: tile view [lindex $args end]"
    }
    COMMAND {*}$args
  }]
}

# Check that the session read the ECO'd tile's LEF and Liberty and no other
proc check_tile_reads {} {
  set expected [list $::tile_views/correlator_tile.lef]
  foreach corner $::corners {
    lappend expected $::tile_views/correlator_tile_$corner.lib
  }
  if {$::tile_reads ne $expected} {
    utl::error FLW 985 "views: read the tile views {$::tile_reads}, expected {$expected}"
  }
  puts "views: timed against $::tile_views"
}
