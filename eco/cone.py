"""ECO cones between the release netlist and the patched one"""

import argparse
import hashlib
import os
import re
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Netlist, ParseError  # noqa: E402
import equal  # noqa: E402

REGISTER = re.compile(r"^sg13g2_s?(df|dl)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}
SCAN_PINS = {"SCD", "SCE"}

# inputs that may trade places without changing the function
SYMMETRIC = [
    (re.compile(r"^(and|or|nand|nor|xor|xnor)[234]$"), [("A", "B", "C", "D")]),
    (re.compile(r"^(a21oi|a21o|o21ai)$"), [("A1", "A2")]),
    (re.compile(r"^a22oi$"), [("A1", "A2"), ("B1", "B2")]),
    (re.compile(r"^a221oi$"), [("A1", "A2"), ("B1", "B2")]),
]

# scan twins, as the release's scan swap uses them
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def kind_of(master):
    if master.startswith("RM_"):
        return "macro"
    if CLOCK_GATE.match(master):
        return "clock_gate"
    if REGISTER.match(master):
        return "register"
    if master in TIE:
        return "tie"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    if PHYSICAL.match(master):
        return "physical"
    return "logic"


def function_of(master):
    return re.sub(r"^sg13g2_", "", re.sub(r"_\d+$", "", master))


class Signatures:
    """Structural signature of every net, down to registers, ports, macros and constants."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        open_nets = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if expanded:
                self.memo[current] = self._make(current)
                open_nets.discard(current)
                continue
            if current in open_nets:
                raise ParseError(f"{self.netlist.path}: combinational loop through {current}")
            open_nets.add(current)
            stack.append((current, True))
            for source in self._inputs(current):
                if source in open_nets:
                    raise ParseError(f"{self.netlist.path}: combinational loop through {source}")
                if source not in self.memo:
                    stack.append((source, False))
        return self.memo[net]

    def _driver(self, net):
        if net.startswith("1'b"):
            return ("constant", net[3:])
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("open", net)
        inst, pin = driver
        if inst == "port":
            return ("port", pin)
        master = self.netlist.cells[inst][0]
        kind = kind_of(master)
        if kind == "tie":
            return ("constant", TIE[master])
        if kind in ("register", "clock_gate", "macro"):
            return ("leaf", f"{inst}/{pin}")
        return (kind, inst)

    def _inputs(self, net):
        kind, inst = self._driver(net)
        if kind not in ("buffer", "inverter", "logic"):
            return []
        master, pins = self.netlist.cells[inst]
        return [self.netlist.resolve(source) for pin, source in pins.items()
                if self.netlist.library.direction(master, pin) == "input"]

    def _make(self, net):
        kind, inst = self._driver(net)
        if kind == "constant":
            return f"C{inst}"
        if kind == "open":
            return f"O:{inst}"
        if kind == "port":
            return f"P:{inst}"
        if kind == "leaf":
            cell, pin = inst.rsplit("/", 1)
            if pin in equal.LEAF_INVERSE:
                return f"I:L:{cell}/{equal.LEAF_INVERSE[pin]}"
            return f"L:{inst}"
        master, pins = self.netlist.cells[inst]
        inputs = {pin: self.memo[self.netlist.resolve(source)] for pin, source in pins.items()
                  if self.netlist.library.direction(master, pin) == "input"}
        if kind == "buffer":
            return inputs["A"]
        if kind == "inverter":
            source = inputs["A"]
            if source.startswith("I:"):
                return source[2:]
            return "I:" + source
        function = function_of(master)
        groups = []
        for pattern, symmetric in SYMMETRIC:
            if pattern.match(function):
                groups = symmetric
        terms = dict(inputs)
        for group in groups:
            present = [pin for pin in group if pin in terms]
            for pin, value in zip(present, sorted(terms[pin] for pin in present)):
                terms[pin] = value
        if function == "a22oi" or function == "a221oi":
            pairs = sorted([(terms["A1"], terms["A2"]), (terms["B1"], terms["B2"])])
            terms["A1"], terms["A2"] = pairs[0]
            terms["B1"], terms["B2"] = pairs[1]
        text = function + "(" + ",".join(f"{pin}={terms[pin]}" for pin in sorted(terms)) + ")"
        return "G:" + hashlib.sha1(text.encode()).hexdigest()[:20]


def endpoints(netlist):
    """Input pins of registers, clock gates and macros, and the output ports."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if kind_of(master) not in ("register", "clock_gate", "macro"):
            continue
        for pin, net in pins.items():
            if netlist.library.direction(master, pin) == "input" and pin not in SCAN_PINS:
                found[(name, pin)] = netlist.resolve(net)
    for name, direction in netlist.ports.items():
        if direction == "output":
            found[("port", name)] = netlist.resolve(name)
    return found


def register_base(name):
    """A register's name without the flop type that synthesis appends."""
    return name.split("$_", 1)[0]


def match_registers(old, new):
    """Give a new register the release's name where only the flop type differs.

    Synthesis names each register after its RTL signal and the flop type that
    it inferred, so a register whose enable became part of its next-state
    logic gets another name. It is the same register, with a changed input.
    """
    def registers(netlist):
        return {name for name, (master, _) in netlist.cells.items() if kind_of(master) == "register"}

    old_only = registers(old) - registers(new)
    new_only = registers(new) - registers(old)
    old_bases = defaultdict(list)
    for name in old_only:
        old_bases[register_base(name)].append(name)
    new_bases = defaultdict(list)
    for name in new_only:
        new_bases[register_base(name)].append(name)
    mapping = {}
    for base, names in new_bases.items():
        if len(names) == 1 and len(old_bases.get(base, [])) == 1:
            mapping[names[0]] = old_bases[base][0]
    new.rename(mapping)
    return mapping


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if text and re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise ValueError(f"cannot quote {text!r} for Tcl")
    return "{" + text + "}"


class Patch:
    def __init__(self, old, new, final, prefix, functions, log, clone=None):
        self.clone_pattern = re.compile(clone) if clone else None
        self.clones = {}
        self.clone_fanout = set()
        self.functions = functions
        self.log = log
        self.old = old
        self.new = new
        self.final = final
        self.prefix = prefix
        self.old_signatures = Signatures(old)
        self.new_signatures = Signatures(new)
        # every database net that the patch takes must carry the new net's
        # value in the final database itself: the release's repair rebuilt
        # some gates there, and a net of the same name and driver can differ
        self.final_values = equal.Cone(final, Signatures(final), functions)
        self.new_values = equal.Cone(new, self.new_signatures, functions)
        self.dropped_candidates = 0
        self.copied = {}
        self.new_nets = {}
        self.cells = []
        self.problems = []
        self.matched = {}

    def compare(self):
        old_points = endpoints(self.old)
        new_points = endpoints(self.new)
        self.changed = []
        self.unchanged = []
        flagged = []
        for point in sorted(set(old_points) & set(new_points)):
            before = self.old_signatures.of(old_points[point])
            after = self.new_signatures.of(new_points[point])
            if before == after:
                self.unchanged.append(point)
            else:
                flagged.append(point)
        self.flagged = len(flagged)

        # prove the structurally different cones equal where they are
        # Synthesis maps logic that the RTL change never touched in another
        # way, so the structure alone flags a quarter of the endpoints.
        old_cone = equal.Cone(self.old, self.old_signatures, self.functions)
        new_cone = equal.Cone(self.new, self.new_signatures, self.functions)
        labels = {f"e{index}": point for index, point in enumerate(flagged)}
        pairs = [(label, old_points[point], new_points[point]) for label, point in labels.items()]
        proved, different, undecided, simulated = equal.compare(old_cone, new_cone, pairs, self.log)
        self.proved = len(proved)
        self.simulated = simulated
        self.undecided = sorted(labels[label] for label in undecided)
        for label, point in labels.items():
            if label in proved:
                self.unchanged.append(point)
            else:
                self.changed.append(point)
        self.unchanged.sort()
        self.changed.sort()
        old_registers = {name for name, (master, _) in self.old.cells.items()
                         if kind_of(master) in ("register", "clock_gate", "macro")}
        new_registers = {name for name, (master, _) in self.new.cells.items()
                         if kind_of(master) in ("register", "clock_gate", "macro")}
        self.added = sorted(new_registers - old_registers)
        self.removed = sorted(old_registers - new_registers)
        self.new_points = new_points
        self.find_clones()

        # gates of the release netlist that the final database still drives
        # from the same cell carry the same signal there
        self.kept_nets = defaultdict(list)
        self.kept_old = []
        for net, driver in self.old.drivers.items():
            inst, pin = driver
            if inst == "port" or kind_of(self.old.cells[inst][0]) not in ("logic", "inverter"):
                continue
            if self.final.drivers.get(net) != driver:
                continue
            if function_of(self.final.cells[inst][0]) != function_of(self.old.cells[inst][0]):
                continue
            self.kept_nets[self.old_signatures.of(net)].append(("out", inst, pin))
            self.kept_old.append((net, inst, pin))

        # unchanged pins that the final database also has carry the same signal there
        self.anchors = defaultdict(list)
        for inst, pin in self.unchanged:
            if inst == "port" or pin in CLOCK_PINS or inst not in self.final.cells:
                continue
            if self.final.cells[inst][1].get(pin) is None:
                continue
            signature = self.new_signatures.of(new_points[(inst, pin)])
            self.anchors[signature].append(("at", inst, pin))

    def find_clones(self):
        """Registers whose changed logic gets a copy of its own next to the patch.

        A cloned register keeps its place and loads in the database and takes
        its new next state from the patch, and a new twin beside the patch
        carries the same state for the patch's own logic. The logic of the
        cloned registers' next states is then built from the twins and other
        registers, and reads no database net that depends on the register, so
        it hangs no new load on the crowded rows around the original. Other
        changed endpoints read the database's nets of the same value, which
        the original drives, rather than a copy of that logic from the twins.
        """
        if not self.clone_pattern:
            return
        changed = {inst for inst, pin in self.changed}
        for name, (master, pins) in sorted(self.new.cells.items()):
            if kind_of(master) == "register" and self.clone_pattern.fullmatch(name) and name in changed \
                    and name in self.final.cells and name not in self.added:
                self.clones[name] = f"{register_base(name)}_clone"
        # nets that depend on a cloned register through logic alone, and that
        # the cloned registers' own next states read: other endpoints read
        # the database's nets of the same value, which the original drives
        forward = set()
        queue = []
        for name in self.clones:
            master, pins = self.new.cells[name]
            for pin, net in pins.items():
                if self.new.library.direction(master, pin) == "output":
                    queue.append(self.new.resolve(net))
        while queue:
            net = queue.pop()
            if net in forward:
                continue
            forward.add(net)
            for inst, pin in self.new.loads.get(net, []):
                if inst == "port":
                    continue
                master, pins = self.new.cells[inst]
                if kind_of(master) not in ("logic", "inverter", "buffer"):
                    continue
                for out_pin, out_net in pins.items():
                    if self.new.library.direction(master, out_pin) == "output":
                        queue.append(self.new.resolve(out_net))
        backward = set()
        queue = []
        for name in self.clones:
            master, pins = self.new.cells[name]
            for pin, net in pins.items():
                if self.new.library.direction(master, pin) != "output" and pin not in CLOCK_PINS:
                    queue.append(self.new.resolve(net))
        while queue:
            net = queue.pop()
            if net in backward:
                continue
            backward.add(net)
            driver = self.new.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            master, pins = self.new.cells[driver[0]]
            if kind_of(master) not in ("logic", "inverter", "buffer"):
                continue
            for in_pin, in_net in pins.items():
                if self.new.library.direction(master, in_pin) != "output":
                    queue.append(self.new.resolve(in_net))
        self.clone_fanout = forward & backward

    # check that every name the patch leans on is in the final database
    def check_final(self):
        for point in self.changed:
            inst = point[0]
            if inst != "port" and inst not in self.final.cells:
                self.problems.append(f"changed endpoint {inst}/{point[1]} is not in the final database")
        for name in self.added:
            if name in self.final.cells:
                self.problems.append(f"added register {name} is already in the final database")
            master = self.new.cells[name][0]
            if kind_of(master) != "register":
                self.problems.append(f"added {kind_of(master)} {name} ({master}): only registers can be added")
            elif master not in SCAN_TWIN:
                self.problems.append(f"added register {name} is a {master}, which has no scan twin")
        for name in self.removed:
            if name not in self.final.cells:
                self.problems.append(f"removed register {name} is not in the final database")

    def final_net(self, candidate):
        kind, inst, pin = candidate
        if kind == "port":
            return self.final.resolve(inst)
        if inst not in self.final.cells or pin not in self.final.cells[inst][1]:
            return None
        return self.final.resolve(self.final.cells[inst][1][pin])

    def checked(self, candidates, net):
        """The candidates whose database net simulates equal to the new net."""
        kept = []
        value = self.new_values.value(net)
        for candidate in candidates:
            final_net = self.final_net(candidate)
            if final_net is not None and self.final_values.value(final_net) == value:
                kept.append(candidate)
            else:
                self.dropped_candidates += 1
        return kept

    def source(self, net):
        """How a copied pin finds its signal: a new net, database pins, a port or a constant."""
        net = self.new.resolve(net)
        signature = self.new_signatures.of(net)
        kind, inst = self.new_signatures._driver(net)
        if kind == "constant":
            return ["const", inst]
        if kind == "open":
            self.problems.append(f"net {net} of the patched netlist has no driver")
            return ["const", "0"]
        candidates = list(self.anchors.get(signature, []))[:64]
        if kind == "leaf":
            leaf_inst, leaf_pin = inst.rsplit("/", 1)
            if leaf_inst in self.added:
                return ["net", self.register_net(leaf_inst, leaf_pin)]
            if leaf_inst in self.clones:
                return ["net", self.register_net(self.clones[leaf_inst], leaf_pin)]
            return ["pick", [("out", leaf_inst, leaf_pin)] + self.checked(candidates, net)]
        if net in self.clone_fanout:
            # built anew from the twins, with no database net of the same value
            if kind == "buffer":
                return self.source(self.new.cells[inst][1]["A"])
            if kind == "port":
                return ["pick", [("port", inst, "")]]
            return ["net", self.copy(inst)]
        if kind == "port":
            return ["pick", [("port", inst, "")] + self.checked(candidates, net)]
        candidates += self.kept_nets.get(signature, [])[:8]
        candidates += self.matched.get(net, [])
        candidates = self.checked(candidates, net)
        if candidates:
            return ["pick", candidates]
        if kind == "buffer":
            master, pins = self.new.cells[inst]
            return self.source(pins["A"])
        return ["net", self.copy(inst)]

    def register_net(self, inst, pin):
        key = (inst, pin)
        if key not in self.new_nets:
            self.new_nets[key] = f"{self.prefix}_net_{len(self.new_nets) + 1}"
        return self.new_nets[key]

    def copy(self, inst):
        if inst in self.copied:
            return self.copied[inst]
        master, pins = self.new.cells[inst]
        name = f"{self.prefix}_cell_{len(self.copied) + 1}"
        outputs = [pin for pin in pins if self.new.library.direction(master, pin) == "output"]
        if len(outputs) != 1:
            raise ParseError(f"{inst} ({master}) has {len(outputs)} outputs, the patch copies single-output gates")
        net = self.register_net(name, outputs[0])
        self.copied[inst] = net
        connections = []
        for pin, source in sorted(pins.items()):
            if self.new.library.direction(master, pin) == "input":
                connections.append([pin, self.source(source)])
        self.cells.append([name, master, outputs[0], net, connections, inst])
        return net

    def match(self):
        """Map the nets that the patch would copy onto release nets of the same function."""
        self.build()
        old_cone = equal.Cone(self.old, self.old_signatures, self.functions)
        new_cone = equal.Cone(self.new, self.new_signatures, self.functions)
        by_value = defaultdict(list)
        for net, inst, pin in self.kept_old:
            by_value[old_cone.value(net)].append((net, inst, pin))
        pairs = []
        candidates = {}
        for origin in self.copied:
            master, pins = self.new.cells[origin]
            output = [pin for pin in pins if self.new.library.direction(master, pin) == "output"][0]
            new_net = self.new.resolve(pins[output])
            found = by_value.get(new_cone.value(new_net))
            if found:
                label = f"m{len(pairs)}"
                pairs.append((label, found[0][0], new_net))
                candidates[label] = (new_net, found)
        self.match_tried = len(self.copied)
        proved, undecided = set(), set()
        for start in range(0, len(pairs), equal.PROOF_GROUP):
            with tempfile.TemporaryDirectory() as work:
                group_proved, _, group_undecided = equal.prove(old_cone, new_cone, pairs[start:start + equal.PROOF_GROUP],
                                                               work, self.log, rounds=equal.PROOF_GROUP)
            proved |= group_proved
            undecided |= group_undecided
        self.match_undecided = len(undecided)
        for label in proved:
            new_net, found = candidates[label]
            self.matched[new_net] = [("out", inst, pin) for _, inst, pin in found[:8]]
        self.copied = {}
        self.new_nets = {}
        self.cells = []
        self.build()

    def build(self):
        self.registers = []
        for name in self.added:
            master, pins = self.new.cells[name]
            if master not in SCAN_TWIN:
                continue
            connections = []
            outputs = []
            for pin, net in sorted(pins.items()):
                direction = self.new.library.direction(master, pin)
                if direction == "output":
                    outputs.append([pin, self.register_net(name, pin)])
                elif pin == "CLK":
                    clock = self.new_signatures.of(self.new.net_of(name, "CLK"))
                    connections.append([pin, ["clock", self.clock_peers(name), clock]])
                else:
                    connections.append([pin, self.source(net)])
            self.registers.append([name, SCAN_TWIN[master], outputs, connections])
        for name, twin in sorted(self.clones.items()):
            master, pins = self.new.cells[name]
            connections = []
            outputs = []
            for pin, net in sorted(pins.items()):
                direction = self.new.library.direction(master, pin)
                if direction == "output":
                    outputs.append([pin, self.register_net(twin, pin)])
                elif pin == "CLK":
                    clock = self.new_signatures.of(self.new.net_of(name, "CLK"))
                    connections.append([pin, ["clock", self.clock_peers(name), clock]])
                else:
                    connections.append([pin, self.source(net)])
            self.registers.append([twin, SCAN_TWIN.get(master, master), outputs, connections])
        self.rewired = []
        for point in self.changed:
            inst, pin = point
            if pin in CLOCK_PINS:
                self.problems.append(f"the clock of {inst}/{pin} changed, which the patch does not handle")
                continue
            self.rewired.append([inst, pin, self.source(self.new_points[point])])

    def clock_peers(self, name):
        """Unchanged registers on the same clock, nearest in the hierarchy first."""
        clock = self.new_signatures.of(self.new.net_of(name, "CLK"))
        peers = []
        for inst, pin in self.unchanged:
            if pin == "CLK" and inst in self.final.cells and inst not in self.added \
                    and kind_of(self.new.cells[inst][0]) == "register" \
                    and self.new_signatures.of(self.new_points[(inst, pin)]) == clock:
                peers.append(inst)
        if not peers:
            self.problems.append(f"no unchanged register shares the clock of {name}")
        parts = name.split(".")

        def closeness(peer):
            common = 0
            for mine, theirs in zip(parts, peer.split(".")):
                if mine != theirs:
                    break
                common += 1
            return (-common, peer)

        return sorted(peers, key=closeness)[:400]

    def write(self, path):
        with open(path, "w") as out:
            out.write("# ECO patch data, generated by eco/cone.py; do not edit\n\n")
            out.write(f"set eco_prefix {self.prefix}\n\n")
            out.write("# copied gates: name master output target connections source\n")
            out.write("set eco_cells {\n")
            for name, master, output, net, connections, origin in self.cells:
                out.write("  " + tcl([name, master, output, ["new", net], connections, origin]) + "\n")
            out.write("}\n\n# added registers: name master outputs connections\n")
            out.write("set eco_registers {\n")
            for entry in self.registers:
                out.write("  " + tcl(entry) + "\n")
            out.write("}\n\n# changed endpoints: instance pin source\n")
            out.write("set eco_endpoints {\n")
            for entry in self.rewired:
                out.write("  " + tcl(entry) + "\n")
            out.write("}\n\n# removed registers\n")
            out.write("set eco_removed {\n")
            for name in self.removed:
                out.write("  " + tcl(name) + "\n")
            out.write("}\n")

    def report(self, stream):
        print(f"cone: {len(self.changed) + len(self.unchanged)} common endpoints, {self.flagged} with another "
              f"structure, {self.proved} of those proved equal, {self.simulated} told apart by simulation, "
              f"{len(self.undecided)} undecided", file=stream)
        print(f"cone: {len(self.changed)} endpoints changed, {len(self.added)} registers added, "
              f"{len(self.removed)} removed", file=stream)
        print(f"cone: {len(self.clones)} changed registers get a twin beside the patch, "
              f"{len(self.clone_fanout)} nets of their own next states depend on them", file=stream)
        for name, twin in sorted(self.clones.items()):
            print(f"cone:   twin {twin} of {name}", file=stream)
        for inst, pin in self.undecided:
            print(f"cone:   undecided, copied as changed: {inst}/{pin}", file=stream)
        units = defaultdict(int)
        for inst, pin in self.changed:
            units[unit_of(inst)] += 1
        for unit, count in sorted(units.items()):
            print(f"cone: changed endpoints in {unit}: {count}", file=stream)
        for inst, pin in self.changed:
            print(f"cone:   changed {inst}/{pin}", file=stream)
        for name in self.added:
            print(f"cone:   added {name} ({self.new.cells[name][0]})", file=stream)
        for name in self.removed:
            print(f"cone:   removed {name} ({self.old.cells[name][0]})", file=stream)
        print(f"cone: {len(self.matched)} of {self.match_tried} gates that a plain copy needs proved equal to "
              f"release nets, {self.match_undecided} undecided", file=stream)
        picks = sum(1 for cell in self.cells for _, source in cell[4] if source[0] == "pick")
        print(f"cone: {len(self.cells)} gates copied, {picks} gate inputs taken from the database", file=stream)
        print(f"cone: {self.dropped_candidates} database nets of the same structure left out, since they simulate "
              f"otherwise in the final database", file=stream)
        for problem in self.problems:
            print(f"cone: FAIL {problem}", file=stream)


def unit_of(inst):
    """The instance path without the register's own name."""
    if inst == "port":
        return "ports"
    return ".".join(re.sub(r"\[\d+\]", "[*]", inst).split(".")[:-1]) or "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="netlist of the release's final database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--log", required=True, help="log of the equivalence proofs")
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--out", required=True, help="Tcl patch data")
    parser.add_argument("--clone", help="changed registers (a regular expression) that get a twin beside the patch")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    try:
        library = Library(args.lef)
        print("cone: reading the netlists")
        old = Netlist(args.old, library)
        new = Netlist(args.new, library)
        final = Netlist(args.final, library)
        renamed = match_registers(old, new)
        print(f"cone: {len(renamed)} registers of the new netlist take the release's name, "
              f"which differs only in the flop type")
        functions = equal.Functions(args.liberty)
        open(args.log, "w").close()
        patch = Patch(old, new, final, args.prefix, functions, args.log, clone=args.clone)
        print("cone: comparing the endpoints")
        patch.compare()
        patch.check_final()
        patch.match()
    except (OSError, ParseError, ValueError) as error:
        print(f"cone: FAIL {error}")
        sys.exit(1)
    patch.report(sys.stdout)
    if patch.problems:
        sys.exit(1)
    patch.write(args.out + ".new")
    os.replace(args.out + ".new", args.out)
    print(f"cone: wrote {args.out}")


if __name__ == "__main__":
    main()
