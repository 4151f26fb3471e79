#!/usr/bin/env bash
# Full build and sign-off of every level

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
log_dir=build/signoff_logs
jobs=${SIGNOFF_JOBS:-8}
tile_jobs=${SIGNOFF_TILE_JOBS:-4}
run_flags=${SIGNOFF_RUN_FLAGS:-}
top_side_by_side=${SIGNOFF_TOP_SIDE_BY_SIDE:-0}
top_parasitics=build/signoff/correlator_parasitics
passed=0
failed=0
failures=()

# Count a finished step, with its log's last lines when it failed
record() {
    local name=$1 started=$2 status=$3 ended=${4:-$(date +%s)}
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $(( ended - started )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED in $(( ended - started )) s, last lines of $log_dir/$name.log:"
        tail -n 30 $log_dir/$name.log
    fi
}

# Run one step, keep its log and count the result
step() {
    local name=$1
    shift
    local started=$(date +%s)
    echo "signoff: $name started"
    "$@" > $log_dir/$name.log 2>&1
    record $name $started $?
}

# Start a step in the background, and collect it later by name
declare -A started_at
declare -A job_of
begin() {
    local name=$1
    shift
    echo "signoff: $name started"
    started_at[$name]=$(date +%s)
    ( "$@" > $log_dir/$name.log 2>&1; echo "$? $(date +%s)" > $log_dir/$name.status ) &
    job_of[$name]=$!
}

# A step's time runs to its own end, which the status file holds.
collect() {
    local name status ended
    for name in "$@"; do
        wait ${job_of[$name]}
        read -r status ended < $log_dir/$name.status 2>/dev/null || status=1
        record $name ${started_at[$name]} "$status" "${ended:-}"
    done
}

# Accept only a whole run's SIGNOFF PASS
# $1 level, $2 parallel jobs
whole_run() {
    signoff run signoff/$1.toml -j $2 $run_flags | tee $log_dir/signoff_$1.out
    local status=$?
    [ $status -eq 0 ] && tail -n 1 $log_dir/signoff_$1.out | grep -q '^SIGNOFF PASS'
}

# Run the RTL checks beside the builds
begin four_state_rtl make four-state
begin reset_race make reset-race

# Build the tile to GDS and write its views
# The top never builds the tile's abstract, so the tile comes first.
step build_tile make tile abstract
if [[ " ${failures[*]} " == *" build_tile "* ]]; then
    collect four_state_rtl reset_race
    echo "signoff: the tile's build failed, nothing is signed off"
    exit 1
fi

# Sign the tile off and check it beside the top's build
# The tile's run takes fewer jobs while the top routes. Flat timing reads the
# tile's sign-off folder, so it waits for this run. The tile ECO starts from
# the tile's final database and runs beside them.
begin signoff_correlator_tile whole_run correlator_tile $tile_jobs
begin check_final_tile make check-final-tile
begin scan_shift_tile make scan-shift-tile
begin eco make eco
step build_top make top
collect four_state_rtl reset_race check_final_tile scan_shift_tile
if [[ " ${failures[*]} " == *" build_top "* ]]; then
    collect signoff_correlator_tile eco
    echo "signoff: the top's build failed, the top is not signed off"
    echo "signoff: ${failures[*]:-no step} failed"
    echo "signoff: $passed passed, $failed failed"
    exit 1
fi

# Run the gate-level checks of the top beside its sign-off
begin four_state_gates make four-state \
    FOUR_STATE_NETLIST="build/correlator/6_final.v build/correlator_tile/6_final.v"
begin scan_shift_top make scan-shift-top
begin check_loop make check-loop
begin check_final_top make check-final-top
begin gate_activity_gates make check-gate-activity-netlist
begin top_views make top-views
collect signoff_correlator_tile

# Sign the ECO'd tile off beside the top's run
collect eco
eco_built=1
if [[ " ${failures[*]} " == *" eco "* ]]; then
    eco_built=0
    echo "signoff: the tile ECO failed, neither ECO'd level is signed off"
else
    begin signoff_correlator_tile_eco whole_run correlator_tile_eco $tile_jobs
    begin scan_shift_tile_eco make scan-shift-tile-eco
fi

# Extract the top once for flat timing and the top's ECO
# The whole run extracts the same layout again. Its parasitics and netlist
# come from the same tools on the same files, so flat timing and the ECO'd
# top need not wait for the whole run.
step top_parasitics signoff run signoff/correlator.toml --only parasitics \
    --out $top_parasitics -j $tile_jobs
begin signoff_correlator whole_run correlator $jobs
step flat_timing make flat-timing TOP_SIGNOFF=$top_parasitics

# Build the top on the ECO'd tile beside the top's own run
# The top's ECO times the closed top flat on the ECO'd tile, and the top's
# run needs the ECO'd tile's run for its levels check. A top's whole run
# takes over 20 GB at its peak (22.7 GB seen), so the two top runs follow
# each other unless SIGNOFF_TOP_SIDE_BY_SIDE=1 is given, which needs more
# than 47 GB: on a machine of 47 GB the second run was killed for memory.
if [ $eco_built -eq 1 ]; then
    collect signoff_correlator_tile_eco
    step top_eco make eco-top eco-top-count eco-top-unchanged-negative TOP_ECO_FROZEN_SIGNOFF=$top_parasitics
    if [ "$top_side_by_side" = 1 ] && [[ " ${failures[*]} " != *" top_eco "* ]]; then
        begin signoff_correlator_eco whole_run correlator_eco $jobs
    fi
fi
collect signoff_correlator
for name in correlator_tile correlator; do
    grep -E '^(FAIL|OPEN|SIGNOFF)' $log_dir/signoff_$name.out
done
if [ $eco_built -eq 1 ] && [[ " ${failures[*]} " != *" top_eco "* ]]; then
    if [ "$top_side_by_side" = 1 ]; then
        collect signoff_correlator_eco
    else
        step signoff_correlator_eco whole_run correlator_eco $jobs
    fi
    for name in correlator_tile_eco correlator_eco; do
        grep -E '^(FAIL|OPEN|SIGNOFF)' $log_dir/signoff_$name.out
    done
    step flat_timing_eco make flat-timing-eco
    # Hand off the ECO'd levels when their top passed its run, else the
    # closed levels, whose views make top-views wrote
    collect top_views
    handoff_levels=()
    if [[ " ${failures[*]} " == *" signoff_correlator_eco "* ]]; then
        handoff_levels=(HANDOFF_TILE=build/correlator_tile HANDOFF_TOP=build/correlator
            HANDOFF_TILE_SIGNOFF=build/signoff/correlator_tile HANDOFF_TOP_SIGNOFF=build/signoff/correlator)
        echo "signoff: the top on the ECO'd tile did not pass, the hand-off takes the closed levels"
    fi
    step handoff make handoff "${handoff_levels[@]}"
    step check_handoff_sdc make check-handoff-sdc "${handoff_levels[@]}"
else
    collect top_views
fi
collect four_state_gates scan_shift_top check_loop check_final_top gate_activity_gates
[ $eco_built -eq 1 ] && collect scan_shift_tile_eco

echo "signoff: ${failures[*]:-no step} failed"
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
