"""Logic of a flat gate-level netlist: cells' functions from Liberty, cones of nets, exhaustive evaluation.

Used by the metal-only change of release 2.3 to read the routed top: which net feeds which register, and
whether a net that the database already drives equals a function of the register outputs that the patch
needs. Equality is decided by evaluating the net's cone on every assignment of its leaves (register
outputs, ports, macro outputs), so a result is a proof over those leaves, not a sample.
"""

import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|SDFL|ASYNC)")


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty_functions(paths):
    """{cell: {output_pin: python_expression}} and {cell: [input pins]} for the combinational cells."""
    functions = {}
    inputs = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with _open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, [])
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    direction = None
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and pin:
                    direction = found.group(1)
                    if direction == "input" and pin not in inputs[cell]:
                        inputs[cell].append(pin)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and pin and direction == "output":
                    functions[cell][pin] = _python_expression(found.group(1))
    return functions, inputs


def _python_expression(text):
    """Liberty's ! * + ^ ( ) with pin names, as a Python expression on integers used as bit vectors."""
    text = text.replace("'", "")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|]|\S", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token in ("0", "1"):
            out.append("0" if token == "0" else "-1")
        elif re.match(r"[A-Za-z_]", token):
            out.append("v['%s']" % token)
        else:
            raise ValueError("unread Liberty function: %s" % text)
    return " ".join(out)


class Netlist:
    """Instances of one flat module: name, cell and pin-to-net map; nets' drivers and loads."""

    def __init__(self, path, module, functions, inputs):
        self.functions = functions
        self.inputs = inputs
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
        if not start:
            raise ValueError("no module %s in %s" % (module, path))
        body = text[start.end():text.index("endmodule", start.end())]
        statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        for cell, name, pins in statement.findall(body):
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\)\s]*)\s*\)", pins):
                net = net.strip()
                if net.startswith("\\"):
                    net = net[1:]
                if net:
                    connections[pin] = net
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                if cell in functions and pin in functions[cell]:
                    self.driver[net] = (name, pin)
                elif cell in inputs and pin in inputs[cell]:
                    self.loads.setdefault(net, []).append((name, pin))
                elif pin in ("QN", "Q"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body))

    def is_combinational(self, instance):
        cell = self.instances[instance][0]
        return cell in self.functions and bool(self.functions[cell]) and not SEQUENTIAL.match(cell)

    def cone(self, net, limit=4000):
        """Gates of the net's combinational cone and its leaves (nets that no combinational gate drives)."""
        gates = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ("1'b0", "1'b1"):
                continue
            driver = self.driver.get(current)
            if driver is None or not self.is_combinational(driver[0]):
                leaves.add(current)
                continue
            gates.append(driver[0])
            if len(gates) > limit:
                raise ValueError("cone of %s exceeds %d gates" % (net, limit))
            cell, connections = self.instances[driver[0]]
            for pin in self.inputs[cell]:
                stack.append(connections.get(pin, "1'b0"))
        return gates, sorted(leaves)

    def evaluate(self, nets, assignment, width):
        """Values of the nets (bit vectors of the given width) from values of their cones' leaves."""
        mask = (1 << width) - 1
        values = dict(assignment)
        values["1'b0"] = 0
        values["1'b1"] = mask

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None or not self.is_combinational(driver[0]):
                    raise ValueError("leaf %s has no value" % current)
                cell, connections = self.instances[driver[0]]
                pending = [connections.get(pin, "1'b0") for pin in self.inputs[cell]
                           if connections.get(pin, "1'b0") not in values]
                if pending:
                    stack.extend(pending)
                    continue
                pins = {pin: values[connections.get(pin, "1'b0")] for pin in self.inputs[cell]}
                values[current] = eval(self.functions[cell][driver[1]], {}, {"v": pins}) & mask
                stack.pop()
            return values[net]

        return [value(net) for net in nets]


def exhaustive_patterns(leaves):
    """Bit vectors that give the leaves every assignment at once: leaf i is bit i of the pattern index."""
    width = 1 << len(leaves)
    patterns = {}
    for index, leaf in enumerate(leaves):
        word = 0
        block = 1 << index
        for start in range(block, width, 2 * block):
            word |= ((1 << block) - 1) << start
        patterns[leaf] = word
    return patterns, width


if __name__ == "__main__":
    sys.exit("a library for scripts/metal_proof.py")
