import argparse
import math
import os
import random
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.engine import mode_step, noise_words, run as run_program, load_values
from model.engine_program import PROGRAM, Op
from model.engine_schedule import INTERVAL

WORD_MAX = (1 << 23) - 1
FRAMES = 26
RESET_AFTER_FRAME = 12
RESET_LENGTH = 16
RTL = ["ekf_engine.v", "engine_select.v", "engine_lane.v", "engine_mul.v", "func_unit.v", "clock_gate.v"]


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


class Scenario:
    def __init__(self, seed, lanes):
        self.rng = random.Random(seed)
        self.interval = INTERVAL[lanes]
        self.events = {}
        self.measurements = []
        self.burst_times = set()
        self.resets = []
        self.noise = [self.rng.getrandbits(32) for _ in range(512)]
        self.state = [self.rng.getrandbits(32) for _ in range(512)]
        self.tracks = [self.track() for _ in range(12)]
        for bank in range(3):
            for mode in range(12):
                base = 144 * bank + 12 * mode
                words = self.noise_model(bank, mode)
                for i, word in enumerate(words):
                    self.noise[base + i] = word & 0xFFFFFFFF
        self.build()

    def track(self):
        rng = self.rng
        amplitude = 10 ** rng.uniform(2, 5)
        return (amplitude, rng.uniform(0.02, 1.6) * rng.choice((-1, 1)), rng.uniform(-0.01, 0.01),
                rng.uniform(-math.pi, math.pi), max(2.0, amplitude * rng.uniform(0.001, 0.05)))

    def noise_model(self, bank, mode):
        rng = self.rng
        kind = rng.choice(["nominal"] * 6 + ["tiny", "huge", "zero", "negative", "random"])
        if mode < 6:
            kind = "nominal"
        if kind == "nominal":
            amplitude, _, _, _, sigma = self.tracks[mode]
            xx_max = float(1 << 23)
            return noise_words(
                q=[(0.05 * sigma) ** 2, (0.05 * sigma) ** 2, 1e-7, 1e-9],
                r=[sigma ** 2, rng.uniform(-0.3, 0.3) * sigma ** 2, sigma ** 2],
                p0=[0.5 * xx_max, 0.5 * xx_max, min(0.03, 0.25 * xx_max / amplitude ** 2), 5e-5])
        if kind == "tiny":
            return [rng.randint(0, 2) for _ in range(11)] + [0]
        if kind == "huge":
            return [WORD_MAX - rng.randint(0, 3) for _ in range(11)] + [0]
        if kind == "zero":
            return [0] * 12
        if kind == "negative":
            return [-rng.randint(1, WORD_MAX) for _ in range(11)] + [0]
        return [signed24(rng.getrandbits(24)) for _ in range(12)]

    def measurement(self, frame, mode):
        rng = self.rng
        kind = rng.random()
        if kind < 0.8 or mode < 6:
            amplitude, omega, gamma, phase, sigma = self.tracks[mode]
            a = amplitude * (1 + gamma) ** frame
            angle = phase + omega * frame
            z = [a * math.cos(angle) + rng.gauss(0, sigma), a * math.sin(angle) + rng.gauss(0, sigma)]
            return [max(-WORD_MAX - 1, min(WORD_MAX, int(round(v)))) for v in z]
        if kind < 0.9:
            return [signed24(rng.getrandbits(24)) for _ in range(2)]
        return [rng.choice((WORD_MAX, -WORD_MAX - 1)) for _ in range(2)]

    def event(self, cycle):
        return self.events.setdefault(cycle, {"clear": 0})

    def build(self):
        rng = self.rng
        cycle = 40
        for frame in range(FRAMES):
            bank = frame % 3
            burst = frame % 5 == 3
            for pair in range(6):
                for k in range(2):
                    mode = 2 * pair + k
                    if burst:
                        at = cycle + 4 * self.interval * (pair // 2) + 2 * (pair % 2) + k
                    else:
                        at = cycle + 64 * pair + k
                    z = self.measurement(frame, mode)
                    self.event(at)["meas"] = (mode, bank, int(mode == 11), z[0], z[1])
                    if burst:
                        self.burst_times.add(at)
                    self.measurements.append((at, mode, bank, mode == 11, z[0], z[1]))
                    # a clear while the mode is likely held, and now and then a random one
                    if rng.random() < 0.08:
                        self.event(at + rng.randint(35, 100))["clear"] |= 1 << mode
                    if rng.random() < 0.04:
                        self.event(at + rng.randint(0, 300))["clear"] |= 1 << rng.randrange(12)
            last = max(self.measurements)[0]
            cycle = last + rng.choice((64, 64, 64, 80, 150))
            if frame == RESET_AFTER_FRAME:
                # core reset with the frame's last modes still in flight and the queue empty
                start = last + 2 * self.interval + 10
                self.resets.append((start, start + RESET_LENGTH))
                cycle = start + RESET_LENGTH + 20
        self.cycles = cycle + 6 * self.interval + 200

    def reset_at(self, cycle):
        if cycle < 8:
            return True
        return any(a <= cycle < b for a, b in self.resets)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            for cycle in range(self.cycles):
                e = self.events.get(cycle, {"clear": 0})
                value = 0
                if "meas" in e:
                    mode, bank, last, zi, zq = e["meas"]
                    value = (1 << 55 | last << 54 | bank << 52 | mode << 48
                             | (zq & 0xFFFFFF) << 24 | (zi & 0xFFFFFF))
                value |= e["clear"] << 56
                value |= int(not self.reset_at(cycle)) << 68
                handle.write("%018x\n" % value)
        for name, image in (("state.hex", self.state), ("noise.hex", self.noise)):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join("%08x\n" % v for v in image))


class Checker:
    def __init__(self, scenario, log_lines, lanes):
        self.s = scenario
        self.lanes = lanes
        self.passed = 0
        self.failed = 0
        self.notes = []
        self.log = {}
        self.lines = list(log_lines)
        self.coverage = {key: 0 for key in (
            "seeded start", "unseeded start", "interrupted by reset", "clear while held",
            "clear at write-back end", "clear at start", "saturated result", "reciprocal of zero or less",
            "reciprocal exponent 0", "reciprocal exponent 22", "saturated measurement")}
        for line in log_lines:
            fields = line.split()
            self.log.setdefault(fields[0], []).append([int(fields[1])] + fields[2:])

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if len(self.notes) < 20:
                self.notes.append(message)

    def cover(self, old, flag, zi, zq, noise, interrupted):
        values = run_program(PROGRAM, load_values(PROGRAM, old, flag, zi, zq, noise))
        c = self.coverage
        c["seeded start" if flag else "unseeded start"] += 1
        c["interrupted by reset"] += int(interrupted)
        c["saturated result"] += int(any(abs(values[op.dest] + 0.5) >= WORD_MAX + 0.5
                                         for op in PROGRAM.ops if isinstance(op, Op)))
        c["reciprocal of zero or less"] += int(values["s00"] <= 0) + int(values["d11"] <= 0)
        c["reciprocal exponent 0"] += int(values["ra_exp"] == 0) + int(values["rd_exp"] == 0)
        c["reciprocal exponent 22"] += int(values["ra_exp"] == 22) + int(values["rd_exp"] == 22)
        c["saturated measurement"] += int(WORD_MAX in (abs(zi), abs(zq)) or -WORD_MAX - 1 in (zi, zq))

    def held_edges(self):
        previous = 0
        rises, falls = [], []
        for cycle, value in self.log.get("H", []):
            value = int(value, 16)
            for m in range(12):
                if value >> m & 1 and not previous >> m & 1:
                    rises.append((cycle, m))
                if previous >> m & 1 and not value >> m & 1:
                    falls.append((cycle, m))
            previous = value
        return rises, falls

    def expected_flags(self, starts, dones):
        """Cycle-by-cycle seeded flags as the specification states them."""
        seeded = [False] * 12
        held = [False] * 12
        pending = [False] * 12
        trace = {}
        start_flags = {}
        pop_at = {c - 1: m for c, m in starts}
        done_at = {d: m for d, m in dones}
        for cycle in range(self.s.cycles):
            if self.s.reset_at(cycle):
                seeded = [False] * 12
                held = [False] * 12
                pending = [False] * 12
                trace[cycle] = 0
                continue
            trace[cycle] = sum(1 << m for m in range(12) if seeded[m])
            clear = self.s.events.get(cycle, {"clear": 0})["clear"]
            new_seeded, new_held, new_pending = list(seeded), list(held), list(pending)
            for m in range(12):
                cleared = bool(clear >> m & 1)
                if done_at.get(cycle) == m:
                    new_seeded[m] = not (pending[m] or cleared)
                    new_pending[m] = False
                    new_held[m] = False
                    self.coverage["clear at write-back end"] += int(cleared)
                elif cleared:
                    if held[m]:
                        new_pending[m] = True
                        self.coverage["clear while held"] += 1
                    else:
                        new_seeded[m] = False
                if pop_at.get(cycle) == m:
                    start_flags[cycle + 1] = seeded[m] and not cleared
                    self.coverage["clear at start"] += int(cleared)
                    new_held[m] = True
            seeded, held, pending = new_seeded, new_held, new_pending
        return trace, start_flags

    def run(self):
        s = self.s
        rises, falls = self.held_edges()
        reads = {c: int(a) for c, a in self.log.get("R", [])}
        noise_reads = {c: int(a) for c, a in self.log.get("N", [])}
        writes = [(c, int(a), int(d, 16)) for c, a, d in self.log.get("W", [])]
        estimates = [(c, int(m), int(l), [signed24(int(v, 16)) for v in rest])
                     for c, m, l, *rest in self.log.get("E", [])]
        releases = [(c, int(b)) for c, b in self.log.get("B", [])]
        frame_dones = [c for c, in self.log.get("F", [])]
        seeded_log = {c: int(v, 16) for c, v in self.log.get("S", [])}

        # every measurement starts one mode, in order; those still queued at a reset are lost
        starts = sorted(rises)
        self.check(len(starts) == len(s.measurements),
                   "%d starts for %d measurements" % (len(starts), len(s.measurements)))
        dones = []
        for c, m in falls:
            dones.append((c - 1, m))
        trace, start_flags = self.expected_flags(starts, dones)

        # seeded output against the specification's flags, at every cycle
        value = 0
        mismatches = 0
        for cycle in range(s.cycles):
            value = seeded_log.get(cycle, value)
            if value != trace[cycle]:
                mismatches += 1
                if mismatches == 1:
                    self.notes.append("seeded %03x, expected %03x at cycle %d" % (value, trace[cycle], cycle))
        self.check(mismatches == 0, "seeded flags differ in %d cycles" % mismatches)

        image = [v & 0xFFFFFFFF for v in s.state]
        latencies = []
        pair_latencies = []
        frame_latencies = []
        released = 0
        for k, (start, mode) in enumerate(starts):
            if k >= len(s.measurements):
                break
            at, meas_mode, bank, last, zi, zq = s.measurements[k]
            self.check(mode == meas_mode, "start %d: mode %d, measurement for %d" % (k, mode, meas_mode))
            release = max([8] + [b for _, b in s.resets if b <= start])
            self.check((start - release) % s.interval == 0 and start > at,
                       "start %d at cycle %d is off the interval boundary" % (k, start))
            interrupted = any(start <= a < start + 200 for a, _ in s.resets)

            # reads of the mode's state words and of its bank's noise words
            state_words = sorted(reads[c] - 16 * mode for c in range(start, start + s.interval) if c in reads)
            noise_words_read = sorted(noise_reads[c] - 144 * bank - 12 * mode
                                      for c in range(start, start + s.interval) if c in noise_reads)
            if not interrupted:
                self.check(state_words == list(range(14)), "start %d: state reads %s" % (k, state_words))
                self.check(noise_words_read == list(range(11)), "start %d: noise reads %s" % (k, noise_words_read))

            old = [signed24(image[16 * mode + i]) for i in range(14)]
            noise = [signed24(s.noise[144 * bank + 12 * mode + i]) for i in range(12)]
            flag = start_flags.get(start, False)
            expected = mode_step(old, flag, zi, zq, noise)
            self.cover(old, flag, zi, zq, noise, interrupted)

            window = [(c, a, d) for c, a, d in writes
                      if start <= c < start + 6 * s.interval and 16 * mode <= a < 16 * mode + 14]
            estimate = [e for e in estimates if start <= e[0] < start + 6 * s.interval and e[1] == mode]
            if interrupted:
                reset_start = min(a for a, _ in s.resets if a >= start)
                if last and len(noise_words_read) == 11 and max(
                        c for c in range(start, start + s.interval) if c in noise_reads) + 1 < reset_start:
                    released += 1
                for c, a, d in window:
                    self.check(d == expected[a - 16 * mode] & 0xFFFFFFFF,
                               "start %d (interrupted): word %d" % (k, a - 16 * mode))
            else:
                self.check(len(window) == 14 and sorted(a for _, a, _ in window) == list(range(16 * mode, 16 * mode + 14)),
                           "start %d: %d writes" % (k, len(window)))
                for c, a, d in window:
                    self.check(d == expected[a - 16 * mode] & 0xFFFFFFFF,
                               "start %d mode %d seeded %d: word %d is %08x, model %08x"
                               % (k, mode, flag, a - 16 * mode, d, expected[a - 16 * mode] & 0xFFFFFFFF))
                self.check(len(estimate) == 1, "start %d: %d estimates" % (k, len(estimate)))
                if estimate:
                    c, m, l, values = estimate[0]
                    self.check(values == expected[:4] and l == int(last),
                               "start %d: estimate %s last %d, model %s" % (k, values, l, expected[:4]))
                    latencies.append(c - at)
                    if last and at not in s.burst_times:
                        pair_latencies.append(c - at)
                # modes_held from the first state read to the end of the write-back
                last_write = max(c for c, _, _ in window) if window else None
                self.check((last_write, mode) in dones, "start %d: held does not end with the write-back" % k)
                if last:
                    released += 1
                    last_noise = max(c for c in range(start, start + s.interval) if c in noise_reads)
                    self.check((last_noise + 1, bank) in releases, "start %d: no bank release" % k)
                    self.check(last_write + 1 in frame_dones, "start %d: no frame_done" % k)
                    frame_latencies.append(last_write + 1 - at)
            for c, a, d in window:
                image[a] = d
        self.check(len(releases) == released, "%d bank releases, %d expected" % (len(releases), released))
        self.latencies = latencies
        self.pair_latencies = pair_latencies
        self.frame_latencies = frame_latencies


def build(lanes, cycles, folder):
    objects = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "engine_tb", "-GENGINE_MULTIPLIERS=%d" % lanes, "-GCYCLES=%d" % cycles,
               "-I" + os.path.join(ROOT, "rtl"), "--Mdir", objects, "-o", "engine_tb",
               os.path.join(ROOT, "tests", "engine", "engine_tb.sv"),
               os.path.join(ROOT, "tests", "engine", "clock_gate_cell.v")]
    command += [os.path.join(ROOT, "rtl", name) for name in RTL]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(objects, "engine_tb")


def four_state(lanes, cycles, folder):
    """The same run in Icarus Verilog; returns its log."""
    binary = os.path.join(folder, "engine_tb.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-I", os.path.join(ROOT, "rtl"),
               "-P", "engine_tb.ENGINE_MULTIPLIERS=%d" % lanes, "-P", "engine_tb.CYCLES=%d" % cycles,
               os.path.join(ROOT, "tests", "engine", "engine_tb.sv"),
               os.path.join(ROOT, "tests", "engine", "clock_gate_cell.v")]
    command += [os.path.join(ROOT, "rtl", name) for name in RTL]
    subprocess.run(command, check=True)
    subprocess.run(["vvp", "-n", binary], cwd=folder, check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(folder, "engine.log")) as handle:
        return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 5])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "eng", "bench"))
    parser.add_argument("--four-state", action="store_true",
                        help="also run Icarus Verilog and require the same log, with no unknown control output")
    args = parser.parse_args()
    passed = failed = 0
    for lanes in args.lanes:
        folder = os.path.join(args.out, "lanes%d" % lanes)
        scenario = Scenario(args.seed, lanes)
        scenario.write(folder)
        binary = build(lanes, scenario.cycles, folder)
        subprocess.run([binary], cwd=folder, check=True, stdout=subprocess.DEVNULL)

        # clears are timing-neutral, so a second run can aim them at the cycles the
        # first run showed: the pop before a start and the last write-back cycle
        with open(os.path.join(folder, "engine.log")) as handle:
            first = Checker(scenario, handle.read().splitlines(), lanes)
        rises, falls = first.held_edges()
        for cycle, mode in rises[5::23]:
            scenario.event(cycle - 1)["clear"] |= 1 << mode
        for cycle, mode in falls[7::19]:
            scenario.event(cycle - 1)["clear"] |= 1 << mode
        scenario.write(folder)
        begin = time.time()
        subprocess.run([binary], cwd=folder, check=True, stdout=subprocess.DEVNULL)
        seconds = time.time() - begin
        with open(os.path.join(folder, "engine.log")) as handle:
            checker = Checker(scenario, handle.read().splitlines(), lanes)
        checker.run()
        if args.four_state:
            lines = four_state(lanes, scenario.cycles, folder)
            with open(os.path.join(folder, "engine.log"), "w") as handle:
                handle.write("\n".join(checker.lines) + "\n")
            unknown = [line for line in lines if line.startswith("X ")]
            checker.check(not unknown, "%d cycles with an unknown control output, first %s"
                          % (len(unknown), unknown[:1]))
            checker.check(lines == checker.lines, "the four-state log differs from the two-state log")
        print("lanes %d: %d modes, %d cycles in %.1f s, %d checks passed, %d failed"
              % (lanes, len(scenario.measurements), scenario.cycles, seconds, checker.passed, checker.failed))
        if checker.latencies:
            print("lanes %d: measurement to estimate %d to %d cycles, last measurement to frame_done %d to %d cycles"
                  % (lanes, min(checker.latencies), max(checker.latencies),
                     min(checker.frame_latencies), max(checker.frame_latencies)))
            print("lanes %d: mode 11 measurement to its estimate with pair traffic %d to %d cycles"
                  % (lanes, min(checker.pair_latencies), max(checker.pair_latencies)))
        print("lanes %d coverage: %s" % (lanes, ", ".join("%s %d" % kv for kv in checker.coverage.items())))
        for note in checker.notes:
            print("  " + note)
        passed += checker.passed
        failed += checker.failed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
