# Synthesis to ASAP7

yosys -import
package require json

set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/lib
set started [clock seconds]

# Read the design description
set channel [open designs/$block.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
log "synth: $block, top $top, [llength [dict get $design files]] files"

# Unpack the SS libraries
# The first Vt gives the flops and the tie and feedthrough cells, and the clock tree takes it too.
set vts {L R SL}
set primary [lindex $vts 0]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc unpack {source out_dir} {
    if {[file extension $source] ne ".gz"} { return $source }
    set target $out_dir/lib/[file rootname [file tail $source]]
    if {![file exists $target] || [file mtime $target] < [file mtime $source]} {
        set input [open $source rb]
        set output [open $target wb]
        zlib push gunzip $input
        fcopy $input $output
        close $input
        close $output
    }
    return $target
}

set logic_libs {}
set sequential_libs {}
foreach vt $vts {
    foreach name [list AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120] {
        lappend logic_libs [unpack $platform/asap7sc7p5t_$name.lib.gz $out_dir]
    }
    lappend sequential_libs $platform/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set flop_lib $platform/asap7sc7p5t_SEQ_${primary}VT_SS_nldm_220123.lib
set macro_libs [list $platform/fakeram7_256x256.lib]

# Load cells and macros as black boxes
foreach lib [concat $logic_libs $sequential_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# Bar cells from mapping
# The flow swaps every flop for an SDFH scan flop, which has only QN, so flops map to DFFHQNx1 alone. DFFHQx4,
# which Yosys would pick otherwise, has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Read the RTL
set includes {}
foreach folder [dict get $design inc] {
    lappend includes -I$folder
}
foreach file [dict get $design files] {
    read_verilog -defer -sv -DSYNTHESIS {*}$includes $file
}
hierarchy -check -top $top

# Selections list one object a line, and names may hold backslashes
proc listed {args} {
    return [lsearch -all -inline -not [split [tee -q -s result.string select -list {*}$args] \n] {}]
}

proc count {args} {
    return [llength [listed {*}$args]]
}

# Black-box hardened blocks
foreach module {correlator_tile} {
    if {$module ne $top && [count =$module]} {
        log "synth: $module is a black box"
        blackbox $module
    }
}
hierarchy -check -top $top

# Flatten
synth -top $top -run begin:coarse
yosys proc
flatten
set gates [count t:ICGx1_ASAP7_75t_R]
log "synth: $gates clock gates from the RTL"

# Keep duplicated registers
# The RTL copies some registers once per tile or bank, to cut fanout and wire, and the copies hold equal values.
# Flat synthesis would merge them into one flop, so each copy gets a keep attribute by the name of its output.
set duplicated [dict create correlator {
    tile_reset_n
    u_window_control.g_tile*_tile
    u_bank_*.sram_enable
    u_bank_*.sram_write
    u_bank_*.sram_address
    u_bank_*.read_open
    u_bank_*.write_open
} correlator_tile {}]

proc flop_bits {args} {
    set bits 0
    foreach cell [listed {*}$args] {
        set slash [string first / $cell]
        set module [string range $cell 0 [expr {$slash - 1}]]
        set name [string range $cell [expr {$slash + 1}] end]
        incr bits [rtlil::get_param -uint $module $name WIDTH]
    }
    return $bits
}

foreach pattern [dict get $duplicated $block] {
    if {![count w:$pattern %ci1 t:\$dff %i]} {
        error "synth: no register drives $pattern, so its copies can't be kept"
    }
    setattr -set keep 1 w:$pattern %ci1 t:\$dff %i
}
log "synth: [flop_bits t:\$dff] register bits, memories aside"

# Keep the masked tap operands
# An unwritten history entry is unknown from power-up, and the tap masks it ahead of the multiplier. When ABC maps
# the mask together with the multiplier, it moves the mask behind part of the partial-product sums, and an unknown
# entry then reaches carry logic that cancels it only in two-state logic. The masked operands are kept as nets here
# and their gates are mapped in a run of their own below.
set masked [dict create correlator {} correlator_tile {tap*.u_product.masked_*}]
foreach pattern [dict get $masked $block] {
    if {![count w:$pattern]} {
        error "synth: no masked operand matches $pattern"
    }
    setattr -set keep 1 w:$pattern
}

# Split the kept registers into single-bit flops now, because later passes merge equal bits of one register even
# when it is kept.
simplemap t:\$dff a:keep %i
set kept [count t:\$_DFF_P_ a:keep %i]
log "synth: $kept duplicated flops marked"

# Optimize and map to gates
# FSM extraction is left out because it recodes and renames state registers. Adders take Kogge-Stone carry trees,
# and the kit's full-adder map is left out, because its FAx1 and HAxp5 cells make adders slower.
synth -top $top -flatten -nofsm -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run coarse:
chformal -remove
delete t:\$print
opt_clean -purge

# Name flops after their registers
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# Map logic for delay
# ABC maps for the best delay it can reach. Its sizing steps get no 941 ps target, because ABC's delays leave out
# clock-to-output, setup, uncertainty and wires, and sizing down to the period lost 170 ps on the tile.
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}

# Map the mask gates first
foreach pattern [dict get $masked $block] {
    set mask_gates [count w:$pattern %ci1 t:\$_* %i]
    if {!$mask_gates} {
        error "synth: no gate drives $pattern"
    }
    abc -script [file dirname [info script]]/abc.script -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args \
        w:$pattern %ci1 t:\$_* %i
    select -assert-none w:$pattern %ci1 t:\$_* %i
    setattr -unset keep w:$pattern
    log "synth: $mask_gates mask gates mapped on their own"
}

abc -script [file dirname [info script]]/abc.script -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
opt_clean -purge

# Check the netlist
check -assert -mapped
select -assert-none t:DFF* t:DFFHQNx1_ASAP7_75t_$primary %d
select -assert-none t:DH* t:DL* t:SDF* %u
if {[count t:ICGx1_ASAP7_75t_R] != $gates} {
    error "synth: [count t:ICGx1_ASAP7_75t_R] clock gates left of $gates"
}
if {[count t:DFFHQNx1_ASAP7_75t_$primary a:keep %i] != $kept} {
    error "synth: [count t:DFFHQNx1_ASAP7_75t_$primary a:keep %i] duplicated flops left of $kept"
}
log "synth: $kept duplicated flops kept through mapping"

# Write the netlist and statistics
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
set stat_args {}
foreach lib [concat $logic_libs $sequential_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
set cells [count t:*_ASAP7_75t_*]
regexp {Chip area[^:]*: *([0-9.]+)} [tee -q -s result.string stat {*}$stat_args t:*_ASAP7_75t_*] -> area
set lines [list "" "Summary of $block"]
lappend lines [format "  %-22s %8d" "standard cells" $cells]
lappend lines [format "  %-22s %8.0f um2" "standard cell area" $area]
lappend lines [format "  %-22s %8d" "flops" [count t:DFFHQNx1_ASAP7_75t_$primary]]
lappend lines [format "  %-22s %8d" "clock gates" $gates]
foreach vt $vts {
    set share [expr {$cells ? 100.0 * [count t:*_ASAP7_75t_$vt] / $cells : 0}]
    lappend lines [format "  %-22s %8d %5.1f%%" "${vt}VT cells" [count t:*_ASAP7_75t_$vt] $share]
}
foreach macro {fakeram7_256x256 correlator_tile} {
    if {[count t:$macro]} {
        lappend lines [format "  %-22s %8d" $macro [count t:$macro]]
    }
}
lappend lines [format "  %-22s %8d s" "run time" [expr {[clock seconds] - $started}]]
set summary [open $out_dir/synth_stat.txt a]
puts $summary [join $lines \n]
close $summary
log [join $lines \n]

# Hold SLVT to the specification's share
set slvt [count t:*_ASAP7_75t_SL]
if {$slvt > 0.25 * $cells} {
    error "synth: SLVT is $slvt of $cells cells, over 25%"
}
