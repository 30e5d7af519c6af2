#!/usr/bin/env python3
# Lock drop against the reset pins' minimum pulse width

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    return 1


# low pulse width table of one cell's pin, as (slews, widths)
def pulse_table(liberty_text, cell, pin):
    cell_match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), liberty_text)
    if not cell_match:
        return None
    next_cell = re.search(r"\n\s*cell\s*\(", liberty_text[cell_match.end():])
    body = liberty_text[cell_match.end():cell_match.end() + next_cell.start()] if next_cell else liberty_text[cell_match.end():]
    pin_match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), body)
    if not pin_match:
        return None
    next_pin = re.search(r"\n\s*pin\s*\(", body[pin_match.end():])
    pin_body = body[pin_match.end():pin_match.end() + next_pin.start()] if next_pin else body[pin_match.end():]
    arc = re.search(r"timing_type\s*:\s*min_pulse_width\s*;.*?fall_constraint\s*\([^)]*\)\s*\{\s*"
                    r"index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*values\s*\([\s\\]*\"([^\"]+)\"", pin_body, re.S)
    if not arc:
        return None
    slews = [float(value) for value in arc.group(1).split(",")]
    widths = [float(value) for value in arc.group(2).split(",")]
    if len(slews) != len(widths) or len(slews) < 2:
        return None
    return slews, widths


# linear interpolation, extended past the table's ends
def width_at(table, slew):
    slews, widths = table
    index = 0
    while index < len(slews) - 2 and slew > slews[index + 1]:
        index += 1
    low, high = slews[index], slews[index + 1]
    return widths[index] + (slew - low) * (widths[index + 1] - widths[index]) / (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="pins written by lock_pulse.tcl")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--minimum", type=float, required=True, help="stated lock-low time, ns")
    parser.add_argument("--allowed-slew", type=float, required=True, help="worst slew the layout allows, ns")
    parser.add_argument("--margin", type=float, required=True, help="stated time over the need at that slew")
    args = parser.parse_args()

    liberty_text = "\n".join(Path(path).read_text() for path in args.liberty)
    status = 0
    ports = {}
    tables = {}

    # read the pins of each lock input
    lines = [line.rstrip("\n") for line in Path(args.table).read_text().splitlines() if line and not line.startswith("#")]
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 8:
            status |= fail(f"{args.corner}: unreadable line in {args.table}: {line}")
            continue
        port, pin, cell, pin_name = fields[:4]
        try:
            slew_fall, slew_rise, fall_late, rise_early = (float(value) for value in fields[4:])
        except ValueError:
            status |= fail(f"{args.corner}: {pin} has no slew or arrival ({line})")
            continue
        ports.setdefault(port, []).append((pin, cell, pin_name, slew_fall, slew_rise, fall_late, rise_early))

    for port in ("phy_a_lock", "phy_b_lock"):
        pins = ports.get(port, [])
        # each lock drives its rx reset synchronizer (two flops) and its catch flop
        if len(pins) < 3:
            status |= fail(f"{args.corner}: {port} reaches {len(pins)} reset or set pins, at least 3 expected")
            continue
        worst_need = 0.0
        worst_allowed = 0.0
        for pin, cell, pin_name, slew_fall, slew_rise, fall_late, rise_early in pins:
            key = (cell, pin_name)
            if key not in tables:
                tables[key] = pulse_table(liberty_text, cell, pin_name)
            table = tables[key]
            if table is None:
                status |= fail(f"{args.corner}: no low pulse width for {cell}/{pin_name} in the Liberty")
                continue
            slew = max(slew_fall, slew_rise)
            if slew > args.allowed_slew:
                status |= fail(f"{args.corner}: {pin} slew {slew:.3f} ns is over the {args.allowed_slew:.2f} ns that the layout allows")
            # the pulse at the pin starts with the latest fall and ends with the earliest rise
            shrink = max(0.0, fall_late - rise_early)
            need = width_at(table, slew) + shrink
            need_allowed = width_at(table, args.allowed_slew) + shrink
            print(f"{args.corner} {port} {pin} ({cell}): slew {slew:.3f} ns, pulse shrink {shrink:.3f} ns, "
                  f"needs {need:.3f} ns, {need_allowed:.3f} ns at {args.allowed_slew:.2f} ns slew")
            worst_need = max(worst_need, need)
            worst_allowed = max(worst_allowed, need_allowed)
        limit = args.minimum / args.margin
        if worst_allowed > limit:
            status |= fail(f"{args.corner}: {port} needs {worst_allowed:.3f} ns of lock low at the allowed slew, "
                           f"more than {args.minimum:.2f} ns / {args.margin:.2f} = {limit:.3f} ns")
        else:
            print(f"PASS {args.corner}: {port} needs at most {worst_need:.3f} ns on this layout and {worst_allowed:.3f} ns "
                  f"at the allowed slew, within {args.minimum:.2f} ns / {args.margin:.2f} = {limit:.3f} ns, on {len(pins)} pins")
    return status


if __name__ == "__main__":
    sys.exit(main())
