#!/usr/bin/env bash
# Hand-off views of both levels

set -euo pipefail
cd "$(dirname "$0")/.."

: "${HANDOFF:?}" "${HANDOFF_TILE:?}" "${HANDOFF_TOP:?}" "${HANDOFF_TILE_SIGNOFF:?}" "${HANDOFF_TOP_SIGNOFF:?}"
OPENROAD=${OPENROAD:-openroad}
THREADS=${THREADS:-4}
modes="func shift"
corners="slow typical fast"
declare -A process=([slow]=SS [typical]=TT [fast]=FF)

# Check the inputs against their sign-off runs
python3 scripts/check_handoff_inputs.py --tile "$HANDOFF_TILE" --top "$HANDOFF_TOP" \
    --tile-signoff "$HANDOFF_TILE_SIGNOFF" --top-signoff "$HANDOFF_TOP_SIGNOFF"
if ! command -v "$OPENROAD" > /dev/null; then
    echo "handoff: FAIL $OPENROAD is not installed"
    exit 1
fi

# Copy the views of each level
rm -rf "$HANDOFF"
for level in tile top; do
    if [ $level = tile ]; then
        block=correlator_tile build=$HANDOFF_TILE signoff=$HANDOFF_TILE_SIGNOFF
    else
        block=correlator build=$HANDOFF_TOP signoff=$HANDOFF_TOP_SIGNOFF
    fi
    out=$HANDOFF/$block
    mkdir -p "$out"
    cp "$build/6_final.gds" "$out/$block.gds"
    cp "$signoff/layout/final.v" "$out/$block.v"
    cp "$build/abstract/$block.lef" constraints/$block.pins "$out/"
    for corner in $corners; do
        cp "$build/abstract/${block}_$corner.lib" "$out/"
        cp "$signoff/parasitics/${process[$corner]}.spef" "$out/${block}_$corner.spef"
    done
    echo "handoff: copied $block from $build and $signoff"
done

# Write the flat SDC of each level, mode and corner, one session each
# The tile's sessions read sign-off's mended sequential libraries, and the
# top's read the tile's view of the same corner, as their sign-off runs did.
mkdir -p "$HANDOFF/logs"
for block in correlator_tile correlator; do
    for mode in $modes; do
        for corner in $corners; do
            if [ $block = correlator_tile ]; then
                signoff=$HANDOFF_TILE_SIGNOFF extra=(MENDED_DIR="$HANDOFF_TILE_SIGNOFF/liberty")
            else
                signoff=$HANDOFF_TOP_SIGNOFF extra=(TILE_LIBERTY="$HANDOFF/correlator_tile/correlator_tile_$corner.lib")
            fi
            log=$HANDOFF/logs/$block.$mode.$corner.log
            if ! env BLOCK=$block MODE=$mode CORNER=$corner DATABASE="$signoff/layout/final.odb" \
                SPEF="$HANDOFF/$block/${block}_$corner.spef" OUT="$HANDOFF/$block/$block.$mode.$corner.sdc" "${extra[@]}" \
                "$OPENROAD" -threads "$THREADS" -exit -no_init scripts/write_handoff_sdc.tcl > "$log" 2>&1; then
                tail -n 20 "$log"
                echo "handoff: FAIL writing the $block $mode SDC at $corner, see $log"
                exit 1
            fi
            grep '^handoff-sdc: .* turned' "$log"
        done
    done
done

# Record the sources and checksums
{
    echo "tile $HANDOFF_TILE, signed off in $HANDOFF_TILE_SIGNOFF"
    echo "top $HANDOFF_TOP, signed off in $HANDOFF_TOP_SIGNOFF"
    echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- constraints scripts || echo ', with uncommitted changes')"
} > "$HANDOFF/SOURCES"
(cd "$HANDOFF" && find . -type f ! -name MANIFEST ! -path './logs/*' | sort | xargs sha256sum > MANIFEST)
echo "handoff: $(wc -l < "$HANDOFF/MANIFEST") files in $HANDOFF"
