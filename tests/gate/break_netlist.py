#!/usr/bin/env python3
# Netlist faults for the failing runs

import argparse
import re
import sys

from scan_chains import Netlist, trace

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def find_instance(text, instance):
    # find an instance, escaped or plain
    names = ["\\" + instance + " "]
    if SIMPLE_NAME.match(instance):
        names.append(instance)
    for name in names:
        match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.start())
    raise SystemExit(f"break netlist: instance {instance} not found")


def set_pin(text, instance, pin, value):
    start, end = find_instance(text, instance)
    body = text[start:end]
    changed, count = re.subn(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin), f".{pin}({value})", body, count=1)
    if count != 1:
        raise SystemExit(f"break netlist: pin {pin} of {instance} not found")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="write a copy of a netlist with one fault")
    parser.add_argument("fault", choices=["scan-input", "scan-enable", "open-output"])
    parser.add_argument("target", help="chain number, or output port")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    netlist = Netlist(text)

    # tie one pin of the middle flop low
    if args.fault in ("scan-input", "scan-enable"):
        chain = int(args.target)
        flops, _, problem = trace(netlist, chain)
        if problem is not None or not flops:
            raise SystemExit(f"break netlist: chain {chain} does not trace: {problem}")
        victim = flops[len(flops) // 2]
        pin = "SCD" if args.fault == "scan-input" else "SCE"
        text = set_pin(text, victim, pin, "1'b0")
        print(f"break netlist: {pin} of {victim} (chain {chain}, position {len(flops) // 2} of {len(flops)}) tied low")

    # open the input of the port buffer
    else:
        port = args.target
        drivers = [netlist.driver[net] for net in netlist.group(port) if net in netlist.driver]
        if len(drivers) != 1:
            raise SystemExit(f"break netlist: {port} has {len(drivers)} drivers")
        instance, _ = drivers[0]
        cell, pins = netlist.instances[instance]
        if "A" not in pins:
            raise SystemExit(f"break netlist: {port} is driven by {cell}, not a buffer")
        text = set_pin(text, instance, "A", "")
        print(f"break netlist: input A of {cell} {instance}, which drives {port}, left open")

    with open(args.copy, "w") as handle:
        handle.write(text)
    print(f"break netlist: wrote {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
