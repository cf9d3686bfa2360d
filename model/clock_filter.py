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


# a switch as the timescale makes it, with the dead time of three pll_hi periods that it assumes: the count adds the
# old mode's increment on the first two new edges, while it is still in the base register, and the switch's step on
# the third, and time_out, which shows the count of three edges back, carries a correction on the first five new
# edges; all in TIME_INC
SWITCH_ADDENDS = {False: (3, 3, -6), True: (1, 1, 16)}
SWITCH_CORRECTIONS = {False: (1, -1, -3, -5, -7), True: (5, 7, 9, 11, 13)}
TIME_OUT_DELAY = 3


def switch_timeline(start, time_inc, narrow, first_edge, edges):
    """the count and time_out, in 2^-64 s, at each core edge of a switch to narrow or to wide mode"""
    old, new = (1, 3) if narrow else (3, 1)
    counts = []
    count = start
    for edge in range(edges):
        step = edge - first_edge
        if step < 0:
            count += old * time_inc
        elif step < len(SWITCH_ADDENDS[narrow]):
            count += SWITCH_ADDENDS[narrow][step] * time_inc
        else:
            count += new * time_inc
        counts.append(count)
    times = []
    for edge in range(TIME_OUT_DELAY, edges):
        step = edge - first_edge
        correction = SWITCH_CORRECTIONS[narrow][step] if 0 <= step < len(SWITCH_CORRECTIONS[narrow]) else 0
        times.append(counts[edge - TIME_OUT_DELAY] + correction * time_inc)
    return counts[:len(counts) - TIME_OUT_DELAY], times


def second_crossings(values):
    """cycles in which the seconds field (bits 95:64 of a value in 2^-64 s) moves on by one through the carry of
    its fraction"""
    return [cycle > 0 and values[cycle] >> 64 == (values[cycle - 1] >> 64) + 1
            and 0 <= values[cycle] - values[cycle - 1] < 1 << 64 for cycle in range(len(values))]


def pps_across_switch(counts, times, enables, release):
    """pps_out at each core cycle, aligned with time_out: releases 1.3 and later pulse where time_out shows a new
    second, earlier releases three cycles after each crossing of the count"""
    if release in ("1.3", "1.4"):
        crossings = second_crossings(times)
    else:
        crossings = second_crossings(counts)
    return pps_levels(crossings, enables, release)
