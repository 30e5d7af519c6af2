#!/usr/bin/env python3
"""Worst endpoints by mode and corner"""

import argparse
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


# read the slack rows of one timing table
def read_slacks(table):
    rows = {"max": [], "min": []}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in rows:
            raise ValueError(f"{table}:{number}: unexpected slack row")
        side, check, _, slack, endpoint, startpoint = fields[1:]
        rows[side].append((float(slack), check, endpoint, startpoint))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the design")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    failed = False
    for mode in MODES:
        for corner in CORNERS:
            table = pathlib.Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
            if not table.is_file():
                print(f"FAIL {mode} {corner}: {table} is missing")
                failed = True
                continue
            try:
                rows = read_slacks(table)
            except ValueError as error:
                print(f"FAIL {error}")
                failed = True
                continue
            for side, title in (("max", "setup"), ("min", "hold")):
                if not rows[side]:
                    print(f"FAIL {mode} {corner}: no {title} slack in {table}")
                    failed = True
                    continue
                print(f"{mode} {corner} {title}, {len(rows[side])} checks")
                for slack, check, endpoint, startpoint in sorted(rows[side])[: args.count]:
                    print(f"  {slack:8.3f}  {check:13s}  {endpoint}  from {startpoint}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
