#!/usr/bin/env python3
"""LVT and SLVT wrappers around the kit's RVT cell models."""

import re
import sys


def modules(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
        name, ports, body = match.groups()
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
            for port in declaration.group(2).replace("reg", "").split(","):
                if port.strip():
                    directions[port.strip()] = declaration.group(1)
        found[name] = [(port.strip(), directions.get(port.strip(), "input"))
                       for port in ports.split(",") if port.strip()]
    return found


def main():
    output = sys.argv[1]
    split = sys.argv.index("--")
    models = {}
    for path in sys.argv[2:split]:
        models.update(modules(path))
    defined = set()
    used = set()
    for path in sys.argv[split + 1:]:
        text = open(path).read()
        defined.update(re.findall(r"\bmodule\s+(\w+)", text))
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+[\\\w]", text, re.M))

    # Write one wrapper per cell that the kit models only as RVT
    lines = ["// LVT and SLVT cells as their RVT models, written by cell_flavors.py", ""]
    missing = []
    for cell in sorted(used - defined - set(models)):
        rvt = re.sub(r"_(L|SL)$", "_R", cell)
        if rvt == cell or rvt not in models:
            missing.append(cell)
            continue
        ports = models[rvt]
        lines.append("module %s (%s);" % (cell, ", ".join(port for port, _ in ports)))
        for port, direction in ports:
            lines.append("    %s %s;" % (direction, port))
        lines.append("    %s u_cell (%s);" % (rvt, ", ".join(".%s(%s)" % (port, port) for port, _ in ports)))
        lines.append("endmodule")
        lines.append("")
    if missing:
        print("cell_flavors: no kit model for " + " ".join(missing))
        return 1
    open(output, "w").write("\n".join(lines))
    print("cell_flavors: %d cell types, %d wrappers" % (len(used), lines.count("endmodule")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
