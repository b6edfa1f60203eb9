import math

from model.engine_program import X_FRAC_BITS, OMEGA_FRAC_BITS, GAMMA_FRAC_BITS

ITERATIONS = 16
GUARD_BITS = 3
ANGLE_BITS = 22
PHASE_BITS = 16
AMPLITUDE_SHIFT = 8
QUARTER_TURN = 1 << (ANGLE_BITS - 2)
ATAN_TABLE = [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS))) for i in range(ITERATIONS)]
GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))
GAIN_INVERSE = int(round((1 << 16) / GAIN))
GAIN_SHIFT = 16 + GUARD_BITS + AMPLITUDE_SHIFT

# frequency field in 2^-16 turn per frame, growth field in 2^-18 per frame
FREQUENCY_FIELD_BITS = 16
GROWTH_FIELD_FRAC_BITS = 18
FREQUENCY_SHIFT = OMEGA_FRAC_BITS + 4
FREQUENCY_SCALE = int(round((1 << (FREQUENCY_SHIFT + 16 - OMEGA_FRAC_BITS)) / (2 * math.pi)))
GROWTH_SHIFT = GAMMA_FRAC_BITS - GROWTH_FIELD_FRAC_BITS

FIELD_MAX = (1 << 15) - 1
FIELD_MIN = -(1 << 15)


def saturate16(value):
    return max(FIELD_MIN, min(FIELD_MAX, value))


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def cordic(x_i, x_q):
    """Vectoring CORDIC; returns (unscaled magnitude with guard bits, angle in 2^-22 turn)."""
    x = x_i << GUARD_BITS
    y = x_q << GUARD_BITS
    angle = 0
    if x < 0:
        if y >= 0:
            x, y, angle = y, -x, QUARTER_TURN
        else:
            x, y, angle = -y, x, -QUARTER_TURN
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN_TABLE[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN_TABLE[i]
    return x, angle & ((1 << ANGLE_BITS) - 1)


def amplitude_field(x_i, x_q):
    magnitude, _ = cordic(x_i, x_q)
    return min(0xFFFF, round_shift(magnitude * GAIN_INVERSE, GAIN_SHIFT))


def phase_field(x_i, x_q):
    _, angle = cordic(x_i, x_q)
    return round_shift(angle, ANGLE_BITS - PHASE_BITS) & 0xFFFF


def frequency_field(omega):
    return saturate16(round_shift(omega * FREQUENCY_SCALE, FREQUENCY_SHIFT))


def growth_field(gamma):
    return saturate16(round_shift(gamma, GROWTH_SHIFT))


def estimate_word(x_i, x_q, omega, gamma):
    """The 64-bit est_data word for one mode's updated state."""
    magnitude, angle = cordic(x_i, x_q)
    amplitude = min(0xFFFF, round_shift(magnitude * GAIN_INVERSE, GAIN_SHIFT))
    phase = round_shift(angle, ANGLE_BITS - PHASE_BITS) & 0xFFFF
    frequency = frequency_field(omega) & 0xFFFF
    growth = growth_field(gamma) & 0xFFFF
    return amplitude | phase << 16 | frequency << 32 | growth << 48


def unpack(word):
    """Fields of an est_data word: amplitude in z units, phase in rad, omega in
    rad per frame and gamma per frame."""
    def signed(value):
        return value - (1 << 16) if value & 0x8000 else value
    amplitude = (word & 0xFFFF) * 2.0 ** (AMPLITUDE_SHIFT - X_FRAC_BITS)
    phase = signed(word >> 16 & 0xFFFF) * 2 * math.pi / (1 << 16)
    omega = signed(word >> 32 & 0xFFFF) * 2 * math.pi / (1 << 16)
    gamma = signed(word >> 48 & 0xFFFF) / (1 << GROWTH_FIELD_FRAC_BITS)
    return amplitude, phase, omega, gamma
