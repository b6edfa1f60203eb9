import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.projection import matrix_images, project, beats_to_samples, samples_to_beats
from model.output import estimate_word

SEED = 7411


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def random_matrix(rng, extreme=False):
    if extreme:
        return [[-32768] * 64 for _ in range(24)]
    return [[rng.randint(-32768, 32767) for _ in range(64)] for _ in range(24)]


def random_samples(rng, style):
    if style == 0:
        return [-32768] * 64
    if style == 1:
        return [32767 if k % 2 else -32768 for k in range(64)]
    return [rng.randint(-32768, 32767) for _ in range(64)]


def projection_vectors(folder, rng, frames=40):
    sets = {g: random_matrix(rng, extreme=(g == 3)) for g in range(4)}
    for memory, image in enumerate(matrix_images(sets)):
        write_hex(os.path.join(folder, "mat%d.hex" % memory), image, 8)
    beats = []
    selects = []
    expected = []
    for n in range(frames):
        geom = rng.randrange(4)
        bank = rng.randrange(3)
        samples = random_samples(rng, n if n < 2 else 2)
        frame = samples_to_beats(samples)
        z = project(sets[geom], beats_to_samples(frame))
        beats += frame
        selects.append(geom | bank << 4)
        for m in range(12):
            expected.append((z[2 * m] & 0xFFFFFF) | (z[2 * m + 1] & 0xFFFFFF) << 24)
    write_hex(os.path.join(folder, "probe_beats.hex"), beats, 8)
    write_hex(os.path.join(folder, "probe_select.hex"), selects, 2)
    write_hex(os.path.join(folder, "meas_expected.hex"), expected, 12)


def output_vectors(folder, rng, frames=80):
    corners = [-(1 << 23), -(1 << 23) + 1, -1, 0, 1, (1 << 23) - 1]
    inputs = []
    expected = []
    for n in range(frames * 12):
        if n < len(corners) ** 2:
            xi = corners[n % len(corners)]
            xq = corners[n // len(corners)]
        else:
            bits = rng.choice([4, 12, 20, 24])
            xi = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
            xq = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        if n % 7 == 0:
            omega = rng.choice(corners)
            gamma = rng.choice(corners)
        else:
            omega = rng.randint(-(1 << 23), (1 << 23) - 1)
            gamma = rng.randint(-(1 << 21), (1 << 21) - 1)
        inputs.append((xi & 0xFFFFFF) | (xq & 0xFFFFFF) << 24 | (omega & 0xFFFFFF) << 48 | (gamma & 0xFFFFFF) << 72)
        expected.append(estimate_word(xi, xq, omega, gamma))
    write_hex(os.path.join(folder, "est_inputs.hex"), inputs, 24)
    write_hex(os.path.join(folder, "est_expected.hex"), expected, 16)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(SEED)
    projection_vectors(folder, rng)
    output_vectors(folder, rng)


if __name__ == "__main__":
    main()
