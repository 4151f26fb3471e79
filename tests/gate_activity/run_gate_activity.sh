#!/bin/bash
# Gate activity of the top's clock gates

set -euo pipefail
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-}
OPEN_GATE=${OPEN_GATE:-0}
OPEN_GROUP=${OPEN_GROUP:-u_bank_even_3 read}
JOBS=${JOBS:-2}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Run every bench test on the RTL, and the three that exercise resets and
# framing errors on gates, where each run takes minutes
if [ -z "$NETLIST" ]; then
    BUILD=${BUILD:-build/verif/gate_activity}
    TESTS=${TESTS:-workload r1_impulse r2_falling resets framing overrun windows ring r3 r4 r5 r6}
    TIME_LIMIT=${TIME_LIMIT:-120}
else
    BUILD=${BUILD:-build/verif/gate_activity_netlist}
    TESTS=${TESTS:-workload framing resets}
    TIME_LIMIT=${TIME_LIMIT:-3600}
fi

fail() {
    echo "gate-activity: FAIL, $*"
    exit 1
}

# Check the tools and inputs
for tool in verilator python3 timeout make; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in tb/correlator_tb.sv sim/fakeram7_256x256.v designs/correlator.json \
        $KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/gate_activity/make_monitor.py \
        tests/gate_activity/gate_activity_core.sv tests/gate_activity/gate_activity_group.sv; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p $BUILD
rm -rf $BUILD/open $BUILD/*.log $BUILD/gate_activity_monitor.sv $BUILD/registers.tsv

# Collect the design: the RTL, or netlists with the kit's cell models
if [ -z "$NETLIST" ]; then
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/correlator.json"))["files"]))')
    [ -n "$sources" ] || fail "no RTL files in designs/correlator.json"
    cells="$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "gate-activity: RTL of correlator, $(echo $sources | wc -w) files"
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
    python3 tests/four_state/cell_flavors.py $BUILD/cell_flavors.v $cells -- $sources \
        || fail "cannot map the netlist's cells to kit models"
    echo "gate-activity: netlist $NETLIST"
fi

# Hold one gate open in a copy, for the negative test
if [ "$OPEN_GATE" = 1 ]; then
    mkdir -p $BUILD/open
    if [ -z "$NETLIST" ]; then
        bank=${OPEN_GROUP%% *}
        [ "$OPEN_GROUP" = "$bank read" ] || fail "the RTL copy can hold open a read gate only, not $OPEN_GROUP"
        sed -e 's/^module history_bank (/module history_bank_open (/' \
            -e '/u_gate_read (/,/);/s/\.enable *(read_open)/.enable      (1'"'"'b1)/' \
            rtl/history_bank.v > $BUILD/open/history_bank_open.v
        sed "s/^\( *\)history_bank $bank (/\1history_bank_open $bank (/" rtl/correlator.v > $BUILD/open/correlator.v
        grep -q "^module history_bank_open (" $BUILD/open/history_bank_open.v \
            || fail "the copy of rtl/history_bank.v is not renamed"
        grep -q "\.enable *(1'b1)" $BUILD/open/history_bank_open.v \
            || fail "the read gate's enable is not tied high in the copy of rtl/history_bank.v"
        [ "$(grep -c "history_bank_open $bank (" $BUILD/open/correlator.v)" = 1 ] \
            || fail "$bank does not take the copy in $BUILD/open/correlator.v"
        sources=$(echo " $sources " | sed "s# rtl/correlator.v # $BUILD/open/history_bank_open.v $BUILD/open/correlator.v #")
        echo "gate-activity: negative test, the read gate of $bank is held open in $BUILD/open"
    else
        top=""
        for file in $sources; do
            grep -qE "^module correlator ?\(" $file && top=$file
        done
        [ -n "$top" ] || fail "no netlist file holds module correlator"
        python3 tests/gate_activity/make_monitor.py --netlist $sources --models $cells \
            --open-gate "$OPEN_GROUP" --copy $BUILD/open/$(basename $top) \
            || fail "cannot hold the gate of $OPEN_GROUP open"
        sources=$(echo " $sources " | sed "s# $top # $BUILD/open/$(basename $top) #")
    fi
fi

# Rewrite the kit's flops and latches for Verilator
python3 tests/gate_activity/sequential_models.py $KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v $BUILD/sequential_cells.v \
    || fail "cannot rewrite the kit's sequential cells"
models=$(echo " $cells " | sed "s# $KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v # $BUILD/sequential_cells.v #")

# Write the monitor
if [ -z "$NETLIST" ]; then
    monitor_args=(--rtl $sources)
else
    monitor_args=(--netlist $sources --models $cells)
fi
python3 tests/gate_activity/make_monitor.py "${monitor_args[@]}" \
    --monitor $BUILD/gate_activity_monitor.sv --registers $BUILD/registers.tsv \
    || fail "cannot write the monitor"

# Build the testbench with the monitor bound into it
echo "gate-activity: building with $(verilator --version)"
start=$(date +%s)
flavors=""
[ -f $BUILD/cell_flavors.v ] && flavors=$BUILD/cell_flavors.v
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-MODDUP --top-module correlator_tb -Irtl -Itb \
        --Mdir $BUILD/obj -o bench -j $JOBS -CFLAGS -O1 \
        $models $flavors $sources sim/fakeram7_256x256.v tb/correlator_tb.sv \
        tests/gate_activity/gate_activity_core.sv tests/gate_activity/gate_activity_group.sv \
        $BUILD/gate_activity_monitor.sv > $BUILD/build.log 2>&1; then
    grep -E "%Error" $BUILD/build.log | head -n 20
    fail "verilator could not build the testbench"
fi
echo "gate-activity: built in $(( $(date +%s) - start )) s"

# Run each test with the plusargs of the design description
failures=()
for test in $TESTS; do
    plusargs=$(python3 -c '
import json, sys
runs = [run for run in json.load(open("designs/correlator.json"))["bench"]["plusargs"]
        if ("+test=" + sys.argv[1]) in run.split()]
print(runs[0] if runs else "")' $test)
    [ -n "$plusargs" ] || fail "designs/correlator.json has no run of test $test"
    period=$(python3 -c 'import json; print(json.load(open("designs/correlator.json"))["clocks"][0]["period_ns"])')
    log=$BUILD/$test.log
    start=$(date +%s)
    status=0
    timeout $TIME_LIMIT $BUILD/obj/bench $plusargs +period_ns=$period > $log 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))

    # Judge the bench first, then the monitor
    verdict=$(grep -E "^GATE-ACTIVITY (PASS|FAIL)" $log | tail -n 1 || true)
    if [ $status -ne 0 ]; then
        echo "gate-activity: $test: the run ended with status $status after $seconds s"
        failures+=("$test")
    elif ! grep -qx "BENCH PASS" $log || grep -q "BENCH FAIL" $log; then
        echo "gate-activity: $test: the bench did not pass ($(grep -E '^BENCH' $log | tail -n 1))"
        failures+=("$test")
    elif [ -z "$verdict" ]; then
        echo "gate-activity: $test: the monitor gave no verdict"
        failures+=("$test")
    else
        grep -E "^gate-activity: (FAIL|scan_en|[0-9]+ extra)" $log | sed "s/^gate-activity: /gate-activity: $test: /" | head -n 20
        echo "gate-activity: $test: $verdict, BENCH PASS, $seconds s"
        case $verdict in
            "GATE-ACTIVITY PASS"*) ;;
            *) failures+=("$test") ;;
        esac
    fi
done

# Give each kind's totals over the runs
python3 - $BUILD $TESTS <<'EOF' || fail "the monitor's report of a run is incomplete"
import re
import sys

build = sys.argv[1]
expected = len(open("%s/registers.tsv" % build).readlines()) - 1
totals = {}
for test in sys.argv[2:]:
    reported = 0
    for line in open("%s/%s.log" % (build, test)):
        match = re.match(r"gate-activity: (PASS|FAIL) (\S+) (.+?): (\d+) register clocks?, (\d+) edges judged, (.*), "
                         r"\d+ failures", line)
        if not match:
            continue
        reported += 1
        kind = "FIFO entries" if match.group(2) == "u_readout_fifo" else match.group(3) + " groups"
        entry = totals.setdefault(kind, {"groups": set(), "clocks": set(), "numbers": None, "failed": set()})
        entry["groups"].add(match.group(2) + " " + match.group(3))
        entry["clocks"].add(int(match.group(4)))
        numbers = [int(value) for value in re.findall(r"\d+", match.group(6))]
        words = re.sub(r"\d+", "%d", match.group(6))
        entry["words"] = words
        entry["numbers"] = numbers if entry["numbers"] is None else [a + b for a, b in zip(entry["numbers"], numbers)]
        if match.group(1) == "FAIL":
            entry["failed"].add(match.group(2) + " " + match.group(3))
    if reported != expected:
        print("gate-activity: %s: the monitor reported %d of %d groups" % (test, reported, expected))
        sys.exit(1)
for kind, entry in sorted(totals.items()):
    clocks = "-".join(str(value) for value in sorted(entry["clocks"]))
    print("gate-activity: %d %s of %s register %s, over the runs: %s%s" % (
        len(entry["groups"]), kind, clocks, "clock" if clocks == "1" else "clocks",
        entry["words"] % tuple(entry["numbers"]),
        ", failed: " + ", ".join(sorted(entry["failed"])) if entry["failed"] else ""))
EOF

[ ${#failures[@]} -eq 0 ] || fail "${failures[*]}"
echo "gate-activity: PASS, $(echo $TESTS | wc -w) runs, scan_en held low in every run"
