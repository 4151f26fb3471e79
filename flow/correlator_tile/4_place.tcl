# Tile placement

source flow/common/setup.tcl
open_stage 3_pdn
set_dont_use $dont_use_cells

# Place globally
global_placement -timing_driven -routability_driven -density 0.65
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalize
# optimize_mirroring is left out: it flipped one cell differently from run to
# run at 4 threads, so the database and every later stage changed with it.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing and area
report_stage 4_place

save_stage 4_place
