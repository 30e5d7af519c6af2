"""Functional comparison of endpoint cones"""

import hashlib
import os
import re
import subprocess
import tempfile

LEAF_INVERSE = {"Q_N": "Q"}
SIMULATION_BITS = 2048
PROOF_GROUP = 48


class Functions:
    """Boolean functions of the combinational cells, from their Liberty."""

    def __init__(self, liberty):
        self.outputs = {}
        cell = pin = None
        with open(liberty) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    self.outputs.setdefault(cell, {})[pin] = match.group(1)
        self.compiled = {}

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.outputs.get(master, {}).get(pin)
            if text is None or re.search(r"[^\w\s!*+^()]", text):
                raise ValueError(f"no plain function for {master}/{pin}")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            code = compile(expression, f"{master}/{pin}", "eval")
            self.compiled[key] = (names, code)
        return self.compiled[key]

    def truth_rows(self, master, pin):
        names, code = self.evaluator(master, pin)
        rows = []
        for value in range(1 << len(names)):
            bits = {name: (value >> index) & 1 for index, name in enumerate(names)}
            if eval(code, {}, bits) & 1:
                rows.append("".join(str(bits[name]) for name in names))
        return names, rows


def leaf_value(name, mask):
    seed = hashlib.sha256(name.encode()).digest()
    value = int.from_bytes(hashlib.shake_256(seed).digest(SIMULATION_BITS // 8), "little")
    return value & mask


class Cone:
    """The gates behind a set of nets of one netlist, down to its leaves."""

    def __init__(self, netlist, signatures, functions):
        self.netlist = netlist
        self.signatures = signatures
        self.functions = functions
        self.values = {}
        self.mask = (1 << SIMULATION_BITS) - 1

    def leaf_name(self, net):
        kind, inst = self.signatures._driver(net)
        if kind == "leaf":
            cell, pin = inst.rsplit("/", 1)
            if pin in LEAF_INVERSE:
                return f"L:{cell}/{LEAF_INVERSE[pin]}", True
            return f"L:{inst}", False
        if kind == "port":
            return f"P:{inst}", False
        if kind == "open":
            return f"O:{inst}", False
        return None, False

    def value(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            kind, inst = self.signatures._driver(current)
            if kind == "constant":
                self.values[current] = self.mask if inst == "1" else 0
                continue
            leaf, inverted = self.leaf_name(current)
            if leaf:
                value = leaf_value(leaf, self.mask)
                self.values[current] = (self.mask ^ value) if inverted else value
                continue
            master, pins = self.netlist.cells[inst]
            output = self.netlist.drivers[current][1]
            names, code = self.functions.evaluator(master, output)
            sources = {name: self.netlist.resolve(pins[name]) for name in names}
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in sources.values() if source not in self.values)
                continue
            result = eval(code, {}, {name: self.values[source] for name, source in sources.items()})
            self.values[current] = result & self.mask
        return self.values[net]

    def blif(self, outputs, path, model, inputs):
        """Write the cones of the named output nets; leaf names are added to inputs."""
        names = {}
        lines = []
        seen = set()

        def name_of(net):
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        stack = [net for _, net in outputs]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            kind, inst = self.signatures._driver(current)
            if kind == "constant":
                lines.append(f".names {name_of(current)}" + ("\n1" if inst == "1" else ""))
                continue
            leaf, inverted = self.leaf_name(current)
            if leaf:
                port = inputs.setdefault(leaf, f"i{len(inputs)}")
                lines.append(f".names {port} {name_of(current)}\n" + ("0 1" if inverted else "1 1"))
                continue
            master, pins = self.netlist.cells[inst]
            output = self.netlist.drivers[current][1]
            variables, rows = self.functions.truth_rows(master, output)
            sources = [self.netlist.resolve(pins[variable]) for variable in variables]
            lines.append(f".names {' '.join(name_of(source) for source in sources)} {name_of(current)}"
                         + "".join(f"\n{row} 1" for row in rows))
            stack.extend(sources)
        for label, net in outputs:
            lines.append(f".names {name_of(net)} {label}\n1 1")
        with open(path, "w") as out:
            out.write(f".model {model}\n.inputs @INPUTS@\n.outputs {' '.join(label for label, _ in outputs)}\n")
            out.write("\n".join(lines) + "\n.end\n")


def finish_inputs(path, inputs):
    with open(path) as stream:
        text = stream.read()
    with open(path, "w") as stream:
        stream.write(text.replace("@INPUTS@", " ".join(sorted(inputs.values())), 1))


def prove(old_cone, new_cone, pairs, work, log, rounds=20, seconds=600):
    """Prove (label, old net, new net) pairs equal; returns proved, different and undecided labels."""
    remaining = {label: (old_net, new_net) for label, old_net, new_net in pairs}
    different = set()
    for round_number in range(1, rounds + 1):
        if not remaining:
            return set(), different, set()
        inputs = {}
        labels = sorted(remaining)
        old_path = os.path.join(work, "old.blif")
        new_path = os.path.join(work, "new.blif")
        old_cone.blif([(label, remaining[label][0]) for label in labels], old_path, "old", inputs)
        new_cone.blif([(label, remaining[label][1]) for label in labels], new_path, "new", inputs)
        finish_inputs(old_path, inputs)
        finish_inputs(new_path, inputs)
        try:
            result = subprocess.run(["yosys-abc", "-c", f"cec -T {seconds} {old_path} {new_path}"],
                                    capture_output=True, text=True, timeout=seconds + 60)
            output = result.stdout + result.stderr
        except (OSError, subprocess.TimeoutExpired) as error:
            output = f"no answer: {error}"
        with open(log, "a") as stream:
            stream.write(f"--- round {round_number}, {len(labels)} outputs\n{output}\n")
        if re.search(r"^Networks are equivalent", output, re.MULTILINE):
            return set(remaining), different, set()
        match = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", output)
        if not match:
            return set(), different, set(remaining)
        failed = [label for label in match.group(1).split() if label in remaining]
        if not failed:
            return set(), different, set(remaining)
        for label in failed:
            different.add(label)
            del remaining[label]
    return set(), different, set(remaining)


def compare(old_cone, new_cone, pairs, log):
    """Simulate every pair, then prove the pairs that simulation could not tell apart."""
    alike = []
    different = set()
    for label, old_net, new_net in pairs:
        if old_cone.value(old_net) == new_cone.value(new_net):
            alike.append((label, old_net, new_net))
        else:
            different.add(label)
    # prove in small groups, since each failing run of the checker names only
    # a few of the outputs that differ
    proved, found, undecided = set(), set(), set()
    groups = [alike[start:start + PROOF_GROUP] for start in range(0, len(alike), PROOF_GROUP)]
    for group in groups:
        with tempfile.TemporaryDirectory() as work:
            group_proved, group_found, group_undecided = prove(old_cone, new_cone, group, work, log,
                                                               rounds=PROOF_GROUP)
        proved |= group_proved
        found |= group_found
        undecided |= group_undecided
    return proved, different | found, undecided, len(different)
