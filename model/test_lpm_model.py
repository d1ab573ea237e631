import numpy
import pytest

import lpm_model

IDENTITY_TAPS = [(0, 0), (lpm_model.UNITY_TAP, 0), (0, 0)]
UNIT = 48
MATCHED_SCALE = UNIT << 4


def random_words(generator, count, limit=32768):
    rails = generator.integers(-limit, limit, size=(count, 4))
    return [lpm_model.pack_word(*(int(value) for value in row)) for row in rails]


def pack_rails(values, bits):
    word = 0
    for rail, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * rail)
    return word


def kerr_link(strength, seed=7):
    generator = numpy.random.default_rng(seed)
    indices = generator.integers(0, 8, size=(lpm_model.SYMBOLS, 4))
    levels = 2 * indices - 7
    field_x = levels[:, 0] + 1j * levels[:, 1]
    field_y = levels[:, 2] + 1j * levels[:, 3]
    power = numpy.abs(field_x) ** 2 + numpy.abs(field_y) ** 2
    rotation = numpy.exp(-1j * strength * power)
    received_x = field_x * rotation
    received_y = field_y * rotation
    rails = numpy.stack([received_x.real, received_x.imag, received_y.real, received_y.imag], axis=1)
    samples = numpy.clip(numpy.rint(rails * UNIT), -512, 511).astype(int)
    fields = [pack_rails(row, 10) for row in samples]
    symbols = [pack_rails(row, 3) for row in indices]
    return fields, symbols


def real_part_sum(fields, symbols):
    pairs = [lpm_model.ingest(field, symbol, MATCHED_SCALE) for field, symbol in zip(fields, symbols)]
    total = 0
    for rx_word, ref_word in pairs:
        received = lpm_model.unpack_word(rx_word)
        reference = lpm_model.unpack_word(ref_word)
        term = lpm_model.manakov(ref_word)
        difference = [b - a for b, a in zip(received, reference)]
        total += sum(term[rail] * difference[rail] for rail in range(4)) >> 3
    return total


# ingest and words

def test_word_packing_round_trip():
    word = lpm_model.pack_word(-1, 2, -32768, 32767)
    assert word == 0x7FFF_8000_0002_FFFF
    assert lpm_model.unpack_word(word) == (-1, 2, -32768, 32767)


def test_ingest_rail_order_and_mapping():
    field = pack_rails([1, -1, -512, 511], 10)
    symbol = pack_rails([0, 7, 3, 4], 3)
    rx_word, ref_word = lpm_model.ingest(field, symbol, 2048)
    assert lpm_model.unpack_word(rx_word) == (16, -16, -8192, 8176)
    assert lpm_model.unpack_word(ref_word) == (-7 * 2048, 7 * 2048, -2048, 2048)


def test_ingest_reference_saturates():
    symbol = pack_rails([0, 7, 0, 7], 3)
    _, ref_word = lpm_model.ingest(0, symbol, 0x7FFF)
    assert lpm_model.unpack_word(ref_word) == (-32768, 32767, -32768, 32767)
    _, ref_word = lpm_model.ingest(0, symbol, -8000)
    assert lpm_model.unpack_word(ref_word) == (32767, -32768, 32767, -32768)


# stepping

def test_identity_step_is_exact():
    generator = numpy.random.default_rng(1)
    words = random_words(generator, lpm_model.SYMBOLS)
    assert lpm_model.step(words, IDENTITY_TAPS) == words


@pytest.mark.parametrize("count, delay", [(2, 1), (3, 1), (4, 2)])
def test_step_delay_and_edges(count, delay):
    words = [lpm_model.pack_word(m + 1, -m, 2 * m, 5) for m in range(lpm_model.SYMBOLS)]
    taps = [(lpm_model.UNITY_TAP, 0)] + [(0, 0)] * (count - 1)
    stepped = lpm_model.step(words, taps)
    assert stepped[:lpm_model.SYMBOLS - delay] == words[delay:]
    assert stepped[lpm_model.SYMBOLS - delay:] == [0] * delay
    taps = [(0, 0)] * (count - 1) + [(0, lpm_model.UNITY_TAP)]
    stepped = lpm_model.step(words, taps)
    shift = count - 1 - delay
    assert stepped[:shift] == [0] * shift
    rotated = [lpm_model.pack_word(m, m + 1, -5, 2 * m) for m in range(lpm_model.SYMBOLS)]
    assert stepped[shift:] == rotated[:lpm_model.SYMBOLS - shift]


def test_step_rounding_and_saturation():
    words = [lpm_model.pack_word(3, -3, 32767, -32768)] * 4
    half = [(0, 0), (8192, 0)]
    assert lpm_model.unpack_word(lpm_model.step(words, half)[2]) == (2, -1, 16384, -16384)
    double = [(0, 0), (0, 0), (32767, 32767)]
    assert lpm_model.unpack_word(lpm_model.step(words, double)[3]) == (12, 0, 32767, -2)


@pytest.mark.parametrize("count", [2, 3, 4])
def test_array_step_matches_scalar_step(count):
    generator = numpy.random.default_rng(count)
    words = random_words(generator, lpm_model.SYMBOLS)
    taps = [tuple(int(v) for v in generator.integers(-32768, 32768, size=2)) for _ in range(count)]
    rails = lpm_model.step_rails(lpm_model.words_to_rails(words), taps)
    assert lpm_model.rails_to_words(rails) == lpm_model.step(words, taps)


# nonlinear term and correlation

def test_manakov_full_scale_clamps_power():
    word = lpm_model.pack_word(-32768, -32768, -32768, -32768)
    assert lpm_model.manakov(word) == (-32767, -32767, -32767, -32767)


def test_manakov_small_value():
    word = lpm_model.pack_word(1000, 0, 0, -2000)
    assert lpm_model.manakov(word) == (1, 0, 0, -2)


def test_array_correlation_matches_scalar():
    generator = numpy.random.default_rng(5)
    rx_words = random_words(generator, lpm_model.SYMBOLS)
    ref_words = random_words(generator, lpm_model.SYMBOLS)
    values = lpm_model.correlate_rails(lpm_model.words_to_rails(rx_words), lpm_model.words_to_rails(ref_words))
    assert [int(v) for v in values] == [lpm_model.correlate(b, a) for b, a in zip(rx_words, ref_words)]


def test_lane_snapshot_matches_scalar_chain():
    generator = numpy.random.default_rng(9)
    fields = [int(v) for v in generator.integers(0, 1 << 40, size=lpm_model.SYMBOLS, dtype=numpy.int64)]
    symbols = [int(v) for v in generator.integers(0, 1 << 12, size=lpm_model.SYMBOLS)]
    taps = [(1200, -900), (15000, 2100), (-800, 400)]
    pairs = [lpm_model.ingest(field, symbol, 3000) for field, symbol in zip(fields, symbols)]
    rx_words = [rx_word for rx_word, _ in pairs]
    ref_words = [ref_word for _, ref_word in pairs]
    expected = []
    for _ in range(3):
        rx_words = lpm_model.step(rx_words, taps)
        ref_words = lpm_model.step(ref_words, taps)
        expected.append(sum(lpm_model.correlate(b, a) for b, a in zip(rx_words, ref_words)))
    assert lpm_model.lane_snapshot(fields, symbols, taps, 3000, 3) == expected


def test_lane_snapshot_clamps_bins():
    fields, symbols = kerr_link(0.0)
    assert len(lpm_model.lane_snapshot(fields, symbols, IDENTITY_TAPS, MATCHED_SCALE, 0)) == 1
    assert len(lpm_model.lane_snapshot(fields, symbols, IDENTITY_TAPS, MATCHED_SCALE, 200)) == 128


def test_accumulator_wraps_at_40_bits():
    assert lpm_model.wrap((1 << 39) + 5, lpm_model.ACCUMULATOR_BITS) == -(1 << 39) + 5
    assert lpm_model.wrap(-(1 << 39) - 1, lpm_model.ACCUMULATOR_BITS) == (1 << 39) - 1


# correlation sign against a Kerr-rotated link

def test_kerr_rotation_gives_positive_growing_sum():
    strength = 0.0004
    sums = {}
    for factor in (0, 1, 2, 4):
        fields, symbols = kerr_link(factor * strength)
        bins = lpm_model.lane_snapshot(fields, symbols, IDENTITY_TAPS, MATCHED_SCALE, 2)
        assert bins[0] == bins[1]
        sums[factor] = bins[0]
    assert sums[0] == 0
    assert 0 < sums[1] < sums[2] < sums[4]
    assert 1.6 < sums[2] / sums[1] < 2.4
    assert 3.0 < sums[4] / sums[1] < 5.0


def test_real_part_does_not_show_kerr_rotation():
    strength = 0.0004
    for factor in (1, 4):
        fields, symbols = kerr_link(factor * strength)
        imaginary = lpm_model.lane_snapshot(fields, symbols, IDENTITY_TAPS, MATCHED_SCALE, 1)[0]
        real = real_part_sum(fields, symbols)
        assert abs(real) < imaginary / 4
    assert real < 0


# profile accumulation

def test_accumulate_first_overwrites_with_sign_extension():
    profile = [123] * lpm_model.MAX_BINS
    result = lpm_model.accumulate(profile, [-1, 5], True)
    assert result[0] == (1 << 64) - 1
    assert result[1] == 5
    assert result[2:] == profile[2:]


def test_accumulate_adds_modulo_64_bits():
    profile = [(1 << 64) - 2, 10] + [7] * (lpm_model.MAX_BINS - 2)
    result = lpm_model.accumulate(profile, [3, -11], False)
    assert result[0] == 1
    assert result[1] == (1 << 64) - 1
    assert result[2:] == profile[2:]
