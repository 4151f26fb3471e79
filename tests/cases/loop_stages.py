#!/usr/bin/env python3
# Tile netlist with a changed history loop

# With --extra N, every bit of history_even_rd and history_odd_rd passes
# through N more DFFHQNx1 registers inside the tile. With --remove, each
# row_word register of the E2 stage becomes an inverter from its D to its QN
# net, so the word skips that stage.

import argparse
import re
import sys

arguments = argparse.ArgumentParser()
arguments.add_argument("netlist")
arguments.add_argument("output")
change = arguments.add_mutually_exclusive_group(required=True)
change.add_argument("--extra", type=int)
change.add_argument("--remove", action="store_true")
options = arguments.parse_args()

with open(options.netlist) as netlist:
    text = netlist.read()
body, end = text.rsplit("endmodule", 1)

if options.extra:
    # Feed every reader of a read bit from the last added register
    reader = re.compile(r"(?<![\\\w])history_(even|odd)_rd\[(\d+)\]")
    bits = sorted(set(reader.findall(body)))
    body = reader.sub(lambda m: f"\\loop_test_{m.group(1)}_rd[{m.group(2)}]_{options.extra} ", body)
    added = []
    for bank, bit in bits:
        previous = f"history_{bank}_rd[{bit}]"
        for stage in range(1, options.extra + 1):
            net = f"\\loop_test_{bank}_rd[{bit}]_{stage} "
            added.append(f" wire {net};")
            added.append(f" DFFHQNx1_ASAP7_75t_R \\loop_test_{bank}_{bit}_{stage}  "
                         f"(.CLK(clk),\n    .D({previous}),\n    .QN({net}));")
            previous = net
    if not bits:
        sys.exit("test: no history read bits found in the tile netlist")
    body += "\n".join(added) + "\n"
    print(f"test: {options.extra} registers added on {len(bits)} read bits")
else:
    # Turn the row register cells into inverters
    register = re.compile(r"SDFH\w+ (\\row_word\[\d+\]\S*) +\(([^;]*)\);")
    def inverter(match):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        return f"INVx1_ASAP7_75t_R {match.group(1)}  (.A({pins['D']}),\n    .Y({pins['QN']}));"
    body, removed = register.subn(inverter, body)
    if removed == 0:
        sys.exit("test: no row_word registers found in the tile netlist")
    print(f"test: {removed} row_word registers replaced by inverters")

with open(options.output, "w") as output:
    output.write(body + "endmodule" + end)
print(f"test: wrote {options.output}")
