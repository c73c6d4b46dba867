#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the testbench vectors in tests/cases
# ----------------------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import re
import sys
import time

MODEL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL)
sys.path.insert(0, MODEL)

import prach_model as model

CASES_DIR = os.path.join(ROOT, "tests", "cases")
ALL_STREAMS = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Occasion description
# ----------------------------------------------------------------------------

class Preamble:
    """Preamble of root slot `slot` meant to be reported at `lag`; offset f in -1, 0, +1."""

    def __init__(self, slot, lag, offset, amplitude):
        self.slot = slot
        self.lag = lag
        self.offset = offset
        self.amplitude = amplitude


class Occasion:
    """Tones and configuration of one occasion.

    `reports` gives, per root slot, how many window peaks the threshold factor lets through; the
    factor is then derived from the model's lag sums. `factors` fixes the factors instead.
    """

    def __init__(self, roots, shifts=None, enable=ALL_STREAMS, length=32, count=8, reports=None,
                 factors=None, noise=2000.0, levels=(-3.0, 0.0), preambles=(), commit=True,
                 order="interleave", last_stream=None, send_disabled=False, also_send=0, faults=(),
                 tone_override=None, edges=None):
        self.roots = list(roots)
        self.shifts = list(shifts) if shifts is not None else [model.natural_shift(u) for u in roots]
        self.enable = enable
        self.length = length
        self.count = count
        self.reports = reports
        self.factors = factors
        self.noise = noise
        self.levels = levels
        self.preambles = list(preambles)
        self.commit = commit
        self.order = order
        self.last_stream = last_stream
        self.send_disabled = send_disabled
        self.also_send = also_send
        self.faults = list(faults)
        self.tone_override = tone_override
        self.edges = edges

    def config(self, factors):
        index = 0
        shift = 0
        for r in range(4):
            u = self.roots[r] if r < len(self.roots) else 0
            d = self.shifts[r] if r < len(self.shifts) else 0
            index |= (u & 0xFF) << (8 * r)
            shift |= (d & 0xFF) << (8 * r)
        factors = list(factors) + [0] * (4 - len(factors))
        return model.Config(root_count=len(self.roots) - 1, root_index=index, root_shift=shift,
                            stream_enable=self.enable, window=(self.count << 8) | self.length,
                            factor_01=factors[0] | (factors[1] << 16), factor_23=factors[2] | (factors[3] << 16))


# ----------------------------------------------------------------------------
# Tones
# ----------------------------------------------------------------------------

def clip16(value):
    return max(-32768, min(32767, int(math.floor(value + 0.5))))


def stream_tones(rng, occasion, stream):
    """140 integer tones (I, Q) of one stream: noise plus the occasion's preambles."""
    if occasion.tone_override is not None:
        return occasion.tone_override(stream)
    level = 2.0 ** rng.uniform(*occasion.levels)
    tones = [complex(rng.gauss(0.0, occasion.noise), rng.gauss(0.0, occasion.noise)) * level for _ in range(model.TONES)]
    for preamble in occasion.preambles:
        root = occasion.roots[preamble.slot]
        shift = occasion.shifts[preamble.slot]
        gain = level * preamble.amplitude * rng.uniform(0.5, 1.5) * cmath.exp(1j * rng.uniform(0.0, 2.0 * math.pi))
        planted = (preamble.lag + preamble.offset * shift) % model.POINTS
        for n, value in enumerate(model.preamble_tones(root, planted, preamble.offset, gain)):
            tones[n] += value
    result = [(clip16(t.real), clip16(t.imag)) for t in tones]

    # Tone 139 is sent as full-scale garbage, because the design must drop it before any use.
    return result + [(rng.choice((-32768, 32767)), rng.randint(-32768, 32767))]


def stream_beats(tones):
    return [model.pack_beat(tones[2 * b], tones[2 * b + 1]) for b in range(model.BEATS)]


# ----------------------------------------------------------------------------
# Beat order and framing faults
# ----------------------------------------------------------------------------

def block_beats(block, per_stream, order, last_stream):
    """Beats of one block from per-stream lists of (data, last)."""
    streams = sorted(per_stream)
    beats = []
    if order == "interleave":
        position = 0
        while any(position < len(per_stream[s]) for s in streams):
            for s in streams:
                if position < len(per_stream[s]):
                    data, last = per_stream[s][position]
                    beats.append(model.Beat(data, s, last, block))
            position += 1
    else:
        if last_stream is not None:
            streams = [s for s in streams if s != last_stream] + [last_stream]
        for s in streams:
            for data, last in per_stream[s]:
                beats.append(model.Beat(data, s, last, block))
    return beats


def build_beats(rng, occasions):
    """Beats of every block in sending order, with faults applied."""
    beats = []
    carried = {}
    for block, occasion in enumerate(occasions):
        per_stream = {}
        for stream in range(model.STREAMS):
            enabled = (occasion.enable >> stream) & 1
            tones = stream_tones(rng, occasion, stream)
            if not enabled and not occasion.send_disabled and not (occasion.also_send >> stream) & 1:
                continue
            if stream in carried:
                continue
            data = stream_beats(tones)
            per_stream[stream] = [(d, b == model.BEATS - 1) for b, d in enumerate(data)]
        carried = {}
        for kind, stream, beat in occasion.faults:
            entries = per_stream[stream]
            if kind == "early":
                per_stream[stream] = [(d, b == beat) for b, (d, _) in enumerate(entries[:beat + 1])]
            elif kind == "missing":
                per_stream[stream] = [(d, False) for d, _ in entries]
            elif kind == "extra":
                per_stream[stream] = [(d, last or b == beat) for b, (d, last) in enumerate(entries)]
                carried[stream] = True
            else:
                raise ValueError(kind)
        beats.extend(block_beats(block, per_stream, occasion.order, occasion.last_stream))
    return beats


# ----------------------------------------------------------------------------
# Threshold factors
# ----------------------------------------------------------------------------

def choose_factor(peaks, noise, wanted):
    """Factor whose threshold lets exactly the `wanted` largest window peaks through, if it fits 16 bits."""
    ordered = sorted(peaks, reverse=True)
    if wanted <= 0:
        return 0xFFFF
    if wanted >= len(ordered) or noise == 0:
        return 0
    target = (ordered[wanted - 1] + ordered[wanted]) // 2
    factor = (target << 24) // noise
    return max(0, min(0xFFFF, factor))


def edge_factor(peaks, noise, rank, side):
    """Factor whose threshold equals the rank-th largest peak ("at") or lies one below it ("below").

    "at" takes the smallest such factor and "below" the largest, so that the product of noise and
    factor sits next to the step, where a change of the noise sum by a few tones moves the threshold.
    """
    target = sorted(peaks, reverse=True)[rank]
    if side == "at":
        factor = -(-(target << 24) // noise)
        wanted = target
    else:
        factor = -(-(target << 24) // noise) - 1
        wanted = target - 1
    if not 0 <= factor <= 0xFFFF or model.threshold(noise, factor) != wanted:
        raise ValueError("no 16-bit factor puts the threshold %s peak %d (noise %d)" % (side, target, noise))
    return factor


def settle_factors(occasions, beats, width):
    """Sets each committed occasion's factors from the model's lag sums and the wanted report count."""
    records = [(o.config(o.factors or [0, 0, 0, 0]), o.commit) for o in occasions]
    segments, _ = model.split_segments(records, beats)
    configs = model.effective_configs(records)
    for index, occasion in enumerate(occasions):
        if occasion.factors is not None or not occasion.commit:
            continue
        sums, noise = model.occasion_profiles(configs[index], segments[index], width)
        factors = []
        for slot, lag_sum in enumerate(sums):
            peaks = [p for _, _, p in model.window_peaks(lag_sum, occasion.length, occasion.count)]
            if occasion.edges is not None:
                factors.append(edge_factor(peaks, noise, *occasion.edges[slot]))
            else:
                factors.append(choose_factor(peaks, noise, occasion.reports[slot]))
        occasion.factors = factors
    return [(o.config(o.factors or [0, 0, 0, 0]), o.commit) for o in occasions]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def random_roots(rng, count):
    return rng.sample(range(1, 139), count)


def case_workload(rng):
    """Four back-to-back occasions, every register of the context changing."""
    return [
        Occasion(roots=[25, 34, 71, 129], length=32, count=8, reports=[3, 1, 2, 0], noise=1800.0,
                 levels=(-3.5, 0.0),
                 preambles=[Preamble(0, 10, 0, 1500.0), Preamble(0, 130, 1, 1300.0), Preamble(1, 77, 1, 1500.0),
                            Preamble(2, 200, -1, 1400.0), Preamble(2, 40, 0, 1200.0)]),
        Occasion(roots=[1, 138, 60, 97], shifts=[40, 100, 3, 251], length=20, count=12, reports=[2, 2, 1, 3],
                 noise=3500.0, levels=(-4.0, -0.3),
                 preambles=[Preamble(0, 5, 0, 2600.0), Preamble(1, 119, 1, 2800.0), Preamble(2, 230, -1, 3000.0),
                            Preamble(3, 64, 1, 2500.0), Preamble(3, 180, 0, 2500.0)]),
        Occasion(roots=[13, 100], length=60, count=5, reports=[2, 1], noise=900.0, levels=(-2.0, 0.0),
                 preambles=[Preamble(0, 250, 0, 900.0), Preamble(0, 90, -1, 800.0), Preamble(1, 150, 1, 900.0)]),
        Occasion(roots=[88, 5, 47, 122], length=4, count=63, reports=[1, 4, 6, 2], noise=2500.0,
                 levels=(-3.0, -0.5),
                 preambles=[Preamble(0, 33, 0, 2000.0), Preamble(1, 12, -1, 2200.0), Preamble(2, 101, 1, 2100.0),
                            Preamble(3, 250, 0, 2000.0)]),
    ]


def case_shift_change(rng):
    """One-root occasions back to back; only the shift changes."""
    enable = 0x84218421
    preambles = [Preamble(0, 60, 1, 2500.0), Preamble(0, 180, -1, 2500.0)]
    return [
        Occasion(roots=[29], shifts=[40], enable=enable, length=16, count=16, reports=[2],
                 noise=1500.0, preambles=preambles),
        Occasion(roots=[29], shifts=[100], enable=enable, length=16, count=16, reports=[2],
                 noise=1500.0, preambles=preambles),
        Occasion(roots=[29], shifts=[7], enable=enable, length=16, count=16, reports=[3],
                 noise=1500.0, preambles=preambles),
    ]


def case_enable_change(rng):
    """Stream enables change per occasion; disabled streams still send."""
    preambles = [Preamble(0, 100, 0, 2000.0)]
    return [
        Occasion(roots=[55], enable=ALL_STREAMS, length=64, count=4, reports=[2], preambles=preambles,
                 send_disabled=True),
        Occasion(roots=[55], enable=0x0000FFFF, length=64, count=4, reports=[1], preambles=preambles,
                 send_disabled=True),
        Occasion(roots=[55], enable=0xA5A5A5A5, length=64, count=4, reports=[3], preambles=preambles,
                 send_disabled=True),
    ]


def case_last_stream(rng):
    """The last beat of each occasion has TUSER = 4p, streams sent one after another."""
    preambles = [Preamble(0, 21, 0, 2000.0)]
    return [
        Occasion(roots=[3], length=255, count=1, reports=[1], preambles=preambles, order="stream",
                 last_stream=0),
        Occasion(roots=[3], length=128, count=2, reports=[1], preambles=preambles, order="stream",
                 last_stream=28),
    ]


def case_framing(rng):
    """Missing, early and extra TLAST."""
    preambles = [Preamble(0, 150, 0, 2000.0)]
    return [
        Occasion(roots=[71], length=32, count=8, reports=[2], preambles=preambles,
                 faults=[("early", 3, 40), ("missing", 9, None), ("early", 17, 0)]),
        Occasion(roots=[71], length=32, count=8, reports=[2], preambles=preambles,
                 faults=[("extra", 22, 30), ("early", 5, 51)]),
        Occasion(roots=[71], length=32, count=8, reports=[2], preambles=preambles,
                 faults=[("missing", 31, None)]),
    ]


def single_tone(stream):
    tones = [(0, 0)] * (2 * model.BEATS)
    tones[0] = (1024, 0)
    return tones


def case_single_stream(rng):
    """Only stream 13 enabled; the second occasion reuses the committed set."""
    return [
        Occasion(roots=[112], enable=1 << 13, length=32, count=8, factors=[40], preambles=[Preamble(0, 77, 0, 3000.0)],
                 send_disabled=True),
        Occasion(roots=[112], enable=1 << 13, length=32, count=8, factors=[40], commit=False,
                 tone_override=single_tone),
    ]


def case_multi_window(rng):
    """Several preambles in several windows of two roots."""
    return [
        Occasion(roots=[7, 113], length=32, count=8, reports=[4, 2], noise=1500.0, levels=(-2.5, 0.0),
                 preambles=[Preamble(0, 5, 0, 1600.0), Preamble(0, 70, 1, 1600.0), Preamble(0, 140, -1, 1600.0),
                            Preamble(0, 250, 0, 1600.0), Preamble(1, 33, 0, 1600.0), Preamble(1, 160, 1, 1600.0)]),
    ]


def case_backpressure(rng):
    """Reports held back over two occasions; every window reports."""
    enable = 0x00FF00FF
    return [
        Occasion(roots=[41], enable=enable, length=16, count=16, factors=[0], preambles=[Preamble(0, 9, 0, 2000.0)]),
        Occasion(roots=[41], enable=enable, length=16, count=16, factors=[0], commit=False,
                 preambles=[Preamble(0, 99, 0, 2000.0)]),
        Occasion(roots=[41], enable=enable, length=16, count=16, factors=[0], commit=False,
                 preambles=[Preamble(0, 199, 0, 2000.0)]),
    ]


def case_threshold_edge(rng):
    """Three-root occasions whose thresholds equal a window peak or lie one below it."""
    enable = 0x11111111
    return [
        Occasion(roots=[19, 66, 120], length=32, count=8, enable=enable, noise=15.0, levels=(-0.5, 0.0),
                 edges=[(1, "at"), (1, "below"), (0, "at")],
                 preambles=[Preamble(0, 45, 0, 30.0), Preamble(0, 170, 1, 26.0), Preamble(1, 100, -1, 30.0),
                            Preamble(1, 230, 0, 26.0), Preamble(2, 12, 0, 30.0)]),
        Occasion(roots=[19, 66, 120], shifts=[9, 200, 61], length=32, count=8, enable=enable, noise=15.0,
                 levels=(-0.5, 0.0), edges=[(0, "below"), (2, "at"), (2, "below")],
                 preambles=[Preamble(0, 80, 1, 30.0), Preamble(1, 20, 0, 26.0), Preamble(1, 140, -1, 30.0),
                            Preamble(2, 210, 1, 26.0), Preamble(2, 99, 0, 30.0)]),
    ]


def case_join_ahead(rng):
    """Stream 1 sends while disabled in occasions 0 and 1, enabled from occasion 2.

    Each occasion plants its preamble at its own lag, so that a buffer holding stream 1's occasion n + 1
    beside stream 0's occasion n reports peaks at two lags.
    """
    occasions = []
    for index in range(5):
        occasions.append(Occasion(roots=[29], enable=0x1 if index < 2 else 0x3, length=16, count=16, factors=[0],
                                  noise=1200.0 + 300.0 * index, also_send=0x2, commit=index in (0, 2),
                                  preambles=[Preamble(0, 20 + 45 * index, 0, 2500.0)]))
    return occasions


# ----------------------------------------------------------------------------
# Join cases
# ----------------------------------------------------------------------------
# Every block holds 70 beats of each sent stream, and its enables name the
# streams that the occasion must sum. The bench sends the blocks' beats in its
# own order and expects only the groups of the occasions that start.

def join_blocks(sent, enables, seed_lag):
    """One-root occasions with all windows reported, one preamble lag per block."""
    return [Occasion(roots=[29], enable=enable, length=16, count=16, factors=[0], noise=1000.0 + 250.0 * index,
                     also_send=sent, preambles=[Preamble(0, (seed_lag + 37 * index) % 256, 0, 2500.0)])
            for index, enable in enumerate(enables)]


def case_join_reserve(rng):
    """Streams 0 and 1; stream 1 joins one occasion ahead of stream 0."""
    return join_blocks(0x3, [0x1, 0x1, 0x3, 0x3], 11)


def case_join_reserve_skip(rng):
    """Streams 0 and 1; stream 0 is removed while its occasion is kept."""
    return join_blocks(0x3, [0x1, 0x1, 0x3, 0x2, 0x2], 23)


def case_join_skip_issue(rng):
    """Streams 0 to 2; the kept buffer is given up after the opened one is complete."""
    return join_blocks(0x7, [0x4, 0x6, 0x4, 0x3, 0x1], 71)


def case_enable_after_idle(rng):
    """Streams 0 to 4; no stream enabled for four occasions, then 0, 1, 3 and 4."""
    return join_blocks(0x1F, [0x0, 0x0, 0x0, 0x0, 0x11, 0x1B, 0x1B], 41)


def case_join_reset(rng):
    """Streams 0 and 1; core reset while stream 1, just enabled, runs ahead."""
    return join_blocks(0x3, [0x1, 0x1, 0x3, 0x3, 0x3], 59)


# name, builder, seed, occasions with m_rpt_tready held low
CASES = [
    ("workload", case_workload, 101, 0),
    ("shift_change", case_shift_change, 102, 0),
    ("enable_change", case_enable_change, 103, 0),
    ("last_stream", case_last_stream, 104, 0),
    ("framing", case_framing, 105, 0),
    ("single_stream", case_single_stream, 106, 0),
    ("multi_window", case_multi_window, 107, 0),
    ("backpressure", case_backpressure, 108, 2),
    ("threshold_edge", case_threshold_edge, 109, 0),
    ("join_ahead", case_join_ahead, 110, 0),
    ("join_reserve", case_join_reserve, 111, 0),
    ("join_reserve_skip", case_join_reserve_skip, 112, 0),
    ("enable_after_idle", case_enable_after_idle, 113, 0),
    ("join_reset", case_join_reset, 114, 0),
    ("join_skip_issue", case_join_skip_issue, 115, 0),
]

RELEASE_DELAY = 8000


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def header(name, what, width):
    return ["// Generated by model/gen_cases.py (case %s, IDFT_WIDTH %d); do not edit." % (name, width),
            "// %s" % what]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(name, records, beats, reports, registers, width, held, directory):
    os.makedirs(directory, exist_ok=True)

    lines = header(name, "config record per occasion: ROOT_COUNT ROOT_INDEX ROOT_SHIFT STREAM_ENABLE "
                         "WINDOW THRESHOLD_FACTOR_01 THRESHOLD_FACTOR_23 CONTROL", width)
    for index, (config, commit) in enumerate(records):
        words = config.words() + [1 if commit else 0]
        lines.append(" ".join("%08x" % w for w in words) + "  // occasion %d" % index)
    write_lines(os.path.join(directory, "config.hex"), lines)

    lines = header(name, "tone beat: block[87:80] tlast[72] tuser[68:64] tdata[63:0]", width)
    for beat in beats:
        lines.append("%02x_%02x_%02x_%016x" % (beat.block, int(beat.last), beat.stream, beat.data))
    write_lines(os.path.join(directory, "tones.hex"), lines)

    lines = header(name, "expected report beat: tlast[64] tdata[63:0]", width)
    for data, last in reports:
        lines.append("%02x_%016x" % (last, data))
    write_lines(os.path.join(directory, "reports.hex"), lines)

    counts = [
        (len(beats), "tone beats"),
        (len(records), "configuration records"),
        (len(reports), "report beats"),
        (registers["disabled_beats"], "DISABLED_BEATS"),
        (registers["framing_error"], "FRAMING_ERROR"),
        (registers["occasion_count"], "OCCASION_COUNT"),
        (registers["drop_count"], "DROP_COUNT"),
        (registers["generation"], "GENERATION"),
        (width, "IDFT_WIDTH"),
        (1 if held == 0 else 0, "flags: bit 0 m_rpt_tready held high"),
        (held, "occasions with m_rpt_tready held low"),
        (RELEASE_DELAY if held else 0, "release delay in clk cycles"),
    ]
    counts += [(0, "reserved")] * (16 - len(counts))
    lines = header(name, "counts and end-of-case register values", width)
    for value, label in counts:
        lines.append("%08x  // %s" % (value, label))
    write_lines(os.path.join(directory, "counts.hex"), lines)


def design_width():
    path = os.path.join(ROOT, "rtl", "prach_corr.v")
    if os.path.exists(path):
        match = re.search(r"parameter\s+(?:integer\s+)?IDFT_WIDTH\s*=\s*(\d+)", open(path).read())
        if match:
            return int(match.group(1))
    return model.DEFAULT_WIDTH


def describe(name, occasions, details, reports):
    windows = sum(1 for data, last in reports if not last)
    print("%-14s occasions %d  report beats %d (window %d)" % (name, len(occasions), len(reports), windows))
    for index, detail in enumerate(details):
        config = detail["config"]
        line = "    occasion %d roots %s windows %dx%d noise %d errors %08x dropped %d" % (
            index, config.roots(), config.window_count(), config.window_length(), detail["noise"], detail["errors"],
            detail["dropped"])
        print(line)
        for slot, lag_sum in enumerate(detail["sums"]):
            limit = model.threshold(detail["noise"], config.factor(slot))
            peaks = model.window_peaks(lag_sum, config.window_length(), config.window_count())
            hits = [(w, lag) for w, lag, p in peaks if p > limit]
            ties = sum(1 for w, lag, p in peaks
                       if sum(1 for l in range(w * config.window_length(), (w + 1) * config.window_length())
                              if lag_sum[l] == p) > 1)
            print("      slot %d factor %5d reported %s ties %d" % (slot, config.factor(slot), hits, ties))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=None)
    parser.add_argument("--case", action="append")
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    width = arguments.width or design_width()

    for name, builder, seed, held in CASES:
        if arguments.case and name not in arguments.case:
            continue
        started = time.time()
        rng = random.Random(seed)
        occasions = builder(rng)
        beats = build_beats(rng, occasions)
        records = settle_factors(occasions, beats, width)
        details = []
        reports, registers = model.run(records, beats, width, held_occasions=held, details=details)
        write_case(name, records, beats, reports, registers, width, held, os.path.join(arguments.out, name))
        if not arguments.quiet:
            describe(name, occasions, details, reports)
            print("    %.1f s" % (time.time() - started))


if __name__ == "__main__":
    main()
