#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from cell_count import LayoutError, classify, kit_lefs, read_layout, read_masters

ROLES = (
    (r"^u_gram_ingest\.g_bank\[(\d)\]\.u_bank\.u_macro$", "Gram bank {}"),
    (r"^u_cholesky_update\.g_table\[(\d)\]\.u_gain_table\.u_macro$", "beam-gain table {}"),
    (r"^u_search_control\.g_stack\[(\d)\]\.u_stack\.u_macro$", "candidate stack {}"),
    (r"^u_report_assembly\.g_buffer\[(\d)\]\.u_buffer\.u_macro$", "report buffer {}"),
)

PIN_GROUPS = (
    (r"^gram_", "Gram stream"),
    (r"^(reg_|clk_reg|rst_reg_n)", "register port"),
    (r"^(scan_|test_mode)", "scan"),
    (r"^(clk_core|rst_core_n)", "clock"),
    (r"^rpt_", "report stream"),
)

# layer, fill, outline and legend text of each kind (fill and decap are not drawn)
STYLES = {
    "logic": (1, "#8fa9c8", None, "logic and registers"),
    "clock": (2, "#e8590c", None, "clock tree and gates"),
    "hold": (3, "#2b9348", None, "hold buffers"),
    "repair": (4, "#9c36b5", None, "other buffers"),
    "tap": (5, "#d6dae0", None, None),
    "spare": (6, "#f0c000", None, "spare cells"),
    "macro": (10, "#f3ead2", "#5c4a1e", "SRAM macro"),
    "die": (11, "#eef0f3", "#707070", None),
    "pin": (12, "#c92a2a", None, "pins"),
    "label": (13, "#3b2f12", None, None),
    "text": (14, "#303030", None, None),
}
DRAW_ORDER = ("die", "tap", "logic", "repair", "hold", "clock", "spare", "macro", "pin", "label", "text")


def role(name):
    for pattern, title in ROLES:
        match = re.match(pattern, name)
        if match:
            return title.format(match.group(1))
    return None


def pin_group(name):
    for pattern, title in PIN_GROUPS:
        if re.match(pattern, name):
            return title
    return None


def cell_box(entry, masters, units):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = entry["x"] / units
    y = entry["y"] / units
    return db.DBox(x, y, x + width, y + height)


def glyphs(text, size):
    """Text as polygons with a cap height of size um, centred on the origin."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, size / generator.dheight() / 0.875, False, 0.012 * size, -0.05)
    box = region.bbox()
    return region.moved(-box.center().x, -box.center().y)


def put_text(cell, layer, text, x, y, size, angle=0, anchor="center"):
    region = glyphs(text, size)
    if anchor == "left":
        region.move(-region.bbox().left, 0)
    region.transform(db.ICplxTrans(1.0, angle, False, int(round(x * 1000)), int(round(y * 1000))))
    cell.shapes(layer).insert(region)


def splits(words):
    yield [" ".join(words)]
    for cut in range(1, len(words)):
        yield [" ".join(words[:cut]), " ".join(words[cut:])]
    for first in range(1, len(words)):
        for second in range(first + 1, len(words)):
            yield [" ".join(words[:first]), " ".join(words[first:second]), " ".join(words[second:])]


def put_label(cell, layer, title, box, largest, margin=1.2, spacing=0.45):
    """The largest lines of title that fit in box, read across or up the box."""
    best = None
    for lines in splits(title.split()):
        for angle in (0, 90):
            across, along = (box.width(), box.height()) if angle == 0 else (box.height(), box.width())
            wide = max(glyphs(line, 1.0).bbox().width() for line in lines) / 1000
            tall = len(lines) + spacing * (len(lines) - 1)
            size = min(largest, (across - 2 * margin) / wide, (along - 2 * margin) / tall)
            if best is None or size > best[0] + 0.05:
                best = (size, lines, angle)
    size, lines, angle = best
    center = box.center()
    step = size * (1 + spacing)
    for row, line in enumerate(lines):
        offset = ((len(lines) - 1) / 2 - row) * step
        if angle == 0:
            put_text(cell, layer, line, center.x, center.y + offset, size)
        else:
            put_text(cell, layer, line, center.x - offset, center.y, size, angle=90)


def main():
    parser = argparse.ArgumentParser(description="PNG of a layout with its macros and cells by kind")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    try:
        masters = read_masters(kit_lefs(args.platform))
        design = read_layout(args.def_file)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"layout picture: {error}")
        return 2
    counts, unknown, _ = classify(design, masters)
    if unknown:
        print(f"layout picture: {len(unknown)} instances have no kind, such as {unknown[0]['name']}")
        return 1
    units = design["units"]
    die = db.DBox(*(value / units for value in design["die"]))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(style[0], 0) for kind, style in STYLES.items()}
    top.shapes(layers["die"]).insert(die)

    # cells by kind, macros with their role
    labels = []
    for entry in design["components"]:
        kind = entry["kind"]
        if kind == "fill":
            continue
        box = cell_box(entry, masters, units)
        top.shapes(layers[kind]).insert(box)
        if kind == "macro":
            title = role(entry["name"])
            if title is None:
                print(f"layout picture: no role for macro {entry['name']}")
                return 1
            labels.append((title, box))
    for title, box in labels:
        put_label(top, layers["label"], title, box, 5.0)

    # pins as ticks out of their edge, and the name of each group
    tick = 2.4
    groups = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        x, y = pin["x"] / units, pin["y"] / units
        edges = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(edges, key=edges.get)
        if edge == "west":
            mark = db.DBox(die.left - tick, y - 0.2, die.left, y + 0.2)
        elif edge == "east":
            mark = db.DBox(die.right, y - 0.2, die.right + tick, y + 0.2)
        elif edge == "south":
            mark = db.DBox(x - 0.2, die.bottom - tick, x + 0.2, die.bottom)
        else:
            mark = db.DBox(x - 0.2, die.top, x + 0.2, die.top + tick)
        top.shapes(layers["pin"]).insert(mark)
        group = pin_group(pin["name"])
        if group is None:
            print(f"layout picture: no group for pin {pin['name']}")
            return 1
        groups.setdefault((group, edge), []).append(x if edge in ("north", "south") else y)
    text_size = 3.6
    for (group, edge), places in groups.items():
        middle = (min(places) + max(places)) / 2
        if edge == "west":
            put_text(top, layers["text"], group, die.left - tick - 0.8 * text_size, middle, text_size, angle=90)
        elif edge == "east":
            put_text(top, layers["text"], group, die.right + tick + 0.8 * text_size, middle, text_size, angle=270)
        elif edge == "south":
            put_text(top, layers["text"], group, middle, die.bottom - tick - 0.9 * text_size, text_size)
        else:
            put_text(top, layers["text"], group, middle, die.top + tick + 0.9 * text_size, text_size)

    # legend under the die
    legend_y = die.bottom - tick - 3.6 * text_size
    shown = [kind for kind in ("logic", "clock", "hold", "repair", "spare") if counts[kind]] + ["macro", "pin"]
    entries = [(kind, STYLES[kind][3]) for kind in shown]
    widths = [glyphs(title, text_size).bbox().width() / 1000 for _, title in entries]
    gap = max(5.0, (die.width() - sum(widths) - 4.2 * len(entries)) / (len(entries) - 1))
    x = die.left
    for (kind, title), width in zip(entries, widths):
        top.shapes(layers[kind]).insert(db.DBox(x, legend_y - 1.4, x + 2.8, legend_y + 1.4))
        put_text(top, layers["text"], title, x + 4.2, legend_y, text_size, anchor="left")
        x += 4.2 + width + gap

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for kind in DRAW_ORDER:
        number, fill, outline, _ = STYLES[kind]
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int((outline or fill)[1:], 16)
        node.dither_pattern = 0
        node.width = 1 if outline else 0
        view.insert_layer(view.end_layers(), node)

    extent = top.dbbox()
    margin = 2.0
    frame = db.DBox(extent.left - margin, extent.bottom - margin, extent.right + margin, extent.top + margin)
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, frame, False)
    placed = sum(counts[kind] for kind in ("logic", "clock", "hold", "repair", "tap", "spare"))
    print(f"layout picture: {args.png}, {args.width} x {height} px, {placed:,} cells and {counts['macro']} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
