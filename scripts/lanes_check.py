#!/usr/bin/env python3
"""The design's bench on the RTL built at other LANES settings.

Every run of the bench that design.json lists is made at each LANES setting
given, through `make sim-bench SIM_LANES=N`. A run that fails must be listed in
the pending file by a row

    check-lanes   LANES=N +test=NAME +seed=S: reason

and a listed run must fail, so a new failure and a listed run that passes are
both failures of this check. A run without a verdict, or a design.json without
runs, cannot run (exit 2).
"""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

KEY = "check-lanes"


def listed_misses(path):
    misses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(None, 1)
            if not fields or fields[0] != KEY:
                continue
            match = re.match(r"(LANES=\d \+[^:]+):\s*(\S.*)", fields[1].strip()) if len(fields) > 1 else None
            if not match:
                raise ValueError(f"{path}:{number}: a {KEY} row needs 'LANES=N PLUSARGS: reason'")
            misses[match.group(1).strip()] = match.group(2)
    return misses


def run(make_args, out, lanes, index, plusargs):
    log = os.path.join(out, f"lanes{lanes}_{index:02d}.log")
    command = ["make", "--no-print-directory", "sim-bench", f"SIM_LANES={lanes}", "SIM_THREADS=1",
               f"BENCH_ARGS={plusargs}", f"BENCH_LOG={log}"] + make_args
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    last = ""
    if os.path.exists(log):
        lines = [x for x in open(log, errors="replace").read().splitlines() if x.strip()]
        last = lines[-1] if lines else ""
    first_fail = ""
    if os.path.exists(log):
        for line in open(log, errors="replace"):
            if line.startswith("BENCH FAIL at"):
                first_fail = line.strip()
                break
    if result.returncode == 0 and last == "BENCH PASS":
        verdict = "pass"
    elif result.returncode != 0 and last == "BENCH FAIL" and "cannot run" not in result.stdout:
        verdict = "fail"
    else:
        verdict = "error"
    return f"LANES={lanes} {plusargs}", verdict, first_fail or result.stdout.strip()[-300:], log


def main():
    parser = argparse.ArgumentParser(prog="lanes_check.py")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5, 6])
    parser.add_argument("--first", type=int, default=0, help="only the first N runs of design.json")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/checks/lanes")
    parser.add_argument("make_args", nargs="*", help="VARIABLE=value for make, such as SIM_SOURCES")
    args = parser.parse_args()

    try:
        runs = json.load(open(args.design))["bench"]["plusargs"]
        misses = listed_misses(args.pending)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL check-lanes, cannot run: {error}")
        return 2
    if args.first:
        runs = runs[:args.first]
    if not runs or any(not 2 <= lanes <= 6 for lanes in args.lanes):
        print("FAIL check-lanes, cannot run: no runs, or a LANES setting outside 2 to 6")
        return 2
    os.makedirs(args.out, exist_ok=True)
    jobs = [(lanes, index, plusargs) for lanes in args.lanes for index, plusargs in enumerate(runs, 1)]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(args.make_args, args.out, *job), jobs))

    passed = failed = missed = errors = 0
    for name, verdict, detail, log in results:
        if verdict == "error":
            errors += 1
            print(f"CANNOT RUN {name}: {detail} (log {log})")
        elif verdict == "pass" and name in misses:
            failed += 1
            print(f"FAIL {name}: passes, but tb/pending lists it as a miss; remove the row")
        elif verdict == "pass":
            passed += 1
        elif name in misses:
            missed += 1
            print(f"MISS {name}, listed: {detail}")
        else:
            failed += 1
            print(f"FAIL {name}: {detail} (log {log})")
    seen = {name for name, _, _, _ in results}
    for name in misses:
        lanes = int(name.split()[0].split("=")[1])
        if name not in seen and lanes in args.lanes and not args.first:
            failed += 1
            print(f"FAIL {name}: listed as a miss but not a run of this check")
    total = len(results)
    print(f"check-lanes, LANES {' '.join(map(str, args.lanes))}: {passed} of {total} runs pass, "
          f"{missed} listed misses, {failed} failures, {errors} could not run")
    if errors:
        print("FAIL check-lanes, cannot run")
        return 2
    if failed:
        print("FAIL check-lanes")
        return 1
    print("PASS check-lanes" + (f" with {missed} listed misses" if missed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
