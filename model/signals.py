"""Converter stimulus"""

import numpy as np


class Converter:
    """Four-way interleaved 12-bit converter with per-channel mismatch and periodic spurs.

    Tones are (frequency in cycles per sample, amplitude in LSB, phase). Spurs are (bin, amplitude,
    phase) at bin/512 cycles per sample. Channel k samples at n + skew[k].
    """

    def __init__(self, tones=(), skews=(0, 0, 0, 0), gains=(0, 0, 0, 0), offsets=(0, 0, 0, 0),
                 spurs=(), noise=0.0, seed=0):
        self.tones = list(tones)
        self.skews = np.array(skews, float)
        self.gains = np.array(gains, float)
        self.offsets = np.array(offsets, float)
        self.spurs = list(spurs)
        self.noise = noise
        self.seed = seed

    def samples(self, count, first=0):
        n = np.arange(first, first + count)
        channel = n % 4
        time = n + self.skews[channel]
        x = np.zeros(count)
        for frequency, amplitude, phase in self.tones:
            x += amplitude * np.cos(2 * np.pi * frequency * time + phase)
        x *= 1 + self.gains[channel]
        x += self.offsets[channel]
        for index, amplitude, phase in self.spurs:
            x += amplitude * np.cos(2 * np.pi * index * n / 512 + phase)
        if self.noise:
            x += self.noise * np.random.default_rng(self.seed).standard_normal(count)
        return np.clip(np.round(x), -2048, 2047).astype(int)


def coherent_tones(indices, amplitudes, seed):
    """Tones at index/1024 cycles per sample with seeded phases."""
    rng = np.random.default_rng(seed)
    if np.isscalar(amplitudes):
        amplitudes = [amplitudes] * len(indices)
    return [(index / 1024, amplitude, rng.uniform(0, 2 * np.pi)) for index, amplitude in zip(indices, amplitudes)]


def skews_for(coefficients):
    """Channel skews (in samples) whose ideal timing coefficients are c1, c2, c3 (Q0.15)."""
    c1, c2, c3 = coefficients
    estimates = [2 * c1 + c3, -2 * c2 - c3, -2 * c1 + c3, 2 * c2 - c3]
    return [value / 32768 for value in estimates]


def coefficients_for(skews):
    r = [value * 32768 for value in skews]
    return [(r[0] - r[2]) / 4, (r[3] - r[1]) / 4, (r[0] + r[2] - r[1] - r[3]) / 4]


def spur_weights(amplitude, phase):
    """Ideal cosine and sine weights (Q12.11) of a spur amplitude*cos(2 pi k n / 512 + phase)."""
    return amplitude * np.cos(phase) * 2048, -amplitude * np.sin(phase) * 2048


def tone_levels(z, length, index):
    """Amplitude spectrum in dB relative to the tone at FFT bin index, over the last length samples."""
    segment = np.asarray(z[-length:], float)
    spectrum = np.abs(np.fft.rfft(segment)) / (length / 2)
    return 20 * np.log10(np.maximum(spectrum, 1e-12) / spectrum[index]), spectrum


def image_bins(index, length):
    """FFT bins of the interleaving images of a tone at bin index for four channels."""
    images = set()
    for m in range(1, 4):
        for sign in (1, -1):
            b = (sign * index + m * length // 4) % length
            images.add(min(b, length - b))
    images.discard(index)
    return sorted(images)
