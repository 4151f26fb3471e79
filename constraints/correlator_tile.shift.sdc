# Machakos-COR tile, scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Hold scan_en high, because this mode times the chains at the shift clock and func times capture.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# Budgets from the mean clock arrival
# The tile ports keep their functional budgets, since the registers that face them do not move.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
source [file join [file dirname [info script]] correlator_tile.ports.sdc]

# Scan chains
# input delay 4300 = top scan_in budget 4000 + up to 450 um of buffered wire from the west edge to the tile 300
set_input_delay {*}$core -max 4300 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
# output delay 4300 = up to 450 um of buffered wire from the tile to the east edge 300 + top scan_out budget 4000
set_output_delay {*}$core -max 4300 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
