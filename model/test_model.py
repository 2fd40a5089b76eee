#!/usr/bin/env python3
"""Self-checks of the reference model."""

import cmath
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsp_model as rsp  # noqa: E402

SIZES = (2, 4, 8, 16, 32, 64, 128)
FFT_TOLERANCE = 4.0


def stored_to_bins(values, size):
    bits = size.bit_length() - 1
    return [values[rsp.bitrev(j, bits)] for j in range(size)]


def float_dit(values):
    """Stage, group and twiddle order of the lanes, in floating point."""
    size = len(values)
    data = list(values)
    for stage in range(size.bit_length() - 1):
        span = size >> (stage + 1)
        for group in range(1 << stage):
            twiddle = cmath.exp(-2j * math.pi * rsp.bitrev(group, stage) / (2 << stage))
            for m in range(span):
                a = group * 2 * span + m
                product = data[a + span] * twiddle
                data[a], data[a + span] = data[a] + product, data[a] - product
    return data


# Transform order

def test_dit_order():
    generator = np.random.default_rng(1)
    for size in SIZES:
        values = generator.normal(size=size) + 1j * generator.normal(size=size)
        expected = np.fft.fft(values)
        stored = float_dit(values)
        bits = size.bit_length() - 1
        error = max(abs(stored[j] - expected[rsp.bitrev(j, bits)]) for j in range(size))
        assert error < 1e-9, (size, error)


# Coefficient tables

def test_twiddles():
    cosines = [math.floor(16384 * math.cos(2 * math.pi * j / 128) + 0.5) for j in range(33)]
    assert rsp.twiddle128(0) == (16384, 0)
    assert rsp.twiddle128(32) == (0, -16384)
    for k in range(64):
        re, im = rsp.twiddle128(k)
        assert re == (cosines[k] if k <= 32 else -cosines[64 - k]), k
        assert im == -cosines[abs(32 - k)], k
        exact = 16384 * cmath.exp(-2j * math.pi * k / 128)
        assert abs(re - exact.real) <= 0.5 and abs(im - exact.imag) <= 0.5, k


def test_windows():
    for size in (16, 32, 64, 128):
        coefficients = rsp.hann_window(size)
        assert coefficients == coefficients[::-1], size
        assert max(coefficients) < 16384 and min(coefficients) > 0, size
        for n, value in enumerate(coefficients):
            exact = 16384 * math.sin(math.pi * (n + 0.5) / size) ** 2
            # a value near a half would make the rounding depend on the float library
            assert abs(exact - math.floor(exact) - 0.5) > 1e-6, (size, n)
            assert value == math.floor(exact + 0.5)
    assert rsp.range_window(32) == rsp.hann_window(32)
    assert rsp.doppler_window(16) == rsp.hann_window(16)


# Integer transforms

def random_samples(generator, size, amplitude=32767):
    return [tuple(int(v) for v in pair) for pair in generator.integers(-amplitude - 1, amplitude + 1, (size, 2))]


def max_error(stored, reference):
    size = len(stored)
    bins = stored_to_bins(stored, size)
    return max(max(abs(b[0] - r.real), abs(b[1] - r.imag)) for b, r in zip(bins, reference))


def test_exact_vectors():
    assert [rsp.mulround(x, 8192) for x in (1, -1, 3, -3)] == [1, 0, 2, -1]
    assert rsp.fft_in_place([(3, -3), (0, 0)], 1) == [(2, -1), (2, -1)]
    assert rsp.fft_in_place([(32767, -32768)] * 2, 0) == [(32767, -32768), (0, 0)]
    assert rsp.fft_in_place([(0, 0)] * 3 + [(1000, 0)], 0) == [(1000, 0), (-1000, 0), (0, 1000), (0, -1000)]

    # impulse at position 1: the W_8 twiddles round by floor((x + 8192) / 16384)
    impulse = [(0, 0), (1, 0)] + [(0, 0)] * 6
    assert rsp.fft_in_place(impulse, 0) == [(1, 0), (-1, 0), (0, -1), (0, 1), (1, -1), (-1, 1), (-1, -1), (1, 1)]
    assert rsp.fft_in_place(impulse, 4) == [(1, 0), (0, 0), (0, 0), (0, 1), (1, 0), (0, 1), (0, 0), (1, 1)]

    # window mode rounds each operand before the add
    assert rsp.fft_in_place([(3, -3), (1, 1)], 1, [8192, 16383]) == [(2, 0), (1, -1)]


def test_fft_halving():
    generator = np.random.default_rng(2)
    for size in SIZES:
        every_stage = (1 << (size.bit_length() - 1)) - 1
        for _ in range(100):
            samples = random_samples(generator, size)
            complex_samples = np.array([complex(*s) for s in samples])
            stored = rsp.fft_in_place(samples, every_stage)
            error = max_error(stored, np.fft.fft(complex_samples) / size)
            assert error <= FFT_TOLERANCE, (size, error)


def test_fft_partial_halving():
    generator = np.random.default_rng(3)
    for size in (16, 32, 64, 128):
        stages = size.bit_length() - 1
        for halve_bits in (0, 0b1010, (1 << stages) - 2):
            unhalved = stages - bin(halve_bits & ((1 << stages) - 1)).count("1")
            amplitude = 32767 >> unhalved
            for _ in range(20):
                samples = random_samples(generator, size, amplitude)
                complex_samples = np.array([complex(*s) for s in samples])
                stored = rsp.fft_in_place(samples, halve_bits)
                reference = np.fft.fft(complex_samples) * (2 ** unhalved) / size
                error = max_error(stored, reference)
                assert error <= FFT_TOLERANCE * (2 ** unhalved), (size, halve_bits, error)


def test_fft_saturation():
    samples = [(32767, -32768)] * 64
    stored = rsp.fft_in_place(samples, 0)
    assert stored[0] == (32767, -32768)
    assert all(value == (0, 0) for value in stored[1:])


def test_window_mode():
    generator = np.random.default_rng(4)
    for size in (16, 64):
        coefficients = rsp.doppler_window(size)
        every_stage = (1 << (size.bit_length() - 1)) - 1
        for halve_bits in (every_stage, every_stage & ~1, every_stage & ~3):
            for _ in range(50):
                samples = random_samples(generator, size, 8000)
                stored = rsp.fft_in_place(samples, halve_bits, coefficients)

                # window mode must equal a pre-multiplied input, because stage 0 twiddles are exactly 1
                premultiplied = [(rsp.mulround(i, w), rsp.mulround(q, w)) for (i, q), w in zip(samples, coefficients)]
                assert stored == rsp.fft_in_place(premultiplied, halve_bits), size

                if halve_bits == every_stage:
                    weighted = np.array([complex(*s) * w / 16384 for s, w in zip(samples, coefficients)])
                    error = max_error(stored, np.fft.fft(weighted) / size)
                    assert error <= FFT_TOLERANCE, (size, error)


def test_sequence_against_float():
    generator = np.random.default_rng(8)
    settings = rsp.decode_config()
    for fine, (bins, ramps) in ((False, rsp.COARSE_SHAPE), (True, rsp.FINE_SHAPE)):
        raw = generator.integers(-20000, 20001, (2, ramps, bins, 2))
        samples = [[tuple((int(raw[c, r, n, 0]), int(raw[c, r, n, 1])) for c in range(2)) for n in range(bins)]
                   for r in range(ramps)]
        cells = rsp.process_sequence(samples, fine, settings)
        weights = np.outer(rsp.doppler_window(ramps), rsp.range_window(bins)) / 16384 ** 2
        for c in range(2):
            expected = np.fft.fft2((raw[c, :, :, 0] + 1j * raw[c, :, :, 1]) * weights) / (bins * ramps)
            error = max(abs(complex(*rsp.unpack_word(cells[d][k][c])) - expected[d, k])
                        for d in range(ramps) for k in range(bins))
            assert error < 2 * FFT_TOLERANCE, (fine, c, error)


def test_sequence_tone():
    """A tone lands at its logical bin in both sequences."""
    for fine, range_bin, doppler_bin in ((False, 5, 40), (True, 100, 3)):
        bins, ramps = rsp.FINE_SHAPE if fine else rsp.COARSE_SHAPE
        ramp_samples = []
        for m in range(ramps):
            ramp = []
            for n in range(bins):
                value = 4000 * cmath.exp(2j * math.pi * (range_bin * n / bins + doppler_bin * m / ramps))
                sample = (round(value.real), round(value.imag))
                ramp.append((sample, sample))
            ramp_samples.append(ramp)
        cells = rsp.process_sequence(ramp_samples, fine, rsp.decode_config())
        powers = [[rsp.cell_power(*cell) for cell in row] for row in cells]
        peak = max((p, d, k) for d, row in enumerate(powers) for k, p in enumerate(row))
        assert peak[1:] == (doppler_bin, range_bin), peak
        # Hann gain 0.5 in each dimension, four components of about 1000 / sqrt(2)
        assert 2 * 4000 / 4 * 0.9 < peak[0] <= 4 * 4000 / 4, peak


# CFAR

def row_cells(powers):
    return [(rsp.pack_word(p, 0), 0) for p in powers]


def row_detections(powers, rank, scale, floor):
    detections = rsp.cfar_sequence([row_cells(powers)] * 64, False, rank, scale, floor)
    return [det.k for det in detections if det.d == 0]


def test_cfar_power():
    assert rsp.cell_power(rsp.pack_word(-32768, -32768), rsp.pack_word(-32768, 32767)) == 131071
    assert rsp.cell_power(rsp.pack_word(-3, 4), rsp.pack_word(5, -6)) == 18


def test_cfar_edges():
    flat = [10] * 32

    # lone targets at both ends of the row
    row = list(flat)
    row[0] = row[31] = 100
    assert row_detections(row, 11, 16, 0) == [0, 31]
    assert row_detections(row, 15, 16, 0) == []
    assert row_detections(row, 14, 16, 0) == [0, 31]

    # clamped window: cell 31 ranks against 16..31, cell 16 against 8..23
    row = list(flat)
    row[31] = 100
    row[16] = 100
    assert row_detections(row, 14, 16, 0) == [16]
    assert row_detections(row, 13, 16, 0) == [16, 31]

    # adjacent targets
    row = list(flat)
    row[12] = row[13] = 100
    assert row_detections(row, 13, 16, 0) == [12, 13]
    assert row_detections(row, 14, 0, 0) == []

    # threshold is strict, scale has a floor division, the floor wins when larger
    row = list(flat)
    row[5] = 20
    assert row_detections(row, 11, 16, 0) == []
    row[5] = 21
    assert row_detections(row, 11, 16, 0) == [5]
    row[5] = 30
    assert row_detections(row, 11, 31, 0) == [5]
    assert row_detections(row, 11, 33, 0) == []
    assert row_detections(row, 11, 16, 30) == []
    assert row_detections(row, 11, 16, 29) == [5]

    # rank 0 takes the smallest power of the window
    row = [50] * 32
    row[20] = 0
    assert row_detections(row, 0, 0, 0) == [k for k in range(13, 32) if k != 20]


def test_cfar_fine_row():
    powers = [7] * 128
    powers[0] = powers[127] = powers[64] = powers[65] = 60
    cells = [row_cells(powers)] + [row_cells([7] * 128)] * 15
    detections = rsp.cfar_sequence(cells, True, 11, 16, 0)
    assert [(det.d, det.k, det.power) for det in detections] == [(0, 0, 60), (0, 64, 60), (0, 65, 60), (0, 127, 60)]


def test_cfar_cell_left_out():
    """Ranking the cell under test among its window gives the decisions of
    ranking its 15 neighbours alone, for every RANK up to 14."""
    generator = random.Random(5)
    for _ in range(300):
        powers = [generator.randrange(0, 60) for _ in range(32)]
        for k in generator.sample(range(32), 4):
            powers[k] = generator.randrange(40, 400)
        rank = generator.randrange(0, 15)
        scale = generator.randrange(0, 256)
        floor = generator.randrange(0, 50)
        expected = []
        for c in range(32):
            start = min(max(c - 8, 0), 16)
            others = powers[start:c] + powers[c + 1:start + 16]
            ranked = sorted(others)[rank]
            if powers[c] > max(floor, ranked + ((ranked * scale) >> 4)):
                expected.append(c)
        assert row_detections(powers, rank, scale, floor) == expected


# Pairing

def coarse(d, k, power):
    return rsp.Detection(d, k, power, 0, 0)


def fine(d, k, power=1000):
    return rsp.Detection(d, k, power, d * 1000 + k, 7)


def paired(records):
    return [(r.range, r.doppler) for r in records]


def test_pairing_range_rule():
    coarse_list = [coarse(3, 0, 50), coarse(3, 1, 50), coarse(3, 31, 50)]
    fine_list = [fine(3, f) for f in (0, 1, 2, 3, 4, 6, 7, 122, 123, 124, 125, 126, 127)]
    records, fine_count, paired_count = rsp.pair_frame(coarse_list, fine_list)
    assert paired(records) == [(f, 3) for f in (0, 1, 2, 3, 4, 6, 122, 123, 124, 125, 126, 127)]
    assert (fine_count, paired_count) == (13, 12)
    assert records[0].word0 == 3000 and records[0].word1 == 7 and records[0].power == 1000


def test_pairing_wrap():
    # k = 0 stands at fine bin 128 as well as at 0
    assert [f for f in range(128) if rsp.range_match(0, f)] == [0, 1, 2, 126, 127]
    assert [f for f in range(128) if rsp.range_match(31, f)] == [122, 123, 124, 125, 126]
    assert [k for k in range(32) if rsp.range_match(k, 126)] == [0, 31]
    assert [k for k in range(32) if rsp.range_match(k, 127)] == [0]
    assert [k for k in range(32) if rsp.range_match(k, 125)] == [31]

    # f = 127 pairs with k = 0 alone, and only in its own Doppler row
    records, _, _ = rsp.pair_frame([coarse(36, 0, 70), coarse(20, 31, 90), coarse(5, 0, 99)], [fine(4, 127)])
    assert paired(records) == [(127, 36)]
    records, _, _ = rsp.pair_frame([coarse(20, 31, 90), coarse(4, 1, 99)], [fine(4, 127)])
    assert paired(records) == []

    # f = 126 takes the stronger of k = 31 and k = 0, whatever their folds
    records, _, _ = rsp.pair_frame([coarse(18, 31, 40), coarse(50, 0, 41)], [fine(2, 126)])
    assert paired(records) == [(126, 50)]
    records, _, _ = rsp.pair_frame([coarse(18, 31, 42), coarse(50, 0, 41)], [fine(2, 126)])
    assert paired(records) == [(126, 18)]

    # equal power: lowest fold, then lowest k, where k = 0 counts as 0
    records, _, _ = rsp.pair_frame([coarse(50, 31, 40), coarse(18, 0, 40)], [fine(2, 126)])
    assert paired(records) == [(126, 18)]
    records, _, _ = rsp.pair_frame([coarse(34, 0, 40), coarse(34, 31, 40)], [fine(2, 126)])
    assert paired(records) == [(126, 34)]
    records, _, _ = rsp.pair_frame([coarse(2, 31, 40), coarse(34, 0, 40)], [fine(2, 126)])
    assert paired(records) == [(126, 2)]

    # the entry at k = 0 still serves f = 0..2 of its row
    records, _, _ = rsp.pair_frame([coarse(41, 0, 10)], [fine(9, 0), fine(9, 2), fine(9, 3), fine(9, 126), fine(9, 127)])
    assert paired(records) == [(0, 41), (2, 41), (126, 41), (127, 41)]


def test_pairing_doppler_rule():
    coarse_list = [coarse(5, 10, 50), coarse(21, 12, 80), coarse(53, 11, 60)]
    records, _, _ = rsp.pair_frame(coarse_list, [fine(5, 40), fine(5, 44), fine(5, 46), fine(6, 44)])
    assert paired(records) == [(40, 5), (44, 53), (46, 21)]


def test_pairing_fold_choice():
    # the strongest partner wins, whichever range bin it sits at
    records, _, _ = rsp.pair_frame([coarse(2, 5, 90), coarse(50, 6, 95)], [fine(2, 22)])
    assert paired(records) == [(22, 50)]

    # equal power: lowest fold first, then lowest range bin
    records, _, _ = rsp.pair_frame([coarse(18, 5, 90), coarse(34, 5, 90), coarse(50, 6, 90)], [fine(2, 22)])
    assert paired(records) == [(22, 18)]
    records, _, _ = rsp.pair_frame([coarse(34, 6, 90), coarse(34, 5, 90)], [fine(2, 22)])
    assert paired(records) == [(22, 34)]
    records, _, _ = rsp.pair_frame([coarse(2, 6, 90), coarse(50, 5, 90), coarse(50, 6, 90)], [fine(2, 22)])
    assert paired(records) == [(22, 2)]


def test_pairing_list_limit():
    # the kept 256 entries are d 0..31, so folds 2 and 3 never win although they are stronger
    coarse_list = [coarse(d, k, 100 + d) for d in range(64) for k in range(8 if d < 32 else 16)]
    fine_list = [fine(0, 4), fine(15, 28), fine(0, 40), fine(0, 8)]
    records, fine_count, paired_count = rsp.pair_frame(coarse_list, fine_list)
    assert paired(records) == [(4, 16), (28, 31), (8, 16)]
    assert (fine_count, paired_count) == (4, 3)

    records, _, _ = rsp.pair_frame(coarse_list[:256] + [coarse(32, 1, 500)], [fine(0, 4)])
    assert paired(records) == [(4, 16)]
    records, _, _ = rsp.pair_frame(coarse_list[:255] + [coarse(32, 1, 500)], [fine(0, 4)])
    assert paired(records) == [(4, 32)]
    assert len(rsp.coarse_list(coarse_list)) == 256
    assert rsp.coarse_list([coarse(63, 31, 0x20000), coarse(1, 2, 3)]) == [0x100007FF, (3 << 11) | (1 << 5) | 2]


def merge_pairing(coarse_detections, fine_detections):
    """Four-run merge with two entries per run head, as the pairing hardware walks the list.

    A run that passes the k = 0 entry of a row keeps it aside, to serve
    f = 126 and 127 of that row at 4k = 128.
    """
    kept = coarse_detections[:rsp.LIST_ENTRIES]
    runs = [[e for e in kept if e.d >> 4 == q] for q in range(4)]
    heads = [0] * 4
    row_start = [None] * 4
    records = []
    for det in fine_detections:
        best = None
        for q in range(4):
            run = runs[q]
            while heads[q] < len(run) and (run[heads[q]].d & 15, 4 * run[heads[q]].k + 2) < (det.d, det.k):
                if run[heads[q]].k == 0:
                    row_start[q] = run[heads[q]]
                heads[q] += 1
            candidates = [e for e in run[heads[q]:heads[q] + 2] if (e.d & 15) == det.d and abs(4 * e.k - det.k) <= 2]
            if row_start[q] is not None and (row_start[q].d & 15) == det.d and det.k >= 126:
                candidates.insert(0, row_start[q])
            for e in candidates:
                if best is None or e.power > best.power:
                    best = e
        if best is not None:
            records.append(rsp.Record(det.k, det.d + 16 * (best.d >> 4), det.power, det.word0, det.word1))
    return records


def test_pairing_merge_equivalence():
    generator = random.Random(6)
    for _ in range(300):
        density = generator.choice((0.05, 0.2, 0.5))
        coarse_list = [coarse(d, k, generator.randrange(1, 20))
                       for d in range(64) for k in range(32) if generator.random() < density]
        fine_list = [fine(d, k) for d in range(16) for k in range(128) if generator.random() < density]
        assert merge_pairing(coarse_list, fine_list) == rsp.pair_frame(coarse_list, fine_list)[0]


def test_pairing_merge_cases():
    # the walk at (0, 0): the k = 0 entries serve fine bins 0 to 2, and again 126 and 127
    coarse_list = [coarse(0, 0, 50), coarse(0, 1, 60), coarse(0, 31, 10), coarse(16, 0, 70)]
    fine_list = [fine(0, f) for f in (0, 1, 2, 4, 126, 127)]
    records = rsp.pair_frame(coarse_list, fine_list)[0]
    assert paired(records) == [(0, 16), (1, 16), (2, 16), (4, 0), (126, 16), (127, 16)]
    assert merge_pairing(coarse_list, fine_list) == records

    # the strongest partner follows the weakest in its run; reading the weakest twice loses it
    coarse_list = [coarse(0, 5, 10), coarse(0, 6, 90), coarse(16, 5, 50)]
    assert paired(rsp.pair_frame(coarse_list, [fine(0, 22)])[0]) == [(22, 0)]
    assert paired(rsp.pair_frame([coarse_list[0]] + coarse_list[::2], [fine(0, 22)])[0]) == [(22, 16)]
    assert merge_pairing(coarse_list, [fine(0, 22)]) == rsp.pair_frame(coarse_list, [fine(0, 22)])[0]

    # run 0 full in rows 0 to 7 and every fine cell of those rows
    coarse_list = [coarse(d, k, 100 + k) for d in range(8) for k in range(32)]
    fine_list = [fine(d, f) for d in range(8) for f in range(128)]
    records, fine_count, paired_count = rsp.pair_frame(coarse_list, fine_list)
    assert (fine_count, paired_count) == (1024, 1024) and all(r.doppler < 8 for r in records)
    assert merge_pairing(coarse_list, fine_list) == records

    # all four runs full in one row, a run that passes its row before the row end, empty runs, and a
    # list that ends inside a row
    coarse_list = [coarse(3 + 16 * q, k, 100 + (k * (q + 3)) % 17) for q in range(4) for k in range(32)]
    fine_list = [fine(3, f) for f in range(128)]
    records = rsp.pair_frame(coarse_list, fine_list)[0]
    assert len(records) == 128 and {r.doppler >> 4 for r in records} == {0, 1, 2, 3}
    assert merge_pairing(coarse_list, fine_list) == records
    coarse_list = [coarse(34, k, 100 + k) for k in range(32)] + [coarse(50, 31, 500)]
    fine_list = [fine(2, f) for f in (0, 1, 2, 126, 127)]
    records = rsp.pair_frame(coarse_list, fine_list)[0]
    assert paired(records) == [(0, 34), (1, 34), (2, 34), (126, 50), (127, 34)]
    assert merge_pairing(coarse_list, fine_list) == records
    coarse_list = [coarse(d, k, 100) for d in range(9) for k in range(30)]
    fine_list = [fine(7, 126), fine(8, 60), fine(8, 62), fine(8, 64)]
    records = rsp.pair_frame(coarse_list, fine_list)[0]
    assert paired(records) == [(126, 7), (60, 8), (62, 8)]
    assert merge_pairing(coarse_list, fine_list) == records


# Stream rules

def sequence_beats(fine, value=0):
    bins = 128 if fine else 32
    beats = []
    for count in range(2048):
        sample = count % bins
        tuser = int(sample == 0) | (int(count == 0) << 1) | (int(fine) << 2)
        beats.append((value, tuser, int(sample == bins - 1)))
    return beats


def test_record_format():
    record = rsp.Record(127, 63, (1 << 20) - 1, 0x89ABCDEF, 0x01234567)
    (first, first_last), (second, second_last) = rsp.record_beats(record, 0x1A5, True)
    assert first == 127 | (63 << 7) | (((1 << 20) - 1) << 13) | (0xA5 << 33)
    assert second == 0x0123456789ABCDEF and (first_last, second_last) == (0, 1)
    assert rsp.marker_beats(3, True) == [((3 << 33) | (3 << 62), 0), (0, 1)]
    assert rsp.record_beats(record, 0, False)[1][1] == 0


def test_stream_rules():
    coarse_beats = sequence_beats(False)
    fine_beats = sequence_beats(True)

    # stray beats, a fine start with no coarse sequence and its tail are discarded
    stray = [(0, 0, 0)] * 3 + fine_beats[:5] + [(0, 0, 1)]
    faulty = list(coarse_beats)
    faulty[32] = (0, 0, 0)
    faulty[40] = (0, 4, 1)
    faulty[63] = (0, 8, 1)
    beats = stray + faulty + [(0, 0, 0)] + fine_beats + coarse_beats + fine_beats
    output, reports = rsp.process_stream(beats, {"CFAR_FLOOR": 1})
    assert [r["marker_errors"] for r in reports] == [3 + 6 + 2 + 1, 0]
    assert [r["frame"] for r in reports] == [0, 1]
    assert output == rsp.marker_beats(0) + rsp.marker_beats(1)

    # a new coarse start abandons the open frame but takes a frame number
    output, reports = rsp.process_stream(coarse_beats + coarse_beats + fine_beats + fine_beats)
    assert [r["frame"] for r in reports] == [1]
    assert reports[0]["marker_errors"] == 0
    assert output == rsp.marker_beats(1)

    registers = rsp.report_registers({"frame": 7, "coarse_count": 300, "fine_count": 12,
                                      "paired_count": 9, "marker_errors": 4, "truncated": True})
    assert registers == {0x020: 300 | (12 << 16), 0x024: 9 | (4 << 16), 0x02C: 7 | (1 << 8)}


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"pass  {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL  {name}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
