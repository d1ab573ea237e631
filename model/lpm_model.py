import copy
from dataclasses import dataclass

import numpy

STEP_TAPS_DEFAULT = 3
LANES = 8
SYMBOLS = 256
MAX_BINS = 128
MAX_SPANS = 16
UNITY_TAP = 16384
ACCUMULATOR_BITS = 40
WORD_MASK = (1 << 64) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp_bins(bins):
    return max(1, min(MAX_BINS, bins))


# buffer words

def unpack_word(word):
    return tuple(wrap(word >> (16 * rail), 16) for rail in range(4))


def pack_word(xi, xq, yi, yq):
    word = 0
    for rail, value in enumerate((xi, xq, yi, yq)):
        word |= (value & 0xFFFF) << (16 * rail)
    return word


def ingest(field40, symbol12, scale):
    scale = wrap(scale, 16)
    received = [wrap(field40 >> (10 * rail), 10) << 4 for rail in range(4)]
    levels = [2 * ((symbol12 >> (3 * rail)) & 7) - 7 for rail in range(4)]
    reference = [sat16(level * scale) for level in levels]
    return pack_word(*received), pack_word(*reference)


# stepping

def step(words, taps):
    delay = len(taps) // 2
    rails = [unpack_word(word) for word in words]
    stepped = []
    for m in range(len(words)):
        outputs = []
        for stream in (0, 2):
            total_i = 0
            total_q = 0
            for t, (h_i, h_q) in enumerate(taps):
                j = m + delay - t
                if 0 <= j < len(words):
                    x_i = rails[j][stream]
                    x_q = rails[j][stream + 1]
                    total_i += h_i * x_i - h_q * x_q
                    total_q += h_i * x_q + h_q * x_i
            outputs.append(sat16((total_i + 8192) >> 14))
            outputs.append(sat16((total_q + 8192) >> 14))
        stepped.append(pack_word(*outputs))
    return stepped


# nonlinear term and correlation

def manakov(ref_word):
    rails = unpack_word(ref_word)
    power = sum(value * value for value in rails)
    power_q = min((power + 32768) >> 16, 65535)
    return tuple(sat16((power_q * value + 32768) >> 16) for value in rails)


def correlate(rx_word, ref_word):
    received = unpack_word(rx_word)
    reference = unpack_word(ref_word)
    term = manakov(ref_word)
    difference = [b - a for b, a in zip(received, reference)]
    total = 0
    for rail_i, rail_q in ((0, 1), (2, 3)):
        total += term[rail_q] * difference[rail_i] - term[rail_i] * difference[rail_q]
    return total >> 3


# array forms of the lane datapath

def words_to_rails(words):
    array = numpy.array(words, dtype=numpy.uint64)
    shifts = numpy.array([0, 16, 32, 48], dtype=numpy.uint64)
    rails = ((array[:, None] >> shifts) & numpy.uint64(0xFFFF)).astype(numpy.int64)
    return numpy.where(rails >= 32768, rails - 65536, rails)


def rails_to_words(rails):
    return [pack_word(*(int(value) for value in row)) for row in rails]


def step_rails(rails, taps):
    count = rails.shape[0]
    delay = len(taps) // 2
    margin = len(taps)
    padded = numpy.zeros((count + 2 * margin, 4), dtype=numpy.int64)
    padded[margin:margin + count] = rails
    total = numpy.zeros((count, 4), dtype=numpy.int64)
    for t, (h_i, h_q) in enumerate(taps):
        start = margin + delay - t
        x = padded[start:start + count]
        total[:, 0::2] += h_i * x[:, 0::2] - h_q * x[:, 1::2]
        total[:, 1::2] += h_i * x[:, 1::2] + h_q * x[:, 0::2]
    return numpy.clip((total + 8192) >> 14, -32768, 32767)


def correlate_rails(received, reference):
    power = (reference * reference).sum(axis=1)
    power_q = numpy.minimum((power + 32768) >> 16, 65535)
    term = numpy.clip((power_q[:, None] * reference + 32768) >> 16, -32768, 32767)
    difference = received - reference
    total = term[:, 1::2] * difference[:, 0::2] - term[:, 0::2] * difference[:, 1::2]
    return total.sum(axis=1) >> 3


# lane snapshot

def lane_trace(fields, symbols, taps, scale, bins):
    if len(fields) != SYMBOLS or len(symbols) != SYMBOLS:
        raise ValueError("a snapshot is %d beats" % SYMBOLS)
    pairs = [ingest(field, symbol, scale) for field, symbol in zip(fields, symbols)]
    received = words_to_rails([rx_word for rx_word, _ in pairs])
    reference = words_to_rails([ref_word for _, ref_word in pairs])
    for _ in range(clamp_bins(bins)):
        received = step_rails(received, taps)
        reference = step_rails(reference, taps)
        values = correlate_rails(received, reference)
        total = wrap(int(values.sum()), ACCUMULATOR_BITS)
        yield received, reference, values, total


def lane_snapshot(fields, symbols, taps, scale, bins):
    return [total for _, _, _, total in lane_trace(fields, symbols, taps, scale, bins)]


def accumulate(profile, bin_sums, first):
    result = list(profile)
    for k, value in enumerate(bin_sums):
        extended = value & WORD_MASK
        result[k] = extended if first else (result[k] + extended) & WORD_MASK
    return result
