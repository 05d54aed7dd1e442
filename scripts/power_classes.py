#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

CHECK = "power_classes"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
DEFAULT_LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "qujing.limits.toml")

MACRO_CELLS = re.compile(r"^fakeram")
GATE_CELLS = re.compile(r"^ICGx")
BUFFER_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV)")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")
# the design has registers named hold_count, so only buffers named hold<N> are hold buffers
HOLD_NAMES = re.compile(r"^hold\d+$")
# the cell inside the RTL's clock_gate wrapper; synthesis names its own gates clockgate$_<N>
WRAPPER_GATES = re.compile(r"\.u_cell$")
CLOCK_PINS = ("CLK", "clk")

MEMORIES = (
    (re.compile(r"\.g_bank\[\d+\]\."), "Gram store"),
    (re.compile(r"\.g_table\[\d+\]\."), "beam-gain table"),
    (re.compile(r"\.g_stack\[\d+\]\."), "candidate stack"),
    (re.compile(r"\.g_buffer\[\d+\]\."), "report buffer"),
)

# classes in print order, the clock tree split as the tree is built
TREE_CLASSES = (
    ("tree", "tree buffers and inverters"),
    ("root_gate", "root clock gates"),
    ("register_gate", "register clock gates (synthesis)"),
    ("macro_buffer", "macro clock buffers"),
    ("macro_gate", "macro clock gates"),
)
CELL_CLASSES = (
    ("register", "registers"),
    ("hold", "hold buffers"),
    ("logic", "logic"),
    ("physical", "fill, tap and decap cells"),
)


class PowerError(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing power table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise PowerError(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path} line {number} cannot be read: '{line.strip()[:80]}'")
            rows[fields[0]] = (fields[1], values)
    if not any(MACRO_CELLS.match(cell) for cell, _ in rows.values()):
        raise PowerError(f"{path}: no macro rows")
    return rows


def read_netlist(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    header = text.find(");")
    if not text.lstrip().startswith("module") or header < 0:
        raise PowerError(f"{path} is not a flat netlist")
    ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;", text, re.M))
    cells = {}
    pins = {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[header + 2:], re.M | re.S):
        name = name.lstrip("\\")
        cells[name] = master
        pins[name] = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections)}
    if not cells:
        raise PowerError(f"{path} has no cell instances")
    return ports, cells, pins


def tree_pins(master):
    if GATE_CELLS.match(master):
        return "CLK", "GCLK"
    if BUFFER_CELLS.match(master):
        return "A", "Y"
    return None


def clock_tree(ports, cells, pins):
    driver = {}
    loads = defaultdict(list)
    for inst, connections in pins.items():
        kind = tree_pins(cells[inst])
        for pin, net in connections.items():
            if kind and pin == kind[1]:
                driver[net] = inst
            else:
                loads[net].append((inst, pin))

    # clock ports, back from every register, gate and macro clock pin
    roots = set()
    seen = set()
    todo = [connections[pin] for connections in pins.values() for pin in CLOCK_PINS if pin in connections]
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in driver:
            inst = driver[net]
            todo.append(pins[inst].get(tree_pins(cells[inst])[0]))
        elif net.split("[")[0] in ports:
            roots.add(net)
    if not roots:
        raise PowerError("no clock port reaches a clock pin")

    # forward from the ports, so that branches left without loads are counted too
    outputs = {}
    todo = sorted(roots)
    while todo:
        net = todo.pop()
        for inst, pin in loads[net]:
            kind = tree_pins(cells[inst])
            if kind and pin == kind[0] and inst not in outputs:
                outputs[inst] = pins[inst].get(kind[1])
                todo.append(outputs[inst])

    # the macros that each tree cell clocks, or None where it clocks anything else
    served = {}

    def macros_of(inst):
        if inst in served:
            return served[inst]
        found = set()
        for load, pin in loads.get(outputs[inst], ()):
            if load in outputs and pin == tree_pins(cells[load])[0]:
                below = macros_of(load)
            elif MACRO_CELLS.match(cells[load]):
                below = {load}
            else:
                below = None
            if below is None:
                found = None
                break
            found |= below
        served[inst] = found
        return found

    classes = {}
    for inst in outputs:
        macros = macros_of(inst)
        gate = GATE_CELLS.match(cells[inst])
        if macros:
            classes[inst] = ("macro_gate" if gate else "macro_buffer", macros)
        elif gate:
            classes[inst] = ("root_gate" if WRAPPER_GATES.search(inst) else "register_gate", None)
        else:
            classes[inst] = ("tree", None)
    return sorted(roots), classes


def memory_of(inst):
    for order, (pattern, memory) in enumerate(MEMORIES):
        if pattern.search(inst):
            return order, memory
    return len(MEMORIES), "other"


def read_report(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing sign-off report {path}")
    with open(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError):
            raise PowerError(f"{path} has no figures")
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise PowerError(f"{path} has no {', '.join(missing)}")
    return figures


def read_macro_adders(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing limits {path}")
    with open(path, "rb") as handle:
        try:
            return tomllib.load(handle)["power"]["macro_mw"]
        except (tomllib.TOMLDecodeError, KeyError):
            raise PowerError(f"{path} has no power.macro_mw")


def classify(run, limits):
    rows = read_table(os.path.join(run, "power", "instances.tsv"))
    ports, cells, pins = read_netlist(os.path.join(run, "layout", "final.v"))
    report = read_report(os.path.join(run, "report.json"))
    adders = read_macro_adders(limits)

    # The netlist leaves out only the cells without signal pins, so every row
    # it lacks must be of a master that it never uses.
    absent = [inst for inst in cells if inst not in rows]
    if absent:
        raise PowerError(f"{len(absent)} netlist cells have no row in the power table, such as {absent[0]}")
    used = set(cells.values())
    stray = sorted({cell for inst, (cell, _) in rows.items() if inst not in cells and cell in used})
    if stray:
        raise PowerError(f"power table rows of {', '.join(stray[:3])} are missing from the netlist")

    roots, tree = clock_tree(ports, cells, pins)
    classes = {}
    macros = {}
    macro_clock = defaultdict(float)
    for inst, (cell, values) in rows.items():
        power = values[3] * 1e3
        if MACRO_CELLS.match(cell):
            if cell not in adders:
                raise PowerError(f"power.macro_mw gives nothing for {cell}")
            order, memory = memory_of(inst)
            macros[inst] = (order, memory, cell, power, adders[cell])
            continue
        if inst in tree:
            kind, served = tree[inst]
            if served:
                for macro in served:
                    macro_clock[macro] += power / len(served)
        elif inst not in cells:
            kind = "physical"
        elif HOLD_NAMES.match(inst):
            kind = "hold"
        elif REGISTER_CELLS.match(cell):
            kind = "register"
        else:
            kind = "logic"
        count, total = classes.get(kind, (0, 0.0))
        classes[kind] = (count + 1, total + power)
    return roots, macros, macro_clock, classes, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--limit-cells", type=float, metavar="MW", help="most standard-cell power on the workload")
    parser.add_argument("--limits", default=DEFAULT_LIMITS, help="limits with power.macro_mw")
    options = parser.parse_args()

    try:
        roots, macros, macro_clock, classes, report = classify(options.run, options.limits)
    except (OSError, PowerError) as error:
        print(f"FAIL {CHECK}: cannot run: {error}")
        return 2

    print(f"power on the workload of {options.run} (mW), clocks {', '.join(roots)}")
    print()
    print(f"  {'macro':<52} {'memory':<16} {'cell':<16} {'liberty':>8} {'clock':>7} {'added':>7} {'total':>8}")
    for inst in sorted(macros, key=lambda inst: (macros[inst][0], inst)):
        _, memory, cell, power, added = macros[inst]
        print(f"  {inst:<52} {memory:<16} {cell:<16} {power:8.3f} {macro_clock[inst]:7.3f} {added:7.3f} {power + added:8.3f}")
    liberty = sum(entry[3] for entry in macros.values())
    added = sum(entry[4] for entry in macros.values())
    clock = sum(macro_clock.values())
    print(f"  {f'{len(macros)} macros':<86} {liberty:8.3f} {clock:7.3f} {added:7.3f} {liberty + added:8.3f}")
    print()

    def line(label, kinds, indent=2):
        count = sum(classes.get(kind, (0, 0.0))[0] for kind in kinds)
        power = sum(classes.get(kind, (0, 0.0))[1] for kind in kinds)
        print(f"{'':<{indent}}{label:<{44 - indent}} {count:>8,} {power:9.3f}")
        return power

    print(f"  {'class':<42} {'cells':>8} {'mW':>9}")
    print(f"  {'macros, Liberty':<42} {len(macros):>8} {liberty:9.3f}")
    tree = line("clock tree", [kind for kind, _ in TREE_CLASSES])
    for kind, label in TREE_CLASSES:
        line(label, [kind], 4)
    registers = line("registers", ["register"])
    hold = line("hold buffers", ["hold"])
    logic = line("logic", ["logic"])
    line("fill, tap and decap cells", ["physical"])
    cells = line("standard cells", list(classes))
    print()

    total = cells + liberty + added
    print("  sign-off report.json")
    print(f"  {'power_mw':<24} {report['power_mw']:9.3f}   standard cells + macros + power.macro_mw = {total:.3f}")
    print(f"  {'clock_power_mw':<24} {report['clock_power_mw']:9.3f}   clock tree {tree:.3f}")
    print(f"  {'sequential_power_mw':<24} {report['sequential_power_mw']:9.3f}   registers {registers:.3f}")
    print(f"  {'combinational_power_mw':<24} {report['combinational_power_mw']:9.3f}   hold buffers and logic {hold + logic:.3f}")
    print(f"  {'macro_power_mw':<24} {report['macro_power_mw']:9.3f}   macros {liberty:.3f} + power.macro_mw {added:.3f}")

    # The macro power that the limits add must be the run's own: the limits of
    # the other grade would shift every class against the run's power_mw.
    if abs(total - report["power_mw"]) > 0.05:
        print(f"FAIL {CHECK}: cannot run: power_mw {report['power_mw']:.3f} of the run is not the {total:.3f} mW "
              f"that the classes and power.macro_mw of {options.limits} add up to")
        return 2

    if options.limit_cells is None:
        print(f"{CHECK}: standard cells {cells:.3f} mW, macros {liberty:.3f} mW (no cell limit given)")
        return 0
    verdict = "PASS" if cells <= options.limit_cells else "FAIL"
    print(f"{verdict} {CHECK}: standard cells {cells:.3f} mW on the workload (limit {options.limit_cells:g} mW)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
