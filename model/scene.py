"""Synthetic corner-turned range-FFT samples.

The range FFT is taken over FAST_SAMPLES fast-time samples with the time
origin at the first sample and the usual exp(-j 2 pi k n / N) kernel, on a
positive beat frequency. A point target at range position u (in bins) then
gives bin k the phase pi (u - k) (N - 1) / N, so the phase turns by about
pi from one range bin to the next.
"""

import numpy as np

from vu_model import CHIRPS

FAST_SAMPLES = 2048


def dirichlet(offset):
    """sum over n of exp(j 2 pi offset n / N), N = FAST_SAMPLES."""
    n = FAST_SAMPLES
    offset = np.asarray(offset, dtype=np.float64)
    phase = np.exp(1j * np.pi * offset * (n - 1) / n)
    denominator = np.sin(np.pi * offset / n)
    small = np.abs(denominator) < 1e-12
    ratio = np.where(small, n, np.sin(np.pi * offset) / np.where(small, 1.0, denominator))
    return phase * ratio


def range_response(offset, window="hann"):
    """Range-FFT response at offset = u - k, normalised to 1 at offset 0."""
    if window == "rect":
        return dirichlet(offset) / FAST_SAMPLES
    # periodic Hann window
    total = 0.5 * dirichlet(offset) - 0.25 * dirichlet(offset - 1) - 0.25 * dirichlet(offset + 1)
    return total / (0.5 * FAST_SAMPLES)


def target(bins, position, velocity, doppler, amplitude, phase=0.0, window="hann"):
    """Complex samples (bins x chirps) of one point target.

    position is the range in bins at chirp 64, velocity the range walk in
    bins per chirp, doppler the Doppler bin (may be fractional).
    """
    chirp = np.arange(CHIRPS)
    place = position + velocity * (chirp - 64)
    offset = place[None, :] - np.arange(bins)[:, None]
    rotation = np.exp(1j * (2 * np.pi * doppler * chirp / CHIRPS + phase))
    return amplitude * range_response(offset, window) * rotation[None, :]


def tone(doppler, phase, amplitude=32767.0 * np.sqrt(2)):
    """Doppler tone of one bin, components clipped at full scale."""
    chirp = np.arange(CHIRPS)
    return amplitude * np.exp(1j * (2 * np.pi * doppler * chirp / CHIRPS + phase))


def noise(rng, bins, sigma):
    shape = (bins, CHIRPS)
    return sigma * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def quantise(values):
    """Rounds to 16-bit I and Q with saturation."""
    values = np.asarray(values)
    value_i = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    value_q = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return value_i, value_q


def walk_bins(walk):
    """Range walk in bins per chirp for one unit of fold."""
    return walk / 65536.0
