# Machakos-COR tile, functional mode

# Clock
create_clock -name clk -period 941 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Hold scan_en low, because this mode is the functional one and shift has an SDC of its own.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
source [file join [file dirname [info script]] correlator_tile.ports.sdc]

# Scan chains
# In this mode scan_out follows a functional register and scan_in reaches SI pins, which ASAP7's SDFH checks whatever
# scan_en holds, so both keep setup and hold rather than a false path. The top wires them straight to its own scan
# ports, which have a fifth of the period (188) outside.
# input delay 488 = top scan_in budget 188 + up to 450 um of buffered wire from the west edge to the tile 300
set_input_delay {*}$core -max 488 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
# output delay 488 = up to 450 um of buffered wire from the tile to the east edge 300 + top scan_out budget 188
set_output_delay {*}$core -max 488 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
