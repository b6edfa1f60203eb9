import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model.engine import mode_step, noise_words, state_reals, COVARIANCE_FRAC_BITS

FRAMES = 200
SETTLE = 100
LIMIT = 2.0


def float_step(x, p, z, q, r):
    xi, xq, omega, gamma = x
    c, s = math.cos(omega), math.sin(omega)
    g = 1.0 + gamma
    ui, uq = c * xi - s * xq, s * xi + c * xq
    prior = np.array([g * ui, g * uq, omega, gamma])
    f = np.array([[g * c, -g * s, -g * uq, ui],
                  [g * s, g * c, g * ui, uq],
                  [0, 0, 1, 0],
                  [0, 0, 0, 1.0]])
    pp = f @ p @ f.T + np.diag(q)
    h = np.zeros((2, 4))
    h[0, 0] = h[1, 1] = 1.0
    s_matrix = pp[:2, :2] + r
    k = pp[:, :2] @ np.linalg.inv(s_matrix)
    x = prior + k @ (np.array(z) - prior[:2])
    p = (np.eye(4) - k @ h) @ pp
    return x, (p + p.T) / 2


def run(amplitude, omega, gamma, sigma, seed, p0_omega=None):
    rng = random.Random(seed)
    if gamma > 0:
        amplitude = amplitude / (1 + gamma) ** FRAMES
    phase = rng.uniform(-math.pi, math.pi)
    q = [(0.05 * sigma) ** 2, (0.05 * sigma) ** 2, 1e-7, 1e-9]
    r = [sigma ** 2, 0.0, sigma ** 2]
    xx_max = 2.0 ** (23 - COVARIANCE_FRAC_BITS["xx"])
    ww_max = 2.0 ** (23 - COVARIANCE_FRAC_BITS["ww"])
    peak = amplitude * max(1.0, (1 + gamma) ** FRAMES)
    if p0_omega is None:
        p0_omega = min(0.5 * ww_max, 0.25 * xx_max / peak ** 2)
    p0 = [0.5 * xx_max, 0.5 * xx_max, p0_omega, 5e-5]
    noise = noise_words(q, r, p0)
    words = [0] * 14
    seeded = False
    xf = np.zeros(4)
    pf = np.diag(p0)
    errors = {"fixed": [], "float": []}
    for n in range(FRAMES):
        a = amplitude * (1 + gamma) ** n
        angle = phase + omega * n
        true = (a * math.cos(angle), a * math.sin(angle))
        z = [int(round(v + rng.gauss(0.0, sigma))) for v in true]
        z = [max(-(1 << 23), min((1 << 23) - 1, v)) for v in z]
        words = mode_step(words, seeded, z[0], z[1], noise)
        seeded = True
        xf, pf = float_step(xf, pf, z, q, np.array([[r[0], r[1]], [r[1], r[2]]]))
        for name, est in (("fixed", state_reals(words)[0]), ("float", list(xf))):
            est_phase = math.atan2(est[1], est[0])
            dphase = (est_phase - angle + math.pi) % (2 * math.pi) - math.pi
            amp = math.hypot(est[0], est[1])
            errors[name].append((dphase, est[2] - omega, est[3] - gamma, amp / a - 1))
    result = {}
    for name in errors:
        tail = np.array(errors[name][SETTLE:])
        result[name] = np.sqrt((tail ** 2).mean(axis=0))
    return result


def main():
    print("%9s %6s %7s %6s | %-36s | %-36s" % ("amplitude", "omega", "gamma", "sigma",
                                              "fixed rms: phase omega gamma amp",
                                              "float rms: phase omega gamma amp"))
    worst = 0.0
    for amplitude, sigma in ((100, 16), (1000, 16), (10000, 30), (100000, 100), (100000, 450)):
        for omega in (0.02, 0.3, 1.0, 1.6):
            for gamma in (-0.01, 0.0, 0.01):
                result = run(amplitude, omega, gamma, sigma, seed=int(amplitude + 1000 * omega))
                fixed, floating = result["fixed"], result["float"]
                print("%9d %6.2f %7.3f %6d | %8.2e %8.2e %8.2e %8.2e | %8.2e %8.2e %8.2e %8.2e"
                      % (amplitude, omega, gamma, sigma, *fixed, *floating))
                worst = max(worst, fixed[0] / max(floating[0], 1e-9))
    print("worst phase error ratio fixed/float %.2f" % worst)
    # the fixed-point filter must track wherever the float filter does
    return 0 if worst <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
