#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from spare_coverage import Unreadable, load, measure

# Copies a final DEF without the spare cluster whose loss leaves some function cell farthest from the
# rest, so that the cells it served must reach further for a spare. Its pins are taken off the nets as
# well, and the nets themselves are left as they are.
parser = argparse.ArgumentParser(description="Copy a DEF without the spare cluster that it misses most.")
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--lef", action="append", default=[], required=True)
options = parser.parse_args()

try:
    design, function_cells, clusters, _, _ = load(options.source, options.lef)
except Unreadable as error:
    print(f"spare_drop_cluster: {error}")
    sys.exit(2)
measured = measure(function_cells, clusters, 10.0)
if not measured:
    print(f"spare_drop_cluster: {options.source} has no complete spare cluster")
    sys.exit(2)
served_by = Counter(name for _, _, name in measured)
worst_without = {}
for name in sorted(served_by):
    rest = {other: cells for other, cells in clusters.items() if other != name}
    worst_without[name] = max(distance for distance, _, _ in measure(function_cells, rest, 10.0))
cluster = max(sorted(worst_without), key=lambda name: worst_without[name])
served = served_by[cluster]
dropped = {cell.name for cell in clusters[cluster].values()}

pin = re.compile(r"\(\s*(" + "|".join(re.escape(name) for name in dropped) + r")\s+\S+\s*\)\s*")
out = []
removed = 0
with open(options.source) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["-"] and len(words) > 1 and words[1] in dropped:
            removed += 1
            continue
        if words[:1] == ["COMPONENTS"]:
            line = f"COMPONENTS {int(words[1]) - len(dropped)} ;\n"
        elif "spare_" in line:
            line = pin.sub("", line)
        out.append(line)
if removed != len(dropped):
    print(f"spare_drop_cluster: found {removed} of the {len(dropped)} lines of cluster {cluster}")
    sys.exit(2)
Path(options.out).write_text("".join(out))
print(f"{options.out}: cluster {cluster} of {design} left out ({len(dropped)} cells, nearest to {served} function cells;"
      f" the farthest cell then lies {worst_without[cluster]:.2f} um from a cluster)")
