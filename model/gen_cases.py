import argparse
import copy
import pathlib
import re
import shutil
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import lpm_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
PACKAGE = ROOT / "rtl" / "pkg" / "lpm_pkg.sv"

UNIT = 48
MATCHED_SCALE = UNIT << 4
UNKNOWN_OPCODE = 0x07
SWEEP_FIELDS = 4

# sweep lengths shared with the bench through counts.hex
CONFIG_CORE_POINTS = 12
CONFIG_MGMT_POINTS = 6
RESULT_CORE_POINTS = 14
RESULT_MGMT_POINTS = 11
RACE_POINTS = 16
SPACED_POINTS = 6


def package_step_taps():
    match = re.search(r"STEP_TAPS\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if not match:
        raise SystemExit("no STEP_TAPS in %s" % PACKAGE)
    return int(match.group(1))


# snapshots

def pack_rails(values, bits):
    word = 0
    for rail, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * rail)
    return word


def lane_link(generator, strength, noise=2.0, dark=False):
    indices = generator.integers(0, 8, size=(model.SYMBOLS, 4))
    levels = 2 * indices - 7
    field_x = levels[:, 0] + 1j * levels[:, 1]
    field_y = levels[:, 2] + 1j * levels[:, 3]
    power = numpy.abs(field_x) ** 2 + numpy.abs(field_y) ** 2
    rotation = numpy.exp(-1j * strength * power)
    received_x = field_x * rotation
    received_y = field_y * rotation
    rails = numpy.stack([received_x.real, received_x.imag, received_y.real, received_y.imag], axis=1) * UNIT
    rails = rails + noise * generator.standard_normal(rails.shape)
    samples = numpy.clip(numpy.rint(rails), -512, 511).astype(int)
    if dark:
        samples[:] = 0
    fields = [pack_rails(row, 10) for row in samples]
    symbols = [pack_rails(row, 3) for row in indices]
    return fields, symbols


def snapshot(generator, strengths, dark_lanes=()):
    fields = []
    symbols = []
    for lane, strength in enumerate(strengths):
        lane_fields, lane_symbols = lane_link(generator, strength, dark=lane in dark_lanes)
        fields.append(lane_fields)
        symbols.append(lane_symbols)
    return fields, symbols


def link_strengths(generator):
    return [float(value) for value in generator.uniform(0.004, 0.02, size=model.LANES)]


def snapshots(seed, count):
    generator = numpy.random.default_rng(seed)
    return [snapshot(generator, link_strengths(generator)) for _ in range(count)]


def beat_words(one_snapshot):
    fields, symbols = one_snapshot
    beats = []
    for n in range(model.SYMBOLS):
        field = 0
        symbol = 0
        for lane in range(model.LANES):
            field |= fields[lane][n] << (40 * lane)
            symbol |= symbols[lane][n] << (12 * lane)
        beats.append(symbol << 320 | field)
    return beats


# configurations and packets

def lane_taps(generator, count, main=15600):
    taps = []
    for t in range(count):
        if t == count // 2:
            taps.append((main + int(generator.integers(-400, 400)), int(generator.integers(-500, 500))))
        else:
            taps.append((int(generator.integers(-700, 700)), int(generator.integers(-2200, 2200))))
    return taps


def configuration(step, taps=None, scale=2048, bins=128, acc_count=1, spans=None):
    config = model.Config.default(step)
    if taps is not None:
        config.taps = [list(lane) for lane in taps]
    config.scale = scale
    config.bins = bins
    config.acc_count = acc_count
    config.spans = list(spans) if spans is not None else [(0, bins)]
    return config


def random_taps(seed, step):
    generator = numpy.random.default_rng(seed)
    return [lane_taps(generator, step) for _ in range(model.LANES)]


def packet(opcode, argument, payload, length=None, last_at=None):
    words = [model.header_word(opcode, argument, len(payload) if length is None else length)] + list(payload)
    end = len(words) - 1 if last_at is None else last_at
    return [(index == end, word) for index, word in enumerate(words[:end + 1])]


def coef_packet(lane, taps):
    return packet(model.COEF, lane, [(h_q & 0xFFFF) << 16 | (h_i & 0xFFFF) for h_i, h_q in taps])


def scale_packet(scale):
    return packet(model.SCALE, 0, [scale & 0xFFFF])


def acq_packet(bins, acc_count=1):
    return packet(model.ACQ, 0, [(acc_count & 0xFF) << 8 | (bins & 0xFF)])


def spans_packet(spans):
    return packet(model.SPANS, len(spans), [(count & 0xFF) << 8 | (first & 0xFF) for first, count in spans])


def commit_packet():
    return packet(model.COMMIT, 0, [])


def table_packets(bins, spans, acc_count=1, scale=None, commit=True):
    words = []
    if scale is not None:
        words += scale_packet(scale)
    words += acq_packet(bins, acc_count) + spans_packet(spans)
    if commit:
        words += commit_packet()
    return words


# a case: the stream the bench offers and the packets it expects

class Case:
    def __init__(self, name, step, stored):
        self.name = name
        self.step = step
        self.block = model.Block(step)
        self.stored = stored
        self.offered = 0
        self.cfg = []
        self.res = []
        self.sweeps = [0] * SWEEP_FIELDS

    def send(self, words):
        self.cfg += words
        self.block.packets(words)

    def send_lost(self, words):
        self.cfg += words

    def take_snapshots(self, count):
        chosen = [self.stored[(self.offered + k) % len(self.stored)] for k in range(count)]
        self.offered += count
        return chosen

    def skip_snapshot(self):
        self.offered += 1

    def accumulate(self, during=None):
        block = self.block
        active = block.start_accumulation()
        if during:
            self.send(during)
        self.res += block.run_accumulation(self.take_snapshots(active.acc_count))

    def race(self, commit):
        chosen = self.take_snapshots(self.block.committed.acc_count)
        late = copy.deepcopy(self.block)
        late.start_accumulation()
        late.packets(commit)
        self.res += late.run_accumulation(chosen)
        self.send(commit)
        self.block.start_accumulation()
        self.res += self.block.run_accumulation(chosen)

    def write(self):
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        beats = [beat for one in self.stored for beat in beat_words(one)]
        (folder / "taps.hex").write_text("".join("%0104x\n" % beat for beat in beats))
        (folder / "cfg.hex").write_text("".join("%09x\n" % (last << 32 | word) for last, word in self.cfg))
        (folder / "res.hex").write_text("".join("%09x\n" % (last << 32 | word) for last, word in self.res))
        counts = [self.step, len(beats), len(self.cfg), len(self.res)] + self.sweeps
        (folder / "counts.hex").write_text("".join("%x\n" % value for value in counts))
        return len(self.res), sum(1 for last, _ in self.res if last)


# cases

# symbols in pairs with I and Q swapped cancel, and four more at the reference saturation leave
# a bin sum of 101, so any saturated level off by one changes the log codes
EDGE_SCALE = 12345
EDGE_PAIR_LEVELS = [0, 1, 3, 4, 5, 6, 7]
EDGE_SYMBOLS = [
    ([2, 4, 3, 4], [-512, 300, -200, 100]),
    ([3, 5, 3, 4], [-310, 511, -110, 201]),
    ([0, 7, 3, 4], [-400, 350, 120, -80]),
    ([7, 0, 4, 3], [343, -405, -71, 120]),
]


def swap_rails(values):
    return [values[1], values[0], values[3], values[2]]


def saturation_snapshot(seed):
    generator = numpy.random.default_rng(seed)
    lane_symbols = list(EDGE_SYMBOLS)
    for _ in range((model.SYMBOLS - len(EDGE_SYMBOLS)) // 2):
        indices = [int(value) for value in generator.choice(EDGE_PAIR_LEVELS, size=4)]
        samples = [int(value) for value in generator.integers(-512, 512, size=4)]
        lane_symbols += [(indices, samples), (swap_rails(indices), swap_rails(samples))]
    fields = [pack_rails(samples, 10) for _, samples in lane_symbols]
    symbols = [pack_rails(indices, 3) for indices, _ in lane_symbols]
    return [list(fields) for _ in range(model.LANES)], [list(symbols) for _ in range(model.LANES)]


# main taps whose radix-4 digits hold every +2 pattern somewhere, the other taps random
def pattern_taps(seed, step):
    generator = numpy.random.default_rng(seed)
    mains = [(0x3666, 0x1998), (0x3998, 0x0666), (0x3666, -0x1998), (0x3998, -0x0666)]
    taps = []
    for lane in range(model.LANES):
        lane_set = lane_taps(generator, step)
        lane_set[step // 2] = mains[lane % len(mains)]
        taps.append(lane_set)
    return taps


def case_short(step):
    case = Case("short", step, snapshots(11, 1) + [saturation_snapshot(7)] + snapshots(13, 1))
    case.send(table_packets(4, [(0, 2), (2, 2)]))
    case.accumulate()

    case.send(table_packets(2, [(0, 2)], scale=EDGE_SCALE))
    case.accumulate()

    taps = pattern_taps(14, step)
    case.send(model.config_packets(configuration(step, taps=taps, scale=MATCHED_SCALE, bins=3, spans=[(0, 3)])))
    case.accumulate()
    return case


def sixteen_spans(generator, bins):
    choices = [(first, count) for count in range(2, bins + 1) for first in range(0, bins - count + 1)]
    picks = list(choices) + [choices[int(index)] for index in generator.integers(0, len(choices), 16 - len(choices))]
    order = generator.permutation(len(picks))
    return [picks[int(index)] for index in order]


def case_config(step):
    generator = numpy.random.default_rng(21)
    case = Case("config", step, snapshots(22, 2))
    taps = random_taps(23, step)
    spans = sixteen_spans(generator, 5)
    full = configuration(step, taps=taps, scale=MATCHED_SCALE, bins=5, spans=spans)
    case.send(model.config_packets(full))
    case.accumulate()

    case.send(packet(UNKNOWN_OPCODE, 0, [0x1234, 0x5678]))
    case.send(packet(0x00, 0, []))
    case.send(packet(0xFF, 3, [0x0001]))
    case.send(packet(UNKNOWN_OPCODE, 0, [0x0500_0000, 0x0300_0001, 3], last_at=1))
    case.accumulate()

    zero_taps = [0] * step
    case.send(packet(model.SCALE, 0, [100, 200]))
    case.send(packet(model.SCALE, 1, [100]))
    case.send(packet(model.SCALE, 1, [100], last_at=0))
    case.send(packet(model.COEF, 8, zero_taps))
    case.send(packet(model.COEF, 0, zero_taps[:-1]))
    case.send(packet(model.SPANS, 17, [0x0200] * 17))
    case.send(packet(model.SPANS, 0, []))
    case.send(packet(model.SPANS, 2, [0x0200] * 3))
    case.send(packet(model.ACQ, 0, []))
    case.send(packet(model.COMMIT, 0, [0]))
    case.send(commit_packet())
    case.accumulate()

    cut_taps = [0x0500_0000, 0x0300_0001, 0x7FFF_7FFF, 0x0100_0003][:step]
    case.send(packet(model.COEF, 2, cut_taps, last_at=step - 1))
    case.send(packet(model.SCALE, 0, [40, 0x0200_0001], length=1))
    case.send(packet(model.SCALE, 0, [40], last_at=0))
    case.send(packet(model.SCALE, 0, [40, 0x0200_0001, 0x0500_0000], length=1))
    case.send(packet(model.COMMIT, 0, [0x0500_0000], length=0))
    case.accumulate()

    case.send(commit_packet())
    case.send(scale_packet(6000) + commit_packet())
    case.accumulate()

    case.send(acq_packet(1) + commit_packet())
    case.send(acq_packet(129) + commit_packet())
    case.send(acq_packet(0) + commit_packet())
    case.send(acq_packet(5, 0) + commit_packet())
    case.send(coef_packet(5, lane_taps(generator, step, main=12000)) + commit_packet())
    case.accumulate()

    case.send(spans_packet([(0, 1)]) + commit_packet())
    case.send(spans_packet([(0, 2), (4, 2)]) + commit_packet())
    case.send(table_packets(128, [(0, 64), (64, 64)]))
    case.send(acq_packet(64) + commit_packet())
    case.send(table_packets(3, [(0, 2), (1, 2)]))
    case.accumulate()

    case.accumulate()
    return case


def case_workload(step, count):
    case = Case("workload", step, snapshots(31, 2))
    taps = random_taps(32, step)
    spans = [(0, 128), (0, 127), (1, 100), (3, 77), (5, 64), (10, 50), (20, 33), (30, 17),
             (40, 13), (50, 11), (60, 9), (70, 7), (80, 6), (90, 5), (100, 3), (126, 2)]
    tuned = configuration(step, taps=taps, scale=MATCHED_SCALE, bins=128, spans=spans)
    case.accumulate(during=model.config_packets(tuned))
    for _ in range(count - 1):
        case.accumulate()
    return case


def case_stalls(step):
    case = Case("stalls", step, snapshots(41, 3))
    taps = random_taps(42, step)
    first = configuration(step, taps=taps, scale=MATCHED_SCALE, bins=3, acc_count=2, spans=[(0, 2), (1, 2)])
    case.send(model.config_packets(first))
    generator = numpy.random.default_rng(43)
    change = []
    for lane in (1, 3, 5):
        change += coef_packet(lane, lane_taps(generator, step))
    change += scale_packet(900) + spans_packet([(0, 3)]) + commit_packet()
    case.accumulate(during=change)
    case.accumulate()
    case.accumulate()
    return case


def case_accumulate(step):
    case = Case("accumulate", step, snapshots(51, 4))
    generator = numpy.random.default_rng(52)
    first = configuration(step, taps=random_taps(53, step), scale=MATCHED_SCALE, bins=3, acc_count=3, spans=[(0, 3)])
    case.send(model.config_packets(first))

    middle = []
    for lane in range(model.LANES):
        middle += coef_packet(lane, lane_taps(generator, step))
    middle += table_packets(4, [(0, 2), (2, 2)], acc_count=1)
    case.accumulate(during=middle)

    case.accumulate()
    readout = coef_packet(2, lane_taps(generator, step)) + coef_packet(3, lane_taps(generator, step))
    readout += table_packets(2, [(0, 2)], acc_count=2, scale=700)
    case.send(readout)

    case.accumulate()
    return case


def case_core_reset(step):
    case = Case("core_reset", step, snapshots(61, 3))
    taps = random_taps(62, step)
    case.send(model.config_packets(configuration(step, taps=taps, scale=MATCHED_SCALE, bins=3, spans=[(0, 3)])))
    case.accumulate()

    case.skip_snapshot()
    case.block.core_reset()
    case.send(table_packets(2, [(0, 2)]))
    case.accumulate()

    case.send_lost(packet(model.COEF, 4, [0x0500_0000] * step))
    case.block.core_reset()
    case.send(table_packets(3, [(0, 2), (1, 2)], scale=700))
    case.accumulate()

    case.accumulate()
    case.block.core_reset()
    case.send(table_packets(2, [(0, 2)], scale=MATCHED_SCALE))
    case.accumulate()
    return case


def case_mgmt_reset(step):
    case = Case("mgmt_reset", step, snapshots(71, 3))
    case.send(table_packets(2, [(0, 2)], scale=MATCHED_SCALE))
    case.accumulate()

    case.send_lost(coef_packet(6, [(1000, -1000)] * step))
    case.block.cut()
    case.send(commit_packet())
    case.accumulate()

    case.accumulate()
    case.accumulate()

    case.send_lost(scale_packet(300))
    case.block.cut()
    case.accumulate()
    return case


def case_reset_sweep(step):
    case = Case("reset_sweep", step, snapshots(81, 2))
    running = table_packets(2, [(0, 2)] * 4, scale=MATCHED_SCALE)
    case.send(running)
    case.accumulate()
    case.sweeps = [CONFIG_CORE_POINTS, CONFIG_MGMT_POINTS, RESULT_CORE_POINTS, RESULT_MGMT_POINTS]

    for point in range(CONFIG_CORE_POINTS):
        case.send_lost(scale_packet(900 + point))
        case.block.core_reset()
        case.send(running)
        case.accumulate()

    for point in range(CONFIG_MGMT_POINTS):
        case.send(scale_packet(1100 + point))
        case.send(acq_packet(1) + commit_packet())
        case.send(packet(UNKNOWN_OPCODE, 0, []))
        case.accumulate()

    for point in range(RESULT_CORE_POINTS):
        case.accumulate()
        case.block.core_reset()
        case.send(running)
    case.accumulate()

    for point in range(RESULT_MGMT_POINTS):
        case.accumulate()
        case.accumulate()
    return case


def case_reset_both(step):
    case = Case("reset_both", step, snapshots(91, 4))
    taps = random_taps(92, step)
    case.send(model.config_packets(configuration(step, taps=taps, scale=MATCHED_SCALE, bins=2, spans=[(0, 2)])))
    staging = []
    for lane in range(model.LANES):
        staging += coef_packet(lane, [(0, 0)] * step)
    staging += table_packets(1, [(0, 1)], scale=5, commit=False)
    case.send(staging)
    case.sweeps[0] = len(model.split_packets(staging))
    case.sweeps[1] = 3
    for _ in range(3):
        case.accumulate()
    case.block.core_reset()
    case.send(table_packets(2, [(0, 2)], scale=MATCHED_SCALE))
    case.accumulate()
    return case


def case_dark(step):
    generator = numpy.random.default_rng(101)
    strengths = link_strengths(generator)
    strengths[7] = -strengths[7]
    stored = [snapshot(generator, strengths, dark_lanes=(6,))]
    stored += [snapshot(generator, [0.008] * model.LANES) for _ in range(2)]
    case = Case("dark", step, stored)
    taps = random_taps(102, step)
    taps[5] = lane_taps(generator, step, main=8192)
    config = configuration(step, taps=taps, scale=MATCHED_SCALE, bins=6, spans=[(0, 3), (3, 3)])
    case.send(model.config_packets(config))
    case.accumulate()

    # half the lanes grow and half fade, so the slopes and the tilt saturate both ways
    for growing in (range(4), range(4, 8)):
        taps = []
        for lane in range(model.LANES):
            lane_set = [(0, 0)] * step
            lane_set[step // 2] = (26000 if lane in growing else 9000, 0)
            taps.append(lane_set)
        config = configuration(step, taps=taps, scale=MATCHED_SCALE, bins=4, spans=[(1, 3), (0, 2)])
        case.send(model.config_packets(config))
        case.accumulate()
    return case


def case_abort(step):
    case = Case("abort", step, snapshots(111, 2))
    running = table_packets(2, [(0, 2), (0, 2)], scale=MATCHED_SCALE)
    case.send(running)
    case.accumulate()
    for resets in (1, 2, 1):
        for _ in range(resets):
            case.block.core_reset()
        case.send(running)
        case.accumulate()
    return case


def case_commit_race(step):
    case = Case("commit_race", step, snapshots(121, 2))
    sets = [(MATCHED_SCALE, [(0, 2)]), (1200, [(0, 2), (0, 2)])]
    scale, spans = sets[0]
    case.send(table_packets(2, spans, scale=scale))
    case.sweeps[0] = RACE_POINTS
    for point in range(RACE_POINTS):
        scale, spans = sets[(point + 1) % 2]
        case.send(scale_packet(scale) + spans_packet(spans))
        case.race(commit_packet())

    case.send(scale_packet(500) + spans_packet([(0, 2)] * 3) + commit_packet())
    case.send(scale_packet(1500) + spans_packet([(0, 2)] * 2) + commit_packet())
    case.accumulate()
    case.send(scale_packet(900) + spans_packet([(0, 2)]) + commit_packet() + commit_packet())
    case.accumulate()
    case.send(scale_packet(1300) + spans_packet([(0, 2)] * 2) + commit_packet() + scale_packet(1400) + commit_packet())
    case.accumulate()

    # COMMITs two management cycles apart, so that the second may land while the first one's reload is loading
    case.sweeps[1] = SPACED_POINTS
    case.send(scale_packet(1100) + spans_packet([(0, 2)] * 2))
    for point in range(SPACED_POINTS):
        case.send(commit_packet() * 2)
    case.accumulate()
    return case


def build(step, workload_snapshots):
    return [
        case_short(step),
        case_config(step),
        case_workload(step, workload_snapshots),
        case_stalls(step),
        case_accumulate(step),
        case_core_reset(step),
        case_mgmt_reset(step),
        case_reset_sweep(step),
        case_reset_both(step),
        case_dark(step),
        case_abort(step),
        case_commit_race(step),
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the bench's cases under tests/cases.")
    parser.add_argument("--workload-snapshots", type=int, default=3)
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()
    step = package_step_taps()
    for case in build(step, arguments.workload_snapshots):
        if arguments.only and case.name not in arguments.only:
            continue
        words, packets = case.write()
        print("%-12s %4d cfg words %5d result words %3d packets" % (case.name, len(case.cfg), words, packets))


if __name__ == "__main__":
    main()
