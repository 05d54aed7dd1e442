#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}
HEADER = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
BUS = re.compile(r"^(.*)\[(\d+)\]$")


class DefError(Exception):
    pass


def read_pins(path):
    """Die box, database units and {pin: {direction, special, shapes}} of one DEF."""
    units = die = None
    pins = {}
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise DefError(f"{path}: die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                add_pin(path, " ".join(statement), pins)
                statement = []
    if units is None or die is None or not pins:
        raise DefError(f"{path}: no units, die area or pins")
    if statement:
        raise DefError(f"{path}: unfinished pin statement: {' '.join(statement)[:80]}")
    return die, units, pins


def add_pin(path, text, pins):
    header = HEADER.match(text)
    placed = PLACED.search(text)
    direction = DIRECTION.search(text)
    if not header or not placed or not direction:
        raise DefError(f"{path}: cannot read pin statement: {text[:80]}")
    if text.count("+ PORT") > 1:
        raise DefError(f"{path}: pin {header.group(1)} has several ports")
    x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
    if orientation not in ORIENTATIONS:
        raise DefError(f"{path}: pin {header.group(1)} has orientation {orientation}")
    a, b, c, d = ORIENTATIONS[orientation]
    shapes = []
    for layer, *corners in LAYER.findall(text):
        x1, y1, x2, y2 = (int(value) for value in corners)
        xs = sorted((x + a * x1 + b * y1, x + a * x2 + b * y2))
        ys = sorted((y + c * x1 + d * y1, y + c * x2 + d * y2))
        shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    if not shapes:
        raise DefError(f"{path}: pin {header.group(1)} has no shape")
    pins[header.group(1)] = {
        "direction": direction.group(1).lower(),
        "special": "+ SPECIAL" in text,
        "shapes": shapes,
    }


def edge_of(die, shape):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = die
    if x1 == left:
        return "west", (y1 + y2) / 2
    if x2 == right:
        return "east", (y1 + y2) / 2
    if y2 == top:
        return "north", (x1 + x2) / 2
    if y1 == bottom:
        return "south", (x1 + x2) / 2
    raise DefError(f"pin shape {shape} does not touch the die edge")


def signal_pins(die, pins):
    found = {}
    for name, pin in pins.items():
        if pin["special"]:
            continue
        if len(pin["shapes"]) != 1:
            raise DefError(f"pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge, position = edge_of(die, shape)
        found[name] = {"direction": pin["direction"], "edge": edge, "layer": shape[0], "position": position}
    return found


def bus_key(name):
    match = BUS.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def microns(value, units):
    return f"{value / units:.3f}"


def runs(names, base, rev2):
    """Rows of one bus: pins in index order whose positions step by one pitch in both outlines."""
    rows = []
    for name in names:
        if rows:
            last = rows[-1]
            step = (base[name]["position"] - base[last[-1]]["position"],
                    rev2[name]["position"] - rev2[last[-1]]["position"])
            same = all(base[name][key] == base[last[0]][key] for key in ("direction", "edge", "layer"))
            consecutive = bus_key(name)[1] == bus_key(last[-1])[1] + 1
            if same and consecutive and step[0] != 0 and (len(last) == 1 or step == pitch_of(last, base, rev2)):
                last.append(name)
                continue
        rows.append([name])
    return rows


def pitch_of(row, base, rev2):
    return (base[row[1]]["position"] - base[row[0]]["position"], rev2[row[1]]["position"] - rev2[row[0]]["position"])


def label(row):
    if len(row) == 1:
        return f"``{row[0]}``"
    bus, first = bus_key(row[0])
    return f"``{bus}[{first}]`` to ``[{bus_key(row[-1])[1]}]``"


def span(row, pins, units):
    first = microns(pins[row[0]]["position"], units)
    if len(row) == 1:
        return first
    return f"{first} to {microns(pins[row[-1]]['position'], units)}"


def signal_table(units, base, rev2):
    if set(base) != set(rev2):
        raise DefError(f"the outlines have different pins: {sorted(set(base) ^ set(rev2))[:5]}")
    for name in base:
        for key in ("direction", "edge", "layer"):
            if base[name][key] != rev2[name][key]:
                raise DefError(f"pin {name}: {key} is {base[name][key]} in base and {rev2[name][key]} in rev2")
    buses = {}
    for name in base:
        buses.setdefault(bus_key(name)[0], []).append(name)
    rows = []
    for names in buses.values():
        rows.extend(runs(sorted(names, key=lambda name: bus_key(name)[1] or 0), base, rev2))
    edges = ["west", "north", "south", "east"]
    rows.sort(key=lambda row: (edges.index(base[row[0]]["edge"]), base[row[0]]["position"]))

    lines = [
        ".. list-table:: Signal pins, centre of the pin shape along its edge in um from the die's lower left corner",
        "   :header-rows: 1",
        "   :widths: 30 8 8 7 18 18 11",
        "",
        "   * - pin",
        "     - dir",
        "     - edge",
        "     - layer",
        "     - base",
        "     - rev2",
        "     - pitch",
    ]
    for row in rows:
        pin = base[row[0]]
        pitch = ""
        if len(row) > 1:
            base_pitch, rev2_pitch = pitch_of(row, base, rev2)
            pitch = microns(base_pitch, units)
            if rev2_pitch != base_pitch:
                pitch += f" / {microns(rev2_pitch, units)}"
        lines += [
            f"   * - {label(row)}",
            f"     - {pin['direction']}",
            f"     - {pin['edge']}",
            f"     - {pin['layer']}",
            f"     - {span(row, base, units)}",
            f"     - {span(row, rev2, units)}",
            f"     - {pitch}",
        ]
    return lines, len(base), len(rows)


def pin_sizes(units, base_pins):
    sizes = {}
    for pin in base_pins.values():
        if pin["special"]:
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        sizes.setdefault(layer, set()).add((x2 - x1, y2 - y1))
    text = []
    for layer in sorted(sizes):
        if len(sizes[layer]) != 1:
            raise DefError(f"{layer} pins have several sizes: {sorted(sizes[layer])}")
        width, height = sizes[layer].pop()
        text.append(f"{microns(width, units)} x {microns(height, units)} um on {layer}")
    return " and ".join(text)


def strap_rows(outline, units, pins):
    rows = []
    for name in sorted(pin for pin in pins if pins[pin]["special"]):
        shapes = pins[name]["shapes"]
        layers = {shape[0] for shape in shapes}
        if len(layers) != 1:
            raise DefError(f"{outline} {name}: pins on several layers {sorted(layers)}")
        widths = {shape[3] - shape[1] for shape in shapes}
        spans = {(shape[2], shape[4]) for shape in shapes}
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        steps = {second - first for first, second in zip(centres, centres[1:])}
        if len(widths) != 1 or len(spans) != 1 or len(steps) > 1:
            raise DefError(f"{outline} {name}: straps differ in width, span or pitch")
        bottom, top = spans.pop()
        rows += [
            f"   * - {outline}",
            f"     - {name}",
            f"     - {layers.pop()}",
            f"     - {len(shapes)}",
            f"     - {microns(widths.pop(), units)}",
            f"     - {microns(centres[0], units)} to {microns(centres[-1], units)}",
            f"     - {microns(steps.pop(), units) if steps else ''}",
            f"     - {microns(bottom, units)} to {microns(top, units)}",
        ]
    return rows


def main():
    parser = argparse.ArgumentParser(description="pin table of the integration notes from the DEFs of both outlines")
    parser.add_argument("base_def")
    parser.add_argument("rev2_def")
    parser.add_argument("--out", default="-")
    arguments = parser.parse_args()

    try:
        base_die, units, base_pins = read_pins(arguments.base_def)
        rev2_die, rev2_units, rev2_pins = read_pins(arguments.rev2_def)
        if rev2_units != units:
            raise DefError("the two DEFs use different units")
        base = signal_pins(base_die, base_pins)
        rev2 = signal_pins(rev2_die, rev2_pins)
        table, count, row_count = signal_table(units, base, rev2)
        sizes = pin_sizes(units, base_pins)
        straps = strap_rows("base", units, base_pins) + strap_rows("rev2", units, rev2_pins)
    except (DefError, OSError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    moved = sorted(name for name in base if base[name]["position"] != rev2[name]["position"])
    if moved:
        placement = f"These pins are placed differently in rev2: {', '.join(moved)}."
    else:
        placement = "Every signal pin has the same position in both outlines."
    text = (f"The block has {count} signal pins, each a rectangle with one side on the die edge "
            f"({sizes}, width by height). {placement} A row with a pitch stands for a run of bus pins "
            "in index order, each one pitch from the one before.")
    lines = [
        ".. Generated by scripts/pin_table.py (make pin-table) from the DEFs of the",
        "   base_eco and rev2_eco layouts. Edit the script, not this file.",
        "",
        *textwrap.wrap(text, 76),
        "",
    ]
    lines += table
    lines += [
        "",
        ".. list-table:: Supply pins, straps along the die height, x of the strap centres in um",
        "   :header-rows: 1",
        "   :widths: 10 8 8 8 10 22 10 24",
        "",
        "   * - outline",
        "     - net",
        "     - layer",
        "     - straps",
        "     - width",
        "     - x",
        "     - pitch",
        "     - y",
    ]
    lines += straps
    output = "\n".join(lines) + "\n"
    if arguments.out == "-":
        sys.stdout.write(output)
    else:
        with open(arguments.out, "w") as stream:
            stream.write(output)
    print(f"pin_table: {count} pins in {row_count} rows", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
