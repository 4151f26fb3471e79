#!/bin/bash
# Directed tests of the mutation survivors

set -euo pipefail
cd "$(dirname "$0")/../.."

RTL=${RTL:-rtl}
BUILD=${BUILD:-build/verif/survivors}
TESTS=${TESTS:-accumulator_range long_window_header window_gap length_handshake}
TIME_LIMIT=${TIME_LIMIT:-120}
JOBS=4
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A test that cannot be built or judged ends the run with status 2, so that a
# caller can tell it from a failing test (status 1)
error() {
    echo "survivors: ERROR, $*"
    exit 2
}

# Check the tools
for tool in iverilog vvp verilator timeout stdbuf; do
    command -v $tool > /dev/null || error "$tool is not installed"
done
[ -d "$RTL" ] || error "$RTL is not a directory"

# Simulator and design files of each test. The long windows run 16.8 million
# cycles, which only Verilator does in seconds.
declare -A simulator sources
simulator[accumulator_range]=iverilog
sources[accumulator_range]="$RTL/clock_gate.v $RTL/tap_accumulator.v $CELLS"
simulator[long_window_header]=verilator
sources[long_window_header]="$RTL/window_control.v"
simulator[window_gap]=iverilog
sources[window_gap]="$RTL/window_control.v"
simulator[length_handshake]=iverilog
sources[length_handshake]="$RTL/sync_cell.v $RTL/config_sync.v"

echo "survivors: RTL from $RTL, $(iverilog -V 2>&1 | head -n 1), $(verilator --version)"
mkdir -p $BUILD
failures=()

for test in $TESTS; do
    [ -n "${simulator[$test]:-}" ] || error "no test named $test"
    bench=tests/survivors/${test}_tb.v
    prefix=${test//_/-}
    directory=$BUILD/$test
    for file in $bench ${sources[$test]}; do
        [ -f "$file" ] || error "$test: $file is missing"
    done
    rm -rf $directory
    mkdir -p $directory

    # Build
    start=$(date +%s)
    if [ "${simulator[$test]}" = iverilog ]; then
        iverilog -g2012 -s ${test}_tb -o $directory/bench.vvp $bench ${sources[$test]} \
            > $directory/build.log 2>&1 \
            || { grep -v "sorry: ifnone" $directory/build.log | tail -n 20; error "$test: iverilog could not build the testbench"; }
        simulation=(vvp -n $directory/bench.vvp)
    else
        verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style --top-module ${test}_tb \
            -j $JOBS --threads 1 --Mdir $directory/obj -o bench -CFLAGS -O2 $bench ${sources[$test]} \
            > $directory/build.log 2>&1 \
            || { grep -E "%Error" $directory/build.log | head -n 20; error "$test: verilator could not build the testbench"; }
        simulation=($directory/obj/bench)
    fi
    echo "survivors: $test built with ${simulator[$test]} in $(( $(date +%s) - start )) s"

    # Run, printing the bench's progress as it comes
    start=$(date +%s)
    set +e
    timeout $TIME_LIMIT stdbuf -oL "${simulation[@]}" 2>&1 | tee $directory/run.log \
        | grep --line-buffered "^$prefix: " | grep --line-buffered -v "^$prefix: \(PASS\|FAIL\)"
    status=${PIPESTATUS[0]}
    set -e
    [ $status -ne 124 ] || error "$test: no verdict within $TIME_LIMIT s"

    # Judge by the verdict line, which must agree with the exit status
    verdict=$(grep -E "^$prefix: (PASS|FAIL)" $directory/run.log | tail -n 1 || true)
    [ -n "$verdict" ] || error "$test: the bench gave no verdict (status $status), see $directory/run.log"
    echo "$verdict"
    echo "survivors: $test ran in $(( $(date +%s) - start )) s"
    case "$verdict" in
        "$prefix: PASS"*) [ $status -eq 0 ] || error "$test: PASS with exit status $status" ;;
        "$prefix: FAIL"*) [ $status -ne 0 ] || error "$test: FAIL with exit status 0"
                          failures+=("$test") ;;
    esac
done

count=$(echo $TESTS | wc -w)
if [ ${#failures[@]} -eq 0 ]; then
    echo "survivors: PASS, $count of $count tests"
else
    echo "survivors: FAIL, ${#failures[@]} of $count tests: ${failures[*]}"
    exit 1
fi
