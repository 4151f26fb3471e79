#!/usr/bin/env bash
# Hand-off SDC against the project's SDC, by level, mode and corner

set -uo pipefail
cd "$(dirname "$0")/.."

HANDOFF=${HANDOFF:-build/handoff}
HANDOFF_TILE_SIGNOFF=${HANDOFF_TILE_SIGNOFF:?}
HANDOFF_TOP_SIGNOFF=${HANDOFF_TOP_SIGNOFF:?}
LEVELS=${LEVELS:-correlator_tile correlator}
MODES=${MODES:-func shift}
CORNERS=${CORNERS:-slow fast}
SDC_DIR=${SDC_DIR:-}
OUT=${OUT:-build/handoff_check}
OPENROAD=${OPENROAD:-openroad}
STA=${STA:-sta}
THREADS=${THREADS:-4}

for tool in "$OPENROAD" "$STA"; do
    if ! command -v $tool > /dev/null; then
        echo "handoff-sdc-check: FAIL $tool is not installed"
        exit 1
    fi
done
rm -rf "$OUT"
mkdir -p "$OUT"

# Run one session and keep its log
# $1 log, then the environment and the tool's command line
session() {
    local log=$1
    shift
    env "$@" > "$log" 2>&1
    local status=$?
    grep -E '^handoff-sdc-check: ' "$log"
    return $status
}

failed=0
checked=0
for block in $LEVELS; do
    if [ $block = correlator_tile ]; then
        signoff=$HANDOFF_TILE_SIGNOFF
    else
        signoff=$HANDOFF_TOP_SIGNOFF
    fi
    for mode in $MODES; do
        for corner in $CORNERS; do
            name=$block.$mode.$corner
            figures=$OUT/$name.project.tsv
            spef=$HANDOFF/$block/${block}_$corner.spef
            sdc=${SDC_DIR:-$HANDOFF/$block}/$name.sdc
            if [ $block = correlator_tile ]; then
                libraries=(MENDED_DIR="$signoff/liberty")
            else
                libraries=(TILE_LIBERTY="$HANDOFF/correlator_tile/correlator_tile_$corner.lib")
            fi
            common=(BLOCK=$block MODE=$mode CORNER=$corner SPEF="$spef" FIGURES="$figures" "${libraries[@]}")
            echo "handoff-sdc-check: $name started"

            # Time the final database under the project's SDC
            if ! session $OUT/$name.project.log ROLE=project DATABASE="$signoff/layout/final.odb" "${common[@]}" \
                "$OPENROAD" -threads "$THREADS" -exit -no_init scripts/check_handoff_sdc.tcl; then
                echo "handoff-sdc-check: FAIL $name: the project's SDC could not be timed, see $OUT/$name.project.log"
                failed=$((failed + 1))
                continue
            fi

            # Time the netlist alone under the hand-off's SDC
            if ! session $OUT/$name.handoff.log ROLE=handoff NETLIST="$HANDOFF/$block/$block.v" SDC="$sdc" "${common[@]}" \
                "$STA" -no_splash -exit scripts/check_handoff_sdc.tcl; then
                failed=$((failed + 1))
            elif ! grep -q "^handoff-sdc-check: pass $block $mode $corner hold" $OUT/$name.handoff.log; then
                echo "handoff-sdc-check: FAIL $name: no verdict, see $OUT/$name.handoff.log"
                failed=$((failed + 1))
            else
                checked=$((checked + 1))
            fi
        done
    done
done

if [ $failed -gt 0 ]; then
    echo "handoff-sdc-check: FAIL in $failed sessions, $checked passed, logs in $OUT"
    exit 1
fi
if [ $checked -eq 0 ]; then
    echo "handoff-sdc-check: FAIL nothing was checked"
    exit 1
fi
echo "handoff-sdc-check: pass, $checked sessions, logs in $OUT"
