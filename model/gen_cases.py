#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dtf_model as model
import gen_engine_vectors as vectors

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Command codes, shared with tb/dtf_tb.sv
OP_TRACK = 0x01
OP_TRACK_LAST = 0x02
OP_WAIT_CYCLES = 0x10
OP_WAIT_INPUT = 0x11
OP_WAIT_OUTPUT = 0x12
OP_MARK = 0x13
OP_WAIT_MARK = 0x14
OP_SETTLE = 0x15
OP_CHECK_PENDING = 0x16
OP_CHECK_LATENCY = 0x17
OP_CFG_WRITE = 0x20
OP_CFG_READ = 0x21
OP_CFG_READ_ID = 0x22
OP_FLUSH_TO = 0x30
OP_RESET_TRIG = 0x31
OP_RESET_CFG = 0x32
OP_RESET_BOTH = 0x33
OP_RELOAD_RACE = 0x34
OP_READY = 0x40
OP_GAPS = 0x41
OP_STALL_CLEAR = 0x42
OP_STALL_CHECK = 0x43
OP_HOLD_INPUT = 0x44
OP_PHASE = 0x50
OP_FIGURE_TIME = 0x51
OP_FIGURE_RATE = 0x52
OP_END = 0xFF
OP_HEADER = 0xFE

MAGIC = 0xD7F0

# Reset triggers
AT_ONCE = 0
AT_INPUT_WORD = 1
AT_OUTPUT_WORD = 2
DURING_WRITE = 3
REQUEST_HELD = 4
REQUEST_AFTER = 5

# Output link modes
READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2

# Time marks printed as FIGURE lines
FIGURE_NAMES = {
    "full_start_ns": 1,
    "full_end_ns": 2,
    "quarter_start_ns": 3,
    "quarter_end_ns": 4,
    "idle_start_ns": 5,
    "idle_end_ns": 6,
}

# Minimum reset lengths of the specification, in cycles of each reset's own clock
TRIG_RESET_CYCLES = 16
CFG_RESET_CYCLES = 4

TRIG_PERIOD_NS = 1.0395
CFG_PERIOD_NS = 20.0

# Register accesses back to back at the fastest rate, one every four clk_cfg cycles
ACCESS_NS = 4 * CFG_PERIOD_NS

EVENT_PERIOD = 432
MAX_TRACKS = 24

# Cycles from the last track taken to the result header taken, for three positive tracks
# in tile 0 and every pair passing, at one engine. The testbench adds the engine's turn.
DRAIN_CYCLES = 205
NEGATIVE_INTERVAL = 12

FIELDS = [name for name, width, reset in model.CONFIG_FIELDS]
WIDTHS = {name: width for name, width, reset in model.CONFIG_FIELDS}
ID_ADDRESS = 0
LAST_ADDRESS = len(FIELDS)


def address_of(name):
    return FIELDS.index(name) + 1


class Run:
    def __init__(self, name, seed, watchdog_cycles):
        self.name = name
        self.rng = random.Random(seed)
        self.watchdog_cycles = watchdog_cycles
        self.commands = []
        self.expected = []
        self.registers = dict(model.DEFAULT_CONFIG)
        self.possible = [dict(model.DEFAULT_CONFIG)]
        self.event_number = 0
        self.events = 0

        # start from whatever state the flops came up in
        self.command(OP_PHASE, text_arg("start"))
        self.wait(20)
        self.reset_both()
        self.settle()

    def command(self, op, arg=0):
        self.commands.append((op, arg & 0xFFFFFFFFFFFFFFFF))

    def phase(self, text):
        self.command(OP_PHASE, text_arg(text))

    def wait(self, cycles):
        self.command(OP_WAIT_CYCLES, cycles)

    def wait_input(self):
        self.command(OP_WAIT_INPUT)

    def wait_output(self):
        self.command(OP_WAIT_OUTPUT, len(self.expected) + 1)

    def mark(self):
        self.command(OP_MARK)

    def wait_mark(self, cycles):
        self.command(OP_WAIT_MARK, cycles)

    def figure_time(self, name):
        self.command(OP_FIGURE_TIME, FIGURE_NAMES[name])

    def ready(self, mode, low_chance=0):
        self.command(OP_READY, (mode << 56) | low_chance)

    def gaps(self, chance):
        self.command(OP_GAPS, chance)

    # Events

    def send(self, tracks, same_under=()):
        if not tracks:
            raise ValueError("%s: an event needs at least one track" % self.name)
        number = self.event_number % 256
        slot = self.event_number % 8
        outcomes = set()
        for cfg in self.possible + list(same_under):
            outcomes.add(tuple(model.event(tracks, cfg, number, slot)))
        if len(outcomes) != 1:
            raise ValueError("%s: event %d depends on a configuration that is not settled" % (self.name, self.events))
        words = list(outcomes.pop())
        start = len(self.expected)
        for position, word in enumerate(words):
            self.expected.append((position == len(words) - 1, word))
        for position, word in enumerate(tracks):
            self.command(OP_TRACK_LAST if position == len(tracks) - 1 else OP_TRACK, word)
        self.event_number += 1
        self.events += 1
        return start

    def outcome(self, tracks, cfg):
        return model.event(tracks, cfg, 0, 0)

    # Register port

    def write(self, address, value):
        self.command(OP_CFG_WRITE, (address << 32) | (value & 0xFFFFFFFF))
        if 1 <= address <= LAST_ADDRESS:
            name = FIELDS[address - 1]
            self.registers[name] = value & ((1 << WIDTHS[name]) - 1)
            self.possible.append(dict(self.registers))

    def write_config(self, cfg):
        for name in FIELDS:
            if cfg[name] != self.registers[name]:
                self.write(address_of(name), cfg[name])

    def read(self, address):
        if address == ID_ADDRESS:
            self.command(OP_CFG_READ_ID)
            return
        value = 0
        if 1 <= address <= LAST_ADDRESS:
            value = self.registers[FIELDS[address - 1]]
        self.command(OP_CFG_READ, (address << 32) | value)

    def settle(self):
        self.command(OP_SETTLE)
        self.possible = [dict(self.registers)]

    def check_pending(self, expected_index):
        self.command(OP_CHECK_PENDING, expected_index + 1)

    def check_latency(self, cycles):
        self.command(OP_CHECK_LATENCY, cycles)

    # Resets

    def trig_reset(self, trigger=AT_ONCE, count=0, cycles=TRIG_RESET_CYCLES, address=0, data=0):
        self.command(OP_FLUSH_TO, len(self.expected) + 1)
        self.command(OP_RESET_TRIG, reset_arg(trigger, cycles, count, address, data))
        self.event_number = 0
        if trigger == DURING_WRITE:
            self.register_write(address, data)
        if len(self.possible) == 1:
            self.possible = [dict(self.registers)]

    def cfg_reset(self, trigger=AT_ONCE, count=0, cycles=CFG_RESET_CYCLES, address=0, data=0):
        self.command(OP_RESET_CFG, reset_arg(trigger, cycles, count, address, data))
        self.registers = dict(model.DEFAULT_CONFIG)
        self.possible.append(dict(self.registers))
        if trigger in (REQUEST_HELD, REQUEST_AFTER):
            self.register_write(address, data)

    def reset_both(self):
        self.command(OP_FLUSH_TO, len(self.expected) + 1)
        self.command(OP_RESET_BOTH, (TRIG_RESET_CYCLES << 16) | CFG_RESET_CYCLES)
        self.event_number = 0
        self.registers = dict(model.DEFAULT_CONFIG)
        self.possible.append(dict(self.registers))

    def reload_race(self, address, first, second, fall_ns, rise_ns, tracks):
        # Write first, second, first, second with rst_trig_n low from fall_ns after the third
        # acknowledge to rise_ns after the fourth, and offer the event through the reset.
        # The reload after the reset reads the registers as they are, so the event sees second.
        if ACCESS_NS - fall_ns + rise_ns < TRIG_RESET_CYCLES * TRIG_PERIOD_NS:
            raise ValueError("%s: a reset from %.1f to %.1f ns is shorter than the minimum" % (self.name, fall_ns, rise_ns))
        if not (0 <= fall_ns <= 409.5 and 0 <= rise_ns <= 409.5):
            raise ValueError("%s: the reset times do not fit their 12-bit fields of 0.1 ns" % self.name)
        name = FIELDS[address - 1]
        differs(tracks, dict(self.registers, **{name: first}), dict(self.registers, **{name: second}))
        self.command(OP_FLUSH_TO, len(self.expected) + 1)
        self.command(OP_HOLD_INPUT)
        self.event_number = 0
        self.registers[name] = second
        self.possible = [dict(self.registers)]
        start = self.send(tracks)
        arg = (round(fall_ns * 10) << 52) | (round(rise_ns * 10) << 40) | (address << 32) | (first << 16) | second
        self.command(OP_RELOAD_RACE, arg)
        return start

    def register_write(self, address, data):
        if 1 <= address <= LAST_ADDRESS:
            name = FIELDS[address - 1]
            self.registers[name] = data & ((1 << WIDTHS[name]) - 1)
            self.possible.append(dict(self.registers))

    # Files

    def write_files(self):
        self.wait_output()
        self.command(OP_END)
        stimulus = os.path.join(CASES, "bench_%s_stim.hex" % self.name)
        expected = os.path.join(CASES, "bench_%s_expect.hex" % self.name)
        banner = "// Generated by model/gen_cases.py from model/dtf_model.py for the run %s. Do not edit.\n" % self.name
        with open(stimulus, "w") as handle:
            handle.write(banner)
            handle.write("// command[71:64] argument[63:0]\n")
            header = (MAGIC << 48) | ((self.watchdog_cycles // 1000) << 24) | (len(self.commands) + 1)
            handle.write("%02x%016x\n" % (OP_HEADER, header))
            for op, arg in self.commands:
                handle.write("%02x%016x\n" % (op, arg))
        with open(expected, "w") as handle:
            handle.write(banner)
            handle.write("// last[64] word[63:0]\n")
            handle.write("a%016x\n" % ((MAGIC << 48) | (len(self.expected) + 1)))
            for last, word in self.expected:
                handle.write("%x%016x\n" % (int(last), word))
        print("%-14s %5d commands %5d expected words %4d events" % (self.name, len(self.commands), len(self.expected), self.events))


def text_arg(text):
    data = text.encode("ascii")[:8].rjust(8, b"\0")
    return int.from_bytes(data, "big")


def reset_arg(trigger, cycles, count, address, data):
    return (trigger << 60) | (cycles << 50) | (count << 38) | (address << 32) | (data & 0xFFFFFFFF)


# Tracks

def physical_track(rng, positive, quality=None, phi=None):
    magnitude = rng.randint(150, 9000)
    curv = magnitude if positive else -magnitude
    qual = rng.randrange(16) if quality is None else quality
    phi = rng.randrange(65536) if phi is None else phi % 65536
    return model.pack_track(curv, phi, rng.randint(-6000, 6000), rng.randint(-400, 400), qual)


def jet_track(rng, positive, axis, width):
    # Keep the tracks of a jet close in azimuth, so that pairs cross again at a finite radius
    return physical_track(rng, positive, phi=axis + rng.randint(-width, width))


def wild_track(rng, positive):
    specials = [0, 1, 127, 128, 191, 192, 32767] if positive else [-1, -128, -192, -32767, -32768]
    if rng.random() < 0.2:
        curv = rng.choice(specials)
    elif positive:
        curv = rng.randint(0, 32767)
    else:
        curv = rng.randint(-32768, -1)
    tanl = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
    z0 = rng.choice([-2048, 2047, rng.randint(-2048, 2047)])
    return model.pack_track(curv, rng.randrange(65536), tanl, z0, rng.randrange(16))


def event_tracks(rng, positives, negatives, style="physical", order="shuffle"):
    make = physical_track if style == "physical" else wild_track
    if style == "jet":
        axis = rng.randrange(65536)
        width = rng.choice([500, 1500, 3000])
        make = lambda r, p: jet_track(r, p, axis, width)
    if style == "mixed":
        make = lambda r, p: physical_track(r, p) if r.random() < 0.7 else wild_track(r, p)
    pos = [make(rng, True) for index in range(positives)]
    neg = [make(rng, False) for index in range(negatives)]
    if order == "negatives_first":
        return neg + pos
    if order == "alternate":
        merged = []
        for index in range(max(positives, negatives)):
            merged += pos[index:index + 1] + neg[index:index + 1]
        return merged
    tracks = pos + neg
    labels = [True] * positives + [False] * negatives
    rng.shuffle(labels)
    pos_iter, neg_iter = iter(pos), iter(neg)
    return [next(pos_iter) if label else next(neg_iter) for label in labels]


def full_event(rng):
    return event_tracks(rng, MAX_TRACKS, MAX_TRACKS, rng.choice(["physical", "jet"]), "alternate")


def random_event(rng):
    shape = rng.random()
    if shape < 0.15:
        positives, negatives = rng.randint(0, 3), rng.randint(0, 3)
    elif shape < 0.3:
        positives, negatives = MAX_TRACKS, MAX_TRACKS
    elif shape < 0.4:
        positives, negatives = rng.choice([(0, rng.randint(1, 24)), (rng.randint(1, 24), 0)])
    else:
        positives, negatives = rng.randint(1, 24), rng.randint(1, 24)
    if positives + negatives == 0:
        positives = 1
    return event_tracks(rng, positives, negatives, "mixed")


def pair_with_mass(rng, cfg):
    # Draw a pair that refits to a nonzero mass and radius, so that a window can exclude it
    while True:
        tracks = [physical_track(rng, True), physical_track(rng, False)]
        words = model.event(tracks, cfg, 0, 0)
        if len(words) == 2:
            k, mass, radius = words[1] >> 48, (words[1] >> 22) & 0xFFFF, (words[1] >> 6) & 0xFFFF
            if mass > 0 and radius > 0:
                return tracks, mass


# Runs

def workload(seed):
    run = Run("workload", seed, 60000)
    rng = run.rng

    # measure the sustained rate over back-to-back full events
    run.phase("train")
    train = 16
    for index in range(train):
        run.send(full_event(rng))
    run.command(OP_FIGURE_RATE, (3 << 32) | (train - 1))
    run.wait_output()

    # repeat full events at the bunch-crossing period for power
    run.phase("period")
    for index in range(6):
        run.mark()
        if index == 1:
            run.figure_time("full_start_ns")
        if index == 5:
            run.figure_time("full_end_ns")
        run.send(full_event(rng))
        run.wait_mark(EVENT_PERIOD)
    run.write_files()


def quarter(seed):
    run = Run("quarter", seed, 40000)
    rng = run.rng

    # repeat quarter events at the bunch-crossing period
    run.phase("quarter")
    for index in range(6):
        run.mark()
        if index == 1:
            run.figure_time("quarter_start_ns")
        if index == 5:
            run.figure_time("quarter_end_ns")
        run.send(event_tracks(rng, 12, 12, "physical", "alternate"))
        run.wait_mark(EVENT_PERIOD)
    run.wait_output()

    # leave the block configured and idle
    run.phase("idle")
    run.wait(300)
    run.figure_time("idle_start_ns")
    run.wait(4 * EVENT_PERIOD)
    run.figure_time("idle_end_ns")

    # wake it with one event
    run.phase("wake")
    run.send(event_tracks(rng, 3, 3))
    run.write_files()


def stalls(seed):
    run = Run("stalls_%d" % seed, 100 + seed, 120000)
    rng = run.rng

    # stream random events with gaps against a random link
    run.phase("random")
    run.ready(READY_RANDOM, 96)
    run.gaps(48)
    for index in range(28):
        run.send(random_event(rng))
    run.wait_output()

    # hold the link for more than eight events while the input keeps coming
    run.phase("held")
    run.gaps(0)
    run.ready(READY_LOW)
    run.command(OP_STALL_CLEAR)
    for index in range(12):
        run.send(random_event(rng) if index % 3 else full_event(rng))
    run.wait(4000)
    run.command(OP_STALL_CHECK, 1000)
    run.ready(READY_RANDOM, 160)
    run.wait_output()

    # stream full events back to back against a stalling link
    run.phase("full")
    run.ready(READY_RANDOM, 128)
    for index in range(6):
        run.send(full_event(rng))
    run.write_files()


def events(seed):
    run = Run("events", seed, 80000)
    rng = run.rng

    # send one-sided events, which give a header only
    run.phase("onesided")
    run.send(event_tracks(rng, 1, 0))
    run.send(event_tracks(rng, 0, 5))
    run.send(event_tracks(rng, 24, 0))
    run.wait_output()

    # leave some tiles without positive tracks
    run.phase("partial")
    for positives in (1, 2, 3, 4, 5, 7, 12):
        run.send(event_tracks(rng, positives, MAX_TRACKS))
    run.send(event_tracks(rng, 3, 1))
    run.send(event_tracks(rng, MAX_TRACKS, 1))
    run.wait_output()

    # overflow one charge or both
    run.phase("overfull")
    run.send(event_tracks(rng, 30, 26, "physical"))
    run.send(event_tracks(rng, 25, 3))
    run.send(event_tracks(rng, 0, 31))
    run.send(event_tracks(rng, 2, 40, "mixed", "negatives_first"))
    run.wait_output()

    # wake from a long idle gap with one track
    run.phase("wake")
    run.wait(3000)
    run.send(event_tracks(rng, 1, 0))
    run.wait_output()
    run.wait(3000)
    run.send(event_tracks(rng, 0, 1))
    run.wait_output()
    run.wait(3000)
    run.send(event_tracks(rng, 1, 1))
    run.wait_output()

    # follow a full event with a one-pair event at once
    run.phase("stale")
    for index in range(3):
        run.send(full_event(rng))
        run.send(event_tracks(rng, 1, 1))
    run.wait_output()
    run.send(full_event(rng))
    run.send(event_tracks(rng, 1, 0))
    run.send(event_tracks(rng, 1, 1))

    # mix wild track values and arrival orders
    run.phase("wild")
    run.send(event_tracks(rng, MAX_TRACKS, MAX_TRACKS, "wild"))
    run.send(event_tracks(rng, 9, 17, "wild", "negatives_first"))
    run.send(event_tracks(rng, 16, 8, "wild"))
    run.wait_output()

    # run the event number past 255 with small events
    run.phase("wrap")
    run.ready(READY_RANDOM, 64)
    while run.event_number < 262:
        positives, negatives = rng.choice([(1, 0), (0, 1), (1, 1), (2, 1), (1, 2)])
        run.send(event_tracks(rng, positives, negatives, "mixed"))
    run.write_files()


def cuts(seed):
    run = Run("cuts", seed, 80000)
    rng = run.rng

    # tie every pair on the key
    run.phase("ties")
    pos = physical_track(rng, True)
    neg = physical_track(rng, False)
    run.send([pos, neg] * MAX_TRACKS)
    groups = [physical_track(rng, True) for index in range(4)]
    run.send([groups[index % 4] for index in range(MAX_TRACKS)] + [neg] * MAX_TRACKS)

    # saturate the pair pT so that many keys tie at the top
    fast_pos = [model.pack_track(rng.randint(0, 180), 1000 + rng.randint(-40, 40), 0, 0, 7) for index in range(MAX_TRACKS)]
    fast_neg = [model.pack_track(-rng.randint(1, 180), 1000 + rng.randint(-40, 40), 0, 0, 7) for index in range(MAX_TRACKS)]
    run.send(fast_pos + fast_neg)
    run.wait_output()

    # fail most tracks in bursts
    run.phase("bursts")
    cut = model.config(CURV_MAX=8000, Z0_MAX=300, QUAL_MIN=6, DZ_MAX=200)
    run.write_config(cut)
    run.settle()
    for index in range(3):
        run.send(burst_event(rng, cut))
    run.send(boundary_event(rng, cut))
    run.wait_output()

    # fail every pair, then pass a few at the window edges
    run.phase("window")
    run.write_config(model.config(QUAL_MIN=15, Z0_MAX=0))
    run.settle()
    run.send(full_event(rng))
    run.wait_output()
    tracks = full_event(rng)
    cfg = window_around(tracks, model.DEFAULT_CONFIG)
    run.write_config(cfg)
    run.settle()
    run.send(tracks)
    run.wait_output()

    # put every held position of every tile at each cut's bound and one step beyond
    run.phase("edges")
    cut = model.config(CURV_MAX=8000, Z0_MAX=300, QUAL_MIN=6)
    run.write_config(cut)
    run.settle()
    for tracks in cut_edge_events(rng, cut):
        run.send(tracks)
    run.wait_output()

    # take the cut registers to their ends
    run.phase("extremes")
    for cfg in (model.config(CURV_MAX=0, DZ_MAX=0, Z0_MAX=0),
                model.config(CURV_MAX=32767, R_REF=0),
                model.config(R_REF=32767, M_LO=65535),
                model.config(R_LO=65535, R_HI=65535, M_HI=0)):
        run.write_config(cfg)
        run.settle()
        tracks = event_tracks(rng, 6, 6, "wild")
        if cfg["CURV_MAX"] == 0:
            tracks += [model.pack_track(0, 5, 0, 0, 0), model.pack_track(-1, 9, 0, 0, 0)]
        run.send(tracks)
        run.wait_output()
    run.write_config(model.DEFAULT_CONFIG)
    run.settle()
    run.send(full_event(rng))
    run.write_files()


def burst_event(rng, cfg):
    # Build passing and failing tracks in runs, most of them failing
    def failing(positive):
        track = model.unpack_track(physical_track(rng, positive))
        reason = rng.randrange(3)
        if reason == 0:
            track["qual"] = rng.randrange(cfg["QUAL_MIN"])
        elif reason == 1:
            track["z0"] = rng.choice([-1, 1]) * rng.randint(cfg["Z0_MAX"] + 1, 2047)
        else:
            magnitude = rng.randint(cfg["CURV_MAX"] + 1, 32767)
            track["curv"] = magnitude if positive else -magnitude
        return model.track_word(track)

    def passing(positive):
        track = model.unpack_track(physical_track(rng, positive, rng.randint(cfg["QUAL_MIN"], 15)))
        track["z0"] = rng.randint(-130, 130)
        magnitude = rng.randint(150, cfg["CURV_MAX"])
        track["curv"] = magnitude if positive else -magnitude
        return model.track_word(track)

    def charge(positive):
        words = []
        while len(words) < MAX_TRACKS:
            make = passing if rng.random() < 0.25 else failing
            words += [make(positive) for index in range(rng.randint(1, 8))]
        return words[:MAX_TRACKS]

    pos = charge(True)
    neg = charge(False)
    return [word for pair in zip(pos, neg) for word in pair]


def boundary_event(rng, cfg):
    # Put each cut exactly at its bound and one step beyond
    def track(positive, curv=None, z0=0, qual=None):
        word = model.unpack_track(physical_track(rng, positive))
        if curv is None:
            curv = rng.randint(150, cfg["CURV_MAX"])
            curv = curv if positive else -curv
        word["curv"] = curv
        word["z0"] = z0
        word["qual"] = cfg["QUAL_MIN"] if qual is None else qual
        return model.track_word(word)

    limit = cfg["CURV_MAX"]
    tracks = [
        track(True, curv=limit), track(True, curv=limit + 1), track(False, curv=-limit), track(False, curv=-limit - 1),
        track(True, z0=cfg["Z0_MAX"]), track(True, z0=-cfg["Z0_MAX"] - 1), track(False, z0=-cfg["Z0_MAX"]),
        track(False, z0=cfg["Z0_MAX"] + 1), track(True, qual=cfg["QUAL_MIN"] - 1), track(False, qual=cfg["QUAL_MIN"]),
        track(True, z0=100), track(False, z0=100 - cfg["DZ_MAX"]), track(False, z0=100 - cfg["DZ_MAX"] - 1),
        track(False, z0=100 + cfg["DZ_MAX"]),
    ]
    return tracks


def window_around(tracks, cfg):
    # Set the window bounds to values that pairs of this event take exactly
    positives = [word for word in tracks if word >> 63 == 0][:MAX_TRACKS]
    negatives = [word for word in tracks if word >> 63 == 1][:MAX_TRACKS]
    results = []
    for track_a in positives:
        for track_b in negatives:
            k, mass, radius, states = model.refit_pair(track_a, track_b, cfg)
            results.append((mass, radius))
    results.sort()
    m_lo = results[len(results) // 3][0]
    m_hi = results[len(results) // 3 + 60][0]
    radii = sorted(radius for mass, radius in results if m_lo <= mass <= m_hi)
    r_lo = radii[len(radii) // 4]
    r_hi = radii[3 * len(radii) // 4]
    return model.config(M_LO=m_lo, M_HI=m_hi, R_LO=r_lo, R_HI=r_hi)


def with_fields(word, **fields):
    track = model.unpack_track(word)
    track.update(fields)
    return model.track_word(track)


def cut_track(rng, positive, cfg, **fields):
    # Draw a track inside every cut of cfg, then apply the given fields
    magnitude = rng.randint(150, min(cfg["CURV_MAX"], 9000))
    track = model.unpack_track(physical_track(rng, positive, rng.randint(cfg["QUAL_MIN"], 15)))
    track["curv"] = magnitude if positive else -magnitude
    track["z0"] = rng.randint(-min(cfg["Z0_MAX"], 400), min(cfg["Z0_MAX"], 400))
    track.update(fields)
    return model.track_word(track)


def cut_edge_events(rng, cfg):
    # Fail every track of one charge by one cut, so that a held position or tile that lets it through shows
    z0_max, curv_max, qual_min = cfg["Z0_MAX"], cfg["CURV_MAX"], cfg["QUAL_MIN"]
    failures = [{"z0": z0_max + 1}, {"z0": -z0_max - 1}, {"qual": qual_min - 1}]
    events = []
    for failure in failures + [{"curv": curv_max + 1}]:
        pos = [cut_track(rng, True, cfg, **failure) for index in range(MAX_TRACKS)]
        events.append(pos + [cut_track(rng, False, cfg) for index in range(2)])
    for failure in failures + [{"curv": -curv_max - 1}]:
        pos = [cut_track(rng, True, cfg) for index in range(MAX_TRACKS)]
        events.append(pos + [cut_track(rng, False, cfg, **failure) for index in range(MAX_TRACKS)])

    # Pass one held position in every tile with each cut exactly at its bound
    for rotation in range(3):
        for sign in (1, -1):
            pos = []
            for index in range(MAX_TRACKS):
                if index % 3 == rotation:
                    pos.append(cut_track(rng, True, cfg, z0=sign * z0_max, curv=curv_max, qual=qual_min))
                else:
                    pos.append(cut_track(rng, True, cfg, qual=qual_min - 1))
            neg = cut_track(rng, False, cfg, z0=-sign * z0_max, curv=-curv_max, qual=qual_min)
            events.append(pos + [neg])
    return events


def pair_words(tracks, cfg):
    # Give the result word of every pair that passes under cfg, by positive index
    positives = [word for word in tracks if word >> 63 == 0][:MAX_TRACKS]
    negatives = [word for word in tracks if word >> 63 == 1][:MAX_TRACKS]
    words = [[] for index in range(MAX_TRACKS)]
    for pos_index, track_pos in enumerate(positives):
        track_a = model.unpack_track(track_pos)
        for neg_index, track_neg in enumerate(negatives):
            track_b = model.unpack_track(track_neg)
            if not (model.track_cuts(track_a, cfg) and model.track_cuts(track_b, cfg) and model.pair_cut(track_a, track_b, cfg)):
                continue
            k, mass, radius, states = model.refit_pair(track_pos, track_neg, cfg)
            if model.window(mass, radius, cfg):
                words[pos_index].append(model.result_word(k, pos_index, neg_index, mass, radius))
    return words


def tile_event(words_by_tile):
    # Keep the eight highest keys over the pairs that each tile gives
    results = [word for tile, words in enumerate(words_by_tile) for index in range(3 * tile, 3 * tile + 3) for word in words[index]]
    return sorted(results, key=model.sort_key, reverse=True)[:8]


def stale_tiles(tracks, old, new):
    # List the tiles whose stale configuration would change the result
    words_old = pair_words(tracks, old)
    words_new = pair_words(tracks, new)
    fresh = tile_event([words_new] * 8)
    if fresh != model.event(tracks, new, 0, 0)[1:]:
        raise ValueError("the tile-by-tile event disagrees with the model")
    return [stale for stale in range(8) if tile_event([words_old if tile == stale else words_new for tile in range(8)]) != fresh]


def tile_telling_event(rng, old, new):
    # Draw a full event in which a tile left on the old configuration changes the result, for every tile
    for attempt in range(40):
        axis = rng.randrange(65536)
        pos = []
        for index in range(MAX_TRACKS):
            if index % 3 == attempt % 3:
                pos.append(with_fields(jet_track(rng, True, axis, 400), curv=rng.randint(300, 1200), qual=15))
            else:
                pos.append(with_fields(physical_track(rng, True), curv=rng.randint(3000, 9000), qual=15))
        neg = [with_fields(jet_track(rng, False, axis, 400), curv=-rng.randint(300, 1200), qual=15)]
        neg += [with_fields(physical_track(rng, False), curv=-rng.randint(3000, 9000), qual=15) for index in range(MAX_TRACKS - 1)]
        tracks = [word for pair in zip(pos, neg) for word in pair]
        tiles = stale_tiles(tracks, old, new)
        if len(tiles) == 8:
            return tracks
    raise ValueError("no event tells a stale tile apart")

def telling_event(rng, first, second):
    # Draw a full event whose result tells the two configurations apart
    for attempt in range(200):
        tracks = event_tracks(rng, MAX_TRACKS, MAX_TRACKS, "jet", "alternate")
        if model.event(tracks, first, 0, 0) != model.event(tracks, second, 0, 0):
            return tracks
    raise ValueError("no event tells the two configurations apart")


def differs(tracks, first, second):
    # Make sure that a case tells the two configurations apart
    if model.event(tracks, first, 0, 0) == model.event(tracks, second, 0, 0):
        raise ValueError("the event gives the same result under both configurations")


def registers(seed):
    run = Run("regs", seed, 80000)
    rng = run.rng

    # read every register after reset
    run.phase("reset")
    for address in range(LAST_ADDRESS + 1):
        run.read(address)
    for address in (0x0A, 0x1F, 0x20, 0x3F):
        run.read(address)

    # write and read back every bit
    run.phase("rw")
    for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
        for address in range(1, LAST_ADDRESS + 1):
            run.write(address, pattern)
        for address in range(1, LAST_ADDRESS + 1):
            run.read(address)
    for address in range(1, LAST_ADDRESS + 1):
        run.write(address, rng.getrandbits(32))
        run.read(address)
    run.write(ID_ADDRESS, 0xFFFFFFFF)
    run.read(ID_ADDRESS)
    run.write(0x0A, 0x12345678)
    run.write(0x3F, 0xFFFFFFFF)
    run.read(0x0A)
    run.read(0x3F)
    for address in range(1, LAST_ADDRESS + 1):
        run.read(address)

    # change the configuration between events
    run.phase("between")
    settings = [
        model.config(CURV_MAX=20000, Z0_MAX=1000, QUAL_MIN=2, DZ_MAX=800, R_REF=600),
        model.config(R_REF=2000, M_HI=3000, R_LO=100),
        model.config(CURV_MAX=6000, QUAL_MIN=9, R_REF=1024, M_LO=5, R_HI=20000),
    ]
    for cfg in settings:
        tracks = tile_telling_event(rng, dict(run.registers), cfg)
        run.write_config(cfg)
        run.settle()
        run.send(tracks)
        run.wait_output()

    # write while an event is in the tiles
    run.phase("during")
    for name, value in (("R_REF", 300), ("M_HI", 1000), ("QUAL_MIN", 12), ("R_REF", 1500)):
        tracks = telling_event(rng, run.registers, dict(run.registers, **{name: value}))
        start = run.send(tracks)
        run.wait_input()
        run.wait(32)
        run.write(address_of(name), value)
        run.check_pending(start)
        run.settle()
        run.send(full_event(rng))
        run.wait_output()

    # write back to back, then keep the last value
    run.phase("burst")
    for value in (100, 200, 300, 400, 500):
        run.write(address_of("R_REF"), value)
    run.read(address_of("R_REF"))
    run.settle()
    run.send(event_tracks(rng, 6, 6))
    run.wait_output()

    # access the port after a long idle time
    run.phase("idle")
    run.wait(3000)
    run.read(address_of("R_REF"))
    run.write(address_of("R_REF"), 1111)
    run.read(address_of("R_REF"))
    run.settle()
    run.send(event_tracks(rng, 5, 7))
    run.wait_output()
    run.wait(3000)
    run.write(address_of("M_HI"), 0)
    run.settle()
    run.send(event_tracks(rng, 4, 4))
    run.write_files()


# Reset placements of the reload race in the resets run, in ns after the third and the fourth acknowledge
RELOAD_PLACEMENTS = ((0, 0), (12, 4), (24, 16), (36, 8), (48, 18), (60, 2), (76, 14), (28, 30))
RELOAD_FIRST = 600
RELOAD_SECOND = 3000


def reload_event(rng, cfg):
    # Draw three positive and three negative tracks whose packet tells R_REF = RELOAD_FIRST from RELOAD_SECOND
    first = dict(cfg, R_REF=RELOAD_FIRST)
    second = dict(cfg, R_REF=RELOAD_SECOND)
    for attempt in range(200):
        tracks = event_tracks(rng, 3, 3)
        if model.event(tracks, first, 0, 0) != model.event(tracks, second, 0, 0):
            return tracks
    raise ValueError("no event tells the two values of R_REF apart")


def resets(seed):
    run = Run("resets", seed, 250000)
    rng = run.rng

    # reset clk_trig at each word of an input burst
    run.phase("input")
    for count in range(0, 13):
        run.wait_output()
        run.send(event_tracks(rng, 6, 6, "physical", "alternate"))
        run.trig_reset(AT_INPUT_WORD, count)
        run.send(event_tracks(rng, 2, 2))
        run.wait_output()

    # reset clk_trig at each word of an output packet
    run.phase("output")
    for count in range(0, 10):
        run.wait_output()
        if count == 0:
            run.ready(READY_LOW)
        run.send(event_tracks(rng, 4, 4))
        run.wait_input()
        run.trig_reset(AT_OUTPUT_WORD, count)
        run.ready(READY_HIGH)
        run.send(event_tracks(rng, 2, 3))
        run.wait_output()

    # reset clk_trig with full traffic in flight
    run.phase("traffic")
    for delay in (150, 700, 1300):
        run.ready(READY_RANDOM, 64)
        for index in range(4):
            run.send(full_event(rng))
        run.wait(delay)
        run.trig_reset()
        run.ready(READY_HIGH)
        run.send(event_tracks(rng, 3, 3))
        run.send(full_event(rng))
        run.wait_output()

    # keep the registers over a clk_trig reset
    run.phase("keep")
    run.write_config(model.config(CURV_MAX=12000, Z0_MAX=350, QUAL_MIN=3, DZ_MAX=500, R_REF=700,
                                  M_LO=2, M_HI=40000, R_LO=3, R_HI=60000))
    run.settle()
    run.send(full_event(rng))
    run.wait_output()
    run.trig_reset()
    run.send(telling_event(rng, run.registers, model.DEFAULT_CONFIG))
    run.wait_output()

    # use the register port while clk_trig is held in reset
    run.phase("portuse")
    run.trig_reset(cycles=400)
    run.read(address_of("R_REF"))
    run.write(address_of("R_REF"), 900)
    run.read(address_of("R_REF"))
    run.settle()
    run.send(event_tracks(rng, 5, 5))
    run.wait_output()

    # reset clk_trig in each part of a write and its crossing
    run.phase("crossing")
    pair, mass = pair_with_mass(rng, run.registers)
    low = mass - 1
    for offset in range(0, 128):
        value = low if offset % 2 == 0 else 65535
        run.trig_reset(DURING_WRITE, offset, address=address_of("M_HI"), data=value)
        run.settle()
        run.send(pair)
        run.wait_output()

    # reset both domains together at their minimum lengths
    run.phase("both")
    run.write_config(model.DEFAULT_CONFIG)
    run.settle()
    for index in range(3):
        run.send(full_event(rng))
        run.wait(200 + 250 * index)
        run.reset_both()
        run.send(event_tracks(rng, 4, 4))
        run.wait_output()
    run.write_config(model.config(R_REF=500, M_HI=20000))
    run.settle()
    run.send(full_event(rng))
    run.wait(300)
    run.reset_both()
    run.read(address_of("R_REF"))
    run.settle()
    run.send(full_event(rng))
    run.wait_output()

    # release clk_trig right after a write made inside its reset
    run.phase("reload")
    for fall_ns, rise_ns in RELOAD_PLACEMENTS:
        run.reload_race(address_of("R_REF"), RELOAD_FIRST, RELOAD_SECOND, fall_ns, rise_ns, reload_event(rng, run.registers))
        run.wait_output()
    run.write_files()


def reload_sweep(seed):
    run = Run("reload_sweep", seed, 800000)
    rng = run.rng

    # sweep the reset over the fourth write: the fall every 4 ns up to 76 ns after the third
    # acknowledge, the rise every 2 ns up to 40 ns after the fourth, at the minimum length or longer
    run.phase("sweep")
    for fall_ns in range(0, 77, 4):
        for rise_ns in range(0, 41, 2):
            if ACCESS_NS - fall_ns + rise_ns < TRIG_RESET_CYCLES * TRIG_PERIOD_NS:
                continue
            run.reload_race(address_of("R_REF"), RELOAD_FIRST, RELOAD_SECOND, fall_ns, rise_ns, reload_event(rng, run.registers))
            run.wait_output()
    run.write_files()


def cut_event(seed):
    run = Run("cut_event", seed, 20000)
    rng = run.rng

    # cut a 30-track event after its 12th word
    run.phase("cut")
    run.send(event_tracks(rng, 15, 15, "physical", "alternate"))
    run.trig_reset(AT_INPUT_WORD, 12)

    # start a new event instead of the rest of the cut one
    # Its first word is offered through the reset and taken when trk_ready rises.
    run.phase("new")
    run.send(event_tracks(rng, 15, 15, "physical", "alternate"))
    run.wait_output()
    run.send(event_tracks(rng, 4, 4))
    run.write_files()


def cfg_resets(seed):
    run = Run("cfg_resets", seed, 120000)
    rng = run.rng

    # reset clk_cfg with an event in the tiles and more behind it
    run.phase("alone")
    for index in range(3):
        tracks = full_event(rng)
        plain = run.outcome(tracks, model.DEFAULT_CONFIG)
        top_mass = sorted((word >> 22) & 0xFFFF for word in plain[1:])
        cfg = model.config(M_HI=max(1, top_mass[len(top_mass) // 2]), R_REF=1024)
        differs(tracks, cfg, model.DEFAULT_CONFIG)
        run.write_config(cfg)
        run.settle()
        start = run.send(tracks)
        run.wait_input()
        run.wait(40)
        for extra in range(2):
            while True:
                later = event_tracks(rng, 2, 2)
                if run.outcome(later, cfg) == run.outcome(later, model.DEFAULT_CONFIG):
                    break
            run.send(later)
        run.cfg_reset()
        run.check_pending(start)
        run.read(address_of("M_HI"))
        run.settle()
        run.send(event_tracks(rng, 6, 6))
        run.wait_output()

    # reset clk_cfg in each cycle of a write and its crossing
    run.phase("transfer")
    pair, mass = pair_with_mass(rng, run.registers)
    for offset in range(0, 24):
        run.cfg_reset(DURING_WRITE, offset, address=address_of("M_HI"), data=mass - 1)
        run.read(address_of("M_HI"))
        run.settle()
        run.send(pair)
        run.wait_output()

    # hold a request across the end of the reset
    run.phase("held")
    run.cfg_reset(REQUEST_HELD, address=address_of("M_HI"), data=mass - 1)
    run.read(address_of("M_HI"))
    run.settle()
    run.send(pair)
    run.wait_output()

    # raise a request in the first cycle after the reset
    run.phase("first")
    run.cfg_reset(REQUEST_AFTER, address=address_of("R_REF"), data=3000)
    run.read(address_of("R_REF"))
    run.settle()
    run.send(event_tracks(rng, 6, 6))
    run.wait_output()
    run.cfg_reset(REQUEST_AFTER, address=address_of("M_HI"), data=mass - 1)
    run.settle()
    run.send(pair)
    run.wait_output()

    # keep the input streaming through a clk_cfg reset
    run.phase("stream")
    run.write_config(model.DEFAULT_CONFIG)
    run.settle()
    for index in range(4):
        run.send(event_tracks(rng, 8, 8))
    run.cfg_reset()
    for index in range(4):
        run.send(event_tracks(rng, 8, 8))
    run.write_files()


def table_events(rng):
    # Give every pT reciprocal index (1 to 255) and every dip secant index (0 to 128) to some track
    tracks = []
    for number in range(6 * 2 * MAX_TRACKS):
        curv = 128 * (1 + number % 255)
        step = number % 129
        if step == 128:
            tanl = -32768
        else:
            tanl = 256 * step if number % 4 < 2 else -256 * step
        positive = number % 2 == 0
        tracks.append(model.pack_track(curv if positive else -curv, rng.randrange(65536), tanl,
                                       rng.randint(-400, 400), rng.randrange(16)))
    return [tracks[start:start + 2 * MAX_TRACKS] for start in range(0, len(tracks), 2 * MAX_TRACKS)]


def clamp_kinds(track_pos, track_neg, r_ref):
    # Name the clamps that a pair reaches: a chord point above +32767 (P3), a pair pT key above 65535 (F5)
    # or a negative opening term (F7)
    trace = []
    k, mass, radius, states = model.refit_pair(track_pos, track_neg, model.config(R_REF=r_ref), trace)
    values = {(label, name): value for label, name, value, width in trace}
    kinds = set()
    if model.rhe(values[("F4", "Px")] ** 2 + values[("F4", "Py")] ** 2, 18) > 65535:
        kinds.add("key")
    if values[("F7", "Graw")] < 0:
        kinds.add("opening")
    before = [states["seed"]] + states["passes"][:-1]
    for number, state in enumerate(before, 1):
        for side in "AB":
            for axis in "xy":
                chord = values[("pass%d P2" % number, "h%s%s" % (axis, side))]
                if model.rhe(state["s" + side] * chord, 14) > 32767:
                    kinds.add("point")
    return kinds


def clamp_pairs(rng, per_kind):
    # Draw extreme pairs until each clamp has been reached per_kind times
    found = {"point": [], "key": [], "opening": []}
    for attempt in range(200000):
        if all(len(pairs) >= per_kind for pairs in found.values()):
            break
        r_ref = rng.choice([1024, 16384, 32767])
        pair = (vectors.biased_track(rng, 1), vectors.biased_track(rng, -1))
        for kind in clamp_kinds(pair[0], pair[1], r_ref):
            if len(found[kind]) < per_kind:
                found[kind].append((r_ref, pair))
    if not all(len(pairs) >= per_kind for pairs in found.values()):
        raise ValueError("no pair reaches every clamp")
    return [entry for pairs in found.values() for entry in pairs]


def tables(seed):
    run = Run("tables", seed, 40000)
    rng = run.rng

    # sweep the pT reciprocal and dip secant tables from end to end
    run.phase("tables")
    for tracks in table_events(rng):
        run.send(tracks)
    run.wait_output()

    # refit pairs that reach the rare clamps, one pair an event
    run.phase("clamps")
    pairs = clamp_pairs(rng, 4)
    for r_ref in sorted({r_ref for r_ref, pair in pairs}):
        run.write_config(model.config(R_REF=r_ref))
        run.settle()
        for pair in [pair for value, pair in pairs if value == r_ref]:
            run.send(list(pair))
        run.wait_output()

    # return to the reset configuration
    run.write_config(model.DEFAULT_CONFIG)
    run.settle()
    run.send(full_event(rng))
    run.write_files()


def drain(seed):
    run = Run("drain", seed, 20000)
    rng = run.rng

    # send events whose pairs all form in tile 0 and pass, one at a time
    # The waits put the last pair at each of the four turns of the engine's count.
    run.phase("drain")
    for negatives, delay in ((1, 0), (2, 0), (5, 3), (24, 3), (3, 1), (24, 2)):
        tracks = event_tracks(rng, 3, negatives, "physical", "alternate")
        pairs = sum(len(words) for words in pair_words(tracks, run.registers))
        if pairs != 3 * negatives:
            raise ValueError("%s: a pair of the event fails a cut or the window" % run.name)
        run.wait_output()
        run.wait(delay)
        run.send(tracks)
        run.wait_output()
        run.check_latency(DRAIN_CYCLES + NEGATIVE_INTERVAL * (negatives - 1) + min(pairs, 8))
    run.write_files()


def passing_event(rng, run, positives, negatives, style="physical"):
    # Draw an event whose pairs all pass the cuts and the window
    tracks = event_tracks(rng, positives, negatives, style, "alternate")
    pairs = sum(len(words) for words in pair_words(tracks, run.registers))
    if pairs != positives * negatives:
        raise ValueError("%s: a pair of the event fails a cut or the window" % run.name)
    return tracks


def engines(seed):
    run = Run("engines", seed, 60000)
    rng = run.rng

    # read the engine count
    run.phase("id")
    run.read(ID_ADDRESS)

    # full events with every pair passing, alone and back to back
    run.phase("full")
    for index in range(2):
        run.send(passing_event(rng, run, MAX_TRACKS, MAX_TRACKS, "jet"))
        run.wait_output()
    for index in range(6):
        run.send(passing_event(rng, run, MAX_TRACKS, MAX_TRACKS, rng.choice(["physical", "jet"])))
    run.wait_output()

    # give tile 0 three positive tracks and two or more negatives
    run.phase("tile")
    for negatives in (2, 3, 5, 13, 24):
        run.send(passing_event(rng, run, 3, negatives))
    run.wait_output()

    # stream random events against a random link
    run.phase("random")
    run.ready(READY_RANDOM, 64)
    for index in range(16):
        run.send(random_event(rng))
    run.write_files()


# Rounding probes

PROBE_ATTEMPTS = 50000


def at_site(frame, bits, site):
    # Tell whether a call of model.rhe comes from the step and track that site names.
    # This reads the model's own function, loop and label names, so a step renamed
    # there makes the probe searches below give up with an error.
    step, track = site
    if step == "S2":
        return frame.f_code.co_name == "seed" and bits == 1
    if step in ("P1 phi", "P1 psi"):
        return (frame.f_code.co_name == "refit_pass" and bits == (12 if step == "P1 phi" else 13)
                and frame.f_locals.get("label") == "pass1 " and frame.f_locals.get("i") == track)
    caller = frame.f_back
    return (frame.f_code.co_name == "cs" and caller.f_code.co_name == "finish"
            and caller.f_locals.get("i") == track)


def probe_refit(track_pos, track_neg, site, other_way=False):
    # Refit a pair, keep the values rounded at site, and round them the other way if asked
    plain = model.rhe
    seen = []

    def rhe(x, n):
        rounded = plain(x, n)
        if not at_site(sys._getframe(1), n, site):
            return rounded
        seen.append((x, n))
        if other_way and x & ((1 << n) - 1):
            below = x >> n
            return below + 1 if rounded == below else below
        return rounded

    model.rhe = rhe
    try:
        k, mass, radius, states = model.refit_pair(track_pos, track_neg, model.DEFAULT_CONFIG)
    finally:
        model.rhe = plain
    return (k, mass, radius), seen


def fraction_kind(x, n):
    # Name where the dropped bits fall against one half
    half = 1 << (n - 1)
    rest = x & ((1 << n) - 1)
    if rest == half:
        return "tie_up" if (x >> n) & 1 else "tie_down"
    if rest == half - 1:
        return "below"
    if rest == half + 1:
        return "above"
    return None


def other_neighbour(x, n):
    below = x >> n
    return below + 1 if model.rhe(x, n) == below else below


def probe_holds(pair, site, kind):
    # Keep a pair only if its value at site is of the wanted kind and rounding it the other way changes the result
    plain, seen = probe_refit(pair[0], pair[1], site)
    if len(seen) != 1 or fraction_kind(*seen[0]) != kind:
        return False
    other, seen = probe_refit(pair[0], pair[1], site, other_way=True)
    return other != plain


def probe_pair(rng, track, phi_a, phi_b, curv=None):
    # Build a pair around the given azimuths, with the probed track's curvature if given
    tracks = {}
    for side, phi, positive in (("A", phi_a, True), ("B", phi_b, False)):
        magnitude = rng.randint(150, 9000)
        value = curv if side == track and curv is not None else (magnitude if positive else -magnitude)
        tracks[side] = model.pack_track(value, phi % 65536, rng.randint(-6000, 6000), rng.randint(-400, 400), rng.randrange(16))
    return tracks["A"], tracks["B"]


def probe_failed(site, kind):
    raise ValueError("no pair rounds %s of track %s %s" % (site[0], site[1], kind))


def half_angle_probe(rng, kind):
    # Put the seed's half opening angle on a tie whose two neighbours look up different cosines
    for attempt in range(PROBE_ATTEMPTS):
        d = rng.choice([-1, 1]) * (2 * rng.randint(1000, 15000) + 1)
        if fraction_kind(d, 1) != kind or model.cs(model.rhe(d, 1))[0] == model.cs(other_neighbour(d, 1))[0]:
            continue
        phi_a = rng.randrange(65536)
        pair = probe_pair(rng, None, phi_a, phi_a + d)
        if probe_holds(pair, ("S2", None), kind):
            return pair
    probe_failed(("S2", None), kind)


def turn_probe(rng, step, track, kind):
    # Put the first pass's turn of one track on the wanted side of a half, next to a table step
    bits = 12 if step == "P1 phi" else 13
    size = 1 << bits
    rest = (size >> 1) + {"below": -1, "tie_down": 0, "tie_up": 0, "above": 1}[kind]
    for attempt in range(PROBE_ATTEMPTS):
        d = rng.choice([-1, 1]) * rng.randint(64, 12000)
        arc = model.seed({"phi": 0}, {"phi": d % 65536}, model.DEFAULT_CONFIG["R_REF"])["sA"]
        if arc % 2 == 0:
            continue

        # choose the curvature from the remainder that its product with the arc must leave
        base = rest * pow(arc, -1, size) % size
        if track == "A":
            curv = base + size * rng.randrange((32767 - base) // size + 1)
        else:
            curv = base - size * rng.randint(1, (32768 + base) // size)
        if fraction_kind(curv * arc, bits) != kind:
            continue

        # turn the track so that the two roundings fall either side of a table step
        turn = model.rhe(curv * arc, bits)
        other = other_neighbour(curv * arc, bits)
        phi = rng.randrange(65536)
        while model.cs(phi + turn) == model.cs(phi + other):
            phi += 1
        if track == "A":
            pair = probe_pair(rng, "A", phi, phi + d, curv)
        else:
            pair = probe_pair(rng, "B", phi - d, phi, curv)
        if probe_holds(pair, (step, track), kind):
            return pair
    probe_failed((step, track), kind)


def direction_probe(rng, track, kind):
    # Draw pairs until the vertex direction of one track lands on the wanted side of a table step
    for attempt in range(PROBE_ATTEMPTS):
        pair = (physical_track(rng, True), physical_track(rng, False))
        if probe_holds(pair, ("F1 index", track), kind):
            return pair
    probe_failed(("F1 index", track), kind)


def rounding(seed):
    run = Run("rounding", seed, 30000)
    rng = run.rng
    kinds = ("below", "tie_down", "tie_up", "above")

    # round the seed's half opening angle at its ties
    run.phase("seed")
    for kind in ("tie_down", "tie_up"):
        for count in range(2):
            run.send(list(half_angle_probe(rng, kind)))

    # round the first pass's turns of each track around one half
    for step, phase in (("P1 phi", "turn"), ("P1 psi", "chord")):
        run.phase(phase)
        for track in "AB":
            for kind in kinds:
                for count in range(2):
                    run.send(list(turn_probe(rng, step, track, kind)))

    # round the vertex directions around a table step
    run.phase("vertex")
    for track in "AB":
        for kind in kinds:
            for count in range(2):
                run.send(list(direction_probe(rng, track, kind)))
    run.write_files()


RUNS = {
    "workload": lambda: workload(1),
    "quarter": lambda: quarter(2),
    "stalls_1": lambda: stalls(1),
    "stalls_2": lambda: stalls(2),
    "events": lambda: events(3),
    "cuts": lambda: cuts(4),
    "regs": lambda: registers(5),
    "resets": lambda: resets(6),
    "cfg_resets": lambda: cfg_resets(7),
    "tables": lambda: tables(8),
    "rounding": lambda: rounding(9),
    "cut_event": lambda: cut_event(10),
    "drain": lambda: drain(11),
    "reload_sweep": lambda: reload_sweep(12),
    "engines": lambda: engines(13),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's case files into tests/cases.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    for name in args.runs or RUNS:
        if name not in RUNS:
            sys.exit("unknown run %s; known: %s" % (name, " ".join(RUNS)))
        RUNS[name]()


if __name__ == "__main__":
    main()
