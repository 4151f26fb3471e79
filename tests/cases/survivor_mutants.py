#!/usr/bin/env python3
"""Mutants that survived the sign-off's mutation test, in a copy of the RTL."""

import argparse
import pathlib
import shutil
import sys

# Each mutant rewrites one statement of one file. The text to replace must
# occur exactly once, so that an edit of the RTL cannot silently leave the
# copy unmutated.
MUTANTS = {
    "shadow_bit29_low": (
        "tap_accumulator.v",
        "        shadow <= accumulator;\n",
        "        shadow <= accumulator & ~(44'd1 << 29);\n",
    ),
    "header_count_bit14_low": (
        "window_control.v",
        "{1'b0, window_frames} + 21'd1};",
        "({1'b0, window_frames} + 21'd1) & ~(21'd1 << 14)};",
    ),
    "window_closed_cleared": (
        "window_control.v",
        "        if (row_error & ~row_valid & running) begin\n",
        "        closed_next = 1'b0;\n"
        "        if (row_error & ~row_valid & running) begin\n",
    ),
    "length_before_take": (
        "config_sync.v",
        "        if (config_take) begin\n"
        "            config_length <= config_length_held;\n",
        "        if (~config_take) begin\n"
        "            config_length <= config_length_held;\n",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("rtl", type=pathlib.Path, help="RTL directory to copy")
    parser.add_argument("copy", type=pathlib.Path, help="directory of the mutated copy")
    args = parser.parse_args()

    name, old, new = MUTANTS[args.mutant]
    source = args.rtl / name
    if not source.is_file():
        sys.exit(f"survivor-mutants: {source} is missing")
    text = source.read_text()
    found = text.count(old)
    if found != 1:
        sys.exit(f"survivor-mutants: {args.mutant}: the statement occurs {found} times in {source}, expected once")

    # Copy every RTL file, then mutate the one
    if args.copy.exists():
        shutil.rmtree(args.copy)
    args.copy.mkdir(parents=True)
    for path in sorted(args.rtl.iterdir()):
        if path.suffix in (".v", ".vh", ".sv", ".svh"):
            shutil.copy2(path, args.copy / path.name)
    (args.copy / name).write_text(text.replace(old, new))
    print(f"survivor-mutants: {args.mutant} written to {args.copy / name}")


if __name__ == "__main__":
    main()
