#!/usr/bin/env python3
import re
import sys

# Copies a stitched netlist with the scan input of one scan flop, near the middle of the file, moved
# onto that flop's own data net. That cuts one chain in two and feeds its second half from logic.
source, target = sys.argv[1:]
text = open(source).read()
flops = list(re.finditer(r"^\s*SDF[HL]x\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S))
middle = len(flops) // 2
for flop in flops[middle:] + flops[:middle]:
    pins = flop.group(2)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    scan = re.search(r"\.SI\(([^()]*)\)", pins)
    if data and scan and data.group(1).strip() != scan.group(1).strip():
        break
else:
    sys.exit(f"{source}: no scan flop whose D and SI differ")
cut = pins[:scan.start(1)] + data.group(1) + pins[scan.end(1):]
open(target, "w").write(text[:flop.start(2)] + cut + text[flop.end(2):])
print(f"scan input of {flop.group(1)} moved from {scan.group(1).strip()} to {data.group(1).strip()}")
