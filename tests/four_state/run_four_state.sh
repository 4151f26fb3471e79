#!/bin/bash
# Four-state simulation of the top

set -euo pipefail
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-}
BAD_RESET=${BAD_RESET:-0}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Keep netlist runs apart from the RTL run, and give them a longer limit
# because a gate-level run can take 25 minutes on a loaded machine
if [ -z "$NETLIST" ]; then
    BUILD=${BUILD:-build/verif/four_state}
    TIME_LIMIT=${TIME_LIMIT:-900}
else
    BUILD=${BUILD:-build/verif/four_state_netlist}
    TIME_LIMIT=${TIME_LIMIT:-3600}
fi

fail() {
    echo "four-state: FAIL, $*"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout stdbuf; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in tests/four_state/four_state_tb.v sim/fakeram7_256x256.v $KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p $BUILD

# Collect the design: the RTL, or netlists with the kit's cell models
plusargs=""
if [ -z "$NETLIST" ]; then
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/correlator.json"))["files"]))')
    [ -n "$sources" ] || fail "no RTL files in designs/correlator.json"
    cells="$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "four-state: RTL of correlator, $(echo $sources | wc -w) files"
else
    sources=""
    for file in $NETLIST; do
        [ -f "$file" ] || fail "netlist $file is missing"
        sources="$sources $file"
    done
    cells="$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v $KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
        $KIT/asap7sc7p5t_AO_RVT_TT_201020.v $KIT/asap7sc7p5t_OA_RVT_TT_201020.v \
        $KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v $KIT/empty.v"
    for file in $cells; do
        [ -f "$file" ] || fail "cell model $file is missing"
    done

    # Give the LVT and SLVT cells the RVT cell's function
    python3 tests/four_state/cell_flavors.py $BUILD/cell_flavors.v $cells -- $sources \
        || fail "cannot map the netlist's cells to kit models"
    cells="$cells $BUILD/cell_flavors.v"
    echo "four-state: netlist $NETLIST"

    # Tell the bench when scan flops have been stitched into chains
    if grep -qE "^ *SDF[A-Za-z0-9]*_ASAP7_75t_" $sources; then
        plusargs="+stitched"
    fi
fi

# Remove the reset of readout_valid in a copy, for the negative test
if [ "$BAD_RESET" = 1 ]; then
    [ -z "$NETLIST" ] || fail "the negative test runs on the RTL only"
    mkdir -p $BUILD/bad
    sed '/if (!reset_n) begin/,/end else begin/{/readout_valid <= 1.b0;/d}' rtl/readout_fifo.v > $BUILD/bad/readout_fifo.v
    if cmp -s rtl/readout_fifo.v $BUILD/bad/readout_fifo.v; then
        fail "the bad copy of rtl/readout_fifo.v is unchanged"
    fi
    echo "four-state: negative test, readout_valid has no reset in $BUILD/bad/readout_fifo.v"
    sources=$(echo " $sources " | sed "s# rtl/readout_fifo.v # $BUILD/bad/readout_fifo.v #")
fi

# Compile
echo "four-state: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -s four_state_tb -I rtl -o $BUILD/four_state.vvp \
        tests/four_state/four_state_tb.v sim/fakeram7_256x256.v $cells $sources \
        > $BUILD/compile.log 2>&1; then
    grep -v "sorry: ifnone" $BUILD/compile.log | tail -n 20
    fail "iverilog could not compile the design"
fi

# Run, printing the bench's progress lines as they come
echo "four-state: running, log in $BUILD/run.log"
start=$(date +%s)
set +o pipefail
timeout $TIME_LIMIT stdbuf -oL vvp -n $BUILD/four_state.vvp $plusargs 2>&1 | tee $BUILD/run.log \
    | grep --line-buffered -E "^four-state|FOUR-STATE" | sed -u -n 1,40p
status=${PIPESTATUS[0]}
set -o pipefail
echo "four-state: $(( $(date +%s) - start )) s of simulation"
[ $status -eq 0 ] || fail "vvp ended with status $status"

# Judge by the bench's last verdict
if grep -q "FOUR-STATE ERROR\|FOUR-STATE FAIL" $BUILD/run.log; then
    fail "unknown outputs after reset"
fi
grep -qx "FOUR-STATE PASS" $BUILD/run.log || fail "the bench gave no verdict"
echo "four-state: PASS"
