#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import qujing_model as model

CHECK = "macro_gating"
MARGIN = 0.05
# the first two edges of a core reset may still carry an access from before it
# or from an unknown start, and a rise to X counts as an edge, so each macro
# may take 3 edges a core reset beyond its accesses.
RESET_EDGES = 3
GRAM_WORDS = model.PORTS * 32 // 64
STACK_MACROS = 4

KINDS = {
    "g_bank": ("fakeram_256x64", "Gram bank"),
    "g_table": ("fakeram_256x128", "beam-gain table"),
    "g_stack": ("fakeram_256x128", "candidate stack"),
    "g_buffer": ("fakeram7_128x64", "report buffer"),
}


class GatingError(Exception):
    pass


def tree_beams(rank, mask):
    """Beam of every tree node of one rank, and the pushes below the leaves."""
    beams = []
    pushes = 0
    for l, i13, n in model.precoders(rank):
        if not model.permitted(rank, l, i13, n, mask):
            continue
        layers = model.layers_of(rank, l, i13, n)
        beams += [beam for beam, _ in layers[1:]]
        pushes += rank - 2
    return beams, pushes


def matrix_accesses(report):
    """Accesses of every memory in one unpruned search, by role."""
    mask = report["mask"]
    rank_limit = report["rank_limit"]
    if mask == 0:
        raise GatingError("a matrix with mask 0 skips the pre-pass, whose accesses are not counted here")
    permitted_beams = [l for l in range(model.BEAMS) if (mask >> l) & 1]
    table = {0: 0, 1: 0}
    pushes = 0
    nodes = model.BEAMS

    # pre-pass writes
    for l in range(model.BEAMS):
        table[l & 1] += 1

    # rank-1 leaves and level-1 candidates of the bulk items
    for l in permitted_beams:
        table[l & 1] += 4 + 2 * (rank_limit - 1)
    pushes += 2 * len(permitted_beams) * (rank_limit - 1)

    # tree nodes
    for rank in range(2, rank_limit + 1):
        beams, below_leaves = tree_beams(rank, mask)
        for beam in beams:
            table[beam & 1] += 1
        nodes += len(beams)
        pushes += below_leaves

    if nodes != model.unpruned_nodes(mask, rank_limit):
        raise GatingError(f"{nodes} nodes counted, the model gives {model.unpruned_nodes(mask, rank_limit)}")
    accesses = {("g_bank", bank): 4 * nodes + GRAM_WORDS for bank in range(model.PORTS)}
    accesses.update({("g_table", parity): table[parity] for parity in (0, 1)})
    accesses.update({("g_stack", macro): 2 * pushes for macro in range(STACK_MACROS)})
    return accesses, nodes


def workload_accesses(prefix):
    reports = [model.decode_report(x) for x in model.read_hex(prefix + ".reports.hex")]
    totals = model.read_hex(prefix + ".nodes.hex")
    if not reports or len(totals) != len(reports):
        raise GatingError(f"{prefix}: reports and node totals disagree")
    accesses = {("g_buffer", slot): 0 for slot in (0, 1)}
    for number, report in enumerate(reports):
        if not report["prune_disable"]:
            raise GatingError(f"report {number} is pruned, so its pushes and pops follow the search order")
        if not 0 < report["matrices"] <= model.MAX_MATRICES:
            raise GatingError(f"report {number} has {report['matrices']} matrices")
        nodes = 0
        for _ in range(report["matrices"]):
            matrix, matrix_nodes = matrix_accesses(report)
            for key, count in matrix.items():
                accesses[key] = accesses.get(key, 0) + count
            nodes += matrix_nodes
        if nodes != totals[number] & 0xFFFFFFFF:
            raise GatingError(f"report {number}: {nodes} nodes, the vectors give {totals[number] & 0xFFFFFFFF}")

        # slots alternate from a first slot that is not specified, so both must agree
        accesses[("g_buffer", number % 2)] += 2 * report["matrices"]
    if accesses[("g_buffer", 0)] != accesses[("g_buffer", 1)]:
        raise GatingError("the report slots hold different word counts, and the first slot is not specified")
    return accesses


def read_log(path):
    resets = None
    edges = {}
    passed = False
    workload = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("vector set workload:"):
                workload = True
            elif line.strip() == "BENCH PASS":
                passed = True
            elif fields[:2] == ["GATING", "core_resets"] and len(fields) == 3:
                resets = int(fields[2])
            elif fields[:2] == ["GATING", "macro"]:
                if len(fields) != 6:
                    raise GatingError(f"{path}: unreadable line '{line.strip()}'")
                name = re.sub(r"[\\\s]", "", fields[2])
                name = re.sub(r"^.*?\.dut\.", "", name)
                name = re.sub(r"\.u_edge_probe$", "", name)
                edges[name] = (fields[3], int(fields[4]), int(fields[5]))
    if not workload:
        raise GatingError(f"{path}: not a run of the workload")
    if not passed:
        raise GatingError(f"{path}: no BENCH PASS")
    if resets is None or not edges:
        raise GatingError(f"{path}: no edge counts")
    return resets, edges


def role_of(name, kind):
    match = re.search(r"\b(g_bank|g_table|g_stack|g_buffer)\[(\d+)\]", name)
    if not match or KINDS[match.group(1)][0] != kind:
        raise GatingError(f"macro {name} ({kind}) has no known role")
    return match.group(1), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(prog="macro_gating.py")
    parser.add_argument("log", help="log of qujing_gating_tb on +test=workload")
    parser.add_argument("--vectors", default="tests/cases/workload")
    args = parser.parse_args()

    try:
        accesses = workload_accesses(args.vectors)
        resets, edges = read_log(args.log)
        roles = {}
        for name, (kind, _, _) in edges.items():
            roles[role_of(name, kind)] = name
        if len(roles) != len(edges) or set(roles) != set(accesses):
            missing = sorted(f"{group}[{index}]" for group, index in set(accesses) - set(roles))
            raise GatingError(f"{len(edges)} macros measured, missing {', '.join(missing) or 'none'}")
        silent = sorted(roles[role] for role in roles if edges[roles[role]][1] == 0 and accesses[role] > 0)
        if silent:
            raise GatingError(f"no clock edge at {', '.join(silent)}")
    except (GatingError, OSError, ValueError) as error:
        print(f"FAIL {CHECK}: cannot run: {error}")
        return 2

    print(f"{'instance':50} {'memory':18} {'edges':>8} {'accesses':>8} {'ratio':>9} {'at most':>8}")
    failed = 0
    for role in sorted(roles, key=lambda role: (list(KINDS).index(role[0]), role[1])):
        name = roles[role]
        count = edges[name][1] + edges[name][2]
        wanted = accesses[role]
        limit = math.floor((1 + MARGIN) * wanted) + RESET_EDGES * resets
        memory = f"{KINDS[role[0]][1]} {role[1]}"
        note = ""
        if count > limit:
            note = "  above"
        elif count < wanted:
            note = "  below the accesses"
        failed += bool(note)
        print(f"{name:50} {memory:18} {count:8d} {wanted:8d} {count / wanted:9.3f} {limit:8d}{note}")
    print(f"{resets} core reset(s), {RESET_EDGES} edges a reset allowed beyond 5% over the accesses")
    if failed:
        print(f"FAIL {CHECK}: {failed} of {len(roles)} macros outside their accesses")
        return 1
    print(f"PASS {CHECK}: {len(roles)} macros clocked within 5% of their accesses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
