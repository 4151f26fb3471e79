#!/usr/bin/env python3
"""The kit's flop and latch models, rewritten for Verilator."""

import re
import sys

# Verilator evaluates the kit's sequential primitives as soon as their inputs
# change, so a flop that loads another flop's output on the same edge takes
# the new value. Each primitive becomes an always block whose flop updates are
# nonblocking, and the delayed copies of the inputs, which only the timing
# checks drive, become the inputs themselves.
FLOP = re.compile(r"^\s*altos_dff\s*\(\s*(\w+)\s*,\s*\w+\s*,\s*(\w+)\s*,\s*(\w+)\s*,\s*\w+\s*\)\s*;", re.M)
LATCH = re.compile(r"^\s*altos_latch\s*\(\s*(\w+)\s*,\s*\w+\s*,\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)
CHECK = re.compile(r"^\s*altos_dff_err\s*\([^;]*\)\s*;\n", re.M)


def convert(name, body):
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
    body = CHECK.sub("", body)
    states = []

    def flop(match):
        state = "state_%d" % len(states)
        states.append(state)
        return "\talways @(posedge %s) %s <= %s;\n\tassign %s = %s;" % (
            match.group(2), state, match.group(3), match.group(1), state)

    def latch(match):
        state = "state_%d" % len(states)
        states.append(state)
        return "\talways @(*) if (%s) %s = %s;\n\tassign %s = %s;" % (
            match.group(2), state, match.group(3), match.group(1), state)

    body = FLOP.sub(flop, body)
    body = LATCH.sub(latch, body)
    left = re.findall(r"^\s*(altos_\w+)", body, re.M)
    if left:
        return None, left[0]

    # Drive the delayed inputs and declare the states after the port list
    delayed = []
    for declaration in re.findall(r"\bwire\s+(delayed_[^;]*);", body):
        delayed.extend(net.strip() for net in declaration.split(","))
    registers = "".join("\treg %s;\n" % state for state in states)
    assigns = "".join("\tassign %s = %s;\n" % (net, net[len("delayed_"):]) for net in delayed)
    header, rest = body.split(";", 1)
    return "module %s%s;\n%s%s\n%sendmodule\n" % (name, header, registers, rest.rstrip(), assigns), None


def main():
    if len(sys.argv) != 3:
        print("usage: sequential_models.py KIT_SEQ_MODEL OUTPUT")
        return 1
    text = open(sys.argv[1]).read()
    lines = ["// Sequential cells of %s for Verilator, written by sequential_models.py" % sys.argv[1],
             "`timescale 1ns/10ps", ""]
    converted = 0
    skipped = []
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
        model, reason = convert(match.group(1), match.group(2))
        if model is None:
            skipped.append("%s (%s)" % (match.group(1), reason))
            continue
        lines.append(model)
        converted += 1
    if not converted:
        print("sequential_models: no cell converted from %s" % sys.argv[1])
        return 1
    open(sys.argv[2], "w").write("\n".join(lines))
    print("sequential_models: %d cells, %d left out: %s" % (converted, len(skipped), ", ".join(skipped) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
