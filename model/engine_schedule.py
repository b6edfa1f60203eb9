import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.engine_program import PROGRAM, Op, STATE_NAMES, NOISE_NAMES
from model.engine import UNSEEDED_LOADS
from model.func_unit import CORDIC_WIDTH, CORDIC_ITERATIONS, CORDIC_START, CORDIC_ATAN

INTERVAL = {4: 30, 5: 24}
READ_LATENCY = 3
PRODUCT_LATENCY = 2
# function unit: cycles from request to result, and cycles that a request
# holds its datapath before the next request of the same kind
FUNC_LATENCY = {"sincos": 13, "reciprocal": 9}
FUNC_OCCUPANCY = {"sincos": 13, "reciprocal": 8}
EXPONENT_BITS = 5
SHIFT_BITS = 6
WORD_BITS = 24
STATE_NOISE_PAIRS = {STATE_NAMES.index(s): NOISE_NAMES.index(n) for s, n in UNSEEDED_LOADS.items()}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Unplaceable(Exception):
    pass


class Schedule:
    def __init__(self, program, lanes, seed=0):
        self.rng = random.Random(seed)
        self.jitter = 6 if seed else 0
        self.program = program
        self.lanes = lanes
        self.interval = INTERVAL[lanes]
        self.lane_busy = [dict() for _ in range(lanes)]
        self.func_busy = {}
        self.func_port = {}
        self.write_busy = {}
        self.written = {}
        self.reads = {}
        self.op_time = {}
        self.op_lane = {}
        self.func_time = {}
        self.state_reads = {}
        self.noise_reads = {}
        self.writes = {}
        self.run()

    def visible(self, name):
        if name in self.program.constants:
            return -10 ** 6
        return self.written[name] + 1

    def read(self, name, time):
        if name in self.program.constants:
            return
        assert time >= self.visible(name), (name, time)
        self.reads.setdefault(name, []).append(time)

    def first_use(self):
        order = {}
        for n, op in enumerate(self.program.ops):
            for name in op.sources():
                order.setdefault(name, n)
        return order

    def heights(self):
        consumers = {}
        for op in self.program.ops:
            for name in op.sources():
                consumers.setdefault(name, []).append(op)
        height = {}
        for op in reversed(self.program.ops):
            if isinstance(op, Op):
                latency = len(op.terms) + PRODUCT_LATENCY
                dests = [op.dest]
            else:
                latency = FUNC_LATENCY[op.kind] + 1
                dests = op.dests
            tail = 0
            for dest in dests:
                for consumer in consumers.get(dest, []):
                    tail = max(tail, height[id(consumer)])
            height[id(op)] = latency + tail
        return height

    def ancestors(self, names):
        producer = {}
        for op in self.program.ops:
            for dest in ([op.dest] if isinstance(op, Op) else op.dests):
                producer[dest] = op
        found = set()
        pending = list(names)
        while pending:
            op = producer.get(pending.pop())
            if op is not None and id(op) not in found:
                found.add(id(op))
                pending.extend(op.sources())
        return found

    def run(self):
        interval = self.interval
        order = self.first_use()

        # memory reads, most urgent first; P0 words ride with their diagonal
        state_order = sorted(range(len(STATE_NAMES)), key=lambda i: order.get(STATE_NAMES[i], 999))
        noise_slots = set()
        for time, i in enumerate(state_order):
            self.state_reads[time] = i
            self.written[STATE_NAMES[i]] = time + READ_LATENCY
            if i in STATE_NOISE_PAIRS:
                self.noise_reads[time] = STATE_NOISE_PAIRS[i]
                self.written[NOISE_NAMES[STATE_NOISE_PAIRS[i]]] = time + READ_LATENCY
                noise_slots.add(time)
        pending = [i for i in range(len(NOISE_NAMES)) if i not in STATE_NOISE_PAIRS.values()]
        pending.sort(key=lambda i: order.get(NOISE_NAMES[i], 999))
        time = 0
        for i in pending:
            while time in noise_slots:
                time += 1
            self.noise_reads[time] = i
            self.written[NOISE_NAMES[i]] = time + READ_LATENCY
            noise_slots.add(time)
        for name, (kind, _) in self.program.loads:
            if kind == "measurement":
                self.written[name] = -1
        assert max(self.state_reads) < interval and max(self.noise_reads) < interval

        # list scheduling against the modulo reservation tables, first the ops that
        # the estimate waits for, then the rest in the slots they leave
        height = self.heights()
        critical = self.ancestors(self.program.outputs[:4])
        for group in ([op for op in self.program.ops if id(op) in critical],
                      [op for op in self.program.ops if id(op) not in critical]):
            remaining = list(group)
            while remaining:
                ready = [op for op in remaining
                         if all(n in self.written or n in self.program.constants for n in op.sources())]
                op = max(ready, key=lambda o: height[id(o)] + self.rng.random() * self.jitter)
                remaining.remove(op)
                if isinstance(op, Op):
                    self.place_mac(op)
                else:
                    self.place_func(op)

        # write-back and estimate
        for i, name in sorted(enumerate(self.program.outputs), key=lambda p: self.visible(p[1])):
            time = self.visible(name)
            while time % interval in self.write_busy:
                time += 1
            self.write_busy[time % interval] = i
            self.writes[time] = i
            self.read(name, time)
        self.est_time = max(self.visible(n) for n in self.program.outputs[:4])
        for name in self.program.outputs[:4]:
            self.read(name, self.est_time)
        self.noise_last = max(self.noise_reads)
        self.write_last = max(self.writes)
        self.length = max(self.write_last, self.est_time) + 1
        self.stages = (self.length + interval - 1) // interval

    def place_mac(self, op):
        interval = self.interval
        count = len(op.terms)
        earliest = 0
        for j, (a, b, _) in enumerate(op.terms):
            earliest = max(earliest, self.visible(a) - j, self.visible(b) - j)
        for name in (op.add, op.exponent):
            if name:
                earliest = max(earliest, self.visible(name))
        time = earliest + (self.rng.randrange(3) if self.jitter else 0)
        order = list(range(self.lanes))
        self.rng.shuffle(order)
        while True:
            for lane in order:
                busy = self.lane_busy[lane]
                if all((time + j) % interval not in busy for j in range(count)):
                    for j in range(count):
                        busy[(time + j) % interval] = (op, j)
                    self.op_time[op.dest] = time
                    self.op_lane[op.dest] = lane
                    for j, (a, b, _) in enumerate(op.terms):
                        self.read(a, time + j)
                        self.read(b, time + j)
                    for name in (op.add, op.exponent):
                        if name:
                            self.read(name, time)
                    self.written[op.dest] = time + count - 1 + PRODUCT_LATENCY
                    return
            time += 1
            if time >= earliest + 4 * interval:
                raise Unplaceable(op)

    def place_func(self, op):
        interval = self.interval
        busy = self.func_busy.setdefault(op.kind, {})
        occupancy = FUNC_OCCUPANCY[op.kind]
        time = self.visible(op.source)
        # both kinds share the operand port
        while (time % interval in self.func_port
               or any((time + j) % interval in busy for j in range(occupancy))):
            time += 1
        self.func_port[time % interval] = op
        for j in range(occupancy):
            busy[(time + j) % interval] = op
        self.func_time[op.dests[0]] = time
        self.read(op.source, time)
        for dest in op.dests:
            self.written[dest] = time + FUNC_LATENCY[op.kind]

    # register chains
    def stage_of(self, time):
        return time // self.interval

    def chain_length(self, name):
        first = self.stage_of(self.visible(name))
        return max(self.stage_of(t) for t in self.reads[name]) - first + 1

    def register(self, name, time):
        if name in self.program.constants:
            return "%d'sd%d" % (WORD_BITS, self.program.constants[name])
        index = self.stage_of(time) - self.stage_of(self.visible(name))
        assert 0 <= index < self.chain_length(name)
        return "%s_%d" % (name, index)

    def width(self, name):
        return EXPONENT_BITS if name.endswith("_exp") else WORD_BITS

    def flops(self):
        return sum(self.chain_length(n) * self.width(n) for n in self.reads)

    def report(self):
        lines = ["lanes %d, interval %d, length %d, stages %d, register bits %d"
                 % (self.lanes, self.interval, self.length, self.stages, self.flops())]
        used = sum(len(b) for b in self.lane_busy)
        lines.append("lane slots %d of %d, estimate at %d, last write at %d, last noise read at %d"
                     % (used, self.lanes * self.interval, self.est_time, self.write_last,
                        self.noise_last))
        return "\n".join(lines)


# source codes of a chain's first place
SOURCE_LANE = 0
SOURCE_COSINE = 5
SOURCE_SINE = 6
SOURCE_MANTISSA = 7
SOURCE_EXPONENT = 8
SOURCE_NOISE = 9
SOURCE_STATE = 10
SOURCE_STATE_OR_NOISE = 11
SOURCE_MEASUREMENT_I = 12
SOURCE_MEASUREMENT_Q = 13
FUNC_RESULT_SOURCES = {"sincos": (SOURCE_COSINE, SOURCE_SINE),
                       "reciprocal": (SOURCE_MANTISSA, SOURCE_EXPONENT)}
TABLE_SLOTS = 32
PLACE_BITS = 8
NO_PLACE = (1 << PLACE_BITS) - 1


class Tables:
    """The schedule as data: value chains, their places, and per slot the
    operand places, shifts, controls and memory port use."""

    def __init__(self, schedule):
        s = schedule
        self.schedule = s
        interval = s.interval
        self.values = sorted(s.reads, key=lambda n: s.visible(n))
        self.first_place = {}
        places = 0
        for name in self.values:
            self.first_place[name] = places
            places += s.chain_length(name)
        self.places = places
        self.constant_names = sorted(s.program.constants)
        self.constant_place = {n: places + k for k, n in enumerate(self.constant_names)}

        # first place of each chain: what loads it, in which slot
        self.load = {}
        for name, (kind, i) in s.program.loads:
            if name not in s.reads:
                continue
            slot = s.written[name] % interval
            stage = s.stage_of(s.written[name])
            if kind == "measurement":
                code = (SOURCE_MEASUREMENT_I, SOURCE_MEASUREMENT_Q)[i]
            elif kind == "state":
                code = SOURCE_STATE_OR_NOISE if i in STATE_NOISE_PAIRS else SOURCE_STATE
            else:
                code = SOURCE_NOISE
            self.load[name] = (slot, code, max(stage, 0))
        for op in s.program.ops:
            slot = s.written[op.dest if isinstance(op, Op) else op.dests[0]] % interval
            if isinstance(op, Op):
                if op.dest in s.reads:
                    self.load[op.dest] = (slot, SOURCE_LANE + s.op_lane[op.dest], 0)
            else:
                for dest, code in zip(op.dests, FUNC_RESULT_SOURCES[op.kind]):
                    if dest in s.reads:
                        self.load[dest] = (slot, code, 0)

        # lanes by slot
        lanes = s.lanes
        self.lane_a = [[NO_PLACE] * TABLE_SLOTS for _ in range(lanes)]
        self.lane_b = [[NO_PLACE] * TABLE_SLOTS for _ in range(lanes)]
        self.lane_addend = [[NO_PLACE] * TABLE_SLOTS for _ in range(lanes)]
        self.lane_exponent = [[NO_PLACE] * TABLE_SLOTS for _ in range(lanes)]
        self.lane_shift = [[0] * TABLE_SLOTS for _ in range(lanes)]
        self.lane_control = [[0] * TABLE_SLOTS for _ in range(lanes)]
        for lane in range(lanes):
            for slot, (op, j) in s.lane_busy[lane].items():
                time = s.op_time[op.dest] + j
                a, b, sign = op.terms[j]
                first = int(j == 0)
                self.lane_a[lane][slot] = self.place(a, time)
                self.lane_b[lane][slot] = self.place(b, time)
                if first:
                    if op.add:
                        self.lane_addend[lane][slot] = self.place(op.add, time)
                    if op.exponent:
                        self.lane_exponent[lane][slot] = self.place(op.exponent, time)
                    self.lane_shift[lane][slot] = op.shift
                add_enable = int(first and op.add is not None)
                add_negate = int(add_enable and op.add_sign < 0)
                use_exponent = int(first and op.exponent is not None)
                self.lane_control[lane][slot] = (use_exponent << 4 | add_negate << 3 | add_enable << 2
                                                 | int(sign < 0) << 1 | first)

        # function unit requests
        self.func_start = {"sincos": [0] * TABLE_SLOTS, "reciprocal": [0] * TABLE_SLOTS}
        self.func_source = [NO_PLACE] * TABLE_SLOTS
        for op in s.program.ops:
            if not isinstance(op, Op):
                time = s.func_time[op.dests[0]]
                assert self.func_source[time % interval] == NO_PLACE, op
                self.func_start[op.kind][time % interval] = 1
                self.func_source[time % interval] = self.place(op.source, time)

        # memory ports by slot
        self.state_read = [0] * TABLE_SLOTS
        self.state_read_word = [0] * TABLE_SLOTS
        self.noise_read = [0] * TABLE_SLOTS
        self.noise_read_word = [0] * TABLE_SLOTS
        for time, word in s.state_reads.items():
            self.state_read[time % interval] = 1
            self.state_read_word[time % interval] = word
        for time, word in s.noise_reads.items():
            self.noise_read[time % interval] = 1
            self.noise_read_word[time % interval] = word
        self.state_write = [0] * TABLE_SLOTS
        self.state_write_word = [0] * TABLE_SLOTS
        self.state_write_stage = [0] * TABLE_SLOTS
        self.state_write_source = [NO_PLACE] * TABLE_SLOTS
        for time, word in s.writes.items():
            slot = time % interval
            self.state_write[slot] = 1
            self.state_write_word[slot] = word
            self.state_write_stage[slot] = s.stage_of(time)
            self.state_write_source[slot] = self.place(s.program.outputs[word], time)
        self.estimate = [self.place(name, s.est_time) for name in s.program.outputs[:4]]

    def place(self, name, time):
        s = self.schedule
        if name in s.program.constants:
            return self.constant_place[name]
        index = s.stage_of(time) - s.stage_of(s.visible(name))
        assert 0 <= index < s.chain_length(name)
        return self.first_place[name] + index


def packed(name, width, tables, field, fill=0):
    """A localparam holding one field per entry, entry 0 in the low bits, for
    both lane counts."""
    variants = {lanes: list(field(t)) for lanes, t in tables.items()}
    count = max(len(v) for v in variants.values())
    total = count * width
    out = ["localparam [%d:0] %s = (ENGINE_MULTIPLIERS == 5) ? {" % (total - 1, name)]
    for lanes in (5, 4):
        entries = variants[lanes] + [fill] * (count - len(variants[lanes]))
        words = ["%d'd%d" % (width, v) for v in reversed(entries)]
        for k in range(0, len(words), 16):
            last = k + 16 >= len(words)
            out.append("    " + ", ".join(words[k:k + 16]) + ("" if last else ","))
        out.append("} : {" if lanes == 5 else "};")
    return out


def scalar(name, tables, field):
    return ["localparam %s = (ENGINE_MULTIPLIERS == 5) ? %d : %d;"
            % (name, field(tables[5]), field(tables[4]))]


def verilog_tables(schedules):
    tables = {lanes: Tables(s) for lanes, s in schedules.items()}
    out = []
    emit = out.extend
    per_slot = lambda rows: [v for row in rows for v in row]

    emit(["localparam TABLE_SLOTS = %d;" % TABLE_SLOTS,
          "localparam PLACE_BITS = %d;" % PLACE_BITS,
          "localparam SOURCE_LANE = %d;" % SOURCE_LANE,
          "localparam SOURCE_COSINE = %d;" % SOURCE_COSINE,
          "localparam SOURCE_SINE = %d;" % SOURCE_SINE,
          "localparam SOURCE_MANTISSA = %d;" % SOURCE_MANTISSA,
          "localparam SOURCE_EXPONENT = %d;" % SOURCE_EXPONENT,
          "localparam SOURCE_NOISE = %d;" % SOURCE_NOISE,
          "localparam SOURCE_STATE = %d;" % SOURCE_STATE,
          "localparam SOURCE_STATE_OR_NOISE = %d;" % SOURCE_STATE_OR_NOISE,
          "localparam SOURCE_MEASUREMENT_I = %d;" % SOURCE_MEASUREMENT_I,
          "localparam SOURCE_MEASUREMENT_Q = %d;" % SOURCE_MEASUREMENT_Q,
          ""])

    # value chains and constants
    emit(scalar("VALUES", tables, lambda t: len(t.values)))
    emit(scalar("PLACES", tables, lambda t: t.places))
    emit(scalar("CONSTANTS", tables, lambda t: len(t.constant_names)))
    emit(packed("VALUE_WIDTH", 5, tables, lambda t: [t.schedule.width(n) for n in t.values]))
    emit(packed("VALUE_LENGTH", 4, tables, lambda t: [t.schedule.chain_length(n) for n in t.values]))
    emit(packed("VALUE_LOAD_SLOT", 5, tables, lambda t: [t.load[n][0] for n in t.values]))
    emit(packed("VALUE_SOURCE", 4, tables, lambda t: [t.load[n][1] for n in t.values]))
    emit(packed("VALUE_LOAD_STAGE", 3, tables, lambda t: [t.load[n][2] for n in t.values]))
    emit(packed("CONSTANT_VALUE", WORD_BITS, tables,
                lambda t: [t.schedule.program.constants[n] & ((1 << WORD_BITS) - 1) for n in t.constant_names]))
    out.append("")

    # lanes, TABLE_SLOTS entries a lane
    emit(packed("LANE_A_SOURCE", PLACE_BITS, tables, lambda t: per_slot(t.lane_a), NO_PLACE))
    emit(packed("LANE_B_SOURCE", PLACE_BITS, tables, lambda t: per_slot(t.lane_b), NO_PLACE))
    emit(packed("LANE_ADDEND_SOURCE", PLACE_BITS, tables, lambda t: per_slot(t.lane_addend), NO_PLACE))
    emit(packed("LANE_EXPONENT_SOURCE", PLACE_BITS, tables, lambda t: per_slot(t.lane_exponent), NO_PLACE))
    emit(packed("LANE_SHIFT", SHIFT_BITS, tables, lambda t: per_slot(t.lane_shift)))
    emit(packed("LANE_CONTROL", 5, tables, lambda t: per_slot(t.lane_control)))
    out.append("")

    # function unit
    emit(packed("FUNC_SINCOS", 1, tables, lambda t: t.func_start["sincos"]))
    emit(packed("FUNC_RECIPROCAL", 1, tables, lambda t: t.func_start["reciprocal"]))
    emit(packed("FUNC_SOURCE", PLACE_BITS, tables, lambda t: t.func_source, NO_PLACE))
    out.append("")

    # memory ports and estimate
    emit(packed("STATE_READ", 1, tables, lambda t: t.state_read))
    emit(packed("STATE_READ_WORD", 4, tables, lambda t: t.state_read_word))
    emit(packed("NOISE_READ", 1, tables, lambda t: t.noise_read))
    emit(packed("NOISE_READ_WORD", 4, tables, lambda t: t.noise_read_word))
    emit(packed("STATE_WRITE", 1, tables, lambda t: t.state_write))
    emit(packed("STATE_WRITE_WORD", 4, tables, lambda t: t.state_write_word))
    emit(packed("STATE_WRITE_STAGE", 3, tables, lambda t: t.state_write_stage))
    emit(packed("STATE_WRITE_SOURCE", PLACE_BITS, tables, lambda t: t.state_write_source, NO_PLACE))
    emit(packed("ESTIMATE_SOURCE", PLACE_BITS, tables, lambda t: t.estimate))
    return out


def accumulator_bits(program):
    bound = 0
    for op in program.ops:
        if isinstance(op, Op):
            shift = op.shift + (WORD_BITS - 2 if op.exponent else 0)
            total = len(op.terms) << (2 * WORD_BITS - 2)
            if op.add:
                total += 1 << (WORD_BITS - 1 + shift)
            if shift:
                total += 1 << (shift - 1)
            bound = max(bound, total)
    return bound.bit_length() + 1


def verilog_parameters(schedules):
    out = []
    fields = [
        ("INTERVAL", lambda s: s.interval),
        ("STAGES", lambda s: s.stages),
        ("ESTIMATE_SLOT", lambda s: s.est_time % s.interval),
        ("ESTIMATE_STAGE", lambda s: s.stage_of(s.est_time)),
        ("WRITE_LAST_SLOT", lambda s: s.write_last % s.interval),
        ("WRITE_LAST_STAGE", lambda s: s.stage_of(s.write_last)),
        ("NOISE_LAST_SLOT", lambda s: s.noise_last % s.interval),
        ("NOISE_LAST_STAGE", lambda s: s.stage_of(s.noise_last)),
    ]
    four, five = schedules[4], schedules[5]
    for name, field in fields:
        out.append("localparam %s = (ENGINE_MULTIPLIERS == 5) ? %d : %d;" % (name, field(five), field(four)))
    out.append("localparam ACCUMULATOR_BITS = %d;" % accumulator_bits(four.program))
    return out


def verilog_func_tables():
    out = ["localparam [%d:0] CORDIC_START = %d'd%d;" % (CORDIC_WIDTH - 1, CORDIC_WIDTH, CORDIC_START)]
    out.append("localparam [%d:0] CORDIC_ATAN = {" % (CORDIC_WIDTH * CORDIC_ITERATIONS - 1))
    for i in reversed(range(CORDIC_ITERATIONS)):
        out.append("    %d'd%d%s" % (CORDIC_WIDTH, CORDIC_ATAN[i], "," if i else ""))
    out.append("};")
    return out


def best(lanes, trials=400):
    """The schedule with the earliest estimate, then the shortest, over seeded trials."""
    found = None
    for seed in range(trials):
        try:
            schedule = Schedule(PROGRAM, lanes, seed)
        except Unplaceable:
            continue
        key = (schedule.est_time, schedule.length, schedule.flops())
        if found is None or key < found[0]:
            found = (key, schedule)
    return found[1]


def generate():
    schedules = {lanes: best(lanes) for lanes in (4, 5)}
    lines = ["// generated by model/engine_schedule.py from the op list in model/engine_program.py"]
    lines += verilog_parameters(schedules)
    lines.append("")
    lines += verilog_tables(schedules)
    with open(os.path.join(ROOT, "rtl", "engine_program.vh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    tables = ["// generated by model/engine_schedule.py from the constants in model/func_unit.py"]
    with open(os.path.join(ROOT, "rtl", "func_unit_tables.vh"), "w") as handle:
        handle.write("\n".join(tables + verilog_func_tables()) + "\n")
    return schedules


if __name__ == "__main__":
    for schedule in generate().values():
        print(schedule.report())
