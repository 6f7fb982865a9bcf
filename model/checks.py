"""Model-level design checks"""

import numpy as np

import signals


class Result:
    def __init__(self, name, passed, detail):
        self.name = name
        self.passed = passed
        self.detail = detail

    def __str__(self):
        return f"CHECK {self.name}: {'PASS' if self.passed else 'FAIL'} ({self.detail})"


def image_level(name, z, length, tone_bin, limit_dbc):
    """Worst interleaving image of a coherent tone, in dB relative to the tone."""
    levels, _ = signals.tone_levels(z, length, tone_bin)
    worst = max(levels[b] for b in signals.image_bins(tone_bin, length))
    return Result(name, worst <= limit_dbc, f"worst image {worst:.1f} dBc, limit {limit_dbc:.1f} dBc")


def convergence(name, values, targets, tolerance, unit):
    """Every value within tolerance of its target, and every target's sign reached."""
    errors = [abs(v - t) for v, t in zip(values, targets)]
    worst = max(errors)
    signs = all(np.sign(v) == np.sign(t) for v, t in zip(values, targets) if abs(t) > tolerance)
    detail = (f"values {', '.join(f'{v:.0f}' for v in values)}, targets {', '.join(f'{t:.0f}' for t in targets)}, "
              f"worst error {worst:.0f} {unit}, tolerance {tolerance:.0f} {unit}")
    return Result(name, worst <= tolerance and signs, detail)


def near_zero(name, values, tolerance, unit):
    worst = max(abs(v) for v in values)
    return Result(name, worst <= tolerance, f"values {', '.join(str(v) for v in values)}, "
                  f"largest {worst} {unit}, tolerance {tolerance} {unit}")


def fs4_residual(z_words):
    """Amplitude in LSB of the fs/4 component (cosine and sine patterns) of corrected words."""
    z = np.asarray(z_words, float).reshape(-1, 4) / 16
    mean = z.mean(axis=0)
    cosine = (mean[0] - mean[2]) / 2
    sine = (mean[1] - mean[3]) / 2
    return float(np.hypot(cosine, sine)), float(cosine), float(sine)


def stable_residual(name, residuals, limit):
    """fs/4 residual small after every round and not alternating in sign."""
    amplitudes = [r[0] for r in residuals]
    flips = any(a[1] * b[1] < 0 and abs(a[1]) > limit / 2 and abs(b[1]) > limit / 2
                for a, b in zip(residuals, residuals[1:]))
    detail = (f"residual after each round {', '.join(f'{a:.2f}' for a in amplitudes)} LSB, "
              f"limit {limit:.2f} LSB" + (", sign alternates" if flips else ""))
    return Result(name, max(amplitudes) <= limit and not flips, detail)
