#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
CHAINS = 12
CLOCK_PORTS = {"core_clk", "rx_a_clk", "rx_b_clk", "tgt_clk", "hclk"}


class Netlist:
    def __init__(self, text):
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.alias = defaultdict(set)
        self.parse(text)

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("module", "endmodule"):
            return
        if head in ("input", "output", "inout"):
            names = [t for t in tokens[1:] if t not in (",",)]
            width = None
            if names and names[0] == "[":
                close = names.index("]")
                width = (int(names[1]), int(names[3]))
                names = names[close + 1:]
            for name in names:
                if width is None:
                    self.ports[name] = head
                else:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = head
            return
        if head in ("wire", "supply0", "supply1"):
            return
        if head == "assign":
            equal = tokens.index("=")
            left = net_name(tokens[1:equal])
            right = net_name(tokens[equal + 1:])
            if left and right:
                self.alias[left].add(right)
                self.alias[right].add(left)
            return
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"unparsed statement: {' '.join(tokens[:8])}")
        cell = head
        name = tokens[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = net_name(tokens[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def group(self, net):
        # join the nets of assign statements
        seen = {net}
        todo = [net]
        while todo:
            for other in self.alias.get(todo.pop(), ()):
                if other not in seen:
                    seen.add(other)
                    todo.append(other)
        return seen

    def scan_flops(self):
        return {name for name, (cell, pins) in self.instances.items() if "SCD" in pins}

    def next_stage(self, net):
        # find the scan inputs and scan outputs behind a net
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inversions = todo.pop()
            for member in self.group(current):
                if member in seen:
                    continue
                seen.add(member)
                if self.ports.get(member) == "output" and member.startswith("scan_out["):
                    found.append(("port", member, inversions))
                for instance, pin in self.loads.get(member, ()):
                    cell, pins = self.instances[instance]
                    if pin == "SCD":
                        found.append(("flop", instance, inversions))
                    elif BUFFER.match(cell) and pin == "A":
                        todo.append((pins.get("X"), inversions))
                    elif INVERTER.match(cell) and pin == "A":
                        todo.append((pins.get("Y"), inversions + 1))
        return found

    def clock_root(self, net):
        # walk back to the clock port
        for _ in range(200):
            for member in self.group(net):
                if self.ports.get(member) == "input":
                    return member
            drivers = [self.driver[m] for m in self.group(net) if m in self.driver]
            if len(drivers) != 1:
                return "undriven" if not drivers else "several drivers"
            instance, _ = drivers[0]
            cell, pins = self.instances[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A")
            elif CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            else:
                return f"logic ({cell})"
        return "too deep"


def net_name(tokens):
    if not tokens:
        return None
    if tokens[0] == "{" or re.match(r"\d*'", tokens[0]) or tokens[0].isdigit():
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    if len(tokens) == 1:
        return name
    return None


def trace(netlist, chain):
    # follow one chain from scan_in to scan_out
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        stages = netlist.next_stage(net)
        if len(stages) != 1:
            where = flops[-1] if flops else net
            if not stages:
                return flops, inversions, f"broken after {where}: no scan input or scan_out follows"
            listed = ", ".join(f"{kind} {name}" for kind, name, _ in stages[:4])
            return flops, inversions, f"forks after {where}: {listed}"
        kind, name, stage_inversions = stages[0]
        inversions += stage_inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, inversions, f"ends on {name}"
            return flops, inversions, None
        if name in visited:
            return flops, inversions, f"loops back to {name}"
        visited.add(name)
        flops.append(name)
        net = netlist.instances[name][1].get("Q")
        if net is None:
            return flops, inversions, f"{name} has no Q connection"


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the lengths, clocks and inversions as plusargs")
    parser.add_argument("--order", help="write every chain's flops in shift order")
    args = parser.parse_args()

    print(f"scan chains: reading {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()
    netlist = Netlist(text)
    scan_flops = netlist.scan_flops()
    print(f"scan chains: {len(netlist.instances)} instances, {len(scan_flops)} scan flops")

    # trace every chain
    failures = 0
    chains = []
    on_chain = set()
    print(f"{'chain':>5} {'length':>6} {'clock':<10} {'inverted':<8} result")
    for chain in range(CHAINS):
        flops, inversions, problem = trace(netlist, chain)
        clocks = sorted({netlist.clock_root(netlist.instances[f][1].get("CLK")) for f in flops})
        clock = "+".join(clocks) if clocks else "none"
        if problem is None and not flops:
            problem = "holds no flop"
        if problem is None and len(clocks) != 1:
            problem = f"mixes clocks {clock}"
        if problem is None and not set(clocks) <= CLOCK_PORTS:
            problem = f"clock traced to {clock}"
        status = "ok" if problem is None else f"FAIL {problem}"
        failures += problem is not None
        overlap = on_chain & set(flops)
        if overlap:
            status = f"FAIL shares {len(overlap)} flops with an earlier chain"
            failures += 1
        on_chain |= set(flops)
        print(f"{chain:>5} {len(flops):>6} {clock:<10} {inversions % 2:<8} {status}")
        chains.append((flops, clock, inversions % 2))

    # count the flops on no chain
    missing = scan_flops - on_chain
    if missing:
        print(f"scan chains: FAIL {len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
        failures += 1
    print(f"scan chains: {len(on_chain)} of {len(scan_flops)} scan flops on the {CHAINS} chains")

    # write the shift order and the plusargs
    if args.order:
        with open(args.order, "w") as handle:
            for chain, (flops, _, _) in enumerate(chains):
                for position, flop in enumerate(flops):
                    handle.write(f"{chain} {position} {flop}\n")

    if args.plusargs and not failures:
        with open(args.plusargs, "w") as handle:
            for chain, (flops, clock, inverted) in enumerate(chains):
                handle.write(f"+length_{chain}={len(flops)} +clock_{chain}={clock} +inverted_{chain}={inverted}\n")

    if failures:
        print(f"scan chains: FAIL ({failures} problems)")
        return 1
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
