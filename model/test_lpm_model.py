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


def test_accumulator_holds_a_full_scale_snapshot():
    fields = [pack_rails([511, -512, 511, -512], 10)] * lpm_model.SYMBOLS
    symbols = [pack_rails([7, 7, 7, 7], 3)] * lpm_model.SYMBOLS
    for _, _, values, total in lpm_model.lane_trace(fields, symbols, IDENTITY_TAPS, 0x7FFF, 2):
        assert int(values.sum()) > 1 << 34
        assert int(values.sum()) == total


# log conversion

def test_log_code_floor():
    assert lpm_model.log_code(0) == (0, True)
    assert lpm_model.log_code((1 << 64) - 1) == (0, True)
    assert lpm_model.log_code(1 << 63) == (0, True)
    assert lpm_model.log_code(-5) == (0, True)


def test_log_code_powers_of_two():
    assert lpm_model.log_code(1) == (0, False)
    for exponent in range(63):
        assert lpm_model.log_code(1 << exponent) == (771 * exponent, False)


def test_log_code_hand_values():
    assert lpm_model.log_code(3) == (1157, False)
    assert lpm_model.log_code(5) == (1735, False)
    assert lpm_model.log_code(1000) == (7674, False)
    assert lpm_model.log_code((1 << 63) - 1) == (48570, False)


# span fit

def test_reciprocal_hand_values():
    assert lpm_model.reciprocal(2) == (16777215, 1)
    assert lpm_model.reciprocal(3) == (11184810, 3)
    inverse, exponent = lpm_model.reciprocal(128)
    assert exponent == 25
    assert inverse * 22368256 <= (1 << 48) - 1 < (inverse + 1) * 22368256


def falling_profile():
    return [int(round(2 ** (40 - k / 4))) for k in range(lpm_model.MAX_BINS)]


@pytest.mark.parametrize("first, count", [(0, 128), (10, 37), (100, 2), (0, 3)])
def test_span_fit_matches_least_squares(first, count):
    codes = [lpm_model.log_code(word)[0] for word in falling_profile()[first:first + count]]
    expected = numpy.polyfit(numpy.arange(count), numpy.array(codes, dtype=float), 1)[0] * 16
    assert abs(lpm_model.span_fit(codes) - expected) <= 1


def test_span_fit_follows_the_physical_slope():
    codes = [lpm_model.log_code(word)[0] for word in falling_profile()]
    physical = -10 * numpy.log10(2) / 4 * 4096
    assert abs(lpm_model.span_fit(codes) - physical) < 0.01 * abs(physical)


def test_span_fit_hand_values():
    assert lpm_model.span_fit([0, 1]) == 16
    assert lpm_model.span_fit([1, 0]) == -16
    assert lpm_model.span_fit([0, 0, 1]) == 8


def test_span_fit_flat_and_saturated():
    assert lpm_model.span_fit([5000] * 40) == 0
    assert lpm_model.span_fit([0, 48570]) == 32767
    assert lpm_model.span_fit([48570, 0]) == -32768


# amplifier fit

@pytest.mark.parametrize("gain, step", [(300, 5), (-1000, -3), (0, 0)])
def test_amp_fit_known_gain_and_tilt(gain, step):
    ends = [20000 + 37 * lane for lane in range(lpm_model.LANES)]
    starts = [end + gain + step * (2 * lane - 7) for lane, end in enumerate(ends)]
    assert lpm_model.amp_fit(starts, ends) == (gain, 32 * step)


def test_amp_fit_rounds_gain():
    ends = [0] * lpm_model.LANES
    assert lpm_model.amp_fit([0, 0, 1, 1, 1, 1, 0, 0], ends) == (1, 0)
    assert lpm_model.amp_fit([0, 0, 0, 1, 1, 0, 0, 0], ends) == (0, 0)
    assert lpm_model.amp_fit([0, 0, 0, 0, 0, 0, 0, 1], ends) == (0, 1)
    assert lpm_model.amp_fit([1, 0, 0, 0, 0, 0, 0, 0], ends) == (0, -1)


# result packet

def two_span_profiles():
    profiles = []
    for lane in range(lpm_model.LANES):
        profile = [1 << (20 + lane)] * 64 + [1 << (30 + 2 * lane)] * 64
        profiles.append(profile)
    profiles[3][5] = 0
    profiles[3][6] = (1 << 64) - 9
    profiles[3][7] = 1
    return profiles


def test_result_packet_layout():
    config = lpm_model.Config.default()
    config.spans = [(0, 64), (64, 64)]
    packet = lpm_model.result_packet(two_span_profiles(), config, 0x1234, 0x05, 0xA7)
    words = [word for _, word in packet]
    assert [last for last, _ in packet] == [False] * 35 + [True]
    assert words[0] == 0x8002_0023
    assert words[1] == 0x1234_05A7
    assert words[2] == 0x0000_0000
    assert words[3] == (771 * 20) << 16 | 771 * 20
    floor_slope = lpm_model.span_fit([771 * 23] * 5 + [0, 0, 0] + [771 * 23] * 56)
    assert words[8] == (floor_slope & 0xFFFF) << 16 | 0x0302
    assert words[18] == 0x0000_1000
    assert words[33] == (771 * 44) << 16 | 771 * 44
    gain = (8 * 7710 + 771 * 28 + 4) >> 3
    assert words[34] == gain << 16 | 12336
    assert words[35] == lpm_model.TRAILER


# configuration packets

def packet(opcode, argument, payload, last_index=None):
    words = [lpm_model.header_word(opcode, argument, len(payload))] + payload
    end = len(words) - 1 if last_index is None else last_index
    return [(index == end, word) for index, word in enumerate(words[:end + 1])]


def test_config_packets_commit_a_custom_set():
    config = lpm_model.Config.default()
    config.taps = [[(lane, -lane), (16000, 300), (-7, 2 * lane)] for lane in range(lpm_model.LANES)]
    config.scale = -1500
    config.bins = 40
    config.acc_count = 3
    config.spans = [(0, 20), (20, 20)]
    block = lpm_model.Block()
    block.packets(lpm_model.config_packets(config))
    assert block.committed == config
    assert block.commit_count == 1
    assert block.status == 0


def test_staging_alone_does_not_reach_committed():
    config = lpm_model.Config.default()
    config.scale = 99
    block = lpm_model.Block()
    block.packets(lpm_model.config_packets(config, commit=False))
    assert block.staging == config
    assert block.committed == lpm_model.Config.default()
    assert block.start_accumulation().scale == 2048


def test_unknown_opcode():
    block = lpm_model.Block()
    block.packet(packet(0x07, 0, [1, 2]))
    assert block.status == 0x01
    assert block.staging == lpm_model.Config.default()
    assert not block.broken


@pytest.mark.parametrize("opcode, argument, payload", [
    (lpm_model.SCALE, 0, [1, 2]),
    (lpm_model.SCALE, 1, [1]),
    (lpm_model.COEF, 8, [0, 0, 0]),
    (lpm_model.COEF, 0, [0, 0]),
    (lpm_model.SPANS, 17, [0x200] * 17),
    (lpm_model.SPANS, 0, []),
    (lpm_model.COMMIT, 0, [0]),
])
def test_bad_length_or_argument(opcode, argument, payload):
    block = lpm_model.Block()
    block.packet(packet(opcode, argument, payload))
    assert block.status == 0x02
    assert block.staging == lpm_model.Config.default()
    assert not block.broken


def test_spans_length_must_match_count():
    block = lpm_model.Block()
    words = [(False, lpm_model.header_word(lpm_model.SPANS, 2, 3)), (False, 0x4000), (False, 0x4040), (True, 0)]
    block.packet(words)
    assert block.status == 0x02


@pytest.mark.parametrize("bins, acc_count", [(1, 1), (129, 1), (0, 1), (64, 0)])
def test_commit_refuses_bins_or_count(bins, acc_count):
    block = lpm_model.Block()
    block.packet(packet(lpm_model.ACQ, 0, [acc_count << 8 | bins]))
    assert block.status == 0
    block.packet(packet(lpm_model.COMMIT, 0, []))
    assert block.status == 0x04
    assert block.staging == lpm_model.Config.default()
    assert block.commit_count == 0


@pytest.mark.parametrize("spans", [[(100, 40)], [(0, 64), (64, 65)], [(0, 1)], [(0, 128), (127, 1)]])
def test_commit_refuses_spans(spans):
    block = lpm_model.Block()
    block.packet(packet(lpm_model.SPANS, len(spans), [count << 8 | first for first, count in spans]))
    block.packet(packet(lpm_model.COMMIT, 0, []))
    assert block.status == 0x05
    assert block.staging == lpm_model.Config.default()
    assert block.committed == lpm_model.Config.default()
    assert block.commit_count == 0


def test_spans_checked_against_staged_bins():
    block = lpm_model.Block()
    block.packet(packet(lpm_model.ACQ, 0, [1 << 8 | 50]))
    block.packet(packet(lpm_model.COMMIT, 0, []))
    assert block.status == 0x05
    block.packet(packet(lpm_model.ACQ, 0, [1 << 8 | 50]))
    block.packet(packet(lpm_model.SPANS, 2, [25 << 8 | 0, 25 << 8 | 25]))
    block.packet(packet(lpm_model.COMMIT, 0, []))
    assert block.committed.spans == [(0, 25), (25, 25)]
    assert block.commit_count == 1


def test_early_last_cuts_then_commit_refused():
    block = lpm_model.Block()
    block.packet(packet(lpm_model.COEF, 2, [0x1111_2222, 0x3333_4444, 0x5555_6666], last_index=2))
    assert block.status == 0x03
    assert block.broken
    assert block.staging.taps[2][0] == (0x2222, 0x1111)
    block.packet(packet(lpm_model.COMMIT, 0, []))
    assert block.status == 0x06
    assert not block.broken
    assert block.staging == lpm_model.Config.default()
    assert block.committed == lpm_model.Config.default()
    assert block.commit_count == 0


def test_missing_last_cuts():
    block = lpm_model.Block()
    words = [(False, lpm_model.header_word(lpm_model.SCALE, 0, 1)), (False, 300), (False, 400), (True, 500)]
    block.packet(words)
    assert block.status == 0x03
    assert block.staging.scale == 300
    block.packet(packet(lpm_model.COMMIT, 0, []))
    assert block.status == 0x06


def test_commit_without_last_is_cut():
    block = lpm_model.Block()
    block.packet(packet(lpm_model.SCALE, 0, [99]))
    block.packet([(False, lpm_model.header_word(lpm_model.COMMIT, 0, 0)), (True, 0)])
    assert block.status == 0x03
    assert block.committed.scale == 2048
    assert block.commit_count == 0


def test_management_cut_then_commit_refused():
    block = lpm_model.Block()
    block.packet(packet(lpm_model.SCALE, 0, [99]))
    block.cut()
    assert block.status == 0x03
    block.packet(packet(lpm_model.COMMIT, 0, []))
    assert block.status == 0x06
    assert block.committed.scale == 2048
    block.packet(packet(lpm_model.SCALE, 0, [99]))
    block.packet(packet(lpm_model.COMMIT, 0, []))
    assert block.committed.scale == 99
    assert block.status == 0x06


def test_commit_count_wraps():
    block = lpm_model.Block()
    for _ in range(255):
        block.packet(packet(lpm_model.COMMIT, 0, []))
    assert block.commit_count == 255
    block.packet(packet(lpm_model.COMMIT, 0, []))
    assert block.commit_count == 0


def test_two_and_four_tap_blocks():
    for count in (2, 4):
        block = lpm_model.Block(step_taps=count)
        assert block.committed.taps[0][count // 2] == (lpm_model.UNITY_TAP, 0)
        block.packet(packet(lpm_model.COEF, 0, [0] * 3))
        assert block.status == 0x02
        block.packet(packet(lpm_model.COEF, 0, [0x0000_4000] * count))
        assert block.status == 0x02


# accumulations

def link_snapshot(strengths, seed):
    fields = []
    symbols = []
    for lane, strength in enumerate(strengths):
        lane_fields, lane_symbols = kerr_link(strength, seed=seed + lane)
        fields.append(lane_fields)
        symbols.append(lane_symbols)
    return fields, symbols


def small_config():
    config = lpm_model.Config.default()
    config.bins = 4
    config.scale = MATCHED_SCALE
    config.spans = [(0, 2), (2, 2)]
    return config


def test_accumulation_reports_and_clears_status():
    block = lpm_model.Block()
    block.packets(lpm_model.config_packets(small_config()))
    block.packet(packet(0x09, 0, []))
    snapshot = link_snapshot([0.0004 * (lane + 1) for lane in range(lpm_model.LANES)], 0)
    words = block.run_accumulation([snapshot])
    assert words[1][1] == 0x0000_0101
    assert len(words) == 2 * 17 + 2
    words = block.run_accumulation([snapshot])
    assert words[1][1] == 0x0001_0001
    for lane in range(lpm_model.LANES):
        fields, symbols = snapshot[0][lane], snapshot[1][lane]
        bin_sums = lpm_model.lane_snapshot(fields, symbols, IDENTITY_TAPS, MATCHED_SCALE, 4)
        assert block.profiles[lane][:4] == bin_sums
        assert words[2 + 2 * lane][1] & 0xFF == 0
        code = lpm_model.log_code(bin_sums[0])[0]
        assert words[3 + 2 * lane][1] == code << 16 | code


def test_accumulation_adds_snapshots_and_survives_core_reset():
    config = small_config()
    config.acc_count = 2
    block = lpm_model.Block()
    block.packets(lpm_model.config_packets(config))
    first = link_snapshot([0.0004] * lpm_model.LANES, 0)
    second = link_snapshot([0.0008] * lpm_model.LANES, 0)
    block.run_accumulation([first, second])
    sums = [lpm_model.lane_snapshot(first[0][lane], first[1][lane], IDENTITY_TAPS, MATCHED_SCALE, 4)[0]
            + lpm_model.lane_snapshot(second[0][lane], second[1][lane], IDENTITY_TAPS, MATCHED_SCALE, 4)[0]
            for lane in range(lpm_model.LANES)]
    assert [block.profiles[lane][0] for lane in range(lpm_model.LANES)] == sums
    kept = [list(profile) for profile in block.profiles]
    block.core_reset()
    assert block.profiles == kept
    assert block.acc_number == 0
    assert block.commit_count == 0
    assert block.committed == lpm_model.Config.default()
    with pytest.raises(ValueError):
        block.run_accumulation([first, second])


def test_commit_after_start_waits_for_next_accumulation():
    block = lpm_model.Block()
    block.packets(lpm_model.config_packets(small_config()))
    active = block.start_accumulation()
    later = small_config()
    later.bins = 6
    later.spans = [(0, 6)]
    block.packets(lpm_model.config_packets(later))
    snapshot = link_snapshot([0.0004] * lpm_model.LANES, 0)
    words = block.run_accumulation([snapshot])
    assert active.bins == 4
    assert words[0][1] >> 16 == 0x8002
    words = block.run_accumulation([snapshot])
    assert words[0][1] >> 16 == 0x8001
