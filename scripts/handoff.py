#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

CONTEXTS = {
    "u_pipe0": "outer normal",
    "u_pipe1": "inner normal",
    "u_pipe2": "inner mirrored",
    "u_pipe3": "outer mirrored",
}
FLAT_RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
PORT_GROUPS = ["north_in", "north_out", "south_out", "spine_in", "spine_out", "reset_in", "scan_in", "scan_out"]
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
MODES_NOTE = ("one file for modes func and shift, read with the environment variable MODE set to the mode "
              "(func when unset), as the sign-off's [[mode]] vars set it")

# PACKAGE CONTENTS
# Package path, origin ("build" files are relative to the build folder, "spares" lists are made from a
# DEF there), level, stage, and what it is.
ITEMS = [
    ("partition/fdb_table.odb", "build", "fdb_table/final.odb", "fdb_table", "final",
     "routed partition database"),
    ("partition/fdb_table.gds", "build", "fdb_table/final.gds", "fdb_table", "final",
     "partition GDS, SRAM macros as black boxes drawn by their pins"),
    ("partition/fdb_table.lef", "build", "fdb_table/fdb_table.lef", "fdb_table", "views",
     "abstract LEF"),
    ("partition/fdb_table_SS.lib", "build", "fdb_table/fdb_table_SS.lib", "fdb_table", "views",
     "Liberty timing model at SS"),
    ("partition/fdb_table_TT.lib", "build", "fdb_table/fdb_table_TT.lib", "fdb_table", "views",
     "Liberty timing model at TT"),
    ("partition/fdb_table_FF.lib", "build", "fdb_table/fdb_table_FF.lib", "fdb_table", "views",
     "Liberty timing model at FF"),
    ("partition/fdb_table.v", "build", "fdb_table/final.v", "fdb_table", "final",
     "final netlist without taps and fillers"),
    ("partition/fdb_table.spef", "build", "fdb_table/final.spef", "fdb_table", "final",
     "extracted parasitics for SS and FF (ASAP7 has one set of extraction rules, so one SPEF)"),
    ("partition/fdb_table_pins_R0.txt", "build", "fdb_table/views/fdb_table_pins_R0.txt", "fdb_table", "views",
     "pin map, orientation R0"),
    ("partition/fdb_table_pins_MY.txt", "build", "fdb_table/views/fdb_table_pins_MY.txt", "fdb_table", "views",
     "pin map, orientation MY"),
    ("partition/fdb_table.sdc", "source", "constraints/fdb_table.sdc", "fdb_table", None,
     "partition constraints as signed off, " + MODES_NOTE),
    ("partition/fdb_table_spares.tsv", "spares", "fdb_table/final.def", "fdb_table", "final",
     "spare cells for metal-only changes, each with its master, origin, orientation, cluster and clock leaf"),
    ("top/fdb_top.gds", "build", "fdb_top/final.gds", "fdb_top", "final",
     "top GDS, merged with the partition GDS"),
    ("top/fdb_top.v", "build", "fdb_top/final.v", "fdb_top", "final",
     "final top netlist without taps and fillers"),
    ("top/fdb_top.spef", "build", "fdb_top/final.spef", "fdb_top", "final",
     "extracted top parasitics for SS and FF (ASAP7 has one set of extraction rules, so one SPEF)"),
    ("top/fdb_top.sdc", "source", "constraints/fdb_top.sdc", "fdb_top", None,
     "top constraints, " + MODES_NOTE),
    ("top/fdb_top_spares.tsv", "spares", "fdb_top/final.def", "fdb_top", "final",
     "spare cells of the top for metal-only changes (those inside each partition copy are in "
     "partition/fdb_table_spares.tsv)"),
    ("flat/flat_timing.rpt", "build", "flat/flat_timing.rpt", None, "flat",
     "flat timing across both levels, every mode, corner, port group and copy"),
] + [
    (f"flat/{instance}.rpt", "flat", instance, None, "flat",
     f"flat timing of {instance} ({context}) by port group, func and shift at SS and FF")
    for instance, context in CONTEXTS.items()
] + [
    ("budgets.rst", "source", "doc/budgets.rst", None, None, "budget record"),
]
COLUMNS = ["path", "bytes", "sha256", "commit", "run", "signoff", "item"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"handoff: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.rstrip()


def stamp(build, level, stage):
    path = os.path.join(build, level, f"{stage}.hash")
    try:
        with open(path) as handle:
            return handle.read().split()[0][:12]
    except (OSError, IndexError):
        raise SystemExit(f"handoff: no content stamp {path}")


# FLAT TIMING BY CONTEXT
def split_flat(report, instance):
    with open(report) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines[:4] if line.startswith(("#", "mode "))]
    kept = []
    for line in lines:
        fields = line.split()
        if len(fields) > 3 and fields[3] == instance and fields[2] in PORT_GROUPS:
            kept.append(line)
        elif len(fields) > 3 and fields[2] == "clock" and fields[3] == instance:
            kept.append(line)
    return "\n".join([f"# {instance}, {CONTEXTS[instance]}", *header, *kept]) + "\n"


# SIGN-OFF REPORTS
def read_reports(folder):
    reports = {}
    for level in ("fdb_table", "fdb_top"):
        path = os.path.join(folder, level, "report.json")
        try:
            with open(path) as handle:
                reports[level] = (path, json.load(handle))
        except (OSError, ValueError):
            reports[level] = (path, None)
    return reports


def judged_keys(inputs, origin, source):
    if origin == "build":
        return [key for key in inputs if key.endswith("/" + source)]
    return [key for key in inputs if key == source]


# A stream holds the date it was written, so a GDS streamed again differs in its bytes alone. The DEF
# that it was streamed from is then compared as well.
def signoff_state(reports, build, level, origin, source, digest):
    if level is None:
        return "-"
    path, report = reports[level]
    if report is None:
        return "not signed off in this build"
    inputs = report.get("inputs") or {}
    verdict = report.get("verdict", "no verdict")
    if origin == "spares":
        judged = judged_keys(inputs, "build", source)
        if not judged:
            return f"made from {source}, not a sign-off input ({level} {verdict})"
        if all(inputs[key] == sha256(os.path.join(build, source)) for key in judged):
            return f"made from the DEF judged ({level} {verdict}, {judged[0]})"
        return f"made from a DEF that DIFFERS from the one judged ({level} {verdict}, {judged[0]})"
    judged = judged_keys(inputs, origin, source)
    if not judged:
        return f"not a sign-off input ({level} {verdict})"
    if all(inputs[key] == digest for key in judged):
        return f"the file judged ({level} {verdict}, {judged[0]})"
    state = f"DIFFERS from the file judged ({level} {verdict}, {judged[0]})"
    if source.endswith(".gds"):
        def_source = source[:-len(".gds")] + ".def"
        def_judged = judged_keys(inputs, origin, def_source)
        def_path = os.path.join(build, def_source)
        if def_judged and os.path.isfile(def_path) and all(inputs[key] == sha256(def_path) for key in def_judged):
            state += f", streamed from the DEF judged ({def_judged[0]})"
        else:
            state += ", and so does its DEF"
    return state


# PACK
def pack(arguments):
    build = arguments.build.rstrip("/")
    out = arguments.out
    if os.path.isdir(out):
        shutil.rmtree(out)
    reports = read_reports(arguments.signoff)
    table_final = stamp(build, "fdb_table", "final")
    top_final = stamp(build, "fdb_top", "final")
    rows = []
    for path, origin, source, level, stage, item in ITEMS:
        target = os.path.join(out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if origin == "flat":
            with open(target, "w") as handle:
                handle.write(split_flat(os.path.join(build, "flat", "flat_timing.rpt"), source))
        elif origin == "spares":
            listed = subprocess.run([sys.executable, os.path.join(SCRIPTS, "spare_list.py"),
                                     os.path.join(build, source), "--out", target], capture_output=True, text=True)
            if listed.returncode != 0:
                raise SystemExit(f"handoff: no spare list, {(listed.stdout + listed.stderr).strip()}")
        else:
            origin_path = os.path.join(build, source) if origin == "build" else source
            if not os.path.isfile(origin_path):
                raise SystemExit(f"handoff: {origin_path} was not built")
            shutil.copyfile(origin_path, target)
        if stage == "flat":
            run = f"{build} flat-timing on fdb_top final {top_final}, fdb_table final {table_final}"
        elif stage is not None:
            run = f"{build} {source.split('/')[0]} {stage} {stamp(build, source.split('/')[0], stage)}"
        else:
            run = "source"
        digest = sha256(target)
        rows.append([path, str(os.path.getsize(target)), digest, arguments.commit, run,
                     signoff_state(reports, build, level, origin, source, digest), item])

    header = [
        ("commit", arguments.commit),
        ("tree", "tracked files equal the commit"),
        ("build", build),
        ("gathered", datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")),
    ]
    for level, (path, report) in reports.items():
        if report is None:
            header.append((f"signoff {level}", f"{path}: not signed off in this build"))
        else:
            header.append((f"signoff {level}", f"{path}: {report.get('verdict', 'no verdict')}"))
    with open(os.path.join(out, "MANIFEST.tsv"), "w") as handle:
        for key, value in header:
            handle.write(f"# {key}\t{value}\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} files in {out}, commit {arguments.commit[:12]}")


# CHECK
def check(arguments):
    package = arguments.package
    faults = []
    manifest = os.path.join(package, "MANIFEST.tsv")
    if not os.path.isfile(manifest):
        print(f"handoff check: FAIL no manifest in {package}")
        return 1
    header = {}
    rows = {}
    with open(manifest) as handle:
        for line in handle.read().splitlines():
            if line.startswith("# "):
                key, _, value = line[2:].partition("\t")
                header[key] = value
            elif line.startswith("path\t") or not line:
                continue
            else:
                fields = line.split("\t")
                if len(fields) != len(COLUMNS):
                    faults.append(f"manifest row with {len(fields)} fields: {line[:60]}")
                    continue
                rows[fields[0]] = dict(zip(COLUMNS, fields))

    # Every item present, whole and listed
    for path, *_ in ITEMS:
        if path not in rows:
            faults.append(f"missing {path} (not in the manifest)")
    for path, row in rows.items():
        target = os.path.join(package, path)
        if not os.path.isfile(target):
            faults.append(f"missing {path}")
        elif os.path.getsize(target) == 0:
            faults.append(f"empty {path}")
        elif sha256(target) != row["sha256"]:
            faults.append(f"{path} differs from its manifest sha256")
    for folder, _, names in os.walk(package):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), package)
            if path != "MANIFEST.tsv" and path not in rows:
                faults.append(f"{path} is not in the manifest")

    # Built from the commit checked out, with no tracked file changed
    head = git("rev-parse", "HEAD")
    commits = {header.get("commit", "none")} | {row["commit"] for row in rows.values()}
    for commit in sorted(commits - {head}):
        faults.append(f"built from commit {commit[:12]}, but the checkout is at {head[:12]}")
    changed = git("status", "--porcelain", "--untracked-files=no")
    if changed:
        faults.append("tracked files differ from the commit: " + " ".join(line[3:] for line in changed.splitlines()))

    # Flat timing of each context
    for instance in CONTEXTS:
        target = os.path.join(package, "flat", f"{instance}.rpt")
        if not os.path.isfile(target):
            continue
        with open(target) as handle:
            lines = [line.split() for line in handle]
        for mode, corner in FLAT_RUNS:
            groups = {fields[2] for fields in lines
                      if len(fields) > 3 and fields[:2] == [mode, corner] and fields[3] == instance}
            if set(PORT_GROUPS) - groups:
                faults.append(f"flat/{instance}.rpt has no {mode} {corner} rows for "
                              + " ".join(sorted(set(PORT_GROUPS) - groups)))

    for fault in faults:
        print(f"handoff check: FAIL {fault}")
    if faults:
        return 1
    print(f"handoff check: PASS, {len(rows)} files of commit {head[:12]} in {package}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    packer = commands.add_parser("pack")
    packer.add_argument("--build", required=True)
    packer.add_argument("--commit", required=True)
    packer.add_argument("--signoff", required=True)
    packer.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("package")
    arguments = parser.parse_args()
    if arguments.command == "pack":
        pack(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
