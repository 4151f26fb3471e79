#!/bin/bash
# Reset race between the core and the ring

set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/verif/reset_race}
TIME_LIMIT=${TIME_LIMIT:-600}
RTL_COPY=${RTL_COPY:-}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "reset-race: FAIL, $*"
    exit 1
}

# Check the tools and inputs, with the kit's model of the clock gate cell
for tool in iverilog vvp python3 timeout stdbuf; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in designs/correlator.json tests/reset_race/reset_race_tb.v sim/fakeram7_256x256.v $CELLS; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p $BUILD

# Collect the RTL from the design's file list
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/correlator.json"))["files"]))')
[ -n "$sources" ] || fail "no RTL files in designs/correlator.json"
for file in $sources; do
    [ -f "$file" ] || fail "$file is missing"
done

# Take a candidate fix from RTL_COPY, file by file, in place of the RTL
if [ -n "$RTL_COPY" ]; then
    [ -d "$RTL_COPY" ] || fail "$RTL_COPY is not a directory"
    replaced=""
    for file in $sources; do
        if [ -f "$RTL_COPY/$(basename $file)" ]; then
            sources=$(echo " $sources " | sed "s# $file # $RTL_COPY/$(basename $file) #")
            replaced="$replaced $(basename $file)"
        fi
    done
    [ -n "$replaced" ] || fail "$RTL_COPY holds none of the RTL files"
    echo "reset-race: taking$replaced from $RTL_COPY"
fi
echo "reset-race: RTL of correlator, $(echo $sources | wc -w) files"

# Compile
echo "reset-race: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -s reset_race_tb -I rtl -o $BUILD/reset_race.vvp \
        tests/reset_race/reset_race_tb.v sim/fakeram7_256x256.v $CELLS $sources \
        > $BUILD/compile.log 2>&1; then
    grep -v "sorry: ifnone" $BUILD/compile.log | tail -n 20
    fail "iverilog could not compile the design"
fi

# Run, printing the bench's lines as they come
echo "reset-race: running, log in $BUILD/run.log"
start=$(date +%s)
set +e
timeout $TIME_LIMIT stdbuf -oL vvp -n $BUILD/reset_race.vvp 2>&1 | tee $BUILD/run.log \
    | grep --line-buffered "^reset-race: " | grep --line-buffered -v "^reset-race: \(PASS\|FAIL\)"
status=${PIPESTATUS[0]}
set -e
echo "reset-race: $(( $(date +%s) - start )) s of simulation"
[ $status -ne 124 ] || fail "no verdict within $TIME_LIMIT s"
[ $status -eq 0 ] || fail "vvp ended with status $status"

# Judge by the bench's verdict
verdict=$(grep -E "^reset-race: (PASS|FAIL)" $BUILD/run.log | tail -n 1 || true)
[ -n "$verdict" ] || fail "the bench gave no verdict"
echo "$verdict"
[ "$verdict" = "reset-race: PASS" ]
