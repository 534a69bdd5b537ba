#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE = re.compile(r"^spare_.+_(inv1|inv4|buf2|buf4|nand2|nor2|and2|or2|xor2|ao22|flop0|flop1|tielo|tiehi)$")
TOLERANCE_MW = 0.01
REPOSITORY = Path(__file__).resolve().parent.parent


class Broken(Exception):
    pass


def read_instances(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Broken(f"{path}: {error.strerror or error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Broken(f"{path}: the first line is not the header {' '.join(COLUMNS)}")

    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Broken(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Broken(f"{path}:{number}: a power is not a number")
        if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
            raise Broken(f"{path}:{number}: the parts do not add up to total_w")
        rows.append((fields[0], fields[1], watts[3] * 1e3))
    if not rows:
        raise Broken(f"{path}: no instances")
    return rows


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        return report["name"], float(report["figures"]["power_mw"])
    except OSError as error:
        raise Broken(f"{path}: {error.strerror or error}")
    except (ValueError, KeyError, TypeError):
        raise Broken(f"{path}: no name or no figures.power_mw")


def read_macro_mw(path):
    try:
        with path.open("rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise Broken(f"{path}: {error.strerror or error}")
    except tomllib.TOMLDecodeError as error:
        raise Broken(f"{path}: {error}")
    added = limits.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) and value > 0 for value in added.values()):
        raise Broken(f"{path}: power.macro_mw must give every macro a power above zero")
    return added


def leaf(instance):
    return re.split(r"[./]", instance)[-1]


def breakdown(rows, added, blocks):
    groups = {}

    def count(label, milliwatts):
        entry = groups.setdefault(label, [0, 0.0])
        entry[0] += 1
        entry[1] += milliwatts

    # HARD MACROS
    # A partition's own Liberty carries no power, so the top counts each copy with its own sign-off total.
    for instance, cell, milliwatts in rows:
        if STANDARD_CELL.search(cell):
            continue
        if cell in blocks:
            count(instance, milliwatts + blocks[cell])
        elif cell in added:
            count("SRAM, Liberty", milliwatts)
            count("SRAM, added", added[cell])
        else:
            count("other macros", milliwatts)

    # STANDARD CELLS
    # Clock buffers are known by the names that clock tree synthesis gives them. In both levels of
    # release 1.1 these are exactly the cells that the timer finds driving a clock, less the clock gates.
    # Spare cells form a group of their own, their flops included.
    for instance, cell, milliwatts in rows:
        if not STANDARD_CELL.search(cell):
            continue
        if PHYSICAL.match(cell):
            count("fill and taps", milliwatts)
        elif SPARE.match(leaf(instance)):
            count("spares", milliwatts)
        elif SEQUENTIAL.match(cell):
            count("sequential", milliwatts)
        elif CLOCK_TREE.match(leaf(instance)):
            count("clock tree", milliwatts)
        else:
            count("other logic", milliwatts)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off's power down by kind of instance.")
    parser.add_argument("folder", type=Path, help="sign-off folder, e.g. build/signoff/fdb_table")
    parser.add_argument("--limits", type=Path, help="limits file (default signoff/NAME.limits.toml of the repository)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FOLDER",
                        help="sign-off folder of a hardened block (default: the folder named after the cell beside FOLDER)")
    arguments = parser.parse_args()

    try:
        name, reported = read_report(arguments.folder)
        rows = read_instances(arguments.folder / "power" / "instances.tsv")
        added = read_macro_mw(arguments.limits or REPOSITORY / "signoff" / f"{name}.limits.toml")

        if malformed := [item for item in arguments.block if "=" not in item]:
            raise Broken(f"--block {malformed[0]}: give CELL=FOLDER")
        given = dict(item.split("=", 1) for item in arguments.block)
        blocks = {}
        for cell in sorted({cell for _, cell, _ in rows if not STANDARD_CELL.search(cell)} - set(added)):
            folder = Path(given[cell]) if cell in given else arguments.folder.parent / cell
            if (folder / "report.json").exists() or cell in given:
                block_name, blocks[cell] = read_report(folder)
                if block_name != cell:
                    raise Broken(f"{folder}: signs off {block_name}, not {cell}")

        missing = sorted(set(added) - {cell for _, cell, _ in rows})
        if missing:
            raise Broken(f"power.macro_mw names {', '.join(missing)}, but instances.tsv has no such macro")
    except Broken as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    groups = breakdown(rows, added, blocks)
    total = sum(milliwatts for _, milliwatts in groups.values())

    # TABLE
    order = ["SRAM, Liberty", "SRAM, added", "other macros", "sequential", "clock tree", "other logic", "spares",
             "fill and taps"]
    labels = sorted(label for label in groups if label not in order) + [label for label in order if label in groups]
    print(f"{name}: {arguments.folder}")
    print(f"{'group':<16}{'instances':>10}{'mW':>10}{'share':>8}")
    for label in labels:
        instances, milliwatts = groups[label]
        share = 100 * milliwatts / total if total else 0.0
        print(f"{label:<16}{instances:>10}{milliwatts:>10.2f}{share:>7.1f}%")
    print(f"{'total':<16}{'':>10}{total:>10.2f}")
    print(f"{'sign-off':<16}{'':>10}{reported:>10.2f}")
    for cell, milliwatts in sorted(blocks.items()):
        print(f"each {cell} counts with {milliwatts:.2f} mW of its own sign-off")
    for cell, milliwatts in sorted(added.items()):
        print(f"each {cell} has {milliwatts:g} mW added to its Liberty power")

    if abs(total - reported) > TOLERANCE_MW:
        print(f"power_breakdown: the groups add up to {total:.3f} mW, the sign-off reports {reported:.3f} mW", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
