import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.func_unit import sincos, reciprocal, wrap
from model.engine_schedule import FUNC_LATENCY, FUNC_OCCUPANCY

CYCLES = 40000
RECIPROCAL_PHASE = 3


def operands(seed):
    """Random words, powers of two and their neighbours, and the edges of the range."""
    rng = random.Random(seed)
    edges = [0, 1, 0x7FFFFF, 0x800000, 0xFFFFFF, 0x400000, 0x3FFFFF, 0x100000, 0x200000, 0x300000]
    values = []
    for _ in range(4096):
        kind = rng.random()
        if kind < 0.5:
            value = rng.getrandbits(24)
        elif kind < 0.7:
            value = (1 << rng.randrange(24)) + rng.choice((-1, 0, 1))
        elif kind < 0.8:
            value = rng.choice(edges)
        else:
            value = rng.getrandbits(22)
        values.append(value & 0xFFFFFF)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "eng", "func_unit"))
    args = parser.parse_args()
    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    values = operands(args.seed)
    with open(os.path.join(folder, "operands.hex"), "w") as handle:
        handle.write("".join("%06x\n" % v for v in values))

    sincos_every = FUNC_OCCUPANCY["sincos"]
    reciprocal_every = FUNC_OCCUPANCY["reciprocal"]
    objects = os.path.join(folder, "obj")
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "func_unit_tb", "-GCYCLES=%d" % CYCLES,
                    "-GSINCOS_EVERY=%d" % sincos_every, "-GRECIPROCAL_EVERY=%d" % reciprocal_every,
                    "-I" + os.path.join(ROOT, "rtl"), "--Mdir", objects, "-o", "func_unit_tb",
                    os.path.join(ROOT, "tests", "engine", "func_unit_tb.sv"),
                    os.path.join(ROOT, "tests", "engine", "clock_gate_cell.v"),
                    os.path.join(ROOT, "rtl", "clock_gate.v"),
                    os.path.join(ROOT, "rtl", "func_unit.v")],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run([os.path.join(objects, "func_unit_tb")], cwd=folder, check=True, stdout=subprocess.DEVNULL)

    log = {}
    with open(os.path.join(folder, "func_unit.log")) as handle:
        for line in handle:
            cycle, cosine, sine, mantissa, exponent = line.split()
            log[int(cycle)] = (int(cosine, 16), int(sine, 16), int(mantissa, 16), int(exponent, 16))

    # each result is read in the cycle that the schedule loads it
    passed = failed = 0
    notes = []
    last = CYCLES - 2 - max(FUNC_LATENCY.values())
    for cycle in range(1, last):
        value = wrap(values[cycle % 4096], 24)
        expected = got = None
        if cycle % sincos_every == 0:
            cosine, sine = sincos(value)
            expected = (cosine & 0xFFFFFF, sine & 0xFFFFFF)
            got = log[cycle + FUNC_LATENCY["sincos"]][:2]
        if cycle % reciprocal_every == RECIPROCAL_PHASE:
            mantissa, exponent = reciprocal(value)
            expected = (expected or ()) + (mantissa, exponent)
            got = (got or ()) + log[cycle + FUNC_LATENCY["reciprocal"]][2:]
        if expected is None:
            continue
        if got == expected:
            passed += 1
        else:
            failed += 1
            if len(notes) < 10:
                notes.append("request at cycle %d, operand %06x: %s, model %s"
                             % (cycle, values[cycle % 4096], got, expected))
    for note in notes:
        print("  " + note)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
