import math

# ARITHMETIC

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
PHASOR_START = 19896
TAPS = 16
WINDOW = 64
MAX_GATES = 2048


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def sat16(value):
    return sat(value, 16)


def sat24(value):
    return sat(value, 24)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(b):
    return (b[0], -b[1])


def rotate(sample, phasor_value):
    product = cmul(sample, phasor_value)
    return (sat16(rnd(product[0], 15)), sat16(rnd(product[1], 15)))


def to_complex(word):
    return (wrap(word >> 16, 16), wrap(word, 16))


def to_word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


# CORDIC

def cordic_phase(sample):
    """Phase of a Q1.15 sample in binary angle, 0 to 65535."""
    if sample[0] < 0:
        x, y, z = -sample[0], -sample[1], 32768
    else:
        x, y, z = sample[0], sample[1], 0
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = wrap(x, 18)
        y = wrap(y, 18)
    return z & 0xFFFF


def phasor(phase):
    """Unit phasor e^-j*phase in Q1.15."""
    x, y = PHASOR_START, 0
    theta = wrap(-phase, 16)
    if theta > 16384 or theta < -16384:
        x = -PHASOR_START
        theta = wrap(theta - 32768, 16)
    for i, angle in enumerate(ANGLES):
        if theta >= 0:
            x, y, theta = x - (y >> i), y + (x >> i), theta - angle
        else:
            x, y, theta = x + (y >> i), y - (x >> i), theta + angle
        x = wrap(x, 18)
        y = wrap(y, 18)
    return (sat16(x), sat16(y))


# LMS SOLVE

UNIT_IMPULSE = tuple([(16384, 0)] + [(0, 0)] * (TAPS - 1))


def rotate_window(window, length, phasor_value):
    return [rotate(window[n], phasor_value) for n in range(length)]


def lms(samples, length, target, seed, epochs, mu_shift):
    """Solved Q2.14 taps after the delayed-update LMS over a rotated window."""
    sample_re = [samples[m][0] for m in range(length)]
    sample_im = [samples[m][1] for m in range(length)]
    tap_re = [tap[0] << 8 for tap in seed]
    tap_im = [tap[1] << 8 for tap in seed]
    shift = 8 + mu_shift
    pending = None

    def update(step):
        n, error_re, error_im = step
        for k in range(min(TAPS, n + 1)):
            x_re = sample_re[n - k]
            x_im = sample_im[n - k]
            tap_re[k] = sat24(tap_re[k] + ((error_re * x_re + error_im * x_im) >> shift))
            tap_im[k] = sat24(tap_im[k] + ((error_im * x_re - error_re * x_im) >> shift))

    for _ in range(epochs):
        for n in range(WINDOW):
            step = None

            # Filter pass F(t) sees every update up to U(t-2)
            if n < length:
                acc_re = 0
                acc_im = 0
                for k in range(min(TAPS, n + 1)):
                    x_re = sample_re[n - k]
                    x_im = sample_im[n - k]
                    w_re = tap_re[k] >> 8
                    w_im = tap_im[k] >> 8
                    acc_re += x_re * w_re - x_im * w_im
                    acc_im += x_re * w_im + x_im * w_re
                error_re = sat16(target[n][0] - sat16(rnd(acc_re, 14)))
                error_im = sat16(target[n][1] - sat16(rnd(acc_im, 14)))
                step = (n, error_re, error_im)

            # Update pass U(t-1) runs after F(t)
            if pending is not None:
                update(pending)
            pending = step

    # Closing update pass
    if pending is not None:
        update(pending)

    return [(sat16(rnd(tap_re[k], 8)), sat16(rnd(tap_im[k], 8))) for k in range(TAPS)]


def rotate_taps(taps, phasor_value):
    return [rotate(tap, phasor_value) for tap in taps]


def solve(window, length, target, seed, epochs, mu_shift, phasor_value):
    """Returns (solved taps, rotated taps) for one burst window."""
    samples = rotate_window(window, length, phasor_value)
    solved = lms(samples, length, target, seed, epochs, mu_shift)
    return solved, rotate_taps(solved, phasor_value)


# EQUALIZER

def equalize(line, taps):
    tap_re = [tap[0] for tap in taps]
    tap_im = [tap[1] for tap in taps]
    line_re = [gate[0] for gate in line]
    line_im = [gate[1] for gate in line]
    gates = []
    for g in range(len(line)):
        acc_re = 0
        acc_im = 0
        for k in range(min(TAPS, g + 1)):
            x_re = line_re[g - k]
            x_im = line_im[g - k]
            acc_re += tap_re[k] * x_re - tap_im[k] * x_im
            acc_im += tap_re[k] * x_im + tap_im[k] * x_re
        gates.append((sat16(rnd(acc_re, 14)), sat16(rnd(acc_im, 14))))
    return gates


# STREAM FORMAT

KIND_RESERVED = 0
KIND_BURST = 1
KIND_ECHO = 2
KIND_CONFIG = 3

OP_WRITE = 1
OP_READ = 2

TAG_HEADER = 1
TAG_INFO = 2
TAG_GATE = 3
TAG_REPLY = 4

SEED_IMPULSE = 1 << 0
PULSE_DROPPED = 1 << 1
BURST_LONG = 1 << 2
TARGET_INVALID = 1 << 3
DROPPED_WORDS = 1 << 4
LINE_CUT = 1 << 5
PULSE_LOST = 1 << 6
RESYNC = 1 << 7
OUTPUT_LOST = 1 << 8
CONFIG_REFUSED = 1 << 9
STATUS_LOST = 1 << 10
RESTART = 1 << 11

# flags that collect events since the last line header
EVENT_FLAGS = (PULSE_DROPPED | DROPPED_WORDS | PULSE_LOST | RESYNC | OUTPUT_LOST | CONFIG_REFUSED
               | STATUS_LOST | RESTART)

FLAG_NAMES = {
    SEED_IMPULSE: "SEED_IMPULSE",
    PULSE_DROPPED: "PULSE_DROPPED",
    BURST_LONG: "BURST_LONG",
    TARGET_INVALID: "TARGET_INVALID",
    DROPPED_WORDS: "DROPPED_WORDS",
    LINE_CUT: "LINE_CUT",
    PULSE_LOST: "PULSE_LOST",
    RESYNC: "RESYNC",
    OUTPUT_LOST: "OUTPUT_LOST",
    CONFIG_REFUSED: "CONFIG_REFUSED",
    STATUS_LOST: "STATUS_LOST",
    RESTART: "RESTART",
}

REG_ID = 0x00
REG_EPOCHS = 0x01
REG_MU_SHIFT = 0x02
REG_REF_INDEX = 0x03
REG_TARGET_BANK = 0x04
REG_GATES = 0x05
REG_TGT_POINTER = 0x06
REG_TGT_I = 0x07
REG_TGT_Q = 0x08
REG_STATUS = 0x09
REG_PULSES = 0x0A
REG_DROPPED = 0x0B
REG_LOST = 0x0C
REG_REFUSED = 0x0D
REG_LANES = 0x0E
REG_SATURATED = 0x0F

BLOCK_ID = 0x5045
EPOCH_BOUND = {1: 12, 2: 24, 3: 31}
STATUS_QUEUE = 4
COUNTER_MAX = 0xFFFF
FULL_SCALE = (32767, -32768)


def full_scale(gate):
    return gate[0] in FULL_SCALE or gate[1] in FULL_SCALE


def sample_word(kind, sample):
    return (kind << 32) | to_word(sample)


def config_word(op, address, data=0):
    return (KIND_CONFIG << 32) | (op << 30) | ((address & 0xFF) << 16) | (data & 0xFFFF)


def gate_word(tag, payload):
    return (tag << 32) | (payload & 0xFFFFFFFF)


def header_fields(word):
    return {
        "tag": word >> 32,
        "pulse": (word >> 24) & 0xFF,
        "flags": (word >> 12) & 0xFFF,
        "gate_count": word & 0xFFF,
    }


def info_fields(word):
    return {
        "tag": word >> 32,
        "dropped": (word >> 24) & 0xFF,
        "phase": (word >> 8) & 0xFFFF,
        "burst_length": (word >> 1) & 0x7F,
    }


def flag_names(flags):
    return [name for bit, name in sorted(FLAG_NAMES.items()) if flags & bit]


# PACKET-LEVEL MODEL

class Packet:
    def __init__(self, kind, words, job=None):
        self.kind = kind  # "line" or "reply"
        self.words = words
        self.job = job
        self.item = None
        self.bounds = None  # (low, high) of a SATURATED reply read while a line is handed over
        self.cut_at = None  # gate index at which a clk_mom reset cuts the line
        self.taken = None  # words taken before a clk_mom reset cleared the rest


class Pulse:
    def __init__(self, serial, number, registers):
        self.serial = serial
        self.number = number
        self.epochs = registers["epochs"]
        self.mu_shift = registers["mu_shift"]
        self.ref_index = registers["ref_index"]
        self.bank = registers["target_bank"]
        self.gates = registers["gates"]
        self.burst = []
        self.burst_long = False
        self.line = []
        self.flags = 0
        self.phase = 0
        self.lost = False
        self.solved = False
        self.line_closed = False
        self.solved_taps = None
        self.rotated_taps = None
        self.burst_end_item = None
        self.line_closed_item = None


class Job:
    def __init__(self, kind, pulse, position):
        self.kind = kind  # "solve" or "line"
        self.pulse = pulse
        self.ready = position
        self.start = None
        self.end = None
        self.clipped = 0  # gates of a line with I or Q at full scale


class PeqModel:
    """Packet-level model of palermo_peq from smp_data words to gate_data words.

    Jobs on the MAC array run one at a time in the order they become ready.
    With explicit_jobs False every job ends as soon as it starts, so a solve
    ends at the word that ends its burst and a line packet is written at the
    word that completes its line. With explicit_jobs True the running job ends
    only when finish() is called, which lets a caller place job ends by its
    own timing estimate.
    """

    def __init__(self, lanes=2, explicit_jobs=False):
        if lanes not in EPOCH_BOUND:
            raise ValueError("LANES must be 1, 2 or 3")
        self.lanes = lanes
        self.passes = math.ceil(TAPS / lanes)
        self.explicit_jobs = explicit_jobs
        self.packets = []
        self.jobs = []
        self.sensitive = []
        self.item = -1
        self.serial = 0
        self.pulses = []
        self.target = [[(0, 0)] * WINDOW for _ in range(2)]
        self.held_from = None  # first packet written since gate_ready went low
        self.held_taken = 0  # words of that packet taken since
        self._clear_core()

    def _clear_core(self):
        self.registers = {
            "epochs": 12,
            "mu_shift": 4,
            "ref_index": 0,
            "target_bank": 0,
            "gates": MAX_GATES,
            "tgt_pointer": 0,
            "tgt_i": 0,
        }
        self.pulses_opened = 0
        self.dropped_count = 0
        self.lost_count = 0
        self.refused_count = 0
        self.saturated_count = 0
        self.bank_valid = [False, False]
        self.window_owner = [None, None]
        self.line_owner = [None, None]
        self.seed = None
        self.seed_valid = 0
        self.last_solved_set = 0
        self.events = RESTART
        self.dropped_since = 0
        self.replies = []
        self.queue = []
        self.running = None
        self.momcut_gate = None
        self.state = "resync"
        self.resync_burst = False  # a burst word was dropped since resynchronization began
        self.pulse = None

    # ITEMS

    def _begin_item(self):
        self.item += 1
        self._event_mark = (self.events, self.dropped_since)

    def _end_item(self):
        if (self.events, self.dropped_since) != self._event_mark:
            self._mark("flag")
        self._advance()

    def _mark(self, kind, detail=None):
        self.sensitive.append((self.item, kind, detail))

    def _position(self):
        return self.item + 0.5

    # RESETS AND EVENTS

    def reset_core(self):
        self._begin_item()
        self.queue = []
        self.running = None
        self._clear_core()

    def reset_smp(self):
        self._begin_item()
        self._cut()
        self._end_item()

    def momcut(self, gate):
        """The clk_mom reset asserted at gate `gate` of the next line packet."""
        self._begin_item()
        self._mark("momcut")
        self.momcut_gate = gate
        self._end_item()

    def hold_output(self):
        """gate_ready goes low, so every packet written from here on waits ahead of gate_data."""
        self.held_from = len(self.packets)
        self.held_taken = 0

    def release_output(self):
        self.held_from = None

    def take_output(self, words):
        """gate_ready is high for exactly this many transfers, and the words wait ahead of gate_data."""
        self._begin_item()
        self._mark("take")
        if self.held_from is None:
            raise RuntimeError("gate_ready is not held low")
        left = words
        while left:
            if self.held_from >= len(self.packets):
                raise RuntimeError(f"{words} words taken where fewer wait")
            step = min(left, len(self.packets[self.held_from].words) - self.held_taken)
            left -= step
            self.held_taken += step
            if self.held_taken == len(self.packets[self.held_from].words):
                self.held_from += 1
                self.held_taken = 0
        self._end_item()

    def reset_mom(self):
        """The clk_mom reset with gate_ready low since hold_output() or take_output().

        Every word written since then and not taken is cleared. The next line header sets
        OUTPUT_LOST and takes over the events of the cleared headers, and the next line info word
        the dropped counts of their info words. A packet whose header was taken passes on nothing.
        """
        self._begin_item()
        self._mark("momclear")
        if self.held_from is not None:
            if self.held_taken:
                self.events |= OUTPUT_LOST
                self.packets[self.held_from].taken = self.held_taken
                self.held_from += 1
                self.held_taken = 0
            for packet in self.packets[self.held_from:]:
                self.events |= OUTPUT_LOST
                if packet.kind == "line":
                    self.events |= header_fields(packet.words[0])["flags"] & EVENT_FLAGS
                    dropped = info_fields(packet.words[1])["dropped"]
                    self.dropped_since = min(self.dropped_since + dropped, 255)
            del self.packets[self.held_from:]
        self._end_item()

    def finish(self):
        """The running job ends (explicit_jobs only)."""
        if self.running is None:
            raise RuntimeError("no job is running")
        self._finish_running()
        self._advance()

    def finish_all(self):
        while self.running is not None:
            self.finish()

    # DECODER

    def word(self, data, loss=False):
        self._begin_item()
        if loss:
            self._cut()
        kind = (data >> 32) & 0x3
        payload = data & 0xFFFFFFFF
        state = self.state

        # Once a burst word has been dropped while resynchronizing, only an echo word ends it, because the
        # rest of a cut burst may follow.
        if kind == KIND_CONFIG:
            self._configure(payload)
            if state == "resync" and not self.resync_burst:
                self.state = "idle"

        elif kind == KIND_RESERVED:
            if state == "resync":
                self.events |= RESYNC
                if not self.resync_burst:
                    self.state = "idle"
            else:
                self.events |= DROPPED_WORDS

        elif kind == KIND_BURST:
            if state == "resync":
                self.events |= RESYNC
                self.resync_burst = True
            elif state == "burst":
                if len(self.pulse.burst) < WINDOW:
                    self.pulse.burst.append(to_complex(payload))
                else:
                    self.pulse.burst_long = True
            elif state != "drop_burst":
                if state == "echo":
                    self._close_line(cut=True)
                self._open(to_complex(payload))

        else:
            if state == "resync":
                self.events |= RESYNC
                self.state = "idle"
            elif state == "idle":
                self.events |= DROPPED_WORDS
            elif state in ("burst", "echo"):
                if state == "burst":
                    self._end_burst()
                self._store_gate(to_complex(payload))
            elif state == "drop_burst":
                self.state = "drop_echo"

        self._end_item()

    def _cut(self):
        if self.state == "burst":
            self._lose(self.pulse)
        elif self.state == "echo":
            self._close_line(cut=True)
        self.state = "resync"
        self.resync_burst = False
        self.pulse = None

    # PULSES

    def _open(self, sample):
        number = self.pulses_opened % 256
        buffer = number % 2
        self._mark("open", buffer)
        if self.window_owner[buffer] is not None or self.line_owner[buffer] is not None:
            self.dropped_count = min(self.dropped_count + 1, 0xFFFF)
            self.dropped_since = min(self.dropped_since + 1, 255)
            self.events |= PULSE_DROPPED
            self.state = "drop_burst"
            self.pulse = None
            return

        self.pulses_opened = (self.pulses_opened + 1) & 0xFFFF
        pulse = Pulse(self.serial, number, self.registers)
        self.serial += 1
        self.pulses.append(pulse)
        pulse.burst.append(sample)
        self.window_owner[buffer] = pulse
        self.line_owner[buffer] = pulse
        self.pulse = pulse
        self.state = "burst"

    def _lose(self, pulse):
        pulse.lost = True
        self.lost_count = min(self.lost_count + 1, 0xFFFF)
        self.events |= PULSE_LOST
        buffer = pulse.number % 2
        self.window_owner[buffer] = None
        self.line_owner[buffer] = None

    def _end_burst(self):
        pulse = self.pulse
        pulse.burst_end_item = self.item
        if pulse.burst_long:
            pulse.flags |= BURST_LONG
        if len(pulse.burst) <= pulse.ref_index:
            self._lose(pulse)
        else:
            pulse.phase = cordic_phase(pulse.burst[pulse.ref_index])
            self._ready("solve", pulse)
        self.state = "echo"

    def _store_gate(self, sample):
        self.pulse.line.append(sample)
        if len(self.pulse.line) >= self.pulse.gates:
            self._close_line(cut=False)

    def _close_line(self, cut):
        pulse = self.pulse
        self.state = "idle"
        self.pulse = None
        if pulse.lost:
            return
        if cut:
            pulse.flags |= LINE_CUT
        pulse.line_closed = True
        pulse.line_closed_item = self.item
        if pulse.solved:
            self._ready("line", pulse)

    # MAC ARRAY JOBS

    def _ready(self, kind, pulse):
        job = Job(kind, pulse, self._position())
        self.jobs.append(job)
        self.queue.append(job)

    def _advance(self):
        while True:
            if self.running is not None:
                if self.explicit_jobs:
                    return
                self._finish_running()
            if not self.queue:
                return
            job = self.queue.pop(0)
            job.start = self._position()
            self.running = job
            if job.kind == "solve":
                self._start_solve(job.pulse)
            else:
                self._start_line(job)

    def _finish_running(self):
        job = self.running
        self.running = None
        job.end = self._position()
        pulse = job.pulse
        if job.kind == "solve":
            tap_set = pulse.number % 4
            self.seed = pulse.solved_taps
            self.seed_valid |= 1 << tap_set
            self.last_solved_set = tap_set
            pulse.solved = True
            self.window_owner[pulse.number % 2] = None
            if pulse.line_closed:
                self._ready("line", pulse)
        else:
            self.line_owner[pulse.number % 2] = None
            self.saturated_count = min(self.saturated_count + job.clipped, COUNTER_MAX)
            self._flush_replies()

    def _start_solve(self, pulse):
        seed = self.seed
        if seed is None:
            seed = UNIT_IMPULSE
            pulse.flags |= SEED_IMPULSE
        epochs = pulse.epochs
        if not self.bank_valid[pulse.bank]:
            epochs = 0
            pulse.flags |= TARGET_INVALID
        pulse.solved_taps, pulse.rotated_taps = solve(
            pulse.burst, len(pulse.burst), self.target[pulse.bank], seed, epochs,
            pulse.mu_shift, phasor(pulse.phase))

    def _start_line(self, job):
        pulse = job.pulse
        flags = pulse.flags | self.events
        header = gate_word(TAG_HEADER, (pulse.number << 24) | (flags << 12) | (len(pulse.line) & 0xFFF))
        info = gate_word(TAG_INFO, (self.dropped_since << 24) | (pulse.phase << 8) | (len(pulse.burst) << 1))
        equalized = equalize(pulse.line, pulse.rotated_taps)
        gates = [gate_word(TAG_GATE, to_word(gate)) for gate in equalized]
        job.clipped = sum(1 for gate in equalized if full_scale(gate))
        self.events = 0
        self.dropped_since = 0
        packet = Packet("line", [header, info] + gates, job)
        if self.momcut_gate is not None:
            packet.cut_at = self.momcut_gate
            self.momcut_gate = None
            self.events |= OUTPUT_LOST
        self.packets.append(packet)

    # REGISTERS

    def _status(self):
        value = 0
        for buffer in range(2):
            window = self.window_owner[buffer]
            if window is not None:
                value |= 1 << buffer
                value |= 1 << (4 + window.bank)
            if self.line_owner[buffer] is not None:
                value |= 1 << (2 + buffer)
        for bank in range(2):
            if self.bank_valid[bank]:
                value |= 1 << (6 + bank)
        value |= self.seed_valid << 8
        value |= self.last_solved_set << 12
        return value

    def saturated_bounds(self):
        """SATURATED as a read sees it: any value from low to high while a line is handed over."""
        low = self.saturated_count
        if self.running is not None and self.running.kind == "line":
            return low, min(low + self.running.clipped, COUNTER_MAX)
        return low, low

    def _bank_in_use(self, bank):
        return any(window is not None and window.bank == bank for window in self.window_owner)

    def read_register(self, address):
        registers = self.registers
        values = {
            REG_ID: BLOCK_ID,
            REG_EPOCHS: registers["epochs"],
            REG_MU_SHIFT: registers["mu_shift"],
            REG_REF_INDEX: registers["ref_index"],
            REG_TARGET_BANK: registers["target_bank"],
            REG_GATES: registers["gates"],
            REG_TGT_POINTER: registers["tgt_pointer"],
            REG_TGT_I: registers["tgt_i"],
            REG_STATUS: self._status(),
            REG_PULSES: self.pulses_opened,
            REG_DROPPED: self.dropped_count,
            REG_LOST: self.lost_count,
            REG_REFUSED: self.refused_count,
            REG_LANES: (self.passes << 8) | self.lanes,
            REG_SATURATED: self.saturated_count,
        }
        return values.get(address, 0)

    def _write_register(self, address, data):
        registers = self.registers
        if address == REG_EPOCHS:
            registers["epochs"] = min(data, EPOCH_BOUND[self.lanes])
        elif address == REG_MU_SHIFT:
            registers["mu_shift"] = data & 0xF
        elif address == REG_REF_INDEX:
            registers["ref_index"] = data & 0x3F
        elif address == REG_TARGET_BANK:
            registers["target_bank"] = data & 0x1
        elif address == REG_GATES:
            registers["gates"] = MAX_GATES if data == 0 or data > MAX_GATES else data
        elif address == REG_TGT_POINTER:
            registers["tgt_pointer"] = data & 0x7F
        elif address == REG_TGT_I:
            registers["tgt_i"] = data
        elif address == REG_TGT_Q:
            self._commit_target(data)

    def _commit_target(self, data):
        pointer = self.registers["tgt_pointer"]
        bank = pointer >> 6
        index = pointer & 0x3F
        self._mark("commit", bank)
        if self._bank_in_use(bank):
            self.refused_count = min(self.refused_count + 1, 0xFFFF)
            self.events |= CONFIG_REFUSED
            return
        self.target[bank][index] = (wrap(self.registers["tgt_i"], 16), wrap(data, 16))
        if index == 0:
            self.bank_valid[bank] = False
        if index == WINDOW - 1:
            self.bank_valid[bank] = True
        self.registers["tgt_pointer"] = (bank << 6) | ((index + 1) % WINDOW)

    def _configure(self, payload):
        op = payload >> 30
        address = (payload >> 16) & 0xFF
        data = payload & 0xFFFF
        if op == OP_WRITE:
            self._write_register(address, data)
        elif op == OP_READ:
            self._mark("read")
            if address == REG_STATUS:
                self._mark("status")
            reply = Packet("reply", [gate_word(TAG_REPLY, (address << 24) | self.read_register(address))])
            reply.item = self.item
            if address == REG_SATURATED:
                self._mark("saturated")
                low, high = self.saturated_bounds()
                if high != low:
                    reply.bounds = (low, high)
            if len(self.replies) >= STATUS_QUEUE:
                self.events |= STATUS_LOST
                return
            self.replies.append(reply)
            if self.running is None or self.running.kind != "line":
                self._flush_replies()

    def _flush_replies(self):
        self.packets.extend(self.replies)
        self.replies = []

    # STREAMS

    def run(self, items):
        """Feeds words and events and returns every gate_data word written.

        An item is a 34-bit smp_data word, ("loss", data) for a word that the
        sample port marks as following a loss, ("reset_core",), ("reset_smp",),
        ("momcut", gate), ("hold_output",), ("release_output",), ("take_output", words),
        ("reset_mom",) or, with explicit_jobs, ("finish",).
        """
        for item in items:
            if isinstance(item, int):
                self.word(item)
            elif item[0] == "loss":
                self.word(item[1], loss=True)
            else:
                getattr(self, item[0])(*item[1:])
        return self.output()

    def output(self):
        return [word for packet in self.packets for word in packet.words]

    def lines(self):
        return [packet for packet in self.packets if packet.kind == "line"]

    def replies_written(self):
        return [packet for packet in self.packets if packet.kind == "reply"]
