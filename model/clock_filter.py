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

    # a step carries the fraction into the next second as a crossing only when it adds less than a second and is
    # not negative; the count does not advance between accesses here, so the cycle's own increment is left out
    def step(self, value):
        step = signed(value, 64)
        fraction = (self.count >> 32) & MASK32
        self.count = (self.count + (step << 32)) % (1 << self.WIDTH)
        return 0 <= step <= MASK32 and fraction + step > MASK32


# the edges after a switch of the core clock's source: the first new edge is counted with a dead time of three
# pll_hi periods, and the measured dead time, taken on a later edge, is paid out one TIME_INC per edge from the next
# edge on; a paid increment reaches time_out four edges after it is added
ASSUMED_DEAD_TIME = 3
PAYMENT_DELAY = 5


def switch_time_error(time_inc, dead_time, measured_edge, edges):
    """time_out less real time, in 2^-64 s, at each core edge from the first new one"""
    owed = dead_time - ASSUMED_DEAD_TIME
    errors = []
    for edge in range(edges):
        paid = min(max(edge - measured_edge - PAYMENT_DELAY + 1, 0), abs(owed))
        errors.append(-(abs(owed) - paid) * (1 if owed > 0 else -1) * time_inc)
    return errors


# pps_out rises three core cycles after a cycle in which the seconds field increments and stays high for eight; from
# release 1.1 a pulse starts only where CONTROL bit 5 is set in that cycle, and what the bit does later is ignored
PPS_DELAY = 3
PPS_WIDTH = 8


def pps_levels(crossings, enables, release="1.0"):
    """pps_out at each core cycle, from the cycles with a seconds increment and the PPS enable in each cycle"""
    levels = [0] * len(crossings)
    for cycle, crossed in enumerate(crossings):
        if crossed and (release == "1.0" or enables[cycle]):
            for high in range(cycle + PPS_DELAY, min(cycle + PPS_DELAY + PPS_WIDTH, len(levels))):
                levels[high] = 1
    return levels
