#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

PHASE = re.compile(r"^PLANT PHASE (\d+) lookup (\d+) request (\d+) core ([\d.]+) ns "
                   r"clk_mgmt rise ([\d.]+) ns before, ([\d.]+) core periods")
MGMT_PERIOD_NS = 10.0


def run_point(bench, logs, period_ps, timeout):
    period = f"{period_ps / 1000:.3f}"
    log = os.path.join(logs, f"plants_{period}.log")
    try:
        with open(log, "w") as out:
            subprocess.run([bench, "+test=plants", f"+period_ns={period}", "+plant_phase"], stdout=out,
                           stderr=subprocess.STDOUT, timeout=timeout, check=False)
    except subprocess.TimeoutExpired:
        return period, log, "timeout"
    except OSError as error:
        return period, log, f"not run ({error.strerror})"
    return period, log, None


def read_point(log, event):
    verdicts = []
    phase = None
    first_error = ""
    with open(log) as text:
        for line in text:
            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdicts.append(line.split()[1])
            elif line.startswith("ERROR") and not first_error:
                first_error = line.strip()
            match = PHASE.match(line)
            if match and int(match.group(1)) == event:
                phase = match
    passed = bool(verdicts) and verdicts[-1] == "PASS" and "FAIL" not in verdicts
    return passed, phase, first_error


def main():
    parser = argparse.ArgumentParser(description="plants run over a sweep of core periods")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--from-ps", type=int, required=True)
    parser.add_argument("--to-ps", type=int, required=True)
    parser.add_argument("--step-ps", type=int, required=True)
    parser.add_argument("--event", type=int, required=True)
    parser.add_argument("--bin-ns", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    if not os.access(args.bench, os.X_OK):
        print(f"FAIL plants sweep: no bench at {args.bench}")
        return 1
    os.makedirs(args.logs, exist_ok=True)
    periods = list(range(args.from_ps, args.to_ps + 1, args.step_ps))
    if args.bin_ns * 1000 >= args.from_ps:
        print(f"FAIL plants sweep: bins of {args.bin_ns} ns are not below the shortest period")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda ps: run_point(args.bench, args.logs, ps, args.timeout), periods))

    failed = []
    bins = int(round(MGMT_PERIOD_NS / args.bin_ns))
    filled = [[] for _ in range(bins)]
    print(f"{'period':>7} {'request':>8} {'phase ns':>9} {'periods':>8}  result")
    for period, log, problem in runs:
        if problem:
            print(f"{period:>7} {'':>8} {'':>9} {'':>8}  FAIL, {problem}")
            failed.append(period)
            continue
        passed, phase, first_error = read_point(log, args.event)
        if phase is None:
            print(f"{period:>7} {'':>8} {'':>9} {'':>8}  FAIL, no phase of plant {args.event}")
            failed.append(period)
            continue
        request = int(phase.group(3))
        phase_ns = float(phase.group(5))
        filled[min(int(phase_ns / args.bin_ns), bins - 1)].append(period)
        result = "PASS" if passed else f"FAIL, {first_error}"
        print(f"{period:>7} {request:>8} {phase_ns:>9.3f} {float(phase.group(6)):>8.3f}  {result}")
        if not passed:
            failed.append(period)

    empty = [k for k in range(bins) if not filled[k]]
    print(f"phase bins of {args.bin_ns} ns over the {MGMT_PERIOD_NS:.0f} ns of clk_mgmt: "
          f"{bins - len(empty)} of {bins} hold a point")
    for k in empty:
        print(f"FAIL plants sweep: no point with the phase in {k * args.bin_ns:.2f} to {(k + 1) * args.bin_ns:.2f} ns")
    if failed:
        print(f"FAIL plants sweep: {len(failed)} of {len(periods)} points failed: {' '.join(failed)}")
    if failed or empty:
        return 1
    print(f"PASS plants sweep: {len(periods)} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
