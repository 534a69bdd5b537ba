#!/usr/bin/env python3
"""Prints the budget record's tables of flat figures by port group and context from make flat-timing's report."""
import argparse
import sys

GROUPS = [
    ("north_in", "north in (``lkp_``)"),
    ("north_out", "north out (``lkp_ready``)"),
    ("south_out", "south out (``res_``)"),
    ("spine_in", "spine in (``wb_``, ``lrn_ready``)"),
    ("spine_out", "spine out (``lrn_``, ``sts_``)"),
    ("reset_in", "reset in (``rst_n``)"),
    ("scan_in", "scan in (``scan_in``)"),
    ("scan_out", "scan out (``scan_out``)"),
]
CONTEXTS = [("u_pipe0", "outer"), ("u_pipe1", "inner"), ("u_pipe2", "inner, MY"), ("u_pipe3", "outer, MY")]
BUDGETS = {
    "func": {"north_in": (400, 0), "north_out": (540, 0), "south_out": (540, 0), "spine_in": (400, 0),
             "spine_out": (350, -40), "reset_in": (200, 0), "scan_in": (450, 0), "scan_out": (450, 0)},
    "shift": {"north_in": (4545, 0), "north_out": (4640, 0), "south_out": (4640, 0), "spine_in": (4500, 0),
              "spine_out": (4500, -40), "reset_in": (4500, 0), "scan_in": (5000, 0), "scan_out": (5000, 0)},
}

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--run", required=True)
parser.add_argument("--release", default="2.0", help="release named in the caption")
arguments = parser.parse_args()

figures = {}
try:
    lines = open(arguments.report).read().splitlines()
except OSError as error:
    sys.exit(f"budget-tables: {error}")
for line in lines:
    words = line.split()
    if len(words) != 14 or words[2] not in dict(GROUPS):
        continue
    mode, corner, group, instance = words[:4]
    figures[(mode, corner, group, instance)] = (float(words[11]), float(words[12]), words[13])

for mode in ("func", "shift"):
    for group, _ in GROUPS:
        for instance, _ in CONTEXTS:
            for corner in ("SS", "FF"):
                if (mode, corner, group, instance) not in figures:
                    sys.exit(f"budget-tables: no {mode} {corner} {group} {instance} line in {arguments.report}")

print(f".. list-table:: Release {arguments.release}, {arguments.run}, outside max at SS / min at FF (ps)")
print("   :header-rows: 1")
print()
print("   * - group")
for mode in ("func", "shift"):
    print(f"     - {mode} budget max / min")
    for instance, context in CONTEXTS:
        print(f"     - {mode} ``{instance}`` {context}")
for group, label in GROUPS:
    print(f"   * - {label}")
    for mode in ("func", "shift"):
        budget_max, budget_min = BUDGETS[mode][group]
        print(f"     - {budget_max} / {budget_min}")
        for instance, _ in CONTEXTS:
            out_max = figures[(mode, "SS", group, instance)][0]
            out_min = figures[(mode, "FF", group, instance)][1]
            print(f"     - {out_max:.1f} / {out_min:.1f}")
