#!/usr/bin/env python3
"""Turn an output port of a flat netlist into a wire"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py PORT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    # drop the name from the module's port list
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {port} is not a port of {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # declare it as a wire
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {source}")

    with open(target, "w") as out:
        out.write(text)
    print(f"remove_port: {port} is a wire in {target}")


if __name__ == "__main__":
    main()
