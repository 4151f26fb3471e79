# Machakos-COR top, functional mode

# Clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Hold scan_en low, because this mode is the functional one and shift has an SDC of its own.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# Typical-only SRAM: its arcs and its setup and hold checks are derated by 10%,
# so that the library's 50 ps checks are timed as 55 ps.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_256x256]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sensor rows
set_input_delay {*}$core -max 425 [get_ports {sensor_count[*] sensor_frame_start}]
set_input_delay {*}$core -min 0 [get_ports {sensor_count[*] sensor_frame_start}]

# Window control
set_input_delay {*}$core -max 375 [get_ports {window_start window_stop}]
set_input_delay {*}$core -min 0 [get_ports {window_start window_stop}]

# Readout
set_input_delay {*}$core -max 470 [get_ports readout_ready]
set_input_delay {*}$core -min 0 [get_ports readout_ready]
set_output_delay {*}$core -max 470 [get_ports {readout_data[*] readout_valid}]
set_output_delay {*}$core -min 0 [get_ports {readout_data[*] readout_valid}]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains
# In this mode scan_out follows a functional register and scan_in reaches SI pins, which ASAP7's SDFH checks whatever
# scan_en holds. Both keep setup and hold against their chain's clock, with a fifth of its period outside, in place of
# a false path. Chain 7 holds the ring_clk registers.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 40} {incr bit} {
    if {$bit != 7} {
        lappend core_scan_in "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}
set_input_delay {*}$core -max 188 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 188 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Clock crossings
# Configuration and status cross by four-phase handshakes through two-stage synchronizers, with the data held while
# the request is up. The receiver takes the data no earlier than two of its own edges after the request reaches the
# first stage, so a bound of one receiving period on every crossing path leaves a period for the skew between request
# and data and for the latencies of the two trees, which the bound ignores. Hold is cut since the clocks keep no phase.
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
# rst_n and ring_rst_n reach only the first stages of synchronizers: rst_n the core's reset synchronizer, ring_rst_n the
# ring's reset synchronizer and, on clk, the synchronizer through which the core takes configurations only while the
# ring reset is released. One period of the synchronizer's clock from the pin keeps the edge that first sees a change
# within a cycle, which the specification's minimum reset length covers. Hold is cut since the pins keep no phase to
# either clock.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 941 -from [get_ports ring_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports ring_rst_n]
