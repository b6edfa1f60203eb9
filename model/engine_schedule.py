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
FUNC_LATENCY = 13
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
                latency = FUNC_LATENCY + 1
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
        time = self.visible(op.source)
        while time % self.interval in self.func_busy:
            time += 1
        self.func_busy[time % self.interval] = op
        self.func_time[op.dests[0]] = time
        self.read(op.source, time)
        for dest in op.dests:
            self.written[dest] = time + FUNC_LATENCY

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


def verilog_body(schedule):
    s = schedule
    interval = s.interval
    out = []
    emit = out.append

    # value registers
    names = sorted(s.reads, key=lambda n: s.visible(n))
    for name in names:
        for j in range(s.chain_length(name)):
            emit("reg [%d:0] %s_%d;" % (s.width(name) - 1, name, j))
    emit("")

    # chain shift at every interval boundary, on the gated chain clock
    emit("always @(posedge chain_clk) begin")
    for name in names:
        for j in range(1, s.chain_length(name)):
            emit("    %s_%d <= %s_%d;" % (name, j, name, j - 1))
    emit("end")
    emit("")

    # first register of each chain
    sources = {}
    for name, (kind, i) in s.program.loads:
        if name not in s.reads:
            continue
        slot = s.written[name] % interval
        stage = s.stage_of(s.written[name])
        if kind == "measurement":
            sources[name] = ("boundary", ("queue_i", "queue_q")[i])
        elif kind == "state":
            if i in STATE_NOISE_PAIRS:
                value = "stage_seeded[%d] ? state_value : noise_value" % stage
            else:
                value = "stage_seeded[%d] ? state_value : %d'd0" % (stage, WORD_BITS)
            sources[name] = ("slot == %d" % slot, value)
        else:
            sources[name] = ("slot == %d" % slot, "noise_value")
    for op in s.program.ops:
        if isinstance(op, Op):
            if op.dest in s.reads:
                lane = s.op_lane[op.dest]
                slot = s.written[op.dest] % interval
                sources[op.dest] = ("slot == %d" % slot, "lane_result[%d +: %d]" % (lane * WORD_BITS, WORD_BITS))
        else:
            slot = s.written[op.dests[0]] % interval
            for dest, port in zip(op.dests, ("func_result_a", "func_result_b")):
                if dest in s.reads:
                    value = port if s.width(dest) == WORD_BITS else "%s[%d:0]" % (port, s.width(dest) - 1)
                    sources[dest] = ("slot == %d" % slot, value)
    emit("always @(posedge clk) begin")
    for name in names:
        condition, value = sources[name]
        emit("    if (%s)" % condition)
        emit("        %s_0 <= %s;" % (name, value))
    emit("end")
    emit("")

    # lane control by slot
    for lane in range(s.lanes):
        emit("reg [%d:0] lane%d_a;" % (WORD_BITS - 1, lane))
        emit("reg [%d:0] lane%d_b;" % (WORD_BITS - 1, lane))
        emit("reg [%d:0] lane%d_addend;" % (WORD_BITS - 1, lane))
        emit("reg [%d:0] lane%d_exponent;" % (EXPONENT_BITS - 1, lane))
        emit("reg [%d:0] lane%d_shift;" % (SHIFT_BITS - 1, lane))
        emit("reg [4:0] lane%d_control;" % lane)
    emit("")
    for lane in range(s.lanes):
        emit("always @(*) begin")
        emit("    lane%d_a = %d'd0;" % (lane, WORD_BITS))
        emit("    lane%d_b = %d'd0;" % (lane, WORD_BITS))
        emit("    lane%d_addend = %d'd0;" % (lane, WORD_BITS))
        emit("    lane%d_exponent = %d'd0;" % (lane, EXPONENT_BITS))
        emit("    lane%d_shift = %d'd0;" % (lane, SHIFT_BITS))
        emit("    lane%d_control = 5'd0;" % lane)
        emit("    case (slot)")
        for slot in sorted(s.lane_busy[lane]):
            op, j = s.lane_busy[lane][slot]
            time = s.op_time[op.dest] + j
            a, b, sign = op.terms[j]
            first = int(j == 0)
            negate = int(sign < 0)
            add_enable = int(first and op.add is not None)
            add_negate = int(first and op.add is not None and op.add_sign < 0)
            use_exponent = int(first and op.exponent is not None)
            control = use_exponent << 4 | add_negate << 3 | add_enable << 2 | negate << 1 | first
            emit("        %d: begin" % slot)
            emit("            lane%d_a = %s;" % (lane, s.register(a, time)))
            emit("            lane%d_b = %s;" % (lane, s.register(b, time)))
            if first:
                if op.add:
                    emit("            lane%d_addend = %s;" % (lane, s.register(op.add, time)))
                if op.exponent:
                    emit("            lane%d_exponent = %s;" % (lane, s.register(op.exponent, time)))
                emit("            lane%d_shift = %d'd%d;" % (lane, SHIFT_BITS, op.shift))
            emit("            lane%d_control = 5'b%s;" % (lane, format(control, "05b")))
            emit("        end")
        emit("        default: begin")
        emit("        end")
        emit("    endcase")
        emit("end")
        emit("")
    for lane in range(s.lanes):
        emit("assign lane_a[%d +: %d] = lane%d_a;" % (lane * WORD_BITS, WORD_BITS, lane))
        emit("assign lane_b[%d +: %d] = lane%d_b;" % (lane * WORD_BITS, WORD_BITS, lane))
        emit("assign lane_addend[%d +: %d] = lane%d_addend;" % (lane * WORD_BITS, WORD_BITS, lane))
        emit("assign lane_exponent[%d +: %d] = lane%d_exponent;" % (lane * EXPONENT_BITS, EXPONENT_BITS, lane))
        emit("assign lane_shift[%d +: %d] = lane%d_shift;" % (lane * SHIFT_BITS, SHIFT_BITS, lane))
        emit("assign lane_control[%d +: 5] = lane%d_control;" % (lane * 5, lane))
    emit("")

    # function unit requests
    emit("reg func_kind_slot;")
    emit("reg [%d:0] func_operand_slot;" % (WORD_BITS - 1))
    emit("")
    emit("always @(*) begin")
    emit("    func_kind_slot = 1'b0;")
    emit("    func_operand_slot = %d'd0;" % WORD_BITS)
    emit("    case (slot)")
    for slot in sorted(s.func_busy):
        op = s.func_busy[slot]
        time = s.func_time[op.dests[0]]
        emit("        %d: begin" % slot)
        emit("            func_kind_slot = 1'b%d;" % int(op.kind == "reciprocal"))
        emit("            func_operand_slot = %s;" % s.register(op.source, time))
        emit("        end")
    emit("        default: begin")
    emit("        end")
    emit("    endcase")
    emit("end")
    emit("")
    emit("assign func_kind = func_kind_slot;")
    emit("assign func_operand = func_operand_slot;")
    emit("")

    # memory requests
    stage_bits = 3
    for port, table in (("state_read", s.state_reads), ("noise_read", s.noise_reads)):
        emit("reg %s_slot;" % port)
        emit("reg [3:0] %s_word_slot;" % port)
        emit("")
        emit("always @(*) begin")
        emit("    %s_slot = 1'b0;" % port)
        emit("    %s_word_slot = 4'd0;" % port)
        emit("    case (slot)")
        for time in sorted(table):
            emit("        %d: begin" % (time % interval))
            emit("            %s_slot = 1'b1;" % port)
            emit("            %s_word_slot = 4'd%d;" % (port, table[time]))
            emit("        end")
        emit("        default: begin")
        emit("        end")
        emit("    endcase")
        emit("end")
        emit("")
        emit("assign %s = %s_slot;" % (port, port))
        emit("assign %s_word = %s_word_slot;" % (port, port))
        emit("")

    emit("reg state_write_slot;")
    emit("reg [3:0] state_write_word_slot;")
    emit("reg [%d:0] state_write_stage_slot;" % (stage_bits - 1))
    emit("reg [%d:0] state_write_value_slot;" % (WORD_BITS - 1))
    emit("")
    emit("always @(*) begin")
    emit("    state_write_slot = 1'b0;")
    emit("    state_write_word_slot = 4'd0;")
    emit("    state_write_stage_slot = %d'd0;" % stage_bits)
    emit("    state_write_value_slot = %d'd0;" % WORD_BITS)
    emit("    case (slot)")
    for time in sorted(s.writes):
        i = s.writes[time]
        emit("        %d: begin" % (time % interval))
        emit("            state_write_slot = 1'b1;")
        emit("            state_write_word_slot = 4'd%d;" % i)
        emit("            state_write_stage_slot = %d'd%d;" % (stage_bits, s.stage_of(time)))
        emit("            state_write_value_slot = %s;" % s.register(s.program.outputs[i], time))
        emit("        end")
    emit("        default: begin")
    emit("        end")
    emit("    endcase")
    emit("end")
    emit("")
    emit("assign state_write = state_write_slot;")
    emit("assign state_write_word = state_write_word_slot;")
    emit("assign state_write_stage = state_write_stage_slot;")
    emit("assign state_write_value = state_write_value_slot;")
    emit("")

    # estimate
    for port, name in zip(("est_xi", "est_xq", "est_omega", "est_gamma"), s.program.outputs[:4]):
        emit("assign %s = %s;" % (port, s.register(name, s.est_time)))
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
    header = "// generated by model/engine_schedule.py from the op list in model/engine_program.py"
    parameters = [header] + verilog_parameters(schedules)
    body = [header, "generate"]
    for lanes, keyword in ((5, "if (ENGINE_MULTIPLIERS == 5) begin : program5"),
                           (4, "else begin : program4")):
        body.append(keyword)
        body.extend(("    " + line) if line else "" for line in verilog_body(schedules[lanes]))
        body.append("end")
    body.append("endgenerate")
    with open(os.path.join(ROOT, "rtl", "engine_program_parameters.vh"), "w") as handle:
        handle.write("\n".join(parameters) + "\n")
    with open(os.path.join(ROOT, "rtl", "engine_program.vh"), "w") as handle:
        handle.write("\n".join(body) + "\n")
    tables = ["// generated by model/engine_schedule.py from the constants in model/func_unit.py"]
    with open(os.path.join(ROOT, "rtl", "func_unit_tables.vh"), "w") as handle:
        handle.write("\n".join(tables + verilog_func_tables()) + "\n")
    return schedules


if __name__ == "__main__":
    for schedule in generate().values():
        print(schedule.report())
