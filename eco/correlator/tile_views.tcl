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
    set path [lindex $args end]
    if {[string first build/correlator_tile/abstract/ $path] == 0} {
      set path $::tile_views/[file tail $path]
    }
    if {[string match correlator_tile* [file tail $path]]} {
      lappend ::tile_reads $path
      puts "views: tile view $path"
    }
    COMMAND {*}[lreplace $args end end $path]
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
