# Machakos-COR top, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Hold scan_en high, because this mode times the chains at the shift clock and func times capture.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# Typical-only SRAM: its arcs and its setup and hold checks are derated by 10%,
# so that the library's 50 ps checks are timed as 55 ps.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_256x256]

# Budgets from the mean clock arrival
# Every port has 4 ns in and out, as the ring ports have at the same 100 MHz in func.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core ports
set core_inputs [get_ports {sensor_count[*] sensor_frame_start window_start window_stop readout_ready}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 [get_ports {readout_data[*] readout_valid}]
set_output_delay {*}$core -min 0 [get_ports {readout_data[*] readout_valid}]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains
# Chain 7 holds the ring_clk registers, every other chain the clk registers.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 40} {incr bit} {
    if {$bit != 7} {
        lappend core_scan_in "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Clock crossings
# The handshakes of func cross here too, now with both clocks at 10 ns: one receiving period on every crossing path
# leaves a period for the skew between request and held data and for the two trees' latencies, which the bound
# ignores. Hold is cut since the clocks keep no phase.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
# rst_n and ring_rst_n reach only the first stages of synchronizers, ring_rst_n on both clocks as in func. One period
# of the synchronizer's clock from the pin keeps the edge that first sees a change within a cycle. Hold is cut since the
# pins keep no phase.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
