#!/usr/bin/env python3
"""Broadcast register fanout check"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
FLOP = re.compile(r"^SDFH")


def fail(message):
    print(f"fanout: FAIL {message}")
    sys.exit(1)


def copy_name(name, index):
    match = re.match(r"^(.*?)((\[[0-9]+\])?\$_.*)$", name)
    if match:
        return f"{match.group(1)}_copy{index}{match.group(2)}"
    return f"{name}_copy{index}"


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and the module's port names."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", " ", text)
    modules = list(re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S))
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    ports = {port.strip() for port in modules[0].group(2).split(",") if port.strip()}
    instances = {}
    unparsed = 0
    for statement in modules[0].group(3).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            unparsed += 1
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)):
            if net:
                pins[pin] = net.lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if unparsed:
        fail(f"{unparsed} statements of {path} were not understood")
    if not instances:
        fail(f"no instances in {path}")
    return instances, ports


class Netlist:
    def __init__(self, instances, ports):
        self.instances = instances
        self.ports = {re.sub(r"\[.*", "", port) for port in ports}
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.trace_scan_links()

    def is_port_net(self, net):
        return re.sub(r"\[.*", "", net) in self.ports

    def buffer_nets(self, name):
        pins = self.instances[name][1]
        return pins.get("A"), pins.get("Y")

    def trace_scan_links(self):
        """Head pin of each flop's scan link, and the flop that feeds it."""
        self.scan_head = {}
        self.next_flop = {}
        for name, (cell, pins) in self.instances.items():
            if not FLOP.match(cell) or "SI" not in pins:
                continue
            pin = (name, "SI")
            net = pins["SI"]
            while net in self.driver and len(self.loads.get(net, [])) == 1:
                driver = self.driver[net][0]
                if not BUFFER.match(self.instances[driver][0]):
                    break
                pin = (driver, "A")
                net = self.buffer_nets(driver)[0]
            self.scan_head[name] = pin
            while net in self.driver:
                driver = self.driver[net][0]
                if FLOP.match(self.instances[driver][0]):
                    self.next_flop[driver] = name
                    break
                if not BUFFER.match(self.instances[driver][0]):
                    break
                net = self.buffer_nets(driver)[0]

    def tree(self, name):
        """Sinks and buffers of a register's output, its scan link and port buffers aside."""
        cell, pins = self.instances[name]
        scan_pin = self.scan_head.get(self.next_flop.get(name))
        sinks = []
        buffers = []
        nets = [pins.get("QN")]
        while nets:
            net = nets.pop()
            for load in self.loads.get(net, []):
                if load == scan_pin:
                    continue
                load_cell = self.instances[load[0]][0]
                if BUFFER.match(load_cell):
                    output = self.buffer_nets(load[0])[1]
                    if output is None or self.is_port_net(output):
                        continue
                    buffers.append(load[0])
                    nets.append(output)
                else:
                    sinks.append(load)
        return sinks, buffers


def read_plan(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line or line.startswith("#") or line.startswith("register\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"plan line not understood: {line}")
        name, sinks, buffers, flops, largest = fields
        name = name.replace("\\[", "[").replace("\\]", "]")
        rows.append((name, int(sinks), int(buffers), int(flops), int(largest)))
    if not rows:
        fail(f"no registers in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="copies_plan.tsv of the ECO")
    parser.add_argument("--netlist", required=True, help="final netlist to measure")
    parser.add_argument("--cluster", type=int, default=16, help="most sinks a copied register may drive")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    print(f"fanout: reading {args.netlist}")
    netlist = Netlist(*read_netlist(args.netlist))
    print(f"fanout: {len(netlist.instances)} instances, {len(plan)} broadcast registers in the plan")

    passed = 0
    failed = 0
    for name, planned_sinks, planned_buffers, planned_flops, planned_largest in plan:
        if name not in netlist.instances:
            print(f"fanout: FAIL {name}: not in the netlist")
            failed += 1
            continue
        flops = [name]
        while copy_name(name, len(flops)) in netlist.instances:
            flops.append(copy_name(name, len(flops)))
        counts = []
        buffers = 0
        for flop in flops:
            sinks, tree_buffers = netlist.tree(flop)
            counts.append(len(sinks))
            buffers += len(tree_buffers)
        limit = args.cluster if planned_flops > 1 else planned_largest
        problems = []
        if len(flops) != planned_flops:
            problems.append(f"{len(flops)} flops, planned {planned_flops}")
        if sum(counts) != planned_sinks:
            problems.append(f"{sum(counts)} sinks in all, planned {planned_sinks}")
        if max(counts) > limit:
            problems.append(f"a flop drives {max(counts)} sinks, at most {limit}")
        summary = f"{name}: {len(flops)} flops, {sum(counts)} sinks, at most {max(counts)} a flop, {buffers} buffers"
        if problems:
            print(f"fanout: FAIL {summary}; {'; '.join(problems)}")
            failed += 1
        else:
            print(f"fanout: PASS {summary}")
            passed += 1
    print(f"fanout: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
