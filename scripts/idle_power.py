#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

CHECK = "idle_power"
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
GROUPS = ("Sequential", "Combinational", "Clock")


class PowerError(Exception):
    pass


def annotated_share(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\w+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise PowerError(f"{path}: no activity annotation counts")
    total = sum(counts.values())
    return (total - counts["unannotated"]) / total if total else 0.0


def cell_power(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("{")
    if start >= 0:
        try:
            groups = json.loads(text[start:])
            return sum(float(groups[group]["total"]) for group in GROUPS)
        except (ValueError, KeyError) as error:
            raise PowerError(f"{path}: unreadable JSON report ({error})")
    total = 0.0
    found = set()
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                total += float(fields[4])
            except ValueError:
                raise PowerError(f"{path}: unreadable line '{line.strip()}'")
            found.add(fields[0])
    if found != set(GROUPS):
        raise PowerError(f"{path}: no {', '.join(sorted(set(GROUPS) - found))} row")
    return total


def figures(log, needed=("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")):
    values = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"\s*FIGURE\s+(\w+)\s+(\S+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in needed if name not in values]
    if missing:
        raise PowerError(f"{log} prints no FIGURE {', '.join(missing)}")
    return values


def inside_phase(name, log, start_ns, end_ns):
    # The bench prints a phase's start and end as they pass, and the busy
    # phase's start only at its end, so a line that is missing is not yet due.
    phase = figures(log, ())
    begin = phase.get(f"{name}_start_ns")
    end = phase.get(f"{name}_end_ns")
    if name == "idle" and begin is None:
        raise PowerError(f"{log}: the idle phase has not begun when its window closes at {end_ns:g} ns")
    if begin is not None and begin > start_ns:
        raise PowerError(f"{log}: the {name} window opens at {start_ns:g} ns, before its phase at {begin:g} ns")
    if end is not None and end < end_ns:
        raise PowerError(f"{log}: the {name} window closes at {end_ns:g} ns, after its phase at {end:g} ns")


def slice_vcd(source, target, start_ns, end_ns):
    # the window opens with a full dump of the values at its start
    header = []
    unit_ns = None
    state = {}
    with open(source) as vcd:
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        if "$enddefinitions" not in text or not match:
            raise PowerError(f"{source}: no timescale or definitions")
        unit_ns = int(match.group(1)) * UNITS[match.group(2)]
        first = round(start_ns / unit_ns)
        last = round(end_ns / unit_ns)
        if last <= first:
            raise PowerError(f"window {start_ns} to {end_ns} ns is empty")

        with open(target, "w") as out:
            out.writelines(header)
            started = False
            written = 0
            for line in vcd:
                word = line.strip()
                if not word:
                    continue
                if word.startswith("#"):
                    time = int(word[1:])
                    if not started and time >= first:
                        out.write("#0\n$dumpvars\n")
                        out.writelines(f"{value}\n" for value in state.values())
                        out.write("$end\n")
                        started = True
                    if time > last:
                        break
                    if started and time > first:
                        written = time - first
                        out.write(f"#{written}\n")
                    continue
                if word.startswith("$"):
                    continue

                # Real values drive no cell, and the power tool's reader takes
                # the code of one for a time step where it starts with '#'.
                if word[0] in "rR":
                    continue
                if word[0] in "bB":
                    value, code = word.split()
                    change = f"{value} {code}"
                else:
                    code = word[1:]
                    change = word
                state[code] = change
                if started:
                    out.write(change + "\n")
            if not started:
                raise PowerError(f"{source} ends before {start_ns} ns")
            if written != last - first:
                out.write(f"#{last - first}\n")


def window_power(options, vcd, name, scratch):
    report = os.path.join(scratch, f"{name}.rpt")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_window.tcl")
    environment = dict(os.environ, DEF=options.design, SDC=options.sdc, VCD=vcd, SCOPE=options.scope,
                       REPORT=report, SPEF=options.spef or "", CORNER=options.corner)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(report):
        lines = (result.stdout + result.stderr).strip().splitlines()
        raise PowerError(f"power of the {name} window: {lines[-1] if lines else 'no output'}")
    share = annotated_share(report)
    if share < options.min_annotated:
        raise PowerError(f"the {name} window gives the activity of {100 * share:.1f}% of the pins, "
                         f"below {100 * options.min_annotated:g}%")
    return cell_power(report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--busy", help="report_power output of the full-load window")
    parser.add_argument("--idle", help="report_power output of the idle window")
    parser.add_argument("--log", help="workload log with the FIGURE lines of both windows")
    parser.add_argument("--vcd", help="activity of the workload run")
    parser.add_argument("--windows", nargs=4, metavar=("BUSY_LOG", "BUSY_VCD", "IDLE_LOG", "IDLE_VCD"),
                        help="one run for each window, whose log gives window_start_ns and window_end_ns")
    parser.add_argument("--design", help="DEF of the layout")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef")
    parser.add_argument("--scope", default="qujing_tb/dut")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--limit", type=float, default=15.0, help="percent")
    parser.add_argument("--min-annotated", type=float, default=0.95,
                        help="share of pins whose activity the dump must give")
    options = parser.parse_args()

    try:
        if options.busy and options.idle:
            for path in (options.busy, options.idle):
                if not os.path.isfile(path):
                    raise PowerError(f"missing file {path}")
            busy = cell_power(options.busy)
            idle = cell_power(options.idle)
            source = "reports"
        elif (options.windows or (options.log and options.vcd)) and options.design:
            if options.windows:
                busy_log, busy_vcd, idle_log, idle_vcd = options.windows
                runs = {"busy": (busy_log, busy_vcd), "idle": (idle_log, idle_vcd)}
            else:
                runs = {"busy": (options.log, options.vcd), "idle": (options.log, options.vcd)}
            for path in [options.design, options.sdc] + [path for run in runs.values() for path in run]:
                if not os.path.isfile(path):
                    raise PowerError(f"missing file {path}")
            times = {}
            for name, (log, _) in runs.items():
                if options.windows:
                    window = figures(log, ("window_start_ns", "window_end_ns"))
                    times[f"{name}_start_ns"] = window["window_start_ns"]
                    times[f"{name}_end_ns"] = window["window_end_ns"]
                    inside_phase(name, log, window["window_start_ns"], window["window_end_ns"])
                else:
                    times.update(figures(log))
            with tempfile.TemporaryDirectory() as scratch:
                powers = {}
                for name in ("busy", "idle"):
                    window = os.path.join(scratch, f"{name}.vcd")
                    slice_vcd(runs[name][1], window, times[f"{name}_start_ns"], times[f"{name}_end_ns"])
                    powers[name] = window_power(options, window, name, scratch)
            busy = powers["busy"]
            idle = powers["idle"]
            source = "busy {:g} to {:g} ns, idle {:g} to {:g} ns".format(
                times["busy_start_ns"], times["busy_end_ns"], times["idle_start_ns"], times["idle_end_ns"])
        else:
            raise PowerError("give --busy and --idle reports, or --design with --log and --vcd or with --windows")
        if busy <= 0:
            raise PowerError("no cell power at full load")
    except (PowerError, OSError, ValueError) as error:
        print(f"FAIL {CHECK}: cannot run: {error}")
        return 2

    ratio = 100.0 * idle / busy
    verdict = "PASS" if ratio <= options.limit else "FAIL"
    print(f"{verdict} {CHECK}: idle cell power {ratio:.1f}% of full load "
          f"({idle * 1e3:.3f} of {busy * 1e3:.3f} mW, {source}, limit {options.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
