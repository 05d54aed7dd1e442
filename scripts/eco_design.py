#!/usr/bin/env python3
import argparse
import json
import os
import sys

# the specification and the flow keep their paths
MOVED_KEYS = ("files", "inc")
MOVED_BENCH_KEYS = ("files", "inc", "data")


def main():
    parser = argparse.ArgumentParser(description="design.json of a patched copy of the sources")
    parser.add_argument("design")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        target = os.path.join(args.copy, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {path} of {args.design} is missing from {args.copy}")
        return target

    for key in MOVED_KEYS:
        design[key] = [moved(path) for path in design[key]]
    for key in MOVED_BENCH_KEYS:
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    design["model"] = moved(design["model"])

    with open(os.path.join(args.copy, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
