#!/usr/bin/env python3
"""Cell count of a structural netlist"""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?\S+\s*\(")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py NETLIST")
    counts = Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                counts[match.group(1)] += 1
    if not counts:
        sys.exit(f"count_cells: no cell instances found in {sys.argv[1]}")

    # group the cells
    macros = sum(n for cell, n in counts.items() if cell.startswith("RM_"))
    buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_(buf|dlygate)", cell))
    ties = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_tie"))
    flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
    gates = sum(n for cell, n in counts.items() if cell.endswith("gcp_1"))
    total = sum(counts.values())
    cells = total - macros - buffers - ties

    print(f"cells {cells} (buffers and ties aside)")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"buffers {buffers}")
    print(f"ties {ties}")
    print(f"macros {macros}")
    print(f"all_instances {total}")


if __name__ == "__main__":
    main()
