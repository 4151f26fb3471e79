# Top views on the ECO'd tile

source eco/correlator/tile_views.tcl
source flow/correlator/abstract.tcl
check_tile_reads
