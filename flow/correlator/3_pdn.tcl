# Top power grid

source flow/common/setup.tcl
set stage_start [clock milliseconds]
open_stage 2_floorplan

set top [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the macro masters
set macro_masters [dict create]
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macro_masters [$master getName] [$inst getName]
  }
}
set tile_master correlator_tile
set sram_master ""
dict for {name insts} $macro_masters {
  if {$name ne $tile_master} {
    set sram_master $name
  }
  puts "pdn: [llength $insts] instances of $name"
}
if {![dict exists $macro_masters $tile_master] || $sram_master eq ""} {
  utl::error FLW 970 "pdn: the top needs the tile and SRAM macros"
}

# Build the core grid
# M1 and M2 follow the rows, M5 straps take them up to an M8 and M9 mesh,
# and M9 carries the block's supply pins.
# M5 at 5.4 um keeps the M1 rail run to a strap under 3 um. The M8 and M9
# straps are 1.6 um wide at a 10.8 um pitch, since M9 is thin for its height.
# The M5 straps start 2.68 um in, because at 0.3 um a VDD strap ended at
# tile 3's grid halo under an M8 strap and its V7 cuts came 36 nm from the
# tile grid's array (the deck wants 45).
set supply_layer [setting supply_layer]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.68
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join M5 to M8 with at most 8 rows of cuts
# pdngen sizes the M6 and M7 pads of the stack to the 1.6 um M8 strap, and
# an M6 pad over 0.64 um wide breaks M6.W.2. Eight rows keep the pad at
# 0.6 um and give V7 its enclosure in M7.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# Join M8 to M9 with spaced cuts
# pdngen's default V8 array breaks the GDS wire check, so its cuts are
# spread to 0.114 um.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the SRAM grid
# The banks' M4 rails are crossed by M5 straps and joined up to M8.
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# Build the tile grid
# M7 straps join the tiles' M6 supply pins to the M8 mesh. pdngen puts the
# V6 cuts 34 nm apart, and the deck wants 45, so they are spread to 0.078 um.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen
puts [format "pdn: grid built at %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

# Check the grid
# Each net's check takes about a minute and a half on this grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 3_pdn
puts [format "pdn: done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
