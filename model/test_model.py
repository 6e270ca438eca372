"""Self-test of the reference model: python3 model/test_model.py [--break CHECK]."""

import math
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np

import channel
import chest_model as model
import fixed
import gold
from chest_model import Options, Settings

# A check named here runs on a deliberately wrong input and must then fail.
BREAK = None

WRONG_TABLE = (8192, 4863) + model.ATAN_TABLE[2:]
TRACKING_TABLE = (8000,) + model.ATAN_TABLE[1:]


def half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


# Gold sequence

def test_gold():
    jump = gold.jump_matrix(gold.NC - 1) if BREAK == "gold" else gold.X2_JUMP
    settings = [(0, 0, 0), (13, 79, 65535), (5, 7, 0x03A5), (11, 41, 0x5A5A)]
    for symbol, slot_number, nid in settings:
        init = gold.c_init(symbol, slot_number, nid)
        assert gold.sequence(init, 1584, jump) == gold.direct_sequence(init, 1584), f"c_init {init:#x}"


# Rounding

ROUNDING = [
    (5, 1, 2), (7, 1, 4), (3, 1, 2), (1, 1, 0), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
    (8, 4, 0), (24, 4, 2), (40, 4, 2), (-8, 4, 0), (-24, 4, -2), (-40, 4, -2), (25, 4, 2), (23, 4, 1),
    (384, 8, 2), (640, 8, 2), (-384, 8, -2), (-640, 8, -2), (383, 8, 1), (385, 8, 2),
    (3 << 13, 14, 2), (5 << 13, 14, 2), (-(3 << 13), 14, -2), (17, 0, 17),
]
SATURATION = [
    (65535, 1, 16, 32767), (-65535, 1, 16, -32768), (-65537, 1, 16, -32768), (65533, 1, 16, 32766),
    (1 << 31, 9, 23, (1 << 22) - 1), (-(1 << 31) - 256, 9, 23, -(1 << 22)), (33000, 4, 12, 2047),
    (-32776, 4, 12, -2048), (-32792, 4, 12, -2048),
]


def test_rounding():
    rnd = half_up if BREAK == "rounding" else fixed.rnd
    for value, shift, expected in ROUNDING:
        assert rnd(value, shift) == expected, f"rnd({value}, {shift})"
    values, shifts, expected = zip(*ROUNDING)
    for shift in set(shifts):
        chosen = [index for index, item in enumerate(shifts) if item == shift]
        result = rnd(np.array([values[index] for index in chosen], dtype=np.int64), shift)
        assert list(result) == [expected[index] for index in chosen], f"array rnd by {shift}"
    for value, shift, width, expected in SATURATION:
        assert fixed.sat(rnd(value, shift), width) == expected, f"rs({value}, {shift}, {width})"


# CORDIC

def test_cordic():
    table = WRONG_TABLE if BREAK == "cordic" else model.ATAN_TABLE
    assert model.cs(0, table) == (16384, -4), "cs(0)"

    rng = np.random.default_rng(3)
    angle_error = rotation_error = 0
    for _ in range(3000):
        size = rng.uniform(2 ** 13, 2 ** 14)
        direction = rng.uniform(-math.pi, math.pi)
        vector_x, vector_y = round(size * math.cos(direction)), round(size * math.sin(direction))
        angle, (c, s) = model.vectoring(vector_x, vector_y, table)
        truth = math.atan2(vector_y, vector_x)
        angle_error = max(angle_error, abs(fixed.wrap(angle - round(truth * model.TURN / (2 * math.pi)))))
        rotation_error = max(rotation_error, abs(c - model.UNIT * math.cos(truth)),
                             abs(s - model.UNIT * math.sin(truth)))

    cs_error = 0
    for angle in range(0, model.TURN, 7):
        c, s = model.cs(angle, table)
        truth = 2 * math.pi * angle / model.TURN
        cs_error = max(cs_error, abs(c - model.UNIT * math.cos(truth)), abs(s - model.UNIT * math.sin(truth)))

    print(f"  CORDIC: vectoring angle within {angle_error} LSB, its rotation within {rotation_error:.1f} LSB,"
          f" cs() within {cs_error:.1f} LSB")
    assert angle_error <= 8, "vectoring angle"
    assert rotation_error <= 12, "lockstep rotation"
    assert cs_error <= 12, "rotation of an angle"


# Phase tracking and estimate quality on a flat channel with phase ramps

FLAT_SETTINGS = Settings(2, 11, 3, 0, 17, 0x0123)
RAMPS = (7.0, -11.0)


def flat_run(snr_db, image=None, options=model.DEFAULT):
    rng = np.random.default_rng(11)
    response = channel.flat([[0.8 + 0.3j, -0.4 + 0.7j], [0.2 - 0.9j, 0.6 + 0.6j]], 6000)
    phase = channel.common_phase(rng, 0.0, RAMPS)
    samples = channel.tone_samples(rng, FLAT_SETTINGS, response, phase, snr_db)
    if image is None:
        image = flat_image()
    result = model.run_slot(samples, FLAT_SETTINGS, image, options)
    return result, channel.true_channel(response, phase), phase


def flat_image():
    return channel.Design(100e-9, 35, 2, 11, 0.5).words() + [0] * (7 * model.WEIGHT_SET_WORDS)


def test_tracking():
    options = Options(atan_table=TRACKING_TABLE) if BREAK == "tracking" else model.DEFAULT
    # Noise on the DM-RS sets a common angle offset per chain, so the
    # tracking is judged at high SNR.
    result, _, phase = flat_run(45, options=options)
    worst = 0.0
    for chain in range(model.CHAINS):
        for symbol in range(model.SYMBOLS):
            truth = (phase[chain, symbol] - phase[chain, FLAT_SETTINGS.d0]) * model.TURN / (2 * math.pi)
            worst = max(worst, abs(fixed.wrap(round(result.angle_table[symbol, chain] - truth))))
    print(f"  tracking: ramps {RAMPS} degrees a symbol, worst angle error {worst * 360 / model.TURN:.3f} degrees")
    assert worst * 360 / model.TURN < 0.3, "tracked angles"


def test_quality():
    image = flat_image()
    if BREAK == "quality":
        image[:model.FREQUENCY_ROWS] = channel.set_words(
            channel.quantize(channel.frequency_rows(100e-9, 35) / 2), [])[:model.FREQUENCY_ROWS]
    result, truth, _ = flat_run(30, image)
    estimates = result.estimates[..., 0] + 1j * result.estimates[..., 1]
    evm = np.sqrt(np.mean(np.abs(16 * estimates - truth) ** 2) / np.mean(np.abs(truth) ** 2))
    print(f"  quality: EVM of the estimates {100 * evm:.2f} % at 30 dB SNR")
    assert evm < 0.03, "estimate EVM"


# Accumulator bound at full scale

def test_bound():
    options = Options(product_shift=0, product_width=40) if BREAK == "bound" else model.DEFAULT
    rng = np.random.default_rng(6)
    settings = Settings(2, 11, 0, 0, 3, 0x0042)
    response = channel.multipath(rng, 100e-9, 1.0)
    phase = channel.common_phase(rng, 2.0)
    samples = channel.full_scale_samples(rng, settings, response, phase, flips=0.0)
    assert np.all((samples == 32767) | (samples == -32768)), "full-scale tones"
    result = model.run_slot(samples, settings, flat_image(), options)
    largest = max(result.pass1.largest_sum, result.pass2.largest_sum)
    print(f"  bound: largest phase sum at full scale {largest} = {largest / 2 ** 29:.3f} of 2^29")
    assert largest < model.SUM_LIMIT


# Output clipping

CLIPPING = [
    (32767, True), (32761, True), (32760, True), (32759, False), (32752, False), (32745, False),
    (32744, False), (0, False), (-32759, False), (-32760, False), (-32761, False), (-32768, False),
]


def rail_count(values):
    """The count a monitor behind the clip would give: estimates at either rail."""
    estimates = fixed.rs(np.asarray(values, dtype=np.int64), 4, 12)
    return int(np.count_nonzero((estimates == 2047) | (estimates == -2048)))


def test_saturation():
    count = rail_count if BREAK == "saturation" else model.saturated
    for value, clipped in CLIPPING:
        assert count([value]) == int(clipped), f"clipping of {value}"
    values, flags = zip(*CLIPPING)
    assert count(values) == sum(flags), "count of the table"

    # Values before the output rounding are 16-bit, so exactly those of
    # 32,760 and more clip, and every one of them leaves as 2047.
    rng = np.random.default_rng(7)
    settings = Settings(2, 11, 1, 0, 5, 0x0077)
    response = channel.multipath(rng, 150e-9, 1.0)
    phase = channel.common_phase(rng, 2.0)
    samples = channel.full_scale_samples(rng, settings, response, phase)
    result = model.run_slot(samples, settings, flat_image())
    values = result.values
    above = values >= 32760
    total = count(values)
    print(f"  saturation: {total} of {values.size} values clipped in a full-scale slot, "
          f"{int(np.count_nonzero(values == 32760))} of them ties at 32,760")
    assert values.min() >= -32768 and values.max() <= 32767, "values before the output rounding"
    assert total == int(np.count_nonzero(above)) > 0, "count of a slot"
    assert np.all(result.estimates[above] == 2047), "estimates of clipped values"
    assert int(result.saturated_by_beat()[-1]) == total, "running count at the last beat"


# SAT_COUNT_NEW after each slot

def loads_if_counted(result):
    """A flag that follows the count instead of the load."""
    return result is not None and result.saturated() > 0


def test_count_new():
    loads = loads_if_counted if BREAK == "count_new" else model.loads_count
    rng = np.random.default_rng(12)
    response = channel.flat([[0.8 + 0.3j, -0.4 + 0.7j], [0.2 - 0.9j, 0.6 + 0.6j]], 3000)
    phase = channel.common_phase(rng, 1.0)
    data = model.pack_tones(channel.tone_samples(rng, FLAT_SETTINGS, response, phase, 30))

    # A completed slot without a clipped value, one cut by an early tone_last
    # and one without tone_last, whose beats are then discarded to the next one.
    tones = [(index == model.SLOT_BEATS - 1, word) for index, word in enumerate(data)]
    tones += [(index == 999, word) for index, word in enumerate(data[:1000])]
    tones += [(False, word) for word in data] + [(index == 59, word) for index, word in enumerate(data[:60])]
    settings = [FLAT_SETTINGS] * 3
    _, kinds, results = model.estimate_stream(tones, settings, flat_image())
    assert kinds == [model.NORMAL, model.EARLY_LAST, model.LATE_LAST], f"slot kinds {kinds}"
    assert results[0].saturated() == 0, "the completed slot clips no value"

    flags = [int(loads(result)) for result in results]
    words = [model.saturation_word(result) >> 52 for result in results]
    print(f"  count_new: SAT_COUNT loads after the slots {flags}, saturation.hex bit 52 {words}")
    assert flags == [1, 0, 0], "SAT_COUNT loads after a completed slot only"
    assert words == flags, "bit 52 of saturation.hex"


CHECKS = {"gold": test_gold, "rounding": test_rounding, "cordic": test_cordic,
          "tracking": test_tracking, "quality": test_quality, "bound": test_bound,
          "saturation": test_saturation, "count_new": test_count_new}


def main():
    global BREAK
    if len(sys.argv) == 3 and sys.argv[1] == "--break" and sys.argv[2] in CHECKS:
        BREAK = sys.argv[2]
    elif len(sys.argv) != 1:
        print(f"usage: test_model.py [--break {'|'.join(CHECKS)}]")
        return 2

    failed = []
    for name, check in CHECKS.items():
        try:
            check()
            print(f"PASS {name}")
        except (AssertionError, OverflowError) as error:
            print(f"FAIL {name}: {error}")
            failed.append(name)
    print("model self-test " + ("failed: " + ", ".join(failed) if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
