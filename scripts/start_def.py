#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal

CELL = re.compile(r"^ {3}\* - (.*)$|^ {5}- ?(.*)$")
BUS = re.compile(r"^``(\w+)\[(\d+)\]`` to ``\[(\d+)\]``$")
SINGLE = re.compile(r"^``([\w\[\]]+)``$")
SPAN = re.compile(r"^(\d+\.\d+)(?: to (\d+\.\d+))?$")
SIZE = re.compile(r"(\d+\.\d+) x (\d+\.\d+) um on (\w+)")
COUNT = re.compile(r"The block has (\d+) signal pins")
SETTING = re.compile(r"^export\s+(\w+)\s*=\s*(\S+)\s*$")


class StartError(Exception):
    pass


def database_units(units, text, what):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        raise StartError(f"{what} {text} um is off the {1 / Decimal(units)} um grid")
    return int(value)


def flow_settings(path, names):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = SETTING.match(line)
            if match and match.group(1) in names:
                found[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in found]
    if missing:
        raise StartError(f"{path}: no plain setting of {', '.join(missing)}")
    return found


def lef_units(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["DATABASE", "MICRONS"]:
                return int(words[2])
    raise StartError(f"{path}: no DATABASE MICRONS")


def lef_site(path, name):
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["SITE", name]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return words[1], words[3]
            elif inside and words[:1] == ["END"]:
                break
    raise StartError(f"{path}: no size of site {name}")


def read_tables(path):
    """The opening paragraph and each list-table of the pin notes, as lists of rows keyed by header."""
    tables = {}
    paragraph = []
    title = None
    rows = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith(".. list-table::"):
            title = line.split("::", 1)[1].strip()
            rows = []
            tables[title] = rows
            continue
        if title is None:
            if line and not line[0].isspace() and not line.startswith(".."):
                paragraph.append(line)
            continue
        match = CELL.match(line)
        if match and match.group(1) is not None:
            rows.append([match.group(1).strip()])
        elif match:
            rows[-1].append(match.group(2).strip())
    keyed = {}
    for title, rows in tables.items():
        if not rows:
            raise StartError(f"{path}: table '{title}' is empty")
        header = rows[0]
        for row in rows[1:]:
            if len(row) != len(header):
                raise StartError(f"{path}: table '{title}' row {row[0]} has {len(row)} cells, not {len(header)}")
        keyed[title] = [dict(zip(header, row)) for row in rows[1:]]
    return " ".join(paragraph), keyed


def find_table(tables, start, path):
    for title, rows in tables.items():
        if title.startswith(start):
            return rows
    raise StartError(f"{path}: no table '{start}'")


def run_positions(text, count, pitch, units, name):
    """Pin centres of one table row, in database units."""
    span = SPAN.match(text)
    if not span:
        raise StartError(f"pin {name}: cannot read position '{text}'")
    first = database_units(units, span.group(1), f"pin {name}")
    if count == 1:
        if span.group(2) or pitch:
            raise StartError(f"pin {name}: a single pin with a span or pitch")
        return [first]
    if not pitch:
        raise StartError(f"pin {name}: a run of {count} pins without a pitch")
    step = database_units(units, pitch, f"pitch of {name}")
    positions = [first + index * step for index in range(count)]
    if positions[-1] != database_units(units, span.group(2), f"pin {name}"):
        raise StartError(f"pin {name}: {count} pins at {pitch} um from {span.group(1)} do not end at {span.group(2)}")
    return positions


def signal_pins(paragraph, rows, units, die, outline):
    sizes = {layer: (width, height) for width, height, layer in SIZE.findall(paragraph)}
    pins = []
    for row in rows:
        bus = BUS.match(row["pin"])
        single = SINGLE.match(row["pin"])
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            names = [f"{bus.group(1)}[{index}]" for index in range(first, last + 1)]
        elif single:
            names = [single.group(1)]
        else:
            raise StartError(f"cannot read pin name {row['pin']}")
        if row["layer"] not in sizes:
            raise StartError(f"pin {names[0]}: the notes give no pin size on {row['layer']}")
        width, height = (database_units(units, value, f"{row['layer']} pin size") for value in sizes[row["layer"]])
        positions = run_positions(row[outline], len(names), row["pitch"], units, names[0])
        for name, position in zip(names, positions):
            pins.append(pin_shape(name, row["dir"], row["edge"], row["layer"], position, width, height, die))
    return pins


def pin_shape(name, direction, edge, layer, position, width, height, die):
    """One signal pin, its origin at the centre of its shape, with one side on the die edge."""
    right, top = die
    if direction not in ("input", "output", "inout"):
        raise StartError(f"pin {name}: direction {direction}")
    if edge == "west":
        origin = (width // 2, position)
    elif edge == "east":
        origin = (right - width // 2, position)
    elif edge == "south":
        origin = (position, height // 2)
    elif edge == "north":
        origin = (position, top - height // 2)
    else:
        raise StartError(f"pin {name}: edge {edge}")
    if width % 2 or height % 2:
        raise StartError(f"pin {name}: a {width} x {height} shape has no centre on the grid")
    box = (-width // 2, -height // 2, width // 2, height // 2)
    return {"name": name, "direction": direction.upper(), "layer": layer, "origin": origin, "boxes": [box]}


def supply_pins(rows, units, outline):
    pins = []
    uses = {"VDD": "POWER", "VSS": "GROUND"}
    for row in rows:
        if row["outline"] != outline:
            continue
        if row["net"] not in uses:
            raise StartError(f"supply net {row['net']} is neither VDD nor VSS")
        name = row["net"]
        count = int(row["straps"])
        centres = run_positions(row["x"], count, row["pitch"], units, name)
        width = database_units(units, row["width"], f"strap width of {name}")
        span = SPAN.match(row["y"])
        if not span or not span.group(2):
            raise StartError(f"{name}: cannot read strap span '{row['y']}'")
        bottom = database_units(units, span.group(1), f"strap of {name}")
        length = database_units(units, span.group(2), f"strap of {name}") - bottom
        if width % 2:
            raise StartError(f"{name}: strap width {row['width']} has no centre on the grid")
        origin = (centres[0], bottom)
        boxes = [(centre - centres[0] - width // 2, 0, centre - centres[0] + width // 2, length) for centre in centres]
        pins.append({"name": name, "direction": "INOUT", "use": uses[name], "layer": row["layer"],
                     "origin": origin, "boxes": boxes})
    if sorted(pin["name"] for pin in pins) != ["VDD", "VSS"]:
        raise StartError(f"the supply table has no VDD and VSS pair for {outline}")
    return pins


def rows_of(core, site_name, site, orientations=("N", "FS")):
    left, bottom, right, top = core
    site_width, site_height = site
    if (right - left) % site_width or (top - bottom) % site_height:
        raise StartError(f"core {core} is not a whole number of {site_width} x {site_height} sites")
    sites = (right - left) // site_width
    count = (top - bottom) // site_height
    return [f"ROW ROW_{index} {site_name} {left} {bottom + index * site_height} {orientations[index % 2]} "
            f"DO {sites} BY 1 STEP {site_width} 0 ;" for index in range(count)]


# the 16 macros by their RTL hierarchy (rtl/qujing.sv and the units'
# generate blocks), unplaced, since the frozen items compare no cell
MACROS = [
    *(f"u_gram_ingest.g_bank\\[{index}\\].u_bank.u_macro fakeram_256x64" for index in range(8)),
    *(f"u_cholesky_update.g_table\\[{index}\\].u_gain_table.u_macro fakeram_256x128" for index in range(2)),
    *(f"u_search_control.g_stack\\[{index}\\].u_stack.u_macro fakeram_256x128" for index in range(4)),
    *(f"u_report_assembly.g_buffer\\[{index}\\].u_buffer.u_macro fakeram7_128x64" for index in range(2)),
]


def write_def(path, design, units, die, rows, signals, supplies):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
        *rows,
        f"COMPONENTS {len(MACROS)} ;",
        *(f"    - {macro} + UNPLACED ;" for macro in MACROS),
        "END COMPONENTS",
        f"PINS {len(signals) + len(supplies)} ;",
    ]
    for pin in sorted(supplies + signals, key=lambda pin: pin["name"]):
        special = " + SPECIAL" if "use" in pin else ""
        lines.append(f"    - {pin['name']} + NET {pin['name']}{special} + DIRECTION {pin['direction']} "
                     f"+ USE {pin.get('use', 'SIGNAL')}")
        lines.append("      + PORT")
        for x1, y1, x2, y2 in pin["boxes"]:
            lines.append(f"        + LAYER {pin['layer']} ( {x1} {y1} ) ( {x2} {y2} )")
        lines.append(f"        + FIXED ( {pin['origin'][0]} {pin['origin'][1]} ) N ;")
    lines.append("END PINS")
    lines.append(f"SPECIALNETS {len(supplies)} ;")
    for pin in supplies:
        lines.append(f"    - {pin['name']} ( PIN {pin['name']} ) + USE {pin['use']} ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(signals)} ;")
    for pin in signals:
        lines.append(f"    - {pin['name']} ( PIN {pin['name']} ) + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="DEF of the base outline's die, rows and pins, from the pin notes")
    parser.add_argument("--pins", default="doc/pins.rst")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    outline = "base"

    try:
        settings = flow_settings(arguments.config, ["DESIGN_NAME", "BASE_DIE_WIDTH", "DIE_HEIGHT", "CORE_MARGIN"])
        units = lef_units(arguments.tech_lef)
        die = (database_units(units, settings["BASE_DIE_WIDTH"], "die width"),
               database_units(units, settings["DIE_HEIGHT"], "die height"))
        margin = database_units(units, settings["CORE_MARGIN"], "core margin")
        core = (margin, margin, die[0] - margin, die[1] - margin)
        site = tuple(database_units(units, value, "site size") for value in lef_site(arguments.cell_lef, arguments.site))
        rows = rows_of(core, arguments.site, site)

        paragraph, tables = read_tables(arguments.pins)
        signals = signal_pins(paragraph, find_table(tables, "Signal pins", arguments.pins), units, die, outline)
        supplies = supply_pins(find_table(tables, "Supply pins", arguments.pins), units, outline)
        stated = COUNT.search(paragraph)
        if not stated or int(stated.group(1)) != len(signals):
            raise StartError(f"{arguments.pins}: {len(signals)} signal pins in the table, the text says "
                             f"{stated.group(1) if stated else 'nothing'}")
        names = [pin["name"] for pin in signals]
        if len(set(names)) != len(names):
            raise StartError(f"{arguments.pins}: a pin is listed twice")

        write_def(arguments.out, settings["DESIGN_NAME"], units, die, rows, signals, supplies)
    except KeyError as error:
        print(f"start_def: {arguments.pins}: a table has no column {error}", file=sys.stderr)
        return 1
    except (StartError, OSError) as error:
        print(f"start_def: {error}", file=sys.stderr)
        return 1

    print(f"start_def: {arguments.out}: {len(signals)} signal pins, {len(rows)} rows of "
          f"{(core[2] - core[0]) // site[0]} sites, die {die[0] / units} x {die[1] / units} um", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
