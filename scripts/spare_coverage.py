#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

ROLES = {
    "inv1": "INVx1", "inv4": "INVx4", "buf2": "BUFx2", "buf4": "BUFx4",
    "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2",
    "xor2": "XOR2x1", "ao22": "AO22x1", "flop0": "SDFHx1", "flop1": "SDFHx1",
    "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
SPARE_MASTERS = {role: master + "_ASAP7_75t_R" for role, master in ROLES.items()}
SPARE_NAME = re.compile(r"^spare_(.+)_(" + "|".join(ROLES) + r")$")
TIE_OUTPUTS = {"tielo": "L", "tiehi": "H"}
FREE_TYPES = ["flop", "inv1", "inv4", "buf2", "buf4", "nand2", "nor2", "and2", "or2", "xor2", "ao22"]
FREE_PITCH_UM = 20.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TURNED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}


class Unreadable(Exception):
    pass


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "width", "height")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.width = 0.0
        self.height = 0.0

    def box(self):
        return (self.x, self.y, self.x + self.width, self.y + self.height)

    def centre(self):
        return (self.x + self.width / 2, self.y + self.height / 2)


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                lines = handle.readlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror or error}")
        current = None
        for line in lines:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                current = words[1]
                entry = {"class": None, "size": None}
            elif current is None:
                continue
            elif words[0] == "CLASS" and entry["class"] is None and len(words) > 1:
                entry["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                try:
                    entry["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise Unreadable(f"{path}: macro {current} has a SIZE that is not a number")
            elif words[:2] == ["END", current]:
                if entry["size"] is None:
                    raise Unreadable(f"{path}: macro {current} has no SIZE")
                macros[current] = (entry["class"] or "CORE", *entry["size"])
                current = None
        if current is not None:
            raise Unreadable(f"{path}: macro {current} has no END")
    if not macros:
        raise Unreadable("no macro in the LEF files given")
    return macros


# DEF
def def_statements(handle, section, path):
    statement = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not statement and words[0] == "END":
            if words[1:2] != [section]:
                raise Unreadable(f"{path}: {section} ends with '{line.strip()}'")
            return
        for word in words:
            if word == ";":
                yield statement
                statement = []
            elif word.endswith(";") and not word.endswith("\\;"):
                statement.append(word[:-1])
                yield statement
                statement = []
            else:
                statement.append(word)
    raise Unreadable(f"{path}: no END {section}")


def parse_component(words, scale, path):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{path}: unparsed component '{' '.join(words[:8])}'")
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENTS:
            status = words[index + 1]
            if status == "UNPLACED":
                break
            try:
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError
                x = int(words[index + 3]) / scale
                y = int(words[index + 4]) / scale
                orient = words[index + 6]
            except (IndexError, ValueError):
                raise Unreadable(f"{path}: unparsed placement of {name}: '{' '.join(words[index:index + 7])}'")
            break
    return Component(name, master, status, x, y, orient)


# Design name, components, and the net on each (instance, pin) of the instances that connections_of
# accepts; the NETS section is read only when it is given.
def read_def(path, connections_of=None):
    design = None
    scale = None
    components = None
    connections = {}
    nets_read = False
    ended = False
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif keyword == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif keyword == "COMPONENTS":
                    if scale is None:
                        raise Unreadable(f"{path}: COMPONENTS before UNITS DISTANCE MICRONS")
                    declared = int(words[1])
                    components = [parse_component(statement, scale, path)
                                  for statement in def_statements(handle, "COMPONENTS", path)]
                    if len(components) != declared:
                        raise Unreadable(f"{path}: COMPONENTS declares {declared} but lists {len(components)}")
                elif keyword == "NETS" and connections_of is not None:
                    declared = int(words[1])
                    count = 0
                    for statement in def_statements(handle, "NETS", path):
                        if len(statement) < 2 or statement[0] != "-":
                            raise Unreadable(f"{path}: unparsed net '{' '.join(statement[:8])}'")
                        count += 1
                        net = statement[1]
                        position = 2
                        while position + 3 < len(statement) and statement[position] == "(":
                            end = statement.index(")", position)
                            instance, pin = statement[position + 1], statement[position + 2]
                            if connections_of(instance):
                                connections[(instance, pin)] = net
                            position = end + 1
                    if count != declared:
                        raise Unreadable(f"{path}: NETS declares {declared} but lists {count}")
                    nets_read = True
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror or error}")
    except (ValueError, IndexError):
        raise Unreadable(f"{path}: unparsed {keyword} line '{line.strip()[:80]}'")
    if design is None or scale is None or components is None:
        raise Unreadable(f"{path}: no DESIGN, UNITS or COMPONENTS section")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    if connections_of is not None and not nets_read:
        raise Unreadable(f"{path}: no NETS section")
    return design, components, connections


# CELLS AND CLUSTERS
def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# (used, net) of one spare from its connections. A spare flop keeps QN on the scan chain whether used or
# not, so its D is read instead: it is used once D leaves the cluster's tie nets. A tie cell always
# drives its own tie net and counts as used only on another net.
def spare_use(cluster, role, instance, connections):
    ties = {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}
    if role.startswith("flop"):
        net = connections.get((instance, "D"))
        return net not in ties, net
    net = connections.get((instance, TIE_OUTPUTS.get(role, "Y")))
    if role in TIE_OUTPUTS:
        return net is not None and net not in ties, net
    return net is not None, net


def sort_cells(components, macros, path):
    function_cells = []
    clusters = defaultdict(dict)
    faults = []
    others = Counter()
    for component in components:
        if component.master not in macros:
            raise Unreadable(f"{path}: {component.name} is a {component.master}, which no LEF given describes")
        kind, width, height = macros[component.master]
        if component.orient in TURNED:
            width, height = height, width
        component.width, component.height = width, height
        spare = SPARE_NAME.match(component.name)
        if kind != "CORE":
            others["macros"] += 1
        elif spare:
            cluster, role = spare.groups()
            clusters[cluster][role] = component
            if component.master != SPARE_MASTERS[role]:
                faults.append(f"{component.name} is a {component.master}, not a {SPARE_MASTERS[role]}")
            if component.status != "FIXED":
                faults.append(f"{component.name} is {component.status}, not FIXED")
        elif component.name.startswith("spare_"):
            faults.append(f"{component.name} is named as a spare but has no known role")
            others["unknown spares"] += 1
        elif PHYSICAL.match(component.master):
            others["tap, fill and decap cells"] += 1
        else:
            if component.x is None:
                raise Unreadable(f"{path}: function cell {component.name} is not placed")
            function_cells.append(component)
    return function_cells, clusters, faults, others


def complete(cells):
    return len(cells) == len(ROLES) and all(cells[role].master == SPARE_MASTERS[role] for role in ROLES)


def cluster_box(cells):
    boxes = [cell.box() for cell in cells.values() if cell.x is not None]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# A box is entered in every bucket that it overlaps. The search widens ring by ring from the point's
# bucket and stops once no bucket further out can hold a nearer box. Ties go to the lower index, so the
# answer does not depend on the pitch.
class NearestBox:
    def __init__(self, boxes, pitch):
        self.boxes = boxes
        self.pitch = pitch
        self.grid = defaultdict(list)
        for index, (x0, y0, x1, y1) in enumerate(boxes):
            for column in range(math.floor(x0 / pitch), math.floor(x1 / pitch) + 1):
                for row in range(math.floor(y0 / pitch), math.floor(y1 / pitch) + 1):
                    self.grid[(column, row)].append(index)
        columns = [key[0] for key in self.grid]
        rows = [key[1] for key in self.grid]
        self.extent = (min(columns), min(rows), max(columns), max(rows))

    def distance(self, index, x, y):
        x0, y0, x1, y1 = self.boxes[index]
        return math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))

    def nearest(self, x, y):
        column, row = math.floor(x / self.pitch), math.floor(y / self.pitch)
        low_column, low_row, high_column, high_row = self.extent
        last = max(column - low_column, high_column - column, row - low_row, high_row - row)
        best, best_index = math.inf, None
        for ring in range(max(last, 0) + 1):
            for key in self.ring_keys(column, row, ring):
                for index in self.grid.get(key, ()):
                    found = self.distance(index, x, y)
                    if found < best or (found == best and index < best_index):
                        best, best_index = found, index
            if best <= ring * self.pitch:
                break
        return best, best_index

    @staticmethod
    def ring_keys(column, row, ring):
        if ring == 0:
            yield (column, row)
            return
        for offset in range(-ring, ring + 1):
            yield (column + offset, row - ring)
            yield (column + offset, row + ring)
        for offset in range(-ring + 1, ring):
            yield (column - ring, row + offset)
            yield (column + ring, row + offset)


# (distance, cell, cluster) for every function cell and its nearest complete cluster
def measure(function_cells, clusters, pitch):
    names = sorted(name for name, cells in clusters.items() if complete(cells) and cluster_box(cells))
    if not names:
        return []
    finder = NearestBox([cluster_box(clusters[name]) for name in names], pitch)
    measured = []
    for cell in function_cells:
        distance, index = finder.nearest(*cell.centre())
        measured.append((distance, cell, names[index]))
    return measured


def load(path, lef_paths):
    macros = read_lefs(lef_paths)
    design, components, _ = read_def(path)
    function_cells, clusters, faults, others = sort_cells(components, macros, path)
    return design, function_cells, clusters, faults, others


# FREE SPARES
# Nearest free spare of each type for every function cell, on a layout whose spares a change may have
# taken. It reports and judges nothing, because the coverage limit holds on the base layout alone.
def free_report(options):
    try:
        macros = read_lefs(options.lef)
        design, components, connections = read_def(
            options.def_path, connections_of=lambda instance: instance.startswith("spare_"))
        function_cells, clusters, faults, others = sort_cells(components, macros, options.def_path)
    except Unreadable as error:
        print(f"free spares: cannot be reported, {error}")
        return 2
    spares = sum(len(cells) for cells in clusters.values())
    if spares == 0:
        print(f"free spares: cannot be reported, {options.def_path} has no spare_<cluster>_<role> component")
        return 2
    if not function_cells:
        print(f"free spares: cannot be reported, {options.def_path} has no function cell")
        return 2

    # USE OF EACH SPARE
    free = defaultdict(list)
    used = defaultdict(list)
    for cluster in sorted(clusters, key=natural):
        for role in ROLES:
            cell = clusters[cluster].get(role)
            if cell is None:
                continue
            taken, net = spare_use(cluster, role, cell.name, connections)
            kind = "flop" if role.startswith("flop") else role
            if taken:
                used[cluster].append((role, net or "no net"))
            elif kind in FREE_TYPES and cell.x is not None:
                free[kind].append(cell)
    taken_count = sum(len(roles) for roles in used.values())
    print(f"{design}: {options.def_path}")
    print(f"function cells: {len(function_cells)}; not counted: "
          + ", ".join(f"{count} {label}" for label, count in sorted(others.items())))
    print(f"spares: {spares} in {len(clusters)} clusters, {taken_count} used")
    for fault in faults[:5]:
        print(f"note: {fault}")
    if len(faults) > 5:
        print(f"note: {len(faults) - 5} more")

    # USED CLUSTERS
    print(f"clusters with used spares: {len(used)}")
    for cluster, roles in used.items():
        print(f"  {cluster}: " + ", ".join(f"{role} {net}" for role, net in roles))

    # NEAREST FREE SPARE BY TYPE
    print("nearest free spare of each type, worst function cell (distance from the cell's centre to the spare):")
    rows = [["type", "free", "worst_um", "cell", "x_um", "y_um", "nearest_free"]]
    for kind in FREE_TYPES:
        cells = free[kind]
        if not cells:
            rows.append([kind, "0", "-", "-", "-", "-", "none left"])
            continue
        finder = NearestBox([cell.box() for cell in cells], FREE_PITCH_UM)
        worst, worst_cell, worst_index = -1.0, None, None
        for function_cell in function_cells:
            distance, index = finder.nearest(*function_cell.centre())
            if distance > worst:
                worst, worst_cell, worst_index = distance, function_cell, index
        x, y = worst_cell.centre()
        rows.append([kind, str(len(cells)), f"{worst:.2f}", worst_cell.name, f"{x:.3f}", f"{y:.3f}",
                     cells[worst_index].name])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    for row in rows:
        print("  " + "  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[-1])
    print(f"free spares of {design}: report only, no distance limit applies to this layout")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Distance of every function cell of a final DEF to its nearest complete spare cluster.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="cell or macro LEF, given once for each file")
    parser.add_argument("--limit-um", type=float)
    parser.add_argument("--worst", type=int, default=5, help="cells listed beyond the limit")
    parser.add_argument("--free-report", action="store_true",
                        help="report the nearest free spare of each type instead, with no limit")
    options = parser.parse_args()
    if options.free_report:
        if options.limit_um is not None:
            parser.error("--free-report takes no --limit-um")
        return free_report(options)
    if options.limit_um is None:
        parser.error("--limit-um is required")

    try:
        design, function_cells, clusters, faults, others = load(options.def_path, options.lef)
    except Unreadable as error:
        print(f"SPARE COVERAGE FAIL (cannot be checked): {error}")
        return 2
    spares = sum(len(cells) for cells in clusters.values())
    if spares == 0:
        print(f"SPARE COVERAGE FAIL (cannot be checked): {options.def_path} has no spare_<cluster>_<role> component")
        return 2
    if not function_cells:
        print(f"SPARE COVERAGE FAIL (cannot be checked): {options.def_path} has no function cell")
        return 2

    # CLUSTERS
    for name in sorted(clusters):
        missing = [role for role in ROLES if role not in clusters[name]]
        if missing:
            faults.append(f"cluster {name} is incomplete, it has no {' '.join(missing)}")
    whole = [name for name, cells in clusters.items() if complete(cells)]
    flops = sum(1 for cells in clusters.values() for role in cells if role.startswith("flop"))
    print(f"{design}: {options.def_path}")
    print(f"clusters: {len(clusters)}, {len(whole)} complete")
    print(f"spares: {spares} ({flops} flops)")
    print(f"function cells: {len(function_cells)}; not counted: "
          + ", ".join(f"{count} {label}" for label, count in sorted(others.items())))
    print(f"spare share: {100.0 * spares / len(function_cells):.2f}% of function cells")

    # DISTANCES
    measured = measure(function_cells, clusters, max(options.limit_um, 1.0))
    worst = 0.0
    if measured:
        served = Counter(cluster for _, _, cluster in measured)
        busiest, busiest_count = served.most_common(1)[0]
        print(f"cells nearest one cluster: {busiest_count} at most (cluster {busiest}), "
              f"{min(served.get(name, 0) for name in whole)} at least")
        worst, cell, cluster = max(measured, key=lambda entry: entry[0])
        x, y = cell.centre()
        print(f"worst distance: {worst:.2f} um from {cell.name} ({cell.master}, centre {x:.3f} {y:.3f} um) "
              f"to cluster {cluster}")
        beyond = sorted((entry for entry in measured if entry[0] > options.limit_um), key=lambda entry: -entry[0])
        for distance, cell, cluster in beyond[:options.worst]:
            x, y = cell.centre()
            print(f"beyond the limit: {cell.name} at {x:.3f} {y:.3f} um, {distance:.2f} um to cluster {cluster}")
        if beyond:
            faults.append(f"{len(beyond)} function cell{'s are' if len(beyond) > 1 else ' is'} further than "
                          f"{options.limit_um:g} um from a complete cluster")
    else:
        faults.append("no complete cluster to measure against")

    # VERDICT
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if len(faults) > 20:
        print(f"fault: {len(faults) - 20} more")
    if faults:
        print(f"SPARE COVERAGE FAIL {design}: {len(faults)} fault{'s' if len(faults) > 1 else ''}, "
              f"worst distance {worst:.2f} um, limit {options.limit_um:g} um")
        return 1
    print(f"SPARE COVERAGE PASS {design}: {len(whole)} complete clusters, worst distance {worst:.2f} um, "
          f"limit {options.limit_um:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
