#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Unreadable, connect, parse_modules  # noqa: E402

sys.setrecursionlimit(100000)

SIMULATED_BITS = 4096
PROOF_TIMEOUT_MS = 20000
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# LIBERTY FUNCTIONS
# Only what the cone copy needs: each cell's output functions, and which cells hold state.
class Cell:
    def __init__(self, name):
        self.name = name
        self.functions = {}
        self.inputs = []
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cell = None
        pin = None
        direction = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", line) or line.startswith("clock_gating_integrated_cell"):
                cell.sequential = True
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                direction = match.group(1)
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None and direction == "output":
                cell.functions[pin] = parse_function(match.group(1))
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+&|^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return either()


def function_pins(node, found):
    if node[0] == "pin":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_pins(child, found)
    return found


# NETLIST VIEW
# A net is a gate output, or a leaf: a register or clock gate output, a macro output, a port or a
# constant. Leaves are keyed so that both netlists name them alike: registers by their name before
# the synthesis suffix.
def register_base(name):
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path, cells):
        try:
            modules = parse_modules(open(path, errors="replace").read())
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        connect(modules)
        self.module = next(iter(modules.values()))
        self.cells = cells
        self.registers = {}
        self.gates = set()
        for name, (master, _) in self.module.instances.items():
            cell = cells.get(master)
            if cell is not None and cell.sequential and "QN" in cell.functions:
                self.registers[register_base(name)] = name
            elif cell is not None and cell.sequential:
                self.gates.add(name)
        self.signatures = {}
        self.values = {}

    def master(self, name):
        return self.module.instances[name][0]

    def pin_net(self, name, pin):
        bits = self.module.instances[name][1].get(pin)
        return bits[0] if bits else None

    # Leaf key of a net, or None for a gate output.
    def leaf(self, net):
        if net.startswith("constant"):
            return "const " + net.split()[1]
        driver = self.module.driver.get(net)
        if driver is None:
            return "undriven " + net
        if driver[0] == "port":
            return "port " + driver[1]
        if driver[0] == "assign":
            return None
        name, pin = driver[1], driver[2]
        cell = self.cells.get(self.master(name))
        if cell is None or pin not in cell.functions:
            return f"macro {name} {pin}"
        if cell.sequential:
            if name in self.gates:
                return f"gate {name} {pin}"
            return f"register {register_base(name)} {pin}"
        return None

    def gate_of(self, net):
        driver = self.module.driver[net]
        if driver[0] == "assign":
            return None, driver[1]
        return driver[1], driver[2]

    def inputs(self, name):
        cell = self.cells[self.master(name)]
        return {pin: self.pin_net(name, pin) for pin in cell.inputs if self.pin_net(name, pin) is not None}

    # Compare points: register data, clock gate enables and output ports.
    def points(self):
        found = {}
        for base, name in self.registers.items():
            found[f"register {base}"] = self.pin_net(name, "D")
        for name in self.gates:
            if "ENA" in self.module.instances[name][1]:
                found[f"enable {name}"] = self.pin_net(name, "ENA")
        for port in self.module.ports:
            if self.module.directions[port] == "output":
                for bit in self.module.port_bits(port):
                    found[f"output {bit}"] = bit
        return found

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = leaf
        else:
            name, pin = self.gate_of(net)
            if name is None:
                result = self.signature(pin)
            else:
                inputs = sorted((input_pin, self.signature(input_net))
                                for input_pin, input_net in self.inputs(name).items())
                text = repr((FLAVOUR_SUFFIX.sub("", self.master(name)), pin, inputs))
                result = hashlib.sha1(text.encode()).hexdigest()
        self.signatures[net] = result
        return result

    def value(self, net, leaves):
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = leaves(leaf)
        else:
            name, pin = self.gate_of(net)
            if name is None:
                result = self.value(pin, leaves)
            else:
                inputs = {input_pin: self.value(input_net, leaves) for input_pin, input_net in self.inputs(name).items()}
                result = evaluate(self.cells[self.master(name)].functions[pin], inputs) & MASK
        self.values[net] = result
        return result

    # Gates of the cone behind a net, cut at leaves and at the nets that the database already holds.
    def cone(self, net, gates, leaves, kept, held):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            if net in held:
                kept[net] = held[net]
                continue
            name, pin = self.gate_of(net)
            if name is None:
                stack.append(pin)
                continue
            gates.add(name)
            stack.extend(self.inputs(name).values())
        return gates


MASK = (1 << SIMULATED_BITS) - 1


def evaluate(node, inputs):
    kind = node[0]
    if kind == "pin":
        return inputs[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], inputs)
    first = evaluate(node[1], inputs)
    second = evaluate(node[2], inputs)
    if kind == "and":
        return first & second
    if kind == "or":
        return first | second
    return first ^ second


# PROOFS
# Points that simulate alike but differ in structure are proved with an SMT solver, one query each.
def smt_name(prefix, net):
    return "|" + prefix + ":" + net.replace("|", "/").replace("\\", "/") + "|"


def smt_function(node, inputs):
    kind = node[0]
    if kind == "pin":
        return inputs[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_function(node[1], inputs)})"
    return f"({kind} {smt_function(node[1], inputs)} {smt_function(node[2], inputs)})"


def smt_cone(netlist, prefix, root, lines, leaves, defined):
    order = []
    stack = [(root, False)]
    while stack:
        net, expanded = stack.pop()
        key = (prefix, net)
        if key in defined:
            continue
        leaf = netlist.leaf(net)
        if leaf is not None:
            defined[key] = leaf_smt(leaf, leaves)
            continue
        name, pin = netlist.gate_of(net)
        if name is None:
            if expanded:
                defined[key] = defined[(prefix, pin)]
            else:
                stack.append((net, True))
                stack.append((pin, False))
            continue
        if expanded:
            inputs = {input_pin: defined[(prefix, input_net)] for input_pin, input_net in netlist.inputs(name).items()}
            symbol = smt_name(prefix, net)
            lines.append(f"(define-fun {symbol} () Bool {smt_function(netlist.cells[netlist.master(name)].functions[pin], inputs)})")
            defined[key] = symbol
            order.append(net)
        else:
            stack.append((net, True))
            for input_net in netlist.inputs(name).values():
                stack.append((input_net, False))
    return defined[(prefix, root)]


def leaf_smt(leaf, leaves):
    if leaf.startswith("const "):
        return "true" if leaf.endswith("1") else "false"
    if leaf not in leaves:
        leaves[leaf] = smt_name("leaf", leaf)
    return leaves[leaf]


def prove(old, new, pairs, solver):
    lines = [f"(set-option :timeout {PROOF_TIMEOUT_MS})"]
    leaves = {}
    defined = {}
    queries = []
    for old_net, new_net in pairs:
        first = smt_cone(old, "old", old_net, lines, leaves, defined)
        second = smt_cone(new, "new", new_net, lines, leaves, defined)
        queries.append(f"(push)\n(assert (not (= {first} {second})))\n(check-sat)\n(pop)")
    declarations = [f"(declare-const {symbol} Bool)" for symbol in leaves.values()]
    script = "\n".join(declarations + lines + queries) + "\n"
    result = subprocess.run([solver, "-in", "-smt2"], input=script, capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        raise Unreadable(f"the solver gave {len(answers)} answers to {len(pairs)} queries: {result.stderr[:200]}")
    return answers


# PATCH
# The database keeps an escaped name without its backslash, with its brackets escaped.
def database_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;\"{}]", text) else text


def net_reference(netlist, net, names, new_registers, kept):
    if net in kept:
        return ["pin", database_name(kept[net][0]), kept[net][1]]
    leaf = netlist.leaf(net)
    if leaf is None:
        name, pin = netlist.gate_of(net)
        if name is None:
            return net_reference(netlist, pin, names, new_registers, kept)
        return ["net", names[net]]
    kind, _, rest = leaf.partition(" ")
    if kind == "register":
        base, pin = rest.rsplit(" ", 1)
        return ["register", database_name(new_registers.get(base, netlist.registers[base])), pin]
    if kind in ("macro", "gate"):
        instance, pin = rest.rsplit(" ", 1)
        return ["pin", database_name(instance), pin]
    if kind == "port":
        return ["port", rest]
    if kind == "const":
        return ["constant", rest]
    raise Unreadable(f"net {net} has no driver in the new netlist")


# Nets of the new cones that a gate of the database already drives: gate outputs of the database's
# netlist that simulate alike and that the solver proves equal. Gate names of the release's netlist
# are no guide, since the layout's repairs moved loads between its gates.
def held_nets(database, new, changed, leaf_value, solver):
    by_value = {}
    for name, (master, connections) in database.module.instances.items():
        cell = database.cells.get(master)
        if cell is None or cell.sequential:
            continue
        for pin in cell.functions:
            if connections.get(pin):
                value = database.value(connections[pin][0], leaf_value)
                if value not in (0, MASK):
                    by_value.setdefault(value, (connections[pin][0], name, pin))
    gates = set()
    for point in changed:
        new.cone(new.points()[point], gates, set(), {}, {})
    candidates = []
    for name in sorted(gates):
        for pin in new.cells[new.master(name)].functions:
            net = new.pin_net(name, pin)
            if net is not None and new.value(net, leaf_value) in by_value:
                candidates.append((net, by_value[new.value(net, leaf_value)]))
    answers = prove(database, new, [(match[0], net) for net, match in candidates], solver) if candidates else []
    return {net: match[1:] for (net, match), answer in zip(candidates, answers) if answer == "unsat"}


def write_patch(path, old, new, changed, held):
    gates = set()
    leaves = set()
    kept = {}
    roots = []
    for point in changed:
        net = new.points()[point]
        new.cone(net, gates, leaves, kept, held)
        roots.append((point, net))

    # Registers go by their names in the database, which the renames at the end bring to the new ones.
    new_registers = {base: old.registers.get(base, name) for base, name in new.registers.items()}
    names = {}
    for name in sorted(gates):
        for pin, net in new.module.instances[name][1].items():
            if pin not in new.cells[new.master(name)].inputs and net:
                names.setdefault(net[0], f"patch_net_{len(names)}")

    lines = ["# Cone copy from the synthesized ECO netlist, written by scripts/eco_cones.py", ""]
    lines.append("set patch_cells {")
    for number, name in enumerate(sorted(gates)):
        master = new.master(name)
        pins = []
        for pin, net in sorted(new.module.instances[name][1].items()):
            if not net:
                continue
            if pin in new.cells[master].inputs:
                reference = net_reference(new, net[0], names, new_registers, kept)
            else:
                reference = ["net", names[net[0]]]
            pins.append(f"{pin} {{{' '.join(tcl_word(word) for word in reference)}}}")
        lines.append(f"  {{patch_{number} {master} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("")

    lines.append("set patch_new_registers {")
    for base, name in sorted(new.registers.items()):
        if base in old.registers:
            continue
        clock = net_reference(new, new.pin_net(name, "CLK"), names, new_registers, {})
        lines.append(f"  {{{tcl_word(database_name(name))} {new.master(name)} {{{' '.join(tcl_word(word) for word in clock)}}}}}")
    lines.append("}")
    lines.append("")

    lines.append("set patch_roots {")
    for point, net in roots:
        kind, target = point.split(" ", 1)
        reference = " ".join(tcl_word(word) for word in net_reference(new, net, names, new_registers, kept))
        if kind == "register":
            lines.append(f"  {{{tcl_word(database_name(new_registers[target]))} D {{{reference}}}}}")
        elif kind == "enable":
            lines.append(f"  {{{tcl_word(database_name(target))} ENA {{{reference}}}}}")
        else:
            raise Unreadable(f"output port {target} changed, which the patch does not handle")
    lines.append("}")
    lines.append("")

    lines.append("set patch_renames {")
    for base, name in sorted(new.registers.items()):
        if base in old.registers and old.registers[base] != name:
            lines.append(f"  {{{tcl_word(database_name(old.registers[base]))} {tcl_word(database_name(name))}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(gates), len(leaves), len(kept)


def main():
    parser = argparse.ArgumentParser(description="Find the compare points that an ECO netlist changes, and write "
                                     "their fan-in cones as a patch for the routed database.")
    parser.add_argument("old", help="netlist of the release's synthesis")
    parser.add_argument("new", help="netlist of the ECO's synthesis")
    parser.add_argument("database", help="netlist written from the routed database")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells, once a file")
    parser.add_argument("--patch", required=True, help="Tcl file with the cones, for the layout's patch step")
    parser.add_argument("--report", required=True, help="list of the changed points and how each was found")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    try:
        cells = read_liberty(options.lib)
        old = Netlist(options.old, cells)
        new = Netlist(options.new, cells)
        database = Netlist(options.database, cells)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"eco cones: cannot read the netlists, {error}")
        return 2

    # Polarity: every register of both netlists stores its RTL value and drives QN.
    for netlist in (old, new):
        for base, name in netlist.registers.items():
            master = netlist.master(name)
            if not FLAVOUR_SUFFIX.sub("", master).startswith("DFFHQN"):
                print(f"eco cones: register {name} is a {master}, not a QN flop")
                return 2

    old_points = old.points()
    new_points = new.points()
    removed = sorted(set(old_points) - set(new_points))
    added = sorted(set(new_points) - set(old_points))
    if removed:
        print(f"eco cones: {len(removed)} compare points are gone from the new netlist, first {removed[0]}")
        return 2

    randomizer = random.Random(options.seed)
    values = {}

    def leaf_value(leaf):
        if leaf.startswith("const "):
            return MASK if leaf.endswith("1") else 0
        if leaf not in values:
            values[leaf] = randomizer.getrandbits(SIMULATED_BITS)
        return values[leaf]

    how = {}
    alike = []
    for point in sorted(old_points):
        old_net = old_points[point]
        new_net = new_points[point]
        if old.signature(old_net) == new.signature(new_net):
            continue
        if old.value(old_net, leaf_value) != new.value(new_net, leaf_value):
            how[point] = "simulation"
        else:
            alike.append(point)
    answers = prove(old, new, [(old_points[point], new_points[point]) for point in alike], options.solver) if alike else []
    for point, answer in zip(alike, answers):
        if answer == "sat":
            how[point] = "proof"
        elif answer != "unsat":
            how[point] = "undecided"
    for point in added:
        how[point] = "new"

    changed = sorted(how)
    held = held_nets(database, new, changed, leaf_value, options.solver)
    gates, leaves, kept = write_patch(options.patch, old, new, changed, held)
    restructured = len(alike) + sum(1 for value in how.values() if value == "simulation")
    with open(options.report, "w") as handle:
        handle.write(f"{len(old_points)} compare points, {restructured} restructured, {len(alike)} of those "
                     f"simulated alike and sent to the solver\n")
        for point in changed:
            handle.write(f"{how[point]:10} {point}\n")
        handle.write(f"cones: {gates} gates, cut at {leaves} leaves and {kept} nets that the database holds\n")
    counts = {kind: sum(1 for value in how.values() if value == kind) for kind in ("new", "simulation", "proof", "undecided")}
    print(f"eco cones: {len(changed)} changed points ({counts['new']} new, {counts['simulation']} by simulation, "
          f"{counts['proof']} by proof, {counts['undecided']} undecided and copied as changed), "
          f"cones of {gates} gates cut at {leaves} leaves and {kept} held nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
