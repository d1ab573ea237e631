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
TRAILER = 0xE0000000
ABORT_TRAILER = 0xE0AB0000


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


# log conversion and fits

def log_code(word64):
    value = wrap(word64, 64)
    if value <= 0:
        return 0, True
    exponent = value.bit_length() - 1
    if exponent >= 8:
        fraction = (value >> (exponent - 8)) & 0xFF
    else:
        fraction = (value << (8 - exponent)) & 0xFF
    level = 256 * exponent + fraction
    return (771 * level + 128) >> 8, False


def fit_sums(n):
    sum_x = n * (n - 1) // 2
    sum_xx = (n - 1) * n * (2 * n - 1) // 6
    return sum_x, n * sum_xx - sum_x * sum_x


def reciprocal(n):
    _, denominator = fit_sums(n)
    exponent = denominator.bit_length()
    return ((1 << (exponent + 23)) - 1) // denominator, exponent


def span_fit(codes):
    n = len(codes)
    if n < 2:
        raise ValueError("a span has at least 2 bins")
    sum_x, _ = fit_sums(n)
    sum_y = sum(codes)
    sum_xy = sum(j * code for j, code in enumerate(codes))
    numerator = n * sum_xy - sum_x * sum_y
    inverse, exponent = reciprocal(n)
    return sat16((numerator * inverse + (1 << (exponent + 18))) >> (exponent + 19))


def amp_fit(p_start_list8, p_end_prev_list8):
    gains = [start - end for start, end in zip(p_start_list8, p_end_prev_list8)]
    if len(gains) != LANES:
        raise ValueError("the amplifier fit takes one value a lane")
    gain = sat16((sum(gains) + 4) >> 3)
    weighted = sum((2 * lane - 7) * value for lane, value in enumerate(gains))
    tilt = sat16((weighted * 12483 + 32768) >> 16)
    return gain, tilt


# configuration

COEF = 0x01
SCALE = 0x02
ACQ = 0x03
SPANS = 0x04
COMMIT = 0x05

STATUS_OK = 0x00
STATUS_OPCODE = 0x01
STATUS_LENGTH = 0x02
STATUS_CUT = 0x03
STATUS_BINS = 0x04
STATUS_SPANS = 0x05
STATUS_BROKEN = 0x06


@dataclass
class Config:
    taps: list
    scale: int
    bins: int
    acc_count: int
    spans: list

    @classmethod
    def default(cls, step_taps=STEP_TAPS_DEFAULT):
        if not 2 <= step_taps <= 4:
            raise ValueError("the step FIR has 2 to 4 taps")
        lane_taps = [(0, 0)] * step_taps
        lane_taps[step_taps // 2] = (UNITY_TAP, 0)
        return cls(taps=[list(lane_taps) for _ in range(LANES)], scale=2048, bins=MAX_BINS,
                   acc_count=1, spans=[(0, MAX_BINS)])

    def copy(self):
        return copy.deepcopy(self)


def header_word(opcode, argument, length):
    return (opcode & 0xFF) << 24 | (argument & 0xFF) << 16 | (length & 0xFFFF)


def framed(words):
    return [(index == len(words) - 1, word) for index, word in enumerate(words)]


def config_packets(config, commit=True):
    packets = []
    for lane, lane_taps in enumerate(config.taps):
        payload = [(h_q & 0xFFFF) << 16 | (h_i & 0xFFFF) for h_i, h_q in lane_taps]
        packets += framed([header_word(COEF, lane, len(payload))] + payload)
    packets += framed([header_word(SCALE, 0, 1), config.scale & 0xFFFF])
    packets += framed([header_word(ACQ, 0, 1), (config.acc_count & 0xFF) << 8 | (config.bins & 0xFF)])
    payload = [(count & 0xFF) << 8 | (first & 0xFF) for first, count in config.spans]
    packets += framed([header_word(SPANS, len(payload), len(payload))] + payload)
    if commit:
        packets += framed([header_word(COMMIT, 0, 0)])
    return packets


def split_packets(words):
    packets = []
    current = []
    for last, word in words:
        current.append((last, word))
        if last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("the stream ends inside a packet")
    return packets


# result packet

def result_packet(profiles, config, acc_number, status, commit_count):
    span_count = len(config.spans)
    words = [0x80 << 24 | (span_count & 0xFF) << 16 | (17 * span_count + 1)]
    words.append((acc_number & 0xFFFF) << 16 | (status & 0xFF) << 8 | (commit_count & 0xFF))
    previous_ends = None
    for span, (first, count) in enumerate(config.spans):
        starts = []
        ends = []
        for lane in range(LANES):
            results = [log_code(profiles[lane][first + j]) for j in range(count)]
            codes = [code for code, _ in results]
            floored = sum(1 for _, low in results if low)
            slope = span_fit(codes)
            words.append((slope & 0xFFFF) << 16 | (span & 0xF) << 12 | (lane & 0xF) << 8 | floored)
            words.append(codes[0] << 16 | codes[-1])
            starts.append(codes[0])
            ends.append(codes[-1])
        if span > 0:
            gain, tilt = amp_fit(starts, previous_ends)
            words.append((gain & 0xFFFF) << 16 | (tilt & 0xFFFF))
        previous_ends = ends
    words.append(TRAILER)
    return framed(words)


# block

class Block:
    def __init__(self, step_taps=STEP_TAPS_DEFAULT):
        self.step_taps = step_taps
        self.profiles = [[0] * MAX_BINS for _ in range(LANES)]
        self.core_reset()

    def core_reset(self):
        self.committed = Config.default(self.step_taps)
        self.staging = self.committed.copy()
        self.broken = False
        self.status = STATUS_OK
        self.commit_count = 0
        self.acc_number = 0
        self.active = None

    def header_fits(self, opcode, argument, length):
        if opcode == COEF:
            return argument < LANES and length == self.step_taps
        if opcode == SPANS:
            return 1 <= argument <= MAX_SPANS and length == argument
        if opcode == COMMIT:
            return argument == 0 and length == 0
        return argument == 0 and length == 1

    def write(self, opcode, argument, index, word):
        low = wrap(word, 16)
        high = wrap(word >> 16, 16)
        if opcode == COEF:
            self.staging.taps[argument][index] = (low, high)
        elif opcode == SCALE:
            self.staging.scale = low
        elif opcode == ACQ:
            self.staging.bins = word & 0xFF
            self.staging.acc_count = (word >> 8) & 0xFF
        elif opcode == SPANS:
            self.staging.spans[index] = (word & 0xFF, (word >> 8) & 0xFF)

    def refuse(self, status):
        self.status = status
        self.staging = self.committed.copy()
        self.broken = False

    def commit(self):
        staging = self.staging
        if self.broken:
            self.refuse(STATUS_BROKEN)
        elif not 2 <= staging.bins <= MAX_BINS or staging.acc_count == 0:
            self.refuse(STATUS_BINS)
        elif any(count < 2 or first + count > staging.bins for first, count in staging.spans):
            self.refuse(STATUS_SPANS)
        else:
            self.committed = staging.copy()
            self.commit_count = (self.commit_count + 1) & 0xFF

    def packet(self, words):
        words = list(words)
        if not words or not words[-1][0] or any(last for last, _ in words[:-1]):
            raise ValueError("a packet ends at its one cfg_last")
        header = words[0][1]
        opcode = (header >> 24) & 0xFF
        argument = (header >> 16) & 0xFF
        length = header & 0xFFFF
        payload = [word for _, word in words[1:]]

        if opcode not in (COEF, SCALE, ACQ, SPANS, COMMIT):
            self.status = STATUS_OPCODE
            return
        if not self.header_fits(opcode, argument, length):
            self.status = STATUS_LENGTH
            return

        if opcode == SPANS:
            self.staging.spans = [(0, 0)] * argument
        for index, word in enumerate(payload[:length]):
            self.write(opcode, argument, index, word)
        if len(payload) != length:
            self.broken = True
            self.status = STATUS_CUT
            return

        if opcode == COMMIT:
            self.commit()

    def packets(self, words):
        for packet in split_packets(words):
            self.packet(packet)

    def cut(self):
        self.broken = True
        self.status = STATUS_CUT

    def start_accumulation(self):
        self.active = self.committed.copy()
        return self.active.copy()

    def run_accumulation(self, snapshots):
        if self.active is None:
            self.start_accumulation()
        active = self.active
        if len(snapshots) != active.acc_count:
            raise ValueError("the active set takes %d snapshots" % active.acc_count)
        for index, (fields, symbols) in enumerate(snapshots):
            for lane in range(LANES):
                bin_sums = lane_snapshot(fields[lane], symbols[lane], active.taps[lane], active.scale, active.bins)
                self.profiles[lane] = accumulate(self.profiles[lane], bin_sums, index == 0)
        words = result_packet(self.profiles, active, self.acc_number, self.status, self.commit_count)
        self.status = STATUS_OK
        self.acc_number = (self.acc_number + 1) & 0xFFFF
        self.active = None
        return words
