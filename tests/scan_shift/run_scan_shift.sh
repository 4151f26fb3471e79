#!/bin/bash
# Scan shift simulation through every chain

set -euo pipefail
cd "$(dirname "$0")/../.."

BLOCK=${BLOCK:-correlator_tile}
DATABASE=${DATABASE:-}
NETLIST=${NETLIST:-}
EXTRA_NETLIST=${EXTRA_NETLIST:-}
EXTRA_DATABASE=${EXTRA_DATABASE:-}
BUILD=${BUILD:-build/verif/scan_shift/$BLOCK}
BREAK=${BREAK:-}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM
TIME_LIMIT=${TIME_LIMIT:-600}

fail() {
    echo "scan-shift: FAIL, $*"
    exit 1
}

for tool in openroad yosys verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p $BUILD

# Write the netlist from the database
if [ -n "$DATABASE" ]; then
    [ -f "$DATABASE" ] || fail "database $DATABASE is missing"
    echo "scan-shift: writing the netlist of $DATABASE"
    echo "read_db $DATABASE; write_verilog $BUILD/netlist.v" > $BUILD/write_netlist.tcl
    openroad -exit -no_init $BUILD/write_netlist.tcl > $BUILD/write_netlist.log 2>&1 \
        || { tail -n 20 $BUILD/write_netlist.log; fail "openroad could not write the netlist"; }
    NETLIST=$BUILD/netlist.v
fi
# Write the hardened blocks' netlists, which the top's database holds only as abstracts
if [ -n "$EXTRA_DATABASE" ]; then
    [ -f "$EXTRA_DATABASE" ] || fail "database $EXTRA_DATABASE is missing"
    echo "scan-shift: writing the netlist of $EXTRA_DATABASE"
    echo "read_db $EXTRA_DATABASE; write_verilog $BUILD/extra_netlist.v" > $BUILD/write_extra_netlist.tcl
    openroad -exit -no_init $BUILD/write_extra_netlist.tcl > $BUILD/write_extra_netlist.log 2>&1 \
        || { tail -n 20 $BUILD/write_extra_netlist.log; fail "openroad could not write the netlist"; }
    EXTRA_NETLIST="$EXTRA_NETLIST $BUILD/extra_netlist.v"
fi
[ -n "$NETLIST" ] || fail "give DATABASE or NETLIST"
for file in $NETLIST $EXTRA_NETLIST; do
    [ -f "$file" ] || fail "netlist $file is missing"
done

# Read the cell functions from the typical Liberty of each threshold voltage
if [ ! -s $BUILD/cells.v ]; then
    libraries=""
    for flavor in RVT LVT SLVT; do
        for file in $LIBERTY/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib \
                $LIBERTY/asap7sc7p5t_SIMPLE_${flavor}_TT_nldm_211120.lib.gz \
                $LIBERTY/asap7sc7p5t_AO_${flavor}_TT_nldm_211120.lib.gz \
                $LIBERTY/asap7sc7p5t_OA_${flavor}_TT_nldm_211120.lib.gz \
                $LIBERTY/asap7sc7p5t_INVBUF_${flavor}_TT_nldm_220122.lib.gz; do
            [ -f $file ] || fail "Liberty file $file is missing"
            libraries="$libraries read_liberty -ignore_miss_func $file;"
        done
    done
    echo "scan-shift: reading cell models from Liberty"
    yosys -q -p "$libraries write_verilog -noattr $BUILD/cells.v" > $BUILD/cells.log 2>&1 \
        || { tail -n 20 $BUILD/cells.log; fail "yosys could not read the Liberty files"; }
fi

# Break one chain in a copy, for the negative tests
if [ -n "$BREAK" ]; then
    python3 tests/scan_shift/scan_chains.py --top $BLOCK --cells $BUILD/cells.v \
        --bench $BUILD/unused.sv --stubs $BUILD/unused.v --break-$BREAK $BUILD/broken.v \
        $NETLIST $EXTRA_NETLIST || fail "cannot write the broken copy"
    NETLIST=$BUILD/broken.v
fi

# Trace the chains and write the bench
python3 tests/scan_shift/scan_chains.py --top $BLOCK --cells $BUILD/cells.v \
    --bench $BUILD/scan_shift_tb.sv --stubs $BUILD/stubs.v $NETLIST $EXTRA_NETLIST \
    || fail "the chains of $NETLIST do not trace"

# Build and run
models=""
if grep -q "fakeram7_256x256" $NETLIST $EXTRA_NETLIST; then
    models=sim/fakeram7_256x256.v
fi
echo "scan-shift: building with $(verilator --version)"
start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb --Mdir $BUILD/obj -o scan_shift \
    $BUILD/scan_shift_tb.sv $BUILD/stubs.v $BUILD/cells.v $models $NETLIST $EXTRA_NETLIST \
    > $BUILD/verilator.log 2>&1 || { grep -m 20 "%Error" $BUILD/verilator.log; fail "verilator could not build the bench"; }
echo "scan-shift: built in $(( $(date +%s) - start )) s"
start=$(date +%s)
status=0
timeout $TIME_LIMIT $BUILD/obj/scan_shift > $BUILD/run.log 2>&1 || status=$?
grep -E "^scan-shift|SCAN-SHIFT" $BUILD/run.log | head -n 60 || true
echo "scan-shift: ran in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -qx "SCAN-SHIFT PASS" $BUILD/run.log || fail "a chain shifted wrong data"
echo "scan-shift: PASS"
