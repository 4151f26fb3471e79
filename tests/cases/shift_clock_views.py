#!/usr/bin/env python3
# Tile timing views with a shifted clock tree window

# Each view's min_clock_tree_path and max_clock_tree_path values on the clk
# pin are moved later by the given number of picoseconds.

import pathlib
import re
import sys

source, target, shift = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), float(sys.argv[3])
target.mkdir(parents=True, exist_ok=True)
pattern = re.compile(r'(timing_type\s*:\s*(?:min|max)_clock_tree_path\s*;.*?values\(")([-0-9.]+)', re.S)
views = sorted(source.glob("correlator_tile_*.lib"))
if not views:
    sys.exit(f"test: no timing views in {source}")
for view in views:
    text, count = pattern.subn(lambda m: f"{m.group(1)}{float(m.group(2)) + shift:.5f}", view.read_text())
    if count == 0:
        sys.exit(f"test: no clock tree path in {view}")
    (target / view.name).write_text(text)
    print(f"test: {view.name}, {count} clock tree values moved {shift:+g} ps")
