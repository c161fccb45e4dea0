import collections
import dataclasses

# SIZES
TIME_BITS = 40
SLOT_TIME_BITS = 30                             # time base bits kept in a timestamp
FINE_BITS = 10
FRAC_BITS = 8
PHASE_BITS = 48
UI_BITS = 24
INDEX_BITS = 16
TIE_LOW = -(1 << 17)
TIE_HIGH = (1 << 17) - 1
FINE_MAX = (1 << FINE_BITS) - 1
UI_LOW = 1 << (FINE_BITS + FRAC_BITS)           # one clock period
UI_HIGH = (1 << UI_BITS) - 1
HIST_WORDS = 512
PAT_WORDS = 256
CAL_ENTRIES = 64
CORRECTION_DELAY = 3                            # slot k's corrections move the NCO in slot k+3
DRAIN_CYCLES = 32
CLEAR_CYCLES = 520

MASK32 = (1 << 32) - 1
COUNT_MAX = MASK32
PAT_COUNT_MAX = (1 << 16) - 1

# CHANNEL WORDS
HIST_BASE = 0x000
PAT_SUM_BASE = 0x200
PAT_COUNT_BASE = 0x300
CAL_BASE = 0x400
CAL_WORDS = 0x80
CONFIG = 0x500
GAIN_P = 0x501
GAIN_I = 0x502
UI_INIT = 0x503
STATUS = 0x504
UI = 0x505
EDGE_COUNT = 0x506
TIE_SUM_LO = 0x507
TIE_SUM_HI = 0x508
TIE_SQ_LO = 0x509
TIE_SQ_HI = 0x50A
TIE_MIN = 0x50B
TIE_MAX = 0x50C
TS_FIRST_LO = 0x50D
TS_FIRST_HI = 0x50E
TS_LAST_LO = 0x50F
TS_LAST_HI = 0x510
READOUT_REGISTERS = range(STATUS, TS_LAST_HI + 1)
READOUT_WORDS = HIST_WORDS + 2 * PAT_WORDS + len(READOUT_REGISTERS)

CHANNELS = 4
CHANNEL_WINDOW = 4                              # haddr[17:14] of channel 0
PIN_BITS = 10


class AccessError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def window_contains(time, start, length):
    return (time - start) % (1 << TIME_BITS) < length


def channel_address(channel, word):
    return ((CHANNEL_WINDOW + channel) << 14) | (word << 2)


def decode_channel_address(address):
    window = (address >> 14) & 0xF
    if address & 0x3 or address & (1 << 13):
        raise AccessError(f"address {address:#x} is not a channel word")
    if not CHANNEL_WINDOW <= window < CHANNEL_WINDOW + CHANNELS:
        raise AccessError(f"address {address:#x} is outside the channel windows")
    return window - CHANNEL_WINDOW, (address >> 2) & 0x7FF


def pack_pins(pins):
    word = 0
    for channel, (valid, rising, code) in enumerate(pins):
        if valid:
            field = (1 << 9) | (int(rising) << 8) | (code & 0xFF)
            word |= field << (PIN_BITS * channel)
    return word


def unpack_pins(word):
    pins = []
    for channel in range(CHANNELS):
        field = (word >> (PIN_BITS * channel)) & 0x3FF
        pins.append((bool(field >> 9), bool((field >> 8) & 1), field & 0xFF))
    return pins


@dataclasses.dataclass(frozen=True)
class Slot:
    time: int
    valid: bool = False
    rising: bool = False
    code: int = 0
    gate: bool = False


@dataclasses.dataclass(frozen=True)
class Edge:
    timestamp: int
    tie: int
    sel: int
    run_length: int
    history: int
    bin: int
    phase_correction: int
    period_correction: int
    counted: bool


class Channel:

    def __init__(self, cal_entries=CAL_ENTRIES):
        segment_bits = cal_entries.bit_length() - 1
        if cal_entries != 1 << segment_bits or not 1 <= segment_bits <= 8:
            raise ValueError(f"CAL_ENTRIES {cal_entries} must be a power of two up to 256")
        self.cal_entries = cal_entries
        self.offset_bits = 8 - segment_bits

        # SRAM contents, not touched by reset
        self.hist = [0] * HIST_WORDS
        self.pat_sum = [0] * PAT_WORDS
        self.pat_count = [0] * PAT_WORDS

        self.reset()

    # RESET AND CLEAR

    def reset(self):
        self.base = [segment << (self.offset_bits + 2) for segment in range(self.cal_entries)]
        self.slope = [64] * self.cal_entries
        self.hist_shift = 0
        self.kp = 0x40
        self.kp_shift = 4
        self.ki = 0x01
        self.ki_shift = 8
        self.ui_init = 0x04_0000
        self.running = False
        self.clear_results()
        self.clear_pll()

    def clear(self):
        self.hist = [0] * HIST_WORDS
        self.pat_sum = [0] * PAT_WORDS
        self.pat_count = [0] * PAT_WORDS
        self.clear_results()
        self.clear_pll()

    def clear_results(self):
        self.hist_saturated = False
        self.pattern_saturated = False
        self.edge_count = 0
        self.tie_sum = 0
        self.tie_square = 0
        self.tie_min = TIE_HIGH
        self.tie_max = TIE_LOW
        self.first_seen = False
        self.ts_first = 0
        self.ts_last = 0

    def clear_pll(self):
        self.started = False
        self.predicted = 0                      # P
        self.unit_interval = 0                  # U
        self.ideal_index = 0                    # N
        self.last_index = 0                     # L
        self.history = 0                        # H
        self.corrections = collections.deque()

    # RUN CONTROL

    def arm(self):
        self.running = True

    def stop(self):
        # corrections still in the loop are dropped, U keeps its value
        self.running = False
        self.started = False
        self.corrections = collections.deque()

    # FINE CORRECTION

    def fine(self, code):
        segment = code >> self.offset_bits
        offset = code & ((1 << self.offset_bits) - 1)
        return min(FINE_MAX, self.base[segment] + ((self.slope[segment] * offset) >> 4))

    def timestamp(self, time, code):
        return ((time % (1 << SLOT_TIME_BITS)) << FINE_BITS) + self.fine(code)

    # SLOT

    def step(self, slot):
        if not self.running:
            return None

        edge = None
        correction = (0, 0)
        if slot.valid:
            stamp = self.timestamp(slot.time, slot.code)
            if self.started:
                edge = self.detect(stamp, slot.rising, slot.gate)
                correction = (edge.phase_correction, edge.period_correction)
            else:
                self.start(stamp)

        if self.started:
            self.corrections.append(correction)
            phase_correction, period_correction = self.corrections.popleft()
            self.move(slot.time, phase_correction, period_correction)
        return edge

    def start(self, stamp):
        self.predicted = stamp << FRAC_BITS
        self.unit_interval = self.ui_init
        self.ideal_index = 0
        self.last_index = 0
        self.history = 0
        self.started = True
        self.corrections = collections.deque([(0, 0)] * CORRECTION_DELAY)

    # PHASE DETECTOR, RUN LENGTH AND HISTORY

    def detect(self, stamp, rising, gate):
        U = self.unit_interval
        D = signed((stamp << FRAC_BITS) - self.predicted, PHASE_BITS)
        sel = 1 if D >= U >> 1 else 0
        D -= sel * U
        tie = clamp(D >> FRAC_BITS, TIE_LOW, TIE_HIGH)

        M = (self.ideal_index + sel) % (1 << INDEX_BITS)
        n = min(255, (M - self.last_index) % (1 << INDEX_BITS))
        self.last_index = M

        fill = not rising
        if n >= 8:
            history = 0xFF if fill else 0x00
        else:
            run = (1 << n) - 1 if fill else 0
            history = ((self.history << n) | run) & 0xFF
        self.history = history

        phase_correction = (tie * self.kp) >> self.kp_shift
        period_correction = (tie * self.ki) >> self.ki_shift
        hist_bin = clamp((tie >> self.hist_shift) + 256, 0, HIST_WORDS - 1)

        if gate:
            self.count(stamp, tie, hist_bin, history)
        return Edge(stamp, tie, sel, n, history, hist_bin,
                    phase_correction, period_correction, gate)

    # NCO

    def move(self, time, phase_correction, period_correction):
        U = self.unit_interval
        next_start = ((time + 1) % (1 << SLOT_TIME_BITS)) << (FINE_BITS + FRAC_BITS)
        step = 1 if signed(next_start - self.predicted - (U >> 1), PHASE_BITS) >= 0 else 0
        self.predicted = (self.predicted + step * U + phase_correction) % (1 << PHASE_BITS)
        self.unit_interval = clamp(U + period_correction, UI_LOW, UI_HIGH)
        self.ideal_index = (self.ideal_index + step) % (1 << INDEX_BITS)

    # TABLES AND STATISTICS

    def count(self, stamp, tie, hist_bin, index):
        if self.hist[hist_bin] == COUNT_MAX:
            self.hist_saturated = True
        else:
            self.hist[hist_bin] += 1

        if self.pat_count[index] == PAT_COUNT_MAX:
            self.pattern_saturated = True
        else:
            self.pat_count[index] += 1
            self.pat_sum[index] = (self.pat_sum[index] + tie) & MASK32

        self.edge_count = min(self.edge_count + 1, COUNT_MAX)
        self.tie_sum = (self.tie_sum + tie) % (1 << 48)
        self.tie_square = (self.tie_square + tie * tie) % (1 << 64)
        self.tie_min = min(self.tie_min, tie)
        self.tie_max = max(self.tie_max, tie)
        if not self.first_seen:
            self.ts_first = stamp
            self.first_seen = True
        self.ts_last = stamp

    # HOST ACCESS

    def status(self):
        return int(self.started) | int(self.hist_saturated) << 1 | int(self.pattern_saturated) << 2

    def read(self, word):
        if HIST_BASE <= word < HIST_BASE + HIST_WORDS:
            return self.hist[word - HIST_BASE]
        if PAT_SUM_BASE <= word < PAT_SUM_BASE + PAT_WORDS:
            return self.pat_sum[word - PAT_SUM_BASE]
        if PAT_COUNT_BASE <= word < PAT_COUNT_BASE + PAT_WORDS:
            return self.pat_count[word - PAT_COUNT_BASE]
        if CAL_BASE <= word < CAL_BASE + self.cal_entries:
            segment = word - CAL_BASE
            return self.base[segment] | self.slope[segment] << 16

        registers = {
            CONFIG: self.hist_shift,
            GAIN_P: self.kp | self.kp_shift << 8,
            GAIN_I: self.ki | self.ki_shift << 8,
            UI_INIT: self.ui_init,
            STATUS: self.status(),
            UI: self.unit_interval,
            EDGE_COUNT: self.edge_count,
            TIE_SUM_LO: self.tie_sum & MASK32,
            TIE_SUM_HI: (signed(self.tie_sum, 48) >> 32) & MASK32,
            TIE_SQ_LO: self.tie_square & MASK32,
            TIE_SQ_HI: self.tie_square >> 32,
            TIE_MIN: self.tie_min & MASK32,
            TIE_MAX: self.tie_max & MASK32,
            TS_FIRST_LO: self.ts_first & MASK32,
            TS_FIRST_HI: self.ts_first >> 32,
            TS_LAST_LO: self.ts_last & MASK32,
            TS_LAST_HI: self.ts_last >> 32,
        }
        if word not in registers:
            raise AccessError(f"channel word {word:#x} is not mapped")
        return registers[word]

    def write(self, word, data):
        if self.running:
            raise AccessError(f"channel word {word:#x} is written outside idle")
        data &= MASK32

        if HIST_BASE <= word < HIST_BASE + HIST_WORDS:
            self.hist[word - HIST_BASE] = data
        elif PAT_SUM_BASE <= word < PAT_SUM_BASE + PAT_WORDS:
            self.pat_sum[word - PAT_SUM_BASE] = data
        elif PAT_COUNT_BASE <= word < PAT_COUNT_BASE + PAT_WORDS:
            self.pat_count[word - PAT_COUNT_BASE] = data & PAT_COUNT_MAX
        elif CAL_BASE <= word < CAL_BASE + self.cal_entries:
            self.base[word - CAL_BASE] = data & 0x3FF
            self.slope[word - CAL_BASE] = (data >> 16) & 0xFF
        elif word == CONFIG:
            self.hist_shift = data & 0xF
        elif word == GAIN_P:
            self.kp = data & 0xFF
            self.kp_shift = (data >> 8) & 0xF
        elif word == GAIN_I:
            self.ki = data & 0xFF
            self.ki_shift = (data >> 8) & 0xF
        elif word == UI_INIT:
            self.ui_init = data & UI_HIGH
        else:
            raise AccessError(f"channel word {word:#x} cannot be written")

    def readout(self):
        words = list(self.hist)
        words += self.pat_sum
        words += self.pat_count
        words += [self.read(word) for word in READOUT_REGISTERS]
        return words


class Sequencer:
    IDLE = 0                                    # encoded as in the top STATUS register
    ARMED = 2
    DRAIN = 3

    def __init__(self, channels, drain_cycles=DRAIN_CYCLES):
        self.channels = channels
        self.drain_cycles = drain_cycles
        self.gate_start = 0
        self.gate_length = 0
        self.enable = 0xF
        self.state = self.IDLE
        self.window_end = 0
        self.drain_left = 0

    def clear(self):
        # the hardware needs CLEAR_CYCLES for this, with no edge taken meanwhile
        if self.state != self.IDLE:
            raise AccessError("clear outside idle")
        for channel in self.channels:
            channel.clear()

    def arm(self):
        if self.state != self.IDLE:
            raise AccessError("arm outside idle")
        self.state = self.ARMED
        self.window_end = (self.gate_start + self.gate_length) % (1 << TIME_BITS)
        for number, channel in enumerate(self.channels):
            if self.enable >> number & 1:
                channel.arm()

    def abort(self):
        if self.state == self.ARMED:
            self.state = self.DRAIN
            self.drain_left = self.drain_cycles

    def step(self, time, pins):
        if self.state == self.ARMED and time == self.window_end:
            self.state = self.DRAIN
            self.drain_left = self.drain_cycles

        if self.state == self.DRAIN:
            if self.drain_left == 0:
                for channel in self.channels:
                    channel.stop()
                self.state = self.IDLE
            else:
                self.drain_left -= 1

        gate = self.state == self.ARMED and window_contains(time, self.gate_start, self.gate_length)
        edges = []
        for channel, (valid, rising, code) in zip(self.channels, pins):
            edges.append(channel.step(Slot(time, valid, rising, code, gate)))
        return edges
