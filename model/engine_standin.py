import math

OMEGA_FRAC_BITS = 20
GAMMA_FRAC_BITS = 20
STATE_SCALE = [1.0, 1.0, 2.0 ** 20, 2.0 ** 20]
COVARIANCE_SCALE = [2.0 ** -6, 2.0 ** -6, 2.0 ** 14, 2.0 ** 14]
PAIRS = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
WORD_MAX = (1 << 23) - 1


def saturate(value):
    return max(-WORD_MAX - 1, min(WORD_MAX, int(round(value))))


def covariance_word(value, i, j):
    return saturate(value * COVARIANCE_SCALE[i] * COVARIANCE_SCALE[j])


def measurement_word(value):
    return saturate(value * 2.0 ** -12)


def mode_step(state, seeded, z_i, z_q, noise):
    q = [noise[i] / (COVARIANCE_SCALE[i] ** 2) for i in range(4)]
    r = [[noise[4] * 2.0 ** 12, noise[5] * 2.0 ** 12], [noise[5] * 2.0 ** 12, noise[6] * 2.0 ** 12]]
    if seeded:
        x = [state[i] / STATE_SCALE[i] for i in range(4)]
        p = [[0.0] * 4 for _ in range(4)]
        for n, (i, j) in enumerate(PAIRS):
            p[i][j] = p[j][i] = state[4 + n] / (COVARIANCE_SCALE[i] * COVARIANCE_SCALE[j])
    else:
        x = [0.0] * 4
        p = [[0.0] * 4 for _ in range(4)]
        for i in range(4):
            p[i][i] = noise[7 + i] / (COVARIANCE_SCALE[i] ** 2)

    a, b, omega, gamma = x
    c = math.cos(omega)
    s = math.sin(omega)
    g = 1.0 + gamma
    rotated = [c * a - s * b, s * a + c * b]
    prior = [g * rotated[0], g * rotated[1], omega, gamma]
    f = [
        [g * c, -g * s, g * (-s * a - c * b), rotated[0]],
        [g * s, g * c, g * (c * a - s * b), rotated[1]],
        [0.0, 0.0, 1.0, 0.0],
        [0.0, 0.0, 0.0, 1.0],
    ]
    fp = [[sum(f[i][k] * p[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    pp = [[sum(fp[i][k] * f[j][k] for k in range(4)) for j in range(4)] for i in range(4)]
    for i in range(4):
        pp[i][i] += q[i]

    s00 = pp[0][0] + r[0][0]
    s01 = pp[0][1] + r[0][1]
    s11 = pp[1][1] + r[1][1]
    det = s00 * s11 - s01 * s01
    if det <= 0.0:
        det = 1.0
    inverse = [[s11 / det, -s01 / det], [-s01 / det, s00 / det]]
    gain = [[pp[i][0] * inverse[0][j] + pp[i][1] * inverse[1][j] for j in range(2)] for i in range(4)]
    innovation = [z_i - prior[0], z_q - prior[1]]
    posterior = [prior[i] + gain[i][0] * innovation[0] + gain[i][1] * innovation[1] for i in range(4)]
    updated = [[pp[i][j] - gain[i][0] * pp[0][j] - gain[i][1] * pp[1][j] for j in range(4)] for i in range(4)]

    words = [saturate(posterior[i] * STATE_SCALE[i]) for i in range(4)]
    words += [covariance_word(updated[i][j], i, j) for i, j in PAIRS]
    return words


def noise_words(q, r, p0):
    words = [covariance_word(q[i], i, i) for i in range(4)]
    words += [measurement_word(value) for value in r]
    words += [covariance_word(p0[i], i, i) for i in range(4)]
    return words + [0]
