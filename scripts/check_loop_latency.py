#!/usr/bin/env python3
# History loop latency check

# The latency is counted on the final netlists. Every SRAM's read data is
# followed forward through the top and the tile it feeds, through cells and
# through the D pins of registers, until it reaches the write data pins of the
# same SRAM. Each register on the way is one clock edge after the read edge,
# and the SRAM takes the word at the edge after the last one, so the latency
# is the register count plus one. Scan inputs are not followed, because the
# chains would link every register to every other, and clock gates are not
# followed, because their output is a clock.

import argparse
import collections
import os
import re
import sys

MACRO = "fakeram7_256x256"
READ_BUS = "rd_out"
WRITE_BUS = "wd_in"
DEEPEST = 10
LONGEST = 7

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def fail(reason):
    print(f"check: FAIL loop_latency: {reason}")
    sys.exit(1)


# Read pin directions and macro classes from the LEF views
def read_lef(paths):
    directions = {}
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions, blocks


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


# Split a netlist into tokens without comments
def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Parser:
    def __init__(self, path):
        self.items = list(tokens(path))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", None)

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise SyntaxError(f"expected {value!r}, found {item[1]!r} at token {self.at}")
        self.at += 1
        return item

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.take()[1]
        self.take(":")
        lsb = self.take()[1]
        self.take("]")
        return msb, lsb

    # Return the bits of an expression, most significant first
    def bits(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            found = []
            while True:
                found += self.bits(module)
                if self.take()[1] == "}":
                    return found
        self.take()
        if kind == "constant":
            width = int(value.split("'")[0])
            return [None] * width
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take()[1]
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.take()[1]
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        if value in module.buses:
            msb, lsb = module.buses[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return [value]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take()[1])
            while self.take()[1] != ";":
                pass
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            width = self.range()
            while True:
                name = self.take()[1]
                if width:
                    module.buses[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
                if self.take()[1] == ";":
                    return
        if keyword == "assign":
            self.take()
            target = self.bits(module)
            self.take("=")
            source = self.bits(module)
            self.take(";")
            module.assigns += list(zip(source, target))
            return
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise SyntaxError(f"parameters on an instance of {master} are not expected in a netlist")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.bits(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


# Name the pin of each bit of a connection
def pin_bits(pin, bits, known):
    if len(bits) == 1 and pin in known:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - k}]", bit) for k, bit in enumerate(bits)]


class Graph:
    def __init__(self, directions, blocks, modules):
        self.directions = directions
        self.blocks = blocks
        self.modules = modules
        self.edges = collections.defaultdict(list)
        self.macros = {}
        self.crossings = collections.defaultdict(list)
        self.registers = 0

    def connect(self, source, target, step):
        if source is not None and target is not None:
            self.edges[source].append((target, step))

    # Add the cells of a module, with its nets under the given scope
    def add(self, module, scope):
        def net(bit):
            return None if bit is None else scope + bit

        for source, target in module.assigns:
            self.connect(net(source), net(target), 0)
        for master, name, pins in module.instances:
            if master in self.modules:
                self.add_instance(self.modules[master], scope + name, pins, net)
                continue
            if master not in self.directions:
                fail(f"{master} ({scope}{name}) has neither a LEF view nor a module")
            known = self.directions[master]
            connected = [(pin, net(bit)) for port, bits in pins.items() for pin, bit in pin_bits(port, bits, known)]
            if master in self.blocks:
                self.macros[scope + name] = (master, dict(connected))
                continue
            if "GCLK" in known:
                continue
            outputs = [n for pin, n in connected if known.get(pin) == "OUTPUT"]
            if "CLK" in known:
                self.registers += 1
                inputs = [n for pin, n in connected if pin == "D"]
                step = 1
            else:
                inputs = [n for pin, n in connected if known.get(pin) == "INPUT"]
                step = 0
            for source in inputs:
                for target in outputs:
                    self.connect(source, target, step)

    # Join a hierarchical instance to the nets around it
    def add_instance(self, module, scope, pins, outer):
        for port, bits in pins.items():
            direction = module.ports.get(port)
            if direction is None:
                fail(f"{scope} connects {port}, which {module.name} does not have")
            known = {port} if port not in module.buses else set()
            for pin, bit in pin_bits(port, bits, known):
                inner = f"{scope}/{pin}"
                if direction == "input":
                    self.connect(outer(bit), inner, 0)
                else:
                    self.connect(inner, outer(bit), 0)
                if bit is not None:
                    self.crossings[outer(bit)].append((scope, port))
        self.add(module, scope + "/")

    # Find the register counts from the sources, as a bit mask per net
    def depths(self, sources):
        limit = (1 << (DEEPEST + 1)) - 1
        mask = {source: 1 for source in sources}
        queue = collections.deque(mask)
        while queue:
            net = queue.popleft()
            current = mask[net]
            for target, step in self.edges.get(net, ()):
                added = (current << step) & limit
                old = mask.get(target, 0)
                if added & ~old:
                    mask[target] = old | added
                    queue.append(target)
        return mask


def counts(mask):
    return [n for n in range(DEEPEST + 1) if mask >> n & 1]


def listed(values):
    return " or ".join(map(str, values)) or "no"


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--tile", required=True)
    arguments.add_argument("--lef", nargs="+", required=True)
    options = arguments.parse_args()

    for path in [options.top, options.tile] + options.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Read the views and the netlists
    directions, blocks = read_lef(options.lef)
    print(f"loop: {len(directions)} cells and macros read from {len(options.lef)} LEF files")
    modules = {}
    for path in (options.tile, options.top):
        try:
            modules.update(Parser(path).modules())
        except SyntaxError as error:
            fail(f"{path} could not be parsed: {error}")
        print(f"loop: read {path}")
    if "correlator" not in modules or "correlator_tile" not in modules:
        fail(f"the netlists hold {sorted(modules)}, not correlator and correlator_tile")

    # Build the flat graph of the top with every tile inside
    graph = Graph(directions, blocks, modules)
    graph.add(modules["correlator"], "")
    tiles = {scope for crossings in graph.crossings.values() for scope, _ in crossings}
    banks = {name: pins for name, (master, pins) in graph.macros.items() if master == MACRO}
    print(f"loop: {len(graph.edges)} driven nets, {graph.registers} registers, "
          f"{len(tiles)} tiles, {len(banks)} {MACRO} banks")
    if not banks or not tiles:
        fail(f"{len(banks)} banks and {len(tiles)} tiles found")

    # Follow each bank's read data to its own write data
    latencies = {}
    for name in sorted(banks):
        pins = banks[name]
        sources = [net for pin, net in pins.items() if pin.startswith(READ_BUS + "[") and net]
        sinks = [net for pin, net in pins.items() if pin.startswith(WRITE_BUS + "[") and net]
        if not sources or not sinks:
            fail(f"{name} has {len(sources)} read and {len(sinks)} write data nets")
        mask = graph.depths(sources)
        found = 0
        reached = 0
        for net in sinks:
            if mask.get(net):
                reached += 1
                found |= mask[net]
        stages = counts(found)
        if not stages:
            print(f"loop: {name} read data reaches none of its {len(sinks)} write data pins "
                  f"within {DEEPEST} registers")
            latencies[name] = []
            continue
        latencies[name] = [n + 1 for n in stages]

        # Note where the word crosses the tile edge
        entering = 0
        leaving = 0
        for net, crossings in graph.crossings.items():
            for scope, port in crossings:
                if net in mask and re.fullmatch(r"history_(even|odd)_rd", port):
                    entering |= mask[net]
                elif net in mask and re.fullmatch(r"history_(even|odd)_wr", port):
                    leaving |= mask[net]
        print(f"loop: {name} read data enters a tile after {listed(counts(entering))}, "
              f"leaves it after {listed(counts(leaving))} and reaches {reached} of {len(sinks)} "
              f"write data pins after {listed(stages)} registers, latency {listed(latencies[name])}")

    # Judge the latency
    values = sorted({value for found in latencies.values() for value in found})
    unreached = [name for name, found in latencies.items() if not found]
    summary = f"{listed(values)} cycles from the read edge to the write edge over {len(banks)} banks"
    if unreached:
        fail(f"{summary}, and {len(unreached)} banks get no write-back within {DEEPEST} registers ({unreached[0]})")
    if len(values) != 1:
        fail(f"{summary}, which is not one fixed latency")
    latency = values[0]
    if latency % 2 == 0:
        fail(f"{summary}, which is even")
    if latency > LONGEST:
        fail(f"{summary}, over the specification's {LONGEST}")
    print(f"check: pass loop_latency: {summary}, odd and at most {LONGEST}")


if __name__ == "__main__":
    main()
