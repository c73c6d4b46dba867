#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py  Self-check of the reference model
# ----------------------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import re
import sys

MODEL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL)
sys.path.insert(0, MODEL)

import prach_model as model
import prach_tables as tables

IDFT_TOLERANCE = 4
failures = []


def expect(condition, what):
    if not condition:
        failures.append(what)
        print("FAIL  %s" % what)


# ----------------------------------------------------------------------------
# Faults for showing that the checks fail
# ----------------------------------------------------------------------------

def inject(fault):
    if fault == "twiddle":
        model.TWIDDLE_EXPONENTS = (0, 1, 2, 3)
    elif fault == "order":
        model.bit_reverse = lambda value, bits: value
    elif fault == "combine":
        original = model.combine
        model.combine = lambda banks, shift: original(banks, -shift)
    elif fault == "table":
        tables.ZC_SINE[5] += 1
    elif fault == "window":
        original_peaks = model.window_peaks

        def last_tie(lag_sum, length, count):
            return [(w, max(l for l in range(w * length, w * length + length) if lag_sum[l] == p), p)
                    for w, _, p in original_peaks(lag_sum, length, count)]
        model.window_peaks = last_tie
    elif fault is not None:
        raise ValueError(fault)


# ----------------------------------------------------------------------------
# IDFT against a floating-point inverse DFT
# ----------------------------------------------------------------------------

def check_idft(rng):
    for width in tables.WIDTHS:
        limit = 1 << (width - 2)
        for trial in range(4):
            samples = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(model.TONES)]
            samples += [(0, 0)] * (model.POINTS - model.TONES)
            lags = model.idft_by_lag(samples, width)
            worst = 0.0
            for n in range(model.POINTS):
                exact = sum(complex(*samples[k]) * cmath.exp(2j * math.pi * k * n / model.POINTS)
                            for k in range(model.TONES)) / model.POINTS
                worst = max(worst, abs(lags[n][0] - exact.real), abs(lags[n][1] - exact.imag))
            expect(worst <= IDFT_TOLERANCE, "idft width %d trial %d error %.2f LSB" % (width, trial, worst))

    # Delta at k = 0 gives the same value at every lag
    samples = [(1000, -600)] + [(0, 0)] * (model.POINTS - 1)
    lags = model.idft_by_lag(samples, 14)
    expect(len(set(lags)) == 1, "idft of a delta is not flat")


# ----------------------------------------------------------------------------
# Tables, ZC recursion, ingest
# ----------------------------------------------------------------------------

def twiddle_indices_read(width):
    """Indices that the model's IDFT reads, with 0, which the RTL reads for e = 0."""
    indices = {0}

    class Recorder(list):
        def __getitem__(self, index):
            indices.add(index)
            return list.__getitem__(self, index)

    saved = (model.TWIDDLE_COSINE[width], model.TWIDDLE_SINE[width])
    model.TWIDDLE_COSINE[width] = Recorder(saved[0])
    model.TWIDDLE_SINE[width] = Recorder(saved[1])
    try:
        model.idft([(1, 1)] * model.POINTS, width)
    finally:
        model.TWIDDLE_COSINE[width], model.TWIDDLE_SINE[width] = saved
    return indices


def check_tables():
    text = open(os.path.join(ROOT, "rtl", "corr_zc_table.vh")).read()
    for name, values in (("zc_cosine", tables.ZC_COSINE), ("zc_sine", tables.ZC_SINE)):
        entries = re.findall(r"8'd(\d+):\s+%s = (-?)12'sd(\d+);" % name, text)
        found = {int(i): (-1 if sign else 1) * int(v) for i, sign, v in entries}
        expect(found == dict(enumerate(values)), "%s in corr_zc_table.vh differs from the model" % name)
    for width in tables.WIDTHS:
        expect(abs(tables.TWIDDLE_COSINE[width][0] - (1 << (width - 2))) == 0, "twiddle index 0, width %d" % width)
        expect(tables.TWIDDLE_SINE[width][64] == 1 << (width - 2), "twiddle index 64, width %d" % width)

    # The include lists only the addressed entries, so every index that the
    # model reads must be there with the model's value.
    text = open(os.path.join(ROOT, "rtl", "corr_twiddle_table.vh")).read()
    for name, table in (("idft_twiddle_cosine", tables.TWIDDLE_COSINE), ("idft_twiddle_sine", tables.TWIDDLE_SINE)):
        body = text[text.index("function signed [15:0] %s" % name):]
        for width in tables.WIDTHS:
            block = body[body.index("            %d: begin" % width):]
            block = block[:block.index("endcase")]
            entries = re.findall(r"8'd(\d+):\s+%s = (-?)16'sd(\d+);" % name, block)
            found = {int(i): (-1 if sign else 1) * int(v) for i, sign, v in entries}
            expect(all(found[i] == table[width][i] for i in found),
                   "%s width %d differs from the model" % (name, width))
            expect(twiddle_indices_read(width) <= set(found),
                   "%s width %d lacks an index that the IDFT reads" % (name, width))


def check_zc():
    for root in range(1, 139):
        phases = model.zc_phases(root)
        expect(phases == [(root * k * (k + 1) // 2) % 139 for k in range(139)], "zc phase recursion, root %d" % root)


def check_ingest(rng):
    for trial in range(200):
        scale = rng.choice((1000, 2047, 2048, 9000, 32767))
        beats = []
        for b in range(model.BEATS):
            tones = [(rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale)) for _ in range(2)]
            beats.append(model.pack_beat(*tones))
        groups, exponent = model.ingest_stream(beats)
        tones = model.segment_tones(beats)
        expect(len(groups) == model.GROUPS, "group count")
        expect(tones[139] == (0, 0), "tone 139 not zeroed")
        for g, (e, mantissas) in enumerate(groups):
            values = [c for tone in tones[4 * g:4 * g + 4] for c in tone]
            fits = all(-2048 <= (v >> e) <= 2047 for v in values)
            smaller = e == 0 or not all(-2048 <= (v >> (e - 1)) <= 2047 for v in values)
            expect(fits and smaller, "group exponent not the smallest that fits")
        expect(exponent == max(e for e, _ in groups), "stream exponent")

    word = model.buffer_word(3, [(-1, 2), (0, 0), (0, 0), (5, -2048)])
    expect(word == (3 << 96) | (0x800 << 84) | (5 << 72) | (2 << 12) | 0xFFF, "buffer word fields")

    # Early last on an even beat leaves the group's upper tones at zero
    groups, _ = model.ingest_stream([model.pack_beat((5, 6), (7, 8))] * 41)
    expect(len(groups) == 21 and groups[20][1][2:] == [(0, 0), (0, 0)], "partial group after early last")


# ----------------------------------------------------------------------------
# Windows and report beats
# ----------------------------------------------------------------------------

def check_windows():
    lag_sum = [0] * 256
    lag_sum[3] = 50
    lag_sum[7] = 50
    lag_sum[40] = 9
    peaks = model.window_peaks(lag_sum, 32, 9)
    expect(len(peaks) == 8, "window partly outside 0..255 evaluated")
    expect(peaks[0] == (0, 3, 50), "tie does not go to the lowest lag")
    expect(peaks[1] == (1, 40, 9), "window peak")
    expect(model.window_peaks(lag_sum, 0, 5) == [] and model.window_peaks(lag_sum, 5, 0) == [], "empty window set")
    beat = model.window_beat(130, 2, 45, 200, (1 << 37) - 1)
    expect(beat >> 63 == 0 and (beat >> 56) & 0x7F == 2 and (beat >> 54) & 3 == 2 and (beat >> 48) & 0x3F == 45
           and (beat >> 40) & 0xFF == 200 and (beat >> 37) & 7 == 0, "window beat fields")
    beat = model.summary_beat(5, 9, 300, False, False, 0x80000001)
    expect(beat >> 63 == 1 and (beat >> 40) & 0xFF == 255 and (beat >> 37) & 1 == 1 and beat & 0xFFFFFFFF == 0x80000001,
           "summary beat fields")


# ----------------------------------------------------------------------------
# Planted preamble
# ----------------------------------------------------------------------------

def planted_occasion(rng, root, lag, offset, width):
    """All 32 streams carry one preamble and weak noise; returns (reports, expected window, lag)."""
    shift = model.natural_shift(root)
    planted = (lag + offset * shift) % model.POINTS
    preamble = model.preamble_tones(root, planted, offset, 1.0)
    beats = []
    peak_estimate = 0.0
    for stream in range(model.STREAMS):
        amplitude = rng.uniform(1000.0, 8000.0)
        gain = amplitude * cmath.exp(1j * rng.uniform(0.0, 2.0 * math.pi))
        tones = [gain * p + complex(rng.gauss(0.0, 300.0), rng.gauss(0.0, 300.0)) for p in preamble]
        tones = [(int(round(t.real)), int(round(t.imag))) for t in tones] + [(0, 0)]
        for b in range(model.BEATS):
            beats.append(model.Beat(model.pack_beat(tones[2 * b], tones[2 * b + 1]), stream, b == 69, 0))

        # Exact bank only: (139 / 256 * 2047 / 2048)^2 * 2^25 / 2^25 per unit tone power
        peak_estimate += (139.0 / 256.0) ** 2 * (2047.0 / 2048.0) ** 2 * amplitude ** 2 / 8.0
    records = [(model.Config(root_count=0, root_index=root, root_shift=shift, stream_enable=0xFFFFFFFF,
                             window=(8 << 8) | 32), True)]
    segments, _ = model.split_segments(records, beats)
    noise = model.noise_sum([model.segment_tones(segments[0][s][0]) for s in range(model.STREAMS)])
    factor = min(0xFFFF, int(0.5 * peak_estimate * (1 << 24) / noise))
    records[0][0].factor_01 = factor
    reports, _ = model.run(records, beats, width)
    return reports, factor


def check_detection(rng):
    cases = ((25, 77, 0), (25, 77, 1), (101, 200, -1), (3, 15, 1), (138, 130, 0))
    for width in (12, 14, 16):
        for root, lag, offset in cases:
            reports, factor = planted_occasion(rng, root, lag, offset, width)
            windows = [((data >> 48) & 0x3F, (data >> 40) & 0xFF) for data, last in reports if not last]
            found = len(windows) == 1 and windows[0][0] == lag // 32 and abs(windows[0][1] - lag) <= 1
            expect(found, "preamble width %d root %d lag %d offset %+d: reports %s (factor %d)"
                   % (width, root, lag, offset, windows, factor))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=["twiddle", "order", "combine", "table", "window"])
    arguments = parser.parse_args()
    inject(arguments.inject)
    rng = random.Random(7)

    check_idft(rng)
    check_tables()
    check_zc()
    check_ingest(rng)
    check_windows()
    check_detection(rng)

    if failures:
        print("MODEL CHECK FAIL (%d)" % len(failures))
        sys.exit(1)
    print("MODEL CHECK PASS")


if __name__ == "__main__":
    main()
