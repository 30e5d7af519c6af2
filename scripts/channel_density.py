#!/usr/bin/env python3
# Cell density in the SRAM channels

import argparse
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_components(path):
    units = None
    cells = []
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            entry = ""
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))
    if units is None or not cells:
        sys.exit(f"FAIL channels: no UNITS or placed COMPONENTS in {path}")
    return cells


def label(instance):
    return instance.replace("\\", "").removesuffix(".u_macro")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, help="highest density allowed in a channel")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_components(args.layout)
    macros = sorted((cell for cell in cells if cell[1].startswith("RM_IHPSG13")), key=lambda cell: (cell[2], cell[3]))

    # channels between each face-to-face pair: the lower macro flipped, the upper upright
    channels = []
    for lower, upper in zip(macros, macros[1:]):
        if lower[2] != upper[2] or lower[4] != "FS" or upper[4] != "N":
            continue
        width, height = sizes[lower[1]]
        channels.append((f"{label(lower[0])} / {label(upper[0])}",
                         lower[2], lower[3] + height, lower[2] + width, upper[3]))
    if not channels:
        sys.exit("FAIL channels: no face-to-face SRAM pair found")

    # cell area whose lower left corner lies in each channel, fillers and taps aside
    failed = 0
    for name, x0, y0, x1, y1 in channels:
        area = 0.0
        count = 0
        for _, master, x, y, _ in cells:
            if master.startswith(("RM_IHPSG13", "sg13g2_fill", "sg13g2_decap")) or master not in sizes:
                continue
            if x0 <= x < x1 and y0 <= y < y1:
                width, height = sizes[master]
                area += width * height
                count += 1
        density = area / ((x1 - x0) * (y1 - y0))
        verdict = "PASS" if args.limit is None or density <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        bound = f", limit {args.limit:.2f}" if args.limit is not None else ""
        print(f"{verdict} channel {name}: {count} cells, {area:.0f} um2 in {x1 - x0:.1f} x {y1 - y0:.1f} um, "
              f"density {density:.3f}{bound}")
    print(f"channels: {len(channels)} channels, {failed} over the limit")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
