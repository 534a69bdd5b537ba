#!/usr/bin/env python3
"""Print the [power] feed points of the top for its sign-off configuration.

Each bump is a 16 um pad. Its feed points lie on the rail's M9 straps under the pad, every 8 um
along each strap. Bumps of one rail stand 50.4 um apart both ways, and the two rails are offset
by 25.2 um along the band.
"""
import re
import sys

PITCH = 50.4
ROWS = (25.2, 75.6, 126.0)
FIRST_COLUMN = {"VDD": 14.0, "VSS": 39.2}
HALF_PAD = 8.0


def straps(def_path):
    found = {"VDD": [], "VSS": []}
    net = None
    units = 1000.0
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"\b(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net in found:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups()[1:])
                if x1 == x2:
                    found[net].append((x1, min(y1, y2), max(y1, y2)))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: feed_points.py TOP.def")
    found = straps(sys.argv[1])
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        if not found[net]:
            sys.exit(f"feed_points.py: no M9 strap of {net} in {sys.argv[1]}")
        width = max(x for x, _, _ in found[net])
        points = []
        column = FIRST_COLUMN[net]
        while column <= width + HALF_PAD:
            for row in ROWS:
                for x, low, high in found[net]:
                    if abs(x - column) > HALF_PAD:
                        continue
                    for step in (-HALF_PAD, 0.0, HALF_PAD):
                        y = row + step
                        if low <= y <= high:
                            points.append(f'["M9", {x:.2f}, {y:.1f}]')
            column += PITCH
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
