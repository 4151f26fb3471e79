#!/usr/bin/env bash
# Flat timing by mode and corner

set -uo pipefail
cd "$(dirname "$0")/.."

TILE_SIGNOFF=${TILE_SIGNOFF:-build/signoff/correlator_tile}
TOP_SIGNOFF=${TOP_SIGNOFF:-build/signoff/correlator}
TILE_NETLIST=${TILE_NETLIST:-}
TOP_NETLIST=${TOP_NETLIST:-}
MODES=${MODES:-func shift}
CORNERS=${CORNERS:-SS FF}
OUT=${OUT:-build/flat_timing}
JOBS=${JOBS:-2}
STA=${STA:-sta}

if ! command -v $STA > /dev/null; then
    echo "flat: FAIL $STA is not installed"
    exit 1
fi
mkdir -p $OUT

# Run a copy of the script
# sta reads its command file a line at a time, so an edit made during a session would change the rest of it.
cp scripts/flat_timing.tcl $OUT/flat_timing.tcl
echo "flat: tile $TILE_SIGNOFF, top $TOP_SIGNOFF, $JOBS sessions at a time"

# Run one mode and corner in its own session
session() {
    local mode=$1 corner=$2
    local dir=$OUT/${mode}_$corner
    rm -rf $dir
    mkdir -p $dir
    MODE=$mode CORNER=$corner TILE_SIGNOFF=$TILE_SIGNOFF TOP_SIGNOFF=$TOP_SIGNOFF \
        TILE_NETLIST=$TILE_NETLIST TOP_NETLIST=$TOP_NETLIST REPORT_DIR=$dir \
        /usr/bin/time -f "wall %e s, cpu %U s, peak %M kB" -o $dir/resources \
        $STA -no_splash -exit $OUT/flat_timing.tcl 2>&1 | tee $dir/flat.log | grep --line-buffered -E '^(flat:|Error)'
    echo "${PIPESTATUS[0]}" > $dir/status
    echo "flat: $mode $corner $(tail -n 1 $dir/resources)"
}

# Start the sessions, a few at a time
for mode in $MODES; do
    for corner in $CORNERS; do
        while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
            wait -n
        done
        echo "flat: $mode $corner started"
        session $mode $corner &
    done
done
wait

# Judge each session by its own lines
# A session that stopped early or printed no verdict fails, whatever its exit status.
failed=0
printf "%-6s %-6s %10s %10s  %s\n" mode corner setup hold result
for mode in $MODES; do
    for corner in $CORNERS; do
        dir=$OUT/${mode}_$corner
        log=$dir/flat.log
        setup=$(grep -E "^flat: (pass|FAIL) $mode $corner setup " $log 2> /dev/null | awk '{print $6}' | head -n 1)
        hold=$(grep -E "^flat: (pass|FAIL) $mode $corner hold " $log 2> /dev/null | awk '{print $6}' | head -n 1)
        result=pass
        if [ "$(cat $dir/status 2> /dev/null)" != 0 ] || grep -q "^flat: FAIL" $log 2> /dev/null; then
            result=FAIL
        fi
        if ! grep -q "^flat: $mode $corner done" $log 2> /dev/null || [ -z "$setup" ] || [ -z "$hold" ]; then
            echo "flat: FAIL $mode $corner incomplete, see $log"
            result=FAIL
        fi
        [ $result = pass ] || failed=$((failed + 1))
        printf "%-6s %-6s %10s %10s  %s\n" $mode $corner "${setup:--}" "${hold:--}" $result
    done
done

if [ $failed -gt 0 ]; then
    echo "flat: FAIL in $failed of the sessions, reports in $OUT"
    exit 1
fi
echo "flat: pass, reports in $OUT"
