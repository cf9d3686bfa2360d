import numpy as np

from bits import MASK32, Lfsr, field

WIPE_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
WIPE_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

CHUNK_SAMPLES = 1024
WINDOW_CHIPS = 64

ADDRESS_PHASE = 32
ADDRESS_INC = 33
ADDRESS_CODE = 34
ADDRESS_CODE_INC = 35
ADDRESS_WINDOW_LOW = 36
ADDRESS_WINDOW_HIGH = 37
ADDRESS_CONTROL = 38


def sum_address(tap, antenna, quadrature):
    return 4 * tap + 2 * antenna + quadrature


def control_word(narrow, boc, offset, length, spacing, enable):
    return (
        (narrow & 1)
        | (boc & 1) << 2
        | (offset & 0xFF) << 3
        | ((length - 1) & 0xFFF) << 11
        | (spacing & 0xF) << 23
        | (enable & 1) << 27
    )


def decode_control(word):
    return {
        "narrow": field(word, 0, 1),
        "boc": field(word, 2, 1),
        "offset": field(word, 3, 8),
        "length": field(word, 11, 12) + 1,
        "spacing": field(word, 23, 4),
        "enable": field(word, 27, 1),
    }


def wipe(i, q, theta):
    k = (theta >> 29) & 7
    cos = WIPE_COS[k]
    sin = WIPE_SIN[k]
    return i * cos + q * sin, q * cos - i * sin


def unpack_samples(samples):
    samples = np.asarray(samples, dtype=np.int64)
    nibbles = [(samples >> shift) & 0xF for shift in (0, 4, 8, 12)]
    i0, q0, i1, q1 = [np.where(n >= 8, n - 16, n) for n in nibbles]
    return (i0, q0), (i1, q1)


def round_code_phase(index, fraction, length, dither):
    fraction20 = (fraction + (dither & 0xFFF)) >> 12
    if fraction20 >> 20:
        fraction20 &= 0xFFFFF
        index += 1
        if index == length:
            index = 0
    return (index << 20) | fraction20


class Engine:
    def __init__(self, taps):
        self.taps = taps
        self.prompt = (taps - 1) // 2
        self.reset()

    def reset(self):
        self.accumulators = [0] * (4 * self.taps)
        self.phase = 0
        self.increment = 0
        self.code_index = 0
        self.code_fraction = 0
        self.code_increment = 0
        self.window = 0
        self.control = 0
        self.dither = Lfsr()
        self.passes = 0
        self.events = []

    def beat(self, address, data):
        data &= MASK32
        if address < 4 * self.taps:
            stored = self.accumulators[address]
            self.accumulators[address] = data
            return stored
        if address == ADDRESS_PHASE:
            stored = self.phase
            self.phase = data
            return stored
        if address == ADDRESS_CODE:
            length = decode_control(self.control)["length"]
            stored = round_code_phase(self.code_index, self.code_fraction, length, self.dither.state)
            if stored >> 20 < self.code_index:
                self.events.append(("round_wrap", length))
            self.code_index = data >> 20
            self.code_fraction = (data & 0xFFFFF) << 12
            return stored
        if address == ADDRESS_INC:
            self.increment = data
        elif address == ADDRESS_CODE_INC:
            self.code_increment = data
        elif address == ADDRESS_WINDOW_LOW:
            self.window = (self.window & ~MASK32) | data
        elif address == ADDRESS_WINDOW_HIGH:
            self.window = (self.window & MASK32) | data << 32
        elif address == ADDRESS_CONTROL:
            self.control = data
            self.dither.advance()
        return None

    def run_pass(self, antennas):
        self.passes += 1
        control = decode_control(self.control)
        if not control["enable"]:
            return
        increment = self.increment
        code_increment = self.code_increment
        if control["narrow"]:
            increment = (3 * increment) & MASK32
            code_increment = (3 * code_increment) & MASK32

        # carrier wipe-off per antenna
        n = np.arange(CHUNK_SAMPLES, dtype=np.int64)
        starts = (self.phase, (self.phase + (control["offset"] << 24)) & MASK32)
        wiped = []
        for (i, q), start in zip(antennas, starts):
            theta = (start + n * increment) & MASK32
            wiped.append(wipe(i, q, theta))

        # replica per tap
        chips = np.array([(self.window >> j) & 1 for j in range(WINDOW_CHIPS)], dtype=np.int64)
        relative = n * code_increment
        for tap in range(self.taps):
            shift = ((self.prompt - tap) * control["spacing"]) << 28
            # the chip index counts from the loaded whole chip, so the loaded fraction moves the replica
            position = self.code_fraction + relative + shift + (4 << 32)
            r = position >> 32
            assert r.min() >= 0 and r.max() < WINDOW_CHIPS
            replica = 1 - 2 * chips[r]
            if control["boc"]:
                fraction = (self.code_fraction + relative + shift) & MASK32
                replica = replica * (1 - 2 * (fraction >> 31))
            for antenna, (iw, qw) in enumerate(wiped):
                for quadrature, values in enumerate((iw, qw)):
                    address = sum_address(tap, antenna, quadrature)
                    total = int(np.dot(values, replica))
                    self.accumulators[address] = (self.accumulators[address] + total) & MASK32

        # advance both NCOs
        self.phase = (self.phase + CHUNK_SAMPLES * increment) & MASK32
        total = self.code_fraction + CHUNK_SAMPLES * code_increment
        self.code_fraction = total & MASK32
        index = self.code_index + (total >> 32)
        if index >= control["length"]:
            self.events.append(("pass_wrap", control["length"]))
        self.code_index = index % control["length"]
