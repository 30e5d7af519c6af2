#!/usr/bin/env python3
# Reset pin timing and supply drop from the sign-off reports

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
RESET_PINS = ("RESET_B", "SET_B")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


def fail(message):
    print(f"FAIL {message}")
    return 1


# reset and set pins of the netlist's flops, except those tied off
# Repair buffers the tie cells' nets, so a pin counts as tied when its net
# leads back through buffers and inverters to a tie cell.
def reset_pins(netlist):
    text = Path(netlist).read_text()
    instances = re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
    driver = {}
    for master, name, body in instances:
        connections = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body))
        if master in TIE_CELLS:
            for pin in ("L_HI", "L_LO"):
                if pin in connections:
                    driver[connections[pin]] = None
        elif re.match(r"sg13g2_(buf|inv)_\d+$", master):
            output = connections.get("X", connections.get("Y"))
            if output is not None and "A" in connections:
                driver[output] = connections["A"]

    def tied(net):
        for _ in range(64):
            if net.startswith("1'b"):
                return True
            if net not in driver:
                return False
            if driver[net] is None:
                return True
            net = driver[net]
        return False

    pins = {}
    for master, name, body in instances:
        for pin in RESET_PINS:
            found = re.search(r"\." + pin + r"\(\s*([^)]*?)\s*\)", body)
            if not found or tied(found.group(1)):
                continue
            instance = name[1:] if name.startswith("\\") else name
            pins[f"{instance}/{pin}"] = master
    return pins


# recovery and removal slack of each endpoint in one sign-off slack table
def read_slack(table):
    checks = {"recovery": {}, "removal": {}}
    lines = 0
    for line in Path(table).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] not in checks:
            continue
        if len(fields) < 6:
            raise ValueError(f"{table}: unparsed slack line: {line}")
        slack = float(fields[4])
        pin = fields[5]
        previous = checks[fields[2]].get(pin)
        checks[fields[2]][pin] = slack if previous is None else min(previous, slack)
        lines += 1
    if lines == 0:
        raise ValueError(f"{table}: no recovery or removal lines")
    return checks


# drop of one rail from the sign-off supply report
def read_drop(log):
    found = re.search(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", Path(log).read_text(), re.M)
    if not found:
        raise ValueError(f"{log}: no percentage drop")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's report folder")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--drop-limit", type=float, default=3.0)
    args = parser.parse_args()
    failures = 0

    pins = reset_pins(args.netlist)
    if not pins:
        print(f"FAIL no reset pin found in {args.netlist}")
        return 1
    print(f"reset pins: {len(pins)} in {args.netlist}")

    # A reset synchronizer's own flops, the pulse catchers and the register
    # file's held transfer flag take their reset straight from the port,
    # which is asynchronous to their clock by design, so the functional SDC
    # bounds it by a maximum delay alone and they carry no removal check there.
    asynchronous = re.compile(r"^(u_resets\.(u_\w+_reset\.stage[12]|\w+_caught)|u_registers\.held_valid)\$")

    for mode in MODES:
        for corner in CORNERS:
            table = Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
            if not table.is_file():
                failures += fail(f"{mode} {corner}: no slack table at {table}")
                continue
            try:
                checks = read_slack(table)
            except ValueError as error:
                failures += fail(str(error))
                continue
            for kind in ("recovery", "removal"):
                missing = []
                negative = []
                excused = 0
                worst = defaultdict(lambda: float("inf"))
                for pin in pins:
                    slack = checks[kind].get(pin)
                    if slack is None:
                        if kind == "removal" and mode == "func" and asynchronous.match(pin):
                            excused += 1
                            continue
                        missing.append(pin)
                        continue
                    if slack < 0:
                        negative.append(pin)
                    worst[pin.split(".")[0]] = min(worst[pin.split(".")[0]], slack)
                unit, slack = min(worst.items(), key=lambda item: item[1]) if worst else ("none", float("nan"))
                timed = len(pins) - len(missing) - excused
                message = (f"{mode} {corner} {kind}: {timed} of {len(pins)} reset pins timed"
                           + (f" ({excused} asynchronous by design)" if excused else "")
                           + f", {len(negative)} negative, worst {slack:.3f} ns in {unit}")
                if missing or negative or not worst:
                    failures += fail(message)
                    for pin in (missing + negative)[:5]:
                        print(f"  {pin}")
                else:
                    print(f"PASS {message}")

    for rail in ("VDD", "VSS"):
        log = Path(args.signoff) / "ir" / f"{rail}.log"
        try:
            drop = read_drop(log)
        except (OSError, ValueError) as error:
            failures += fail(f"{rail} static drop: {error}")
            continue
        message = f"{rail} static drop {drop:.2f}% (at most {args.drop_limit:g}%)"
        if drop > args.drop_limit:
            failures += fail(message)
        else:
            print(f"PASS {message}")

    print(f"check_resets: {failures} rules failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
