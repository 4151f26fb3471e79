#!/usr/bin/env python3
"""Tile design file for the bench with the ECO's window tests"""

import json
import sys

RUNS = ["+test=r5 +seed=9", "+test=r5 +seed=13", "+test=windows +seed=5"]


def main():
    source, bench_dir, out = sys.argv[1:]
    with open(source) as file:
        design = json.load(file)
    bench = design["bench"]

    # Take the bench from the patched copy
    bench["files"] = [bench_dir + path[2:] if path.startswith("tb/") else path for path in bench["files"]]
    if "tb" not in bench["inc"]:
        sys.exit(f"windows: {source} has no tb include folder")
    bench["inc"] = [bench_dir if path == "tb" else path for path in bench["inc"]]

    # Keep the window runs
    missing = [run for run in RUNS[::2] if run not in bench["plusargs"]]
    if missing:
        sys.exit(f"windows: {source} has no run {', '.join(missing)}")
    bench["plusargs"] = RUNS

    with open(out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"windows: wrote {out}, runs {'; '.join(RUNS)}")


if __name__ == "__main__":
    main()
