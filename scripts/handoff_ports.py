#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CHECK = "handoff_ports"
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")
CONSTRAINTS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "constraints")
SESSION_TIMEOUT_S = 1800

# The top's port drivers, of data and clock, see the model's pin as one
# lumped load where the block has the routed net behind the port, which moves
# a port slack by several ps.
BOUND_PS = 10.0

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, so the flat reference of the shift mode leaves scan_en free.
SHIFT_HELD_ENABLE = "set_case_analysis 1 [get_ports scan_en]"


class CannotRun(Exception):
    pass


def lef_pins(path):
    with open(path) as handle:
        text = handle.read()
    pins = re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+) ;(?:\s*\n\s*USE (\w+) ;)?", text, re.M)
    if not pins:
        raise CannotRun(f"{path} has no pins")
    return [(name, direction, use or "SIGNAL") for name, direction, use in pins]


def write_top(lef, path):
    ports = {}
    for name, direction, use in lef_pins(lef):
        if use in ("POWER", "GROUND"):
            continue
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        base, index = (bus.group(1), int(bus.group(2))) if bus else (name, -1)
        high = ports.get(base, (None, -1))[1]
        ports[base] = (direction.lower(), max(high, index))
    lines = [f"module qujing_top ({', '.join(ports)});"]
    for base, (direction, high) in ports.items():
        lines.append(f"  {direction} {'' if high < 0 else f'[{high}:0] '}{base};")
    lines.append(f"  qujing u_block ({', '.join(f'.{base}({base})' for base in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def shift_reference(out):
    with open(os.path.join(CONSTRAINTS, "shift.sdc")) as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines if line.strip() != SHIFT_HELD_ENABLE]
    if len(lines) - len(kept) != 1:
        raise CannotRun(f"shift.sdc does not hold '{SHIFT_HELD_ENABLE}' exactly once")
    path = os.path.join(out, "shift_flat.sdc")
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return path


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                raise CannotRun(f"unparsed line in {path}: {line.strip()}")
            arrivals[words[0]] = dict(zip(("max_rise", "min_rise", "max_fall", "min_fall"), map(float, words[1:])))
    return arrivals


# The block's budgets count from the clock arrival at a reference register.
# The top sees the block's clock pin only, so each budget is moved by that
# register's arrival, late for -max and early for -min.
def top_constraints(flat_sdc, arrival_file, path):
    arrivals = read_arrivals(arrival_file)
    with open(flat_sdc) as handle:
        text = handle.read().replace("\\\n", " ")
    lines = []
    unbounded = set()
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        if line.startswith("current_design"):
            continue
        # a model holds such a bound as a check against the clock, so these
        # ports are listed and not compared
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            unbounded.update(re.findall(r"get_ports \{([^}]+)\}", line.split(" -to ")[0]))
        reference = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", line)
        if reference:
            command, value, rest = line.replace(reference.group(0), "").split(" ", 2)
            if reference.group(1) not in arrivals:
                raise CannotRun(f"no arrival for {reference.group(1)}")
            edge = "fall" if "-clock_fall" in rest else "rise"
            sides = [side for side in ("max", "min") if f"-{side}" in rest.split()]
            for side in sides or ("max", "min"):
                shift = arrivals[reference.group(1)][f"{side}_{edge}"]
                moved = float(value) + shift if command == "set_input_delay" else float(value) - shift
                lines.append(f"{command} {moved:.4f} {rest}{'' if sides else f' -{side}'}")
            continue
        if "get_pins" in line:
            raise CannotRun(f"the block's constraints name an inner pin: {line[:120]}")
        lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return unbounded


def run_session(name, out, cpus, environment):
    log = os.path.join(out, f"{name}.log")
    for suffix in ("slack", "arrival", "sdc")[:3 if environment["ROLE"] == "flat" else 1]:
        if os.path.exists(os.path.join(out, f"{name}.{suffix}")):
            os.remove(os.path.join(out, f"{name}.{suffix}"))
    command = ["taskset", "-c", cpus, "openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name} ran past {SESSION_TIMEOUT_S} s")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or not os.path.exists(os.path.join(out, f"{name}.slack")):
        tail = text.strip().splitlines()[-1:] if text.strip() else ["no output"]
        raise CannotRun(f"{name} failed (exit {result.returncode}): {tail[0]}")
    return [line for line in text.splitlines() if "WARNING" in line.upper() or "ERROR" in line.upper()]


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise CannotRun(f"unparsed line in {path}: {line.strip()}")
            slacks[words[0]] = [None if word == "-" else float(word) for word in words[1:]]
    return slacks


def compare(flat, top, skipped, label, failures):
    if set(flat) != set(top):
        failures.append(f"{label}: ports differ, block only {sorted(set(flat) - set(top))[:5]}, "
                        f"top only {sorted(set(top) - set(flat))[:5]}")
    summary = {}
    for index, side in enumerate(("setup", "hold")):
        worst_block = worst_top = largest = None
        for port in sorted(set(flat) & set(top)):
            if port in skipped:
                continue
            block_slack, top_slack = flat[port][index], top[port][index]
            if block_slack is None and top_slack is None:
                continue
            if block_slack is None or top_slack is None:
                failures.append(f"{label}: {side} of {port} is timed in the "
                                f"{'top' if block_slack is None else 'block'} only")
                continue
            difference = top_slack - block_slack
            if abs(difference) > BOUND_PS:
                failures.append(f"{label}: {side} slack of {port} is {top_slack:.2f} ps at the top, "
                                f"{block_slack:.2f} ps in the block")
            if worst_block is None or block_slack < worst_block[1]:
                worst_block = (port, block_slack)
            if worst_top is None or top_slack < worst_top[1]:
                worst_top = (port, top_slack)
            if largest is None or abs(difference) > abs(largest[1]):
                largest = (port, difference)
        if worst_block is None:
            failures.append(f"{label}: no port has a {side} path")
            continue
        summary[side] = (worst_block, worst_top, largest)
    return summary


def scan_summary(flat_file, top_file):
    flat, top = read_slacks(flat_file), read_slacks(top_file)
    words = []
    for index, side in enumerate(("setup", "hold")):
        pairs = [(flat[port][index], top[port][index]) for port in flat
                 if port.startswith("scan_") and port in top and None not in (flat[port][index], top[port][index])]
        if not pairs:
            raise CannotRun(f"no scan port has a {side} path in {flat_file}")
        words.append(f"{side} block {min(pair[0] for pair in pairs):.2f} top {min(pair[1] for pair in pairs):.2f} ps "
                     f"({len(pairs)} ports)")
    return ", ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="hand-off folder: qujing.lef, qujing.v, qujing.spef and the Liberty views")
    parser.add_argument("--out", required=True, help="folder for the sessions' files")
    parser.add_argument("--flat", help="take the block's timing from this earlier --out folder")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--cpus", default="0")
    parser.add_argument("--jobs", type=int, default=1)
    options = parser.parse_args()

    failures = []
    lines = []
    try:
        os.makedirs(options.out, exist_ok=True)
        flat_dir = options.flat or options.out
        for name in ["qujing.lef", "qujing.v", "qujing.spef"]:
            if not os.path.isfile(os.path.join(options.views, name)):
                raise CannotRun(f"missing file {os.path.join(options.views, name)}")
        top_netlist = os.path.join(options.out, "top.v")
        write_top(os.path.join(options.views, "qujing.lef"), top_netlist)
        pairs = [(mode, corner) for mode in options.modes for corner in options.corners]
        views = {}
        for mode, corner in pairs:
            view = f"qujing_{'' if mode == 'func' else mode + '_'}{corner.lower()}.lib"
            views[mode, corner] = os.path.join(options.views, view)
            if not os.path.isfile(views[mode, corner]):
                raise CannotRun(f"missing file {views[mode, corner]}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            if not options.flat:
                references = {"func": os.path.join(CONSTRAINTS, "func.sdc"), "shift": shift_reference(options.out)}
                sessions = {pool.submit(run_session, f"flat_{mode}_{corner.lower()}", options.out, options.cpus, {
                    "ROLE": "flat", "CORNER": corner, "SDC": references[mode],
                    "OUT": os.path.join(options.out, f"flat_{mode}_{corner.lower()}"),
                    "NETLIST": os.path.join(options.views, "qujing.v"),
                    "SPEF": os.path.join(options.views, "qujing.spef")}): (mode, corner) for mode, corner in pairs}
                for session in concurrent.futures.as_completed(sessions):
                    session.result()

            skipped = {}
            for mode, corner in pairs:
                stem = f"{mode}_{corner.lower()}"
                for suffix in ("slack", "sdc", "arrival"):
                    if not os.path.isfile(os.path.join(flat_dir, f"flat_{stem}.{suffix}")):
                        raise CannotRun(f"no block timing {os.path.join(flat_dir, f'flat_{stem}.{suffix}')}")
                skipped[mode, corner] = top_constraints(os.path.join(flat_dir, f"flat_{stem}.sdc"),
                                                        os.path.join(flat_dir, f"flat_{stem}.arrival"),
                                                        os.path.join(options.out, f"top_{stem}.sdc"))
            sessions = {pool.submit(run_session, f"top_{mode}_{corner.lower()}", options.out, options.cpus, {
                "ROLE": "top", "CORNER": corner, "BLOCK_LEF": os.path.join(options.views, "qujing.lef"),
                "BLOCK_LIB": views[mode, corner], "NETLIST": top_netlist,
                "SDC": os.path.join(options.out, f"top_{mode}_{corner.lower()}.sdc"),
                "OUT": os.path.join(options.out, f"top_{mode}_{corner.lower()}")}): (mode, corner) for mode, corner in pairs}
            for session in concurrent.futures.as_completed(sessions):
                mode, corner = sessions[session]
                for warning in session.result()[:5]:
                    failures.append(f"{mode} {corner}: the top reads the views with a warning: {warning.strip()}")

        for mode, corner in pairs:
            stem = f"{mode}_{corner.lower()}"
            label = f"{mode} {corner}"
            summary = compare(read_slacks(os.path.join(flat_dir, f"flat_{stem}.slack")),
                              read_slacks(os.path.join(options.out, f"top_{stem}.slack")),
                              skipped[mode, corner], label, failures)
            for side, (worst_block, worst_top, largest) in summary.items():
                lines.append(f"{label:9} {side:5} worst block {worst_block[1]:9.2f} ps ({worst_block[0]}), "
                             f"top {worst_top[1]:9.2f} ps ({worst_top[0]}), "
                             f"largest difference {largest[1]:+.2f} ps ({largest[0]})")
            if mode != "func":
                lines.append(f"{label:9} scan ports: " + scan_summary(os.path.join(flat_dir, f"flat_{stem}.slack"),
                                                                  os.path.join(options.out, f"top_{stem}.slack")))
            if skipped[mode, corner]:
                lines.append(f"{label:9} not compared: {' '.join(sorted(skipped[mode, corner]))} "
                             "(max delay without clock latency)")
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL {CHECK}: cannot run: {error}")
        return 2

    for line in lines:
        print(f"  {line}")
    for failure in failures[:40]:
        print(f"  {failure}")
    figure = f"{len(pairs)} mode and corner pairs"
    if failures:
        print(f"FAIL {CHECK}: {len(failures)} {'problem' if len(failures) == 1 else 'problems'}, {figure}")
        return 1
    print(f"PASS {CHECK}: {figure}, port slacks of the top within {BOUND_PS:g} ps of the block's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
