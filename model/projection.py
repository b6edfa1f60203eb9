SAMPLES = 64
ROWS = 24
PASSES = 6
BEATS = 32
MATRIX_WORDS = 512
SET_WORDS = 128
ACC_BITS = 38
ROUND_SHIFT = 14


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def beats_to_samples(beats):
    samples = []
    for beat in beats:
        samples.append(to_signed(beat, 16))
        samples.append(to_signed(beat >> 16, 16))
    return samples


def samples_to_beats(samples):
    beats = []
    for i in range(0, SAMPLES, 2):
        beats.append(to_unsigned(samples[i], 16) | to_unsigned(samples[i + 1], 16) << 16)
    return beats


def project(matrix, samples):
    """Return the 24 rounded projections z[r] of one frame."""
    z = []
    for row in matrix:
        # the rounding constant is the accumulator's starting value in the MAC
        acc = 1 << (ROUND_SHIFT - 1)
        for coefficient, sample in zip(row, samples):
            acc += coefficient * sample
        assert -(1 << (ACC_BITS - 1)) <= acc < (1 << (ACC_BITS - 1))
        z.append(acc >> ROUND_SHIFT)
    return z


def matrix_address(t, geom):
    """Memory index (bank A) and word for projection cycle t of a set."""
    return t % 3, SET_WORDS * geom + t // 3


def matrix_words(matrix, geom):
    """Yield (memory, word, value) for one geometry set in the six matrix memories."""
    for p in range(PASSES):
        for k in range(SAMPLES):
            t = SAMPLES * p + k
            memory, word = matrix_address(t, geom)
            rows = [to_unsigned(matrix[4 * p + j][k], 16) for j in range(4)]
            yield memory, word, rows[1] << 16 | rows[0]
            yield memory + 3, word, rows[3] << 16 | rows[2]


def matrix_images(sets, fill=0):
    """Six 512-word images holding the given {geom: matrix} sets."""
    images = [[fill] * MATRIX_WORDS for _ in range(6)]
    for geom, matrix in sets.items():
        for memory, word, value in matrix_words(matrix, geom):
            images[memory][word] = value
    return images


def matrix_from_images(images, geom):
    """Read one geometry set back out of the six memory images."""
    matrix = [[0] * SAMPLES for _ in range(ROWS)]
    for p in range(PASSES):
        for k in range(SAMPLES):
            memory, word = matrix_address(SAMPLES * p + k, geom)
            a = images[memory][word]
            b = images[memory + 3][word]
            matrix[4 * p][k] = to_signed(a, 16)
            matrix[4 * p + 1][k] = to_signed(a >> 16, 16)
            matrix[4 * p + 2][k] = to_signed(b, 16)
            matrix[4 * p + 3][k] = to_signed(b >> 16, 16)
    return matrix
