#!/usr/bin/env python3
# STRUMA-DTF reference model

import math
import sys


# Rounding and saturation

def rhe(x, n):
    q = x >> n
    r = x - (q << n)
    half = 1 << (n - 1)
    if r > half or (r == half and q & 1):
        return q + 1
    return q


def sat(x, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(high, max(low, x))


def usat(x, w):
    return min((1 << w) - 1, max(0, x))


def signed(x, w):
    x &= (1 << w) - 1
    if x >> (w - 1):
        return x - (1 << w)
    return x


def angle(x):
    return x & 0xFFFF


# Tables

def nearest(value):
    # Refuse a value that lies near a tie, because libm could then round either way.
    below = math.floor(value)
    fraction = value - below
    if abs(fraction - 0.5) < 1e-6:
        raise ValueError("table entry %r is too close to a tie" % value)
    return below + (1 if fraction > 0.5 else 0)


def quarter_sine_table():
    return [nearest(16384 * math.sin(2 * math.pi * k / 1024)) for k in range(257)]


def sine_table(quarter):
    table = []
    for k in range(1024):
        if k <= 256:
            table.append(quarter[k])
        elif k <= 511:
            table.append(quarter[512 - k])
        elif k <= 768:
            table.append(-quarter[k - 512])
        else:
            table.append(-quarter[1024 - k])
    return table


def reciprocal_table():
    # Index 0 is never read and holds 65535 so that every ROM entry is defined.
    table = [65535]
    for i in range(1, 256):
        table.append(min(65535, (2 * 65536 + i) // (2 * i)))
    return table


def secant_table():
    table = []
    for j in range(129):
        square = 65536 * (256 + j * j)
        root = math.isqrt(square)
        if square - root * root > root:
            root += 1
        table.append(root)
    return table


QS = quarter_sine_table()
SIN = sine_table(QS)
RT = reciprocal_table()
AT = secant_table()


# Table lookups

def cs(a):
    k = rhe(a, 6) % 1024
    return SIN[(k + 256) % 1024], SIN[k]


def recip(x, n, m):
    i = min(255, max(m, rhe(x, n)))
    return RT[i]


def sec(t):
    j = min(128, rhe(abs(t), 8))
    return AT[j]


# Width checks

def fits_signed(value, w, step):
    if not -(1 << (w - 1)) <= value < (1 << (w - 1)):
        raise OverflowError("%s: %d does not fit s%d" % (step, value, w))
    return value


def fits_unsigned(value, w, step):
    if not 0 <= value < (1 << w):
        raise OverflowError("%s: %d does not fit u%d" % (step, value, w))
    return value


def note(trace, label, name, value, width):
    if trace is not None:
        trace.append((label, name, value, width))


# Track word

def unpack_track(word):
    return {
        "curv": signed(word >> 48, 16),
        "phi": (word >> 32) & 0xFFFF,
        "tanl": signed(word >> 16, 16),
        "z0": signed(word >> 4, 12),
        "qual": word & 0xF,
    }


def pack_track(curv, phi, tanl, z0, qual):
    fits_signed(curv, 16, "curv")
    fits_unsigned(phi, 16, "phi")
    fits_signed(tanl, 16, "tanl")
    fits_signed(z0, 12, "z0")
    fits_unsigned(qual, 4, "qual")
    return ((curv & 0xFFFF) << 48) | (phi << 32) | ((tanl & 0xFFFF) << 16) | ((z0 & 0xFFF) << 4) | qual


# Seed

def seed(track_a, track_b, r_ref, trace=None):
    # S1 take the signed azimuth difference
    d = signed(track_b["phi"] - track_a["phi"], 16)
    note(trace, "S1", "d", d, 16)

    # S2 take half the opening angle
    half = angle(rhe(d, 1))
    note(trace, "S2", "h", half, 16)

    # S3 look up its cosine
    ch, sh = cs(half)
    note(trace, "S3", "ch", ch, 16)

    # S4 project the seed vertex on both initial tangents
    start = sat(rhe(r_ref * ch, 14), 16)
    note(trace, "S4", "sA", start, 16)
    note(trace, "S4", "sB", start, 16)
    return {"sA": start, "sB": start, "Vx": 0, "Vy": 0}


# Closest-approach pass

def refit_pass(track_a, track_b, state, trace=None, label=""):
    tracks = {"A": track_a, "B": track_b}
    arc = {"A": state["sA"], "B": state["sB"]}
    ux, uy, px, py = {}, {}, {}, {}

    for i in "AB":
        # P1 turn the track to its arc length
        g = fits_signed(tracks[i]["curv"] * arc[i], 32, "P1 g")
        phi = angle(tracks[i]["phi"] + rhe(g, 12))
        psi = angle(tracks[i]["phi"] + rhe(g, 13))
        note(trace, label + "P1", "g" + i, g, 32)
        note(trace, label + "P1", "phi" + i, phi, 16)
        note(trace, label + "P1", "psi" + i, psi, 16)

        # P2 look up tangent and chord directions
        ux[i], uy[i] = cs(phi)
        hx, hy = cs(psi)
        note(trace, label + "P2", "ux" + i, ux[i], 16)
        note(trace, label + "P2", "uy" + i, uy[i], 16)
        note(trace, label + "P2", "hx" + i, hx, 16)
        note(trace, label + "P2", "hy" + i, hy, 16)

        # P3 place the point along the chord
        px[i] = sat(rhe(arc[i] * hx, 14), 16)
        py[i] = sat(rhe(arc[i] * hy, 14), 16)
        note(trace, label + "P3", "Px" + i, px[i], 16)
        note(trace, label + "P3", "Py" + i, py[i], 16)

    # P4 take the sine between the tangents
    d = sat(rhe(ux["A"] * uy["B"] - uy["A"] * ux["B"], 14), 16)
    note(trace, label + "P4", "D", d, 16)

    # P5 form the point offset
    wx = fits_signed(px["B"] - px["A"], 17, "P5 wx")
    wy = fits_signed(py["B"] - py["A"], 17, "P5 wy")
    note(trace, label + "P5", "wx", wx, 17)
    note(trace, label + "P5", "wy", wy, 17)

    # P6 cross the offset with tangent B
    n = sat(rhe(wx * uy["B"] - wy * ux["B"], 14), 16)
    note(trace, label + "P6", "n", n, 16)

    # P7 look up the reciprocal
    r = recip(abs(d), 6, 4)
    note(trace, label + "P7", "R", r, 16)

    # P8 scale to the step along tangent A
    m = fits_signed(n * r, 33, "P8 m")
    if d < 0:
        m = -m
    t = sat(rhe(m, 8), 16)
    note(trace, label + "P8", "m", m, 33)
    note(trace, label + "P8", "t", t, 16)

    # P9 step to the new vertex
    vx = sat(px["A"] + rhe(t * ux["A"], 14), 16)
    vy = sat(py["A"] + rhe(t * uy["A"], 14), 16)
    note(trace, label + "P9", "Vx", vx, 16)
    note(trace, label + "P9", "Vy", vy, 16)

    # P10 move each arc length by the projected offset
    new_arc = {}
    for i in "AB":
        dx = fits_signed(vx - px[i], 17, "P10 dx")
        dy = fits_signed(vy - py[i], 17, "P10 dy")
        e = rhe(dx * ux[i] + dy * uy[i], 14)
        new_arc[i] = sat(arc[i] + e, 16)
        note(trace, label + "P10", "e" + i, e, 18)
        note(trace, label + "P10", "s" + i, new_arc[i], 16)

    return {"sA": new_arc["A"], "sB": new_arc["B"], "Vx": vx, "Vy": vy}


# Finish

def finish(track_a, track_b, state, trace=None):
    tracks = {"A": track_a, "B": track_b}
    arc = {"A": state["sA"], "B": state["sB"]}
    ux, uy, pt, mx, my, a = {}, {}, {}, {}, {}, {}

    for i in "AB":
        # F1 look up the direction at the vertex
        phi = angle(tracks[i]["phi"] + rhe(tracks[i]["curv"] * arc[i], 12))
        ux[i], uy[i] = cs(phi)
        note(trace, "F1", "phi" + i, phi, 16)
        note(trace, "F1", "ux" + i, ux[i], 16)
        note(trace, "F1", "uy" + i, uy[i], 16)

        # F2 look up the transverse momentum
        pt[i] = recip(abs(tracks[i]["curv"]), 7, 1)
        note(trace, "F2", "pt" + i, pt[i], 16)

        # F3 resolve the momentum
        mx[i] = fits_signed(rhe(pt[i] * ux[i], 14), 17, "F3 px")
        my[i] = fits_signed(rhe(pt[i] * uy[i], 14), 17, "F3 py")
        note(trace, "F3", "px" + i, mx[i], 17)
        note(trace, "F3", "py" + i, my[i], 17)

    # F4 add the momenta
    sum_x = fits_signed(mx["A"] + mx["B"], 18, "F4 Px")
    sum_y = fits_signed(my["A"] + my["B"], 18, "F4 Py")
    note(trace, "F4", "Px", sum_x, 18)
    note(trace, "F4", "Py", sum_y, 18)

    # F5 square the pair pT
    k = usat(rhe(sum_x * sum_x + sum_y * sum_y, 18), 16)
    note(trace, "F5", "K", k, 16)

    # F6 look up the dip secants
    for i in "AB":
        a[i] = sec(tracks[i]["tanl"])
        note(trace, "F6", "a" + i, a[i], 16)

    # F7 form cosh of the rapidity difference less the azimuth cosine
    g = (rhe(a["A"] * a["B"], 12)
         - rhe(track_a["tanl"] * track_b["tanl"], 12)
         - rhe(ux["A"] * ux["B"] + uy["A"] * uy["B"], 16))
    note(trace, "F7", "Graw", g, 21)
    g = usat(g, 20)
    note(trace, "F7", "G", g, 20)

    # F8 multiply the momenta
    q = fits_unsigned(rhe(pt["A"] * pt["B"], 16), 16, "F8 Q")
    note(trace, "F8", "Q", q, 16)

    # F9 scale to the mass squared
    mass = usat(rhe(q * g, 14), 16)
    note(trace, "F9", "M", mass, 16)

    # F10 square the vertex radius
    radius = usat(rhe(state["Vx"] * state["Vx"] + state["Vy"] * state["Vy"], 14), 16)
    note(trace, "F10", "Rv", radius, 16)

    return k, mass, radius


def refit_pair(track_pos_word, track_neg_word, cfg, trace=None):
    track_a = unpack_track(track_pos_word)
    track_b = unpack_track(track_neg_word)
    state = seed(track_a, track_b, cfg["R_REF"], trace)
    states = [state]
    for number in range(1, 5):
        state = refit_pass(track_a, track_b, state, trace, "pass%d " % number)
        states.append(state)
    k, mass, radius = finish(track_a, track_b, state, trace)
    return k, mass, radius, {"seed": states[0], "passes": states[1:]}


# Configuration

CONFIG_FIELDS = [
    ("CURV_MAX", 16, 65535),
    ("Z0_MAX", 12, 4095),
    ("QUAL_MIN", 4, 0),
    ("DZ_MAX", 13, 8191),
    ("R_REF", 15, 1024),
    ("M_LO", 16, 0),
    ("M_HI", 16, 65535),
    ("R_LO", 16, 0),
    ("R_HI", 16, 65535),
]

DEFAULT_CONFIG = {name: reset for name, width, reset in CONFIG_FIELDS}


def config(**fields):
    cfg = dict(DEFAULT_CONFIG)
    for name, value in fields.items():
        if name not in cfg:
            raise KeyError("unknown configuration field %s" % name)
        cfg[name] = value
    for name, width, reset in CONFIG_FIELDS:
        fits_unsigned(cfg[name], width, name)
    return cfg


def pack_config(cfg):
    word0 = (cfg["CURV_MAX"] << 48) | (cfg["Z0_MAX"] << 36) | (cfg["QUAL_MIN"] << 32) | (cfg["DZ_MAX"] << 19) | (cfg["R_REF"] << 4)
    word1 = (cfg["M_LO"] << 48) | (cfg["M_HI"] << 32) | (cfg["R_LO"] << 16) | cfg["R_HI"]
    return word0, word1


def unpack_config(word0, word1):
    return config(
        CURV_MAX=(word0 >> 48) & 0xFFFF,
        Z0_MAX=(word0 >> 36) & 0xFFF,
        QUAL_MIN=(word0 >> 32) & 0xF,
        DZ_MAX=(word0 >> 19) & 0x1FFF,
        R_REF=(word0 >> 4) & 0x7FFF,
        M_LO=(word1 >> 48) & 0xFFFF,
        M_HI=(word1 >> 32) & 0xFFFF,
        R_LO=(word1 >> 16) & 0xFFFF,
        R_HI=word1 & 0xFFFF,
    )


# Cuts, window and words

def track_cuts(track, cfg):
    return abs(track["curv"]) <= cfg["CURV_MAX"] and abs(track["z0"]) <= cfg["Z0_MAX"] and track["qual"] >= cfg["QUAL_MIN"]


def pair_cut(track_a, track_b, cfg):
    return abs(track_a["z0"] - track_b["z0"]) <= cfg["DZ_MAX"]


def window(mass, radius, cfg):
    return cfg["M_LO"] <= mass <= cfg["M_HI"] and cfg["R_LO"] <= radius <= cfg["R_HI"]


def result_word(k, pos_index, neg_index, mass, radius):
    fits_unsigned(pos_index, 5, "pos_index")
    fits_unsigned(neg_index, 5, "neg_index")
    return (k << 48) | (pos_index << 43) | (neg_index << 38) | (mass << 22) | (radius << 6)


def sort_key(word):
    return word >> 38


def header_word(event_number, slot, pos_count, neg_count, pos_overflow, neg_overflow, pairs):
    return (((event_number % 256) << 56) | (slot << 53) | (pos_count << 48) | (neg_count << 43)
            | (int(pos_overflow) << 42) | (int(neg_overflow) << 41) | (pairs << 37))


# Event

def event(tracks, cfg, event_number, slot):
    positives, negatives = [], []
    pos_overflow = neg_overflow = False

    # split by charge and drop tracks beyond 24
    for word in tracks:
        track = unpack_track(word)
        if track["curv"] < 0:
            if len(negatives) < 24:
                negatives.append(track)
            else:
                neg_overflow = True
        else:
            if len(positives) < 24:
                positives.append(track)
            else:
                pos_overflow = True

    # refit every pair that passes the cuts
    results = []
    for pos_index, track_a in enumerate(positives):
        for neg_index, track_b in enumerate(negatives):
            if not (track_cuts(track_a, cfg) and track_cuts(track_b, cfg) and pair_cut(track_a, track_b, cfg)):
                continue
            k, mass, radius, _ = refit_pair(track_word(track_a), track_word(track_b), cfg)
            if window(mass, radius, cfg):
                results.append(result_word(k, pos_index, neg_index, mass, radius))

    # keep the eight highest keys
    kept = sorted(results, key=sort_key, reverse=True)[:8]
    header = header_word(event_number, slot, len(positives), len(negatives), pos_overflow, neg_overflow, len(kept))
    return [header] + kept


def track_word(track):
    return pack_track(track["curv"], track["phi"], track["tanl"], track["z0"], track["qual"])


# Physical test pairs

def curvature_per_length(curv):
    return curv * 2 * math.pi / 2 ** 28


def track_through(curv, radius, azimuth):
    # Return the arc length to the point and the azimuths at the beam line and at the point, in radians.
    kappa = curvature_per_length(curv)
    if curv == 0:
        return radius, azimuth, azimuth
    half = math.asin(radius * kappa / 2)
    return 2 * half / kappa, azimuth - half, azimuth + half


def angle_units(radians):
    return round(radians / (2 * math.pi) * 65536) % 65536


def pair_from_vertex(radius, azimuth, curv_pos, curv_neg, tanl_pos=0, tanl_neg=0, z0_pos=0, z0_neg=0):
    arc_pos, phi_pos, dir_pos = track_through(curv_pos, radius, azimuth)
    arc_neg, phi_neg, dir_neg = track_through(curv_neg, radius, azimuth)
    word_pos = pack_track(curv_pos, angle_units(phi_pos), tanl_pos, z0_pos, 15)
    word_neg = pack_track(curv_neg, angle_units(phi_neg), tanl_neg, z0_neg, 15)

    # compute the exact pair quantities in the model's units
    pt_pos = 2 ** 23 / max(abs(curv_pos), 1)
    pt_neg = 2 ** 23 / max(abs(curv_neg), 1)
    sum_x = pt_pos * math.cos(dir_pos) + pt_neg * math.cos(dir_neg)
    sum_y = pt_pos * math.sin(dir_pos) + pt_neg * math.sin(dir_neg)
    lam_pos = math.atan(tanl_pos / 4096)
    lam_neg = math.atan(tanl_neg / 4096)
    cosh_eta = (1 - math.sin(lam_pos) * math.sin(lam_neg)) / (math.cos(lam_pos) * math.cos(lam_neg))
    truth = {
        "Vx": radius * math.cos(azimuth),
        "Vy": radius * math.sin(azimuth),
        "sA": arc_pos,
        "sB": arc_neg,
        "opening": abs(math.remainder(dir_pos - dir_neg, 2 * math.pi)),
        "K": (sum_x * sum_x + sum_y * sum_y) / 2 ** 18,
        "M": pt_pos * pt_neg * (cosh_eta - math.cos(dir_pos - dir_neg)) / 2 ** 23,
        "Rv": radius * radius / 2 ** 14,
    }
    return word_pos, word_neg, truth


def physical_cases(count, generator, r_ref=1024, low=0.6, high=1.4, min_opening=0.08):
    cases = []
    while len(cases) < count:
        radius = generator.uniform(low, high) * r_ref
        azimuth = generator.uniform(0, 2 * math.pi)
        curv_pos = generator.randint(500, 12000)
        curv_neg = -generator.randint(500, 12000)
        if radius * curvature_per_length(max(curv_pos, -curv_neg)) / 2 > 0.9:
            continue
        tanl_pos = generator.randint(-8000, 8000)
        tanl_neg = generator.randint(-8000, 8000)
        word_pos, word_neg, truth = pair_from_vertex(radius, azimuth, curv_pos, curv_neg, tanl_pos, tanl_neg)
        if truth["opening"] < min_opening:
            continue
        cases.append((word_pos, word_neg, truth))
    return cases


# Self-test

class Checker:
    def __init__(self):
        self.count = 0
        self.failed = 0

    def equal(self, name, got, expected):
        self.count += 1
        if got == expected:
            print("  pass  %s = %s" % (name, got))
        else:
            self.failed += 1
            print("  FAIL  %s = %s, expected %s" % (name, got, expected))

    def true(self, name, condition, detail=""):
        self.count += 1
        if condition:
            print("  pass  %s %s" % (name, detail))
        else:
            self.failed += 1
            print("  FAIL  %s %s" % (name, detail))


def selftest():
    from fractions import Fraction
    import random

    check = Checker()

    print("selftest: rounding")
    check.equal("rhe(-3, 1)", rhe(-3, 1), -2)
    check.equal("rhe(-1, 1)", rhe(-1, 1), 0)
    for x, n, expected in [(1, 1, 0), (3, 1, 2), (-5, 1, -2), (-7, 1, -4), (6, 2, 2), (10, 2, 2),
                           (-6, 2, -2), (-10, 2, -2), (5, 2, 1), (7, 2, 2), (-7, 2, -2), (96, 6, 2), (32, 6, 0)]:
        check.equal("rhe(%d, %d)" % (x, n), rhe(x, n), expected)
    mismatches = [(x, n) for n in range(1, 7) for x in range(-700, 701) if rhe(x, n) != round(Fraction(x, 1 << n))]
    check.true("rhe against exact half-even rounding", not mismatches, "(%d values)" % (6 * 1401))
    check.equal("sat(40000, 16)", sat(40000, 16), 32767)
    check.equal("sat(-40000, 16)", sat(-40000, 16), -32768)
    check.equal("usat(-5, 16)", usat(-5, 16), 0)
    check.equal("usat(70000, 16)", usat(70000, 16), 65535)

    print("selftest: tables")
    check.equal("QS[0]", QS[0], 0)
    check.equal("QS[256]", QS[256], 16384)
    check.equal("SIN[512]", SIN[512], 0)
    check.equal("SIN[768]", SIN[768], -16384)
    check.equal("RT[1]", RT[1], 65535)
    check.equal("RT[2]", RT[2], 32768)
    check.equal("RT[255]", RT[255], 257)
    check.equal("AT[0]", AT[0], 4096)
    check.equal("AT[128]", AT[128], 33023)
    check.equal("CS(0)", cs(0), (16384, 0))
    check.equal("CS(16384)", cs(16384), (0, 16384))
    check.equal("CS(32768)", cs(32768), (-16384, 0))
    check.equal("CS(65535)", cs(65535), (16384, 0))
    check.equal("RECIP(0, 6, 4)", recip(0, 6, 4), RT[4])
    check.equal("RECIP(65535, 6, 4)", recip(65535, 6, 4), RT[255])
    check.equal("SEC(-32768)", sec(-32768), AT[128])

    print("selftest: words")
    word0, word1 = pack_config(DEFAULT_CONFIG)
    check.equal("reset configuration word 0", "%016x" % word0, "fffffff0fff84000")
    check.equal("reset configuration word 1", "%016x" % word1, "0000ffff0000ffff")
    generator = random.Random(1)
    sample = config(**{name: generator.randrange(1 << width) for name, width, reset in CONFIG_FIELDS})
    check.equal("configuration round trip", unpack_config(*pack_config(sample)), sample)
    word = pack_track(-32768, 65535, -32768, -2048, 15)
    check.equal("track round trip", track_word(unpack_track(word)), word)

    print("selftest: events")
    positive = [pack_track(3000 + 100 * i, 1000 * i, 0, 0, 15) for i in range(26)]
    negative = [pack_track(-3000 - 100 * i, 1000 * i + 900, 0, 0, 15) for i in range(26)]
    words = event(positive[:3], DEFAULT_CONFIG, 300, 5)
    check.equal("one-sided event", ["%016x" % w for w in words], ["%016x" % header_word(44, 5, 3, 0, False, False, 0)])
    words = event(positive + negative, DEFAULT_CONFIG, 7, 2)
    header = words[0]
    check.equal("overflow header", "%016x" % header, "%016x" % header_word(7, 2, 24, 24, True, True, 8))
    keys = [sort_key(w) for w in words[1:]]
    check.true("kept pairs descend by key", keys == sorted(keys, reverse=True) and len(set(keys)) == 8)
    all_keys = []
    for p in range(24):
        for n in range(24):
            k, mass, radius, _ = refit_pair(positive[p], negative[n], DEFAULT_CONFIG)
            all_keys.append(sort_key(result_word(k, p, n, mass, radius)))
    check.equal("kept pairs are the eight highest", keys, sorted(all_keys, reverse=True)[:8])
    narrow = config(QUAL_MIN=15, CURV_MAX=3050)
    check.equal("track cuts leave one pair each way", (event(positive + negative, narrow, 0, 0)[0] >> 37) & 0xF, 1)

    print("selftest: physical pairs (R_REF 1024, vertex at 0.6 to 1.4 R_REF)")
    print("  %-17s %-17s %7s  %-13s %-13s %5s  %-11s %-11s %-11s" %
          ("true vertex", "fitted vertex", "error", "true arcs", "fitted arcs", "open", "K true/fit", "M true/fit", "Rv true/fit"))
    generator = random.Random(2024)
    for word_pos, word_neg, truth in physical_cases(8, generator):
        k, mass, radius, debug = refit_pair(word_pos, word_neg, DEFAULT_CONFIG)
        fit = debug["passes"][-1]
        error = math.hypot(fit["Vx"] - truth["Vx"], fit["Vy"] - truth["Vy"])
        distance = math.hypot(truth["Vx"], truth["Vy"])
        print("  (%6.0f %6.0f)   (%6d %6d)   %7.1f  (%5.0f %5.0f)  (%5d %5d)  %4.1f  %5.0f %5d  %5.0f %5d  %5.0f %5d" %
              (truth["Vx"], truth["Vy"], fit["Vx"], fit["Vy"], error, truth["sA"], truth["sB"], fit["sA"], fit["sB"],
               math.degrees(truth["opening"]), truth["K"], k, truth["M"], mass, truth["Rv"], radius))
        check.true("fitted vertex within 5% of the radius", error <= 0.05 * distance,
                   "(error %.1f LU at radius %.0f LU)" % (error, distance))

    print("selftest: %d checks, %d failed" % (check.count, check.failed))
    return check.failed == 0


def main():
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(0 if selftest() else 1)
    print("usage: dtf_model.py --selftest")
    sys.exit(2)


if __name__ == "__main__":
    main()
