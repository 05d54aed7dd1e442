#!/usr/bin/env python3
import argparse
import copy
import json
import sys

CHECK = "design_grade"
CORE_CLOCK = "clk_core"


def differences(want, got, path="design"):
    if isinstance(want, dict) and isinstance(got, dict):
        found = []
        for key in sorted(set(want) | set(got), key=str):
            if key not in got:
                found.append(f"{path}.{key} is missing")
            elif key not in want:
                found.append(f"{path}.{key} is extra")
            else:
                found += differences(want[key], got[key], f"{path}.{key}")
        return found
    if isinstance(want, list) and isinstance(got, list) and len(want) == len(got):
        found = []
        for index, (first, second) in enumerate(zip(want, got)):
            found += differences(first, second, f"{path}[{index}]")
        return found
    if want != got or type(want) is not type(got):
        return [f"{path} is {json.dumps(got)}, not {json.dumps(want)}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the design at the standard grade")
    parser.add_argument("grade", help="the same design at another core period")
    parser.add_argument("--period", type=float, required=True, help="core period of the grade in ns")
    options = parser.parse_args()

    try:
        with open(options.design) as handle:
            design = json.load(handle)
        with open(options.grade) as handle:
            grade = json.load(handle)
        expected = copy.deepcopy(design)
        clocks = [clock for clock in expected["clocks"] if clock.get("port") == CORE_CLOCK]
        if len(clocks) != 1:
            raise ValueError(f"{options.design} has {len(clocks)} clocks on {CORE_CLOCK}")
        clocks[0]["period_ns"] = options.period
        clocks[0]["target_ns"] = options.period
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {CHECK}: cannot run: {error}")
        return 2

    found = differences(expected, grade)
    if found:
        for line in found:
            print(f"  {options.grade}: {line}")
        print(f"FAIL {CHECK}: {options.grade} differs from {options.design} beyond the core period "
              f"of {options.period:g} ns in {len(found)} {'place' if len(found) == 1 else 'places'}")
        return 1
    print(f"PASS {CHECK}: {options.grade} is {options.design} with the core period at {options.period:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
