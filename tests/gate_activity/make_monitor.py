#!/usr/bin/env python3
"""Gate-activity monitor of the top, from its RTL or from a netlist."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "four_state"))
import cell_flavors  # noqa: E402

BENCH = "correlator_tb.dut"
SRAM = "fakeram7_256x256"
SRAM_BITS = 256
READ, WRITE_BACK, FIFO_ENTRY = 0, 1, 2
KIND_NAMES = {READ: "read", WRITE_BACK: "write-back"}

# Buffer and inverter chains that a netlist may put between a register and its SRAM pin
CHAIN_LIMIT = 8


class Failure(Exception):
    pass


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def pin_reference(instance, pin):
    return "%s.%s.%s" % (BENCH, escape(instance), pin)


class Group:
    def __init__(self, name, kind, clock, sram=None, entry=0):
        self.name = name
        self.kind = kind
        self.clock = clock
        self.sram = sram
        self.entry = entry
        self.registers = []
        self.clocks = []
        self.gates = set()


# RTL
def module_texts(files):
    texts = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            texts[match.group(1)] = match.group(2)
    return texts


def need(pattern, text, what):
    match = re.search(pattern, text, re.S | re.M)
    if not match:
        raise Failure("cannot find %s in the RTL" % what)
    return match


def rtl_groups(design_path, files):
    design = json.load(open(design_path))
    modules = module_texts(files)
    top = modules.get(design["top"])
    if top is None:
        raise Failure("no module %s in the RTL files" % design["top"])

    groups = []
    banks = re.findall(r"^\s*(history_bank\w*)\s+(u_\w+)\s*\(", top, re.M)
    if not banks:
        raise Failure("no history_bank instance in %s" % design["top"])
    history_sram = modules.get("history_sram", "")
    need(r"\b%s\s+u_macro\b" % SRAM, history_sram, "the SRAM macro in history_sram")
    for module, bank in banks:
        text = modules.get(module)
        if text is None:
            raise Failure("no module %s for %s" % (module, bank))
        need(r"\bhistory_sram\s+u_sram\b", text, "history_sram u_sram in " + module)
        sram = "%s.%s.u_sram.u_macro" % (BENCH, bank)
        for kind, register in ((READ, "read_inverted"), (WRITE_BACK, "write_back")):
            clock = need(r"always\s*@\(\s*posedge\s+(\w+)\s*\)\s*begin\s*%s\s*<=" % register, text,
                         "the clock of %s in %s" % (register, module)).group(1)
            group = Group("%s %s" % (bank, KIND_NAMES[kind]), kind, sram + ".clk", sram)
            group.registers = ["%s.%s" % (bank, register)]
            group.clocks = ["%s.%s.%s" % (BENCH, bank, clock)]
            groups.append(group)

    fifo_module = modules.get("readout_fifo", "")
    fifo = need(r"^\s*readout_fifo\s+(u_\w+)\s*\(", top, "the readout_fifo instance").group(1)
    loop = need(r"for\s*\(\s*index\s*=\s*0\s*;\s*index\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)"
                r"(.*?)endgenerate", fifo_module, "the FIFO storage loop")
    entries, block, body = int(loop.group(1)), loop.group(2), loop.group(3)
    clock = need(r"always\s*@\(\s*posedge\s+(\w+)\s*\)\s*begin\s*entry(?:\[index\])?\s*<=", body,
                 "the clock of the FIFO entries").group(1)
    for entry in range(entries):
        group = Group("%s %s[%d]" % (fifo, block, entry), FIFO_ENTRY, BENCH + ".clk", entry=entry)
        group.registers = ["%s.%s[%d].entry" % (fifo, block, entry)]
        group.clocks = ["%s.%s.%s[%d].%s" % (BENCH, fifo, block, entry, clock)]
        groups.append(group)

    sequencer = need(r"^\s*history_sequencer\s+(u_\w+)\s*\(", top, "the history_sequencer instance").group(1)
    need(r"\breg\s+row_error\b|\boutput\s+reg\s+row_error\b", modules.get("history_sequencer", ""),
         "the row_error register")
    need(r"\breg\s*\[3:0\]\s*write_pointer\b", fifo_module, "the FIFO write pointer")
    framing = "%s.%s.row_error" % (BENCH, sequencer)
    pointer = ["%s.%s.write_pointer[%d]" % (BENCH, fifo, bit) for bit in range(4)]
    return groups, framing, pointer


# Netlist parsing
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.S | re.X)


def tokens(path):
    text = open(path).read()
    line = 1
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise Failure("%s:%d: cannot parse %r" % (path, line, value))
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            found.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return ("end", "", 0)
        return self.items[self.position]

    def take(self, value=None, kind=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value) or (kind is not None and item[0] != kind):
            raise Failure("%s:%d: cannot parse at %r, expected %s" % (self.path, item[2], item[1], value or kind))
        self.position += 1
        return item[1]

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take(kind="name"))
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take(kind="name"))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module)

    def declaration(self, module):
        word = self.take()
        if self.peek()[1] == "wire":
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number"))
            self.take(":")
            low = int(self.take(kind="number"))
            self.take("]")
            span = (high, low)
        while True:
            name = self.take(kind="name")
            if span:
                module.ranges[name] = span
            if word != "wire":
                module.directions[name] = word
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        line = self.peek()[2]
        cell = self.take(kind="name")
        name = self.take(kind="name")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            connections[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, line))

    # Bits of an expression, most significant first
    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind, value, _ = self.peek()
        if kind == "constant":
            self.take()
            width, text = value.split("'")
            width = int(width)
            base = {"b": 2, "h": 16, "d": 10}[text[0].lower()]
            text = text[1:].replace("_", "")
            if base == 2:
                digits = text
            elif re.fullmatch(r"[0-9a-fA-F]+", text):
                digits = format(int(text, base), "b")
            else:
                raise Failure("%s:%d: cannot read the constant %s" % (self.path, self.peek()[2], value))
            digits = digits.rjust(width, "0")[-width:]
            return ["'" + digit for digit in digits]
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number"))
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number"))
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]


def model_directions(paths):
    cells = {}
    for path in paths:
        for name in re.findall(r"\bmodule\s+(\w+)\s*;", open(path).read()):
            cells[name] = {}
        for name, ports in cell_flavors.modules(path).items():
            cells[name] = dict(ports)
    return cells


def sram_directions(path):
    text = open(path).read()
    directions = {}
    for match in re.finditer(r"\b(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", text):
        directions[match.group(2)] = match.group(1)
    return directions


class Netlist:
    def __init__(self, top, paths, model_paths, sram_model):
        modules = {}
        for path in paths:
            for module in Parser(path).modules():
                modules[module.name] = module
        if top not in modules:
            raise Failure("no module %s in %s" % (top, " ".join(paths)))
        self.top = modules[top]
        self.cells = model_directions(model_paths)
        self.cells[SRAM] = sram_directions(sram_model)
        for name, module in modules.items():
            if name != top:
                self.cells[name] = module.directions
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        self.build()

    def directions(self, cell):
        if cell in self.cells:
            return self.cells[cell]
        rvt = re.sub(r"_(L|SL)$", "_R", cell)
        if rvt in self.cells:
            return self.cells[rvt]
        raise Failure("no model gives the pins of cell %s" % cell)

    def build(self):
        module = self.top
        for cell, name, connections, line in module.instances:
            directions = self.directions(cell)
            self.instances[name] = (cell, connections)
            for pin, bits in connections.items():
                if pin not in directions:
                    raise Failure("line %d: %s %s has no pin %s" % (line, cell, name, pin))
                for position, bit in enumerate(bits):
                    end = (name, pin, len(bits) - 1 - position)
                    if directions[pin] == "output":
                        self.drivers[bit] = end
                    else:
                        self.loads.setdefault(bit, []).append(end)
        for target, source in module.assigns:
            if len(target) != len(source):
                raise Failure("assign of %d bits from %d" % (len(target), len(source)))
            for lhs, rhs in zip(target, source):
                self.drivers[lhs] = ("assign", rhs, 0)
                self.loads.setdefault(rhs, []).append(("assign", lhs, 0))

    def kind(self, name):
        cell = self.instances[name][0]
        if re.match(r"(DFF|SDF)\w*_ASAP7_75t_", cell):
            return "flop"
        if re.match(r"ICG\w*_ASAP7_75t_", cell):
            return "gate"
        directions = self.directions(cell)
        if sorted(directions.values()) == ["input", "output"] and cell.endswith(("_R", "_L", "_SL")):
            return "buffer"
        return "other"

    def pin_net(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def buffer_output(self, name):
        cell, connections = self.instances[name]
        for pin, direction in self.directions(cell).items():
            if direction == "output":
                return self.pin_net(name, pin)
        return None

    def buffer_input(self, name):
        cell, connections = self.instances[name]
        for pin, direction in self.directions(cell).items():
            if direction == "input":
                return self.pin_net(name, pin)
        return None

    def flop_output(self, name):
        for pin in ("QN", "Q"):
            if pin in self.instances[name][1]:
                return pin
        raise Failure("flop %s has no Q or QN pin" % name)

    # Registers whose D a net reaches through buffers and inverters
    def loaded_registers(self, net, depth=0):
        found = []
        for name, pin, _ in self.loads.get(net, []):
            if name == "assign":
                found.extend(self.loaded_registers(pin, depth))
            elif self.kind(name) == "flop" and pin == "D":
                found.append(name)
            elif self.kind(name) == "buffer" and depth < CHAIN_LIMIT:
                output = self.buffer_output(name)
                if output:
                    found.extend(self.loaded_registers(output, depth + 1))
        return found

    # Register that drives a net through buffers and inverters
    def driving_register(self, net, depth=0):
        driver = self.drivers.get(net)
        if driver is None:
            return None
        name, pin, _ = driver
        if name == "assign":
            return self.driving_register(pin, depth)
        if self.kind(name) == "flop" and pin in ("Q", "QN"):
            return name
        if self.kind(name) == "buffer" and depth < CHAIN_LIMIT:
            source = self.buffer_input(name)
            return self.driving_register(source, depth + 1) if source else None
        return None

    # Clock gate ahead of a register's clock pin, through the tree's buffers
    def clock_gate(self, register):
        net = self.pin_net(register, "CLK")
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin, _ = driver
            if name == "assign":
                net = pin
            elif self.kind(name) == "gate":
                return name
            elif self.kind(name) == "buffer":
                net = self.buffer_input(name)
            else:
                return None
        return None


def netlist_groups(netlist):
    groups = []
    srams = sorted(name for name, (cell, _) in netlist.instances.items() if cell == SRAM)
    if not srams:
        raise Failure("no %s instance in the netlist" % SRAM)
    for sram in srams:
        bank = re.sub(r"\.u_sram\.u_macro$", "", sram)
        connections = netlist.instances[sram][1]
        for pin in ("rd_out", "wd_in", "ce_in", "we_in", "clk"):
            if pin not in connections:
                raise Failure("%s has no %s connection" % (sram, pin))
        if len(connections["rd_out"]) != SRAM_BITS or len(connections["wd_in"]) != SRAM_BITS:
            raise Failure("%s does not connect %d data bits" % (sram, SRAM_BITS))
        reference = "%s.%s" % (BENCH, escape(sram))
        read = Group(bank + " read", READ, reference + ".clk", reference)
        write = Group(bank + " write-back", WRITE_BACK, reference + ".clk", reference)
        for position, net in enumerate(connections["rd_out"]):
            found = netlist.loaded_registers(net)
            if not found:
                raise Failure("%s rd_out[%d] reaches no register" % (sram, SRAM_BITS - 1 - position))
            read.registers.extend(found)
        for position, net in enumerate(connections["wd_in"]):
            found = netlist.driving_register(net)
            if found is None:
                raise Failure("%s wd_in[%d] is not driven by a register" % (sram, SRAM_BITS - 1 - position))
            write.registers.append(found)
        groups.extend([read, write])

    entries = {}
    for name in netlist.instances:
        match = re.match(r"u_readout_fifo\.storage\[(\d+)\]\.entry\[", name)
        if match and netlist.kind(name) == "flop":
            entries.setdefault(int(match.group(1)), []).append(name)
    for entry in sorted(entries):
        group = Group("u_readout_fifo storage[%d]" % entry, FIFO_ENTRY, BENCH + ".clk", entry=entry)
        group.registers = sorted(entries[entry])
        groups.append(group)

    # Give each register its own clock pin and find the group's gate
    owner = {}
    for group in groups:
        group.registers = sorted(set(group.registers))
        if not group.registers:
            raise Failure("%s has no registers" % group.name)
        for register in group.registers:
            if register in owner:
                raise Failure("%s is in %s and in %s" % (register, owner[register], group.name))
            owner[register] = group.name
            gate = netlist.clock_gate(register)
            if gate is None:
                raise Failure("the clock of %s (%s) reaches no clock gate" % (register, group.name))
            group.gates.add(gate)
        if len(group.gates) != 1:
            raise Failure("%s is clocked through %d gates: %s" % (group.name, len(group.gates),
                                                                 " ".join(sorted(group.gates))))
        group.clocks = [pin_reference(register, "CLK") for register in group.registers]

    framing = [name for name in netlist.instances
               if re.fullmatch(r"(u_history_sequencer\.)?row_error(\$\w+)?", name) and netlist.kind(name) == "flop"]
    if len(framing) != 1:
        raise Failure("%d row_error flops in the netlist, expected one" % len(framing))
    framing_reference = pin_reference(framing[0], netlist.flop_output(framing[0]))
    pointer = []
    for bit in range(4):
        found = [name for name in netlist.instances
                 if re.fullmatch(r"u_readout_fifo\.write_pointer\[%d\](\$\w+)?" % bit, name)
                 and netlist.kind(name) == "flop"]
        if len(found) != 1:
            raise Failure("%d flops of write_pointer[%d] in the netlist, expected one" % (len(found), bit))
        pointer.append(pin_reference(found[0], netlist.flop_output(found[0])))
    return groups, framing_reference, pointer


# Monitor text
def connection_lines(references, indent):
    lines = []
    for position, reference in enumerate(references):
        lines.append(indent + reference + ("," if position < len(references) - 1 else ""))
    return lines


def write_monitor(path, source, groups, framing, pointer):
    lines = ["// Gate-activity monitor of %s, written by make_monitor.py" % source, "",
             "module gate_activity_monitor;", ""]
    lines += ["    gate_activity_core u_core (",
              "        .clk           (%s.clk)," % BENCH,
              "        .reset_n       (%s.rst_n)," % BENCH,
              "        .scan_en       (%s.scan_en)," % BENCH,
              "        .framing_flop  (%s)," % framing,
              "        .pointer_flops ({%s})" % ", ".join(reversed(pointer)),
              "    );", ""]
    for number, group in enumerate(groups):
        sram_enable = group.sram + ".ce_in" if group.sram else "1'b0"
        sram_write = group.sram + ".we_in" if group.sram else "1'b0"
        lines += ["    // %s" % group.name,
                  "    gate_activity_group #(",
                  "        .NAME      (\"%s\")," % group.name,
                  "        .KIND      (%d)," % group.kind,
                  "        .REGISTERS (%d)," % len(group.clocks),
                  "        .ENTRY     (%d)" % group.entry,
                  "    ) u_group_%d (" % number,
                  "        .clk             (%s)," % group.clock,
                  "        .register_clocks ({"]
        lines += connection_lines(list(reversed(group.clocks)), "            ")
        lines += ["        }),",
                  "        .sram_enable     (%s)," % sram_enable,
                  "        .sram_write      (%s)," % sram_write,
                  "        .framing_flop    (%s)," % framing,
                  "        .pointer_flops   ({%s})," % ", ".join(reversed(pointer)),
                  "        .armed           (u_core.armed),",
                  "        .in_reset        (u_core.in_reset),",
                  "        .reset_events    (u_core.reset_events),",
                  "        .framing_idle    (u_core.framing_idle),",
                  "        .pointer_idle    (u_core.pointer_idle),",
                  "        .edge_number     (u_core.edge_number)",
                  "    );", ""]

    # Summary at the end of the run
    lines += ["    final begin",
              "        int     failed;",
              "        longint framing;",
              "        longint reset;",
              "        string  names;",
              "        failed = 0;",
              "        framing = 0;",
              "        reset = 0;",
              "        names = \"\";"]
    for number, group in enumerate(groups):
        lines += ["        $display(\"%%s\", u_group_%d.report());" % number,
                  "        if (u_group_%d.failures != 0 || u_group_%d.idle() != 0) begin" % (number, number),
                  "            failed++;",
                  "            names = {names, \" \", u_group_%d.NAME};" % number,
                  "        end"]
        if group.kind == WRITE_BACK:
            lines += ["        framing += u_group_%d.framing_openings;" % number,
                      "        reset += u_group_%d.reset_openings;" % number]
    lines += ["        $display(\"gate-activity: scan_en low at %0d edges, high at %0d\", u_core.scan_low_edges,",
              "                 u_core.scan_high_edges);",
              "        $display(\"gate-activity: %0d extra write-back openings, %0d at framing errors and %0d at core"
              " resets\",",
              "                 framing + reset, framing, reset);",
              "        if (!u_core.armed) begin",
              "            $display(\"GATE-ACTIVITY FAIL: the core reset was never seen, nothing was judged\");",
              "        end else if (u_core.scan_high_edges != 0) begin",
              "            $display(\"GATE-ACTIVITY FAIL: scan_en was not held low\");",
              "        end else if (failed != 0) begin",
              "            $display(\"GATE-ACTIVITY FAIL: %%0d of %d groups:%%s\", failed, names);" % len(groups),
              "        end else begin",
              "            $display(\"GATE-ACTIVITY PASS: %d groups\");" % len(groups),
              "        end",
              "    end", "",
              "endmodule", "",
              "bind correlator_tb gate_activity_monitor u_gate_activity ();", ""]
    open(path, "w").write("\n".join(lines))


def write_registers(path, groups):
    lines = ["group\tgate\tregisters"]
    for group in groups:
        lines.append("%s\t%s\t%s" % (group.name, " ".join(sorted(group.gates)) or "-", " ".join(group.registers)))
    open(path, "w").write("\n".join(lines) + "\n")


# Copy of the top's netlist with one gate held open
def open_gate(netlist, paths, top, group_name, output):
    groups, _, _ = netlist_groups(netlist)
    chosen = [group for group in groups if group.name == group_name]
    if not chosen:
        raise Failure("no group %s in the netlist" % group_name)
    gate = sorted(chosen[0].gates)[0]
    for path in paths:
        text = open(path).read()
        if not re.search(r"\bmodule\s+%s\b" % re.escape(top), text):
            continue
        pattern = re.compile(r"(\s%s\s*\((?:[^;]*?))\.ENA\s*\([^()]*\)" % re.escape(escape(gate).rstrip()), re.S)
        changed, count = pattern.subn(lambda match: match.group(1) + ".ENA(1'b1)", text, count=1)
        if count != 1:
            raise Failure("cannot find the ENA pin of %s in %s" % (gate, path))
        open(output, "w").write(changed)
        return path, gate
    raise Failure("no file holds module %s" % top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/correlator.json")
    parser.add_argument("--rtl", nargs="*", help="RTL files of the top")
    parser.add_argument("--netlist", nargs="*", help="netlist files of the top and its blocks")
    parser.add_argument("--models", nargs="*", default=[], help="cell models of the kit")
    parser.add_argument("--sram-model", default="sim/fakeram7_256x256.v")
    parser.add_argument("--monitor", help="monitor to write")
    parser.add_argument("--registers", help="table of groups, gates and registers to write")
    parser.add_argument("--open-gate", help="group whose gate is held open in a copy of the top netlist")
    parser.add_argument("--copy", help="the copy to write")
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.design))
        rtl_files = arguments.rtl if arguments.rtl else design["files"]
        expected, _, _ = rtl_groups(arguments.design, design["files"])
        if arguments.netlist:
            netlist = Netlist(design["top"], arguments.netlist, arguments.models, arguments.sram_model)
            if arguments.open_gate:
                path, gate = open_gate(netlist, arguments.netlist, design["top"], arguments.open_gate, arguments.copy)
                print("make_monitor: %s copied to %s with %s.ENA tied high" % (path, arguments.copy, gate))
                return 0
            groups, framing, pointer = netlist_groups(netlist)
            source = "the netlist " + " ".join(arguments.netlist)
        else:
            groups, framing, pointer = rtl_groups(arguments.design, rtl_files)
            source = "the RTL of " + design["top"]
        missing = sorted(set(group.name for group in expected) - set(group.name for group in groups))
        extra = sorted(set(group.name for group in groups) - set(group.name for group in expected))
        if missing or extra:
            raise Failure("groups differ from the RTL's: missing %s, extra %s" %
                          (" ".join(missing) or "none", " ".join(extra) or "none"))
    except (Failure, OSError, KeyError, ValueError) as error:
        print("make_monitor: %s" % error)
        return 1

    write_monitor(arguments.monitor, source, groups, framing, pointer)
    if arguments.registers:
        write_registers(arguments.registers, groups)
    print("make_monitor: %d groups, %d register clocks from %s" %
          (len(groups), sum(len(group.clocks) for group in groups), source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
