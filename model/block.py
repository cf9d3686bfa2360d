from bits import MASK32, MASK64, Lfsr, field, signed
from clock_filter import ClockFilter, Timescale
from engine import Engine
from loop import advance_steps, run_epoch, write_back
from scheduler import CHANNELS, ENGINES, run_chunk

RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4")
IDENTITY = {"1.0": 0x4D49434142420100, "1.1": 0x4D49434142420101, "1.2": 0x4D49434142420102,
            "1.3": 0x4D49434142420103, "1.4": 0x4D49434142420104}
# release 1.1 stores bit 5 of CONTROL, the PPS enable; releases 1.2 to 1.4 have the register map of 1.1
CONTROL_BITS = {"1.0": 0x1F, "1.1": 0x3F, "1.2": 0x3F, "1.3": 0x3F, "1.4": 0x3F}
EPOCH_CHUNKS_RESET = 0x2878
TIME_INC_RESET = 0x37FA8D65B

STATUS_DONE = 0
STATUS_NO_REGISTER = 2
STATUS_NO_NODE = 3

RING_READ = 0
RING_WRITE = 1
RING_UNDEFINED = 3
PPS_ENABLE = 0x20

CONTROL = 0x0001
STATUS = 0x0002
EPOCH_CHUNKS = 0x0003
EPOCH_COUNT = 0x0004
EPOCH_STAMP = 0x0005
EPOCH_TIME = 0x0006
GAP = 0x0007
CARRIER_GAIN = 0x0008
CODE_GAIN = 0x0009
CLOCK_GAIN = 0x000A
CLOCK_MEAS = 0x000B
CLOCK_STATE = 0x000C
TIME_INC = 0x000D
TIME_SET = 0x000E
TIME_STEP = 0x000F
TIME_NOW = 0x0010
STAGE_WORD0 = 0x0011
STAGE_WORD1 = 0x0012
STAGE_TARGET = 0x0013
STAGE_CONTROL = 0x0014
ENGINE_INFO = 0x0000
PASS_COUNT = 0x0001

FIELD_MASKS = {
    CONTROL: 0x1F,
    STATUS: 0x707,
    EPOCH_CHUNKS: 0xFFFF,
    EPOCH_COUNT: MASK32,
    EPOCH_STAMP: (1 << 48) - 1,
    CARRIER_GAIN: MASK32,
    CODE_GAIN: 0xFFFF,
    CLOCK_GAIN: MASK32,
    TIME_INC: (1 << 40) - 1,
    STAGE_TARGET: (1 << 48) - 1,
    STAGE_CONTROL: 0x77F,
}
SIGNAL_B_MASK = 0x00000FFFFFFF1FFF
HISTORY_MASK = (1 << 39) - 1


def field_mask(hop, address, release="1.0"):
    if hop != 0:
        return MASK64
    if address == CONTROL:
        return CONTROL_BITS[release]
    if address in FIELD_MASKS:
        return FIELD_MASKS[address]
    if 0x0020 <= address < 0x0028:
        return SIGNAL_B_MASK if address & 1 else MASK64
    if 0x2000 <= address < 0x2800:
        return HISTORY_MASK
    return MASK64


def signal_a(t):
    return 0x0020 + 2 * t


def signal_b(t):
    return 0x0021 + 2 * t


def context_address(channel, word):
    return 0x1000 + 2 * channel + word


def history_address(epoch, channel):
    return 0x2000 + 128 * (epoch % 16) + channel


def sum_register(tap, channel, antenna):
    return 0x3000 + 256 * tap + 2 * channel + antenna


def code_address(memory, word, quarter):
    return 0x4000 + 1024 * memory + 4 * word + quarter


class Block:
    def __init__(self, taps=5, release="1.0"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.taps = taps
        self.prompt = (taps - 1) // 2
        self.context = [[0, 0] for _ in range(CHANNELS)]
        self.sums = [[[0, 0] for _ in range(CHANNELS)] for _ in range(taps)]
        self.codes = [[0] * 256 for _ in range(3)]
        self.history = [[0] * CHANNELS for _ in range(16)]
        self.engines = [Engine(taps) for _ in range(ENGINES)]
        self.events = []
        self.pps_pulses = 0
        self.reset_core()

    # core reset
    def reset_core(self):
        self.control = 0
        self.narrow = False
        self.change = None
        self.switched = False
        self.sticky = 0
        self.epoch_chunks = EPOCH_CHUNKS_RESET
        self.epoch_count = 0
        self.epoch_stamp = 0
        self.chunk_in_epoch = 0
        self.restart_epoch = False
        self.carrier_gain = 0
        self.code_gain = 0
        self.clock_gain = 0
        self.clock_filter = ClockFilter()
        self.time_inc = TIME_INC_RESET
        self.timescale = Timescale()
        self.stage_words = [0, 0]
        self.stage_target = 0
        self.stage_channel = 0
        self.stage_flags = 0
        self.signal = [[0, 0] for _ in range(4)]
        self.held_quarters = [0, 0, 0]
        self.dither = Lfsr()
        for engine in self.engines:
            engine.reset()

    @property
    def carrier_kp(self):
        return signed(self.carrier_gain, 16)

    @property
    def carrier_ki(self):
        return signed(self.carrier_gain >> 16, 16)

    @property
    def code_kc(self):
        return signed(self.code_gain, 16)

    def signal_settings(self, t):
        a, b = self.signal[t]
        return {
            "offset": a & MASK32,
            "code_inc": a >> 32,
            "length": field(b, 0, 12) + 1,
            "boc": field(b, 12, 1),
            "ratio": field(b, 16, 24),
            "spacing": field(b, 40, 4),
        }

    def epoch_length(self):
        chunks = field(self.epoch_chunks, 8 if self.narrow else 0, 8)
        return max(chunks, 1)

    def status_word(self):
        running = self.control & 1 and self.change != "held"
        return int(running) | int(self.narrow) << 1 | int(self.change is not None) << 2 | self.sticky

    # timeline
    def run_chunk(self, samples, tag, stop_in_pass=None, after_pass=None, in_turnaround=None):
        return run_chunk(self, samples, tag, stop_in_pass, after_pass, in_turnaround)

    def pps_enabled(self):
        return self.release == "1.0" or bool(self.control & PPS_ENABLE)

    def step_time(self, value):
        if self.timescale.step(value) and self.pps_enabled():
            self.pps_pulses += 1

    def end_epoch(self):
        run_epoch(self, self.epoch_count)
        self.step_time(self.clock_filter.epoch_end(self.clock_gain, self.control & 0x10))
        self.epoch_count += 1
        self.chunk_in_epoch = 0
        if self.change == "waiting":
            self.change = "held"

    def apply_stage(self, tag):
        if not self.stage_flags & 0x100:
            return
        if tag == self.stage_target:
            self.context[self.stage_channel] = list(self.stage_words)
            self.stage_flags = 0x200
        elif tag > self.stage_target:
            self.stage_flags = 0x400

    def request_mode(self, narrow, capture_was_running, capture_enabled):
        if self.change is not None:
            target = self.narrow if self.switched else not self.narrow
            if narrow != target:
                raise NotImplementedError("second mode request during a change")
            return
        if narrow == self.narrow:
            return
        if capture_was_running:
            # capture stops at the next epoch end
            self.change = "waiting"
            self.switched = False
            return
        if capture_enabled:
            raise NotImplementedError("mode change in the write that enables capture")
        # with capture stopped the change ends when the mux has switched: no gap, no advance, and the next chunk to
        # start begins a new epoch, while a chunk already under way keeps its own
        self.narrow = narrow
        self.restart_epoch = True

    # a change with capture running: the host follows the switch, and the advance comes from the gap
    def switch_source(self):
        assert self.change == "held" and not self.switched
        self.narrow = not self.narrow
        self.switched = True

    def finish_change(self, advance):
        assert self.change == "held" and self.switched
        for channel in range(CHANNELS):
            steps = advance_steps(self, self.context[channel], advance)
            self.context[channel] = write_back(self.context[channel], steps, self.events, channel)
        self.chunk_in_epoch = 0
        self.change = None

    # ring
    def ring_request(self, hop, kind, address, data=0):
        """status and data flits of the response, with None for data that are not defined"""
        if hop > ENGINES:
            return STATUS_NO_NODE, data
        if kind == RING_UNDEFINED:
            return STATUS_NO_REGISTER, data
        if kind == RING_WRITE:
            return self.ring_write(hop, address, data), data
        status, value = self.ring_read(hop, address)
        return status, value if status == STATUS_DONE else None

    def ring_read(self, hop, address):
        if hop == 0:
            return self.top_read(address)
        if hop <= ENGINES:
            engine = self.engines[hop - 1]
            if address == ENGINE_INFO:
                return STATUS_DONE, self.taps
            if address == PASS_COUNT:
                return STATUS_DONE, engine.passes & MASK32
            return STATUS_NO_REGISTER, 0
        return STATUS_NO_NODE, 0

    def ring_write(self, hop, address, data):
        if hop == 0:
            return self.top_write(address, data & MASK64)
        if hop <= ENGINES:
            return STATUS_NO_REGISTER
        return STATUS_NO_NODE

    def decode(self, address):
        if address < 0x1000:
            return address, None
        if address < 0x1100:
            return "context", ((address - 0x1000) >> 1, address & 1)
        if 0x2000 <= address < 0x2800:
            return "history", ((address - 0x2000) >> 7, address & 0x7F)
        if 0x3000 <= address < 0x3000 + 256 * self.taps:
            offset = address - 0x3000
            return "sum", (offset >> 8, (offset & 0xFF) >> 1, offset & 1)
        if 0x4000 <= address < 0x4C00:
            offset = address - 0x4000
            return "code", (offset >> 10, (offset >> 2) & 0xFF, offset & 3)
        return None, None

    def top_read(self, address):
        kind, index = self.decode(address)
        values = {
            0x0000: IDENTITY[self.release],
            CONTROL: self.control,
            STATUS: self.status_word(),
            EPOCH_CHUNKS: self.epoch_chunks,
            EPOCH_COUNT: self.epoch_count,
            EPOCH_STAMP: self.epoch_stamp,
            EPOCH_TIME: 0,
            GAP: 0,
            CARRIER_GAIN: self.carrier_gain,
            CODE_GAIN: self.code_gain,
            CLOCK_GAIN: self.clock_gain,
            CLOCK_MEAS: 0,
            CLOCK_STATE: self.clock_filter.state(),
            TIME_INC: self.time_inc,
            TIME_SET: 0,
            TIME_STEP: 0,
            TIME_NOW: self.timescale.count >> 32,
            STAGE_WORD0: self.stage_words[0],
            STAGE_WORD1: self.stage_words[1],
            STAGE_TARGET: self.stage_target,
            STAGE_CONTROL: self.stage_channel | self.stage_flags,
        }
        for t in range(4):
            values[signal_a(t)] = self.signal[t][0]
            values[signal_b(t)] = self.signal[t][1]
        if kind in values:
            return STATUS_DONE, values[kind]
        if kind == "context":
            channel, word = index
            return STATUS_DONE, self.context[channel][word]
        if kind == "history":
            epoch, channel = index
            return STATUS_DONE, self.history[epoch][channel]
        if kind == "sum":
            tap, channel, antenna = index
            return STATUS_DONE, self.sums[tap][channel][antenna]
        if kind == "code":
            memory, word, quarter = index
            return STATUS_DONE, (self.codes[memory][word] >> (64 * quarter)) & MASK64
        return STATUS_NO_REGISTER, 0

    def top_write(self, address, data):
        kind, index = self.decode(address)
        if kind == CONTROL:
            running = self.control & 1
            self.control = data & CONTROL_BITS[self.release]
            if self.change == "waiting" and not data & 1:
                # capture stopped before the epoch end that the change waits for: it goes on as one with capture stopped
                self.change = None
                self.narrow = not self.narrow
                self.restart_epoch = True
            self.request_mode(bool(data & 2), running, data & 1)
        elif kind == STATUS:
            self.sticky &= ~(data & 0x700)
        elif kind == EPOCH_CHUNKS:
            self.epoch_chunks = data & 0xFFFF
        elif kind == CARRIER_GAIN:
            self.carrier_gain = data & MASK32
        elif kind == CODE_GAIN:
            self.code_gain = data & 0xFFFF
        elif kind == CLOCK_GAIN:
            self.clock_gain = data & MASK32
        elif kind == CLOCK_MEAS:
            self.clock_filter.measure(data & MASK32)
        elif kind == TIME_INC:
            self.time_inc = data & ((1 << 40) - 1)
        elif kind == TIME_SET:
            self.timescale.set(data)
        elif kind == TIME_STEP:
            self.step_time(data)
        elif kind == STAGE_WORD0:
            self.stage_words[0] = data
        elif kind == STAGE_WORD1:
            self.stage_words[1] = data
        elif kind == STAGE_TARGET:
            self.stage_target = data & ((1 << 48) - 1)
        elif kind == STAGE_CONTROL:
            self.stage_channel = data & 0x7F
            if data & 0x100:
                self.stage_flags = 0x100
        elif isinstance(kind, int) and 0x0020 <= kind < 0x0028:
            t, which = (kind - 0x0020) >> 1, kind & 1
            self.signal[t][which] = data if which == 0 else data & SIGNAL_B_MASK
        elif kind == "context":
            channel, word = index
            self.context[channel][word] = data
        elif kind == "code":
            memory, word, quarter = index
            if quarter < 3:
                self.held_quarters[quarter] = data
            else:
                held = self.held_quarters
                self.codes[memory][word] = held[0] | held[1] << 64 | held[2] << 128 | data << 192
        else:
            return STATUS_NO_REGISTER
        return STATUS_DONE
