#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Copies a routed DEF with one pin of the named cells taken off its net, for a drop analysis of the
# copy. A clock buffer left without a load is taken off its input net as well, and its output net is
# removed with its wires, so the branch that served only those pins carries no activity. Cells stay
# where they are placed, and the supply nets are not touched.
parser = argparse.ArgumentParser(description="Copy a routed DEF with a pin of the named cells unconnected.")
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--cells", required=True, help="instance names, with * and ? (spare_north_*_flop?)")
parser.add_argument("--pin", default="CLK")
options = parser.parse_args()

text = open(options.source).read()
try:
    components_at = text.index("\nCOMPONENTS ")
    nets_at = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_at)
except ValueError:
    sys.exit(f"drop_variant: {options.source} has no COMPONENTS or NETS section")

# NAMED CELLS
instances = re.findall(r"^    - (\S+) (\S+) ", text[components_at:text.index("\nEND COMPONENTS")], re.M)
named = sorted(name for name, _ in instances if fnmatch.fnmatchcase(name.replace("\\", ""), options.cells))
if not named:
    sys.exit(f"drop_variant: no instance of {options.source} matches {options.cells}")

# NETS
first = text.index("\n", nets_at + 1) + 1
blocks = re.split(r"(?=^    - )", text[first:nets_end], flags=re.M)
nets = {}
order = []
for block in blocks:
    if not block.startswith("    - "):
        continue
    name = block.split()[1]
    keywords_at = re.search(r"\s\+\s", block)
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block[: keywords_at.start() if keywords_at else len(block)])
    nets[name] = {"block": block, "pins": connections, "clock": "+ USE CLOCK" in block}
    order.append(name)
net_of = {}
for name, net in nets.items():
    for instance, pin in net["pins"]:
        net_of[(instance, pin)] = name

# DISCONNECT
def disconnect(instance, pin):
    name = net_of.pop((instance, pin))
    net = nets[name]
    net["pins"].remove((instance, pin))
    net["block"] = re.sub(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s?", "", net["block"], count=1)
    return name

missing = [instance for instance in named if (instance, options.pin) not in net_of]
if missing:
    sys.exit(f"drop_variant: {len(missing)} of the {len(named)} named cells have no net on {options.pin}, "
             f"first {missing[0]}")
touched = {disconnect(instance, options.pin) for instance in named}

# EMPTIED CLOCK BRANCHES
removed_nets, removed_buffers = [], []
while touched:
    name = touched.pop()
    net = nets.get(name)
    if net is None or not net["clock"]:
        continue
    drivers = [(instance, pin) for instance, pin in net["pins"] if pin == "Y" and instance != "PIN"]
    if len(drivers) != 1 or len(net["pins"]) != 1:
        continue
    buffer = drivers[0][0]
    del net_of[drivers[0]]
    del nets[name]
    removed_nets.append(name)
    removed_buffers.append(buffer)
    if (buffer, "A") in net_of:
        touched.add(disconnect(buffer, "A"))

kept = [name for name in order if name in nets]
out = (text[:nets_at] + f"\nNETS {len(kept)} ;\n" + "".join(nets[name]["block"] for name in kept)
       + text[nets_end:])
open(options.out, "w").write(out)
print(f"drop_variant: {len(named)} {options.pin} pins off their nets ({options.cells}); "
      f"{len(removed_buffers)} clock buffers left without a load are off their input nets, "
      f"and their {len(removed_nets)} output nets are removed")
for buffer in sorted(removed_buffers):
    print(f"  {buffer}")

