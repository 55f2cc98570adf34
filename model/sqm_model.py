#!/usr/bin/env python3
# ==============================================================================
# sqm_model.py : bit-exact reference model of the sqm block
# ==============================================================================

import argparse
import math
import sys

import numpy as np

# ------------------------------------------------------------------------------
# Sizes and helpers
# ------------------------------------------------------------------------------

TAPS_DEFAULT = 5
CHANNELS     = 12
FRAME        = 256
HOP          = 128
BLANK_DELAY  = 16
EPOCH_CHIPS  = 1023
MASK32       = 0xFFFFFFFF

# Input sample n reaches the correlator as output-stream sample n + LATENCY.
LATENCY      = BLANK_DELAY + HOP


class ModelError(Exception):
    pass


def wrap32(value):
    return value & MASK32


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def round_half_away_ratio(numerator, denominator):
    quotient, remainder = divmod(abs(numerator), denominator)
    if 2 * remainder >= denominator:
        quotient += 1
    return quotient if numerator >= 0 else -quotient


# cos and sin are taken exactly at multiples of a quarter turn. The window
# entries 64 and 192 sit on a rounding tie there, and the library cosine of
# pi/2 is not zero, which would give 16383 instead of 16384.
def cos_turn(n, period):
    r = n % period
    if r == 0:
        return 1.0
    if 2 * r == period:
        return -1.0
    if 4 * r == period or 4 * r == 3 * period:
        return 0.0
    return math.cos(2.0 * math.pi * r / period)


def sin_turn(n, period):
    return cos_turn(n - period // 4, period)


def check_no_tie(value):
    fraction = value - math.floor(value)
    if abs(fraction) < 1e-9 or abs(fraction - 0.5) < 1e-9 or abs(fraction - 1.0) < 1e-9:
        raise ModelError(f"table value {value!r} too close to a rounding step")


# ------------------------------------------------------------------------------
# Constant tables
# ------------------------------------------------------------------------------

def window_table():
    table = []
    for n in range(FRAME):
        c = cos_turn(n, FRAME)
        value = 32767 * (0.5 - 0.5 * c) + 0.5
        if c not in (0.0, 1.0, -1.0):
            check_no_tie(value)
        table.append(math.floor(value))
    return table


def twiddle_table():
    cos_table = []
    sin_table = []
    for k in range(HOP):
        for source, table in ((cos_turn, cos_table), (sin_turn, sin_table)):
            value = 16384 * source(k, FRAME)
            if value not in (0.0, 16384.0, -16384.0):
                check_no_tie(value)
            table.append(round_half_away(value))
    return cos_table, sin_table


def carrier_table():
    cos_table = []
    sin_table = []
    for p in range(64):
        for source, table in ((cos_turn, cos_table), (sin_turn, sin_table)):
            value = 127 * source(p, 64)
            if value not in (0.0, 127.0, -127.0):
                check_no_tie(value)
            table.append(round_half_away(value))
    return cos_table, sin_table


def tap_offsets(taps):
    spacing = taps - 1
    return [round_half_away_ratio((2 * t - spacing) << 32, spacing) for t in range(taps)]


# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

ID             = 0x0000
TAPS_REGISTER  = 0x0001
CHAN_ENABLE    = 0x0002
PRN_BASE       = 0x0003
BLANK_CONFIG   = 0x0010
NOTCH_CONFIG   = 0x0011
NOTCH_THRESH   = 0x0012
FLOOR_STEP     = 0x0013
METRIC_CONFIG  = 0x0014
ENERGY_LIMIT   = 0x0015
FLAG_LATCH     = 0x002B
CONTEXT_BASE   = 0x1000
THRESHOLD_BASE = 0x2000

CONTEXT_AREA   = 21

ID_VALUE       = 0x53514D02

# Bits held by the RW registers, which read back as written
REGISTER_MASKS = {
    CHAN_ENABLE:   0x00000FFF,
    BLANK_CONFIG:  0x0000FFFF,
    NOTCH_CONFIG:  0x000001FF,
    NOTCH_THRESH:  0x0000FFFF,
    FLOOR_STEP:    MASK32,
    METRIC_CONFIG: 0x0000007F,
    ENERGY_LIMIT:  MASK32,
}

PACKET_WRITE   = 0x01
PACKET_READ    = 0x02
PACKET_DUMP    = 0x82
PACKET_FLAG    = 0x83


def packet_header(code, length, info):
    return (code << 24) | (length << 16) | info


# First markers of a stream framed by its length fields
def packet_firsts(words):
    firsts = []
    remaining = 0
    for word in words:
        firsts.append(remaining == 0)
        if remaining:
            remaining -= 1
        elif word >> 24 == PACKET_WRITE:
            remaining = (word >> 16) & 0xFF
    return firsts


def write_packet(address, values):
    return [packet_header(PACKET_WRITE, len(values), address)] + [wrap32(v) for v in values]


def writable_region(address):
    if CHAN_ENABLE <= address <= PRN_BASE + CHANNELS - 1:
        return "channel"
    if BLANK_CONFIG <= address <= ENERGY_LIMIT:
        return "config"
    if address == FLAG_LATCH:
        return "flag_latch"
    if CONTEXT_BASE <= address < CONTEXT_BASE + 0x200:
        word = (address - CONTEXT_BASE) >> 1
        if word % CONTEXT_AREA == 0 and word // CONTEXT_AREA < CHANNELS:
            return "context"
        return None
    if THRESHOLD_BASE <= address < THRESHOLD_BASE + 0x100:
        return "threshold"
    return None


# ------------------------------------------------------------------------------
# Blanker
# ------------------------------------------------------------------------------

def blank_fields(blank_config):
    ratio = blank_config & 0xFF
    shift = (blank_config >> 8) & 0xF
    guard = (blank_config >> 12) & 0xF
    return ratio, shift, guard


def blanker(samples, blank_config):
    ratio, shift, guard = blank_fields(blank_config)
    average = 0xFFFFFF
    pulses = []
    output = []
    blanked_count = 0

    for n, (i, q) in enumerate(samples):
        power = i * i + q * q
        threshold = min((average * ratio) >> 3, 0xFFFFFF)
        pulse = ratio != 0 and power > threshold
        effective = threshold if pulse else power
        average += (effective - average) >> shift
        pulses.append(pulse)

        center = n - BLANK_DELAY
        if center < 0:
            output.append((0, 0))
        elif any(pulses[max(0, center - guard):center + guard + 1]):
            output.append((0, 0))
            blanked_count += 1
        else:
            output.append(samples[center])

    return output, blanked_count


# ------------------------------------------------------------------------------
# Framing
# ------------------------------------------------------------------------------

def frame_input(blanked, k):
    start = HOP * (k - 1)
    frame = np.zeros((2, FRAME), dtype=np.int64)
    for n in range(FRAME):
        if start + n >= 0:
            frame[0, n], frame[1, n] = blanked[start + n]
    return frame


# ------------------------------------------------------------------------------
# Transform butterflies
# ------------------------------------------------------------------------------

def pass_span(p):
    return HOP >> p if p < 8 else 1 << (p - 8)


def pass_addresses(p):
    span = pass_span(p)
    bit = span.bit_length() - 1
    c = np.arange(HOP, dtype=np.int64)
    j = c & (span - 1)
    top = ((c >> bit) << (bit + 1)) | j
    return top, top | span, j


def sat16(values):
    return np.clip(values, -32768, 32767)


def forward_butterfly(a_i, a_q, b_i, b_q, cos_k, sin_k):
    top_i = (a_i + b_i) >> 1
    top_q = (a_q + b_q) >> 1
    d_i = a_i - b_i
    d_q = a_q - b_q
    bottom_i = sat16((d_i * cos_k + d_q * sin_k) >> 15)
    bottom_q = sat16((d_q * cos_k - d_i * sin_k) >> 15)
    return top_i, top_q, bottom_i, bottom_q


def inverse_butterfly(a_i, a_q, b_i, b_q, cos_k, sin_k):
    t_i = (b_i * cos_k - b_q * sin_k) >> 14
    t_q = (b_q * cos_k + b_i * sin_k) >> 14
    top_i = sat16(a_i + t_i)
    top_q = sat16(a_q + t_q)
    bottom_i = sat16(a_i - t_i)
    bottom_q = sat16(a_q - t_q)
    return top_i, top_q, bottom_i, bottom_q


# ------------------------------------------------------------------------------
# Notch and floor tracker
# ------------------------------------------------------------------------------

def log_power(power):
    if power == 0:
        return 0
    e = power.bit_length() - 1
    f = ((power << 7) >> e) & 127
    return e * 128 + f


def floor_step(floor, smoothed, up, down):
    if (smoothed << 4) > floor:
        return min(floor + up, 0xFFFF)
    return max(floor - down, 0)


def unpack_bin_word(word):
    return (word & 0xFFF, (word >> 12) & 0xF, (word >> 16) & 0xFFF, (word >> 28) & 0xF)


def pack_bin_word(smoothed_lo, hold_lo, smoothed_hi, hold_hi):
    return (hold_hi << 28) | (smoothed_hi << 16) | (hold_lo << 12) | smoothed_lo


class Notch:
    def __init__(self):
        self.bin_power = [0] * FRAME
        self.floor = 0

    def pass8(self, work_i, work_q, frame_parity, notch_config, notch_thresh, floor_step_word):
        alpha = notch_config & 0x7
        notch_hold = (notch_config >> 4) & 0xF
        measure = (notch_config >> 3) & 1
        enable = (notch_config >> 8) & 1
        detect = enable | measure
        up = floor_step_word & 0xFFFF
        down = (floor_step_word >> 16) & 0xFFFF
        energy = 0
        count = 0

        for c in range(HOP):
            word = self.bin_power[(1 - frame_parity) * HOP + c]
            smoothed_lo, hold_lo, smoothed_hi, hold_hi = unpack_bin_word(word)
            floor_before = self.floor
            results = []

            for address, smoothed, held in ((2 * c, smoothed_lo, hold_lo), (2 * c + 1, smoothed_hi, hold_hi)):
                x_i = int(work_i[address])
                x_q = int(work_q[address])
                power = x_i * x_i + x_q * x_q
                smoothed += (log_power(power) - smoothed) >> alpha
                hit = bool(detect) and (smoothed << 4) > floor_before + notch_thresh
                new_hold = notch_hold if hit else max(held - 1, 0)

                # A notch that neither detects nor measures counts nothing, even
                # where a hold count was left. Measure mode counts a bin as the
                # enabled notch does and leaves it in place.
                if detect and (hit or held != 0):
                    if enable:
                        work_i[address] = 0
                        work_q[address] = 0
                    energy = min(energy + (power >> 8), MASK32)
                    count += 1
                results.append((smoothed, new_hold))

            # Floor steps, low bin first
            self.floor = floor_step(self.floor, results[0][0], up, down)
            self.floor = floor_step(self.floor, results[1][0], up, down)

            self.bin_power[frame_parity * HOP + c] = pack_bin_word(results[0][0], results[0][1],
                                                                   results[1][0], results[1][1])
        return energy, count


# ------------------------------------------------------------------------------
# Transform engine
# ------------------------------------------------------------------------------

class TransformEngine:
    def __init__(self):
        self.window = np.array(window_table(), dtype=np.int64)
        cos_table, sin_table = twiddle_table()
        self.twiddle_cos = np.array(cos_table, dtype=np.int64)
        self.twiddle_sin = np.array(sin_table, dtype=np.int64)
        self.notch = Notch()
        self.previous_tail = np.zeros((2, HOP), dtype=np.int64)
        self.frame_parity = 0

    def transform(self, frame, notch_config, notch_thresh, floor_step_word):
        work_i = np.zeros(FRAME, dtype=np.int64)
        work_q = np.zeros(FRAME, dtype=np.int64)

        # Pass 0 with the window
        top, bottom, j = pass_addresses(0)
        a_i = (frame[0, top] * self.window[top]) >> 11
        a_q = (frame[1, top] * self.window[top]) >> 11
        b_i = (frame[0, bottom] * self.window[bottom]) >> 11
        b_q = (frame[1, bottom] * self.window[bottom]) >> 11
        result = forward_butterfly(a_i, a_q, b_i, b_q, self.twiddle_cos[j], self.twiddle_sin[j])
        work_i[top], work_q[top], work_i[bottom], work_q[bottom] = result

        # Forward passes 1 to 7
        for p in range(1, 8):
            top, bottom, j = pass_addresses(p)
            k = j << p
            result = forward_butterfly(work_i[top], work_q[top], work_i[bottom], work_q[bottom],
                                       self.twiddle_cos[k], self.twiddle_sin[k])
            work_i[top], work_q[top], work_i[bottom], work_q[bottom] = result

        # Notch ahead of pass 8
        energy, count = self.notch.pass8(work_i, work_q, self.frame_parity,
                                         notch_config, notch_thresh, floor_step_word)

        # Inverse passes 8 to 15
        for p in range(8, 16):
            top, bottom, j = pass_addresses(p)
            k = j * (HOP // pass_span(p))
            result = inverse_butterfly(work_i[top], work_q[top], work_i[bottom], work_q[bottom],
                                       self.twiddle_cos[k], self.twiddle_sin[k])
            work_i[top], work_q[top], work_i[bottom], work_q[bottom] = result

        return np.stack((work_i, work_q)), energy, count

    def run_frame(self, frame, notch_config, notch_thresh, floor_step_word):
        y, energy, count = self.transform(frame, notch_config, notch_thresh, floor_step_word)

        # Overlap-add with the previous tail
        output = sat16(y[:, :HOP] + self.previous_tail)
        self.previous_tail = y[:, HOP:].copy()
        self.frame_parity ^= 1
        return [(int(i), int(q)) for i, q in zip(output[0], output[1])], energy, count


# ------------------------------------------------------------------------------
# C/A code generator
# ------------------------------------------------------------------------------

# G2 phase selector stages per PRN, IS-GPS-200, Table 3-Ia
CA_TAPS = {
    1:  (2, 6),  2:  (3, 7),  3:  (4, 8),  4:  (5, 9),  5:  (1, 9),  6:  (2, 10),
    7:  (1, 8),  8:  (2, 9),  9:  (3, 10), 10: (2, 3),  11: (3, 4),  12: (5, 6),
    13: (6, 7),  14: (7, 8),  15: (8, 9),  16: (9, 10), 17: (1, 4),  18: (2, 5),
    19: (3, 6),  20: (4, 7),  21: (5, 8),  22: (6, 9),  23: (1, 3),  24: (4, 6),
    25: (5, 7),  26: (6, 8),  27: (7, 9),  28: (8, 10), 29: (1, 6),  30: (2, 7),
    31: (3, 8),  32: (4, 9),
}

# First 10 chips per PRN in octal, IS-GPS-200, Table 3-Ia
CA_FIRST_CHIPS = {
    1:  0o1440, 2:  0o1620, 3:  0o1710, 4:  0o1744, 5:  0o1133, 6:  0o1455, 7:  0o1131, 8:  0o1454,
    9:  0o1626, 10: 0o1504, 11: 0o1642, 12: 0o1750, 13: 0o1764, 14: 0o1772, 15: 0o1775, 16: 0o1776,
    17: 0o1156, 18: 0o1467, 19: 0o1633, 20: 0o1715, 21: 0o1746, 22: 0o1763, 23: 0o1063, 24: 0o1706,
    25: 0o1743, 26: 0o1761, 27: 0o1770, 28: 0o1774, 29: 0o1127, 30: 0o1453, 31: 0o1625, 32: 0o1712,
}


def stage(register, number):
    return (register >> (number - 1)) & 1


class CaGenerator:
    def __init__(self, prn):
        self.select = CA_TAPS[prn]
        self.g1 = 0x3FF
        self.g2 = 0x3FF

    def output(self):
        return stage(self.g1, 10) ^ stage(self.g2, self.select[0]) ^ stage(self.g2, self.select[1])

    def shift(self):
        feedback1 = stage(self.g1, 3) ^ stage(self.g1, 10)
        feedback2 = 0
        for number in (2, 3, 6, 8, 9, 10):
            feedback2 ^= stage(self.g2, number)
        self.g1 = ((self.g1 << 1) & 0x3FF) | feedback1
        self.g2 = ((self.g2 << 1) & 0x3FF) | feedback2


def ca_sequence(prn, length=EPOCH_CHIPS):
    generator = CaGenerator(prn)
    chips = []
    for _ in range(length):
        chips.append(generator.output())
        generator.shift()
    return chips


# ------------------------------------------------------------------------------
# Correlator channel
# ------------------------------------------------------------------------------

class Channel:
    def __init__(self, taps):
        self.taps = taps
        self.code_rate = 0
        self.carrier_rate = 0
        self.fresh = False
        self.dump_full = False
        self.dump_slot = None
        self.restart(1)

    # Block energy is tracked from the restart, like the accumulators

    def restart(self, prn):
        self.carrier_phase = 0
        self.code_frac = 0
        self.chip_index = 0
        self.generator = CaGenerator(prn)
        self.prev = 0
        self.cur = self.generator.output()
        self.generator.shift()
        self.next = self.generator.output()
        self.generator.shift()
        self.accumulators = [[0, 0] for _ in range(self.taps)]
        self.energy_max = 0

    def advance_chip(self):
        self.prev = self.cur
        self.cur = self.next
        self.next = self.generator.output()
        self.generator.shift()


def correlate_pass(channel, samples, offsets, carrier_cos, carrier_sin):
    dump = None
    accumulators = channel.accumulators

    for i, q in samples:
        p = channel.carrier_phase >> 26
        wiped_i = (i * carrier_cos[p] + q * carrier_sin[p]) >> 8
        wiped_q = (q * carrier_cos[p] - i * carrier_sin[p]) >> 8

        # Taps across +/-1 chip
        for t, offset in enumerate(offsets):
            position = channel.code_frac + offset
            if position < 0:
                chip = channel.prev
            elif position < (1 << 32):
                chip = channel.cur
            else:
                chip = channel.next
            if chip == 0:
                accumulators[t][0] += wiped_i
                accumulators[t][1] += wiped_q
            else:
                accumulators[t][0] -= wiped_i
                accumulators[t][1] -= wiped_q

        # NCO updates
        channel.carrier_phase = wrap32(channel.carrier_phase + channel.carrier_rate)
        channel.code_frac += channel.code_rate
        epoch_end = False
        if channel.code_frac >> 32:
            channel.code_frac = wrap32(channel.code_frac)
            channel.advance_chip()
            channel.chip_index += 1
            if channel.chip_index == EPOCH_CHIPS:
                channel.chip_index = 0
                epoch_end = True

        # Epoch dump, this sample included
        if epoch_end:
            if dump is not None:
                raise ModelError("two epochs in one channel pass")
            dump = [(wrap32(i_sum), wrap32(q_sum)) for i_sum, q_sum in accumulators]
            accumulators = [[0, 0] for _ in range(channel.taps)]

    # Accumulators are stored as 32 bits, and wrapping once per pass gives the
    # same low bits as wrapping every add.
    channel.accumulators = [[wrap32(i_sum), wrap32(q_sum)] for i_sum, q_sum in accumulators]
    return dump


# ------------------------------------------------------------------------------
# Metric unit
# ------------------------------------------------------------------------------

def tap_magnitude(i, q):
    a = abs(signed32(i))
    b = abs(signed32(q))
    return max(a, b) + (min(a, b) >> 1)


def tap_metrics(dump, taps):
    half = (taps - 1) // 2
    magnitudes = [tap_magnitude(i, q) for i, q in dump]
    prompt = magnitudes[half]
    ratios = []
    asymmetries = []

    for k in range(1, half + 1):
        early = magnitudes[half - k]
        late = magnitudes[half + k]
        if prompt == 0:
            ratio = 0xFFFF
            q = 0x7FFF
        else:
            ratio = min(0xFFFF, ((early + late) << 14) // prompt)
            q = min(0x7FFF, (abs(early - late) << 15) // prompt)
        ratios.append(ratio)
        asymmetries.append(-q if early < late else q)

    return ratios, asymmetries


def smooth(state, target, shift):
    difference = (target << 16) - state
    return wrap32(state + (difference >> shift))


class MetricUnit:
    def __init__(self, taps):
        self.half = (taps - 1) // 2
        self.metric_bank = [0] * 512
        self.threshold_bank = [0] * 256
        self.flags = 0

    def metric_word(self, prn, index):
        word = self.metric_bank[2 * (8 * prn + index)]
        return word | (self.metric_bank[2 * (8 * prn + index) + 1] << 32)

    def set_metric_word(self, prn, index, value):
        self.metric_bank[2 * (8 * prn + index)] = value & MASK32
        self.metric_bank[2 * (8 * prn + index) + 1] = (value >> 32) & MASK32

    def limits(self, prn, k):
        base = 8 * prn
        ratio_word = self.threshold_bank[base + k - 1]
        asymmetry_word = self.threshold_bank[base + 4 + (k - 1) // 2]
        ratio_min = ratio_word & 0xFFFF
        ratio_max = ratio_word >> 16
        asymmetry_max = (asymmetry_word >> (16 * ((k - 1) & 1))) & 0xFFFF
        return ratio_min, ratio_max, asymmetry_max

    def evaluate(self, prn, dump, dump_energy, metric_config, energy_limit):
        ratios, asymmetries = tap_metrics(dump, 2 * self.half + 1)
        shift = metric_config & 0xF
        persistence = (metric_config >> 4) & 0x7 or 1
        count = self.metric_word(prn, 4) & MASK32

        # Smoothing, first dump loads the value
        smoothed = []
        for k in range(1, self.half + 1):
            word = self.metric_word(prn, k - 1)
            ratio_state = word & MASK32
            asymmetry_state = signed32(word >> 32)
            if count == 0:
                ratio_state = wrap32(ratios[k - 1] << 16)
                asymmetry_state = wrap32(asymmetries[k - 1] << 16)
            else:
                ratio_state = smooth(ratio_state, ratios[k - 1], shift)
                asymmetry_state = smooth(asymmetry_state, asymmetries[k - 1], shift)
            self.set_metric_word(prn, k - 1, (asymmetry_state << 32) | ratio_state)
            smoothed.append((ratio_state >> 16, signed32(asymmetry_state) >> 16))
        self.set_metric_word(prn, 4, min(count + 1, MASK32))

        # Tests
        fail = False
        for k, (ratio, asymmetry) in enumerate(smoothed, start=1):
            ratio_min, ratio_max, asymmetry_max = self.limits(prn, k)
            if ratio < ratio_min or ratio > ratio_max or abs(asymmetry) > asymmetry_max:
                fail = True
        efail = dump_energy > energy_limit
        test = fail or efail

        # History and persistence
        history_address = 8 * prn + 7
        history = wrap32((self.threshold_bank[history_address] << 1) | int(test))
        self.threshold_bank[history_address] = history
        mask = (1 << persistence) - 1
        flag = (history & mask) == mask
        if flag:
            self.flags |= 1 << prn
        else:
            self.flags &= ~(1 << prn)

        words = [(int(flag) << 31) | (int(test) << 30) | (int(efail) << 29) | (history & 0xFFFF)]
        for ratio, asymmetry in smoothed:
            words.append(((asymmetry & 0xFFFF) << 16) | ratio)
        return [packet_header(PACKET_FLAG, 1 + self.half, prn)] + words


def dump_packet(channel_index, prn, dump, taps):
    words = [packet_header(PACKET_DUMP, 2 * taps, (channel_index << 8) | prn)]
    for i, q in dump:
        words += [i, q]
    return words


# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

class Sqm:
    def __init__(self, taps=TAPS_DEFAULT):
        if taps % 2 == 0 or not 5 <= taps <= 9:
            raise ModelError("TAPS must be odd, 5 to 9")
        self.taps = taps
        self.registers = {address: 0 for address in range(0x30)}
        self.registers[ENERGY_LIMIT] = MASK32
        self.context_rates = [0] * CHANNELS
        self.staged_low = 0
        self.channels = [Channel(taps) for _ in range(CHANNELS)]
        self.metric = MetricUnit(taps)
        self.engine = TransformEngine()
        self.offsets = tap_offsets(taps)
        self.carrier_cos, self.carrier_sin = carrier_table()
        self.malformed_count = 0
        self.lost_dumps = 0
        self.flag_latch = 0

    # A core reset returns the block to its reset state. A reset of fe or host
    # alone empties that interface and keeps every register.
    def reset(self, domain):
        if domain == "core":
            self.__init__(self.taps)
        elif domain not in ("fe", "host"):
            raise ModelError(f"no reset domain {domain!r}")

    # FLAGS changes only when a dump is evaluated, and host packets land
    # between hops, so setting the latch after every evaluation and at every
    # clear gives the per-cycle result at the model's resolution.
    def latch_flags(self):
        self.flag_latch |= self.metric.flags

    # Host packets ahead of the samples
    def host_write(self, address, value):
        if address == CHAN_ENABLE:
            rising = value & ~self.registers[CHAN_ENABLE] & 0xFFF
            for ch in range(CHANNELS):
                if rising >> ch & 1:
                    self.channels[ch].fresh = True
            self.registers[address] = value & 0xFFF
        elif PRN_BASE <= address < PRN_BASE + CHANNELS:
            if not self.registers[CHAN_ENABLE] >> (address - PRN_BASE) & 1:
                self.registers[address] = value & 0x1F
        elif address == FLAG_LATCH:
            self.flag_latch = (self.flag_latch & ~value) | self.metric.flags
        elif address < 0x30:
            self.registers[address] = value
        elif address < THRESHOLD_BASE:
            word = (address - CONTEXT_BASE) >> 1
            if address & 1:
                ch = word // CONTEXT_AREA
                self.channels[ch].code_rate = value
                self.channels[ch].carrier_rate = self.staged_low
            else:
                self.staged_low = value
        else:
            self.metric.threshold_bank[address - THRESHOLD_BASE] = value

    # Words with first = 1 are headers. A header inside a packet cuts it, and a
    # payload word where a header is expected is dropped, each counted once.
    def host_packets(self, words, firsts=None):
        if firsts is None:
            firsts = packet_firsts(words)
        remaining = 0
        address = 0
        good = False
        for word, first in zip(words, firsts):
            if first:
                if remaining:
                    self.malformed_count += 1
                code = word >> 24
                length = (word >> 16) & 0xFF
                address = word & 0xFFFF
                remaining = 0
                if code == PACKET_READ:
                    raise ModelError("READ packets are not modelled in the setup stream")
                if code != PACKET_WRITE:
                    self.malformed_count += 1
                    continue
                regions = {writable_region(address + offset) for offset in range(length)}
                good = 1 <= length <= 16 and len(regions) == 1 and None not in regions
                if not good:
                    self.malformed_count += 1
                remaining = length
            elif not remaining:
                self.malformed_count += 1
            else:
                if good:
                    self.host_write(address, word)
                address += 1
                remaining -= 1

    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address == TAPS_REGISTER:
            return self.taps
        if PRN_BASE <= address < PRN_BASE + CHANNELS:
            return self.registers[address]
        if address == FLAG_LATCH:
            return self.flag_latch
        if address in REGISTER_MASKS:
            return self.registers[address] & REGISTER_MASKS[address]
        raise ModelError(f"READ of {address:#06x} is not modelled")

    def prn(self, ch):
        return self.registers[PRN_BASE + ch]

    # Correlator hop and dump reader
    def correlate_hop(self, hop_samples, energy):
        dumps = []
        enable = self.registers[CHAN_ENABLE]
        for ch, channel in enumerate(self.channels):
            if not enable >> ch & 1:
                continue
            if channel.fresh:
                channel.restart(self.prn(ch) + 1)
                channel.fresh = False

            # The phase selector follows the PRN register at every pass
            channel.generator.select = CA_TAPS[self.prn(ch) + 1]
            channel.energy_max = max(channel.energy_max, energy)
            dump = correlate_pass(channel, hop_samples, self.offsets, self.carrier_cos, self.carrier_sin)
            if dump is None:
                continue

            # The block maximum restarts at every epoch end, stored or lost
            dump_energy = channel.energy_max
            channel.energy_max = 0
            if channel.dump_full:
                self.lost_dumps += 1
            else:
                channel.dump_slot = (dump, self.prn(ch), dump_energy)
                channel.dump_full = True
                dumps.append(ch)

        # Every slot is taken before the channel's next epoch, in channel order
        taken = []
        for ch in dumps:
            dump, prn, dump_energy = self.channels[ch].dump_slot
            taken.append((ch, prn, dump, dump_energy))
            self.channels[ch].dump_full = False
        return taken

    # Events are host packets applied between the hops, keyed by the hop that follows
    def run(self, samples, events=None):
        events = events or {}
        blank_config = self.registers[BLANK_CONFIG]
        blanked, blanked_count = blanker(samples, blank_config)
        hops = len(samples) // HOP
        dump_packets = []
        flag_packets = []
        dump_energies = []
        dump_hops = []
        energies = []
        notched = []

        for k in range(hops):
            if k in events:
                self.host_packets(events[k])
                if self.registers[BLANK_CONFIG] != blank_config:
                    raise ModelError("BLANK_CONFIG is sampled per sample and can not change in an event")
            frame = frame_input(blanked, k)
            output, energy, count = self.engine.run_frame(frame, self.registers[NOTCH_CONFIG],
                                                          self.registers[NOTCH_THRESH],
                                                          self.registers[FLOOR_STEP])
            energies.append(energy)
            notched.append(count)

            for ch, prn, dump, dump_energy in self.correlate_hop(output, energy):
                dump_packets.append(dump_packet(ch, prn, dump, self.taps))
                dump_energies.append(dump_energy)
                dump_hops.append(k)
                flag_packets.append(self.metric.evaluate(prn, dump, dump_energy, self.registers[METRIC_CONFIG],
                                                         self.registers[ENERGY_LIMIT]))
                self.latch_flags()

        return {
            "dumps":           dump_packets,
            "flags":           flag_packets,
            "dump_energies":   dump_energies,
            "dump_hops":       dump_hops,
            "energies":        energies,
            "notched":         notched,
            "HOP_COUNT":       hops,
            "BLANKED_COUNT":   blanked_count,
            "SAMPLES_IN":      len(samples),
            "NOTCHED_BINS":    notched[-1] if notched else 0,
            "NOTCH_ENERGY":    energies[-1] if energies else 0,
            "LOST_DUMPS":      self.lost_dumps,
            "MALFORMED_COUNT": self.malformed_count,
            "FLAGS":           self.metric.flags,
            "FLAG_LATCH":      self.flag_latch,
        }


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def selftest_ca_code():
    errors = []
    for prn in range(1, 33):
        chips = ca_sequence(prn, 10)
        value = 0
        for chip in chips:
            value = (value << 1) | chip
        if value != CA_FIRST_CHIPS[prn]:
            errors.append(f"PRN {prn}: first chips {value:04o}, expected {CA_FIRST_CHIPS[prn]:04o}")
    for prn in (1, 17, 32):
        if ca_sequence(prn, 2 * EPOCH_CHIPS)[EPOCH_CHIPS:] != ca_sequence(prn):
            errors.append(f"PRN {prn}: period is not 1023 chips")
    return errors


def selftest_window():
    errors = []
    window = window_table()
    for n in range(HOP):
        total = window[n] + window[n + HOP]
        if abs(total - 32767) > 1:
            errors.append(f"window pair {n}: sum {total}")
    if window[64] != 16384 or window[192] != 16384 or window[128] != 32767 or window[0] != 0:
        errors.append("window end or quarter values wrong")
    return errors


def selftest_transform():
    errors = []
    generator = np.random.default_rng(1)
    frame = generator.integers(-2048, 2048, size=(2, FRAME), dtype=np.int64)
    engine = TransformEngine()
    y, energy, count = engine.transform(frame, 0x012, 0, 0x00100010)
    expected = (frame * engine.window) >> 11
    error = (y - expected).astype(np.float64)
    snr = 10.0 * math.log10(np.mean(expected.astype(np.float64) ** 2) / np.mean(error ** 2))
    worst = int(np.max(np.abs(error)))

    # Scaling by one half in every forward pass leaves about 13 LSB rms of
    # rounding noise at full scale, so the bound is on the ratio.
    if snr < 50.0 or count != 0 or energy != 0:
        errors.append(f"transform round trip: {snr:.1f} dB, largest error {worst}, bins zeroed {count}")
    return errors, snr, worst


def clean_channel_dump(taps):
    # One channel on PRN 7 at 0.9375 chip a sample, no noise, no carrier and
    # no notch, so that the first epoch ends inside ten hops.
    rate = 0xF0000000
    block = Sqm(taps)
    setup = write_packet(PRN_BASE, [6])
    setup += write_packet(CONTEXT_BASE, [0, rate])
    setup += write_packet(CHAN_ENABLE, [1])
    block.host_packets(setup)

    code = ca_sequence(7)
    samples = []
    for n in range(10 * HOP):
        position = ((n + LATENCY) * rate) >> 32
        samples.append((1000 * (1 - 2 * code[position % EPOCH_CHIPS]), 0))
    return block.run(samples)


def selftest_taps():
    errors = []
    magnitudes = {}
    for taps in (5, 7, 9):
        half = (taps - 1) // 2
        offsets = tap_offsets(taps)
        if offsets[0] != -(1 << 32) or offsets[half] != 0 or offsets[-1] != 1 << 32:
            errors.append(f"TAPS {taps}: tap offsets do not span +/-1 chip")

        result = clean_channel_dump(taps)
        dump_count = len(result["dumps"])
        flag_count = len(result["flags"])
        if dump_count != 1 or flag_count != 1:
            errors.append(f"TAPS {taps}: {dump_count} dumps and {flag_count} flags, expected one each")
            continue
        dump_words = result["dumps"][0]
        flag_words = result["flags"][0]
        if len(dump_words) != 1 + 2 * taps or (dump_words[0] >> 16) & 0xFF != 2 * taps:
            errors.append(f"TAPS {taps}: DUMP packet of {len(dump_words)} words")
        if len(flag_words) != 2 + half or (flag_words[0] >> 16) & 0xFF != 1 + half:
            errors.append(f"TAPS {taps}: FLAG packet of {len(flag_words)} words")

        # Peak at the prompt tap, falling on both sides
        values = [tap_magnitude(dump_words[1 + 2 * t], dump_words[2 + 2 * t]) for t in range(taps)]
        rising = all(values[t] < values[t + 1] for t in range(half))
        falling = all(values[t] > values[t + 1] for t in range(half, taps - 1))
        if not (rising and falling):
            errors.append(f"TAPS {taps}: tap magnitudes {values} do not peak at the prompt")
        magnitudes[taps] = {offset: value for offset, value in zip(offsets, values)}

    # Taps at one code offset must give one accumulator at every TAPS
    if len(magnitudes) < 2:
        return errors
    for offset in sorted(set.intersection(*[set(table) for table in magnitudes.values()])):
        seen = {taps: table[offset] for taps, table in magnitudes.items()}
        if len(set(seen.values())) != 1:
            errors.append(f"tap at {offset / 2 ** 32:+.2f} chip differs between TAPS values: {seen}")
    return errors


def selftest_parser():
    errors = []
    write = write_packet(BLANK_CONFIG, [0x11, 0x22, 0x33])

    # Cut after one payload word, rest sent with first = 0, then a whole packet
    block = Sqm()
    words = write[:2] + write[2:] + write_packet(NOTCH_THRESH, [0x44])
    firsts = [True, False] + [False, False] + [True, False]
    block.host_packets(words[:2], firsts[:2])
    block.malformed_count = 0
    block.host_packets(words[2:], firsts[2:])
    if block.malformed_count != 2 or block.registers[NOTCH_CONFIG] != 0 or block.registers[NOTCH_THRESH] != 0x44:
        errors.append(f"payload words at a header: MALFORMED_COUNT {block.malformed_count}")

    # A header inside a packet cuts it, words already taken stay written
    block = Sqm()
    block.host_packets(write[:2] + write_packet(FLOOR_STEP, [0x55]), [True, False, True, False])
    if block.malformed_count != 1 or block.registers[BLANK_CONFIG] != 0x11 or block.registers[NOTCH_CONFIG] != 0:
        errors.append(f"header inside a packet: MALFORMED_COUNT {block.malformed_count}")
    if block.registers[FLOOR_STEP] != 0x55:
        errors.append("packet after a cut not applied")

    # A cut malformed WRITE counts for itself and for the cut
    block = Sqm()
    block.host_packets([packet_header(PACKET_WRITE, 20, BLANK_CONFIG), 1, 2] + write_packet(FLOOR_STEP, [7]),
                       [True, False, False, True, False])
    if block.malformed_count != 2 or block.registers[FLOOR_STEP] != 7:
        errors.append(f"cut malformed WRITE: MALFORMED_COUNT {block.malformed_count}")

    # Framing by length gives the same result as explicit markers
    if packet_firsts(write + write) != [True, False, False, False] * 2:
        errors.append("first markers by length are wrong")
    return errors


def selftest_prn():
    errors = []
    block = Sqm()
    block.host_packets(write_packet(PRN_BASE, [4, 5]) + write_packet(CHAN_ENABLE, [1]))
    block.host_packets(write_packet(PRN_BASE, [9, 10]))
    if block.prn(0) != 4 or block.prn(1) != 10:
        errors.append(f"PRN written while enabled: channel 0 holds {block.prn(0)}, channel 1 {block.prn(1)}")

    # Disable, PRN and enable in one packet act in word order
    block.host_packets(write_packet(CHAN_ENABLE, [0, 12]) + write_packet(CHAN_ENABLE, [1]))
    if block.prn(0) != 12 or not block.channels[0].fresh:
        errors.append("PRN after a disable in the same packet not taken")
    return errors


def selftest_energy():
    # Channel at 0.9375 chip a sample dumps after 1092 samples, in hop 8
    errors = []
    block = Sqm()
    block.host_packets(write_packet(CONTEXT_BASE, [0, 0xF0000000]) + write_packet(CHAN_ENABLE, [1]))
    silent = [(0, 0)] * HOP
    energies = [5, 900, 40, 7, 3, 2, 1, 1, 1, 600, 2, 3]
    found = []
    for energy in energies:
        found += [taken[3] for taken in block.correlate_hop(silent, energy)]
    if found != [900]:
        errors.append(f"dump energies {found}, expected [900]")

    # A fresh channel starts its maximum from 0
    block.host_packets(write_packet(CHAN_ENABLE, [0]) + write_packet(CHAN_ENABLE, [1]))
    found = []
    for energy in [1] * 7 + [2, 3]:
        found += [taken[3] for taken in block.correlate_hop(silent, energy)]
    if found != [3]:
        errors.append(f"dump energies after a restart {found}, expected [3]")
    return errors


def selftest_flag_latch():
    errors = []

    # Set by a dump whose tests fail against zero thresholds
    result = clean_channel_dump(TAPS_DEFAULT)
    if result["FLAGS"] != 1 << 6 or result["FLAG_LATCH"] != 1 << 6:
        errors.append(f"latch after a raised flag: FLAGS {result['FLAGS']:#x}, FLAG_LATCH {result['FLAG_LATCH']:#x}")

    # A bit stays set after its flag falls
    block = Sqm()
    block.metric.flags = 0x00000090
    block.latch_flags()
    block.metric.flags = 0x00000010
    block.latch_flags()
    if block.flag_latch != 0x90:
        errors.append(f"latch after a fallen flag: {block.flag_latch:#x}, expected 0x90")

    # Write 1 to clear, where a flag still high keeps its bit
    block.host_packets(write_packet(FLAG_LATCH, [0x000000B0]))
    if block.flag_latch != 0x10 or block.malformed_count != 0:
        errors.append(f"clear with flag high: FLAG_LATCH {block.flag_latch:#x}, "
                      f"MALFORMED_COUNT {block.malformed_count}")

    # Zero bits have no effect
    block.metric.flags = 0
    block.host_packets(write_packet(FLAG_LATCH, [0]))
    if block.flag_latch != 0x10 or block.malformed_count != 0:
        errors.append(f"clear of no bits: FLAG_LATCH {block.flag_latch:#x}")

    # Two words from 0x2A or 0x2B are malformed and clear nothing
    block.host_packets(write_packet(FLAG_LATCH - 1, [0, 0x10]) + write_packet(FLAG_LATCH, [0x10, 0]))
    if block.flag_latch != 0x10 or block.malformed_count != 2:
        errors.append(f"two-word WRITE at FLAG_LATCH: FLAG_LATCH {block.flag_latch:#x}, "
                      f"MALFORMED_COUNT {block.malformed_count}")

    # Only a core reset clears the latch
    block.reset("fe")
    block.reset("host")
    if block.flag_latch != 0x10:
        errors.append(f"latch after fe and host resets: {block.flag_latch:#x}, expected 0x10")
    block.reset("core")
    if block.flag_latch != 0 or block.malformed_count != 0:
        errors.append(f"latch after a core reset: {block.flag_latch:#x}")
    return errors


def notch_frames(notch_config):
    # A tone in the first two frames and noise alone in the third, which then
    # holds the tone's bins
    generator = np.random.default_rng(3)
    engine = TransformEngine()
    n = np.arange(FRAME)
    tone = np.round(600.0 * np.exp(2j * np.pi * 40 * n / FRAME))
    results = []
    for k in range(3):
        frame = generator.integers(-64, 64, size=(2, FRAME), dtype=np.int64)
        if k < 2:
            frame[0] += tone.real.astype(np.int64)
            frame[1] += tone.imag.astype(np.int64)
        results.append(engine.run_frame(frame, notch_config, 0x4000, 0x02000200))
    return results


def selftest_measure():
    errors = []
    base = 0x021
    off = notch_frames(base)
    measure = notch_frames(base | 0x008)
    enabled = notch_frames(base | 0x100)
    both = notch_frames(base | 0x108)

    counts = [[(count, energy) for _, energy, count in run] for run in (off, measure, enabled, both)]
    if counts[0] != [(0, 0)] * 3:
        errors.append(f"notch off: bins and energy {counts[0]}")
    if counts[1] != counts[2] or counts[3] != counts[2]:
        errors.append(f"bins and energy: measure {counts[1]}, enabled {counts[2]}, both {counts[3]}")
    if counts[2][0][0] == 0 or counts[2][2][0] == 0:
        errors.append(f"enabled notch: bins and energy {counts[2]}, none held in the third frame")

    outputs = [[output for output, _, _ in run] for run in (off, measure, enabled, both)]
    if outputs[1] != outputs[0]:
        errors.append("measure mode changes the output samples")
    if outputs[3] != outputs[2] or outputs[2] == outputs[0]:
        errors.append("enabled notch output is not that of both bits, or equals the notch off")

    # NOTCH_MEASURE is bit 3, kept over fe and host resets
    block = Sqm()
    if block.read_register(ID) != 0x53514D02:
        errors.append(f"ID reads {block.read_register(ID):#010x}")
    block.host_packets(write_packet(NOTCH_CONFIG, [MASK32]))
    if block.read_register(NOTCH_CONFIG) != 0x1FF:
        errors.append(f"NOTCH_CONFIG written with all ones reads {block.read_register(NOTCH_CONFIG):#x}")
    block.reset("fe")
    block.reset("host")
    if block.read_register(NOTCH_CONFIG) != 0x1FF:
        errors.append("NOTCH_CONFIG changed by an fe or host reset")
    block.reset("core")
    if block.read_register(NOTCH_CONFIG) != 0:
        errors.append("NOTCH_CONFIG kept over a core reset")
    return errors, counts[2]


def selftest():
    errors = selftest_ca_code() + selftest_window() + selftest_taps()
    errors += selftest_parser() + selftest_prn() + selftest_energy()
    errors += selftest_flag_latch()
    measure_errors, measure_counts = selftest_measure()
    errors += measure_errors
    transform_errors, snr, worst = selftest_transform()
    errors += transform_errors
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print(f"SELFTEST FAIL ({len(errors)} errors)")
        return 1
    print("C/A code, PRN 1 to 32: first 10 chips match")
    print("window pairs sum to 32767 +/- 1")
    print("TAPS 5, 7 and 9: packet lengths, prompt peak and shared taps agree")
    print("parser: first markers cut packets and drop stray payload words")
    print("PRN written only while the channel is disabled")
    print("dump energy is the largest block energy of the epoch")
    print("FLAG_LATCH: set by flags, write 1 to clear, one-word WRITE only, kept over fe and host resets")
    print(f"NOTCH_MEASURE: bins and energy {measure_counts} as enabled, output as the notch off; ID 0x53514D02")
    print(f"transform round trip: {snr:.1f} dB signal to error, largest error {worst} LSB")
    print("SELFTEST PASS")
    return 0


# ------------------------------------------------------------------------------
# ROM listings
# ------------------------------------------------------------------------------

def print_roms(taps):
    print("# window, 256 x 15 bits unsigned")
    for n, value in enumerate(window_table()):
        print(f"{n:02x} {value:04x}")
    cos_table, sin_table = twiddle_table()
    print("# twiddle, 128 x (cos, sin) 16 bits signed")
    for k in range(HOP):
        print(f"{k:02x} {cos_table[k] & 0xFFFF:04x} {sin_table[k] & 0xFFFF:04x}")
    cos_table, sin_table = carrier_table()
    print("# carrier, 64 x (cos, sin) 8 bits signed")
    for p in range(64):
        print(f"{p:02x} {cos_table[p] & 0xFF:02x} {sin_table[p] & 0xFF:02x}")
    print("# tap offsets, TAPS x 33 bits signed")
    for t, offset in enumerate(tap_offsets(taps)):
        print(f"{t:02x} {offset & 0x1FFFFFFFF:09x}")


def main():
    parser = argparse.ArgumentParser(description="sqm reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--print-roms", action="store_true")
    parser.add_argument("--taps", type=int, choices=(5, 7, 9), default=TAPS_DEFAULT,
                        help="tap count for the tap offset listing")
    arguments = parser.parse_args()
    if arguments.print_roms:
        print_roms(arguments.taps)
    if arguments.selftest:
        return selftest()
    if not arguments.print_roms:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
