#!/usr/bin/env python3
"""Power of the top by part, from a sign-off run's power report."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Parts of the top, tried in order on each instance
PARTS = [
    ("SRAM models", lambda name, cell: cell.startswith("fakeram")),
    ("tiles", lambda name, cell: cell == "correlator_tile"),
    ("bank read-data registers", lambda name, cell: is_register(cell) and ".read_inverted" in name),
    ("bank write-back registers", lambda name, cell: is_register(cell) and ".write_back" in name),
    ("FIFO storage registers", lambda name, cell: is_register(cell) and re.match(r"u_readout_fifo\.(storage|entry)", name)),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock leaf buffers", lambda name, cell: name.startswith("clkbuf_leaf_")),
    ("clock spines, chains and trunk", lambda name, cell: re.match(r"clkbuf_(spine|chain|trunk|hub|root)", name)),
    ("macro clock buffers", lambda name, cell: "_clock_" in name and cell.startswith("BUF")),
    ("clock tree buffers (builder)", lambda name, cell: name.startswith("clkbuf")),
    ("clock dummy loads", lambda name, cell: name.startswith("clkload")),
    ("hold buffers", lambda name, cell: re.match(r"(hold|eco3_hold_)", name) and is_repeater(cell)),
    ("feeder registers", lambda name, cell: is_register(cell) and re.match(r"(u_sensor_feeder\.|tile_count|tile_control|u_window_control\.g_tile)", name)),
    ("ring side registers", lambda name, cell: is_register(cell) and name.startswith("u_ring_node.")),
    ("other registers", lambda name, cell: is_register(cell)),
    ("other logic", lambda name, cell: True),
]


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def part_of(name, cell):
    for part, matches in PARTS:
        if matches(name, cell):
            return part
    raise ValueError(name)


def read_instances(path):
    rows = []
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"power breakdown: {path} has no {field} column")
        for row in reader:
            try:
                rows.append((row["instance"], row["cell"], float(row["total_w"])))
            except (TypeError, ValueError):
                sys.exit(f"power breakdown: cannot read the line of {row.get('instance')} in {path}")
    if not rows:
        sys.exit(f"power breakdown: {path} lists no instance")
    return rows


def read_hold_classes(path):
    classes = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["instance", "classes"]:
            sys.exit(f"power breakdown: {path} is not a hold-buffer table")
        for row in reader:
            classes[row["instance"].replace("\\", "")] = row["classes"] or "unloaded"
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="folder of a sign-off run with a power check")
    parser.add_argument("--holds", type=Path, help="hold-buffer table of the same database")
    args = parser.parse_args()

    report = json.loads((args.signoff / "report.json").read_text())
    figures = report.get("figures", {})
    groups = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    missing = [name for name in groups if name not in figures]
    if missing:
        sys.exit(f"power breakdown: {args.signoff}/report.json lacks {', '.join(missing)}")
    print("power breakdown: figures of the run")
    for name in groups:
        print(f"  {name:24s} {figures[name]:9.2f}")

    rows = read_instances(args.signoff / "power" / "instances.tsv")
    holds = read_hold_classes(args.holds) if args.holds else {}
    cells = defaultdict(int)
    power = defaultdict(float)
    hold_cells = defaultdict(int)
    hold_power = defaultdict(float)
    for name, cell, watts in rows:
        part = part_of(name, cell)
        cells[part] += 1
        power[part] += watts * 1e3
        if part == "hold buffers" and args.holds:
            if name not in holds:
                sys.exit(f"power breakdown: hold buffer {name} is not in {args.holds}")
            hold_cells[holds[name]] += 1
            hold_power[holds[name]] += watts * 1e3

    total = sum(power.values())
    print(f"power breakdown: {len(rows)} instances, {total:.2f} mW in the instance table")
    for part, _ in PARTS:
        if cells[part]:
            print(f"  {part:32s} {cells[part]:7d} cells {power[part]:9.2f} mW")
    if args.holds:
        print("power breakdown: hold buffers by the classes of their loads")
        for classes in sorted(hold_cells):
            print(f"  {classes:32s} {hold_cells[classes]:7d} cells {hold_power[classes]:9.2f} mW")


if __name__ == "__main__":
    main()
