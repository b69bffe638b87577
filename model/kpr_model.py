#!/usr/bin/env python3
import argparse
import random
import sys
from fractions import Fraction
from typing import NamedTuple, Optional

SIZE = 64
SCALES = 5
BEATS = 5120
MAX_RELOCATIONS = 5

KEYPOINT = 0
BORDER = 1
DETERMINANT = 2
RELOCATION_LIMIT = 3
CONTRAST = 4
EDGE = 5
OUT_OF_RANGE = 6
FLAG_ONLY = 7
OUTCOME_NAMES = (
    "keypoint",
    "border",
    "determinant",
    "relocation limit",
    "contrast",
    "edge",
    "out of range",
    "flag only",
)

# reciprocal seed rom, 64 x 17 bits, entry i is 2^24 over the midpoint of its interval
TABLE = [((1 << 25) // (129 + 2 * i) + 1) >> 1 for i in range(64)]


class Candidate(NamedTuple):
    x: int
    y: int
    s: int
    octave: int
    polarity: int
    last: int
    empty: int


class Derivatives(NamedTuple):
    gx: int
    gy: int
    gs: int
    hxx: int
    hyy: int
    hss: int
    hxy: int
    hxs: int
    hys: int
    center: int


class Solution(NamedTuple):
    o_x: int
    o_y: int
    o_s: int
    det_zero: bool
    f_full: int
    k: int
    cofactors: tuple
    det: int
    p: int
    u: int
    r0: int
    t: int
    e: int
    r1: int
    n: tuple
    j: int
    q: tuple
    w: tuple


class TestResult(NamedTuple):
    val: int
    contrast: int
    trace: int
    contrast_pass: bool
    edge_pass: bool


class Outcome(NamedTuple):
    kind: int
    iterations: int
    keypoint: Optional[int]
    x: int
    y: int
    s: int


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def samples_from_beats(beats):
    tile = [[[0] * SIZE for _ in range(SIZE)] for _ in range(SCALES)]
    for i, beat in enumerate(beats[:BEATS]):
        scale = i >> 10
        row = (i >> 4) & 63
        word = i & 15
        for lane in range(4):
            tile[scale][row][4 * word + lane] = signed(beat >> (16 * lane), 16)
    return tile


def beats_from_samples(tile):
    beats = []
    for scale in tile:
        for row in scale:
            for word in range(16):
                beat = 0
                for lane in range(4):
                    beat |= (row[4 * word + lane] & 0xFFFF) << (16 * lane)
                beats.append(beat)
    return beats


def as_samples(tile):
    if len(tile) == SCALES:
        return tile
    return samples_from_beats(tile)


def decode_candidate(word):
    return Candidate(
        x=word & 63,
        y=(word >> 6) & 63,
        s=(word >> 12) & 3,
        octave=(word >> 14) & 7,
        polarity=(word >> 17) & 1,
        last=(word >> 18) & 1,
        empty=(word >> 19) & 1,
    )


def encode_candidate(x, y, s, octave=0, polarity=0, last=0, empty=0):
    return x | y << 6 | s << 12 | octave << 14 | polarity << 17 | last << 18 | empty << 19


def encode_keypoint(x, y, s, octave, polarity, o_x, o_y, o_s, contrast, relocations):
    word = x | y << 6 | s << 12 | octave << 14 | polarity << 17
    word |= (o_x & 0x1FF) << 18 | (o_y & 0x1FF) << 27 | (o_s & 0x1FF) << 36
    word |= contrast << 45 | relocations << 61
    return word


def decode_keypoint(word):
    return {
        "x": word & 63,
        "y": (word >> 6) & 63,
        "s": (word >> 12) & 3,
        "octave": (word >> 14) & 7,
        "polarity": (word >> 17) & 1,
        "o_x": signed(word >> 18, 9),
        "o_y": signed(word >> 27, 9),
        "o_s": signed(word >> 36, 9),
        "contrast": (word >> 45) & 0xFFFF,
        "relocations": word >> 61,
    }


def in_range(x, y, s):
    return 1 <= x <= 62 and 1 <= y <= 62 and 1 <= s <= 3


def neighborhood(tile, x, y, s):
    return [
        tile[s + ds][y + dy][x + dx]
        for ds in (-1, 0, 1)
        for dy in (-1, 0, 1)
        for dx in (-1, 0, 1)
    ]


def pack_neighborhood(nbhd):
    packed = 0
    for i, sample in enumerate(nbhd):
        packed |= (sample & 0xFFFF) << (16 * i)
    return packed


def unpack_neighborhood(packed):
    return [signed(packed >> (16 * i), 16) for i in range(27)]


def derivatives(nbhd):
    def d(dx, dy, ds):
        return nbhd[9 * (ds + 1) + 3 * (dy + 1) + dx + 1]

    center = d(0, 0, 0)
    return Derivatives(
        gx=d(1, 0, 0) - d(-1, 0, 0),
        gy=d(0, 1, 0) - d(0, -1, 0),
        gs=d(0, 0, 1) - d(0, 0, -1),
        hxx=d(1, 0, 0) + d(-1, 0, 0) - 2 * center,
        hyy=d(0, 1, 0) + d(0, -1, 0) - 2 * center,
        hss=d(0, 0, 1) + d(0, 0, -1) - 2 * center,
        hxy=(d(1, 1, 0) - d(1, -1, 0) - d(-1, 1, 0) + d(-1, -1, 0) + 2) >> 2,
        hxs=(d(1, 0, 1) - d(1, 0, -1) - d(-1, 0, 1) + d(-1, 0, -1) + 2) >> 2,
        hys=(d(0, 1, 1) - d(0, 1, -1) - d(0, -1, 1) + d(0, -1, -1) + 2) >> 2,
        center=center,
    )


def solve(derivs):
    gx, gy, gs, hxx, hyy, hss, hxy, hxs, hys, _ = derivs

    # cofactors scaled to 18 bits
    bits = max(abs(h).bit_length() for h in (hxx, hyy, hss, hxy, hxs, hys))
    k = max(0, 2 * bits - 16)
    full = (
        hyy * hss - hys * hys,
        hxs * hys - hxy * hss,
        hxy * hys - hyy * hxs,
        hxx * hss - hxs * hxs,
        hxy * hxs - hxx * hys,
        hxx * hyy - hxy * hxy,
    )
    A, B, C, D, E, F = (value >> k for value in full)

    det = hxx * A + hxy * B + hxs * C
    det_zero = det == 0

    # normalize
    m = abs(det)
    if det_zero:
        p = 0
        u = 65536
    else:
        p = m.bit_length() - 1
        u = m >> (p - 16) if p >= 16 else m << (16 - p)

    # reciprocal, one newton step
    r0 = TABLE[(u >> 10) & 63]
    t = u * r0
    e = ((1 << 34) - t) >> 17
    r1 = min((r0 * e) >> 16, 131071)

    # adjugate times gradient
    n = (
        A * gx + B * gy + C * gs,
        B * gx + D * gy + E * gs,
        C * gx + E * gy + F * gs,
    )
    j = 0
    while any(not -131072 <= value >> j <= 131071 for value in n):
        j += 1
    q = tuple(value >> j for value in n)

    # offsets in 1/256
    w = tuple(value * r1 for value in q)
    shift = p + 10 - j
    offsets = []
    for product in w:
        v = product if det < 0 else -product
        o = v >> shift if shift >= 0 else v << -shift
        offsets.append(min(max(o, -32768), 32767))

    return Solution(
        o_x=offsets[0],
        o_y=offsets[1],
        o_s=offsets[2],
        det_zero=det_zero,
        f_full=full[5],
        k=k,
        cofactors=(A, B, C, D, E, F),
        det=det,
        p=p,
        u=u,
        r0=r0,
        t=t,
        e=e,
        r1=r1,
        n=n,
        j=j,
        q=q,
        w=w,
    )


def move(offset):
    if offset > 128:
        return 1
    if offset < -128:
        return -1
    return 0


def keypoint_test(derivs, solution, thr_contrast, thr_edge):
    val = derivs.center * 1024 + derivs.gx * solution.o_x + derivs.gy * solution.o_y + derivs.gs * solution.o_s
    contrast = min(abs(val) >> 10, 65535)
    trace = derivs.hxx + derivs.hyy
    f_full = solution.f_full
    return TestResult(
        val=val,
        contrast=contrast,
        trace=trace,
        contrast_pass=contrast >= thr_contrast,
        edge_pass=f_full > 0 and trace * trace * 256 < thr_edge * f_full,
    )


def refine(tile, candidate_word, thr_contrast, thr_edge, steps=None):
    tile = as_samples(tile)
    candidate = decode_candidate(candidate_word)
    x, y, s = candidate.x, candidate.y, candidate.s

    if candidate.empty:
        return Outcome(FLAG_ONLY, 0, None, x, y, s)
    if not in_range(x, y, s):
        return Outcome(OUT_OF_RANGE, 0, None, x, y, s)

    for iteration in range(1, MAX_RELOCATIONS + 2):
        derivs = derivatives(neighborhood(tile, x, y, s))
        solution = solve(derivs)
        if steps is not None:
            steps.append((x, y, s, derivs, solution))
        if solution.det_zero:
            return Outcome(DETERMINANT, iteration, None, x, y, s)

        step = [move(solution.o_x), move(solution.o_y), move(solution.o_s)]
        if not any(step):
            break
        if iteration == MAX_RELOCATIONS + 1:
            return Outcome(RELOCATION_LIMIT, iteration, None, x, y, s)
        if not in_range(x + step[0], y + step[1], s + step[2]):
            return Outcome(BORDER, iteration, None, x, y, s)
        x += step[0]
        y += step[1]
        s += step[2]

    result = keypoint_test(derivs, solution, thr_contrast, thr_edge)
    if not result.contrast_pass:
        return Outcome(CONTRAST, iteration, None, x, y, s)
    if not result.edge_pass:
        return Outcome(EDGE, iteration, None, x, y, s)

    keypoint = encode_keypoint(
        x, y, s,
        candidate.octave,
        candidate.polarity,
        solution.o_x,
        solution.o_y,
        solution.o_s,
        result.contrast,
        iteration - 1,
    )
    return Outcome(KEYPOINT, iteration, keypoint, x, y, s)


def run(tile, candidate_words, thr_contrast, thr_edge):
    tile = as_samples(tile)
    outcomes = [refine(tile, word, thr_contrast, thr_edge) for word in candidate_words]
    keypoints = [outcome.keypoint for outcome in outcomes if outcome.kind == KEYPOINT]
    return outcomes, keypoints


# register slave of each revision
BLOCK_ID = {"A0": 0x4B505231, "A1": 0x4B505232}


def keypoint_count(revision, written, transferred):
    # KEYPOINTS once the counts have settled; A1 counts transfers on the keypoint port
    count = written if revision == "A0" else transferred
    return count % 65536


def status_word(revision, tile_error, refine, push_busy, core_in_reset, kp_valid):
    if core_in_reset:
        return 1 << 3 | push_busy << 2 | refine << 1
    offered = kp_valid if revision == "A1" else 0
    return offered << 4 | push_busy << 2 | refine << 1 | tile_error


def quadratic_neighborhood(peak, curvature, offset):
    def value(dx, dy, ds):
        terms = [c * (d - o) ** 2 for c, d, o in zip(curvature, (dx, dy, ds), offset)]
        return round(peak - sum(terms))

    return [value(dx, dy, ds) for ds in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]


def exact_offsets(derivs):
    hxx, hyy, hss, hxy, hxs, hys = derivs[3:9]
    matrix = [[hxx, hxy, hxs], [hxy, hyy, hys], [hxs, hys, hss]]
    gradient = [Fraction(g, 2) for g in derivs[:3]]
    columns = []
    for i in range(3):
        replaced = [row[:] for row in matrix]
        for r in range(3):
            replaced[r][i] = gradient[r]
        columns.append(replaced)

    def det3(a):
        return (
            a[0][0] * (a[1][1] * a[2][2] - a[1][2] * a[2][1])
            - a[0][1] * (a[1][0] * a[2][2] - a[1][2] * a[2][0])
            + a[0][2] * (a[1][0] * a[2][1] - a[1][1] * a[2][0])
        )

    det = det3(matrix)
    return [-256 * det3(column) / det for column in columns]


def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {str(got)[:60]}, expected {str(expected)[:60]}")
            return False
        return True

    # reciprocal rom ends
    check("table[0]", TABLE[0], 130056)
    check("table[63]", TABLE[63], 65793)

    # paraboloid with its peak a quarter sample right of center
    nbhd = [
        1000 - 40 * dx * dx - 40 * dy * dy - 40 * ds * ds + 20 * dx
        for ds in (-1, 0, 1)
        for dy in (-1, 0, 1)
        for dx in (-1, 0, 1)
    ]
    derivs = derivatives(nbhd)
    check("paraboloid derivatives", derivs, Derivatives(40, 0, 0, -80, -80, -80, 0, 0, 0, 1000))
    solution = solve(derivs)
    check("paraboloid k", solution.k, 0)
    check("paraboloid det", solution.det, -512000)
    check("paraboloid normalize", (solution.p, solution.u), (18, 128000))
    check("paraboloid seed", solution.r0, 66841)
    check("paraboloid newton", (solution.e, solution.r1), (65797, 67107))
    check("paraboloid offsets", (solution.o_x, solution.o_y, solution.o_s), (63, 0, 0))
    result = keypoint_test(derivs, solution, 64, 0x0C1A)
    check("paraboloid contrast", result.contrast, 1002)
    check("paraboloid edge", (solution.f_full, result.edge_pass), (6400, True))

    # boundaries of move and tests
    check("move limits", [move(o) for o in (-129, -128, 128, 129)], [-1, 0, 0, 1])
    derivs = Derivatives(0, 0, 0, -16, -16, -16, 0, 0, 0, 100)
    solution = solve(derivs)
    check("edge at equality", keypoint_test(derivs, solution, 100, 1024)[2:], (-32, True, False))
    check("edge above equality", keypoint_test(derivs, solution, 101, 1025)[2:], (-32, False, True))

    # mixed term rounds half up
    corners = [0] * 27
    corners[9 + 8] = 3
    corners[9 + 0] = 3
    check("hxy +6", derivatives(corners).hxy, 2)
    corners[9 + 8] = -3
    corners[9 + 0] = -3
    check("hxy -6", derivatives(corners).hxy, -1)

    # a ramp has no curvature
    ramp = [100 + 7 * dx - 3 * dy + 11 * ds for ds in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
    check("ramp det_zero", solve(derivatives(ramp)).det_zero, True)

    # packing round trip
    check("nbhd packing", unpack_neighborhood(pack_neighborhood(nbhd)), nbhd)

    # offsets against exact arithmetic
    rng = random.Random(7)
    worst = 0
    for _ in range(300):
        curvature = [rng.uniform(20, 900) for _ in range(3)]
        offset = [rng.uniform(-0.45, 0.45) for _ in range(3)]
        derivs = derivatives(quadratic_neighborhood(rng.uniform(-8000, 8000), curvature, offset))
        solution = solve(derivs)
        exact = exact_offsets(derivs)
        got = (solution.o_x, solution.o_y, solution.o_s)
        worst = max(worst, max(abs(g - float(x)) for g, x in zip(got, exact)))
    check("offset error below 1.5 lsb", worst < 1.5, True)

    # small tile with one peak per scale band
    tile = [[[0] * SIZE for _ in range(SIZE)] for _ in range(SCALES)]
    for s in range(SCALES):
        for y in range(SIZE):
            for x in range(SIZE):
                value = 3000 - 60 * ((x - 20.3) ** 2 + (y - 30) ** 2) - 200 * (s - 2) ** 2
                tile[s][y][x] = max(round(value), -32768)
    word = encode_candidate(20, 30, 2, octave=3, polarity=0)
    outcome = refine(tile, word, 64, 0x0C1A)
    check("peak at 20.3 kind", outcome.kind, KEYPOINT)
    check("peak at 20.3 iterations", outcome.iterations, 1)
    fields = decode_keypoint(outcome.keypoint)
    check("peak at 20.3 offset", abs(fields["o_x"] - 77) <= 1, True)
    check("peak at 20.3 fields", (fields["x"], fields["octave"], fields["relocations"]), (20, 3, 0))
    outcome = refine(tile, encode_candidate(21, 30, 2), 64, 0x0C1A)
    check("start at 21 relocates", (outcome.kind, outcome.iterations, outcome.x), (KEYPOINT, 2, 20))
    steps = []
    refine(tile, encode_candidate(22, 30, 1), 64, 0x0C1A, steps)
    check("path from 22", [step[:3] for step in steps], [(22, 30, 1), (21, 30, 2), (20, 30, 2)])
    outcome = refine(tile, encode_candidate(22, 30, 1), 64, 0x0C1A)
    check("start at 22 scale 1", (outcome.kind, outcome.iterations, outcome.x, outcome.s), (KEYPOINT, 3, 20, 2))
    check("x = 0 at issue", refine(tile, encode_candidate(0, 30, 2), 64, 0x0C1A)[:2], (OUT_OF_RANGE, 0))
    check("flag only", refine(tile, encode_candidate(0, 0, 0, last=1, empty=1), 64, 0x0C1A)[:2], (FLAG_ONLY, 0))
    check("contrast threshold", refine(tile, word, 3100, 0x0C1A).kind, CONTRAST)

    # beat round trip
    check("beat round trip", as_samples(beats_from_samples(tile)), tile)

    # registers of both revisions
    check("id A0", BLOCK_ID["A0"], 0x4B505231)
    check("id A1", BLOCK_ID["A1"], 0x4B505232)
    check("keypoints A0 with kp_ready low", keypoint_count("A0", 12, 0), 12)
    check("keypoints A1 with kp_ready low", keypoint_count("A1", 12, 0), 0)
    check("keypoints A1 wrap", keypoint_count("A1", 65537, 65537), 1)
    check("status A0 offered", status_word("A0", 0, 1, 0, 0, 1), 0x2)
    check("status A1 offered", status_word("A1", 0, 1, 0, 0, 1), 0x12)
    check("status A1 core reset", status_word("A1", 1, 0, 1, 1, 1), 0xC)

    # the checker itself must notice a wrong value
    mismatch_seen = not check("deliberate mismatch", solution.o_x, solution.o_x + 1)
    if mismatch_seen:
        failures.pop()
    else:
        failures.append("deliberate mismatch was not reported")

    for failure in failures:
        print(f"SELF-TEST FAIL {failure}")
    if failures:
        return 1
    print("SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
