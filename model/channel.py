"""Channel scenarios and Wiener weight sets for the test cases."""

from dataclasses import dataclass

import numpy as np

from chest_model import (CHAINS, LAYERS, SUBCARRIERS, SYMBOLS, TIME_ROW_BASE, WEIGHT_SET_WORDS, tone_order)

SUBCARRIER_SPACING = 120e3
COMB_SPACING = 2 * SUBCARRIER_SPACING
FULL_SCALE = 32767


# Channel

def multipath(rng, delay_span, amplitude, taps=6):
    """Frequency response[chain, layer, subcarrier] of four links, rms amplitude in raw-estimate units.

    Delays are spread evenly around zero, as after timing recovery, with a
    decaying power profile. Each link draws its own taps.
    """
    frequency = (np.arange(SUBCARRIERS) - (SUBCARRIERS - 1) / 2) * SUBCARRIER_SPACING
    response = np.zeros((CHAINS, LAYERS, SUBCARRIERS), dtype=complex)
    for chain in range(CHAINS):
        for layer in range(LAYERS):
            delays = np.sort(rng.uniform(-delay_span / 2, delay_span / 2, taps))
            power = np.exp(-(delays - delays[0]) / max(delay_span, 1e-12) * 2)
            gains = np.sqrt(power / 2) * (rng.standard_normal(taps) + 1j * rng.standard_normal(taps))
            response[chain, layer] = np.exp(-2j * np.pi * np.outer(frequency, delays)) @ gains
    return response * amplitude / np.sqrt(np.mean(np.abs(response) ** 2))


def flat(gains, amplitude):
    """Frequency-flat response with one complex gain per link."""
    response = np.asarray(gains, dtype=complex).reshape(CHAINS, LAYERS, 1)
    return np.repeat(response * amplitude, SUBCARRIERS, axis=2)


def common_phase(rng, walk_degrees, ramp_degrees=(0.0, 0.0)):
    """Common phase error[chain, symbol] in radians: a random walk plus a ramp."""
    steps = rng.normal(0.0, walk_degrees, (CHAINS, SYMBOLS))
    ramp = np.outer(ramp_degrees, np.arange(SYMBOLS))
    start = rng.uniform(-180.0, 180.0, (CHAINS, 1))
    return np.radians(start + np.cumsum(steps, axis=1) + ramp)


def true_channel(response, phase):
    """Channel[symbol, chain, subcarrier, layer] that the estimates should match."""
    rotated = response[None, :, :, :] * np.exp(1j * phase.T)[:, :, None, None]
    return rotated.transpose(0, 1, 3, 2)


# Tone samples

def received(settings, response, phase):
    symbols, subcarriers, pilot_i, pilot_q = tone_order(settings)
    layers = subcarriers & 1
    pilot = pilot_i + 1j * pilot_q
    values = np.empty((len(symbols), CHAINS), dtype=complex)
    for chain in range(CHAINS):
        values[:, chain] = response[chain, layers, subcarriers] * pilot * np.exp(1j * phase[chain, symbols])
    return values


def tone_samples(rng, settings, response, phase, snr_db):
    """Samples[beat, chain, part] of one slot, rounded and clipped as a converter would."""
    values = received(settings, response, phase)
    sigma = np.sqrt(np.mean(np.abs(response) ** 2) / 10 ** (snr_db / 10))
    values = values + sigma * (rng.standard_normal(values.shape) + 1j * rng.standard_normal(values.shape))
    samples = np.stack([np.round(values.real), np.round(values.imag)], axis=2)
    return np.clip(samples, -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)


def full_scale_samples(rng, settings, response, phase, flips=0.1):
    """Samples at full scale in both I and Q, signs from the channel with a few flipped."""
    values = received(settings, response, phase)
    signs = np.stack([values.real >= 0, values.imag >= 0], axis=2)
    signs ^= rng.random(signs.shape) < flips
    return np.where(signs, FULL_SCALE, -FULL_SCALE - 1).astype(np.int64)


def pinned_samples(settings, dmrs_raw, ptrs_raw):
    """Samples whose raw estimates are dmrs_raw on both DM-RS symbols and ptrs_raw[symbol] on a PT-RS symbol.

    A raw estimate (a, b) comes from the sample (a + jb) p of pilot p, since
    p conj(p) is 2. |a| + |b| must stay within 32,767.
    """
    symbols, _, pilot_i, pilot_q = tone_order(settings)
    raw = np.array([dmrs_raw if symbol in (settings.d0, settings.d1) else ptrs_raw[symbol] for symbol in symbols],
                   dtype=np.int64)
    samples = np.stack([raw[:, 0] * pilot_i - raw[:, 1] * pilot_q, raw[:, 0] * pilot_q + raw[:, 1] * pilot_i], axis=1)
    return np.repeat(samples[:, None, :], CHAINS, axis=1)


# Wiener weights

def frequency_rows(delay_span, snr_db):
    """Real four-tap rows q = 0..8 for a flat delay profile of the given span.

    Row q interpolates at (q - 1) / 2 comb points from the window's first
    tap, so rows 0 and 8 extrapolate half a comb point beyond the band.
    """
    def correlation(distance):
        return np.sinc(distance * COMB_SPACING * delay_span)

    taps = np.arange(4)
    matrix = correlation(taps[:, None] - taps[None, :]) + 10 ** (-snr_db / 10) * np.eye(4)
    rows = [np.linalg.solve(matrix, correlation((row - 1) / 2 - taps)) for row in range(9)]
    return np.array(rows)


def time_rows(d0, d1, reach):
    """Linear weights of the two DM-RS symbols, extrapolated at most reach beyond them."""
    position = np.clip((np.arange(SYMBOLS) - d0) / (d1 - d0), -reach, 1 + reach)
    return np.stack([1 - position, position], axis=1)


def quantize(weights):
    return np.clip(np.round(np.asarray(weights) * 256), -512, 511).astype(np.int64)


def set_words(frequency, time):
    words = [0] * WEIGHT_SET_WORDS
    for row, taps in enumerate(frequency):
        words[row] = sum((int(tap) & 0x3FF) << (10 * index) for index, tap in enumerate(taps))
    for symbol, (w0, w1) in enumerate(time):
        words[TIME_ROW_BASE + symbol] = (int(w0) & 0x3FF) | (int(w1) & 0x3FF) << 10
    return words


@dataclass(frozen=True)
class Design:
    delay_span: float
    snr_db: float
    d0: int
    d1: int
    reach: float = 0.5

    def words(self):
        frequency = quantize(frequency_rows(self.delay_span, self.snr_db))
        time = quantize(time_rows(self.d0, self.d1, self.reach))
        return set_words(frequency, time)


def weight_image(sets):
    image = []
    for words in sets:
        image.extend(words)
    return image
