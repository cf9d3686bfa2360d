import random
from dataclasses import dataclass

import numpy as np

WIDE_RATE = 122.76e6
NARROW_RATE = WIDE_RATE / 3
WIDE_PERIOD = 1 / WIDE_RATE
NARROW_PERIOD = 1 / NARROW_RATE
L1 = 1575.42e6
B1 = 1561.098e6


@dataclass(frozen=True)
class SignalType:
    name: str
    number: int
    length: int
    chip_rate: float
    boc: bool
    carrier: float
    spacing: int
    center: float = L1

    @property
    def offset(self):
        return round((self.carrier - self.center) / WIDE_RATE * 2 ** 32) % 2 ** 32

    @property
    def code_inc(self):
        return round(self.chip_rate / WIDE_RATE * 2 ** 32)

    @property
    def ratio(self):
        return round(self.chip_rate / self.carrier * 2 ** 32)

    def signal_a(self):
        return self.code_inc << 32 | self.offset

    def signal_b(self):
        return (self.length - 1) | int(self.boc) << 12 | self.ratio << 16 | self.spacing << 40


GPS_L1CA = SignalType("gps_l1ca", 0, 1023, 1.023e6, False, L1, 8)
GALILEO_E1 = SignalType("galileo_e1", 1, 4092, 1.023e6, True, L1, 3)
BEIDOU_B1I = SignalType("beidou_b1i", 2, 2046, 2.046e6, False, B1, 8)
SIGNAL_TYPES = (GPS_L1CA, GALILEO_E1, BEIDOU_B1I)


def make_code(length, seed):
    return random.Random(seed).getrandbits(length)


def doppler_word(hertz):
    return round(hertz / WIDE_RATE * 2 ** 42)


def doppler_hertz(word):
    return word * WIDE_RATE / 2 ** 42


@dataclass
class Satellite:
    kind: SignalType
    select: int
    code: int
    doppler: float
    code_phase: float
    carrier_phase: float
    baseline: float
    amplitude: float

    def code_rate(self):
        return self.kind.chip_rate * (1 + self.doppler / self.kind.carrier)

    def code_phase_at(self, time):
        return (self.code_phase + self.code_rate() * time) % self.kind.length

    def carrier_phase_at(self, time):
        frequency = self.kind.carrier - self.kind.center + self.doppler
        return (self.carrier_phase + frequency * time) % 1.0


def synthesize(satellites, count, period, noise, seed, first=0):
    time = (first + np.arange(count, dtype=np.float64)) * period
    antennas = [np.zeros(count, dtype=np.complex128) for _ in range(2)]
    for satellite in satellites:
        length = satellite.kind.length
        bits = np.array([(satellite.code >> i) & 1 for i in range(length)], dtype=np.int64)
        chips = satellite.code_phase + satellite.code_rate() * time
        replica = 1.0 - 2.0 * bits[np.floor(chips).astype(np.int64) % length]
        if satellite.kind.boc:
            replica *= np.where(chips - np.floor(chips) < 0.5, 1.0, -1.0)
        frequency = satellite.kind.carrier - satellite.kind.center + satellite.doppler
        phase = satellite.carrier_phase + frequency * time
        for antenna, shift in enumerate((0.0, satellite.baseline)):
            antennas[antenna] += satellite.amplitude * replica * np.exp(2j * np.pi * (phase + shift))
    generator = np.random.RandomState(seed)
    nibbles = []
    for values in antennas:
        for part in (values.real, values.imag):
            noisy = part + generator.normal(0.0, noise, count)
            nibbles.append(np.clip(np.round(noisy), -8, 7).astype(np.int64) & 0xF)
    i0, q0, i1, q1 = nibbles
    return (i0 | q0 << 4 | i1 << 8 | q1 << 12).astype(np.int64)


def constant_samples(count, i0, q0, i1, q1):
    word = (i0 & 0xF) | (q0 & 0xF) << 4 | (i1 & 0xF) << 8 | (q1 & 0xF) << 12
    return np.full(count, word, dtype=np.int64)
