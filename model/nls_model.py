#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

STREAMS = 4
BUFFER_SAMPLES = 8192
TAPS = 128
HYPOTHESES = 30
PASS_CYCLES = 128
PEAK_ENTRIES = 8
TRACKED_PEAKS = 8
SLOTS = 4
WINDOW = 64
CENTRE_CELL = 32
POWER_CELLS = 256
POWER_LIMIT = 2**32 - 1
CIC_BITS = 25
AGC_BLOCK = 64
AGC_MAX_SHIFT = 8
Z_BITS = 40
POSITION_BITS = 21
STATE_BITS = 32
STAMP_FACTOR = 5965


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, low, high):
    return min(max(value, low), high)


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def ceil_divide(numerator, denominator):
    return -(-numerator // denominator)


# register fields

def capture_fields(word):
    return {
        "enable": word & 0xF,
        "agc_enable": (word >> 4) & 1,
        "shift": (word >> 8) & 0xF,
        "clip_limit": (word >> 16) & 0x3F,
    }


def track_fields(word):
    return (word & 0x1FFF, (word >> 16) & 3, (word >> 20) & 7)


def track_word(centre, root, bin_index):
    return (centre & 0x1FFF) | ((root & 3) << 16) | ((bin_index & 7) << 20)


def symbol_gap_fields(word):
    return (word & 0x1FFF, (word >> 16) & 0x1FFF)


def symbol_gap_word(gap_lte, gap_nr):
    return (gap_lte & 0x1FFF) | ((gap_nr & 0x1FFF) << 16)


# ingress

class Decimator:
    def __init__(self):
        self.i1 = 0
        self.i2 = 0
        self.i3 = 0
        self.v_prev = 0
        self.c1_prev = 0
        self.c2_prev = 0
        self.phase = 0

    def push(self, x):
        i1 = signed(self.i1 + x, CIC_BITS)
        i2 = signed(self.i2 + self.i1, CIC_BITS)
        i3 = signed(self.i3 + self.i2, CIC_BITS)
        self.i1 = i1
        self.i2 = i2
        self.i3 = i3

        self.phase += 1
        if self.phase < 8:
            return None
        self.phase = 0

        v = self.i3
        c1 = signed(v - self.v_prev, CIC_BITS)
        c2 = signed(c1 - self.c1_prev, CIC_BITS)
        c3 = signed(c2 - self.c2_prev, CIC_BITS)
        self.v_prev = v
        self.c1_prev = c1
        self.c2_prev = c2
        y = c3 >> 9
        assert -32768 <= y <= 32767
        return y


class Agc:
    def __init__(self, shift):
        self.shift = shift
        self.count = 0
        self.clips = 0
        self.largest = 0

    def scale(self, y_i, y_q):
        shifted_i = y_i >> self.shift
        shifted_q = y_q >> self.shift
        out_i = saturate(shifted_i, -128, 127)
        out_q = saturate(shifted_q, -128, 127)
        if out_i != shifted_i or out_q != shifted_q:
            self.clips += 1
        self.largest = max(self.largest, abs(out_i), abs(out_q))
        return out_i, out_q

    def end_of_sample(self, clip_limit, hold):
        self.count += 1
        if self.count < AGC_BLOCK:
            return
        if not hold:
            if self.clips > clip_limit:
                self.shift = min(self.shift + 1, AGC_MAX_SHIFT)
            elif self.largest < 32:
                self.shift = max(self.shift - 1, 0)
        self.count = 0
        self.clips = 0
        self.largest = 0


class StreamCapture:
    def __init__(self, shift):
        self.samples = np.zeros((BUFFER_SAMPLES, 2), dtype=np.int64)
        self.written = np.zeros(BUFFER_SAMPLES, dtype=bool)
        self.pointer = 0
        self.shift = shift
        self.stamp = None

    def status_word(self):
        return (self.pointer & 0x1FFF) | ((self.shift & 0xF) << 16)


def run_ingress(valid, data_i, data_q, capture_word, hold=False, restart=None):
    """valid, data_i and data_q are (lines, STREAMS) arrays, one row a D2 cycle.
    Stamps are given as the line index of the first sample of each stream.
    With restart, every capture is disabled and enabled again before that line,
    so each stream starts anew at its first valid line from there."""
    config = capture_fields(capture_word)
    captures = []
    for stream in range(STREAMS):
        capture = StreamCapture(config["shift"])
        if not (config["enable"] >> stream) & 1:
            captures.append(capture)
            continue

        lines = np.nonzero(valid[:, stream])[0]
        start = None
        for line in lines:
            if start is None or (restart is not None and start < restart <= line):
                start = line
                decimator_i = Decimator()
                decimator_q = Decimator()
                agc = Agc(config["shift"])
                pending = []
                capture.pointer = 0
                capture.stamp = int(line)

            y_i = decimator_i.push(int(data_i[line, stream]))
            y_q = decimator_q.push(int(data_q[line, stream]))
            if y_i is None:
                continue
            if not config["agc_enable"]:
                agc.shift = config["shift"]
            pending.append(agc.scale(y_i, y_q))
            if config["agc_enable"]:
                agc.end_of_sample(config["clip_limit"], hold)

            # the word is written when its fourth sample is complete
            capture.pointer = (capture.pointer + 1) % BUFFER_SAMPLES
            if len(pending) == 4:
                first = (capture.pointer - 4) % BUFFER_SAMPLES
                capture.samples[first:first + 4] = pending
                capture.written[first:first + 4] = True
                pending = []

        if start is not None:
            capture.shift = agc.shift if config["agc_enable"] else config["shift"]
        captures.append(capture)
    return captures


def buffer_words(capture):
    words = []
    for address in range(BUFFER_SAMPLES // 4):
        word = 0
        for k in range(4):
            sample_i, sample_q = capture.samples[4 * address + k]
            word |= (unsigned(int(sample_i), 8) | (unsigned(int(sample_q), 8) << 8)) << (16 * k)
        words.append(word)
    return words


# references

def pack_references(references):
    """references: four lists of 128 (i, q) taps; returns 128 words of 64 bits."""
    words = [0] * 128
    for root, taps in enumerate(references):
        for k, (tap_i, tap_q) in enumerate(taps):
            field = unsigned(tap_i, 8) | (unsigned(tap_q, 8) << 8)
            words[32 * root + k // 4] |= field << (16 * (k % 4))
    return words


def reference_taps(words, root):
    taps = []
    for k in range(TAPS):
        field = (words[32 * root + k // 4] >> (16 * (k % 4))) & 0xFFFF
        taps.append((signed(field, 8), signed(field >> 8, 8)))
    return taps


COS_TABLE = [round(127 * math.cos(2 * math.pi * j / 64)) for j in range(64)]
SIN_TABLE = [round(127 * math.sin(2 * math.pi * j / 64)) for j in range(64)]


def rotate_reference(taps, step):
    step = unsigned(step, 10)
    rotated_i = np.zeros(len(taps), dtype=np.int64)
    rotated_q = np.zeros(len(taps), dtype=np.int64)
    for k, (tap_i, tap_q) in enumerate(taps):
        j = ((k * step) % 1024) >> 4
        rotated_i[k] = saturate((tap_i * COS_TABLE[j] - tap_q * SIN_TABLE[j]) >> 7, -128, 127)
        rotated_q[k] = saturate((tap_i * SIN_TABLE[j] + tap_q * COS_TABLE[j]) >> 7, -128, 127)
    return rotated_i, rotated_q


# lane array

def correlate(capture, start, lanes, rotated):
    rotated_i, rotated_q = rotated
    index = (start + np.arange(lanes)[:, None] + np.arange(TAPS)[None, :]) % BUFFER_SAMPLES
    if not capture.written[index].all():
        raise ValueError("pass at offset %d reads a sample that was never written" % start)
    x_i = capture.samples[index, 0]
    x_q = capture.samples[index, 1]
    acc_i = x_i @ rotated_i + x_q @ rotated_q
    acc_q = x_q @ rotated_i - x_i @ rotated_q
    assert np.all(np.abs(acc_i) < 2**23) and np.all(np.abs(acc_q) < 2**23)
    return [int(value) for value in acc_i], [int(value) for value in acc_q]


def result_power(acc_i, acc_q):
    return (acc_i >> 8) ** 2 + (acc_q >> 8) ** 2


class RotatedReferences:
    def __init__(self, memory_words, bin_step):
        self.memory_words = memory_words
        self.bin_step = signed(bin_step, 10)
        self.cache = {}

    def get(self, root, bin_index):
        key = (root, bin_index)
        if key not in self.cache:
            taps = reference_taps(self.memory_words, root)
            self.cache[key] = rotate_reference(taps, (bin_index - 2) * self.bin_step)
        return self.cache[key]


# search

def hypothesis_fields(hypothesis):
    return hypothesis // 15, (hypothesis % 15) // 5, hypothesis % 5


class PeakList:
    def __init__(self):
        self.entries = [(0, 0, 0)] * PEAK_ENTRIES

    def insert(self, power, offset, hypothesis):
        if power == 0:
            return
        for index, entry in enumerate(self.entries):
            if power > entry[0]:
                self.entries.insert(index, (power, offset, hypothesis))
                self.entries.pop()
                return

    def result_words(self):
        words = []
        for power, offset, hypothesis in self.entries:
            words.append(power)
            words.append((offset & 0x1FFF) | ((hypothesis & 0x1F) << 16))
        return words


def search_passes(count, lanes):
    return ceil_divide(count, lanes) * HYPOTHESES


def search_cycles(count, lanes):
    return search_passes(count, lanes) * PASS_CYCLES


def tracking_round_cycles(enabled_peaks, lanes):
    return enabled_peaks * SLOTS * ceil_divide(WINDOW, lanes) * PASS_CYCLES


def search(captures, memory_words, search_word, count, bin_step, lanes):
    first = search_word & 0x1FFF
    rat = (search_word >> 16) & 1
    references = RotatedReferences(memory_words, bin_step)
    peaks = PeakList()
    for block in range(ceil_divide(count, lanes)):
        start = (first + block * lanes) % BUFFER_SAMPLES
        for hypothesis in range(HYPOTHESES):
            antenna, root, bin_index = hypothesis_fields(hypothesis)
            acc_i, acc_q = correlate(captures[2 * rat + antenna], start, lanes,
                                     references.get(root, bin_index))
            for lane in range(lanes):
                power = result_power(acc_i[lane], acc_q[lane])
                peaks.insert(power, (start + lane) % BUFFER_SAMPLES, hypothesis)
    return peaks


# power and peak

class Observation:
    def __init__(self, peak, position, power, coherent):
        self.peak = peak
        self.position = position
        self.power = power
        # per antenna: (c0, c1), each (i, q)
        self.coherent = coherent


def interpolate(cells, centre):
    sums = [cells[w] + cells[128 + w] for w in range(WINDOW)]
    middle = 1
    for w in range(2, WINDOW - 1):
        if sums[w] > sums[middle]:
            middle = w
    a = sums[middle - 1]
    b = sums[middle]
    c = sums[middle + 1]
    denominator = 2 * (2 * b - a - c)
    if denominator == 0:
        fraction = 0
    else:
        fraction = truncating_divide(256 * (c - a), denominator)
    position = unsigned(((centre - 32 + middle) % BUFFER_SAMPLES) * 256 + fraction, POSITION_BITS)
    return position, min(b, POWER_LIMIT)


class PowerMemories:
    def __init__(self):
        self.cells = [[0] * POWER_CELLS for _ in range(TRACKED_PEAKS)]
        self.clear_pending = False

    def result_words(self):
        return [cell for peak in self.cells for cell in peak]


def tracking_round(captures, memory_words, tracked, enable, bin_step, lanes, memories, passes_seen=None,
                   symbol_gap=0):
    references = RotatedReferences(memory_words, bin_step)
    passes = ceil_divide(WINDOW, lanes)
    gaps = symbol_gap_fields(symbol_gap)
    clear = memories.clear_pending
    observations = []
    for peak in range(TRACKED_PEAKS):
        if not (enable >> peak) & 1:
            continue
        centre, root, bin_index = tracked[peak]
        rat = peak // 4
        cells = memories.cells[peak]
        coherent = {}
        for slot in range(SLOTS):
            antenna = slot // 2
            reference = root if slot % 2 == 0 else 3
            gap = 0 if slot % 2 == 0 else gaps[rat]
            rotated = references.get(reference, bin_index)
            for index in range(passes):
                start = (centre - 32 + gap + index * lanes) % BUFFER_SAMPLES
                acc_i, acc_q = correlate(captures[2 * rat + antenna], start, lanes, rotated)
                if passes_seen is not None:
                    passes_seen.append((captures[2 * rat + antenna], start, rotated, acc_i, acc_q, index * lanes))
                for lane in range(lanes):
                    w = index * lanes + lane
                    if w >= WINDOW:
                        continue
                    power = result_power(acc_i[lane], acc_q[lane])
                    cell = 64 * slot + w
                    if clear:
                        cells[cell] = power
                    else:
                        cells[cell] = min(cells[cell] + power, POWER_LIMIT)
                    if w == CENTRE_CELL:
                        coherent[slot] = (acc_i[lane] >> 8, acc_q[lane] >> 8)

        position, power = interpolate(cells, centre)
        pairs = [(coherent[0], coherent[1]), (coherent[2], coherent[3])]
        observations.append(Observation(peak, position, power, pairs))
    memories.clear_pending = False
    return observations


# frequency estimator

CORDIC_STEPS = 16
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_STEPS)]


def cordic_angle(x, y):
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += CORDIC_ANGLES[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= CORDIC_ANGLES[i]
    return angle % 65536


def estimator_vector(observations, left_out=0):
    """the CORDIC's start vector (x, y) after a round's observations"""
    z_i = 0
    z_q = 0
    for observation in observations:
        if (left_out >> observation.peak) & 1:
            continue
        for (c0_i, c0_q), (c1_i, c1_q) in observation.coherent:
            z_i = signed(z_i + c1_i * c0_i + c1_q * c0_q, Z_BITS)
            z_q = signed(z_q + c1_q * c0_i - c1_i * c0_q, Z_BITS)
    return z_i >> 16, z_q >> 16


def frequency_error(observations, phase_reference, left_out=0):
    angle = cordic_angle(*estimator_vector(observations, left_out))
    return signed(angle - (phase_reference & 0xFFFF), 16)


# joint loop

class JointLoop:
    def __init__(self):
        self.reset()
        self.tracked = [(0, 0, 0)] * TRACKED_PEAKS

    def reset(self):
        self.state_t = 0
        self.state_f = 0
        self.state_d = 0
        self.correction = 0
        self.agc_hold = False

    def load(self, track_cfg_words):
        self.tracked = [track_fields(word) for word in track_cfg_words]

    def update(self, observations, error_f, gains, stamp_difference):
        gain_t, gain_f, gain_d, gain_tf = [gain & 0xFFFF for gain in gains]
        positions = {observation.peak: observation.position for observation in observations}

        error_t = 0
        if 0 in positions:
            error_t = signed(positions[0] - 256 * self.tracked[0][0], POSITION_BITS)

        error_d = 0
        if 0 in positions and 4 in positions:
            difference = signed(positions[4] - positions[0], POSITION_BITS)
            stamps = (signed(stamp_difference, 32) * STAMP_FACTOR) >> 12
            error_d = signed(difference + stamps - signed(self.state_d, STATE_BITS), STATE_BITS)

        state_f = unsigned(self.state_f + error_f * gain_f, STATE_BITS)
        drift = (signed(state_f, STATE_BITS) * gain_tf) >> 16
        state_t = unsigned(self.state_t + error_t * gain_t + drift, STATE_BITS)
        state_d = unsigned(self.state_d + ((error_d * gain_d) >> 8), STATE_BITS)
        self.state_t = state_t
        self.state_f = state_f
        self.state_d = state_d
        self.correction = ((state_t >> 8) << 32) | ((state_f >> 12) << 12) | (state_d >> 20)

        for observation in observations:
            centre = unsigned(observation.position + 128, POSITION_BITS) >> 8
            _, root, bin_index = self.tracked[observation.peak]
            self.tracked[observation.peak] = (centre, root, bin_index)
        self.agc_hold = True
        return {"error_t": error_t, "error_d": error_d}

    def track_state_words(self):
        return [track_word(*entry) for entry in self.tracked]


# whole block

class Block:
    def __init__(self, params, memories_words, captures, stamp_difference=0):
        self.params = params
        self.reference_memories = memories_words
        self.captures = captures
        self.stamp_difference = stamp_difference
        self.loop = JointLoop()
        self.power = PowerMemories()
        self.peaks = PeakList()

    @property
    def active_words(self):
        return self.reference_memories[self.params["ref"] & 1]

    def search(self, lanes):
        self.peaks = search(self.captures, self.active_words, self.params["search"],
                            self.params["search_count"] & 0x1FFFF, self.params["bin_step"], lanes)
        return self.peaks

    def power_clear(self):
        self.power.clear_pending = True

    def track_load(self):
        self.loop.load(self.params["track_cfg"])

    def tracking_round(self, lanes, passes_seen=None):
        enable = self.params["track_enable"] & 0xFF
        left_out = (self.params["track_enable"] >> 8) & 0xFF
        observations = tracking_round(self.captures, self.active_words, self.loop.tracked,
                                      enable, self.params["bin_step"], lanes, self.power, passes_seen,
                                      self.params.get("symbol_gap", 0))
        error_f = frequency_error(observations, self.params["phase_ref"], left_out)
        update = None
        if self.params["loop_ctrl"] & 1:
            update = self.loop.update(observations, error_f, self.params["gains"],
                                      self.stamp_difference)
        return observations, error_f, update


# self-test

def random_taps(rng, count=TAPS):
    return [(int(rng.choice([-71, 71])), int(rng.choice([-71, 71]))) for _ in range(count)]


def selftest():
    failures = []

    def check(name, condition):
        print("%-60s %s" % (name, "ok" if condition else "FAIL"))
        if not condition:
            failures.append(name)

    rng = np.random.default_rng(1)

    # tables
    check("rotation table at 0, 90, 180 degrees",
          (COS_TABLE[0], SIN_TABLE[0], COS_TABLE[16], SIN_TABLE[16], COS_TABLE[32]) == (127, 0, 0, 127, -127))
    check("cordic step 0 is an eighth of a turn", CORDIC_ANGLES[0] == 8192)

    # reference packing round trip
    references = [random_taps(rng) for _ in range(4)]
    words = pack_references(references)
    check("reference words unpack to their taps",
          all(reference_taps(words, root) == references[root] for root in range(4)))

    # rotation by quarter turns and saturation
    rotated = rotate_reference([(100, 0)] * 4, 256)
    check("quarter-turn step rotates each tap by 90 degrees",
          list(zip(rotated[0], rotated[1])) == [(99, 0), (0, 99), (-100, 0), (0, -100)])
    rotated = rotate_reference([(-128, -128)] * 2, 128)
    check("rotated tap saturates to -128", (rotated[0][1], rotated[1][1]) == (0, -128))

    # sample word layout
    capture = StreamCapture(0)
    capture.samples[5] = (1, -1)
    capture.samples[8190] = (-128, 127)
    words = buffer_words(capture)
    check("buffer word holds I low and Q high at sample 1",
          words[1] == 0xFF01 << 16 and words[2047] == 0x7F80 << 32)

    # autocorrelation in bin 0
    rotated = rotate_reference(references[1], 0)
    capture = StreamCapture(0)
    start = BUFFER_SAMPLES - 50
    for k in range(TAPS):
        capture.samples[(start + k) % BUFFER_SAMPLES] = (rotated[0][k], rotated[1][k])
    capture.written[:] = True
    acc_i, acc_q = correlate(capture, start, 1, rotated)
    energy = int(np.sum(rotated[0] ** 2 + rotated[1] ** 2))
    check("zero-lag correlation is the sum of squares", acc_i[0] == energy and acc_q[0] == 0)

    # a rotated capture peaks in the matching bin
    step = 24
    for k in range(TAPS):
        turn = 2 * math.pi * step * k / 1024
        tap_i, tap_q = references[2][k]
        capture.samples[(start + k) % BUFFER_SAMPLES] = (
            round(tap_i * math.cos(turn) - tap_q * math.sin(turn)),
            round(tap_i * math.sin(turn) + tap_q * math.cos(turn)))
    powers = []
    for bin_index in range(5):
        acc_i, acc_q = correlate(capture, start, 1, rotate_reference(references[2], (bin_index - 2) * 12))
        powers.append(result_power(acc_i[0], acc_q[0]))
    check("frequency offset of two bins peaks in bin 4", int(np.argmax(powers)) == 4)

    # cordic
    check("cordic angle of (1, 1) is 8192 within a step",
          abs(cordic_angle(2**14, 2**14) - 8192) <= 1)
    check("cordic angle of (0, 1) is 16384 within a step",
          abs(cordic_angle(0, 2**14) - 16384) <= 1)
    check("cordic angle of (-1, -1) is 40960 within a step",
          abs(cordic_angle(-2**14, -2**14) - 40960) <= 1)
    check("cordic angle of (1, -1) is 57344 within a step",
          abs(cordic_angle(2**14, -2**14) - 57344) <= 1)

    # peak list
    peaks = PeakList()
    peaks.insert(500, 10, 1)
    peaks.insert(500, 20, 2)
    peaks.insert(0, 30, 3)
    peaks.insert(700, 40, 4)
    check("peak list keeps the earlier of two equal powers",
          peaks.entries[:4] == [(700, 40, 4), (500, 10, 1), (500, 20, 2), (0, 0, 0)])
    for power in range(100, 120):
        peaks.insert(power, power, 5)
    check("peak list holds the eight largest", [entry[0] for entry in peaks.entries] ==
          [700, 500, 500, 119, 118, 117, 116, 115])

    # power memory clear and saturation
    memories = PowerMemories()
    memories.cells[0] = [POWER_LIMIT - 5] * POWER_CELLS
    tracked = [(start, 2, 2)] * TRACKED_PEAKS
    reference_words = pack_references(references)
    tracking_round([capture] * STREAMS, reference_words, tracked, 1, 0, 24, memories)
    saturated = memories.cells[0][CENTRE_CELL]
    memories.clear_pending = True
    tracking_round([capture] * STREAMS, reference_words, tracked, 1, 0, 24, memories)
    acc_i, acc_q = correlate(capture, start, 1, rotate_reference(references[2], 0))
    check("power sums saturate and a clear round writes",
          saturated == POWER_LIMIT and memories.cells[0][CENTRE_CELL] == result_power(acc_i[0], acc_q[0]))

    # symbol gap of the reference-3 slots
    capture = StreamCapture(0)
    capture.written[:] = True
    rotated = rotate_reference(references[3], 0)
    for k in range(TAPS):
        capture.samples[(start + 274 + k) % BUFFER_SAMPLES] = (rotated[0][k], rotated[1][k])
    energy = int(np.sum(rotated[0] ** 2 + rotated[1] ** 2))
    memories = PowerMemories()
    memories.clear_pending = True
    observations = tracking_round([capture] * STREAMS, reference_words, tracked, 0x11, 0, 24, memories,
                                  symbol_gap=symbol_gap_word(0, 274))
    check("NR reference-3 slots correlate one symbol gap later",
          observations[1].coherent[0][1] == (energy >> 8, 0)
          and memories.cells[4][64 + CENTRE_CELL] == result_power(energy, 0))
    check("LTE reference-3 slots keep their own gap",
          observations[0].coherent[0][1] == (0, 0) and memories.cells[0][64 + CENTRE_CELL] == 0)

    # peaks left out of the frequency estimate
    turned = Observation(0, 0, 0, [((1000, 0), (0, 1000))] * 2)
    still = Observation(4, 0, 0, [((1000, 0), (1000, 0))] * 2)
    check("a left-out peak adds nothing to the frequency estimate",
          frequency_error([turned, still], 0, 0x01) == frequency_error([still], 0)
          and frequency_error([turned, still], 0) != frequency_error([still], 0))
    check("a round with every peak left out estimates from z = 0",
          frequency_error([turned, still], 0x1234, 0x11) == frequency_error([], 0x1234))

    # decimator
    decimator = Decimator()
    outputs = [decimator.push(-1234) for _ in range(64)]
    outputs = [value for value in outputs if value is not None]
    check("decimator passes DC with unit gain", outputs[3:] == [-1234] * (len(outputs) - 3))

    # two integrator registers delay the cascade by two inputs
    boxcar = np.ones(8, dtype=np.int64)
    response = np.convolve(np.convolve(boxcar, boxcar), boxcar)
    for position in range(8):
        decimator = Decimator()
        inputs = [0] * 48
        inputs[position] = 512
        outputs = [decimator.push(value) for value in inputs]
        outputs = [value for value in outputs if value is not None]
        expected = []
        for n in range(6):
            index = 8 * n + 5 - position
            expected.append(int(response[index]) if 0 <= index < len(response) else 0)
        if outputs != expected:
            break
    check("decimator impulse response follows the update order", outputs == expected)

    # agc
    agc = Agc(2)
    for _ in range(AGC_BLOCK):
        agc.scale(1000, 0)
        agc.end_of_sample(3, False)
    raised = agc.shift
    for _ in range(AGC_BLOCK):
        agc.scale(40, -40)
        agc.end_of_sample(3, False)
    check("agc rises on clipping and falls on a quiet block", (raised, agc.shift) == (3, 2))

    # interpolation
    cells = [0] * POWER_CELLS
    for w, value in ((19, 300), (20, 1000), (21, 300)):
        cells[w] = value
    centre = 100
    position, power = interpolate(cells, centre)
    check("symmetric peak interpolates to its centre",
          (position, power) == ((centre - 32 + 20) * 256, 1000))
    cells[128 + 19] = 350
    position, _ = interpolate(cells, centre)
    check("an early shoulder pulls the position earlier", position == (centre - 12) * 256 - 42)
    cells[128 + 19] = 0
    cells[128 + 21] = 350
    position, _ = interpolate(cells, centre)
    check("a late shoulder pulls the position later", position == (centre - 12) * 256 + 42)
    cells[128 + 21] = 700
    position, _ = interpolate(cells, centre)
    check("first of two equal maxima is taken", position == (centre - 12) * 256 + 128)

    # joint loop with zero errors
    loop = JointLoop()
    loop.load([track_word(100, 0, 2)] + [0] * 7)
    zero = [Observation(0, 100 * 256, 1, [((0, 0), (0, 0))] * 2)]
    loop.update(zero, 0, (100, 100, 100, 100), 0)
    check("zero errors leave the states at zero",
          (loop.state_t, loop.state_f, loop.state_d) == (0, 0, 0))
    loop.update(zero, -1, (0, 1, 0, 0), 0)
    check("negative frequency error wraps the state", loop.state_f == 2**32 - 1)

    if failures:
        print("selftest FAILED: %d check(s)" % len(failures))
        return 1
    print("selftest passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--search-cycles", type=int, metavar="COUNT",
                        help="ideal CORE cycles of a search over COUNT offsets")
    parser.add_argument("--lanes", type=int, default=24)
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if arguments.search_cycles is not None:
        print(search_cycles(arguments.search_cycles, arguments.lanes))
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
