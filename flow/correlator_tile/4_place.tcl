# Tile placement

source flow/common/setup.tcl
open_stage 3_pdn
set_dont_use $dont_use_cells

# Leave the scan enable free
# The SDC holds scan_en at 0, which hides its net from repair_design: its
# 3,727 SE and clock gate pins were then driven by one port buffer at 78 ns
# of slew. Free, it gets a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]

# Place globally
global_placement -timing_driven -routability_driven -density 0.65

# Stitch the scan chains
# Chains are stitched here, on the global placement and before repair and
# legalization, so that repair sizes the chain nets and detailed placement
# fills the room that the dropped SI ties leave.
source flow/scan/scan_stitch.tcl

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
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
