#!/usr/bin/env python3
"""Merge each register twin of a flat netlist into its original, for the equivalence check.

Release 1.1's patch gives some changed registers a twin beside the patch
(named after the original with the suffix ``_clone``). The RTL has one
register for both, so the equivalence check finds no partner for the twin.
A twin and its original hold the same value in functional mode once reset
has acted, when both

* are the same kind of flop (drive strength aside),
* take D from the same source (through buffers),
* are clocked from the same source with the same polarity,
* are cleared from the same source with the same polarity, and
* take their scan enable from the same source with the same polarity
  (held off by the check, so that both load D).

Then every cycle loads both from the one D net, and the reset clears both
alike. This script checks those five conditions for every twin, fails on
any that does not hold, and writes a copy of the netlist in which the twin's
loads read the original's output and the twin is gone. Sources are traced
through buffers and inverters only.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from netlist import Library, Netlist, ParseError  # noqa: E402

SUFFIX = "_clone"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")


def family(master):
    """The cell without its drive strength."""
    return re.sub(r"_\d+$", "", master)


def register_base(name):
    """A register's name without the flop type that synthesis appends."""
    return name.split("$_", 1)[0]


def source_of(netlist, net):
    """The net's source through buffers and inverters, and whether it arrives inverted."""
    inverted = False
    seen = set()
    while True:
        net = netlist.resolve(net)
        if net in seen:
            raise ParseError(f"loop of buffers through {net}")
        seen.add(net)
        if net.startswith("1'b"):
            return net, inverted
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"undriven {net}", inverted
        inst, pin = driver
        if inst == "port":
            return f"port {pin}", inverted
        master, pins = netlist.cells[inst]
        if BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            net = pins["A"]
            inverted = not inverted
        else:
            return f"{inst}/{pin}", inverted


def find_twins(netlist):
    bases = {}
    for name in netlist.cells:
        if not name.endswith(SUFFIX):
            bases.setdefault(register_base(name), []).append(name)
    twins = []
    problems = []
    for name in sorted(netlist.cells):
        if not name.endswith(SUFFIX):
            continue
        originals = bases.get(name[:-len(SUFFIX)], [])
        if len(originals) != 1:
            problems.append(f"twin {name} has {len(originals)} originals")
            continue
        twins.append((name, originals[0]))
    return twins, problems


def check_pair(netlist, twin, original):
    problems = []
    twin_master, twin_pins = netlist.cells[twin]
    master, pins = netlist.cells[original]
    if family(twin_master) != family(master):
        problems.append(f"{twin} is a {twin_master}, its original {original} a {master}")
        return problems
    if set(twin_pins) != set(pins):
        problems.append(f"{twin} and {original} connect other pins")
        return problems
    outputs = [pin for pin in pins if netlist.library.direction(master, pin) == "output"]
    if outputs != ["Q"]:
        problems.append(f"{original} ({master}) has outputs {outputs}, the merge handles Q alone")
    for pin, role in (("D", "D"), ("CLK", "clock"), ("RESET_B", "reset"), ("SCE", "scan enable")):
        if pin not in pins:
            continue
        mine = source_of(netlist, twin_pins[pin])
        theirs = source_of(netlist, pins[pin])
        if mine != theirs:
            problems.append(f"{twin} takes its {role} from {mine[0]}{' inverted' if mine[1] else ''}, "
                            f"its original from {theirs[0]}{' inverted' if theirs[1] else ''}")
    return problems


def verilog_name(name):
    """A net's name as it stands in the netlist text."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def rewrite(text, netlist, twins, out_path):
    renames = {}
    for twin, original in twins:
        master = netlist.cells[twin][0]
        statement = re.compile(r"^[ \t]*" + re.escape(master) + r"\s+" + re.escape(verilog_name(twin)) +
                               r"\s*\(.*?\);[ \t]*\n", re.M | re.S)
        text, count = statement.subn("", text)
        if count != 1:
            raise ParseError(f"found {count} statements of {twin}")
        renames[netlist.net_of(twin, "Q")] = netlist.net_of(original, "Q")
    for old, new in renames.items():
        if old in netlist.ports:
            raise ParseError(f"twin output {old} is a port")
        written = verilog_name(old)
        # the twin's output net goes, with its declaration
        declaration = re.compile(r"^[ \t]*wire\s+" + re.escape(written) + r"\s*;[ \t]*\n", re.M)
        text, count = declaration.subn("", text)
        if count > 1:
            raise ParseError(f"{old} is declared {count} times")
        if written.startswith("\\"):
            pattern = re.compile(re.escape(written))
        else:
            pattern = re.compile(r"(?<![\w$\\])" + re.escape(written) + r"(?![\w$])")
        replacement = verilog_name(new)
        text = pattern.sub(lambda _: replacement, text)
    with open(out_path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)
    try:
        netlist = Netlist(args.netlist, Library(args.lef))
        twins, problems = find_twins(netlist)
        for twin, original in twins:
            problems += check_pair(netlist, twin, original)
        if problems:
            for problem in problems:
                print(f"merge-twins: FAIL {problem}")
            sys.exit(1)
        with open(args.netlist) as stream:
            text = stream.read()
        rewrite(text, netlist, twins, args.output)
        merged = Netlist(args.output, Library(args.lef))
        left = [name for name in merged.cells if name.endswith(SUFFIX)]
        if left or len(merged.cells) != len(netlist.cells) - len(twins):
            print(f"merge-twins: FAIL the written netlist keeps {len(left)} twins and "
                  f"{len(merged.cells)} cells of {len(netlist.cells)}")
            sys.exit(1)
    except (OSError, ParseError) as error:
        print(f"merge-twins: FAIL {error}")
        sys.exit(1)
    for twin, original in twins:
        print(f"merge-twins: {twin} merged into {original}")
    print(f"merge-twins: {len(twins)} twins merged, each with its original's D, clock, reset and scan enable; "
          f"wrote {args.output}")


if __name__ == "__main__":
    main()
