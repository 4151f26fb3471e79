# Session that reads the closed tile's Liberty beside the ECO'd tile's views

source eco/correlator/tile_views.tcl
set corners fast
read_lef build/correlator_tile/abstract/correlator_tile.lef
read_liberty [file normalize $::env(STRAY_LIBERTY)]
puts "case: read [file normalize $::env(STRAY_LIBERTY)] by its own path"
check_tile_reads
