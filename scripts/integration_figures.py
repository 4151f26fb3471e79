#!/usr/bin/env python3
"""Print the figures of the integration guide from a hand-off and its sign-off runs.

Usage: integration_figures.py HANDOFF TILE_SIGNOFF TOP_SIGNOFF

HANDOFF is a folder written by make handoff (one folder a level). The two
sign-off folders are the runs that the hand-off names in SOURCES. The script
reads the clock pins' min_clock_tree_path and max_clock_tree_path (rise) of
each Liberty view, the port delays of each hand-off SDC, and the mean register
arrival, static drop and power of each run's report.json. It writes nothing.
It stops with an error when a file, a clock pin, a port or a figure is
missing, so a figure of the guide is never left out in silence.
"""

import json
import re
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
LEVELS = (("correlator", "top", ("clk", "ring_clk")), ("correlator_tile", "tile", ("clk",)))

# One port stands for each row of the guide's tables.
TOP_PORTS = (
    ("sensor_count, sensor_frame_start (in)", "sensor_count[0]", "in"),
    ("window_start, window_stop (in)", "window_start", "in"),
    ("readout_ready (in)", "readout_ready", "in"),
    ("readout_data, readout_valid (out)", "readout_valid", "out"),
    ("scan_in except bit 7 (in)", "scan_in[0]", "in"),
    ("scan_out except bit 7 (out)", "scan_out[0]", "out"),
    ("ring_in_valid, ring_in_data (in)", "ring_in_valid", "in"),
    ("ring_out_valid, ring_out_data (out)", "ring_out_valid", "out"),
    ("scan_in[7] (in)", "scan_in[7]", "in"),
    ("scan_out[7] (out)", "scan_out[7]", "out"),
)
TILE_PORTS = (
    ("history_*_rd, count, control_*, rst_n (in)", "history_even_rd[0]", "in"),
    ("column_in_* (in)", None, "in"),
    ("scan_in (in)", "scan_in[0]", "in"),
    ("history_*_wr (out)", "history_even_wr[0]", "out"),
    ("column_out_* (out)", None, "out"),
    ("scan_out (out)", "scan_out[0]", "out"),
)

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+"
                   r"-(min|max)\s+-add_delay\s+\[get_ports\s+\{(.*)\}\]\s*$")


def fail(text):
    sys.exit(f"integration-figures: FAIL {text}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def clock_tree_paths(lib, pin):
    """min and max clock tree path (rise, ps) of one pin of a Liberty view."""
    text = read(lib)
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"{lib} has no pin {pin}")
    end = text.find("pin(", start + 5)
    block = text[start:end if end > 0 else len(text)]
    found = {}
    for kind in ("min", "max"):
        match = re.search(kind + r"_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([0-9.]+)\"\)", block)
        if not match:
            fail(f"{lib} pin {pin} has no {kind}_clock_tree_path")
        found[kind] = float(match.group(1))
    return found["min"], found["max"]


def port_delays(sdc):
    """port -> {(direction, min|max): value}; every delay line must parse."""
    delays = {}
    for number, line in enumerate(read(sdc).splitlines(), 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            fail(f"{sdc} line {number} does not parse")
        direction, value, _clock, kind, ports = match.groups()
        for port in re.findall(r"\{([^{}]+)\}|(\S+)", ports):
            name = port[0] or port[1]
            delays.setdefault(name, {})[(direction, kind)] = float(value)
    if not delays:
        fail(f"{sdc} has no port delay")
    return delays


def figure(report, name):
    figures = report.get("figures", {})
    if name not in figures:
        fail(f"figure {name} is missing from {report['_path']}")
    return figures[name]


def run(path):
    report = json.loads(read(path / "report.json"))
    report["_path"] = str(path / "report.json")
    return report


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    handoff, tile_run, top_run = (Path(arg) for arg in sys.argv[1:])
    runs = {"correlator": run(top_run), "correlator_tile": run(tile_run)}
    print(f"sources: {read(handoff / 'SOURCES').strip()}")
    for name, _level, _clocks in LEVELS:
        print(f"run {name}: {runs[name]['verdict']}")

    print("\nclock insertion (view min to max, rise; mean register arrival of the run), ps")
    for name, level, clocks in LEVELS:
        for clock in clocks:
            for corner, short in CORNERS:
                low, high = clock_tree_paths(handoff / name / f"{name}_{corner}.lib", clock)
                mean = 1000.0 * figure(runs[name], f"clock_arrival_{clock}_func_{short}_ns")
                print(f"{level} {clock} {short}: {low:.1f} to {high:.1f}, mean {mean:.1f}")

    for name, ports in (("correlator", TOP_PORTS), ("correlator_tile", TILE_PORTS)):
        print(f"\nport delays of {name} in func, ps (max, min)")
        tables = {short: port_delays(handoff / name / f"{name}.func.{corner}.sdc")
                  for corner, short in CORNERS if short != "TT"}
        for label, port, direction in ports:
            if port is None:
                port = next((p for p in sorted(tables["SS"]) if p.startswith(label.split("*")[0].strip())), None)
                if port is None:
                    fail(f"{name} has no port for {label}")
            cells = []
            for short, table in tables.items():
                if port not in table:
                    fail(f"{name} {short} has no delay on {port}")
                row, kind = table[port], direction + "put"
                if (kind, "max") not in row or (kind, "min") not in row:
                    fail(f"{name} {short} {port} lacks a min or max {kind} delay")
                cells.append(f"{short} {row[(kind, 'max')]:.3f}, {row[(kind, 'min')]:.3f}")
            print(f"{label} [{port}]: " + "; ".join(cells))
        shift = {short: port_delays(handoff / name / f"{name}.shift.{corner}.sdc")
                 for corner, short in CORNERS if short != "TT"}
        probe = "sensor_count[0]" if name == "correlator" else "scan_in[0]"
        print(f"shift, {probe} max: " + "; ".join(f"{short} {table[probe][('input', 'max')]:.3f}"
                                                   for short, table in shift.items()))

    print("\nstatic drop and power")
    for name, level, _clocks in LEVELS:
        items = {item["name"]: item["text"] for item in runs[name]["checks"].get("ir", {}).get("items", [])}
        for rail in ("VDD", "VSS"):
            if f"drop/{rail}" not in items:
                fail(f"run {name} has no drop/{rail} item")
            print(f"{level} {rail}: {items[f'drop/{rail}']}")
        print(f"{level} power_mw: {figure(runs[name], 'power_mw'):.2f}")


if __name__ == "__main__":
    main()
