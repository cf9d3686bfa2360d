from bits import MASK32, MASK64, field, saturate, signed


class ClockFilter:
    def __init__(self):
        self.bias = 0
        self.drift = 0
        self.removed = 0
        self.measurement = None

    def measure(self, value):
        self.measurement = signed(value, 32)

    def epoch_end(self, gains, enabled):
        measurement, self.measurement = self.measurement, None
        if not enabled:
            return 0
        bias_gain = field(gains, 0, 16)
        drift_gain = field(gains, 16, 16)
        self.bias = saturate(self.bias + self.drift, 32)
        if measurement is not None:
            residual = measurement - self.bias
            self.bias = saturate(self.bias + ((residual * bias_gain) >> 16), 32)
            self.drift = saturate(self.drift + ((residual * drift_gain) >> 16), 32)
        self.removed = self.bias
        self.bias = 0
        return saturate(-self.removed, 32)

    def state(self):
        return (self.removed & MASK32) | (self.drift & MASK32) << 32


class Timescale:
    WIDTH = 96

    def __init__(self):
        self.count = 0

    def set(self, value):
        self.count = (value & MASK64) << 32

    def step(self, value):
        self.count = (self.count + (signed(value, 64) << 32)) % (1 << self.WIDTH)
