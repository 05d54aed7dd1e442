#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = "rev2_pins"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEPT_SIDES = ("west", "north", "south")

TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    return re.sub(r"([()])", r" \1 ", text).split()


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise DefError(f"point expected near '{' '.join(words[at:at + 4])}'")
    return int(float(words[at + 1])), int(float(words[at + 2])), at + 4


def statements(words, start, section):
    items = []
    at = start
    while at < len(words):
        if words[at] == "END" and words[at + 1] == section:
            return items, at + 2
        if words[at] != "-":
            raise DefError(f"unexpected '{words[at]}' in {section}")
        end = words.index(";", at)
        items.append(words[at + 1:end])
        at = end + 1
    raise DefError(f"no END {section}")


def pin_shapes(item):
    ports = []
    current = None
    at = 1
    while at < len(item):
        word = item[at]
        if word == "PORT" or (word == "LAYER" and current is None):
            current = {"rects": [], "origin": None}
            ports.append(current)
            if word == "PORT":
                at += 1
                continue
        if word == "LAYER":
            layer = item[at + 1]
            at += 2
            while item[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            x0, y0, at = point(item, at)
            x1, y1, at = point(item, at)
            current["rects"].append((layer, x0, y0, x1, y1))
            continue
        if word in ("POLYGON", "VIA"):
            raise DefError(f"pin {item[0]} has a {word} shape, which is not read")
        if word in ("PLACED", "FIXED", "COVER"):
            x, y, at = point(item, at + 1)
            current["origin"] = (x, y, item[at])
            at += 1
            continue
        at += 1
    shapes = set()
    for port in ports:
        if port["origin"] is None:
            continue
        x, y, orient = port["origin"]
        turn = TRANSFORMS[orient]
        for layer, x0, y0, x1, y1 in port["rects"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return shapes


def read_def(path):
    words = tokens(path)
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": []}
    sections = set()
    at = 0
    while at < len(words):
        word = words[at]
        if word == "UNITS":
            design["units"] = int(words[at + 3])
            at += 4
        elif word == "DIEAREA":
            x0, y0, at = point(words, at + 1)
            x1, y1, at = point(words, at)
            design["die"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and words[at + 2] == ";":
            sections.add(word)
            items, at = statements(words, at + 3, word)
            if word == "COMPONENTS":
                for item in items:
                    design["components"][item[0]] = item[1]
            elif word == "PINS":
                for item in items:
                    use = item[item.index("USE") + 1] if "USE" in item else "SIGNAL"
                    design["pins"][item[0]] = {"use": use, "shapes": pin_shapes(item)}
            elif word == "NETS":
                for item in items:
                    design["nets"].append(connections(item))
        else:
            at += 1
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise DefError(f"{path} has no {needed} section")
    if design["units"] is None:
        raise DefError(f"{path} has no UNITS")
    return design


def connections(item):
    terms = []
    at = 1
    while at < len(item) and item[at] == "(":
        close = item.index(")", at)
        terms.append(tuple(item[at + 1:close]))
        at = close + 1
    return item[0], terms


def side(shapes, die):
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "inside"


def logical(design):
    # nets by their terminals, since names may differ
    instances = {name: cell for name, cell in design["components"].items() if not PHYSICAL.match(cell)}
    nets = set()
    for _, terms in design["nets"]:
        kept = []
        for term in terms:
            if term[0] == "PIN":
                kept.append(("PIN", term[1]))
            elif term[0] in instances:
                kept.append(term[:2])
            elif term[0] not in design["components"]:
                raise DefError(f"net terminal on unknown instance {term[0]}")
        if kept:
            nets.add(frozenset(kept))
    return instances, nets


def as_def(path, scratch, tag):
    # a netlist is written as an unplaced DEF, so both inputs read alike
    if not path.endswith((".v", ".sv")):
        return path
    out = os.path.join(scratch, f"{tag}.def")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_design.tcl")
    environment = dict(os.environ, NETLIST=path, OUT=out)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        raise DefError(f"cannot convert {path}: {result.stdout.strip().splitlines()[-1:]}")
    return out


def compare_pins(base, rev2, failures):
    if base["die"] is None or rev2["die"] is None:
        raise DefError("a DEF without DIEAREA")
    grid = base["units"]
    kept = 0
    for name, pin in sorted(base["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            failures.append(f"base pin {name} is not placed")
            continue
        where = side(pin["shapes"], base["die"])
        if where not in KEPT_SIDES:
            failures.append(f"base pin {name} is on the {where} side")
            continue
        kept += 1
        other = rev2["pins"].get(name)
        if other is None:
            failures.append(f"pin {name} is missing in rev2")
            continue
        scale = rev2["units"] / grid
        moved = {(s[0], *(round(v * scale) for v in s[1:])) for s in pin["shapes"]}
        if moved != other["shapes"]:
            first = sorted(other["shapes"])[:1]
            failures.append(f"pin {name} ({where}) moved: base {sorted(pin['shapes'])[:1]}, rev2 {first}")
    for name, pin in rev2["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and name not in base["pins"]:
            failures.append(f"rev2 has an extra pin {name}")
    return kept


def compare_netlists(base, rev2, failures):
    base_instances, base_nets = logical(base)
    rev2_instances, rev2_nets = logical(rev2)
    for name in sorted(set(base_instances) - set(rev2_instances))[:10]:
        failures.append(f"instance {name} is missing in rev2")
    for name in sorted(set(rev2_instances) - set(base_instances))[:10]:
        failures.append(f"rev2 has an extra instance {name} ({rev2_instances[name]})")
    for name in sorted(set(base_instances) & set(rev2_instances)):
        if base_instances[name] != rev2_instances[name]:
            failures.append(f"instance {name} is {base_instances[name]} in base, {rev2_instances[name]} in rev2")
    only_base = base_nets - rev2_nets
    only_rev2 = rev2_nets - base_nets
    for net in sorted(only_base, key=sorted)[:5]:
        failures.append(f"base net {' '.join('/'.join(t) for t in sorted(net))} differs in rev2")
    if only_base or only_rev2:
        failures.append(f"{len(only_base)} base nets and {len(only_rev2)} rev2 nets have no match")
    return len(base_instances), len(base_nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="base DEF or netlist")
    parser.add_argument("rev2", help="rev2 DEF or netlist")
    parser.add_argument("--pins-only", action="store_true", help="compare pins alone, as after repair")
    options = parser.parse_args()

    failures = []
    figures = []
    try:
        for path in (options.base, options.rev2):
            if not os.path.isfile(path):
                raise DefError(f"missing file {path}")
        with tempfile.TemporaryDirectory() as scratch:
            base = read_def(as_def(options.base, scratch, "base"))
            rev2 = read_def(as_def(options.rev2, scratch, "rev2"))
        netlists = options.base.endswith((".v", ".sv")) or options.rev2.endswith((".v", ".sv"))
        if netlists:
            figures.append("netlists, so pins are not compared")
        else:
            kept = compare_pins(base, rev2, failures)
            figures.append(f"{kept} west, north and south pins")
        if options.pins_only:
            figures.append("netlist not compared")
        else:
            instances, nets = compare_netlists(base, rev2, failures)
            figures.append(f"{instances} instances and {nets} nets")
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {CHECK}: cannot run: {error}")
        return 2

    for failure in failures:
        print(f"  {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {CHECK}: {', '.join(figures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
