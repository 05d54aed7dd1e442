#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHECK = "handoff_reads"
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SESSION_TIMEOUT_S = 600

# commands that an SDC may hold; anything else (source, set, exec, a
# variable) would tie the file to the machine that wrote it
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list",
}


class CannotRun(Exception):
    pass


# A clean session: no environment, and no start-up file.
def session(tool, script_path, lines, log_path):
    with open(script_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    command = ["env", "-i", f"PATH={os.environ.get('PATH', '/usr/bin:/bin')}",
               tool, "-no_init", "-no_splash", "-exit", script_path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{tool} on {script_path} ran past {SESSION_TIMEOUT_S} s")
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(output)
    if result.returncode != 0 or "session done" not in output:
        tail = output.strip().splitlines()[-1:] or ["no output"]
        raise CannotRun(f"{tool} stopped on {script_path} (exit {result.returncode}): {tail[0]}")
    return [line.strip() for line in output.splitlines() if re.search(r"warning|error", line, re.I)]


def liberty(paths, out, failures):
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"missing file {path}")
        stem = os.path.join(out, "read_" + os.path.basename(path))
        messages = session("sta", stem + ".tcl", [
            f"read_liberty {{{os.path.abspath(path)}}}",
            "if {[llength [get_lib_cells -quiet */qujing]] != 1} { puts \"Error: no cell qujing\" }",
            "puts {session done}"], stem + ".log")
        for message in messages[:5]:
            failures.append(f"{os.path.basename(path)}: {message}")
    return f"{len(paths)} Liberty views"


def commands(path, failures):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    count = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        count += 1
        word = line.split()[0]
        if word not in SDC_COMMANDS:
            failures.append(f"{os.path.basename(path)} line {number}: '{word}' is not an SDC command")
            continue
        # names in braces are taken as they stand
        bare = line
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "name", bare)
        called = set(re.findall(r"\[\s*(\S+)", bare)) - OBJECT_COMMANDS
        if "$" in bare or called:
            failures.append(f"{os.path.basename(path)} line {number}: a variable or a call of "
                            f"{' '.join(sorted(called)) or 'no SDC query'}")
    return count


def sdc(paths, netlist, platform, out, failures):
    for path in [netlist] + paths:
        if not os.path.isfile(path):
            raise CannotRun(f"missing file {path}")
    total = 0
    for path in paths:
        total += commands(path, failures)
        stem = os.path.join(out, "read_" + os.path.basename(path))
        # the kit is found through the platform folder, which is then taken
        # out of the environment again before the constraints are read
        messages = session("openroad", stem + ".tcl", [
            f"set ::env(PLATFORM_DIR) {{{platform}}}",
            f"source {{{os.path.join(SCRIPTS, 'design.tcl')}}}",
            "read_kit",
            "read_kit_liberty TT",
            "suppress_message ORD 2011",
            f"read_verilog {{{os.path.abspath(netlist)}}}",
            "link_design qujing",
            "foreach name [array names ::env] { unset ::env($name) }",
            "puts {constraints start}",
            f"read_sdc {{{os.path.abspath(path)}}}",
            "puts {session done}"], stem + ".log")
        with open(stem + ".log") as handle:
            after = handle.read().split("constraints start", 1)[-1]
        for message in [line.strip() for line in after.splitlines() if re.search(r"warning|error", line, re.I)][:5]:
            failures.append(f"{os.path.basename(path)}: {message}")
    return f"{len(paths)} SDC files ({total} commands) in a clean session"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty views to read in OpenSTA")
    parser.add_argument("--sdc", nargs="+", default=[], help="SDC files to read on the netlist")
    parser.add_argument("--netlist", help="netlist that the SDC files constrain")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    options = parser.parse_args()

    failures = []
    figures = []
    try:
        os.makedirs(options.out, exist_ok=True)
        if not options.liberty and not options.sdc:
            raise CannotRun("nothing to read")
        if options.liberty:
            figures.append(liberty(options.liberty, options.out, failures))
        if options.sdc:
            if not options.netlist:
                raise CannotRun("SDC files need --netlist")
            if not os.path.isdir(options.platform):
                raise CannotRun(f"no platform folder {options.platform}")
            figures.append(sdc(options.sdc, options.netlist, options.platform, options.out, failures))
    except (CannotRun, OSError) as error:
        print(f"FAIL {CHECK}: cannot run: {error}")
        return 2

    for failure in failures[:30]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL {CHECK}: {len(failures)} {'problem' if len(failures) == 1 else 'problems'}, {', '.join(figures)}")
        return 1
    print(f"PASS {CHECK}: {', '.join(figures)}, read without a warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
