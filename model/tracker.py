from model.projection import BEATS, beats_to_samples, matrix_from_images, project
from model.output import estimate_word

from model.engine import mode_step

MODES = 12
STATE_STRIDE = 16
STATE_WORDS = 14
BANK_WORDS = 144
NOISE_WORDS = 12
RING_SLOTS = 8
VERSION = 0x00E40002

# ERRORS fields hold at this value, FRAMES fields wrap at 16 bits
COUNT_LIMIT = 0xFFFF


class OutputBuffer:
    """One frame of estimates on offer, with the drop rule of the output unit."""

    def __init__(self):
        self.delivered = []
        self.drops = 0
        self.frames_done = 0

    def new_frame(self, words, previous_taken=True):
        # a newer frame is dropped whole when the frame on offer is not yet fully taken
        if not previous_taken:
            self.drops = min(self.drops + 1, COUNT_LIMIT)
            return False
        self.delivered.append(list(words))
        self.frames_done = (self.frames_done + 1) & 0xFFFF
        return True


class Tracker:
    def __init__(self, step=mode_step):
        self.step = step
        self.matrix = [[0] * 512 for _ in range(6)]
        self.noise = [0] * 512
        self.state = [0] * 512
        self.ring = [0] * 256
        self.core_reset()

    def core_reset(self):
        self.enable = False
        self.geom_select = 0
        self.bank_select = 0
        self.seeded = [False] * MODES
        self.frames_accepted = 0
        self.framing_errors = 0
        self.last_geom = 0
        self.last_bank = 0
        self.beat = 0
        self.dropping = False
        self.frame_geom = 0
        self.frame_bank = 0
        self.frame_beats = []
        self.slot = 0
        self.output = OutputBuffer()
        self.estimates = []

    # registers
    def write_ctrl(self, value):
        self.enable = bool(value & 1)

    def write_select(self, value):
        bank = value >> 4 & 3
        if bank == 3:
            return False
        self.geom_select = value & 3
        self.bank_select = bank
        return True

    def seed_clear(self, mask):
        for m in range(MODES):
            if mask >> m & 1:
                self.seeded[m] = False

    def status(self):
        flags = sum(1 << m for m in range(MODES) if self.seeded[m])
        return flags | self.last_geom << 16 | self.last_bank << 20

    def frames_register(self):
        return self.frames_accepted | self.output.frames_done << 16

    def errors_register(self):
        return self.output.drops | self.framing_errors << 16

    # probe beats
    def push_beat(self, data, last, previous_taken=True):
        """Offer one beat; returns False when the beat would not be accepted."""
        if self.dropping:
            if last:
                self.dropping = False
            return True
        if self.beat == 0:
            if not self.enable:
                return False
            self.frame_geom = self.geom_select
            self.frame_bank = self.bank_select
            self.last_geom = self.frame_geom
            self.last_bank = self.frame_bank
            self.frame_beats = []
        self.ring[BEATS * self.slot + self.beat] = data & 0xFFFFFFFF
        self.frame_beats.append(data & 0xFFFFFFFF)

        if self.beat == BEATS - 1:
            self.beat = 0
            if not last:
                self.framing_errors = min(self.framing_errors + 1, COUNT_LIMIT)
                self.dropping = True
                return True
            self.frames_accepted = (self.frames_accepted + 1) & 0xFFFF
            self.slot = (self.slot + 1) % RING_SLOTS
            words = self.run_frame(self.frame_beats, self.frame_geom, self.frame_bank)
            self.estimates.append(words)
            self.output.new_frame(words, previous_taken)
            return True

        if last:
            self.framing_errors = min(self.framing_errors + 1, COUNT_LIMIT)
            self.beat = 0
            return True
        self.beat += 1
        return True

    def push_frame(self, beats, previous_taken=True):
        for i, beat in enumerate(beats):
            accepted = self.push_beat(beat, i == len(beats) - 1, previous_taken)
            if not accepted:
                return False
        return True

    # projection and engine
    def measurements(self, beats, geom):
        matrix = matrix_from_images(self.matrix, geom)
        return project(matrix, beats_to_samples(beats))

    def run_frame(self, beats, geom, bank):
        z = self.measurements(beats, geom)
        words = []
        for m in range(MODES):
            base = STATE_STRIDE * m
            noise_base = BANK_WORDS * bank + NOISE_WORDS * m
            old = [signed24(v) for v in self.state[base:base + STATE_WORDS]]
            noise = [signed24(v) for v in self.noise[noise_base:noise_base + NOISE_WORDS]]
            new = self.step(old, self.seeded[m], z[2 * m], z[2 * m + 1], noise)
            for i, value in enumerate(new):
                self.state[base + i] = value & 0xFFFFFFFF
            self.seeded[m] = True
            words.append(estimate_word(new[0], new[1], new[2], new[3]))
        return words


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value
