# Tile clock tree

source flow/common/setup.tcl
source flow/correlator_tile/clock_report.tcl
open_stage 4_place
set_dont_use $dont_use_cells

# Leave the scan enable free for repair
unset_case_analysis [get_ports scan_en]

# Build the tree on clk
# The platform estimates clock wires at 51 ohm/um, while M5, where the trunks
# run, has 19. Estimating them on M5 gives the builder the real delay of its
# long wires, and lets it use fewer and larger buffers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
report_cts -out_file $build_dir/reports/4_cts_builder.rpt

# Read the budgets again on the built tree
# Port budgets count from the mean clock arrival, which the SDC finds once
# the tree is built.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree 4_cts_built

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Stitch the chains again by clock leaf
source flow/correlator_tile/scan_restitch.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup, then hold
# The hold margin of 5 ps is what flat timing of the tiles in the top takes
# away from hold inside a tile.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree, scan links and timing
report_clock_tree 4_cts
report_scan_buffers 4_cts
report_stage 4_cts

save_stage 4_cts
