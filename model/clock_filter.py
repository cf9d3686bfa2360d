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
# a set on the count from this many edges before the first new edge on overwrites part of the switch
SET_REACH = 3


def switch_time_error(time_inc, dead_time, measured_edge, edges, set_edge=None):
    """time_out less real time, in 2^-64 s, at each core edge from the first new one. After a set that lands on the
    count from SET_REACH edges before the first new edge on, real time is the set value and the new mode's periods
    since, and the payment that would follow the set is dropped, so time_out agrees from the edge that shows the set."""
    owed = dead_time - ASSUMED_DEAD_TIME
    errors = []
    for edge in range(edges):
        paid = min(max(edge - measured_edge - PAYMENT_DELAY + 1, 0), abs(owed))
        if set_edge is not None and set_edge >= -SET_REACH and edge >= set_edge + TIME_OUT_DELAY:
            paid = abs(owed)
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
STEP_EDGE = 2


def switch_timeline(start, time_inc, narrow, first_edge, edges, requests=None):
    """the count and time_out, in 2^-64 s, at each core edge of a switch to narrow or to wide mode. requests maps an
    edge to ("step", value) or ("set", value), which act on the count at that edge. A set from SET_REACH edges before
    the first new edge on drops what the switch has added before it: the step is then only the new increment and one
    change of increment for each old one since the set, and the correction starts again from zero."""
    requests = requests or {}
    old, new = (1, 3) if narrow else (3, 1)
    counts = []
    count = start
    set_edge = None
    for edge in range(edges):
        kind, value = requests.get(edge, (None, 0))
        if kind == "set":
            count = value
            set_edge = edge
            counts.append(count)
            continue
        step = edge - first_edge
        overwritten = set_edge is not None and set_edge >= first_edge - SET_REACH
        if step < 0:
            count += old * time_inc
        elif step == STEP_EDGE and overwritten:
            count += (new + (first_edge + STEP_EDGE - 1 - set_edge) * (new - old)) * time_inc
        elif step < len(SWITCH_ADDENDS[narrow]):
            count += SWITCH_ADDENDS[narrow][step] * time_inc
        else:
            count += new * time_inc
        if kind == "step":
            count += value
        counts.append(count)
    times = []
    for edge in range(TIME_OUT_DELAY, edges):
        step = edge - first_edge
        shown = edge - TIME_OUT_DELAY
        correction = SWITCH_CORRECTIONS[narrow][step] if 0 <= step < len(SWITCH_CORRECTIONS[narrow]) else 0
        if correction and set_edge is not None and first_edge - SET_REACH <= set_edge <= shown:
            correction = (shown - set_edge) * (new - old)
        times.append(counts[shown] + correction * time_inc)
    return counts[:len(counts) - TIME_OUT_DELAY], times


def second_crossings(values, sets=()):
    """cycles in which the seconds field (bits 95:64 of a value in 2^-64 s) moves on by one through the carry of
    its fraction; a set, at a cycle in sets, is no crossing"""
    return [cycle > 0 and cycle not in sets and values[cycle] >> 64 == (values[cycle - 1] >> 64) + 1
            and 0 <= values[cycle] - values[cycle - 1] < 1 << 64 for cycle in range(len(values))]


def pps_across_switch(counts, times, enables, release, sets=()):
    """pps_out at each core cycle, aligned with time_out: releases 1.3 and later pulse where time_out shows a new
    second, earlier releases three cycles after each crossing of the count. A crossing while the pulse is high starts
    its eight cycles again."""
    if release in ("1.3", "1.4"):
        crossings = second_crossings(times, sets)
    else:
        crossings = second_crossings(counts, sets)
    return pps_levels(crossings, enables, release)
