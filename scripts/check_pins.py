#!/usr/bin/env python3
# Abstract pins against a released layout

import argparse
import re
import sys


def read_def_pins(path):
    """Return {name: (direction, use, {(layer, rect)})} and the DEF's units."""
    pins = {}
    units = None
    in_pins = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("PINS "):
                in_pins = True
                continue
            if not in_pins:
                continue
            if line.startswith("END PINS"):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                name, pin = parse_def_pin(" ".join(entry), units)
                pins.setdefault(name, [None, None, set()])
                pins[name][0] = pin[0]
                pins[name][1] = pin[1]
                pins[name][2] |= pin[2]
                entry = []
    if units is None or not in_pins:
        sys.exit(f"FAIL pins: no UNITS or PINS section in {path}")
    return {name: (value[0], value[1], value[2]) for name, value in pins.items()}


def parse_def_pin(text, units):
    name = re.match(r"- (\S+)", text).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    shapes = set()
    # each PORT has its layer boxes relative to its placed point
    for port in re.split(r"\+ PORT", text)[1:] if "+ PORT" in text else [text]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            continue
        x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            sys.exit(f"FAIL pins: {name} has orientation {orient}, which this check does not turn")
        for layer, ax, ay, bx, by in re.findall(
                r"\+ LAYER (\S+)(?: [^()]*)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            rect = tuple(round((value + offset) / units, 3) for value, offset in
                         ((int(ax), x0), (int(ay), y0), (int(bx), x0), (int(by), y0)))
            shapes.add((layer, rect))
    return name, (direction.group(1) if direction else None, use.group(1) if use else None, shapes)


def read_lef_pins(path, macro):
    pins = {}
    current = None
    layer = None
    in_macro = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
                continue
            if not in_macro:
                continue
            if words[0] == "PIN":
                current = words[1]
                pins[current] = [None, None, set()]
            elif current is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif words[0] == "DIRECTION":
                pins[current][0] = words[1]
            elif words[0] == "USE":
                pins[current][1] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(round(float(value), 3) for value in words[1:5])
                pins[current][2].add((layer, rect))
    if not pins:
        sys.exit(f"FAIL pins: no pins of macro {macro} in {path}")
    return {name: tuple(value) for name, value in pins.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the new layout")
    parser.add_argument("--def", dest="def_path", required=True, help="released final DEF")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    released = read_def_pins(args.def_path)
    abstract = read_lef_pins(args.lef, args.top)
    print(f"pins: {len(abstract)} in the abstract, {len(released)} in the released layout")

    failures = []
    for name in sorted(set(released) | set(abstract)):
        if name not in abstract:
            failures.append(f"{name} is missing from the abstract")
            continue
        if name not in released:
            failures.append(f"{name} is not a pin of the released layout")
            continue
        new, old = abstract[name], released[name]
        if new[0] != old[0] or new[1] != old[1]:
            failures.append(f"{name} is {new[0]} {new[1]} in the abstract, {old[0]} {old[1]} released")
        # supply pins carry every strap in the DEF; the abstract keeps them all too
        if new[2] != old[2]:
            gone = sorted(old[2] - new[2])[:2]
            added = sorted(new[2] - old[2])[:2]
            failures.append(f"{name} shapes differ: released only {gone}, abstract only {added}")

    shapes = sum(len(value[2]) for value in released.values())
    if failures:
        for line in failures[:40]:
            print(f"FAIL pins: {line}")
        print(f"FAIL pins: {len(failures)} of {len(released)} pins differ from the released layout")
        sys.exit(1)
    print(f"PASS pins: all {len(released)} pins ({shapes} shapes) equal the released layout's in name, "
          "direction, use, layer and shape")


if __name__ == "__main__":
    main()
