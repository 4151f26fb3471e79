"""Count pins of the tile in the top, closed tile against ECO'd tile"""

import csv
import os
import re
import sys

SIDES = ("closed", "eco")
CORNERS = {"FF": "hold", "SS": "setup"}


def read(folder, side, corner):
    # Read one session's rows, one a count pin of a tile
    path = os.path.join(folder, f"count_{side}_{corner}.tsv")
    if not os.path.isfile(path):
        sys.exit(f"count-table: FAIL {path} is missing")
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            match = re.fullmatch(r"(u_tile_\d+)/count\[(\d+)\]", row.get("pin") or "")
            try:
                rows[match.group(1), int(match.group(2))] = (float(row["capacitance_ff"]), float(row["slack_ps"]))
            except (AttributeError, KeyError, TypeError, ValueError):
                sys.exit(f"count-table: FAIL cannot read {row} in {path}")
    if len(rows) != 64:
        sys.exit(f"count-table: FAIL {path} holds {len(rows)} count pins, 64 expected")
    return rows


def main(folder):
    tables = {(side, corner): read(folder, side, corner) for side in SIDES for corner in CORNERS}
    pins = {key: set(rows) for key, rows in tables.items()}
    if len(set(map(frozenset, pins.values()))) != 1:
        sys.exit("count-table: FAIL the sessions did not time the same count pins")

    # Worst over the eight tiles for each bit
    print("{:<8} {:>11} {:>11} {:>14} {:>11} {:>15} {:>12}".format(
        "pin", "cap closed", "cap ECO", "hold closed", "hold ECO", "setup closed", "setup ECO"))
    for bit in range(8):
        line = [f"count[{bit}]"]
        for corner, column in (("FF", 0), ("FF", 1), ("SS", 1)):
            for side in SIDES:
                values = [value[column] for (tile, index), value in tables[side, corner].items() if index == bit]
                line.append(max(values) if column == 0 else min(values))
        print("{:<8} {:>8.4f} fF {:>8.4f} fF {:>11.1f} ps {:>8.1f} ps {:>12.1f} ps {:>9.1f} ps".format(*line))
    print("capacitance from the fast views, hold at FF and setup at SS, worst of the eight tiles")
    for corner, check in CORNERS.items():
        worst = {side: min(tables[side, corner].items(), key=lambda item: item[1][1]) for side in SIDES}
        text = ", ".join(f"{side} {value[1]:.1f} ps at {tile}/count[{bit}]" for side, ((tile, bit), value) in worst.items())
        print(f"count-table: {check} at {corner}, worst count pin: {text}")
    print("count-table: done")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
