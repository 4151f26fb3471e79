# Tile power grid

source flow/common/setup.tcl
open_stage 2_floorplan

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# The straps follow the platform's M1-M2-M5-M6 strategy. Every M6 strap is a
# block pin, for the top to reach from M7.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  set strap [setting pdn_[string tolower $layer]]
  dict with strap {
    add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
