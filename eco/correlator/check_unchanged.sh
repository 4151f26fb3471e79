#!/usr/bin/env bash
# Top on the ECO'd tile: with no swap, its database must be the closed top's
#
# The sign-off's frozen check stops with an error when its start equals the
# final layout, which is the case when make eco-top swaps nothing. This check
# stands in for it then: the hold-swap table must list no swap, and the two
# databases must be equal byte for byte. With swaps it passes the databases
# to the sign-off's frozen check and compares nothing itself.
# $1 swap table, $2 closed top's database, $3 database of the top on the ECO'd tile

set -uo pipefail
table=$1
closed=$2
eco=$3
for file in "$table" "$closed" "$eco"; do
    if [ ! -f "$file" ]; then
        echo "unchanged: FAIL $file is missing"
        exit 1
    fi
done
if [ "$(head -n 1 "$table")" != "$(printf 'instance\twas\tnow\tslack_ps')" ]; then
    echo "unchanged: FAIL $table does not begin with the swap table's header"
    exit 1
fi
swaps=$(( $(wc -l < "$table") - 1 ))
if [ "$swaps" -gt 0 ]; then
    echo "unchanged: $swaps swaps in $table, judged by the sign-off's frozen check"
    exit 0
fi
closed_hash=$(sha256sum "$closed" | cut -d' ' -f1)
eco_hash=$(sha256sum "$eco" | cut -d' ' -f1)
if [ -z "$closed_hash" ] || [ "$closed_hash" != "$eco_hash" ]; then
    echo "unchanged: FAIL no swap, but $eco differs from $closed"
    exit 1
fi
echo "unchanged: PASS no swap, $eco equals $closed (SHA-256 $closed_hash)"
