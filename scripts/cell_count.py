#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHECK = "cell_count"
KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef",
            "fakeram7_128x64.lef")

# kinds of the placed count, in table order
KINDS = (
    ("logic", "logic and registers"),
    ("clock", "clock tree buffers and clock gates"),
    ("hold", "hold buffers"),
    ("repair", "setup, slew and port buffers"),
    ("tap", "tap and row-end cells"),
    ("spare", "spare cells"),
)
PLACED_KINDS = tuple(kind for kind, _ in KINDS)

BUFFERS = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")
LOGIC = re.compile(r"^(A2O1A1I|A2O1A1O1I|AND|AO|AOI|FA|HA|MAJ|MAJI|NAND|NOR|O2A1O1I|OA|OAI|OR|XNOR|XOR"
                   r"|TIEHI|TIELO|SDFH|SDFL|DFFHQ|DFFHQN|DFFLQ|DFFLQN|DFFASRHQN|DHL|DLL)\d*x")
CLOCK_GATE = re.compile(r"^ICGx")

# buffer names of the tree builder, the repair and the port buffering
CLOCK_NAMES = re.compile(r"^clkbuf_|_clkbuf$")
# the design has registers named hold_count, so only buffers named hold<N> are hold buffers
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap|input|output)\d+$|_port_buffer$")
# the repair's gate remapping and synthesis' own cells are logic
LOGIC_NAMES = re.compile(r"^remap\d+$|^_\d+_$")


class LayoutError(Exception):
    pass


def read_masters(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"missing file {path}")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise LayoutError("no cells in the LEF files")
    return masters


def kit_lefs(platform):
    return [os.path.join(platform, "lef", name) for name in KIT_LEFS]


def statement_words(handle, first):
    words = first.split()
    while ";" not in words:
        line = handle.readline()
        if not line:
            raise LayoutError("DEF ends inside a statement")
        words += line.split()
    return words[:words.index(";")]


def read_layout(path):
    """Die, components and pins of a DEF, without reading the routing after them."""
    if not os.path.isfile(path):
        raise LayoutError(f"missing file {path}")
    layout = {"units": None, "die": None, "components": [], "pins": []}
    sections = set()
    with open(path) as handle:
        while len(sections) < 2:
            line = handle.readline()
            if not line:
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                while True:
                    line = handle.readline()
                    if not line:
                        raise LayoutError(f"no END {section}")
                    if line.split()[:2] == ["END", section]:
                        break
                    if not line.strip():
                        continue
                    item = statement_words(handle, line)
                    if item[0] != "-":
                        raise LayoutError(f"unexpected '{' '.join(item[:3])}' in {section}")
                    if section == "COMPONENTS":
                        layout["components"].append(component(item))
                    else:
                        layout["pins"].append(pin(item))
                sections.add(section)
    if layout["units"] is None or layout["die"] is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if "COMPONENTS" not in sections:
        raise LayoutError(f"{path}: no COMPONENTS section")
    return layout


def component(item):
    entry = {"name": item[1].replace("\\", ""), "master": item[2], "source": "", "status": "UNPLACED",
             "x": 0, "y": 0, "orient": "N"}
    for at, word in enumerate(item):
        if word == "SOURCE":
            entry["source"] = item[at + 1]
        elif word in ("PLACED", "FIXED", "COVER"):
            entry["status"] = word
            entry["x"], entry["y"] = int(item[at + 2]), int(item[at + 3])
            entry["orient"] = item[at + 5]
    return entry


def pin(item):
    entry = {"name": item[1], "layer": "", "box": (0, 0, 0, 0), "x": None, "y": None, "use": "SIGNAL"}
    for at, word in enumerate(item):
        if word == "USE":
            entry["use"] = item[at + 1]
        elif word == "LAYER" and not entry["layer"]:
            entry["layer"] = item[at + 1]
            entry["box"] = (int(item[at + 3]), int(item[at + 4]), int(item[at + 7]), int(item[at + 8]))
        elif word in ("PLACED", "FIXED", "COVER") and entry["x"] is None:
            entry["x"], entry["y"] = int(item[at + 2]), int(item[at + 3])
    return entry


def family(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def cell_kind(entry, masters):
    """Kind of one component, or None where no rule knows it."""
    if entry["master"] not in masters:
        return None
    lef_class = masters[entry["master"]]["class"]
    name = entry["name"]
    cell = family(entry["master"])
    if lef_class == "BLOCK":
        return "macro"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if name.startswith("spare"):
        return "spare"
    if CLOCK_GATE.match(cell):
        return "clock"
    if BUFFERS.match(cell):
        if CLOCK_NAMES.search(name):
            return "clock"
        if HOLD_NAMES.match(name):
            return "hold"
        if REPAIR_NAMES.search(name):
            return "repair"
        if LOGIC_NAMES.match(name):
            return "logic"
        # the repair names some buffers after their load, such as those
        # between tie cells and macro inputs
        if entry["source"] == "TIMING":
            return "repair"
        if name.startswith("u_"):
            return "logic"
        return None
    if LOGIC.match(cell):
        return "logic"
    return None


def classify(layout, masters):
    counts = {kind: 0 for kind in PLACED_KINDS + ("fill", "macro")}
    unknown = []
    unplaced = []
    for entry in layout["components"]:
        kind = cell_kind(entry, masters)
        if kind is None:
            unknown.append(entry)
            continue
        entry["kind"] = kind
        if entry["status"] == "UNPLACED":
            unplaced.append(entry)
            continue
        counts[kind] += 1
    return counts, unknown, unplaced


def main():
    parser = argparse.ArgumentParser(description="placed cells of a layout by kind")
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    try:
        masters = read_masters(kit_lefs(args.platform))
        layout = read_layout(args.def_file)
        counts, unknown, unplaced = classify(layout, masters)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {CHECK}: cannot run: {error}")
        return 2

    failures = []
    for entry in unknown[:10]:
        failures.append(f"no kind for {entry['name']} ({entry['master']})")
    if len(unknown) > 10:
        failures.append(f"{len(unknown) - 10} more instances have no kind")
    for entry in unplaced[:10]:
        failures.append(f"{entry['name']} ({entry['master']}) is not placed")
    if len(unplaced) > 10:
        failures.append(f"{len(unplaced) - 10} more instances are not placed")
    placed = sum(counts[kind] for kind in PLACED_KINDS)
    if placed == 0:
        failures.append("no placed standard cells")

    print(f"cells of {args.def_file}")
    for kind, title in KINDS:
        print(f"  {title:<38} {counts[kind]:>8,}")
    print(f"  {'placed standard cells':<38} {placed:>8,}")
    print(f"  {'fill and decap (not counted)':<38} {counts['fill']:>8,}")
    print(f"  {'macros':<38} {counts['macro']:>8,}")
    figure = f"{placed:,} placed standard cells ({counts['hold']:,} hold buffers) and {counts['macro']} macros"
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FAIL {CHECK}: {len(failures)} {'problem' if len(failures) == 1 else 'problems'}, {figure}")
        return 1
    print(f"PASS {CHECK}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
