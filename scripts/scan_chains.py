#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i]."""

import argparse
import json
import re
import sys


def read_netlist(path):
    text = open(path).read()
    instances = {}
    nets = {}
    aliases = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
    keywords = {"module", "input", "output", "inout", "wire", "reg"}
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in keywords:
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net:
                pins[pin] = net
                nets.setdefault(net, []).append((name, pin))
        instances[name] = (master, pins)
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases.append((left, right))
    return instances, nets, aliases


class Netlist:
    def __init__(self, path, cells):
        self.instances, attached, aliases = read_netlist(path)
        self.cells = cells
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        for net, pins in attached.items():
            self.loads.setdefault(self.find(net), []).extend(pins)
        self.drivers = {}
        for net, pins in self.loads.items():
            for inst, pin in pins:
                if self.direction(inst, pin) == "output":
                    self.drivers.setdefault(net, (inst, pin))
        self.sources = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def pins_on(self, net):
        return self.loads.get(self.find(net), [])

    def direction(self, inst, pin):
        master = self.instances[inst][0]
        return self.cells.get(master, {}).get("pins", {}).get(pin)

    # Buffers and inverters pass a chain on, and an inverter flips it
    def passing(self, inst):
        master = self.instances[inst][0]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"] or cell["clock_gate"]:
            return None
        inputs = [pin for pin, way in cell["pins"].items() if way == "input"]
        outputs = [pin for pin, way in cell["pins"].items() if way == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", cell["functions"][outputs[0]])
        if function == inputs[0]:
            return (inputs[0], outputs[0], 0)
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return (inputs[0], outputs[0], 1)
        return None

    def driver(self, net):
        return self.drivers.get(self.find(net))

    def is_scan_flop(self, inst):
        master = self.instances[inst][0]
        cell = self.cells.get(master)
        return cell is not None and cell["sequential"] and "SI" in cell["pins"]

    # Scan inputs and ports reached through buffers and inverters
    def reach(self, net, ports):
        found = []
        reached_ports = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            root = self.find(current)
            if root in seen:
                continue
            seen.add(root)
            for port in ports:
                if self.find(port) == root:
                    reached_ports.append((port, parity))
            for inst, pin in self.pins_on(current):
                if pin == "SI" and self.is_scan_flop(inst):
                    found.append((inst, parity))
                    continue
                stage = self.passing(inst)
                if stage and pin == stage[0]:
                    output = self.instances[inst][1].get(stage[1])
                    if output:
                        pending.append((output, parity ^ stage[2]))
        return found, reached_ports

    # Port behind buffers, inverters and, for clocks, clock gates
    def source(self, net, ports, through_gates):
        key = (self.find(net), tuple(ports), through_gates)
        if key not in self.sources:
            self.sources[key] = self.trace_back(net, ports, through_gates)
        return self.sources[key]

    def trace_back(self, net, ports, through_gates):
        parity = 0
        for _ in range(64):
            root = self.find(net)
            for port in ports:
                if self.find(port) == root:
                    return port, parity
            driven = self.driver(net)
            if driven is None:
                return None, parity
            inst, pin = driven
            stage = self.passing(inst)
            master = self.instances[inst][0]
            if stage:
                net = self.instances[inst][1].get(stage[0])
                parity ^= stage[2]
            elif through_gates and self.cells.get(master, {}).get("clock_gate"):
                net = self.instances[inst][1].get("CLK")
            else:
                return f"{master} {inst}", parity
            if net is None:
                return None, parity
        return None, parity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="pin table of the cell models (JSON)")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--expect", required=True, help="per-chain lengths and inversions written here")
    parser.add_argument("netlist")
    options = parser.parse_args()

    cells = json.load(open(options.cells))
    netlist = Netlist(options.netlist, cells)
    errors = []
    header = open(options.netlist).read()
    for way, port in (("input", "scan_in"), ("output", "scan_out")):
        width = re.search(rf"^\s*{way}\s*\[(\d+):0\]\s*{port}\s*;", header, re.M)
        count = int(width.group(1)) + 1 if width else 0
        if count != options.chains:
            errors.append(f"{port} has {count} bits, not {options.chains}")
    outputs = [f"scan_out[{index}]" for index in range(options.chains)]
    clocks = ["clk", "hclk"]
    on_chain = {}
    chains = []

    for index in range(options.chains):
        start = f"scan_in[{index}]"
        net = start
        parity = 0
        flops = []
        end = None
        problem = None
        while True:
            found, ports = netlist.reach(net, outputs)
            if len(found) > 1:
                problem = f"{net} feeds {len(found)} scan inputs"
                break
            if found:
                inst, step = found[0]
                if inst in on_chain:
                    problem = f"{inst} is reached again (chain {on_chain[inst]})"
                    break
                on_chain[inst] = index
                flops.append(inst)
                parity ^= step ^ 1
                net = netlist.instances[inst][1].get("QN")
                if net is None:
                    problem = f"{inst} has no QN net"
                    break
                continue
            if len(ports) == 1:
                end = ports[0][0]
                parity ^= ports[0][1]
            elif not ports:
                problem = f"{net} reaches neither a scan input nor a scan output"
            else:
                problem = f"{net} reaches {len(ports)} scan outputs"
            break

        roots = set()
        for inst in flops:
            clock_net = netlist.instances[inst][1].get("CLK")
            root, _ = netlist.source(clock_net, clocks, True) if clock_net else (None, 0)
            roots.add(root or "unknown")
        clock = "/".join(sorted(roots)) if roots else "none"
        wanted_clock = "hclk" if index == 0 else "clk"
        if problem:
            errors.append(f"chain {index}: {problem} after {len(flops)} flip-flops")
        elif end != f"scan_out[{index}]":
            errors.append(f"chain {index}: starts at {start} but ends at {end}")
        if not flops:
            errors.append(f"chain {index}: no flip-flops")
        elif clock != wanted_clock:
            errors.append(f"chain {index}: clocked by {clock}, not by {wanted_clock}")
        chains.append((index, len(flops), parity, clock, end or "none"))

    # Flip-flops off the chains, scan enables not from scan_en. Idle spare
    # cells stand apart: their inputs are tied and they belong to no chain. A
    # spare flip-flop whose clock pin a metal change has put on a clock is in
    # use and is held to the rules of the design's own.
    spares = [inst for inst in netlist.instances if inst.startswith("spare_")]
    in_use = set()
    for inst in spares:
        clock_net = netlist.instances[inst][1].get("CLK")
        if clock_net and netlist.source(clock_net, clocks, True)[0] in clocks:
            in_use.add(inst)
    spare_chained = [inst for inst in spares if inst in on_chain and inst not in in_use]
    if spare_chained:
        errors.append(f"{len(spare_chained)} idle spare flip-flops on a chain, first {spare_chained[0]}")
    scan_flops = [inst for inst in netlist.instances
                  if netlist.is_scan_flop(inst) and (not inst.startswith("spare_") or inst in in_use)]
    off_chain = [inst for inst in scan_flops if inst not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flip-flops on no chain, first {off_chain[0]}")
    gates = [inst for inst, (master, _) in netlist.instances.items() if cells.get(master, {}).get("clock_gate")]
    bad_enables = []
    for inst in scan_flops + gates:
        net = netlist.instances[inst][1].get("SE")
        root, parity = netlist.source(net, ["scan_en"], False) if net else (None, 0)
        if root != "scan_en" or parity:
            bad_enables.append(f"{inst} ({root or 'open'})")
    if bad_enables:
        errors.append(f"{len(bad_enables)} SE pins not driven by scan_en, first {bad_enables[0]}")
    plain_flops = [inst for inst, (master, _) in netlist.instances.items()
                   if cells.get(master, {}).get("sequential") and not netlist.is_scan_flop(inst)
                   and not inst.startswith("spare_")]
    spare_flops = [inst for inst in spares if cells.get(netlist.instances[inst][0], {}).get("sequential")
                   and inst not in in_use]

    with open(options.expect, "w") as stream:
        for index, length, parity, clock, end in chains:
            stream.write(f"{index} {length} {parity}\n")
    print(f"{'chain':>5} {'length':>7} {'inverts':>7} {'clock':>6}  end")
    for index, length, parity, clock, end in chains:
        print(f"{index:>5} {length:>7} {parity:>7} {clock:>6}  {end}")
    print(f"scan flip-flops {len(scan_flops)}, on chains {len(on_chain)}, clock gates {len(gates)}, "
          f"flip-flops without scan {len(plain_flops)}, idle spare flip-flops {len(spare_flops)}, "
          f"spare flip-flops in use {len(in_use)}")
    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        sys.exit(1)
    print(f"SCAN TRACE PASS: {options.chains} chains")


if __name__ == "__main__":
    main()
