#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_directed.py
# Writes directed.hex, arithmetic corner cases with expected words
# ------------------------------------------------------------------
"""Directed arithmetic cases for the testbench's +test=directed run.

The expected egress words are computed here from the arithmetic rules of
the specification, apart from the SystemVerilog model, so the testbench can
hold both the model and the design to them. A few results are also given as
hand-computed numbers and asserted below. The tie frame (tag 11) is also sent
by the +test=backpressure run.

Usage: python3 tests/cases/gen_directed.py > tests/cases/directed.hex
       python3 tests/cases/gen_directed.py --bad > tests/cases/directed_bad.hex

With --bad, the expected range of the integer K_B case (frame tag 3, pixel 0,
rank 0) is raised by one LSB, and the testbench must fail on that file.
"""

import random
import sys

# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------

MASK16 = 0xFFFF


def q216(value):
    """Q2.16 coefficient as an 18-bit field."""
    raw = int(round(value * 65536))
    assert -(1 << 17) <= raw < (1 << 17)
    return raw & 0x3FFFF


def signed18(raw):
    return raw - (1 << 18) if raw & (1 << 17) else raw


def signed16(raw):
    return raw - (1 << 16) if raw & (1 << 15) else raw


def rnd16(value):
    return (value + (1 << 15)) >> 16


def bins(value):
    """Bin position in Q12.4."""
    return int(round(value * 16)) & MASK16


def solve(cfg, a_peaks, b_peaks, c_peaks):
    """Return (rank0, rank1), each None or (range, velocity, score, u, valid)."""
    k_a = signed18(cfg["K_A"])
    k_b = signed18(cfg["K_B"])
    accepted = []
    for n in range(64):
        a, b = divmod(n, 8)
        if a >= len(a_peaks) or b >= len(b_peaks) or not c_peaks:
            continue
        f_a, m_a = a_peaks[a]
        f_b, m_b = b_peaks[b]
        best = None
        for u_rank, u in enumerate((0, -1, 1)):
            # exact unfolded form, then wrapped
            pred = (rnd16(k_a * f_a) + rnd16(k_b * (f_b + 65536 * u)) + cfg["K_0"]) & MASK16
            for k, (f_c, _) in enumerate(c_peaks):
                distance = min((pred - f_c) & MASK16, (f_c - pred) & MASK16)
                key = (distance, u_rank * 8 + k)
                if best is None or key < best[0]:
                    best = (key, u, k)
        (distance, _), u, k = best
        if distance > cfg["DIST_WINDOW"]:
            continue
        mismatch = abs(m_a - m_b) + abs(m_a - c_peaks[k][1])
        weighted = min(65535, (cfg["WEIGHT"] * mismatch + 8) // 16)
        score = min(65535, distance + weighted)
        accepted.append((score, n, f_a, f_b, u))
    accepted.sort(key=lambda item: (item[0], item[1]))
    ranks = []
    for rank in range(2):
        if rank >= len(accepted):
            ranks.append(None)
            continue
        score, _, f_a, f_b, u = accepted[rank]
        f_b_unfolded = f_b + 65536 * u
        range_value = rnd16(signed18(cfg["K_RA"]) * f_a + signed18(cfg["K_RB"]) * f_b_unfolded)
        range_value = max(0, min(65535, range_value))
        velocity = rnd16(signed18(cfg["K_VA"]) * f_a + signed18(cfg["K_VB"]) * f_b_unfolded)
        velocity = max(-32768, min(32767, velocity))
        valid = (cfg["RANGE_MIN"] <= range_value <= cfg["RANGE_MAX"]
                 and signed16(cfg["VEL_MIN"]) <= velocity <= signed16(cfg["VEL_MAX"]))
        ranks.append((range_value, velocity, score, u, valid))
    return ranks


def tied(ranks):
    """Both winners valid with equal scores."""
    return (None not in ranks and ranks[0][4] and ranks[1][4]
            and ranks[0][2] == ranks[1][2])


def egress_word(result, pixel, rank, tag, tie=False):
    word = (pixel << 48) | (rank << 54) | (tag << 56) | (int(tie) << 62)
    if result is None:
        return word | (0xFFFF << 32)
    range_value, velocity, score, u, valid = result
    u_code = {0: 0, 1: 1, -1: 3}[u]
    return (word | range_value | ((velocity & MASK16) << 16) | (score << 32)
            | (int(valid) << 55) | (u_code << 60))


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

REGISTERS = ["CTRL", "K_A", "K_B", "K_0", "DIST_WINDOW", "WEIGHT", "K_RA", "K_RB",
             "K_VA", "K_VB", "RANGE_MIN", "RANGE_MAX", "VEL_MIN", "VEL_MAX"]


def config(**fields):
    cfg = {name: 0 for name in REGISTERS}
    cfg.update(CTRL=1, RANGE_MAX=0xFFFF, VEL_MIN=0x8000, VEL_MAX=0x7FFF)
    cfg.update(fields)
    return cfg


def random_peaks(rng, count):
    return [(rng.randrange(65536), rng.randrange(4096)) for _ in range(count)]


def random_pixel(rng):
    return [random_peaks(rng, rng.randint(0, 8)) for _ in range(3)]


def frames(rng):
    result = []

    # DR-1 saturation case, and the u = -1 / +1 tie
    dr1 = config(K_A=q216(1.5), K_B=q216(-0.5), DIST_WINDOW=16, WEIGHT=0x10,
                 K_RA=q216(1.0), K_RB=q216(-1.0), K_VA=q216(0.5), K_VB=q216(0.5))
    pixels = [
        [[(bins(3000), 1000)], [(bins(1000), 1000)], [(bins(4000), 1000)]],
        [[(bins(3000), 1000)], [(bins(1000), 1000)], [(bins(1952), 1000)]],
        [[(0, 0), (MASK16, 4095)], [(MASK16, 0), (0, 4095)], [(0, 2048), (MASK16, 7), (bins(2048), 0)]],
        [[(MASK16, 100)], [(MASK16, 200)], [(bins(2047.9375), 300), (bins(1024), 0)]],
    ]
    pixels += [random_pixel(rng) for _ in range(20)]
    result.append((1, dr1, pixels))

    # coefficient extremes, saturated weight
    extreme = config(K_A=0x20000, K_B=0x1FFFF, K_0=0xFFFF, DIST_WINDOW=0xFFFF, WEIGHT=0xFF,
                     K_RA=0x1FFFF, K_RB=0x20000, K_VA=0x20000, K_VB=0x20000,
                     RANGE_MIN=100, RANGE_MAX=60000, VEL_MIN=(-1000) & MASK16, VEL_MAX=1000)
    pixels = [
        [[(0, 0)], [(0, 4095)], [(0, 0)]],
        [[(MASK16, 4095)], [(MASK16, 0)], [(MASK16, 4095), (0, 0)]],
        [[(0, 0), (MASK16, 4095)], [(MASK16, 0), (0, 4095)], [(0, 4095), (MASK16, 0), (1, 1)]],
        [random_peaks(rng, 8), random_peaks(rng, 8), random_peaks(rng, 8)],
    ]
    pixels += [random_pixel(rng) for _ in range(20)]
    result.append((2, extreme, pixels))

    # integer K_B: every u at distance 0, u = 0 must win, physical range
    integer = config(K_A=q216(-2.0), K_B=q216(1.0), K_RA=q216(-1.0), K_RB=q216(1.0))
    pixels = [
        [[(bins(300), 500)], [(bins(700), 500)], [(bins(100), 500)]],
        [[(bins(300), 9), (bins(400), 9)], [(bins(700), 9), (bins(900), 9)],
         [(bins(100), 9), (bins(300), 9)]],
        [[(bins(700), 1)], [(bins(300), 1)], [(bins(2996), 1)]],
    ]
    pixels += [random_pixel(rng) for _ in range(8)]
    result.append((3, integer, pixels))

    # window edges, with range = f_A + f_B' and velocity = f_A - f_B'
    edges = config(K_A=q216(0.75), K_B=q216(-1.25), K_0=0x1234, DIST_WINDOW=100, WEIGHT=0x18,
                   K_RA=q216(1.0), K_RB=q216(1.0), K_VA=q216(1.0), K_VB=q216(-1.0),
                   RANGE_MIN=1000, RANGE_MAX=50000, VEL_MIN=(-2000) & MASK16, VEL_MAX=2000)

    def predicted(f_a, f_b, u=0):
        k_a = signed18(edges["K_A"])
        k_b = signed18(edges["K_B"])
        return (rnd16(k_a * f_a) + rnd16(k_b * f_b) + edges["K_0"] + u * k_b) & MASK16

    pixels = []
    for f_a, f_b, offset in [(500, 500, 0), (500, 499, 0), (25000, 25000, 100), (25000, 25001, 101),
                             (1000, 3000, 0), (1000, 3001, 0), (3000, 1000, 0), (3001, 1000, 0),
                             (20000, 30000, 50), (200, 300, 0)]:
        c_bin = (predicted(f_a, f_b) + offset) & MASK16
        pixels.append([[(f_a, 300)], [(f_b, 310)], [(c_bin, 290)]])
    for u in (1, -1):
        c_bin = predicted(7000, 9000, u)
        pixels.append([[(7000, 50)], [(9000, 60)], [(c_bin, 70)]])
    pixels += [random_pixel(rng) for _ in range(8)]
    result.append((4, edges, pixels))

    # random coefficients
    for tag in (5, 6):
        cfg = config(K_A=rng.randrange(1 << 18), K_B=rng.randrange(1 << 18), K_0=rng.randrange(65536),
                     DIST_WINDOW=rng.randrange(2048, 16384), WEIGHT=rng.randrange(256),
                     K_RA=rng.randrange(1 << 18), K_RB=rng.randrange(1 << 18),
                     K_VA=rng.randrange(1 << 18), K_VB=rng.randrange(1 << 18),
                     RANGE_MIN=rng.randrange(2048), RANGE_MAX=rng.randrange(49152, 65536),
                     VEL_MIN=(-rng.randrange(16384, 32768)) & MASK16, VEL_MAX=rng.randrange(16384, 32768))
        result.append((tag, cfg, [random_pixel(rng) for _ in range(16)]))

    # window bits in every lane
    for tag, window in WINDOW_FRAMES:
        result.append((tag, window_config(window), window_pixels(rng, window)))
    return result


# ------------------------------------------------------------------
# Window edges per lane
# ------------------------------------------------------------------

# Pairing n = b with one A peak sits in lane b mod L, so B slots 0 to 7
# reach every lane. Between them the windows set and clear every bit, and
# the best distance sits exactly on the window, one past it and a little
# inside, so one window bit lost or forced in one lane moves the result.
WINDOW_FRAMES = [(7, 0x0107), (8, 0x00F8), (9, 0x7E55), (10, 0x8107)]
WINDOW_STEPS = [0, 1, -1, -2, -4, -7]

# Above 0x8000 every distance is inside, so the distances sit on either
# side of the window without its top bit.
WIDE_DISTANCES = [0x8000, 0x7FFF, 0x4000, 0x0108, 0x0107]


def window_distances(window):
    if window >= 0x8000:
        return WIDE_DISTANCES
    return [window + step for step in WINDOW_STEPS]


def window_config(window):
    return config(K_A=q216(1.0), K_B=q216(1.0), K_0=0x1234, DIST_WINDOW=window, WEIGHT=0x30,
                  K_RA=q216(1.0), K_RB=q216(1.0), K_VA=q216(1.0), K_VB=q216(-1.0))


def window_pixels(rng, window):
    """One pairing at a set distance per pixel, in B slot b."""
    pixels = []
    for row, distance in enumerate(window_distances(window)):
        for slot in range(8):
            f_a = rng.randrange(65536)
            f_b = rng.randrange(65536)
            predicted = (f_a + f_b + 0x1234) & MASK16
            sign = 1 if (slot + row) % 2 == 0 else -1
            f_c = (predicted + sign * distance) & MASK16

            # the other B slots predict half a turn away from C
            b_peaks = []
            for other in range(slot + 1):
                if other == slot:
                    b_peaks.append((f_b, 700))
                else:
                    far = (f_c + 0x8000 + 61 * (other - 3) - f_a - 0x1234) & MASK16
                    b_peaks.append((far, 700))
            pixels.append([[(f_a, 700)], b_peaks, [(f_c, 700)]])
    return pixels


# ------------------------------------------------------------------
# Tie flag
# ------------------------------------------------------------------

# One A peak at magnitude 0 and one C peak at f_A + K_0, so a B peak at
# f_B <= 0x8000 has distance f_B and mismatch m_B + m_C. Each pixel below
# sets its two pairings' scores and validity; range f_A + f_B is valid up
# to 0xC000. Ties sit in the first and last pixel of the frame.
TIE_TAG = 11
PIXELS = 64
TIE_K_0 = 0x0A5C
TIE_MAGNITUDE = 100


def tie_config():
    return config(K_A=q216(1.0), K_B=q216(1.0), K_0=TIE_K_0, DIST_WINDOW=0xFFFF, WEIGHT=0xFF,
                  K_RA=q216(1.0), K_RB=q216(1.0), K_VA=q216(1.0), K_VB=q216(-1.0), RANGE_MAX=0xC000)


def weighted(mismatch):
    return min(65535, (tie_config()["WEIGHT"] * mismatch + 8) // 16)


def aim(score, m_c, m_b=0):
    """B peak (distance, magnitude) that scores exactly score, m_B from m_b up."""
    for magnitude in range(m_b, 4096):
        rest = score - weighted(magnitude + m_c)
        if 0 <= rest <= 0x8000:
            return (rest, magnitude)
    raise ValueError("score %d out of reach" % score)


def tie_pixel(f_a, pairings, m_c=0):
    return [[(f_a, 0)], list(pairings), [((f_a + TIE_K_0) & MASK16, m_c)]]


# Each fixed pixel comes with what it must give: "tie", the two scores, the
# validity of the two ranks, or "none".
def tie_pixels(rng):
    cases = []
    m_c = TIE_MAGNITUDE

    # 0xFFFF from the weighted mismatch alone, and from the sum
    saturated = (0, 4095)
    overflow = aim(0x8000 + 40000, m_c)

    # equal valid scores, one by distance alone
    cases.append((tie_pixel(0x0100, [(0x1234, 0), aim(0x1234, 0, 40)]), "tie"))

    # scores that differ in exactly one bit, near 0 and near 0xFFFF
    for bit in range(16):
        cases.append((tie_pixel(0, [(0, 0), (1 << bit, 0)]), (0, 1 << bit)))
    for bit in range(16):
        cases.append((tie_pixel(0, [aim(0xFFFF ^ (1 << bit), m_c), saturated], m_c), (0xFFFF ^ (1 << bit), 0xFFFF)))

    # equal scores with rank 1, rank 0 or both out of the range window
    low, high = aim(3000, m_c, 50), aim(3000, m_c)
    cases.append((tie_pixel(0xC000 - low[0], [low, high], m_c), "valid, invalid"))
    cases.append((tie_pixel(0xC000 - low[0], [high, low], m_c), "invalid, valid"))
    cases.append((tie_pixel(0xC001, [low, high], m_c), "invalid, invalid"))

    # a valid 0xFFFF beside no winner, an invalid 0xFFFF and a valid 0xFFFF
    cases.append((tie_pixel(0, [saturated], m_c), "valid, none"))
    cases.append((tie_pixel(0xC001 - 0x7000, [saturated, (0x7000, 4095)], m_c), "valid, invalid"))
    cases.append((tie_pixel(0, [saturated, overflow], m_c), "tie"))

    # no winner at all
    cases.append(([[(0, 0)], [(0, 0), (1, 0)], []], "none"))

    # equal and near scores in turn, then a tie in the last pixel
    while len(cases) < PIXELS - 1:
        score = rng.randrange(0x1000, 0x8000)
        other = score if len(cases) % 2 else score ^ (1 << rng.randrange(15))
        cases.append((tie_pixel(rng.randrange(0x4000), [aim(score, m_c), aim(other, m_c, 20)], m_c), None))
    cases.append((tie_pixel(0x0200, [(0x8000, 0), (0x8000, 0)]), "tie"))
    return cases


def tie_frames():
    cases = tie_pixels(random.Random(20261223))
    cfg = tie_config()
    for pixel, (slopes, expected) in enumerate(cases):
        ranks = solve(cfg, *slopes)
        if expected is None:
            continue
        if expected == "tie":
            assert tied(ranks), (pixel, ranks)
        elif expected == "none":
            assert ranks == [None, None], (pixel, ranks)
        elif isinstance(expected, tuple):
            assert not tied(ranks) and ranks[0][4] and ranks[1][4], (pixel, ranks)
            assert (ranks[0][2], ranks[1][2]) == expected, (pixel, ranks)
        else:
            validity = [rank is not None and rank[4] for rank in ranks]
            wanted = [word == "valid" for word in expected.split(", ")]
            assert validity == wanted and not tied(ranks), (pixel, ranks)
            if ranks[1] is not None:
                assert ranks[0][2] == ranks[1][2], (pixel, ranks)
    ties = [pixel for pixel, (slopes, _) in enumerate(cases) if tied(solve(cfg, *slopes))]
    assert ties[0] == 0 and ties[-1] == PIXELS - 1 and len(ties) >= 12, ties
    return [(TIE_TAG, cfg, [slopes for slopes, _ in cases])]


# ------------------------------------------------------------------
# Hand-computed checks
# ------------------------------------------------------------------

def hand_checks(cases):
    dr1 = cases[0]
    rank0, rank1 = solve(dr1[1], *dr1[2][0])
    # 1.5 * 3000 - 0.5 * 1000 = 4000 bins; range 3000 - 1000 bins; velocity 2000 bins
    assert rank0 == (32000, 32000, 0, 0, True), rank0
    assert rank1 is None
    rank0, _ = solve(dr1[1], *dr1[2][1])
    # u = -1 and +1 tie at distance 0, u = -1 first; range 3000 + 3096 bins clamps
    assert rank0 == (65535, -768, 0, -1, True), rank0

    integer = cases[2]
    rank0, rank1 = solve(integer[1], *integer[2][0])
    # -2 * 300 + 700 = 100 bins for every u; range 700 - 300 = 400 bins = 6400 LSB
    assert rank0 == (6400, 0, 0, 0, True), rank0
    assert rank1 is None
    rank0, rank1 = solve(integer[1], *integer[2][1])
    # all scores 0, so pairing order decides: n = 0 then n = 1
    assert rank0 == (6400, 0, 0, 0, True), rank0
    assert rank1 == (9600, 0, 0, 0, True), rank1

    # window frames: accepted exactly up to the window
    for tag, cfg, pixels in cases[-len(WINDOW_FRAMES):]:
        window = cfg["DIST_WINDOW"]
        for pixel, slopes in enumerate(pixels):
            distance = window_distances(window)[pixel // 8]
            rank0, rank1 = solve(cfg, *slopes)
            if window >= 0x8000:
                assert rank0 is not None, (tag, pixel)
                assert (rank1 is not None) == (pixel % 8 > 0), (tag, pixel, rank1)
            elif distance <= window:
                assert rank0 is not None and rank0[2] == distance and rank1 is None, (tag, pixel, rank0)
            else:
                assert rank0 is None and rank1 is None, (tag, pixel, rank0)


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def slope_words(peaks):
    words = [len(peaks)]
    for slot in range(8):
        if slot < len(peaks):
            f, m = peaks[slot]
            words.append(f | (m << 16))
        else:
            words.append(0)
    return words


def main():
    bad = "--bad" in sys.argv[1:]
    rng = random.Random(20261222)
    cases = frames(rng)
    hand_checks(cases)
    cases += tie_frames()
    out = sys.stdout
    if bad:
        out.write("// directed_bad.hex, written by tests/cases/gen_directed.py --bad; do not edit\n")
        out.write("// the integer K_B case expects range 6401, so the testbench must fail\n")
    else:
        out.write("// directed.hex, written by tests/cases/gen_directed.py; do not edit\n")
    out.write("// frame: {tag, pixel count}, 14 registers, then per pixel\n")
    out.write("// 3 x (peak count, 8 halves) and 4 words of expected rank 0 and rank 1\n")
    for tag, cfg, pixels in cases:
        out.write("// frame tag %d\n" % tag)
        out.write("%08x\n" % ((tag << 8) | len(pixels)))
        for name in REGISTERS:
            out.write("%08x\n" % cfg[name])
        for pixel, slopes in enumerate(pixels):
            out.write("// pixel %d\n" % pixel)
            for peaks in slopes:
                out.write(" ".join("%08x" % w for w in slope_words(peaks)) + "\n")
            ranks = solve(cfg, *slopes)
            for rank in range(2):
                word = egress_word(ranks[rank], pixel, rank, tag, tied(ranks))
                if bad and tag == 3 and pixel == 0 and rank == 0:
                    word += 1
                out.write("%08x %08x\n" % (word & 0xFFFFFFFF, word >> 32))
    out.write("// end\n00000000\n")


if __name__ == "__main__":
    main()
