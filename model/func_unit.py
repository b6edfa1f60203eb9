import math

WORD_BITS = 24
TURN_FRAC_BITS = 22
TRIG_FRAC_BITS = 22
RECIPROCAL_FRAC_BITS = 22

# sine and cosine by rotation-mode CORDIC on the angle within one quadrant
CORDIC_ITERATIONS = 24
CORDIC_FRAC_BITS = 26
CORDIC_WIDTH = 29
ANGLE_FRAC_BITS = 26
QUADRANT_BITS = TURN_FRAC_BITS - 2
CORDIC_ATAN = [int(round(math.atan(2.0 ** -i) / (math.pi / 2) * (1 << ANGLE_FRAC_BITS)))
               for i in range(CORDIC_ITERATIONS)]
CORDIC_GAIN = math.prod(1.0 / math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(CORDIC_ITERATIONS))
CORDIC_START = int(round(CORDIC_GAIN * (1 << CORDIC_FRAC_BITS)))

# reciprocal by normalization and long division, truncated
DIVIDEND_SHIFT = 2 * (WORD_BITS - 2)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sincos(theta):
    """Cosine and sine of theta (signed, 2^-22 turn) in Q22."""
    fraction = theta & ((1 << TURN_FRAC_BITS) - 1)
    quadrant = fraction >> QUADRANT_BITS
    angle = (fraction & ((1 << QUADRANT_BITS) - 1)) << (ANGLE_FRAC_BITS - QUADRANT_BITS)

    x = CORDIC_START
    y = 0
    for i in range(CORDIC_ITERATIONS):
        if angle >= 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ATAN[i]
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ATAN[i]
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        angle = wrap(angle, CORDIC_WIDTH)

    drop = CORDIC_FRAC_BITS - TRIG_FRAC_BITS
    cosine = (x + (1 << (drop - 1))) >> drop
    sine = (y + (1 << (drop - 1))) >> drop
    if quadrant == 1:
        cosine, sine = -sine, cosine
    elif quadrant == 2:
        cosine, sine = -cosine, -sine
    elif quadrant == 3:
        cosine, sine = sine, -cosine
    return cosine, sine


def reciprocal(value):
    """Mantissa (Q22, 0.5 to 1) and exponent n with 1/value = mantissa * 2^-(22 + n)."""
    if value <= 0:
        return 1 << RECIPROCAL_FRAC_BITS, 0
    exponent = value.bit_length() - 1
    normalized = value << (WORD_BITS - 2 - exponent)
    return (1 << DIVIDEND_SHIFT) // normalized, exponent
