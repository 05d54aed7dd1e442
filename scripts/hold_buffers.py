#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CHECK = "hold_buffers"
HOLD_NAMES = re.compile(r"^hold\d+$")
SCAN_PINS = ("SI",)
MACRO_CELLS = re.compile(r"^fakeram")
GATE_CELLS = re.compile(r"^ICG")

# what a chain of hold buffers ends on, named as the classes of the repair
CLASSES = (
    ("scan", "scan input of a flop"),
    ("register", "data or reset pin of a flop"),
    ("macro", "macro input"),
    ("gate", "clock gate enable"),
    ("port", "output port"),
    ("logic", "other logic"),
)


class LayoutError(Exception):
    pass


def read_def(path):
    cells = {}
    loads = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                cells[statement[1]] = statement[2]
            elif section == "NETS" and statement[0] == "-":
                text = " ".join(statement)
                terms = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
                loads[statement[1]] = terms
            statement = []
    if not cells or not loads:
        raise LayoutError(f"no components or nets in {path}")
    return cells, loads


def classify(cells, nets):
    # the net a hold buffer drives, by the buffer's output pin
    driven = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if HOLD_NAMES.match(inst) and pin == "Y":
                driven[inst] = net
    found = Counter()
    for buffer in driven:
        ends = set()
        seen = set()
        todo = [driven[buffer]]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN":
                    ends.add("port")
                elif HOLD_NAMES.match(inst):
                    if pin != "Y" and inst in driven:
                        todo.append(driven[inst])
                elif inst not in cells:
                    raise LayoutError(f"net {net} names an unknown instance {inst}")
                elif pin in ("Y", "QN", "Q", "GCLK"):
                    continue
                elif MACRO_CELLS.match(cells[inst]):
                    ends.add("macro")
                elif GATE_CELLS.match(cells[inst]):
                    ends.add("gate")
                elif pin in SCAN_PINS:
                    ends.add("scan")
                elif cells[inst].startswith(("SDF", "DFF")):
                    ends.add("register")
                else:
                    ends.add("logic")
        if not ends:
            raise LayoutError(f"hold buffer {buffer} reaches no load")
        # a buffer shared by several kinds of load counts once, under the first
        for kind, _ in CLASSES:
            if kind in ends:
                found[kind] += 1
                break
    return found, len(driven)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="layouts as DEF")
    parser.add_argument("--limits", type=int, nargs="+", default=[],
                        help="most hold buffers allowed in each layout, in the order given")
    options = parser.parse_args()
    if options.limits and len(options.limits) != len(options.defs):
        print(f"FAIL {CHECK}: cannot run: {len(options.limits)} limits for {len(options.defs)} layouts")
        return 2
    failed = False
    for index, path in enumerate(options.defs):
        try:
            cells, nets = read_def(path)
            found, total = classify(cells, nets)
        except (OSError, LayoutError) as error:
            print(f"FAIL {CHECK}: cannot run: {error}")
            return 2
        print(f"{path}:")
        for kind, label in CLASSES:
            print(f"  {found[kind]:6d}  {label}")
        if options.limits and total > options.limits[index]:
            print(f"FAIL {CHECK}: {total} hold buffers, at most {options.limits[index]}")
            failed = True
        else:
            bound = f" (at most {options.limits[index]})" if options.limits else ""
            print(f"PASS {CHECK}: {total} hold buffers{bound}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
