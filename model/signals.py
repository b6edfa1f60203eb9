import math
import random

from model.engine import noise_words, COVARIANCE_FRAC_BITS
from model.projection import SAMPLES, samples_to_beats

FRAME_RATE_HZ = 200e3
# The coefficients use 12 of their 16 bits, which keeps z of a large mode near
# 2^12, where the engine's covariance formats still hold an unknown rotation.
COEFFICIENT_PEAK = 2047
# projection gain from a probe amplitude to z, for the unscaled geometry
PROJECTION_GAIN = COEFFICIENT_PEAK * SAMPLES / 2 / (1 << 14)


class Mode:
    def __init__(self, slot, amplitude, omega, gamma, phase):
        self.slot = slot
        self.amplitude = amplitude
        self.omega = omega
        self.gamma = gamma
        self.phase = phase

    def at(self, frame):
        """True amplitude (probe LSB) and phase (rad) at a frame."""
        amplitude = self.amplitude * (1 + self.gamma) ** frame
        phase = self.phase + self.omega * frame
        return amplitude, math.atan2(math.sin(phase), math.cos(phase))


def toroidal_number(slot):
    return slot + 1


def probe_angle(k, offset=0.0):
    return 2 * math.pi * k / SAMPLES + offset


def geometry(gain=1.0, offset=0.0):
    """H[24][64] for probes evenly spaced in toroidal angle, slot m taking n = m + 1."""
    matrix = []
    for slot in range(12):
        n = toroidal_number(slot)
        angles = [n * probe_angle(k, offset) for k in range(SAMPLES)]
        matrix.append([int(round(gain * COEFFICIENT_PEAK * math.cos(a))) for a in angles])
        matrix.append([int(round(gain * COEFFICIENT_PEAK * math.sin(a))) for a in angles])
    return matrix


def probe_samples(modes, frame, noise_rms, rng):
    samples = []
    for k in range(SAMPLES):
        value = 0.0
        for mode in modes:
            amplitude, phase = mode.at(frame)
            value += amplitude * math.cos(toroidal_number(mode.slot) * probe_angle(k) - phase)
        value += rng.gauss(0.0, noise_rms)
        samples.append(max(-32768, min(32767, int(round(value)))))
    return samples


def probe_frames(modes, frames, noise_rms, seed):
    rng = random.Random(seed)
    return [samples_to_beats(probe_samples(modes, n, noise_rms, rng)) for n in range(frames)]


def measurement_rms(probe_noise_rms, gain=1.0):
    """Noise of z from white probe noise, for the geometry of the given gain."""
    return math.sqrt(SAMPLES / 2) * gain * COEFFICIENT_PEAK * probe_noise_rms / (1 << 14)


def noise_model(z_rms, peak_z, process_scale=1.0):
    """Twelve noise words for a mode with measurement noise z_rms and largest
    amplitude peak_z (both in z units). The initial omega variance is as large
    as the xx and ww covariance formats allow for that amplitude."""
    xx_max = 2.0 ** (23 - COVARIANCE_FRAC_BITS["xx"])
    ww_max = 2.0 ** (23 - COVARIANCE_FRAC_BITS["ww"])
    p0_omega = min(0.5 * ww_max, 0.25 * xx_max / peak_z ** 2)
    return noise_words(
        q=[(0.05 * z_rms * process_scale) ** 2] * 2 + [1e-7 * process_scale ** 2, 1e-9 * process_scale ** 2],
        r=[z_rms ** 2, 0.0, z_rms ** 2],
        p0=[0.5 * xx_max, 0.5 * xx_max, p0_omega, 5e-5],
    )
