"""Bit-exact reference model of the Dioptase-CHEST channel estimator."""

import argparse
from dataclasses import dataclass, field
from functools import lru_cache
from pathlib import Path
import sys

import numpy as np

import gold
from fixed import check_range, cmul, conj, crs, rnd, rs, signed, wrap

SUBCARRIERS = 1584
COMB_POINTS = 792
SYMBOLS = 14
CHAINS = 2
LAYERS = 2
PTRS_SYMBOLS = 12
PTRS_TONES = 33
PTRS_BEATS = 2 * PTRS_TONES
SLOT_BEATS = 2 * SUBCARRIERS + PTRS_SYMBOLS * PTRS_BEATS
ESTIMATE_BEATS = SYMBOLS * CHAINS * SUBCARRIERS

DMRS_WORDS = 198
PTRS_GROUP_WORDS = 9
FILTERED_BASE = 216
FILTERED_CHAIN_WORDS = 17
WEIGHT_SET_WORDS = 32
FREQUENCY_ROWS = 9
TIME_ROW_BASE = 16

UNIT = 16384
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
CORDIC_START = 39797
HALF_TURN = 32768
TURN = 65536
SUM_LIMIT = 1 << 29
OUTPUT_SHIFT = 4
OUTPUT_WIDTH = 12


@dataclass(frozen=True)
class Settings:
    d0: int
    d1: int
    offset: int
    weight_set: int
    slot_number: int
    nid: int

    def ptrs_symbols(self):
        return [symbol for symbol in range(SYMBOLS) if symbol not in (self.d0, self.d1)]


# Deliberately wrong arithmetic is selected here by the self-test only.
@dataclass(frozen=True)
class Options:
    atan_table: tuple = ATAN_TABLE
    product_shift: int = 9
    product_width: int = 23


DEFAULT = Options()


# Tone order and pilots

@lru_cache(maxsize=64)
def tone_order(settings):
    """Per beat of a slot: symbol, subcarrier, pilot I and pilot Q."""
    symbols, subcarriers, pilot_i, pilot_q = [], [], [], []
    for symbol in range(SYMBOLS):
        init = gold.c_init(symbol, settings.slot_number, settings.nid)
        if symbol in (settings.d0, settings.d1):
            sequence = gold.pilots(init, COMB_POINTS)
            beats = [(k, sequence[k >> 1]) for k in range(SUBCARRIERS)]
        else:
            sequence = gold.pilots(init, PTRS_BEATS)
            beats = [(48 * (t >> 1) + 2 * settings.offset + (t & 1), sequence[t]) for t in range(PTRS_BEATS)]
        for subcarrier, (real, imaginary) in beats:
            symbols.append(symbol)
            subcarriers.append(subcarrier)
            pilot_i.append(real)
            pilot_q.append(imaginary)
    return tuple(np.array(values, dtype=np.int64) for values in (symbols, subcarriers, pilot_i, pilot_q))


def unpack_tones(data):
    """Tone words to samples[beat, chain, part] with part 0 = I, 1 = Q."""
    words = np.array(data, dtype=np.uint64)
    fields = [(words >> np.uint64(16 * index)) & np.uint64(0xFFFF) for index in range(4)]
    samples = np.stack(fields, axis=1).astype(np.int64).reshape(-1, CHAINS, 2)
    return samples - (samples >= 0x8000) * 0x10000


def pack_tones(samples):
    fields = (samples.reshape(-1, 4) & 0xFFFF).astype(np.uint64)
    words = np.zeros(len(fields), dtype=np.uint64)
    for index in range(4):
        words |= fields[:, index] << np.uint64(16 * index)
    return [int(word) for word in words]


# Raw estimates

def raw_estimates(samples, settings):
    """Least-squares estimates of one slot: dmrs[r, l, d] and ptrs[p, r, l], each (I, Q)."""
    symbols, _, pilot_i, pilot_q = tone_order(settings)
    dmrs, ptrs = {}, {}
    for chain in range(CHAINS):
        y_i, y_q = samples[:, chain, 0], samples[:, chain, 1]
        raw_i = rs(y_i * pilot_i + y_q * pilot_q, 1, 16, "raw")
        raw_q = rs(y_q * pilot_i - y_i * pilot_q, 1, 16, "raw")

        for d, symbol in enumerate((settings.d0, settings.d1)):
            beats = symbols == symbol
            for layer in range(LAYERS):
                dmrs[chain, layer, d] = (raw_i[beats][layer::2], raw_q[beats][layer::2])

        for p, symbol in enumerate(settings.ptrs_symbols()):
            beats = symbols == symbol
            for layer in range(LAYERS):
                ptrs[p, chain, layer] = (raw_i[beats][layer::2], raw_q[beats][layer::2])
    return dmrs, ptrs


# Storage

def pack_word(values):
    word = 0
    for slot, (real, imaginary) in enumerate(values):
        word |= ((int(real) & 0xFFFF) | (int(imaginary) & 0xFFFF) << 16) << (32 * slot)
    return word


def unpack_value(word, slot):
    return signed(word >> (32 * slot), 16), signed(word >> (32 * slot + 16), 16)


class Memories:
    """Word images of the eight DM-RS SRAMs and the PT-RS SRAM."""

    def __init__(self):
        self.dmrs = {(r, l, d): [0] * 256 for r in range(CHAINS) for l in range(LAYERS) for d in range(2)}
        self.ptrs = [0] * 256

    def write_dmrs(self, chain, layer, d, values):
        memory = self.dmrs[chain, layer, d]
        for word in range(DMRS_WORDS):
            points = range(4 * word, 4 * word + 4)
            memory[word] = pack_word([(values[0][n], values[1][n]) for n in points])

    def read_dmrs(self, chain, layer, d):
        memory = self.dmrs[chain, layer, d]
        values = [unpack_value(memory[n >> 2], n & 3) for n in range(COMB_POINTS)]
        return tuple(np.array(part, dtype=np.int64) for part in zip(*values))

    def write_ptrs_raw(self, p, chain, layers):
        base = PTRS_GROUP_WORDS * (2 * p + chain)
        for word in range(PTRS_GROUP_WORDS):
            slots = [(0, 0)] * 8
            for m in range(4 * word, min(4 * word + 4, PTRS_TONES)):
                for layer in range(LAYERS):
                    slots[2 * (m & 3) + layer] = (layers[layer][0][m], layers[layer][1][m])
            self.ptrs[base + word] = pack_word(slots)

    def write_filtered(self, filtered):
        for chain in range(CHAINS):
            for word in range(FILTERED_CHAIN_WORDS):
                slots = [(0, 0)] * 8
                for m in range(2 * word, min(2 * word + 2, PTRS_TONES)):
                    for layer in range(LAYERS):
                        for d in range(2):
                            values = filtered[chain, layer, d]
                            slots[4 * (m & 1) + 2 * layer + d] = (values[0][m], values[1][m])
                self.ptrs[FILTERED_BASE + FILTERED_CHAIN_WORDS * chain + word] = pack_word(slots)

    # Both readers return a group's 66 values in product order, tone by tone
    # and layer 0 before layer 1.
    def read_ptrs_raw(self, p, chain):
        base = PTRS_GROUP_WORDS * (2 * p + chain)
        values = [unpack_value(self.ptrs[base + (m >> 2)], 2 * (m & 3) + layer)
                  for m in range(PTRS_TONES) for layer in range(LAYERS)]
        return tuple(np.array(part, dtype=np.int64) for part in zip(*values))

    def read_filtered(self, chain, d):
        base = FILTERED_BASE + FILTERED_CHAIN_WORDS * chain
        values = [unpack_value(self.ptrs[base + (m >> 1)], 4 * (m & 1) + 2 * layer + d)
                  for m in range(PTRS_TONES) for layer in range(LAYERS)]
        return tuple(np.array(part, dtype=np.int64) for part in zip(*values))


# Weights

@dataclass
class Weights:
    frequency: np.ndarray
    time: list


def read_weights(image, weight_set):
    base = WEIGHT_SET_WORDS * weight_set
    frequency = np.array([[signed(image[base + row] >> (10 * tap), 10) for tap in range(4)]
                          for row in range(FREQUENCY_ROWS)], dtype=np.int64)
    time = [(signed(image[base + TIME_ROW_BASE + symbol], 10), signed(image[base + TIME_ROW_BASE + symbol] >> 10, 10))
            for symbol in range(SYMBOLS)]
    return Weights(frequency, time)


# Wiener filter

def filter_window(positions):
    """Window start b and frequency row q for positions x = k - l."""
    base = np.clip(positions // 2 - 1, 0, COMB_POINTS - 4)
    return base, positions - 2 * base + 1


def wiener(raw, positions, frequency):
    base, row = filter_window(positions)
    taps = frequency[row]
    points = base[:, None] + np.arange(4)
    return tuple(rs((taps * part[points]).sum(axis=1), 8, 16, "filter") for part in raw)


def filter_pass(memories, settings, weights):
    positions = 2 * (24 * np.arange(PTRS_TONES) + settings.offset)
    filtered = {}
    for chain in range(CHAINS):
        for layer in range(LAYERS):
            for d in range(2):
                filtered[chain, layer, d] = wiener(memories.read_dmrs(chain, layer, d), positions, weights.frequency)
    memories.write_filtered(filtered)
    return filtered


# Estimate chain, shared by the joint passes and the output pass

def estimate_chain(filtered, rotations, time_weights, phase):
    derotated = [crs(cmul(value, rotation), 14, 16, "derotate") for value, rotation in zip(filtered, rotations)]
    w0, w1 = time_weights
    interpolated = tuple(rs(w0 * first + w1 * second, 8, 16, "time")
                         for first, second in zip(derotated[0], derotated[1]))
    return crs(cmul(interpolated, phase), 14, 16, "reapply")


# CORDIC

def vectoring(vector_x, vector_y, table=ATAN_TABLE):
    """Angle of (X, Y) and its rotation, from one pass of direction bits."""
    x, y, z = 8 * vector_x, 8 * vector_y, 0
    c, s = CORDIC_START, 0
    if x < 0:
        x, y, z = -x, -y, HALF_TURN
        c = -CORDIC_START

    for i, step in enumerate(table):
        if y >= 0:
            x, y, z = x + rnd(y, i, "vectoring"), y - rnd(x, i, "vectoring"), z + step
            c, s = c - rnd(s, i, "lockstep"), s + rnd(c, i, "lockstep")
        else:
            x, y, z = x - rnd(y, i, "vectoring"), y + rnd(x, i, "vectoring"), z - step
            c, s = c + rnd(s, i, "lockstep"), s - rnd(c, i, "lockstep")
        check_range(x, 20, "vectoring x")
        check_range(y, 20, "vectoring y")
        check_range(c, 19, "lockstep c")
        check_range(s, 19, "lockstep s")

    return z % TURN, (rs(c, 2, 16, "lockstep"), rs(s, 2, 16, "lockstep"))


def cs(angle, table=ATAN_TABLE):
    """Rotation (cos, sin) of a 16-bit angle, 16384 being 1.0."""
    angle %= TURN
    z, c, s = wrap(angle), CORDIC_START, 0
    if (angle >> 15 & 1) != (angle >> 14 & 1):
        z, c = wrap(angle - HALF_TURN), -CORDIC_START

    for i, step in enumerate(table):
        if z >= 0:
            c, s, z = c - rnd(s, i, "cs"), s + rnd(c, i, "cs"), z - step
        else:
            c, s, z = c + rnd(s, i, "cs"), s - rnd(c, i, "cs"), z + step
        check_range(c, 19, "cs c")
        check_range(s, 19, "cs s")

    return rs(c, 2, 16, "cs"), rs(s, 2, 16, "cs")


# Joint passes

def normalize(total):
    length = max(abs(total[0]), abs(total[1])).bit_length()
    shift = max(0, length - 14)
    return rnd(total[0], shift, "normalize"), rnd(total[1], shift, "normalize")


@dataclass
class Group:
    symbol: int
    chain: int
    total: tuple
    vector: tuple
    angle: int
    rotation: tuple
    theta: int
    registers: tuple


@dataclass
class JointPass:
    angles: dict
    groups: list
    largest_sum: int


def joint_pass(memories, settings, start_phase, time_weights, options=DEFAULT):
    table = options.atan_table
    theta = [0] * CHAINS
    registers = {}
    for chain in range(CHAINS):
        registers[chain, 0] = cs(0, table)
        registers[chain, 1] = cs(-start_phase[chain], table)
    angles, groups, largest = {}, [], 0

    for p, symbol in enumerate(settings.ptrs_symbols()):
        for chain in range(CHAINS):
            filtered = [memories.read_filtered(chain, d) for d in range(2)]
            rotations = (registers[chain, 0], registers[chain, 1])
            estimate = estimate_chain(filtered, rotations, time_weights(symbol), (UNIT, 0))

            raw = memories.read_ptrs_raw(p, chain)
            products = crs(cmul(raw, conj(estimate)), options.product_shift, options.product_width, "product")

            # Products enter the sum two a cycle, so every running sum is checked.
            running = [np.cumsum(part) for part in products]
            largest = max(largest, *(int(np.abs(part).max()) for part in running))
            if largest >= SUM_LIMIT:
                raise OverflowError(f"phase sum reaches {largest} at symbol {symbol} chain {chain}, limit 2^29")
            total = (int(running[0][-1]), int(running[1][-1]))

            vector = normalize(total)
            angle, rotation = vectoring(*vector, table)
            theta[chain] = (theta[chain] + angle) % TURN
            angles[symbol, chain] = theta[chain]
            for d in range(2):
                registers[chain, d] = crs(cmul(registers[chain, d], rotation), 14, 16, "update")
            groups.append(Group(symbol, chain, total, vector, angle, rotation, theta[chain],
                                (registers[chain, 0], registers[chain, 1])))

    return JointPass(angles, groups, largest)


def dmrs_phase(angles, settings, chain):
    below = settings.d1 - 1 if settings.d1 - 1 != settings.d0 else None
    above = settings.d1 + 1 if settings.d1 + 1 < SYMBOLS else None
    if below is not None and above is not None:
        step = wrap(angles[above, chain] - angles[below, chain])
        return (angles[below, chain] + rnd(step, 1, "phase")) % TURN
    if below is not None:
        return angles[below, chain]
    if above is not None:
        return angles[above, chain]
    return 0


# Output pass

def clipped(values):
    """Where the output rounding rs(v, 4, 12) clips, that is, where rnd(v, 4) lies outside 12 bits."""
    rounded = rnd(np.asarray(values, dtype=np.int64), OUTPUT_SHIFT)
    limit = 1 << (OUTPUT_WIDTH - 1)
    return (rounded >= limit) | (rounded < -limit)


def saturated(values):
    return int(np.count_nonzero(clipped(values)))


def output_pass(memories, settings, weights, table, options=DEFAULT):
    """Estimates[symbol, chain, subcarrier, lane, part] as 12-bit values, and the 16-bit values before rounding."""
    atan = options.atan_table
    estimates = np.zeros((SYMBOLS, CHAINS, SUBCARRIERS, LAYERS, 2), dtype=np.int64)
    values = np.zeros_like(estimates)
    for chain in range(CHAINS):
        rotations = (cs(0, atan), cs(-table[settings.d1, chain], atan))
        for lane in range(LAYERS):
            positions = np.arange(SUBCARRIERS) - lane
            filtered = [wiener(memories.read_dmrs(chain, lane, d), positions, weights.frequency) for d in range(2)]
            for symbol in range(SYMBOLS):
                phase = cs(table[symbol, chain], atan)
                value = estimate_chain(filtered, rotations, weights.time[symbol], phase)
                for part in range(2):
                    values[symbol, chain, :, lane, part] = value[part]
                    estimates[symbol, chain, :, lane, part] = rs(value[part], OUTPUT_SHIFT, OUTPUT_WIDTH, "output")
    return estimates, values


def estimate_words(estimates):
    fields = (estimates.reshape(-1, 4) & 0xFFF).astype(np.int64)
    words = fields[:, 0] | fields[:, 1] << 12 | fields[:, 2] << 24 | fields[:, 3] << 36
    words[ESTIMATE_BEATS - 1] |= 1 << 48
    return [int(word) for word in words]


# One slot

@dataclass
class SlotResult:
    settings: Settings
    raw_dmrs: dict
    raw_ptrs: dict
    memories: Memories
    filtered: dict
    pass1: JointPass
    phase1: list
    pass2: JointPass
    phase2: list
    angle_table: dict
    estimates: np.ndarray = field(repr=False)
    values: np.ndarray = field(repr=False)

    def words(self):
        return estimate_words(self.estimates)

    # SAT_COUNT and STATUS.EST_SATURATED after the slot
    def saturated(self):
        return saturated(self.values)

    def sets_saturated_flag(self):
        return self.saturated() > 0

    def saturated_by_beat(self):
        """Running count of clipped values at the end of every estimate beat, in stream order."""
        return np.cumsum(clipped(self.values).reshape(ESTIMATE_BEATS, -1).sum(axis=1))

    def clipping_stretch(self):
        """First beat and length of the longest run of beats that each hold a clipped value."""
        beats = clipped(self.values).reshape(ESTIMATE_BEATS, -1).any(axis=1)
        edges = np.flatnonzero(np.diff(np.concatenate(([0], beats.astype(np.int8), [0]))))
        if len(edges) == 0:
            return 0, 0
        starts, ends = edges[0::2], edges[1::2]
        longest = int(np.argmax(ends - starts))
        return int(starts[longest]), int(ends[longest] - starts[longest])


def loads_count(result):
    """Whether SAT_COUNT loads after the slot, which sets STATUS.SAT_COUNT_NEW.

    Every completed slot loads, a count of zero included. A slot dropped for
    framing has no estimates and loads nothing.
    """
    return result is not None


def saturation_word(result):
    """A line of saturation.hex: the load flag in bit 52, SAT_COUNT after the slot in bits 51:32, its clipping stretch below.

    The stretch is the slot's longest run of beats that each hold a clipped
    value, first beat in bits 31:16 and length in bits 15:0. A dropped slot
    has no estimates and gives zero.
    """
    if not loads_count(result):
        return 0
    first, beats = result.clipping_stretch()
    return 1 << 52 | result.saturated() << 32 | first << 16 | beats


def run_slot(samples, settings, image, options=DEFAULT):
    weights = read_weights(image, settings.weight_set)
    raw_dmrs, raw_ptrs = raw_estimates(samples, settings)

    memories = Memories()
    for (chain, layer, d), values in raw_dmrs.items():
        memories.write_dmrs(chain, layer, d, values)
    for p in range(PTRS_SYMBOLS):
        for chain in range(CHAINS):
            memories.write_ptrs_raw(p, chain, [raw_ptrs[p, chain, layer] for layer in range(LAYERS)])

    filtered = filter_pass(memories, settings, weights)

    pass1 = joint_pass(memories, settings, [0, 0], lambda symbol: (256, 0), options)
    phase1 = [dmrs_phase(pass1.angles, settings, chain) for chain in range(CHAINS)]
    pass2 = joint_pass(memories, settings, phase1, lambda symbol: weights.time[symbol], options)
    phase2 = [dmrs_phase(pass2.angles, settings, chain) for chain in range(CHAINS)]

    table = dict(pass2.angles)
    for chain in range(CHAINS):
        table[settings.d0, chain] = 0
        table[settings.d1, chain] = phase2[chain]

    estimates, values = output_pass(memories, settings, weights, table, options)
    return SlotResult(settings, raw_dmrs, raw_ptrs, memories, filtered, pass1, phase1, pass2, phase2, table,
                      estimates, values)


# Tone stream framing

NORMAL, EARLY_LAST, LATE_LAST = 0, 1, 2


def frame_slots(lasts):
    """Split a stream by tone_last as the intake does: (kind, first beat, beats) per slot."""
    slots = []
    position = 0
    while position < len(lasts):
        length = 0
        while True:
            if position + length == len(lasts):
                raise ValueError(f"tone stream ends inside the slot that starts at beat {position}")
            length += 1
            if lasts[position + length - 1] or length == SLOT_BEATS:
                break

        if lasts[position + length - 1]:
            slots.append((NORMAL if length == SLOT_BEATS else EARLY_LAST, position, length))
            position += length
            continue

        # A slot without tone_last on its last beat is dropped, and so is
        # everything up to and including the next tone_last.
        slots.append((LATE_LAST, position, length))
        position += length
        while position < len(lasts) and not lasts[position]:
            position += 1
        if position == len(lasts):
            raise ValueError("tone stream ends while beats are discarded after a late tone_last")
        position += 1
    return slots


def estimate_stream(tones, settings, image, options=DEFAULT):
    """Estimate words, slot kinds and slot results for a tone stream of (last, data) beats."""
    lasts = [last for last, _ in tones]
    samples = unpack_tones([data for _, data in tones])
    slots = frame_slots(lasts)
    if len(slots) != len(settings):
        raise ValueError(f"{len(slots)} slots in the stream but {len(settings)} settings")

    words, kinds, results = [], [], []
    for (kind, first, length), slot_settings in zip(slots, settings):
        kinds.append(kind)
        if kind != NORMAL:
            results.append(None)
            continue
        result = run_slot(samples[first:first + length], slot_settings, image, options)
        results.append(result)
        words.extend(result.words())
    return words, kinds, results


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def settings_from_word(word):
    return Settings(d0=word & 0xF, d1=word >> 4 & 0xF, offset=word >> 8 & 0x7, weight_set=word >> 12 & 0x7,
                    slot_number=word >> 16 & 0x7F, nid=word >> 24 & 0xFFFF)


def print_groups(name, joint, phase):
    print(f"  {name}: phase of d1 {phase}, largest sum {joint.largest_sum}")
    for group in joint.groups:
        print(f"    s{group.symbol:2d} r{group.chain} S=({group.total[0]:10d},{group.total[1]:10d})"
              f" XY=({group.vector[0]:6d},{group.vector[1]:6d}) z={group.angle:5d}"
              f" E=({group.rotation[0]:6d},{group.rotation[1]:6d}) theta={group.theta:5d}"
              f" Rd0={group.registers[0]} Rd1={group.registers[1]}")


# Rerun a case folder from its files and compare with its estimates.
def main():
    parser = argparse.ArgumentParser(description="Rerun a test case and compare with its estimates.")
    parser.add_argument("case", type=Path)
    parser.add_argument("--groups", action="store_true", help="print every joint-pass group")
    arguments = parser.parse_args()

    sizes = read_hex(arguments.case / "sizes.hex")
    settings = [settings_from_word(word) for word in read_hex(arguments.case / "slots.hex")]
    image = read_hex(arguments.case / "weights.hex")
    tones = [(word >> 64, word & ((1 << 64) - 1)) for word in read_hex(arguments.case / "tones.hex")]
    expected = read_hex(arguments.case / "estimates.hex")
    expected_kinds = read_hex(arguments.case / "slot_kind.hex")
    expected_saturation = read_hex(arguments.case / "saturation.hex")

    words, kinds, results = estimate_stream(tones, settings, image)
    for index, result in enumerate(results):
        clipped_values = result.saturated() if result is not None else 0
        print(f"slot {index}: kind {kinds[index]} {settings[index]}, {clipped_values} values clipped")
        if result is not None and arguments.groups:
            print_groups("pass 1", result.pass1, result.phase1)
            print_groups("pass 2", result.pass2, result.phase2)

    problems = []
    if sizes[:3] != [len(settings), len(tones), len(words)]:
        problems.append(f"sizes {sizes[:3]} against {[len(settings), len(tones), len(words)]}")
    if kinds != expected_kinds:
        problems.append(f"slot kinds {expected_kinds} against {kinds}")
    saturation = [saturation_word(result) for result in results]
    if saturation != expected_saturation:
        problems.append(f"saturation words {[hex(word) for word in expected_saturation]} against "
                        f"{[hex(word) for word in saturation]}")
    mismatches = [index for index, (a, b) in enumerate(zip(words, expected)) if a != b]
    if len(words) != len(expected) or mismatches:
        first = mismatches[0] if mismatches else min(len(words), len(expected))
        problems.append(f"{len(mismatches)} estimate mismatches, first at beat {first}")
    for problem in problems:
        print("MISMATCH", problem)
    print("case agrees with the model" if not problems else "case disagrees with the model")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
