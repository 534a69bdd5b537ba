#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

LIMIT_PERCENT = 28.0
FLAVOURS = ("R", "L", "SL", "SRAM")
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PATTERN = re.compile(
    r"^spare_.+_(inv1|inv4|buf2|buf4|nand2|nor2|and2|or2|xor2|ao22|flop0|flop1|tielo|tiehi)$")
TOKEN_PATTERN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")
NOT_INSTANCES = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "integer",
    "specify", "endspecify", "timeunit", "timeprecision", "initial", "always",
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror or error}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_modules(text):
    modules = {}
    tokens = TOKEN_PATTERN.findall(strip_comments(text))
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1].lstrip("\\") if position + 1 < len(tokens) else ""
        masters = Counter()
        statement = []
        position += 2
        while position < len(tokens) and tokens[position] != "endmodule":
            token = tokens[position]
            position += 1
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] not in NOT_INSTANCES and statement[0] != "(":
                if len(statement) > 1 and (statement[1] == "#" or statement[1] != "("):
                    spare = bool(SPARE_PATTERN.match(statement[1].lstrip("\\")))
                    masters[(statement[0].lstrip("\\"), spare)] += 1
            statement = []
        if position >= len(tokens):
            raise Unreadable(f"module {name} has no endmodule")
        modules[name] = masters
        position += 1
    return modules


def def_modules(text, path):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not design or not section:
        raise Unreadable(f"{path}: no DESIGN or no COMPONENTS section")
    masters = Counter((master, bool(SPARE_PATTERN.match(name.lstrip("\\"))))
                      for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.M))
    declared = int(section.group(1))
    if sum(masters.values()) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} but lists {sum(masters.values())}")
    return {design.group(1): masters}


def flatten(modules):
    used = {master for masters in modules.values() for master, _ in masters if master in modules}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise Unreadable(f"expected one top module, found {len(roots) or 'none'} ({' '.join(roots)})")
    totals = Counter()
    stack = [(roots[0], 1, ())]
    while stack:
        name, multiple, path = stack.pop()
        if name in path:
            raise Unreadable(f"module {name} instantiates itself")
        for (master, spare), count in modules[name].items():
            if master in modules:
                stack.append((master, multiple * count, path + (name,)))
            else:
                totals[(master, spare)] += multiple * count
    return roots[0], totals


def main():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells in a Verilog netlist or a DEF; several files form one hierarchy.")
    parser.add_argument("inputs", nargs="+", metavar="NETLIST_OR_DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent, default %(default)s")
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.inputs:
            text = read_text(path)
            if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, flags=re.M):
                found = def_modules(text, path)
            else:
                found = verilog_modules(text)
            if not found:
                raise Unreadable(f"{path}: no module or design found")
            modules.update(found)
        top, totals = flatten(modules)
    except Unreadable as error:
        print(f"SLVT share: cannot be counted, {error}")
        return 2

    # COUNT BY FLAVOUR
    # Tap, fill and decap cells are left out, because they would dilute the share of logic cells. The
    # spare cells are counted apart, since the share is taken of the function's cells.
    flavours = Counter()
    spares = Counter()
    physical = 0
    others = Counter()
    for (master, spare), count in totals.items():
        match = FLAVOUR_PATTERN.search(master)
        if match and spare:
            spares[match.group(1)] += count
        elif match and PHYSICAL_PATTERN.match(master):
            physical += count
        elif match:
            flavours[match.group(1)] += count
        else:
            others[master] += count

    cells = sum(flavours.values())
    if cells == 0:
        print(f"SLVT share: cannot be counted, {top} holds no ASAP7 logic cell")
        return 2

    share = 100.0 * flavours["SL"] / cells
    print(f"{top}: " + ", ".join(f"{flavour} {flavours[flavour]}" for flavour in FLAVOURS)
          + f"; not counted: {physical} tap, fill and decap cells, {sum(others.values())} other instances"
          + (f" ({', '.join(sorted(others))})" if 0 < len(others) <= 4 else ""))
    print(f"spares: {sum(spares.values())}"
          + (" (" + ", ".join(f"{flavour} {spares[flavour]}" for flavour in FLAVOURS if spares[flavour]) + ")"
             if spares else ""))
    verdict = "within" if share <= options.limit else "above"
    print(f"SLVT share: {share:.1f}% of {cells} function cells, {verdict} the limit of {options.limit:g}%")
    return 0 if share <= options.limit else 1


if __name__ == "__main__":
    sys.exit(main())
