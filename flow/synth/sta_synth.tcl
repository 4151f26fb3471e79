# Timing of the synthesized netlist at SS

set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the SS libraries
# The kit's simple-gate libraries carry timing groups on output pins, which OpenSTA skips with warning 1212.
suppress_msg 1212
# The standard cells come first, so that the SDC is read in their ps and fF.
foreach vt {L R SL} {
    read_liberty $platform/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach name [list AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120] {
        read_liberty $platform/asap7sc7p5t_$name.lib.gz
    }
}
read_liberty $platform/fakeram7_256x256.lib

# Read the netlist
# A hardened tile stays a black box here, so paths into and out of it are left out.
read_verilog $out_dir/synth.v
link_design $block

# Constrain as in functional mode
set ::clock_tree_built 0
read_sdc constraints/$block.func.sdc

# Check the constraints
puts "sta_synth: $block, constraints"
check_setup

# Report the worst paths
puts "sta_synth: $block, setup"
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

puts "sta_synth: $block, hold"
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
