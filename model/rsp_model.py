"""Bit-exact reference model of the Manakin-RSP radar cube processor."""

import math
from collections import namedtuple

# Sequence geometry: (range bins K, ramps D)
COARSE_SHAPE = (32, 64)
FINE_SHAPE = (128, 16)
SEQUENCE_BEATS = 2048
LIST_ENTRIES = 256
COUNT_LIMIT = 4095

# Register offsets and reset values
REG_CONTROL = 0x004
REG_SCALING = 0x008
REG_CFAR_CONTROL = 0x00C
REG_CFAR_FLOOR = 0x010
REG_DETECTIONS = 0x020
REG_RECORDS = 0x024
REG_FRAME_STATUS = 0x02C
RESET_CONFIG = {"SCALING": 0x00003F7F, "CFAR_CONTROL": 0x0000100B, "CFAR_FLOOR": 0x00000100}

Detection = namedtuple("Detection", "d k power word0 word1")
Record = namedtuple("Record", "range doppler power word0 word1")
Settings = namedtuple("Settings", "range_halve doppler_halve rank scale floor")


# Arithmetic primitives

def sat16(x):
    return min(max(x, -32768), 32767)


def mulround(x, c):
    return (x * c + 8192) >> 14


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def pack_word(i, q):
    """Cube word {Q[15:0], I[15:0]}."""
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_word(word):
    """(I, Q) of a cube word."""
    return signed16(word), signed16(word >> 16)


# Coefficient tables

def _round_half_up(x):
    return math.floor(x + 0.5)


def hann_window(n_points):
    """Symmetric Hann window in Q2.14, n_points coefficients."""
    return [_round_half_up(16384 * math.sin(math.pi * (n + 0.5) / n_points) ** 2)
            for n in range(n_points)]


def range_window(n_points):
    """Range window (32 for coarse, 128 for fine)."""
    assert n_points in (32, 128)
    return hann_window(n_points)


def doppler_window(n_points):
    """Doppler window (64 for coarse, 16 for fine)."""
    assert n_points in (64, 16)
    return hann_window(n_points)


def twiddle128(k):
    """W_128^k as (re, im) in Q2.14, k = 0..63."""
    assert 0 <= k < 64
    angle = 2 * math.pi * k / 128
    return _round_half_up(16384 * math.cos(angle)), _round_half_up(-16384 * math.sin(angle))


# FFT

def fft_in_place(samples, halve_bits, window=None):
    """Radix-2 DIT transform exactly as the butterfly lanes compute it.

    samples: N (I, Q) integer tuples in natural order, N a power of two up to 128.
    halve_bits: bit s set halves the results of stage s.
    window: N Q2.14 coefficients for a window-mode first stage (Doppler), or None.
    Returns N (I, Q) tuples in stored order, position j holding bin bitrev(j).
    """
    size = len(samples)
    stages = size.bit_length() - 1
    assert size == 1 << stages and 2 <= size <= 128
    real = [int(s[0]) for s in samples]
    imag = [int(s[1]) for s in samples]

    for stage in range(stages):
        span = size >> (stage + 1)
        halve = (halve_bits >> stage) & 1
        window_stage = stage == 0 and window is not None
        for group in range(1 << stage):
            w_re, w_im = twiddle128(bitrev(group, stage) * (128 >> (stage + 1)))
            for m in range(span):
                a = group * 2 * span + m
                b = a + span
                if window_stage:
                    u_re = mulround(real[a], window[a])
                    u_im = mulround(imag[a], window[a])
                    t_re = mulround(real[b], window[b])
                    t_im = mulround(imag[b], window[b])
                else:
                    u_re = real[a]
                    u_im = imag[a]
                    t_re = (real[b] * w_re - imag[b] * w_im + 8192) >> 14
                    t_im = (real[b] * w_im + imag[b] * w_re + 8192) >> 14
                results = (u_re + t_re, u_im + t_im, u_re - t_re, u_im - t_im)
                if halve:
                    results = [(x + 1) >> 1 for x in results]
                real[a], imag[a], real[b], imag[b] = [sat16(x) for x in results]

    return list(zip(real, imag))


# Configuration

def decode_config(config=None):
    """Settings from register values.

    config: dict with any of SCALING, CFAR_CONTROL, CFAR_FLOOR (names or byte
    offsets as keys); missing registers take their reset values.
    """
    names = {REG_SCALING: "SCALING", REG_CFAR_CONTROL: "CFAR_CONTROL", REG_CFAR_FLOOR: "CFAR_FLOOR"}
    values = dict(RESET_CONFIG)
    for key, value in (config or {}).items():
        values[names.get(key, key)] = value
    return Settings(range_halve=values["SCALING"] & 0x7F,
                    doppler_halve=(values["SCALING"] >> 8) & 0x3F,
                    rank=values["CFAR_CONTROL"] & 0xF,
                    scale=(values["CFAR_CONTROL"] >> 8) & 0xFF,
                    floor=values["CFAR_FLOOR"] & 0xFFFFF)


# Sequence processing

def process_sequence(ramps, fine, settings):
    """Input window, range and Doppler transforms of one sequence.

    ramps: D lists of K ((I0, Q0), (I1, Q1)) raw input samples, in arrival order.
    Returns cells[d][k] = (word0, word1) in logical Doppler and range order.
    """
    bins, ramp_count = FINE_SHAPE if fine else COARSE_SHAPE
    assert len(ramps) == ramp_count and all(len(r) == bins for r in ramps)
    range_coefficients = range_window(bins)
    doppler_coefficients = doppler_window(ramp_count)
    range_bits = bins.bit_length() - 1
    doppler_bits = ramp_count.bit_length() - 1

    channels = []
    for channel in range(2):
        # input window and range transform
        stored = []
        for ramp in ramps:
            windowed = [(sat16(mulround(sample[channel][0], range_coefficients[n])),
                         sat16(mulround(sample[channel][1], range_coefficients[n])))
                        for n, sample in enumerate(ramp)]
            stored.append(fft_in_place(windowed, settings.range_halve))

        # Doppler transform of every stored bin
        for position in range(bins):
            column = [stored[r][position] for r in range(ramp_count)]
            column = fft_in_place(column, settings.doppler_halve, doppler_coefficients)
            for r in range(ramp_count):
                stored[r][position] = column[r]
        channels.append(stored)

    cells = []
    for d in range(ramp_count):
        row_position = bitrev(d, doppler_bits)
        row = []
        for k in range(bins):
            position = bitrev(k, range_bits)
            row.append(tuple(pack_word(*channels[c][row_position][position]) for c in range(2)))
        cells.append(row)
    return cells


# CFAR

def cell_power(word0, word1):
    """|I0| + |Q0| + |I1| + |Q1|."""
    return sum(abs(signed16(w)) + abs(signed16(w >> 16)) for w in (word0, word1))


def cfar_thresholds(powers, rank, scale, floor):
    """Threshold of every cell of one row of powers."""
    length = len(powers)
    thresholds = []
    for c in range(length):
        start = min(max(c - 8, 0), length - 16)
        ranked = sorted(powers[start:start + 16])[rank]
        thresholds.append(max(floor, ranked + ((ranked * scale) >> 4)))
    return thresholds


def cfar_sequence(cells, fine, rank, scale, floor):
    """OS-CFAR over a sequence.

    cells[d][k] = (word0, word1) in logical order. Returns Detection tuples
    (d, k, power, word0, word1) in (d, k) order.
    """
    bins, ramp_count = FINE_SHAPE if fine else COARSE_SHAPE
    assert len(cells) == ramp_count and len(cells[0]) == bins
    detections = []
    for d, row in enumerate(cells):
        powers = [cell_power(*cell) for cell in row]
        thresholds = cfar_thresholds(powers, rank, scale, floor)
        for k, (power, threshold) in enumerate(zip(powers, thresholds)):
            if power > threshold:
                detections.append(Detection(d, k, power, row[k][0], row[k][1]))
    return detections


# Pairing

def coarse_list(coarse_detections):
    """List words {1'b0, power[19:0], d[5:0], k[4:0]} of the kept entries."""
    return [(e.power << 11) | (e.d << 5) | e.k for e in coarse_detections[:LIST_ENTRIES]]


def range_match(k, f):
    """Coarse bin k is a range partner of fine bin f.

    Coarse bin k lies at fine bin 4k, and the range axis is circular, so
    k = 0 also lies at fine bin 128 and partners f = 126 and 127.
    """
    return abs(4 * k - f) <= 2 or (k == 0 and abs(128 - f) <= 2)


def partners(entries, fine):
    """Coarse entries that a fine detection can pair with."""
    return [e for e in entries if (e.d & 15) == fine.d and range_match(e.k, fine.k)]


def pair_frame(coarse_detections, fine_detections):
    """Unfold the fine detections against the coarse list.

    Both arguments are Detection lists in CFAR order; only the first 256
    coarse detections are kept. Returns (records, fine_count, paired_count),
    records as Record tuples (range, doppler, power, word0, word1).
    """
    kept = coarse_detections[:LIST_ENTRIES]
    records = []
    for fine in fine_detections:
        candidates = partners(kept, fine)
        if not candidates:
            continue
        best = min(candidates, key=lambda e: (-e.power, e.d >> 4, e.k))
        records.append(Record(fine.k, fine.d + 16 * (best.d >> 4), fine.power, fine.word0, fine.word1))
    return records, len(fine_detections), len(records)


# Output records

def record_beats(record, frame, last):
    """Two (tdata, tlast) beats of a detection record."""
    first = record.range | (record.doppler << 7) | (record.power << 13) | ((frame & 0xFF) << 33)
    second = record.word0 | (record.word1 << 32)
    return [(first, 0), (second, 1 if last else 0)]


def marker_beats(frame, truncated=False):
    """Two (tdata, tlast) beats of a marker record."""
    first = (1 << 63) | (int(truncated) << 62) | ((frame & 0xFF) << 33)
    return [(first, 0), (0, 1)]


def report_registers(report):
    """DETECTIONS, RECORDS and FRAME_STATUS values of a frame report."""
    return {
        REG_DETECTIONS: report["coarse_count"] | (report["fine_count"] << 16),
        REG_RECORDS: report["paired_count"] | (report["marker_errors"] << 16),
        REG_FRAME_STATUS: report["frame"] | (int(report["truncated"]) << 8),
    }


# Whole stream

def _samples_of(tdata):
    words = (tdata & 0xFFFFFFFF, (tdata >> 32) & 0xFFFFFFFF)
    return tuple(unpack_word(w) for w in words)


def _expected_marker(count, bins, fine):
    sample = count % bins
    tuser = int(sample == 0) | (int(count == 0) << 1) | (int(fine) << 2)
    return tuser, int(sample == bins - 1)


def process_stream(beats, config=None):
    """Run a whole input beat stream through the block.

    beats: (tdata, tuser, tlast) integer tuples in the order accepted.
    config: register values as taken by decode_config, loaded at the first frame.
    Returns (output_beats, reports): output_beats as (tdata, tlast) tuples and
    one report dict per finished frame with the keys frame, coarse_count,
    fine_count, paired_count, marker_errors and truncated (the report values),
    list_overflow, and coarse_detections, fine_detections and records.

    Timing is not modelled, so no frame is truncated, and a beat discarded after
    a fine sequence counts toward the next report (the block counts it in the
    current one if it arrives before that frame ends).
    """
    settings = decode_config(config)
    output = []
    reports = []
    starts = 0
    frame = 0
    marker_errors = 0
    coarse_detections = None
    sequence = None

    for tdata, tuser, tlast in beats:
        if sequence is None:
            fine = bool(tuser & 4)
            if (tuser & 3) != 3 or (fine and coarse_detections is None):
                marker_errors += 1
                continue
            if not fine:
                frame = starts & 0xFF
                starts += 1
                coarse_detections = None
            bins = (FINE_SHAPE if fine else COARSE_SHAPE)[0]
            sequence = {"fine": fine, "bins": bins, "count": 0, "ramps": []}

        # counted position and marker check
        count = sequence["count"]
        expected_tuser, expected_tlast = _expected_marker(count, sequence["bins"], sequence["fine"])
        if (tuser & 7) != expected_tuser or int(tlast) != expected_tlast:
            marker_errors += 1
        if count % sequence["bins"] == 0:
            sequence["ramps"].append([])
        sequence["ramps"][-1].append(_samples_of(tdata))
        sequence["count"] = count + 1
        if sequence["count"] < SEQUENCE_BEATS:
            continue

        # sequence complete
        fine = sequence["fine"]
        cells = process_sequence(sequence["ramps"], fine, settings)
        detections = cfar_sequence(cells, fine, settings.rank, settings.scale, settings.floor)
        sequence = None
        if not fine:
            coarse_detections = detections
            continue

        records, fine_count, paired_count = pair_frame(coarse_detections, detections)
        if records:
            for index, record in enumerate(records):
                output.extend(record_beats(record, frame, index == len(records) - 1))
        else:
            output.extend(marker_beats(frame))
        reports.append({
            "frame": frame,
            "coarse_count": min(len(coarse_detections), COUNT_LIMIT),
            "fine_count": min(fine_count, COUNT_LIMIT),
            "paired_count": min(paired_count, COUNT_LIMIT),
            "marker_errors": min(marker_errors, COUNT_LIMIT),
            "truncated": False,
            "list_overflow": len(coarse_detections) > LIST_ENTRIES,
            "coarse_detections": coarse_detections,
            "fine_detections": detections,
            "records": records,
        })
        marker_errors = 0
        coarse_detections = None

    return output, reports
