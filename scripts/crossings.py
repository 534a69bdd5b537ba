#!/usr/bin/env python3
"""Count the nets between the partition's units in a synthesized netlist.

Usage: crossings.py NETLIST.v CELL.lef [CELL.lef ...]

Registers and SRAMs belong to the unit that their instance name gives (UNITS). Every other cell
joins the unit that most of the registers, SRAMs and ports in its fan-out belong to, so a cone of
logic sits with what it feeds. A net counts once for each pair of units that it joins. The script
prints the cell area and count of each unit, then the nets between units, then the nets that each
floorplan region exchanges with the others (REGIONS). The figures feed the channel widths in the
plan's partition outline.
"""
import collections
import re
import sys

# UNITS
# Registers are matched by their flattened name, in order; the first match wins.
UNITS = [
    (r"g_table\[(\d)\]\.g_used\.u_key_sram", "key{0}"),
    (r"g_table\[(\d)\]\.g_used\.u_dest_sram", "dest{0}"),
    (r"g_table\[(\d)\]\.g_used\.u_bucket\.(hold_)?(dest|entry_dest)", "dest{0}"),
    (r"g_table\[(\d)\]\.g_used\.u_bucket\.", "key{0}"),
    (r"g_pair\[(\d)\]\.u_merge\.dest_word", "dest_write{0}"),
    (r"g_pair\[(\d)\]\.u_merge\.", "key_write{0}"),
    (r"sram_(address|enable|write)\[(\d+)\]", "address"),
    (r"(lookup_|lkp_ready)", "lookup"),
    (r"slot_", "slot"),
    (r"u_queue\.", "queue"),
    (r"u_decide\.", "decide"),
    (r"(broadcast_|record_|frame_)", "broadcast"),
    (r"result_", "result"),
    (r"(clear_|scrub_)", "maintenance"),
]
PORT_UNITS = [(r"lkp_", "north_pins"), (r"res_", "south_pins"), (r".", "east_pins")]

# REGIONS
# The column floorplan: each key-pair channel holds its two sub-tables' key side. The west channel's
# lower end holds the west pair's destination side, the east pair's destination side has a channel of
# its own between the destination SRAMs, and the south-east logic holds the rest.
REGIONS = {
    "channel_west": ["key0", "key1", "key_write0", "north_pins_west"],
    "channel_west_low": ["dest0", "dest1", "dest_write0"],
    "channel_east": ["key2", "key3", "key_write1", "north_pins_east"],
    "dest_channel_east": ["dest2", "dest3", "dest_write1"],
    "south_east": ["lookup", "address", "slot", "queue", "decide", "broadcast", "result", "maintenance",
                   "top", "south_pins", "east_pins"],
}
# Cuts across which every joining net must cross the corridors between the rows: the west column
# against the rest, and everything west of the last destination SRAM against the rest.
CUTS = {
    "west_column": {"channel_west", "channel_west_low"},
    "west_of_last_dest_sram": {"channel_west", "channel_west_low", "dest_channel_east"},
}

OUTPUT_PINS = {"rd_out"}


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


def parse_netlist(path):
    text = open(path).read()
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            for net in expression.strip("{} ").split(","):
                net = net.strip().lstrip("\\").strip()
                if net and "'" not in net:
                    pins.append((pin, net))
        instances.append((master, name.lstrip("\\"), pins))
    return ports, instances


def unit_of_name(name):
    for pattern, unit in UNITS:
        match = re.search(pattern, name)
        if match:
            groups = [g for g in match.groups() if g and g.isdigit()]
            return unit.format(*groups) if "{0}" in unit else unit
    return None


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.splitlines()[2])
    directions = lef_directions(sys.argv[2:])
    ports, instances = parse_netlist(sys.argv[1])
    areas = {}
    for path in sys.argv[2:]:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    areas[macro] = float(words[1]) * float(words[3])

    # CONNECTIVITY
    drivers = {}
    loads = collections.defaultdict(list)
    unit = {}
    for index, (master, name, pins) in enumerate(instances):
        sequential = master.startswith(("DFF", "SDF", "fakeram", "ICG", "DHL", "DLL"))
        if sequential:
            unit[index] = unit_of_name(name) or "top"
        for pin, net in pins:
            direction = directions.get((master, pin))
            if direction is None:
                direction = "OUTPUT" if pin in OUTPUT_PINS else None
            if direction is None:
                sys.exit(f"crossings.py: no direction for {master}/{pin}")
            if direction == "OUTPUT":
                drivers[net] = index
            else:
                loads[net].append(index)
    port_unit = {}
    for port in ports:
        east_or_north = next(u for p, u in PORT_UNITS if re.match(p, port))
        port_unit[port] = east_or_north

    # LOGIC TO UNITS
    # Each combinational cell takes the majority unit of its fan-out, from the sinks backwards.
    fanout = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        for pin, net in pins:
            if directions.get((master, pin)) == "OUTPUT" or pin in OUTPUT_PINS:
                fanout[index].extend(("cell", load) for load in loads[net])
                if net in ports:
                    fanout[index].append(("port", net))
    votes_cache = {}

    def votes(index, depth=0):
        if index in unit:
            return collections.Counter({unit[index]: 1})
        if index in votes_cache:
            return votes_cache[index]
        votes_cache[index] = collections.Counter()
        total = collections.Counter()
        for kind, target in fanout[index]:
            if kind == "port":
                total[port_unit[target]] += 1
            elif depth < 200:
                total.update(votes(target, depth + 1))
        votes_cache[index] = total
        return total

    sys.setrecursionlimit(100000)
    for index in range(len(instances)):
        if index not in unit:
            counted = votes(index)
            unit[index] = counted.most_common(1)[0][0] if counted else "top"

    # SUMMARY
    area = collections.Counter()
    cells = collections.Counter()
    for index, (master, name, pins) in enumerate(instances):
        if master.startswith("fakeram"):
            continue
        area[unit[index]] += areas.get(master, 0.0)
        cells[unit[index]] += 1
    print(f"{'unit':16s} {'area_um2':>9s} {'cells':>6s}")
    for name in sorted(area):
        print(f"{name:16s} {area[name]:9.1f} {cells[name]:6d}")

    # NETS BETWEEN UNITS
    pairs = collections.Counter()
    region_of = {u: r for r, members in REGIONS.items() for u in members}
    region_pairs = collections.Counter()
    leaving = collections.Counter()
    crossing = collections.Counter()
    nets = set(drivers) | set(loads)
    lookup_bits = sorted(p for p in ports if p.startswith("lkp_"))
    west_pins = set(lookup_bits[: len(lookup_bits) // 2])
    for net in nets:
        members = set()
        if net in drivers:
            members.add(unit[drivers[net]])
        members.update(unit[i] for i in loads[net])
        if net in ports:
            name = port_unit[net]
            if name == "north_pins":
                name = "north_pins_west" if net in west_pins else "north_pins_east"
            members.add(name)
        members.discard(None)
        units = sorted(members)
        for a in range(len(units)):
            for b in range(a + 1, len(units)):
                pairs[(units[a], units[b])] += 1
        regions = sorted({region_of.get(u, "south_east") for u in units})
        for region in regions:
            if len(regions) > 1:
                leaving[region] += 1
        for cut, members in CUTS.items():
            inside = {region in members for region in regions}
            if len(inside) == 2:
                crossing[cut] += 1
        for a in range(len(regions)):
            for b in range(a + 1, len(regions)):
                region_pairs[(regions[a], regions[b])] += 1
    print()
    print("nets between units")
    for (a, b), count in sorted(pairs.items(), key=lambda item: -item[1]):
        if count >= 4:
            print(f"{a:16s} {b:16s} {count:5d}")
    print()
    print("nets between regions")
    for (a, b), count in sorted(region_pairs.items(), key=lambda item: -item[1]):
        print(f"{a:18s} {b:18s} {count:5d}")
    print()
    print("nets leaving each region")
    for name, count in sorted(leaving.items()):
        print(f"{name:18s} {count:5d}")
    print()
    print("nets across each cut")
    for name, count in sorted(crossing.items()):
        print(f"{name:24s} {count:5d}")


if __name__ == "__main__":
    main()
