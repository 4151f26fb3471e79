#!/usr/bin/env python3
"""Scan chain tracer and shift testbench writer."""

import argparse
import random
import re
import sys

# Cells that pass a chain on: buffers keep the data, inverters invert it
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse(text, modules):
    """Read structural Verilog as OpenROAD and Yosys write it."""
    text = strip_comments(text)
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        if match.group(2):
            module.ports = [p.strip() for p in match.group(2)[1:-1].split(",") if p.strip()]
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout|wire|reg)\b\s*(?:wire|reg)?\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)$",
                            statement, re.S)
            if head:
                for name in head.group(5).split(","):
                    name = name.strip().split("=")[0].strip()
                    if not name:
                        continue
                    if head.group(2):
                        module.ranges[name] = (int(head.group(3)), int(head.group(4)))
                    if head.group(1) in ("input", "output", "inout"):
                        module.directions[name] = head.group(1)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((left.strip(), right.strip()))
                continue
            if re.match(r"(always|initial|parameter|localparam|specify|supply0|supply1|tri)\b", statement):
                continue
            instance = re.match(r"(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                pins[pin.group(1)] = pin.group(2).strip()
            module.instances.append((instance.group(1), instance.group(2), pins))
        modules[module.name] = module


def bits_of(expression, module):
    """Expand a connection into a list of bit names, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        depth = 0
        part = ""
        for char in expression[1:-1]:
            if char in "{(":
                depth += 1
            elif char in "})":
                depth -= 1
            if char == "," and depth == 0:
                bits += bits_of(part, module)
                part = ""
            else:
                part += char
        return bits + bits_of(part, module)
    constant = re.match(r"(\d+)'([bB])([01xXzZ_]+)$", expression)
    if constant:
        digits = constant.group(3).replace("_", "")
        width = int(constant.group(1))
        digits = digits.rjust(width, "0")[-width:]
        return ["1'b" + digit for digit in digits]
    if expression.startswith("\\"):
        return [expression.split()[0] if " " in expression else expression]
    selected = re.match(r"(\w+)\s*\[\s*(-?\d+)\s*(?::\s*(-?\d+))?\s*\]$", expression)
    if selected:
        name = selected.group(1)
        high = int(selected.group(2))
        low = int(selected.group(3)) if selected.group(3) is not None else high
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    if expression in module.ranges:
        high, low = module.ranges[expression]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (expression, i) for i in range(high, low + step, step)]
    return [expression]


def port_bits(name, module):
    return bits_of(name, module)


class Design:
    """Flattened connectivity of leaf cells, with nets merged by union-find."""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.expand(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def expand(self, module, prefix, outside):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in outside:
                return outside[bit]
            return prefix + bit

        for left, right in module.assigns:
            for a, b in zip(bits_of(left, module), bits_of(right, module)):
                self.join(net(a), net(b))

        for cell, name, pins in module.instances:
            if cell in self.modules:
                inner = self.modules[cell]
                mapping = {}
                for pin, expression in pins.items():
                    inner_bits = port_bits(pin, inner)
                    outer_bits = [net(bit) for bit in bits_of(expression, module)]
                    for inner_bit, outer_bit in zip(inner_bits[-len(outer_bits):], outer_bits):
                        mapping[inner_bit] = outer_bit
                self.expand(inner, prefix + name + "/", mapping)
            else:
                connections = {}
                for pin, expression in pins.items():
                    bits = bits_of(expression, module)
                    if len(bits) == 1:
                        connections[pin] = net(bits[0])
                self.leaves.append((cell, prefix + name, connections))

    def index(self):
        self.loads = {}
        self.drivers = {}
        for number, (cell, name, connections) in enumerate(self.leaves):
            directions = self.cells.get(cell, {})
            for pin, bit in connections.items():
                root = self.find(bit)
                if directions.get(pin) == "output":
                    self.drivers.setdefault(root, []).append((number, pin))
                else:
                    self.loads.setdefault(root, []).append((number, pin))
        self.port_of = {}
        for port in self.top.ports:
            if self.top.directions.get(port) == "output":
                for bit in port_bits(port, self.top):
                    self.port_of.setdefault(self.find(bit), []).append(bit)


def trace(design, scan_in_bit):
    """Follow one chain from a scan_in bit to a scan_out bit."""
    flops = []
    inversions = 0
    net = design.find(scan_in_bit)
    seen = set()
    while True:
        # Gather what this net reaches, through buffers and inverters
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for bit in design.port_of.get(current, []):
                if bit.startswith("scan_out"):
                    found.append(("port", bit, inverted))
            for number, pin in design.loads.get(current, []):
                cell, name, connections = design.leaves[number]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", number, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in connections:
                    frontier.append((design.find(connections["Y"]), inverted ^ bool(INVERTER.match(cell))))
        if len(found) != 1:
            where = design.leaves[flops[-1]][1] if flops else scan_in_bit
            what = "no scan flop or scan_out" if not found else \
                "%d branches (%s)" % (len(found), ", ".join(
                    item[1] if item[0] == "port" else design.leaves[item[1]][1] for item in found[:4]))
            raise ValueError("chain from %s reaches %s after %d flops, at %s" % (scan_in_bit, what, len(flops), where))
        kind, item, inverted = found[0]
        inversions += inverted
        if kind == "port":
            return flops, item, inversions
        if item in seen:
            raise ValueError("chain from %s loops at %s" % (scan_in_bit, design.leaves[item][1]))
        seen.add(item)
        flops.append(item)
        cell, name, connections = design.leaves[item]
        if "QN" in connections:
            inversions += 1
            net = design.find(connections["QN"])
        elif "Q" in connections:
            net = design.find(connections["Q"])
        else:
            raise ValueError("scan flop %s drives nothing" % name)


def write_bench(path, design, chains, clocks, top, seed):
    """A shift testbench with every chain's length and inversion built in."""
    longest = max(len(flops) for _, flops, _, _ in chains)
    cycles = 2 * longest + 32
    rows = []
    ports = []
    for port in design.top.ports:
        direction = design.top.directions.get(port)
        high, low = design.top.ranges.get(port, (0, 0))
        width = "[%d:%d] " % (high, low) if port in design.top.ranges else ""
        kind = "wire" if direction == "output" else "logic"
        rows.append("    %s %s%s;" % (kind, width, port))
        ports.append("        .%s(%s)" % (port, port))
    lines = ["// Scan shift testbench, written by scan_chains.py", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    lines += rows
    lines += ["", "    %s dut (" % top, ",\n".join(ports), "    );", ""]
    lines += ["    localparam int CHAINS = %d;" % len(chains),
              "    localparam int CYCLES = %d;" % cycles,
              "    int length [CHAINS] = '{%s};" % ", ".join(str(len(f)) for _, f, _, _ in chains),
              "    bit invert [CHAINS] = '{%s};" % ", ".join(str(i % 2) for _, _, _, i in chains),
              "    string name [CHAINS] = '{%s};" % ", ".join('"%s"' % b for b, _, _, _ in chains),
              "    logic pattern [CHAINS][0:CYCLES];",
              "    int errors [CHAINS];",
              "    int checked [CHAINS];",
              "    logic observed;", ""]

    # Hold every other input, run the clocks at 10 ns and shift
    lines.append("    initial begin")
    for port in design.top.ports:
        if design.top.directions.get(port) == "input" and port not in clocks and not port.startswith("scan_in"):
            lines.append("        %s = %s;" % (port, "'1" if port == "scan_en" else "'0"))
    for clock in clocks:
        lines.append("        %s = 1'b0;" % clock)
    lines.append("        scan_in = '0;")
    lines += ["    end", ""]
    for clock in clocks:
        lines.append("    always #5 %s = ~%s;" % (clock, clock))
    lines += ["",
              "    initial begin",
              "        int unsigned state;",
              "        state = 32'd%d;" % (seed | 1),
              "        for (int c = 0; c < CHAINS; c++) begin",
              "            errors[c] = 0;",
              "            checked[c] = 0;",
              "            for (int n = 0; n <= CYCLES; n++) begin",
              "                state ^= state << 13;",
              "                state ^= state >> 17;",
              "                state ^= state << 5;",
              "                pattern[c][n] = state[7];",
              "            end",
              "        end",
              "        $display(\"scan-shift: %0d chains, %0d shift cycles\", CHAINS, CYCLES);",
              "        for (int c = 0; c < CHAINS; c++)",
              "            $display(\"scan-shift: chain %s, %0d flops, %0s\", name[c], length[c], invert[c] ? \"inverted\" : \"not inverted\");",
              ""]
    lines.append("        // Drive bit n before edge n and check each output after it")
    lines.append("        #1;")
    for c, (in_bit, _, out_bit, _) in enumerate(chains):
        lines.append("        %s = pattern[%d][1];" % (in_bit, c))
    lines += ["        for (int n = 1; n < CYCLES; n++) begin",
              "            @(negedge %s);" % clocks[0]]
    for c, (in_bit, _, out_bit, _) in enumerate(chains):
        lines += ["            observed = %s;" % out_bit,
                  "            if (n >= length[%d]) begin" % c,
                  "                checked[%d]++;" % c,
                  "                if (observed !== (pattern[%d][n - length[%d] + 1] ^ invert[%d])) begin" % (c, c, c),
                  "                    errors[%d]++;" % c,
                  "                    if (errors[%d] <= 5)" % c,
                  "                        $display(\"SCAN-SHIFT ERROR chain %s cycle %%0d: expected %%b, got %%b\", n, pattern[%d][n - length[%d] + 1] ^ invert[%d], observed);" % (in_bit, c, c, c),
                  "                end",
                  "            end",
                  "            %s = pattern[%d][n + 1];" % (in_bit, c)]
    lines += ["        end",
              "        for (int c = 0; c < CHAINS; c++)",
              "            $display(\"scan-shift: chain %s, %0d bits checked, %0d wrong\", name[c], checked[c], errors[c]);",
              "        if (errors.sum() == 0 && checked.sum() > 0)",
              "            $display(\"SCAN-SHIFT PASS\");",
              "        else",
              "            $display(\"SCAN-SHIFT FAIL\");",
              "        $finish;",
              "    end", "",
              "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def clock_gate_models(cell_types):
    """The Liberty reader leaves clock gates out, so model each one used."""
    lines = []
    for cell in sorted(cell_types):
        lines += ["module %s (GCLK, ENA, SE, CLK);" % cell,
                  "    output GCLK;",
                  "    input ENA, SE, CLK;",
                  "    logic open_state;",
                  "    always_latch",
                  "        if (!CLK)",
                  "            open_state = ENA | SE;",
                  "    assign GCLK = CLK & open_state;",
                  "endmodule", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models read from Liberty")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--stubs", required=True, help="clock gates and cells with no pins")
    parser.add_argument("--clocks", default="clk ring_clk")
    parser.add_argument("--break-si", help="write a copy with this flop's SI tied low and stop")
    parser.add_argument("--break-se", help="write a copy with this flop's SE tied low and stop")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    cells = {}
    cell_modules = {}
    parse(open(options.cells).read(), cell_modules)
    for name, module in cell_modules.items():
        cells[name] = module.directions
    modules = {}
    for path in options.netlists:
        parse(open(path).read(), modules)
    if options.top not in modules:
        print("scan-shift: no module %s in %s" % (options.top, " ".join(options.netlists)))
        return 1

    design = Design(modules, cells, options.top)
    leaf_types = set(cell for cell, _, _ in design.leaves)
    stubs = []
    gates = set(cell for cell in leaf_types if CLOCK_GATE.match(cell))
    for cell in sorted(leaf_types - set(cells) - gates):
        if any(c == cell and connections for c, _, connections in design.leaves):
            if cell in modules or cell == "fakeram7_256x256":
                continue
            print("scan-shift: no model for cell %s" % cell)
            return 1
        stubs += ["module %s;" % cell, "endmodule", ""]
        cells[cell] = {}
    for cell in gates:
        cells[cell] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
    design.index()
    print("scan-shift: %s has %d cells, %d scan flops" % (
        options.top, len(design.leaves), sum(1 for c, _, _ in design.leaves if SCAN_FLOP.match(c))))

    # Trace every chain from its scan_in bit
    chains = []
    scan_ins = [bit for port in design.top.ports if port.startswith("scan_in")
                for bit in port_bits(port, design.top)]
    if not scan_ins:
        print("scan-shift: %s has no scan_in port" % options.top)
        return 1
    for bit in reversed(scan_ins):
        try:
            flops, out_bit, inversions = trace(design, bit)
        except ValueError as error:
            print("scan-shift: broken chain: %s" % error)
            return 1
        if out_bit.replace("scan_out", "") != bit.replace("scan_in", ""):
            print("scan-shift: chain from %s ends at %s" % (bit, out_bit))
            return 1
        if not flops:
            print("scan-shift: chain from %s holds no flop" % bit)
            return 1
        chains.append((bit, flops, out_bit, inversions))
        print("scan-shift: %s to %s, %d flops, %d inversions, first %s, last %s" % (
            bit, out_bit, len(flops), inversions, design.leaves[flops[0]][1], design.leaves[flops[-1]][1]))
    chained = sum(len(flops) for _, flops, _, _ in chains)
    total = sum(1 for c, _, _ in design.leaves if SCAN_FLOP.match(c))
    if chained != total:
        print("scan-shift: %d scan flops are on no chain" % (total - chained))
        return 1

    # Write a broken copy for the negative tests
    for pin, target in (("SI", options.break_si), ("SE", options.break_se)):
        if target is None:
            continue
        chain = chains[0][1]
        victim = design.leaves[chain[len(chain) // 2]][1]
        path = options.netlists[0]
        text = open(path).read()
        escaped = re.escape(victim.split("/")[-1])
        pattern = re.compile(r"(%s\s*\((?:[^;])*?\.%s\()([^)]*)\)" % (escaped, pin), re.S)
        broken, count = pattern.subn(lambda m: m.group(1) + "1'b0)", text, count=1)
        if count != 1:
            print("scan-shift: cannot find pin %s of %s in %s" % (pin, victim, path))
            return 1
        open(target, "w").write(broken)
        print("scan-shift: wrote %s with %s of %s tied low" % (target, pin, victim))
        return 0

    present = [clock for clock in options.clocks.split() if design.top.directions.get(clock) == "input"]
    if not present:
        print("scan-shift: none of the clocks %s is an input of %s" % (options.clocks, options.top))
        return 1
    write_bench(options.bench, design, chains, present, options.top, options.seed)
    open(options.stubs, "w").write("\n".join(["// Clock gates and cells without pins, written by scan_chains.py", ""]
                                             + clock_gate_models(gates) + stubs))
    print("scan-shift: bench %s" % options.bench)
    return 0


if __name__ == "__main__":
    sys.exit(main())
