from model.engine_program import (
    PROGRAM, Op, STATE_NAMES, NOISE_NAMES, WORD_BITS, X_FRAC_BITS, OMEGA_FRAC_BITS,
    GAMMA_FRAC_BITS, COVARIANCE_FRAC_BITS, GAIN_FRAC_BITS, covariance_kind, pair,
)
from model.func_unit import sincos, reciprocal, wrap

WORD_MAX = (1 << (WORD_BITS - 1)) - 1
WORD_MIN = -(1 << (WORD_BITS - 1))
STATE_FRAC_BITS = [X_FRAC_BITS, X_FRAC_BITS, OMEGA_FRAC_BITS, GAMMA_FRAC_BITS]
STATE_FRAC_BITS += [COVARIANCE_FRAC_BITS[covariance_kind(*pair(n))] for n in range(10)]
NOISE_FRAC_BITS = [COVARIANCE_FRAC_BITS[covariance_kind(i, i)] for i in range(4)]
NOISE_FRAC_BITS += [COVARIANCE_FRAC_BITS["xx"]] * 3 + NOISE_FRAC_BITS[:4] + [0]

# unseeded start: the covariance diagonal comes from the bank's P0 words
UNSEEDED_LOADS = {"p00": "p0i", "p11": "p0q", "p22": "p0w", "p33": "p0g"}


def saturate(value):
    return max(WORD_MIN, min(WORD_MAX, value))


def accumulate(op, values):
    total = sum(sign * values[a] * values[b] for a, b, sign in op.terms)
    shift = op.shift + (values[op.exponent] if op.exponent else 0)
    if shift:
        total = (total + (1 << (shift - 1))) >> shift
    if op.add:
        total += op.add_sign * values[op.add]
    return saturate(total)


def run(program, values):
    for op in program.ops:
        if isinstance(op, Op):
            values[op.dest] = accumulate(op, values)
        elif op.kind == "sincos":
            values[op.dests[0]], values[op.dests[1]] = sincos(values[op.source])
        else:
            values[op.dests[0]], values[op.dests[1]] = reciprocal(values[op.source])
    return values


def load_values(program, state, seeded, z_i, z_q, noise):
    values = dict(program.constants)
    for name, (kind, i) in program.loads:
        if kind == "state":
            values[name] = wrap(state[i], WORD_BITS) if seeded else 0
        elif kind == "noise":
            values[name] = wrap(noise[i], WORD_BITS)
        else:
            values[name] = wrap((z_i, z_q)[i], WORD_BITS)
    if not seeded:
        for name, source in UNSEEDED_LOADS.items():
            values[name] = values[source]
    return values


def mode_step(state, seeded, z_i, z_q, noise):
    """One mode's propagate and update; returns the 14 state words written back."""
    values = run(PROGRAM, load_values(PROGRAM, state, seeded, z_i, z_q, noise))
    return [values[name] for name in PROGRAM.outputs]


def to_word(value, frac):
    return saturate(int(round(value * 2.0 ** frac)))


def noise_words(q, r, p0):
    """Twelve noise words from real Q diagonal, R (II, IQ, QQ) and P0 diagonal."""
    reals = list(q) + list(r) + list(p0)
    return [to_word(v, frac) for v, frac in zip(reals, NOISE_FRAC_BITS)] + [0]


def state_words(x, p):
    """Fourteen state words from a real state and 4x4 covariance."""
    reals = list(x) + [p[a][b] for a, b in (pair(n) for n in range(10))]
    return [to_word(v, frac) for v, frac in zip(reals, STATE_FRAC_BITS)]


def state_reals(words):
    """Real state and 4x4 covariance from fourteen state words."""
    reals = [w * 2.0 ** -frac for w, frac in zip(words, STATE_FRAC_BITS)]
    p = [[0.0] * 4 for _ in range(4)]
    for n in range(10):
        a, b = pair(n)
        p[a][b] = p[b][a] = reals[4 + n]
    return reals[:4], p
