#!/usr/bin/env python3
import argparse
import os
import re
import sys

from rev2_pins import DefError, pin_shapes, side, statements

CHECK = "handoff_abstract"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY = ("POWER", "GROUND")


def read_lef(path, units):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise DefError(f"{path} has no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise DefError(f"{path} has no SIZE")
    scale = lambda value: round(float(value) * units)
    abstract = {"name": macro.group(1), "die": (0, 0, scale(size.group(1)), scale(size.group(2))),
                "pins": {}, "obstructions": {}}
    for name, pin in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        abstract["pins"][name] = {"direction": direction.group(1) if direction else None,
                                  "use": use.group(1) if use else "SIGNAL",
                                  "shapes": shapes(pin, scale, f"pin {name}")}
    obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.M | re.S)
    if obstruction:
        for layer, x0, y0, x1, y1 in shapes(obstruction.group(1), scale, "OBS"):
            abstract["obstructions"].setdefault(layer, []).append((x0, y0, x1, y1))
    return abstract


# a later release of the same outline: the top sees exactly the same block
def against_release(earlier_path, later_path, failures):
    earlier = read_lef(earlier_path, 1000)
    later = read_lef(later_path, 1000)
    if later["name"] != earlier["name"] or later["die"] != earlier["die"]:
        failures.append(f"macro {later['name']} {later['die']} differs from {earlier['name']} {earlier['die']}")
    for name in sorted(set(earlier["pins"]) | set(later["pins"])):
        if name not in later["pins"]:
            failures.append(f"pin {name} is missing")
        elif name not in earlier["pins"]:
            failures.append(f"pin {name} is new")
        elif later["pins"][name] != earlier["pins"][name]:
            failures.append(f"pin {name} differs: {sorted(earlier['pins'][name]['shapes'])[:1]} "
                            f"{earlier['pins'][name]['use']}, now {sorted(later['pins'][name]['shapes'])[:1]} "
                            f"{later['pins'][name]['use']}")
    for layer in sorted(set(earlier["obstructions"]) | set(later["obstructions"])):
        if sorted(earlier["obstructions"].get(layer, [])) != sorted(later["obstructions"].get(layer, [])):
            failures.append(f"obstructions on {layer} differ")
    supply = sum(1 for pin in later["pins"].values() if pin["use"] in SUPPLY)
    return (f"{len(later['pins']) - supply} signal and {supply} supply pins, die and obstructions "
            f"compared with {os.path.basename(os.path.dirname(os.path.abspath(earlier_path)))}")


def shapes(text, scale, owner):
    found = set()
    layer = None
    words = text.replace(";", " ; ").split()
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("PORT", "END"):
            layer = None if word == "END" else layer
            at += 1
        elif word in ("DIRECTION", "USE", "SHAPE") and words[at + 2] == ";":
            at += 3
        elif word == "LAYER" and words[at + 2] == ";":
            layer = words[at + 1]
            at += 3
        elif word == "RECT" and layer is not None and words[at + 5] == ";":
            x0, y0, x1, y1 = map(scale, words[at + 1:at + 5])
            found.add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            at += 6
        else:
            raise DefError(f"{owner}: '{' '.join(words[at:at + 4])}' is not read")
    return found


def read_def_pins(path):
    units = die = None
    section = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if inside:
                section.append(line)
                if line.startswith("END PINS"):
                    break
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif re.match(r"PINS \d+ ;", line):
                inside = True
    if units is None or die is None or not section:
        raise DefError(f"{path} has no UNITS, DIEAREA or PINS")
    text = re.sub(r"#[^\n]*", " ", "".join(section))
    words = re.sub(r"([()])", r" \1 ", text).split()
    pins = {}
    for item in statements(words, 0, "PINS")[0]:
        direction = item[item.index("DIRECTION") + 1] if "DIRECTION" in item else None
        use = item[item.index("USE") + 1] if "USE" in item else "SIGNAL"
        moved = {(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                 for layer, x0, y0, x1, y1 in pin_shapes(item)}
        pins[item[0]] = {"direction": direction, "use": use, "shapes": moved}
    return units, (0, 0, die[2] - die[0], die[3] - die[1]), pins


def covers(rectangles, die):
    xs = sorted({value for rectangle in rectangles for value in (rectangle[0], rectangle[2])} | {die[0], die[2]})
    ys = sorted({value for rectangle in rectangles for value in (rectangle[1], rectangle[3])} | {die[1], die[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 <= die[0] or x0 >= die[2] or y1 <= die[1] or y0 >= die[3]:
                continue
            if not any(r[0] <= x0 and r[2] >= x1 and r[1] <= y0 and r[3] >= y1 for r in rectangles):
                return False
    return True


def against_layout(lef_path, def_path, failures):
    units, die, layout = read_def_pins(def_path)
    abstract = read_lef(lef_path, units)
    if abstract["name"] != "qujing":
        failures.append(f"the LEF's macro is {abstract['name']}")
    if abstract["die"] != die:
        failures.append(f"LEF size {abstract['die'][2:]} differs from the die {die[2:]}")
    for name in sorted(set(layout) - set(abstract["pins"])):
        failures.append(f"pin {name} of the layout is missing in the LEF")
    for name in sorted(set(abstract["pins"]) - set(layout)):
        failures.append(f"the LEF has a pin {name} that the layout has not")
    for name in sorted(set(layout) & set(abstract["pins"])):
        pin, other = layout[name], abstract["pins"][name]
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                failures.append(f"pin {name}: {key} {other[key]} in the LEF, {pin[key]} in the layout")
        if pin["shapes"] != other["shapes"]:
            moved = sorted(other["shapes"] - pin["shapes"])[:1] or sorted(pin["shapes"] - other["shapes"])[:1]
            failures.append(f"pin {name}: shapes differ from the layout's, such as {moved}")
    for layer in SIGNAL_LAYERS:
        if not covers(abstract["obstructions"].get(layer, []), die):
            failures.append(f"the obstructions on {layer} leave part of the die open")
    supply = [pin for pin in layout.values() if pin["use"] in SUPPLY]
    return (f"{len(layout) - len(supply)} pins and {len(supply)} supply pins "
            f"({sum(len(pin['shapes']) for pin in supply)} shapes) compared with the layout, "
            f"obstructions over the die on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} "
            f"({len(abstract['obstructions'])} layers obstructed)")


# rev2 keeps the base's west, north and south pins and gives up an east strip
def against_base(base_path, rev2_path, failures):
    base = read_lef(base_path, 1000)
    rev2 = read_lef(rev2_path, 1000)
    width = rev2["die"][2]
    kept = 0
    for name, pin in sorted(base["pins"].items()):
        if pin["use"] in SUPPLY:
            continue
        if not pin["shapes"]:
            failures.append(f"base pin {name} has no shape")
            continue
        where = side(pin["shapes"], base["die"])
        if where not in ("west", "north", "south"):
            failures.append(f"base pin {name} is on the {where} side")
            continue
        if max(shape[3] for shape in pin["shapes"]) > width:
            failures.append(f"base pin {name} lies in the east strip given up by rev2")
        kept += 1
        other = rev2["pins"].get(name)
        if other is None:
            failures.append(f"pin {name} is missing in rev2")
        elif other["shapes"] != pin["shapes"] or other["direction"] != pin["direction"]:
            failures.append(f"pin {name} ({where}) moved: base {sorted(pin['shapes'])[:1]}, "
                            f"rev2 {sorted(other['shapes'])[:1]}")
    for name, pin in sorted(rev2["pins"].items()):
        if pin["use"] in SUPPLY:
            continue
        if name not in base["pins"]:
            failures.append(f"rev2 has an extra pin {name}")
        if not pin["shapes"]:
            continue
        if max(shape[3] for shape in pin["shapes"]) > width or side(pin["shapes"], rev2["die"]) == "east":
            failures.append(f"rev2 pin {name} is on the east edge or beyond")
    strip = base["die"][2] - width
    return (f"{kept} west, north and south pins compared with the base, "
            f"east strip of {strip / 1000:.3f} um ({100.0 * strip / base['die'][2]:.1f}% of the width)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("layout", nargs="?", help="DEF of the delivered layout")
    parser.add_argument("--base", help="base LEF, to hold a rev2 LEF to")
    parser.add_argument("--same-as", help="LEF of an earlier release, which must equal this one")
    options = parser.parse_args()
    if [bool(options.layout), bool(options.base), bool(options.same_as)].count(True) != 1:
        parser.error("give one of the layout DEF, --base or --same-as")

    failures = []
    try:
        for path in (options.lef, options.layout or options.base or options.same_as):
            if not os.path.isfile(path):
                raise DefError(f"missing file {path}")
        if options.base:
            figure = against_base(options.base, options.lef, failures)
        elif options.same_as:
            figure = against_release(options.same_as, options.lef, failures)
        else:
            figure = against_layout(options.lef, options.layout, failures)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {CHECK}: cannot run: {error}")
        return 2

    for failure in failures[:30]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL {CHECK}: {len(failures)} {'problem' if len(failures) == 1 else 'problems'}, {figure}")
        return 1
    print(f"PASS {CHECK}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
