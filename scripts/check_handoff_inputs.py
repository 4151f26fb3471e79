#!/usr/bin/env python3
# Hand-off inputs against their sign-off runs

import argparse
import hashlib
import json
import os
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_files(name, build, signoff):
    files = [f"{build}/6_final.gds", f"{build}/6_final.odb", f"{build}/6_final.v", f"{build}/abstract/{name}.lef"]
    files += [f"{build}/abstract/{name}_{corner}.lib" for corner in CORNERS]
    files += [f"{signoff}/report.json", f"{signoff}/layout/final.v", f"{signoff}/layout/final.odb"]
    files += [f"{signoff}/parasitics/{process}.spef" for process in CORNERS.values()]
    files += [f"constraints/{name}.{mode}.sdc" for mode in ("func", "shift")]
    files.append(f"constraints/{name}.pins")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    args = parser.parse_args()
    levels = [
        ("correlator_tile", "HANDOFF_TILE", args.tile, "HANDOFF_TILE_SIGNOFF", args.tile_signoff),
        ("correlator", "HANDOFF_TOP", args.top, "HANDOFF_TOP_SIGNOFF", args.top_signoff),
    ]
    failures = []

    # Every named folder and file
    for name, build_var, build, signoff_var, signoff in levels:
        absent = []
        for variable, folder in ((build_var, build), (signoff_var, signoff)):
            if not os.path.isdir(folder):
                failures.append(f"{variable}={folder} is missing")
                absent.append(folder + "/")
        for path in level_files(name, build, signoff):
            if not os.path.isfile(path) and not any(path.startswith(folder) for folder in absent):
                failures.append(f"{name}: {path} is missing")
    if failures:
        for failure in failures:
            print(f"handoff: FAIL {failure}")
        return 1

    for name, build_var, build, signoff_var, signoff in levels:
        with open(f"{signoff}/report.json") as stream:
            report = json.load(stream)

        # Only a passed run of the same level
        if report.get("top") != name:
            failures.append(f"{signoff} signed off {report.get('top')}, not {name}")
        if report.get("verdict") != "PASS":
            failures.append(f"{signoff} ended {report.get('verdict')}, not PASS")

        # The files that the run read, unchanged since
        inputs = report.get("inputs", {})
        checked = [f"{build}/6_final.gds", f"{build}/6_final.odb"]
        checked += [f"constraints/{name}.{mode}.sdc" for mode in ("func", "shift")]
        if name == "correlator":
            tile_build = levels[0][2]
            checked += [f"{tile_build}/6_final.gds", f"{tile_build}/abstract/correlator_tile.lef"]
            checked += [f"{tile_build}/abstract/correlator_tile_{corner}.lib" for corner in CORNERS]
        for path in checked:
            key = os.path.normpath(path)
            if key not in inputs:
                failures.append(f"{signoff} did not read {key}")
            elif inputs[key] != sha256(path):
                failures.append(f"{key} has changed since {signoff} read it")

        # The netlist that the run timed
        if sha256(f"{build}/6_final.v") != sha256(f"{signoff}/layout/final.v"):
            failures.append(f"{build}/6_final.v differs from {signoff}/layout/final.v")
        print(f"handoff: {name} from {build}, signed off in {signoff} ({report.get('verdict')})")

    for failure in failures:
        print(f"handoff: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
