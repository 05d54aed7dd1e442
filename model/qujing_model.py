#!/usr/bin/env python3
import argparse
import json
import math
import random
import sys

BEAMS = 16
PORTS = 8
MAX_MATRICES = 20

CS = (16384, 15137, 11585, 6270, 0, -6270, -11585, -15137,
      -16384, -15137, -11585, -6270, 0, 6270, 11585, 15137)
SN = (0, 6270, 11585, 15137, 16384, 15137, 11585, 6270,
      0, -6270, -11585, -15137, -16384, -15137, -11585, -6270)

K2 = (0, 4, 8, 12)
K34 = (4, 8, 12)

LT = (0, 92, 182, 271, 358, 445, 530, 613, 696, 778, 858, 937, 1016,
      1093, 1169, 1244, 1319, 1392, 1465, 1536, 1607, 1677, 1746, 1814,
      1882, 1949, 2015, 2080, 2145, 2208, 2272, 2334, 2396, 2457, 2518,
      2578, 2637, 2696, 2754, 2812, 2869, 2926, 2982, 3037, 3092, 3146,
      3200, 3254, 3307, 3359, 3412, 3463, 3514, 3565, 3615, 3665, 3715,
      3764, 3812, 3861, 3908, 3956, 4003, 4050, 4096)

ONE = 4096
GAIN_MAX = (1 << 24) - 1
U_BITS = 27
L_BITS = 24


# integer helpers

def saturate(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, x))


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def rotate(z, c):
    """Multiply a complex integer by j^c."""
    re, im = z
    c %= 4
    if c == 0:
        return (re, im)
    if c == 1:
        return (-im, re)
    if c == 2:
        return (-re, -im)
    return (im, -re)


def conj_dot(v, p):
    """Exact sum of conj(v_i) * p_i over the pairs given."""
    re = 0
    im = 0
    for (vr, vi), (pr, pi) in zip(v, p):
        re += vr * pr + vi * pi
        im += vr * pi - vi * pr
    return (re, im)


def shift_down(z, n):
    return (z[0] >> n, z[1] >> n)


# codebook

def beam_coefficients(l):
    return [(CS[(l * c) % 16], SN[(l * c) % 16]) for c in range(4)]


def layers_of(rank, l, i13, n):
    """(beam, co-phase) of every layer of one precoder."""
    n2 = (n + 2) % 4
    if rank == 1:
        return [(l, n)]
    if rank == 2:
        return [(l, n), ((l + K2[i13]) % BEAMS, n2)]
    other = (l + K34[i13]) % BEAMS
    if rank == 3:
        return [(l, n), (other, n), (l, n2)]
    return [(l, n), (other, n), (l, n2), (other, n2)]


def precoders(rank):
    """Every precoder of a rank as (l, i13, n), in key order."""
    if rank == 1:
        offsets, phases = 1, 4
    elif rank == 2:
        offsets, phases = 4, 2
    else:
        offsets, phases = 3, 2
    result = []
    for l in range(BEAMS):
        for i13 in range(offsets):
            for n in range(phases):
                result.append((l, i13, n))
    return result


def precoder_key(l, i13, n):
    return (l << 4) | (i13 << 2) | n


def permitted(rank, l, i13, n, mask):
    return all((mask >> b) & 1 for b, _ in layers_of(rank, l, i13, n))


def permitted_count(rank, mask):
    return sum(1 for p in precoders(rank) if permitted(rank, *p, mask))


# projection array

def project(gram, l):
    """a = G[:,0:4] v and b = G[:,4:8] v, each element floored by 2^14."""
    v = beam_coefficients(l)
    a = []
    b = []
    for i in range(PORTS):
        sum_a = [0, 0]
        sum_b = [0, 0]
        for c in range(4):
            vr, vi = v[c]
            gr, gi = gram[i][c]
            sum_a[0] += gr * vr - gi * vi
            sum_a[1] += gr * vi + gi * vr
            gr, gi = gram[i][c + 4]
            sum_b[0] += gr * vr - gi * vi
            sum_b[1] += gr * vi + gi * vr
        a.append(shift_down(sum_a, 14))
        b.append(shift_down(sum_b, 14))
    return a, b


def beam_gains(l, a, b):
    v = beam_coefficients(l)
    x = shift_down(conj_dot(v, a[0:4]), 14)
    y = shift_down(conj_dot(v, b[0:4]), 14)
    z = shift_down(conj_dot(v, a[4:8]), 14)
    u = shift_down(conj_dot(v, b[4:8]), 14)
    common = x[0] + u[0]
    raw = (common + y[0] + z[0],
           common - y[1] + z[1],
           common - y[0] - z[0],
           common + y[1] - z[1])
    return [min(max(g, 0), GAIN_MAX) for g in raw]


def cross_term(a, b, ck, lj, cj):
    """s_kj = w_j^H G w_k from the projection (a, b) of layer k."""
    p = []
    for i in range(PORTS):
        turned = rotate(b[i], ck)
        p.append((a[i][0] + turned[0], a[i][1] + turned[1]))
    v = beam_coefficients(lj)
    top = shift_down(conj_dot(v, p[0:4]), 14)
    bottom = shift_down(conj_dot(v, p[4:8]), 14)
    turned = rotate(bottom, -cj)
    return (top[0] + turned[0], top[1] + turned[1])


# cholesky domain

def scale_gain(snr, gain):
    return ONE + ((snr * gain) >> 16)


def scale_cross(snr, s):
    return ((snr * s[0]) >> 16, (snr * s[1]) >> 16)


def reciprocal(d):
    e = d.bit_length() - 1
    if e >= 15:
        m = d >> (e - 15)
    else:
        m = d << (15 - e)
    return e, (1 << 31) // m


def log2q(x):
    e = x.bit_length() - 1
    if e >= 12:
        f = (x >> (e - 12)) & 0xFFF
    else:
        f = (x << (12 - e)) & 0xFFF
    t = f >> 6
    s = f & 63
    return (e - 12) * ONE + LT[t] + (((LT[t + 1] - LT[t]) * s) >> 6)


def ldl_row(a_kk, a_kj, l_rows, recips):
    """New row k of L (Q.16) and d_k from A_kk, A_kj and the earlier rows."""
    k = len(a_kj)
    u_row = []
    l_row = []
    t_sum = 0
    for j in range(k):
        re, im = a_kj[j]
        for m in range(j):
            ur, ui = u_row[m]
            lr, li = l_rows[j][m]
            re -= (ur * lr + ui * li) >> 16
            im -= (ui * lr - ur * li) >> 16
        u = (saturate(re, U_BITS), saturate(im, U_BITS))
        e, rm = recips[j]
        lkj = (saturate((u[0] * rm) >> e, L_BITS),
               saturate((u[1] * rm) >> e, L_BITS))
        t_sum += (u[0] * lkj[0] + u[1] * lkj[1]) >> 16
        u_row.append(u)
        l_row.append(lkj)
    d = max(a_kk - t_sum, ONE)
    return u_row, l_row, d


# one matrix

class Matrix:
    """Pre-pass, bound tables and tree arithmetic of one Gram matrix."""

    def __init__(self, gram, snr, mask):
        self.gram = gram
        self.snr = list(snr)
        self.mask = mask
        self.ab = [project(gram, l) for l in range(BEAMS)]
        self.gain = [beam_gains(l, *self.ab[l]) for l in range(BEAMS)]
        self.gmax = [[0] * 4 for _ in range(4)]
        for l in range(BEAMS):
            if (mask >> l) & 1:
                for c in range(4):
                    g = l % 4
                    self.gmax[g][c] = max(self.gmax[g][c], self.gain[l][c])
        self.tb = {}
        for r in range(1, 5):
            self.tb[r] = [[log2q(scale_gain(self.snr[r - 1], self.gmax[g][c]))
                           for c in range(4)] for g in range(4)]

    def root(self, rank, l, n):
        """Level-1 candidate, taken from the beam-gain table."""
        a11 = scale_gain(self.snr[rank - 1], self.gain[l][n])
        return {"layers": [(l, n)], "l_rows": [[]], "u_rows": [[]],
                "d": [a11], "recips": [reciprocal(a11)],
                "capacity": log2q(a11)}

    def extend(self, rank, cand, beam, cophase, trace=None):
        """Project the new layer's beam and add its row to the factor."""
        snr = self.snr[rank - 1]
        a, b = self.ab[beam]
        s = [cross_term(a, b, cophase, lj, cj) for lj, cj in cand["layers"]]
        a_kj = [scale_cross(snr, x) for x in s]
        a_kk = scale_gain(snr, self.gain[beam][cophase])
        u_row, l_row, d = ldl_row(a_kk, a_kj, cand["l_rows"], cand["recips"])
        new = {"layers": cand["layers"] + [(beam, cophase)],
               "l_rows": cand["l_rows"] + [l_row],
               "u_rows": cand["u_rows"] + [u_row],
               "d": cand["d"] + [d],
               "recips": cand["recips"] + [reciprocal(d)],
               "capacity": cand["capacity"] + log2q(d)}
        if trace is not None:
            trace.update({"a": a, "b": b, "s": s, "a_kk": a_kk, "a_kj": a_kj,
                          "u": u_row, "l": l_row, "d": d,
                          "e": new["recips"][-1][0], "rm": new["recips"][-1][1]})
        return new

    def bound(self, rank, cand, full_layers):
        k = len(cand["layers"])
        group = full_layers[0][0] % 4
        rest = sum(self.tb[rank][group][c] for _, c in full_layers[k:])
        return cand["capacity"] + rest

    def capacity(self, rank, l, i13, n):
        full = layers_of(rank, l, i13, n)
        cand = self.root(rank, l, n)
        for beam, cophase in full[1:]:
            cand = self.extend(rank, cand, beam, cophase)
        return cand["capacity"]


def better(x, best):
    """Total order of candidates: capacity, then lower rank, then lower key."""
    if best is None:
        return True
    if x[0] != best[0]:
        return x[0] > best[0]
    return (x[1], x[2]) < (best[1], best[2])


def exhaustive(gram, snr, mask, rank_limit):
    """Golden result: (capacity, rank, key, (l, i13, n)) or None."""
    mat = Matrix(gram, snr, mask)
    best = None
    for rank in range(1, rank_limit + 1):
        for l, i13, n in precoders(rank):
            if not permitted(rank, l, i13, n, mask):
                continue
            cap = mat.capacity(rank, l, i13, n)
            x = (cap, rank, precoder_key(l, i13, n), (l, i13, n))
            if better(x, best):
                best = x
    return best


def pruned_search(gram, snr, mask, rank_limit, prune=True, lanes=4):
    """Depth-first search with the bound; returns (best, nodes, ideal cycles)."""
    if mask == 0:
        return None, 0, 0
    mat = Matrix(gram, snr, mask)
    nodes = BEAMS
    cycles = BEAMS * node_cycles(1, lanes)
    best = None

    for l in range(BEAMS):
        if not (mask >> l) & 1:
            continue
        for n in range(4):
            cap = log2q(scale_gain(snr[0], mat.gain[l][n]))
            x = (cap, 1, precoder_key(l, 0, n), (l, 0, n))
            if better(x, best):
                best = x

    for rank in range(2, rank_limit + 1):
        offsets = 4 if rank == 2 else 3
        stack = []
        for l in reversed(range(BEAMS)):
            if not (mask >> l) & 1:
                continue
            for n in reversed(range(2)):
                cand = mat.root(rank, l, n)
                full = layers_of(rank, l, 0, n)
                bound = mat.bound(rank, cand, full)
                if prune and best is not None and bound < best[0]:
                    continue
                stack.append((cand, l, None, n, bound))

        while stack:
            cand, l, i13, n, bound = stack.pop()
            if prune and bound < best[0]:
                continue
            level = len(cand["layers"])
            if i13 is None:
                choices = [i for i in range(offsets)
                           if permitted(rank, l, i, n, mask)]
            else:
                choices = [i13]
            children = []
            for i in choices:
                full = layers_of(rank, l, i, n)
                beam, cophase = full[level]
                child = mat.extend(rank, cand, beam, cophase)
                nodes += 1
                cycles += node_cycles(level + 1, lanes)
                if level + 1 == rank:
                    x = (child["capacity"], rank, precoder_key(l, i, n), (l, i, n))
                    if better(x, best):
                        best = x
                    continue
                child_bound = mat.bound(rank, child, full)
                if prune and child_bound < best[0]:
                    continue
                children.append((child, l, i, n, child_bound))
            stack.extend(reversed(children))
    return best, nodes, cycles


def trace(gram, snr, mask, rank_limit):
    """Every pre-pass beam and every unpruned tree candidate of one matrix."""
    mat = Matrix(gram, snr, mask)
    records = []
    for l in range(BEAMS):
        a, b = mat.ab[l]
        records.append({"kind": "prepass", "beam": l, "a": a, "b": b,
                        "gains": mat.gain[l]})
    records.append({"kind": "bound_tables", "gmax": mat.gmax,
                    "tb": {r: mat.tb[r] for r in range(1, 5)}})
    for rank in range(1, rank_limit + 1):
        for l in range(BEAMS):
            if not (mask >> l) & 1:
                continue
            phases = 4 if rank == 1 else 2
            for n in range(phases):
                cand = mat.root(rank, l, n)
                full = layers_of(rank, l, 0, n)
                records.append({
                    "kind": "root", "rank": rank, "level": 1, "i11": l, "i2": n,
                    "a_kk": cand["d"][0], "d": cand["d"][0],
                    "e": cand["recips"][0][0], "rm": cand["recips"][0][1],
                    "capacity": cand["capacity"],
                    "bound": mat.bound(rank, cand, full) if rank > 1 else None})
                if rank == 1:
                    continue
                offsets = 4 if rank == 2 else 3
                for i13 in range(offsets):
                    if not permitted(rank, l, i13, n, mask):
                        continue
                    full = layers_of(rank, l, i13, n)
                    node = cand
                    for level in range(1, rank):
                        beam, cophase = full[level]
                        record = {"kind": "node", "rank": rank, "level": level + 1,
                                  "i11": l, "i13": i13, "i2": n,
                                  "beam": beam, "cophase": cophase}
                        node = mat.extend(rank, node, beam, cophase, record)
                        record["capacity"] = node["capacity"]
                        if level + 1 < rank:
                            record["bound"] = mat.bound(rank, node, full)
                        else:
                            record["bound"] = None
                        records.append(record)
    return records


# result word and counts

def result_word(index, best, nodes):
    word = index & 0x1F
    if best is None:
        return word
    capacity, rank, _, (l, i13, n) = best
    word |= 1 << 5
    word |= (rank - 1) << 6
    word |= l << 8
    word |= i13 << 12
    word |= n << 14
    word |= capacity << 16
    word |= min(nodes, 0xFFFF) << 34
    return word


def decode_word(word):
    return {"index": word & 0x1F, "valid": (word >> 5) & 1,
            "rank": ((word >> 6) & 3) + 1, "l": (word >> 8) & 0xF,
            "i13": (word >> 12) & 3, "n": (word >> 14) & 3,
            "capacity": (word >> 16) & 0x3FFFF, "nodes": (word >> 34) & 0xFFFF}


def unpruned_nodes(mask, rank_limit):
    if mask == 0:
        return 0
    return BEAMS + sum((r - 1) * permitted_count(r, mask)
                       for r in range(2, rank_limit + 1))


def node_cycles(level, lanes):
    """Array cycles of one node; level 1 stands for a pre-pass beam."""
    macs = 80 if level == 1 else 64 + 8 * (level - 1)
    return -(-macs // lanes)


def segment_cycles(level, lanes):
    """Array cycles of one node as the RTL runs it: three segments, each from lane 0."""
    tail = 16 if level == 1 else 8 * (level - 1)
    return -(-16 // lanes) + -(-48 // lanes) + -(-tail // lanes)


def ideal_cycles(mask, rank_limit, lanes, cost=node_cycles):
    if mask == 0:
        return 0
    total = BEAMS * cost(1, lanes)
    for r in range(2, rank_limit + 1):
        path = sum(cost(k, lanes) for k in range(2, r + 1))
        total += path * permitted_count(r, mask)
    return total


# gram beats

def gram_to_beats(gram):
    beats = []
    for b in range(16):
        row = b >> 1
        value = 0
        for q in range(4):
            re, im = gram[row][4 * (b & 1) + q]
            word = ((im & 0xFFFF) << 16) | (re & 0xFFFF)
            value |= word << (32 * q)
        beats.append(value)
    return beats


def beats_to_gram(beats):
    gram = [[None] * PORTS for _ in range(PORTS)]
    for b, value in enumerate(beats):
        for q in range(4):
            word = (value >> (32 * q)) & 0xFFFFFFFF
            gram[b >> 1][4 * (b & 1) + q] = (signed16(word), signed16(word >> 16))
    return gram


def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle
                if line.strip() and not line.startswith("//")]


def decode_report(value):
    return {"snr": [(value >> (16 * r)) & 0xFFFF for r in range(4)],
            "mask": (value >> 64) & 0xFFFF,
            "rank_limit": ((value >> 80) & 3) + 1,
            "prune_disable": (value >> 82) & 1,
            "matrices": (value >> 88) & 0xFF,
            "matrix_count": (value >> 96) & 0xFF}


# self-test

def random_gram(rng, receivers=4, peak=32767):
    h = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(PORTS)]
         for _ in range(receivers)]
    full = [[sum(h[r][i].conjugate() * h[r][j] for r in range(receivers))
             for j in range(PORTS)] for i in range(PORTS)]
    top = max(abs(x) for row in full for x in row)
    scale = peak * rng.uniform(0.05, 1.0) / top
    gram = [[None] * PORTS for _ in range(PORTS)]
    for i in range(PORTS):
        for j in range(i, PORTS):
            x = full[i][j] * scale
            re = max(-32768, min(32767, round(x.real)))
            im = 0 if i == j else max(-32768, min(32767, round(x.imag)))
            gram[i][j] = (re, im)
            gram[j][i] = (re, -im)
    return gram


def selftest(count):
    rng = random.Random(1)
    passes = 0
    failures = 0

    def check(ok, text):
        nonlocal passes, failures
        if ok:
            passes += 1
        else:
            failures += 1
            print("FAIL", text)

    for t in range(65):
        check(LT[t] == math.floor(ONE * math.log2(1 + t / 64) + 0.5),
              f"log2 table entry {t}")
    check(CS == tuple(round(16384 * math.cos(2 * math.pi * k / 16)) for k in range(16)),
          "cosine table")
    check(SN == tuple(round(16384 * math.sin(2 * math.pi * k / 16)) for k in range(16)),
          "sine table")

    previous = 0
    for x in range(ONE, 1 << 17):
        y = log2q(x)
        check(y >= previous, f"log2q not monotone at {x}")
        previous = y
    for e in range(17, 26):
        check(log2q(1 << e) == (e - 12) * ONE, f"log2q at 2^{e}")
        check(log2q((1 << e) - 1) <= log2q(1 << e), f"log2q below 2^{e}")

    for d in (4096, 4097, 32767, 32768, 65535, 65536, 1 << 24, (1 << 25) - 1):
        e, rm = reciprocal(d)
        check(abs(rm * d / 2 ** (16 + e) * ONE - ONE) < 2, f"reciprocal of {d}")

    check(unpruned_nodes(0xFFFF, 4) == 624, "624 nodes at full mask and rank 4")
    check(ideal_cycles(0xFFFF, 4, 4) == 12032, "12032 cycles at four lanes")
    check(sum(len(precoders(r)) for r in range(1, 5)) == 64 + 128 + 96 + 96,
          "precoder count")

    for case in range(count):
        gram = random_gram(rng, receivers=rng.randint(1, 8))
        snr = [rng.randint(0, 0xFFFF) for _ in range(4)]
        mask = rng.choice([0xFFFF, rng.randint(0, 0xFFFF), 1 << rng.randint(0, 15)])
        rank_limit = rng.randint(1, 4)
        golden = exhaustive(gram, snr, mask, rank_limit)
        best, nodes, cycles = pruned_search(gram, snr, mask, rank_limit)
        check(best == golden, f"case {case}: pruned {best} exhaustive {golden}")
        check(nodes <= unpruned_nodes(mask, rank_limit), f"case {case}: node count")
        full, full_nodes, full_cycles = pruned_search(gram, snr, mask, rank_limit,
                                                      prune=False)
        check(full == golden, f"case {case}: unpruned result")
        check(full_nodes == unpruned_nodes(mask, rank_limit),
              f"case {case}: unpruned node count {full_nodes}")
        check(full_cycles == ideal_cycles(mask, rank_limit, 4),
              f"case {case}: unpruned cycle count {full_cycles}")

        mat = Matrix(gram, snr, mask)
        for rank in range(2, rank_limit + 1):
            for l, i13, n in precoders(rank):
                if not permitted(rank, l, i13, n, mask):
                    continue
                full_layers = layers_of(rank, l, i13, n)
                cand = mat.root(rank, l, n)
                bounds = [mat.bound(rank, cand, full_layers)]
                for beam, cophase in full_layers[1:]:
                    cand = mat.extend(rank, cand, beam, cophase)
                    bounds.append(mat.bound(rank, cand, full_layers))
                check(all(b >= cand["capacity"] for b in bounds),
                      f"case {case}: bound below capacity, rank {rank} {(l, i13, n)}")
                check(cand["capacity"] < 1 << 18, f"case {case}: capacity width")

    beats = gram_to_beats(random_gram(rng))
    check(gram_to_beats(beats_to_gram(beats)) == beats, "beat packing round trip")

    print(f"selftest: {passes} passed, {failures} failed")
    return failures == 0


# command line

def print_counts():
    print("mask   rank_limit  nodes  " + "  ".join(f"lanes{n}" for n in range(2, 7)))
    for mask in (0xFFFF, 0x00FF, 0x0001):
        for rank_limit in range(1, 5):
            cycles = "  ".join(f"{ideal_cycles(mask, rank_limit, n):6d}" for n in range(2, 7))
            print(f"0x{mask:04x} {rank_limit:6d} {unpruned_nodes(mask, rank_limit):9d}  {cycles}")
    print("node cycles by level (1 = pre-pass beam), ideal and as the array runs them:")
    for lanes in range(2, 7):
        ideal = " ".join(str(node_cycles(k, lanes)) for k in range(1, 5))
        array = " ".join(str(segment_cycles(k, lanes)) for k in range(1, 5))
        full = ideal_cycles(0xFFFF, 4, lanes, segment_cycles)
        print(f"  lanes {lanes}: ideal {ideal}  array {array}  unpruned matrix {full}")


def check_set(prefix):
    beats = read_hex(prefix + ".gram.hex")
    reports = [decode_report(x) for x in read_hex(prefix + ".reports.hex")]
    expect = read_hex(prefix + ".expect.hex")
    totals = read_hex(prefix + ".nodes.hex")
    position = 0
    matrix = 0
    errors = 0
    for number, report in enumerate(reports):
        node_total = 0
        cycle_total = 0
        for index in range(report["matrices"]):
            gram = beats_to_gram(beats[position:position + 16])
            position += 16
            if index >= MAX_MATRICES:
                continue
            best = exhaustive(gram, report["snr"], report["mask"], report["rank_limit"])
            nodes = unpruned_nodes(report["mask"], report["rank_limit"])
            node_total += nodes
            cycle_total += ideal_cycles(report["mask"], report["rank_limit"], 4)
            if result_word(index, best, nodes) != expect[matrix]:
                errors += 1
                print(f"report {number} matrix {index}: expected word differs")
            matrix += 1
        if totals[number] != (cycle_total << 32) | node_total:
            errors += 1
            print(f"report {number}: node or cycle total differs")
    if position != len(beats) or matrix != len(expect):
        errors += 1
        print("file lengths disagree")
    print(f"{prefix}: {len(reports)} reports, {matrix} matrices, {errors} errors")
    return errors == 0


def main():
    parser = argparse.ArgumentParser(prog="qujing_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    test = commands.add_parser("selftest")
    test.add_argument("--count", type=int, default=60)
    commands.add_parser("counts")
    checker = commands.add_parser("check")
    checker.add_argument("prefix", nargs="+", help="for example tests/cases/random")
    tracer = commands.add_parser("trace")
    tracer.add_argument("gram", help="a .gram.hex file")
    tracer.add_argument("matrix", type=int, help="matrix number in the file")
    tracer.add_argument("--snr", default="256,256,256,256")
    tracer.add_argument("--mask", default="0xffff")
    tracer.add_argument("--rank-limit", type=int, default=4)
    args = parser.parse_args()

    if args.command == "selftest":
        return 0 if selftest(args.count) else 1
    if args.command == "counts":
        print_counts()
        return 0
    if args.command == "check":
        return 0 if all([check_set(p) for p in args.prefix]) else 1

    beats = read_hex(args.gram)
    gram = beats_to_gram(beats[16 * args.matrix:16 * args.matrix + 16])
    snr = [int(x, 0) for x in args.snr.split(",")]
    for record in trace(gram, snr, int(args.mask, 0), args.rank_limit):
        print(json.dumps(record))
    return 0


if __name__ == "__main__":
    sys.exit(main())
