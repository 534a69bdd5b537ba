#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN_PATTERN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
SPARE_NAME = re.compile(r"^spare_.+_(inv1|inv4|buf2|buf4|nand2|nor2|and2|or2|xor2|ao22|flop0|flop1|tielo|tiehi)$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}
OUTPUT_BUS = re.compile(r"^(.*)\[(\d+)\]$")


class Unreadable(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}

    def port_bits(self, port):
        msb, lsb = self.ranges.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


# PARSING
def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if PLAIN_NAME.match(name) else "\\" + name
    return token


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


class Expression:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Unreadable(f"in {self.module.name}: expected {expected or 'more'} near {' '.join(self.tokens[:12])}")
        self.position += 1
        return token

    def bits(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.bits()
            while self.peek() == ",":
                self.take(",")
                bits += self.bits()
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            width_text, value = token.split("'", 1)
            value = value.lstrip("sS")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            width = int(width_text) if width_text else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"constant {digit.lower()}" for digit in digits]
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return self.module.port_bits(name)


def parse_modules(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    tokens = TOKEN_PATTERN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        end = position
        while end < len(tokens) and tokens[end] != "endmodule":
            end += 1
        if end == len(tokens):
            raise Unreadable(f"module {tokens[position + 1]} has no endmodule")
        module = Module(identifier(tokens[position + 1]))
        statements = list(split_statements(tokens[position + 2:end]))
        for statement in statements:
            if statement and statement[0] in DECLARATIONS:
                declare(module, statement)
        for statement in statements:
            if not statement or statement[0] in DECLARATIONS or statement[0] == "(":
                continue
            if statement[0] == "assign":
                assign(module, statement)
            else:
                instance(module, statement)
        modules[module.name] = module
        position = end + 1
    return modules


def declare(module, statement):
    kind = statement[0]
    rest = [token for token in statement[1:] if token not in ("wire", "reg", "logic", "signed")]
    span = (None, None)
    if rest and rest[0] == "[":
        close = rest.index("]")
        span = (int(rest[1]), int(rest[3]))
        rest = rest[close + 1:]
    for token in rest:
        if token == ",":
            continue
        name = identifier(token)
        if span[0] is not None:
            module.ranges[name] = span
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
            module.ports.append(name)


def add_driver(module, net, driver):
    if net.startswith("constant"):
        return
    if net in module.driver and module.driver[net] != driver:
        raise Unreadable(f"in {module.name}: net {net} has several drivers")
    module.driver[net] = driver


def assign(module, statement):
    equals = statement.index("=")
    targets = Expression(statement[1:equals], module).bits()
    sources = Expression(statement[equals + 1:], module).bits()
    if len(targets) != len(sources):
        raise Unreadable(f"in {module.name}: assign of {len(sources)} bits to {len(targets)}")
    for target, source in zip(targets, sources):
        add_driver(module, target, ("assign", source))


def instance(module, statement):
    master = identifier(statement[0])
    position = 1
    if statement[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
            if depth == 0:
                break
    name = identifier(statement[position])
    body = statement[position + 1:]
    connections = {}
    index = 1
    while index < len(body) - 1:
        if body[index] == ",":
            index += 1
            continue
        if body[index] != ".":
            raise Unreadable(f"in {module.name}: instance {name} has positional connections")
        pin = identifier(body[index + 1])
        depth = 0
        start = index + 2
        stop = start
        while True:
            depth += {"(": 1, ")": -1}.get(body[stop], 0)
            stop += 1
            if depth == 0:
                break
        connections[pin] = Expression(body[start + 1:stop - 1], module).bits() if stop - start > 2 else []
        index = stop
    module.instances[name] = (master, connections)


def connect(modules):
    for module in modules.values():
        for port in module.ports:
            if module.directions[port] == "input":
                for bit in module.port_bits(port):
                    add_driver(module, bit, ("port", bit))
        for name, (master, connections) in module.instances.items():
            child = modules.get(master)
            for pin, bits in connections.items():
                if child is not None and pin in child.directions:
                    pin_bits = child.port_bits(pin)
                    is_output = child.directions[pin] == "output"
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - k}]" for k in range(len(bits))]
                    is_output = pin in CELL_OUTPUTS
                for pin_bit, net in zip(pin_bits, bits):
                    if is_output:
                        add_driver(module, net, ("instance", name, pin_bit))
                    else:
                        module.loads.setdefault(net, []).append((name, pin_bit))


# TRACING
def cell_kind(master):
    base = FLAVOUR_SUFFIX.sub("", master)
    for kind, pattern in (("flop", SCAN_FLOP), ("buffer", BUFFER), ("inverter", INVERTER), ("gate", CLOCK_GATE)):
        if pattern.match(base):
            return kind
    return "other"


def pin_net(module, name, pin):
    master, connections = module.instances[name]
    bits = connections.get(pin)
    if bits is None:
        bus = OUTPUT_BUS.match(pin)
        if bus and bus.group(1) in connections:
            child_bits = connections[bus.group(1)]
            return child_bits[len(child_bits) - 1 - int(bus.group(2))]
        return None
    return bits[0] if bits else None


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.cache = {}

    def chains(self, module):
        if module.name in self.cache:
            return self.cache[module.name]
        result = {"chains": [], "problems": [], "flops": set(), "clocks": set()}
        self.cache[module.name] = result
        out_bits = module.port_bits(self.scan_out) if self.scan_out in module.directions else []
        in_bits = module.port_bits(self.scan_in) if self.scan_in in module.directions else []
        if not out_bits:
            result["problems"].append(f"{module.name} has no port {self.scan_out}")
        for index, out_bit in enumerate(reversed(out_bits)):
            chain = self.trace_back(module, out_bit, result)
            chain["index"] = index
            expected_in = list(reversed(in_bits))[index] if index < len(in_bits) else None
            if chain["start"] != expected_in:
                result["problems"].append(
                    f"chain {index}: {out_bit} traces back to {chain['start']}, not to {expected_in}")
                if expected_in:
                    count, inverted = self.trace_forward(module, expected_in)
                    chain["length"] += count
                    chain["inverted"] ^= inverted
            result["chains"].append(chain)

        # Every scan flop of the level must sit on exactly one chain.
        all_flops = {name for name, (master, _) in module.instances.items() if cell_kind(master) == "flop"}
        loose = sorted(all_flops - result["flops"])
        if loose:
            result["problems"].append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
        for name in sorted(all_flops):
            result["clocks"].update(self.clock_ports(module, pin_net(module, name, "CLK")))
        for name, (master, _) in module.instances.items():
            child = self.modules.get(master)
            if child is not None:
                for port in self.chains(child)["clocks"]:
                    result["clocks"].update(self.clock_ports(module, pin_net(module, name, port)))
        return result

    def trace_back(self, module, net, result):
        chain = {"length": 0, "spares": 0, "inverted": False, "start": None, "broken": None}
        seen = set()
        while net is not None:
            if net in seen:
                chain["broken"] = f"loop at {net}"
                result["problems"].append(f"{module.name}: chain through {net} is a loop")
                return chain
            seen.add(net)
            driver = module.driver.get(net)
            if driver is None:
                result["problems"].append(f"{module.name}: {net} has no driver")
                chain["broken"] = net
                return chain
            if driver[0] == "port":
                chain["start"] = driver[1]
                return chain
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver[1], driver[2]
            master = module.instances[name][0]
            kind = cell_kind(master)
            if kind == "flop" and pin == "QN":
                if name in result["flops"]:
                    result["problems"].append(f"{module.name}: flop {name} is on two chains")
                result["flops"].add(name)
                chain["length"] += 1
                chain["spares"] += bool(SPARE_NAME.match(name))
                chain["inverted"] = not chain["inverted"]
                net = pin_net(module, name, "SI")
            elif kind in ("buffer", "inverter"):
                chain["inverted"] ^= kind == "inverter"
                net = pin_net(module, name, "A")
            elif master in self.modules and pin.startswith(self.scan_out):
                inner = self.chains(self.modules[master])
                bit = OUTPUT_BUS.match(pin)
                inner_chain = inner["chains"][int(bit.group(2)) if bit else 0]
                chain["length"] += inner_chain["length"]
                chain["spares"] += inner_chain["spares"]
                chain["inverted"] ^= inner_chain["inverted"]
                net = pin_net(module, name, pin.replace(self.scan_out, self.scan_in, 1))
            else:
                result["problems"].append(f"{module.name}: chain cut at {name} ({master}) pin {pin}")
                chain["broken"] = name
                return chain
        chain["broken"] = "unconnected scan input"
        result["problems"].append(f"{module.name}: chain reaches an unconnected scan input")
        return chain

    # Counts the flops from a chain's input up to the point where it stops, so that the length
    # expected of a cut chain still covers both of its pieces.
    def trace_forward(self, module, net):
        count = 0
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            following = self.next_flops(module, net, 0)
            if len(following) != 1:
                break
            flop, through_inverter = following[0]
            count += 1
            inverted ^= not through_inverter
            net = pin_net(module, flop, "QN")
        return count, inverted

    # Scan flops whose SI a net reaches through buffers and inverters alone
    def next_flops(self, module, net, depth):
        found = []
        for name, pin in module.loads.get(net, []):
            kind = cell_kind(module.instances[name][0])
            if kind == "flop" and pin == "SI":
                found.append((name, False))
            elif kind in ("buffer", "inverter") and pin == "A" and depth < 8:
                for flop, inverted in self.next_flops(module, pin_net(module, name, "Y"), depth + 1):
                    found.append((flop, inverted ^ (kind == "inverter")))
        return found

    def clock_ports(self, module, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = module.driver.get(net)
            if driver is None:
                return set()
            if driver[0] == "port":
                return {OUTPUT_BUS.sub(r"\1", driver[1])}
            if driver[0] == "assign":
                net = driver[1]
                continue
            name = driver[1]
            kind = cell_kind(module.instances[name][0])
            if kind in ("buffer", "inverter"):
                net = pin_net(module, name, "A")
            elif kind == "gate":
                net = pin_net(module, name, "CLK")
            else:
                return set()
        return set()


# TESTBENCH PART
def write_includes(folder, top, result, clocks, scan_in, scan_out):
    chains = result["chains"]
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(chain["inverted"])) for chain in chains) + "};",
        f"localparam int LONGEST = {max([chain['length'] for chain in chains] + [1])};",
    ]
    with open(f"{folder}/scan_shift_chains.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = [f"{top.name} dut ("]
    connections = []
    for port in top.ports:
        if port in clocks:
            value = "shift_clock"
        elif port == "scan_en":
            value = "scan_en"
        elif port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif top.directions[port] == "input":
            value = "'1" if port.endswith("_n") else "'0"
        else:
            value = ""
        name = port if PLAIN_NAME.match(port) else port + " "
        connections.append(f"  .{name}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(f"{folder}/scan_shift_dut.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its partitions")
    parser.add_argument("--top", help="top module, by default the first module of the first netlist")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--description", help="log with the flow's lines 'scan: IN -> OUT on CLOCK: N flops'")
    parser.add_argument("--include", metavar="FOLDER", help="write the testbench's two include files here")
    options = parser.parse_args()

    try:
        modules = {}
        first = None
        for path in options.netlists:
            try:
                text = open(path, errors="replace").read()
            except OSError as error:
                raise Unreadable(f"{path}: {error.strerror}")
            found = parse_modules(text)
            if not found:
                raise Unreadable(f"{path}: no module")
            first = first or next(iter(found))
            modules.update(found)
        top_name = options.top or first
        if top_name not in modules:
            raise Unreadable(f"no module {top_name}")
        connect(modules)
        tracer = Tracer(modules, options.scan_in, options.scan_out)
        result = tracer.chains(modules[top_name])
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"TRACE FAIL: cannot read the netlist, {error}")
        return 2

    problems = list(result["problems"])
    for child in {modules[master].name for master, _ in modules[top_name].instances.values() if master in modules}:
        problems += [f"in {child}: {problem}" for problem in tracer.cache[child]["problems"]]

    # Lengths that the flow reported when it stitched the chains
    if options.description:
        try:
            described = re.findall(r"^scan: (\S+) -> (\S+) on \S+: (\d+) flops", open(options.description).read(), re.M)
        except OSError as error:
            print(f"TRACE FAIL: cannot read {options.description}, {error.strerror}")
            return 2
        for in_bit, out_bit, count in described:
            bit = OUTPUT_BUS.match(out_bit)
            index = int(bit.group(2)) if bit else 0
            if index < len(result["chains"]) and result["chains"][index]["length"] != int(count):
                problems.append(f"chain {index}: {result['chains'][index]['length']} flops traced, "
                                f"{count} in the flow's description")
                result["chains"][index]["length"] = int(count)

    clocks = sorted(result["clocks"])
    for chain in result["chains"]:
        print(f"chain {chain['index']}: {chain['length']} flops ({chain['spares']} spares), "
              f"{'inverted' if chain['inverted'] else 'not inverted'}, from {chain['start']}")
    print(f"clocks: {' '.join(clocks) or 'none'}")
    if options.include:
        write_includes(options.include, modules[top_name], result, clocks, options.scan_in, options.scan_out)

    flops = sum(chain["length"] for chain in result["chains"])
    spares = sum(chain["spares"] for chain in result["chains"])
    if problems or not result["chains"]:
        for problem in problems[:20]:
            print(f"problem: {problem}")
        print(f"TRACE FAIL: {len(problems)} problems in {len(result['chains'])} chains of {top_name}")
        return 1
    print(f"TRACE PASS: {len(result['chains'])} chains of {top_name}, {flops} flops ({spares} spares), "
          "each scan flop on one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
