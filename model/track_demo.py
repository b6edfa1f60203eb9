import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.output import unpack
from model.projection import matrix_images
from model.signals import (FRAME_RATE_HZ, PROJECTION_GAIN, Mode, geometry, measurement_rms, noise_model,
                           probe_frames)
from model.tracker import Tracker, MODES, BANK_WORDS

FRAMES = 400
SETTLED = 100
PEAK_Z = 8000.0
SEED = 5150

DEMO_MODES = [
    Mode(0, 1000.0, 2 * math.pi * 8e3 / FRAME_RATE_HZ, 0.0015, 0.3),
    Mode(2, 1000.0, -2 * math.pi * 12.7e3 / FRAME_RATE_HZ, 0.0005, 1.7),
    Mode(4, 600.0, 2 * math.pi * 17.5e3 / FRAME_RATE_HZ, 0.0025, -2.1),
    Mode(7, 1200.0, 2 * math.pi * 3.8e3 / FRAME_RATE_HZ, -0.001, 2.8),
]


def wrap(angle):
    return (angle + math.pi) % (2 * math.pi) - math.pi


def run(probe_noise_rms):
    tracker = Tracker()
    tracker.matrix = matrix_images({0: geometry()})
    words = noise_model(measurement_rms(probe_noise_rms), PEAK_Z) * MODES
    for i, value in enumerate(words):
        tracker.noise[i] = value & 0xFFFFFFFF
    tracker.write_ctrl(1)

    errors = {mode.slot: [] for mode in DEMO_MODES}
    for n, beats in enumerate(probe_frames(DEMO_MODES, FRAMES, probe_noise_rms, SEED)):
        tracker.push_frame(beats)
        estimates = tracker.estimates[-1]
        for mode in DEMO_MODES:
            amplitude, phase, omega, gamma = unpack(estimates[mode.slot])
            true_amplitude, true_phase = mode.at(n)
            errors[mode.slot].append((
                amplitude / (true_amplitude * PROJECTION_GAIN) - 1,
                wrap(phase - true_phase),
                (omega - mode.omega) * FRAME_RATE_HZ / (2 * math.pi),
                (gamma - mode.gamma) * FRAME_RATE_HZ,
            ))
    return errors


def settle_frame(series, frequency_limit=100.0, growth_limit=50.0):
    """First frame from which the frequency error stays within frequency_limit
    (Hz) and the growth rate error within growth_limit (1/s)."""
    last_bad = -1
    for n, values in enumerate(series):
        if abs(values[2]) > frequency_limit or abs(values[3]) > growth_limit:
            last_bad = n
    return last_bad + 1


def rms(values):
    return math.sqrt(sum(v * v for v in values) / len(values))


def main():
    print("%-5s %-6s %9s %8s %9s %8s %10s %8s" % ("noise", "slot", "f (kHz)", "settle", "amp rms",
                                                "phase", "freq (Hz)", "growth"))
    for probe_noise_rms in (20.0, 80.0):
        errors = run(probe_noise_rms)
        for mode in DEMO_MODES:
            series = errors[mode.slot]
            tail = series[SETTLED:]
            print("%-5d %-6d %9.1f %8d %8.2f%% %8.4f %10.1f %8.1f" % (
                probe_noise_rms, mode.slot, mode.omega * FRAME_RATE_HZ / (2 * math.pi) / 1e3,
                settle_frame(series),
                100 * rms([v[0] for v in tail]), rms([v[1] for v in tail]),
                rms([v[2] for v in tail]), rms([v[3] for v in tail])))


if __name__ == "__main__":
    main()
