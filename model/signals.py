import math
import random

from model.projection import SAMPLES, samples_to_beats

FRAME_RATE_HZ = 200e3
COEFFICIENT_PEAK = 32767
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
