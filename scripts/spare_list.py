#!/usr/bin/env python3
import argparse
import hashlib
import sys

from spare_coverage import ROLES, SPARE_NAME, Unreadable, natural, read_def, spare_use

COLUMNS = ["master", "instance", "x_um", "y_um", "orientation", "cluster", "clock_leaf", "used", "net"]
ROLE_ORDER = {role: index for index, role in enumerate(ROLES)}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a final DEF for metal-only changes.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--out", required=True, help="TSV file to write")
    options = parser.parse_args()

    try:
        design, components, connections = read_def(
            options.def_path, connections_of=lambda instance: instance.startswith("spare_"))
        digest = sha256(options.def_path)
    except Unreadable as error:
        print(f"spare_list: {error}")
        return 2
    except OSError as error:
        print(f"spare_list: {options.def_path}: {error.strerror or error}")
        return 2

    # SPARES BY CLUSTER AND ROLE
    spares = []
    for component in components:
        match = SPARE_NAME.match(component.name)
        if match:
            cluster, role = match.groups()
            spares.append((natural(cluster), ROLE_ORDER[role], cluster, role, component))
    if not spares:
        print(f"spare_list: {options.def_path} has no spare_ component")
        return 2
    spares.sort(key=lambda entry: entry[:2])

    rows = []
    unplaced = []
    unclocked = []
    used = set()
    for _, _, cluster, role, component in spares:
        if component.x is None:
            unplaced.append(component.name)
            position = ["-", "-", "-"]
        else:
            position = [f"{component.x:.3f}", f"{component.y:.3f}", component.orient]
        clock = "-"
        if role.startswith("flop"):
            clock = connections.get((component.name, "CLK"), "none")
            if clock == "none":
                unclocked.append(component.name)
        taken, net = spare_use(cluster, role, component.name, connections)
        if taken:
            used.add(cluster)
        rows.append([component.master, component.name, *position, cluster, clock,
                     "yes" if taken else "no", (net or "none") if taken else "-"])

    # OUTPUT
    clusters = len({entry[2] for entry in spares})
    try:
        with open(options.out, "w") as handle:
            handle.write(f"# spare cells of {design}, written by scripts/spare_list.py from {options.def_path}"
                         f" (sha256 {digest})\n")
            handle.write(f"# {len(rows)} spares in {clusters} clusters; x_um and y_um give the cell's origin\n")
            handle.write("# used: the output (a flop's D) is on a net other than the cluster's tie nets;"
                         " net: that net\n")
            handle.write("\t".join(COLUMNS) + "\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
    except OSError as error:
        print(f"spare_list: {options.out}: {error.strerror or error}")
        return 2
    taken_count = sum(1 for row in rows if row[-2] == "yes")
    print(f"spare_list: {options.out}, {len(rows)} spares of {design} in {clusters} clusters, "
          f"{taken_count} used" + (f" in {' '.join(sorted(used, key=natural))}" if used else ""))
    for names, state in ((unplaced, "not placed"), (unclocked, "spare flops with no net on CLK")):
        if names:
            print(f"spare_list: warning, {len(names)} {state}: {' '.join(names[:5])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
