import argparse
import os
import re
import sys
import time
from dataclasses import replace

import numpy as np

from bits import MASK32, MASK64, Lfsr, replace_field, signed
from block import (
    CARRIER_GAIN,
    CLOCK_GAIN,
    CLOCK_MEAS,
    CLOCK_STATE,
    CODE_GAIN,
    CONTROL,
    ENGINE_INFO,
    EPOCH_CHUNKS,
    EPOCH_COUNT,
    EPOCH_STAMP,
    EPOCH_TIME,
    GAP,
    PASS_COUNT,
    RELEASES,
    STAGE_CONTROL,
    STAGE_TARGET,
    STAGE_WORD0,
    STAGE_WORD1,
    STATUS,
    TIME_INC,
    TIME_NOW,
    TIME_SET,
    TIME_STEP,
    code_address,
    context_address,
    history_address,
    signal_a,
    signal_b,
    sum_register,
)
import host
from host import LINES_PER_CHUNK, Case, code_phase_word, context_words
from scheduler import carrier_increment, code_increment
from signal_source import (
    B1,
    BEIDOU_B1I,
    GALILEO_E1,
    GPS_L1CA,
    L1,
    NARROW_PERIOD,
    SIGNAL_TYPES,
    WIDE_PERIOD,
    WIDE_RATE,
    Satellite,
    constant_samples,
    doppler_hertz,
    doppler_word,
    make_code,
    synthesize,
)

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "tests", "cases")
PACKAGE = os.path.join(HERE, "..", "rtl", "common", "mica_pkg.sv")

CAPTURE = 0x01
NARROW_REQUEST = 0x02
CARRIER_LOOP = 0x04
CODE_LOOP = 0x08
CLOCK_LOOP = 0x10
PPS_ENABLE = 0x20


def pps_enable():
    return PPS_ENABLE if host.RELEASE != "1.0" else 0

DOPPLER_HIGH = (1 << 29) - 1
DOPPLER_LOW = -(1 << 29)

# ring cycles for the loop processor to finish after EPOCH_COUNT moves
SETTLE_WIDE = 600
SETTLE_NARROW = 1500

SECONDS = MASK64 ^ MASK32


def package_taps(path=PACKAGE):
    with open(path) as handle:
        found = re.search(r"^\s*parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", handle.read(), re.MULTILINE)
    if found is None:
        raise SystemExit(f"no TAPS parameter in {path}")
    return int(found.group(1))


def spread(index):
    return 8 * (index % 16) + (index // 16 + 3 * index) % 8


SPREAD_CHANNELS = [spread(index) for index in range(16)]


def carrier_gains(samples_per_epoch, damping=0.7, bandwidth_time=0.05):
    # keep the product of noise bandwidth and update period of the thesis example (50 Hz at 1 ms)
    period = samples_per_epoch / WIDE_RATE
    bandwidth = bandwidth_time / period
    natural = 8 * damping * bandwidth / (4 * damping ** 2 + 1)
    product = natural * period
    denominator = 4 + 4 * damping * product + product ** 2
    kp = round(8 * damping * product / denominator * 2 ** 16)
    ki = round(4 * product ** 2 / denominator * 2 ** 26 / samples_per_epoch)
    return (ki & 0xFFFF) << 16 | (kp & 0xFFFF)


def code_gain(loop_gain, spacing=8):
    return round(loop_gain * (1 - spacing / 16) * 2 ** 12) & 0xFFFF


def track(satellite, delta_chips=0.0, delta_hertz=0.0, delta_cycles=0.0, delay=0, offset_step=0,
          start_time=0.0, **flags):
    length = satellite.kind.length
    return context_words(
        carrier_phase=round((satellite.carrier_phase_at(start_time) + delta_cycles) * 2 ** 32) & MASK32,
        doppler=doppler_word(satellite.doppler + delta_hertz),
        code_phase=code_phase_word(satellite.code_phase_at(start_time) + delta_chips, length),
        select=satellite.select,
        delay=delay,
        offset=(round(satellite.baseline * 256) + offset_step) & 0xFF,
        **flags,
    )


def setup_signals(case, kinds, satellites):
    for kind in kinds:
        case.write_signal(kind)
    written = set()
    for satellite in satellites:
        if satellite.select not in written:
            case.write_code(satellite.select, satellite.code, satellite.kind.length)
            written.add(satellite.select)


def read_channels(case, channels, epoch):
    for channel in channels:
        case.channel(channel)
        case.read(context_address(channel, 0))
        case.read(context_address(channel, 1))
        case.read(history_address(epoch, channel))
    case.channel(-1)


def read_sums(case, channels):
    for channel in channels:
        case.channel(channel)
        for tap in range(case.block.taps):
            for antenna in range(2):
                case.read(sum_register(tap, channel, antenna))
    case.channel(-1)


# the first turnaround of a chunk starts about 3 samples after its last sample, and a read reaches
# the sum memories about 22 samples after the line that it waits for
TURNAROUND_FIRST = 3
READ_REACH = 21
SLOT_SAMPLES = 57.6


def read_sums_in_turnarounds(case, chunk, tap=None):
    # the last slot's sums of a chunk stay in memory until T16 of the next chunk
    start = (chunk + 1) * LINES_PER_CHUNK + TURNAROUND_FIRST - READ_REACH
    for number, slot in enumerate(range(0, 15, 2)):
        engine = (3 * number) % 8
        channel = 8 * 15 + engine
        case.wait_samples(round(start + slot * SLOT_SAMPLES))
        case.read(sum_register((number + 2) % case.block.taps if tap is None else tap, channel, number & 1))


# a turnaround writes antenna 1 of tap k for engine 6 - k last, in its cycle 46, so a read of that word that
# reaches the memories in the window returns the new sums only because it waits for the window's end. These
# reads go a sample later than those above, towards the middle of the window.
STORED_READ_DELAY = 1


def read_sums_as_stored(case, chunk, samples, tag):
    start = (chunk + 1) * LINES_PER_CHUNK + TURNAROUND_FIRST - READ_REACH + STORED_READ_DELAY

    def read(slot):
        if slot % 2 == 0:
            return
        tap = (slot // 2) % case.block.taps
        address = sum_register(tap, 8 * (slot - 1) + 6 - tap, 1)
        case.wait_samples(round(start + slot * SLOT_SAMPLES))
        assert case.read(address) != 0, (case.name, hex(address))

    case.block.run_chunk(samples, tag, in_turnaround=read)


def read_pass_counts(case, hops=range(1, 9)):
    for hop in hops:
        case.read(PASS_COUNT, hop=hop)
    case.select_hop(0)


def read_summary(case, stamp=True):
    case.read(STATUS)
    case.read(EPOCH_COUNT)
    if stamp:
        case.read(EPOCH_STAMP)


def select_narrow(case):
    case.write(CONTROL, NARROW_REQUEST)
    case.adc_rate("narrow")
    case.poll(STATUS, 0x6, 50)


def require(case, *kinds):
    found = {event[0] for event in case.events()}
    missing = [kind for kind in kinds if kind not in found]
    assert not missing, (case.name, missing)


def require_valid_phases(case):
    beyond = [event for event in case.events() if event[0] == "index_beyond_length"]
    assert not beyond, (case.name, beyond)


def require_lengths(case, kind, lengths):
    found = {event[1] for event in case.events() if event[0] == kind}
    assert set(lengths) <= found, (case.name, kind, sorted(found))


def small_workload_satellites(seed):
    return [
        Satellite(GPS_L1CA, 0, make_code(1023, seed), 1830.0, 211.4, 0.42, 0.19, 1.4),
        Satellite(BEIDOU_B1I, 32, make_code(2046, seed + 1), -2610.0, 977.7, 0.68, -0.27, 1.3),
    ]


def small_workload_setup(case, satellites, control):
    case.wait_ready()
    if control & NARROW_REQUEST:
        select_narrow(case)
    case.write(EPOCH_CHUNKS, 0x0202)
    setup_signals(case, (GPS_L1CA, BEIDOU_B1I), satellites)
    case.write(CARRIER_GAIN, carrier_gains(2 * LINES_PER_CHUNK * (3 if control & NARROW_REQUEST else 1)))
    case.write(CODE_GAIN, code_gain(0.5))
    for number, channel in enumerate(SPREAD_CHANNELS):
        satellite = satellites[number % 2]
        delta = (-0.3, -0.1, 0.1, 0.3)[(number // 2) % 4]
        words = track(satellite, delta_chips=delta, delta_hertz=40.0 * (number - 8),
                      delta_cycles=0.05 * number, delay=97 * number, offset_step=number % 3 - 1)
        case.write_context(channel, words)
    case.write(CONTROL, control)


def rewrite_registers(case):
    case.write(EPOCH_CHUNKS, 0x0202)
    for kind in (GPS_L1CA, BEIDOU_B1I):
        case.write_signal(kind)
    case.write(CARRIER_GAIN, carrier_gains(2 * LINES_PER_CHUNK))
    case.write(CODE_GAIN, code_gain(0.5))


# The clock filter's measurement, about -0.5 s, makes the first epoch's bias -0.125 s and its drift -15.6 ms with the
# workload's gains, so the steps that the filter hands the timescale at the two epoch ends add about +0.141 s. A set
# 0.9375 s into a second before capture starts puts TIME_NOW's seconds one ahead after the two epochs, and leaves them
# unchanged without either step; the simulated time of the case, well under a millisecond, moves neither.
WORKLOAD_CLOCK_MEASURE = 0x80012345
WORKLOAD_TIME_SET = 0x2A << 32 | 0xF000_0000


# workload
def workload(taps):
    case = Case("workload", "workload: 128 channels on both antennas, GPS L1 C/A, Galileo E1 and "
                "BeiDou B1I, loops and clock filter closed, two epochs of two chunks", taps)
    satellites = [
        Satellite(GPS_L1CA, 0, make_code(1023, 101), 2340.0, 117.3, 0.13, 0.21, 1.2),
        Satellite(GPS_L1CA, 1, make_code(1023, 102), -3810.0, 801.62, 0.57, -0.08, 1.0),
        Satellite(GALILEO_E1, 16, make_code(4092, 103), 1260.0, 2049.4, 0.33, 0.37, 1.1),
        Satellite(BEIDOU_B1I, 32, make_code(2046, 104), -5120.0, 1500.8, 0.81, 0.12, 1.0),
    ]
    case.wait_ready()
    case.write(EPOCH_CHUNKS, 0x0202)
    setup_signals(case, SIGNAL_TYPES, satellites)
    case.write(CARRIER_GAIN, carrier_gains(2 * LINES_PER_CHUNK))
    case.write(CODE_GAIN, code_gain(0.5))
    case.write(CLOCK_GAIN, 0x0800 << 16 | 0x4000)
    case.write(CLOCK_MEAS, WORKLOAD_CLOCK_MEASURE)
    case.write(TIME_SET, WORKLOAD_TIME_SET)

    case.comment("channels near their satellites, then channels off signal and at the Doppler limits")
    for channel in range(128):
        satellite = satellites[channel % 4]
        variant = channel // 4
        flags = {"spare": channel & 1, "carrier_lock": int(channel % 3 == 0)}
        if variant < 20:
            words = track(satellite, delta_chips=0.15 * (variant % 5 - 2),
                          delta_hertz=150.0 * (variant // 5 - 2), delta_cycles=0.037 * variant,
                          delay=(97 * channel) % 4096, offset_step=variant % 3 - 1, **flags)
        else:
            words = track(satellite, delta_chips=50.0 + 37.0 * variant,
                          delta_hertz=1000.0 * (variant - 25), delay=(97 * channel) % 4096, **flags)
        if variant >= 30:
            limit = DOPPLER_HIGH if channel & 1 else DOPPLER_LOW
            words = (replace_field(words[0], 32, 30, limit), words[1])
        case.write_context(channel, words)
    case.write(CONTROL, CAPTURE | CARRIER_LOOP | CODE_LOOP | CLOCK_LOOP)
    read_pass_counts(case)

    case.add_samples(synthesize(satellites, 4 * LINES_PER_CHUNK, WIDE_PERIOD, 1.6, 11))
    case.release_adc()
    case.comment("in the odd turnarounds of chunk 0, the sums that each stores")
    read_sums_as_stored(case, 0, case.chunk(0), 0)
    # chunk 1 loads sums in its turnarounds, and a read that took a free cycle of a memory right after a load
    # would replace the Q word of that load. Prompt reads put such a fault into the loops' inputs.
    case.comment("prompt sums of chunk 0's last slot while the turnarounds of chunk 1 load the other slots")
    read_sums_in_turnarounds(case, 1, case.block.prompt)
    case.run_chunks(LINES_PER_CHUNK, 1, LINES_PER_CHUNK, LINES_PER_CHUNK)
    case.comment("sums of the first epoch's last slot while the turnarounds of chunk 2 run")
    read_sums_in_turnarounds(case, 2)
    case.run_chunks(2 * LINES_PER_CHUNK, 2, 2 * LINES_PER_CHUNK, LINES_PER_CHUNK)
    case.wait_epochs(2)
    case.wait_ring(SETTLE_WIDE)
    read_summary(case)
    case.read(CLOCK_STATE)
    case.comment("the clock filter's steps at the two epoch ends carry TIME_NOW into the next second")
    assert case.block.timescale.count >> 64 == (WORKLOAD_TIME_SET >> 32) + 1
    case.read(TIME_NOW, SECONDS)
    read_pass_counts(case)
    read_channels(case, range(128), 1)
    case.comment("every tap and antenna of a channel in each engine, one channel twice")
    channels = [8 * ((5 * engine + 3) % 16) + engine for engine in range(8)]
    read_sums(case, channels)
    read_sums(case, channels[:1])
    case.end()
    require(case, "doppler_saturated")
    return case


# EPOCH_TIME is the timescale in the cycle in which the first word of an epoch's first chunk is written
# (Specification, Chunk control). A TIME_SET a quarter of the way into that chunk, which no other check of the case
# reads, moves the seconds by EPOCH_TIME_SET_SECONDS: EPOCH_TIME keeps the seconds from before the set, about 100 us
# after reset and so 0, whereas a time taken at any later word of the chunk would carry the new seconds.
EPOCH_TIME_SET_LINE = LINES_PER_CHUNK // 4
EPOCH_TIME_SET_SECONDS = 0x100


def set_time_in_epoch_chunk(case, chunk):
    case.comment("a TIME_SET a quarter of the way into the first chunk of the second epoch, after its first word")
    case.wait_samples(chunk * LINES_PER_CHUNK + EPOCH_TIME_SET_LINE)
    case.write(TIME_SET, EPOCH_TIME_SET_SECONDS << 32)


def read_epoch_time_seconds(case):
    case.comment("EPOCH_TIME carries the seconds of its chunk's first word, from before the TIME_SET")
    case.read_range(EPOCH_TIME, 32, 32, 0, 0)


# code wrap
def wrap_channels(kind, narrow, satellites, first_channel, rounding_channel):
    pass_sat, step_up_sat, step_down_sat = satellites
    channels = {}
    offsets = (-0.1, 0.0, 0.1) if kind.boc else (-0.25, 0.0, 0.25)
    number = first_channel
    for delta in offsets:
        channels[number] = track(pass_sat, delta_chips=delta, delay=11 * number)
        number += 1
    for chips in (0.2, 1.7, 3.4):
        words = track(pass_sat, delay=11 * number)
        phase = code_phase_word(chips, kind.length)
        channels[number] = (words[0], words[1] & ~MASK32 | phase)
        number += 1
    lead = 0.14 if kind.boc else 0.3
    channels[number] = track(step_up_sat, delta_chips=-lead, delay=11 * number)
    channels[number + 1] = track(step_down_sat, delta_chips=lead, delay=11 * number)
    channels[rounding_channel] = rounding_carry_channel(kind, narrow, rounding_channel)
    return channels


def lfsr_state(steps):
    register = Lfsr()
    for _ in range(steps):
        register.advance()
    return register.state


def rounding_carry_channel(kind, narrow, channel):
    # place the first stored phase just below the code length so that the dither carries into chip 0
    slot, engine = divmod(channel, 8)
    scheduler_dither = lfsr_state(8 * slot + engine)
    engine_dither = lfsr_state(slot + 1) & 0xFFF
    assert engine_dither >= 1024
    settings = {"offset": kind.offset, "code_inc": kind.code_inc, "ratio": kind.ratio}
    for doppler in range(doppler_word(700.0), doppler_word(1700.0), 1 << 19):
        step = code_increment(settings, doppler, scheduler_dither)
        if narrow:
            step = (3 * step) & MASK32
        if (1024 * step) % 4096 + engine_dither >= 4096:
            break
    else:
        raise AssertionError("no rounding carry")
    end = ((kind.length - 1) << 32) + (0xFFFFF << 12) + (1024 * step) % 4096
    start = (end - 1024 * step) % (kind.length << 32)
    assert start & 0xFFF == 0
    return context_words(carrier_phase=0x12345678, doppler=doppler,
                         code_phase=(start >> 32) << 20 | (start & MASK32) >> 12,
                         select=16 * kind.number, delay=3)


def code_wrap(taps, narrow):
    name = "code_wrap_narrow" if narrow else "code_wrap_wide"
    mode = "narrow" if narrow else "wide"
    case = Case(name, f"{name}: code phases wrapping at 1023, 2046 and 4092 chips inside a pass, "
                f"at the window start, in the dithered rounding and in the code loop step, {mode} mode", taps)
    period = NARROW_PERIOD if narrow else WIDE_PERIOD
    epoch_time = 2 * LINES_PER_CHUNK * period
    chunks = 4

    satellites = []
    for kind in (GPS_L1CA, BEIDOU_B1I, GALILEO_E1):
        pass_chips = kind.chip_rate * LINES_PER_CHUNK * period
        base = 16 * kind.number
        pass_sat = Satellite(kind, base, make_code(kind.length, 200 + base), 900.0,
                             kind.length - 0.45 * pass_chips, 0.2, 0.1, 0.4)
        # first epoch ends with these satellites just past chip 0 and just short of the length
        up_sat = Satellite(kind, base + 1, make_code(kind.length, 201 + base), -600.0,
                           0.0, 0.7, -0.2, 1.8)
        edge = 0.08 if kind.boc else 0.25
        up_sat.code_phase = (edge - up_sat.code_rate() * epoch_time) % kind.length
        down_sat = Satellite(kind, base + 2, make_code(kind.length, 202 + base), 450.0,
                             0.0, 0.45, 0.3, 1.8)
        down_sat.code_phase = (kind.length - edge - down_sat.code_rate() * epoch_time) % kind.length
        satellites.append((kind, (pass_sat, up_sat, down_sat)))

    case.wait_ready()
    if narrow:
        select_narrow(case)
    case.write(EPOCH_CHUNKS, 0x0202)
    setup_signals(case, SIGNAL_TYPES, [sat for _, group in satellites for sat in group])
    case.write(CARRIER_GAIN, carrier_gains(2 * LINES_PER_CHUNK * (3 if narrow else 1)))
    case.write(CODE_GAIN, code_gain(1.0))

    channels = {}
    for group, (kind, group_satellites) in enumerate(satellites):
        channels.update(wrap_channels(kind, narrow, group_satellites, 8 * group,
                                      8 * (9 + group) + group))
    for channel, words in channels.items():
        case.write_context(channel, words)
    control = CAPTURE | CARRIER_LOOP | CODE_LOOP | (NARROW_REQUEST if narrow else 0)
    case.write(CONTROL, control)

    signal_satellites = [sat for _, group in satellites for sat in group]
    case.add_samples(synthesize(signal_satellites, chunks * LINES_PER_CHUNK, period, 1.0, 23 + narrow))
    case.release_adc()
    tag_step = 3 * LINES_PER_CHUNK if narrow else LINES_PER_CHUNK
    case.run_chunks(0, 2, 0, tag_step)
    set_time_in_epoch_chunk(case, 2)
    case.run_chunks(2 * LINES_PER_CHUNK, chunks - 2, 2 * tag_step, tag_step)
    case.wait_epochs(2)
    case.wait_ring(SETTLE_NARROW if narrow else SETTLE_WIDE)
    read_summary(case)
    read_epoch_time_seconds(case)
    read_channels(case, sorted(channels), 1)
    case.end()
    lengths = (1023, 2046, 4092)
    for kind in ("pass_wrap", "round_wrap", "window_wrap", "step_wrap_up", "step_wrap_down"):
        require_lengths(case, kind, lengths)
    return case


# doppler limits
def doppler(taps):
    case = Case("doppler", "doppler: every signal type at both ends of the Doppler field "
                "(+-14.985 kHz), loops open, stored phases checked; a sample-1 phase at a sector edge, and a "
                "switch to narrow mode in pass 5 of the last chunk with capture stopped", taps)
    satellites = []
    for kind in SIGNAL_TYPES:
        code = make_code(kind.length, 300 + kind.number)
        for sign, word in ((1, DOPPLER_HIGH), (-1, DOPPLER_LOW)):
            satellites.append(Satellite(kind, 16 * kind.number, code, doppler_hertz(word),
                                        (0.31 + 0.4 * sign) * kind.length, 0.25 + 0.3 * sign,
                                        0.15 * sign, 1.3))
    case.wait_ready()
    case.write(EPOCH_CHUNKS, 0x0202)
    setup_signals(case, SIGNAL_TYPES, satellites)
    channels = []
    for number, satellite in enumerate(satellites):
        for step, delta in enumerate((-0.2, 0.0, 0.2)):
            channel = spread(len(channels))
            channels.append(channel)
            case.write_context(channel, track(satellite, delta_chips=delta, delay=200 * step,
                                              offset_step=step - 1))
    sector_edge_channel(case, satellites[0])
    case.write_context(SWITCH_CHANNEL, track(satellites[4], delta_chips=0.1, delay=321, offset_step=3))
    case.write(CONTROL, CAPTURE)
    case.add_samples(synthesize(satellites, 4 * LINES_PER_CHUNK, WIDE_PERIOD, 1.4, 31))
    case.add_samples(synthesize(satellites, LINES_PER_CHUNK // 2, WIDE_PERIOD, 1.4, 32, first=4 * LINES_PER_CHUNK))
    case.release_adc()
    case.run_chunks(0, 3, 0, LINES_PER_CHUNK)
    switch_in_pass_five(case)
    case.wait_epochs(2)
    case.wait_ring(SETTLE_NARROW)
    read_summary(case)
    read_channels(case, sorted(channels), 1)
    sector_edge_results(case)
    read_channels(case, [SWITCH_CHANNEL], 1)
    read_sums(case, [SWITCH_CHANNEL])
    case.end()
    return case


# with capture stopped a mode change switches the source at once, here in pass 5 of the last chunk, whose
# passes go on. That pass keeps the wide increments of its control word, and the later passes of the chunk
# take narrow ones. The write reaches the clock mux about this many lines after its wait.
SWITCH_CHANNEL = 40
SWITCH_REACH = 18


def switch_in_pass_five(case):
    case.comment("capture stopped while chunk 4 fills, and the source switched to narrow in pass 5 of chunk 3")
    case.wait_samples(4 * LINES_PER_CHUNK + 40)
    case.write(CONTROL, 0)
    case.wait_samples(4 * LINES_PER_CHUNK + MID_PASS_FIVE - SWITCH_REACH)

    def switch(slot):
        if slot == 5:
            case.write(CONTROL, NARROW_REQUEST)

    case.block.run_chunk(case.chunk(3 * LINES_PER_CHUNK), 3 * LINES_PER_CHUNK, after_pass=switch)
    case.poll(STATUS, 0x6, 50)


# one word's sample-1 phase lies just below a sector edge and its sample-0 phase has bit 5 clear, so the sector
# of sample 1 turns on the carry of phase + increment alone; the word is 300 of chunk 2, in engine 0
SECTOR_EDGE_CHANNEL = 120
SECTOR_EDGE_LINE = 2 * LINES_PER_CHUNK + 2 * 300 + 1
SECTOR_EDGE = 5 << 29


def sector_edge_channel(case, satellite):
    settings = case.block.signal_settings(satellite.kind.number)
    doppler = doppler_word(satellite.doppler)
    while carrier_increment(settings, doppler) % 64 == 0:
        doppler -= 1 << 10
    step = carrier_increment(settings, doppler)
    below = next(units for units in range(1, 33) if not (SECTOR_EDGE - units - step) >> 5 & 1)
    word_phase = (SECTOR_EDGE - below - step) & MASK32
    assert (word_phase + step) >> 29 != ((word_phase ^ 32) + step) >> 29
    words = track(satellite, delay=2345)
    start = (word_phase - (SECTOR_EDGE_LINE - 1) * step) & MASK32
    case.write_context(SECTOR_EDGE_CHANNEL, (replace_field(replace_field(words[0], 0, 32, start), 32, 30, doppler),
                                             words[1]))


def sector_edge_results(case):
    sample = int(case.samples[SECTOR_EDGE_LINE])
    assert sample & 0xFF != 0, hex(sample)
    read_channels(case, [SECTOR_EDGE_CHANNEL], 1)
    read_sums(case, [SECTOR_EDGE_CHANNEL])


# resets in mid-traffic
# samples from the end of a chunk to the middle of its pass 5
MID_PASS_FIVE = (64 * 6 + 512 * 5 + 256) // 10


def reset_core(taps):
    case = Case("reset_core", "reset_core: core reset in pass 5 of chunk 2 in narrow mode, registers "
                "cleared, wide mode selected, contexts kept, capture restarted in wide mode", taps)
    satellites = small_workload_satellites(401)
    small_workload_setup(case, satellites, CAPTURE | NARROW_REQUEST | CARRIER_LOOP | CODE_LOOP | pps_enable())
    narrow_lines = 3 * LINES_PER_CHUNK + 512
    case.add_samples(synthesize(satellites, narrow_lines, NARROW_PERIOD, 1.5, 41))
    case.add_samples(synthesize(satellites, 8 * LINES_PER_CHUNK - narrow_lines, WIDE_PERIOD, 1.5, 42,
                                first=3 * narrow_lines))
    case.release_adc()
    case.run_chunks(0, 2, 0, 3 * LINES_PER_CHUNK)
    line = 2 * LINES_PER_CHUNK
    assert not case.block.run_chunk(case.chunk(line), 3 * line, stop_in_pass=5)

    case.wait_samples(3 * LINES_PER_CHUNK + MID_PASS_FIVE)
    case.reset("core", 20)
    case.block.reset_core()
    case.poll(0x0000, MASK64, 20)
    case.read(CONTROL)
    case.read(STATUS)
    case.read(EPOCH_COUNT)
    case.read(signal_a(0))
    case.read(CARRIER_GAIN)
    case.adc_rate("wide")
    rewrite_registers(case)

    case.comment("restart capture well inside chunk 5 so that it starts with chunk 6")
    case.wait_samples(5300)
    case.write(CONTROL, CAPTURE | CARRIER_LOOP | CODE_LOOP)
    # the count step changed at a line known only roughly, so the chunk tags are not checked
    case.run_chunks(6 * LINES_PER_CHUNK, 2, 0, LINES_PER_CHUNK)
    case.wait_epochs(1)
    case.wait_ring(SETTLE_WIDE)
    read_summary(case, stamp=False)
    read_pass_counts(case, (1, 8))
    read_channels(case, SPREAD_CHANNELS, 0)
    case.end()
    return case


def reset_adc(taps):
    case = Case("reset_adc", "reset_adc: converter reset in pass 5 of chunk 1, chunk 2 discarded, "
                "count restarted, constant samples after the reset", taps)
    satellites = small_workload_satellites(501)
    small_workload_setup(case, satellites, CAPTURE | CARRIER_LOOP | CODE_LOOP)
    case.add_samples(synthesize(satellites, 2 * LINES_PER_CHUNK, WIDE_PERIOD, 1.5, 51))
    # the line at which the reset ends is known only to a few lines, so the samples after it are constant
    case.add_samples(constant_samples(2 * LINES_PER_CHUNK + 650, 3, -2, -1, 2))
    case.release_adc()
    case.run_chunks(0, 2, 0, LINES_PER_CHUNK)

    case.wait_samples(2 * LINES_PER_CHUNK + MID_PASS_FIVE)
    case.reset("adc", 10)
    case.read(CONTROL)
    case.run_chunks(2 * LINES_PER_CHUNK + MID_PASS_FIVE, 2, 0, LINES_PER_CHUNK)
    case.wait_epochs(2)
    case.wait_ring(SETTLE_WIDE)
    read_summary(case)
    read_pass_counts(case, (1, 8))
    read_channels(case, SPREAD_CHANNELS, 1)
    case.end()
    assert case.block.epoch_stamp == 0
    return case


# reads and the ring cycles from their last flit to the reset, which find each read at its node
DROPPED_READS = ((3, ENGINE_INFO, (3, 6)), (0, CARRIER_GAIN, (2, 5)))
DROP_RESET_CYCLES = 4


def reset_ring(taps):
    case = Case("reset_ring", "reset_ring: ring reset in pass 5 of chunk 1, accesses served in the "
                "first ring cycle after it, core state kept", taps)
    satellites = small_workload_satellites(601)
    small_workload_setup(case, satellites, CAPTURE | CARRIER_LOOP | CODE_LOOP)
    case.add_samples(synthesize(satellites, 4 * LINES_PER_CHUNK, WIDE_PERIOD, 1.5, 61))
    case.release_adc()
    case.wait_samples(2 * LINES_PER_CHUNK + MID_PASS_FIVE)
    case.reset("ring", 10)
    case.read(0x0000)
    case.read(ENGINE_INFO, hop=8)
    case.select_hop(0)
    case.run_chunks(0, 4, 0, LINES_PER_CHUNK)
    case.wait_epochs(2)
    case.wait_ring(SETTLE_WIDE)
    read_summary(case)
    read_pass_counts(case, (1, 8))
    read_channels(case, SPREAD_CHANNELS, 1)
    case.comment("ring resets while a request is at a node: it is lost, and the repeat is served")
    for hop, address, delays in DROPPED_READS:
        for delay in delays:
            case.drop_read(address, delay, DROP_RESET_CYCLES, hop=hop)
            case.read(address, hop=hop)
    case.select_hop(0)
    case.end()
    return case


# each reset alone while capture, passes and ring accesses run
def reset_edge(case, action, domain, cycles=0):
    case.lines.append(f"reset_{action} {domain} {cycles}")


def lost_read(case, address, cycles, hop=0):
    case.select_hop(hop)
    case.lines.append(f"lost_read {address:04x} {cycles}")
    case.accesses += 1


def refused_read(case, address, hop=0):
    case.select_hop(hop)
    case.lines.append(f"status {address:04x} 1")
    case.accesses += 1


def refused_write(case, address, data, hop=0):
    case.select_hop(hop)
    case.lines.append(f"write_status {address:04x} {data & MASK64:016x} 1")
    case.accesses += 1


def expect_write_status(case, address, data, status, hop=0):
    case.select_hop(hop)
    answer = case.block.ring_write(hop, address, data)
    assert answer == status, (case.name, hex(address), answer, status)
    case.lines.append(f"write_status {address:04x} {data & MASK64:016x} {status}")
    case.accesses += 1


RESET_ADC_LINE = 4 * LINES_PER_CHUNK + MID_PASS_FIVE
# the converter reset is asserted about five lines after its line, and the first chunk after it
# starts two or three lines after the release
RESTART_LINE = RESET_ADC_LINE + 8
# the core reset comes in the first chunk of an epoch, whose passes leave the loop processor idle
RESET_CORE_LINE = RESTART_LINE + LINES_PER_CHUNK + MID_PASS_FIVE
RESET_ASSERT_CYCLES = 2
# a core reset this many ring cycles after a read's first flit finds it waiting for engine 0's core
CORE_RESET_WAIT_CYCLES = 9
RING_PERIOD = 20e-9
LOST_WAIT_CYCLES = 60


def reset_traffic(taps):
    case = Case("reset_traffic", "reset_traffic: ring, converter and core reset each alone while capture, "
                "passes and ring accesses run, a request on the ring as each reset is asserted, and one "
                "in the first ring cycle after each release, at engine 0 and at the top", taps)
    satellites = small_workload_satellites(1001)
    small_workload_setup(case, satellites, CAPTURE | CARRIER_LOOP | CODE_LOOP)
    case.add_samples(synthesize(satellites, 4 * LINES_PER_CHUNK, WIDE_PERIOD, 1.5, 101))
    case.add_samples(constant_samples(2 * LINES_PER_CHUNK, -3, 2, 1, -2))
    case.release_adc()

    case.comment("ring reset in pass 5 of chunk 1, with a read on its way to engine 0")
    case.wait_samples(2 * LINES_PER_CHUNK + MID_PASS_FIVE)
    reset_edge(case, "assert", "ring", 3)
    lost_read(case, PASS_COUNT, 12, hop=1)
    reset_edge(case, "release", "ring")
    case.read(ENGINE_INFO, hop=1)
    case.read_range(PASS_COUNT, 0, 32, LINES_PER_CHUNK // 64 + 1, 2 * (LINES_PER_CHUNK // 64), hop=1)
    case.comment("a request whose first flit comes in the last cycle of a ring reset is lost")
    for hop, address in ((1, ENGINE_INFO), (0, 0x0000)):
        reset_edge(case, "assert", "ring")
        case.wait_ring(4)
        reset_edge(case, "release", "ring", 1)
        lost_read(case, address, LOST_WAIT_CYCLES, hop=hop)
    case.comment("the top's node in the first cycle after a ring reset")
    reset_edge(case, "assert", "ring")
    case.wait_ring(4)
    reset_edge(case, "release", "ring")
    case.write(STAGE_WORD0, 0x5A5A0F0FC3C3A5A5)
    case.read(STAGE_WORD0)
    case.read(CONTROL)
    case.run_chunks(0, 4, 0, LINES_PER_CHUNK)

    case.comment("converter reset in pass 5 of chunk 3, the ring served while it is held")
    case.wait_samples(RESET_ADC_LINE)
    reset_edge(case, "assert", "adc", RESET_ASSERT_CYCLES)
    case.read(ENGINE_INFO, hop=1)
    case.read(CONTROL)
    case.read(STATUS)
    reset_edge(case, "release", "adc")
    case.read_range(PASS_COUNT, 0, 32, 3 * (LINES_PER_CHUNK // 64) + 1, 4 * (LINES_PER_CHUNK // 64), hop=1)
    case.read(CONTROL)

    case.comment("core reset in pass 5 of the first chunk after it, requests refused while it is held")
    # chunk 4 is discarded, and the count starts again with the first chunk after the reset
    assert not case.block.run_chunk(case.chunk(RESTART_LINE), 0, stop_in_pass=5)
    kept = case.block.context[SPREAD_CHANNELS[0]][1]
    case.wait_samples(RESTART_LINE + LINES_PER_CHUNK + 40)
    case.read(EPOCH_STAMP)
    case.read(EPOCH_COUNT)
    case.wait_samples(RESET_CORE_LINE - round(CORE_RESET_WAIT_CYCLES * RING_PERIOD / WIDE_PERIOD))
    case.block.reset_core()
    reset_edge(case, "assert", "core", CORE_RESET_WAIT_CYCLES)
    refused_read(case, PASS_COUNT, hop=1)
    refused_read(case, ENGINE_INFO, hop=1)
    refused_write(case, context_address(SPREAD_CHANNELS[0], 1), kept ^ MASK32)
    refused_read(case, CONTROL)
    reset_edge(case, "release", "core")
    case.read(PASS_COUNT, hop=1)
    case.read(PASS_COUNT, hop=8)
    case.comment("registers cleared, contexts, history, sums and codes kept")
    for address in (CONTROL, STATUS, EPOCH_COUNT, EPOCH_STAMP, EPOCH_CHUNKS, CARRIER_GAIN, CODE_GAIN,
                    signal_a(0), signal_b(0), STAGE_WORD0):
        case.read(address)
    read_channels(case, SPREAD_CHANNELS, 1)
    read_sums(case, SPREAD_CHANNELS[3:8:2])
    for quarter in range(4):
        case.read(code_address(0, 0, quarter))

    case.comment("the top's node in the first cycle after a core reset")
    reset_edge(case, "assert", "core", RESET_ASSERT_CYCLES)
    refused_read(case, 0x0000)
    reset_edge(case, "release", "core")
    case.write(STAGE_WORD0, 0x0123456789ABCDEF)
    case.read(STAGE_WORD0)
    case.end()
    return case


# registers
def ring_registers(taps):
    case = Case("ring_registers", "ring_registers: reset values, access types, unmapped addresses, "
                "code write gather and the engine nodes; the converter stays in reset", taps)
    case.wait_ready()

    case.comment("reset values")
    for address in (0x0000, CONTROL, STATUS, EPOCH_CHUNKS, EPOCH_COUNT, EPOCH_STAMP, EPOCH_TIME, GAP,
                    CARRIER_GAIN, CODE_GAIN, CLOCK_GAIN, CLOCK_STATE, TIME_INC, STAGE_WORD0,
                    STAGE_WORD1, STAGE_TARGET, STAGE_CONTROL):
        case.read(address)
    for t in range(4):
        case.read(signal_a(t))
        case.read(signal_b(t))

    case.comment("read and write")
    patterns = {
        CONTROL: CARRIER_LOOP | CODE_LOOP | CLOCK_LOOP | pps_enable(),
        EPOCH_CHUNKS: 0x0305,
        CARRIER_GAIN: 0x8001FFFE,
        CODE_GAIN: 0x7FA5,
        CLOCK_GAIN: 0xC3A50F0F,
        TIME_INC: 0xA5C3E1F00F,
        STAGE_WORD0: 0xFEDCBA9876543210,
        STAGE_WORD1: 0x0123456789ABCDEF,
        STAGE_TARGET: 0xA5A5F0F01234,
        STAGE_CONTROL: 0x005A,
    }
    for t in range(4):
        patterns[signal_a(t)] = (0x13579BDF << 32 | 0x2468ACE0) ^ (t * 0x1111111111111111)
        patterns[signal_b(t)] = 0x00000A1234561ABC ^ (t << 40)
    for address, value in patterns.items():
        case.write(address, value)
        case.read(address)
    case.write(STAGE_CONTROL, 0x0107)
    case.read(STAGE_CONTROL)
    case.write(CONTROL, 0)
    case.write(STATUS, 0x700)
    case.read(STATUS)
    case.write(TIME_INC, 0x37FA8D65B)
    case.write(CLOCK_MEAS, 0x7FFF0000)
    case.read(CLOCK_STATE)

    case.comment("timescale seconds after a set and a step")
    case.write(TIME_SET, 0x1234567800000000)
    case.read(TIME_NOW, SECONDS)
    case.write(TIME_STEP, 0x0000000100000000)
    case.read(TIME_NOW, SECONDS)
    case.write(TIME_STEP, (-(3 << 32)) & MASK64)
    case.read(TIME_NOW, SECONDS)

    case.comment("contexts and memories")
    for channel, words in ((0, (0x8123456789ABCDEF, 0x7FEDCBA987654321)), (127, (MASK64, 0))):
        case.write(context_address(channel, 0), words[0])
        case.write(context_address(channel, 1), words[1])
        case.read(context_address(channel, 0))
        case.read(context_address(channel, 1))
    case.expect_status(history_address(0, 0), 0)
    case.expect_status(history_address(15, 127), 0)
    case.expect_status(sum_register(0, 0, 0), 0)
    case.expect_status(sum_register(taps - 1, 127, 1), 0)

    case.comment("code memory write gather")
    for memory, word in ((0, 5), (1, 128), (2, 255)):
        first = [0x0F1E2D3C4B5A6978 ^ (memory << 60 | word << 8 | q) for q in range(4)]
        second = [value ^ MASK64 for value in first]
        for quarter in range(4):
            case.write(code_address(memory, word, quarter), first[quarter])
        for quarter in range(4):
            case.read(code_address(memory, word, quarter))
        for quarter in range(3):
            case.write(code_address(memory, word, quarter), second[quarter])
        case.read(code_address(memory, word, 0))
        case.read(code_address(memory, word, 2))
        case.write(code_address(memory, word, 3), second[3])
        for quarter in range(4):
            case.read(code_address(memory, word, quarter))

    case.comment("unmapped addresses")
    for address in (0x0015, 0x001F, 0x0028, 0x0FFF, 0x1100, 0x1FFF, 0x2800, 0x2FFF,
                    sum_register(taps, 0, 0), 0x3FFF, 0x4C00, 0x8000, 0xFFFF):
        case.expect_status(address, 2)
    read_only_writes(case)

    case.comment("engine nodes")
    for hop in range(1, 9):
        case.read(ENGINE_INFO, hop=hop)
        case.read(PASS_COUNT, hop=hop)
        case.expect_status(0x0002, 2, hop=hop)
    case.expect_status(0x0000, 3, hop=9)
    case.expect_status(0x0001, 3, hop=15)
    engine_writes(case)
    if RELEASES.index(host.RELEASE) >= RELEASES.index("1.4"):
        short_core_reset(case)
    case.select_hop(0)
    case.read(0x0000)
    case.end()
    case.add_samples(np.zeros(16, dtype=np.int64))
    return case


# release 1.4: a core reset of 13.5 ns (16.6 wide-mode core cycles, just over the specification's 16) that starts 10 ns after
# the eleventh falling edge of ring_clk from the request, while the read is on its way from engine 1's ring side,
# which misses the reset, to its core; the core sees the request within 32 core cycles of the release and
# answers status 1
SHORT_RESET_CYCLES = 11
SHORT_RESET_OFFSET_PS = 10000
SHORT_RESET_LENGTH_PS = 13500


def short_core_reset(case):
    case.comment("a core reset shorter than a ring cycle, which engine 1's ring side misses, while a read is on "
                 "its way to engine 1's core: the request is answered with status 1, not with the previous read")
    case.read(PASS_COUNT, hop=2)
    case.lines.append(f"reset_pulse core {SHORT_RESET_CYCLES} {SHORT_RESET_OFFSET_PS} {SHORT_RESET_LENGTH_PS}")
    case.block.reset_core()
    refused_read(case, ENGINE_INFO, hop=2)


READ_ONLY_REGISTERS = (0x0000, EPOCH_COUNT, EPOCH_STAMP, EPOCH_TIME, GAP, CLOCK_STATE, TIME_NOW)


def read_only_writes(case):
    case.comment("writes to read-only registers and memories answer status 2 with the data written and change "
                 "nothing; write-only registers read 0; a write past the last node comes back with its data")
    for number, address in enumerate(READ_ONLY_REGISTERS):
        expect_write_status(case, address, 0xC3A55A3C0FF0F00F ^ number * 0x0101010101010101, 2)
        case.read(address, SECONDS if address == TIME_NOW else None)
    # these memories are never written in this case, so their words are read for the status alone
    for address in (history_address(7, 33), sum_register(1, 33, 1)):
        expect_write_status(case, address, 0x0123456789ABCDEF ^ address, 2)
        case.expect_status(address, 0)
    for address in (CLOCK_MEAS, TIME_SET, TIME_STEP):
        case.read(address)
    expect_write_status(case, CONTROL, 0x5A5A5A5A5A5A5A5A, 3, hop=9)
    case.select_hop(0)
    case.read(CONTROL)


# an alias of PASS_COUNT for a decoder that drops bit 15
ENGINE_UNMAPPED = 0x8001


def engine_writes(case):
    case.comment("engine registers are read-only: writes answer status 2 and change nothing")
    for hop in range(1, 9):
        patterns = ((ENGINE_INFO, MASK64 ^ hop), (PASS_COUNT, 0x5A5A5A5AA5A5A5A5 ^ hop << 8),
                    (ENGINE_UNMAPPED, 0x0123456789ABCDEF ^ hop))
        for address, data in patterns:
            expect_write_status(case, address, data, 2, hop=hop)
        case.read(ENGINE_INFO, hop=hop)
        case.read(PASS_COUNT, hop=hop)


# staged writes
def staged_write(taps):
    case = Case("staged_write", "staged_write: staged context words applied at the chunk of the "
                "target tag, then a second write armed late", taps)
    satellites = [
        Satellite(GPS_L1CA, 0, make_code(1023, 701), -1420.0, 640.2, 0.11, 0.3, 1.4),
        Satellite(GALILEO_E1, 16, make_code(4092, 702), 2790.0, 3001.6, 0.52, -0.1, 1.4),
    ]
    case.wait_ready()
    case.write(EPOCH_CHUNKS, 0x0202)
    setup_signals(case, (GPS_L1CA, GALILEO_E1), satellites)
    case.write(CARRIER_GAIN, carrier_gains(2 * LINES_PER_CHUNK))
    case.write(CODE_GAIN, code_gain(0.5))
    for number, channel in enumerate(SPREAD_CHANNELS):
        satellite = satellites[number % 2]
        case.write_context(channel, track(satellite, delta_chips=0.05 * (number - 8),
                                          delta_cycles=0.03 * number, delay=50 * number))

    staged_channel, late_channel = SPREAD_CHANNELS[2], SPREAD_CHANNELS[5]
    case.comment(f"channel {staged_channel} moves to the Galileo satellite at the tag of chunk 3")
    target_time = 3 * LINES_PER_CHUNK * WIDE_PERIOD
    staged = track(satellites[1], delta_chips=0.04, start_time=target_time, delay=1234, spare=1)
    case.write(STAGE_WORD0, staged[0])
    case.write(STAGE_WORD1, staged[1])
    case.write(STAGE_TARGET, 3 * LINES_PER_CHUNK)
    case.write(STAGE_CONTROL, 0x100 | staged_channel)
    case.read(STAGE_CONTROL)
    case.write(CONTROL, CAPTURE | CARRIER_LOOP | CODE_LOOP)

    case.add_samples(synthesize(satellites, 6 * LINES_PER_CHUNK, WIDE_PERIOD, 1.5, 71))
    case.release_adc()
    case.run_chunks(0, 4, 0, LINES_PER_CHUNK)
    case.poll(STAGE_CONTROL, 0x37F, 400)
    case.comment("a target already passed is dropped at the next chunk")
    case.write(STAGE_TARGET, LINES_PER_CHUNK)
    case.write(STAGE_CONTROL, 0x100 | late_channel)
    case.run_chunks(4 * LINES_PER_CHUNK, 2, 4 * LINES_PER_CHUNK, LINES_PER_CHUNK)
    case.poll(STAGE_CONTROL, 0x57F, 400)
    case.wait_epochs(3)
    case.wait_ring(SETTLE_WIDE)
    read_summary(case)
    read_channels(case, SPREAD_CHANNELS, 2)
    case.end()
    assert case.block.stage_flags == 0x400
    return case


# mode change with capture running
# a full-scale constant sample, so that a channel that stands still sees the same chunks whatever the gap
ROUND_TRIP_SAMPLE = (-8, 7, 5, -6)
# lines for the round trip and for the two chunks around the change with capture stopped
ROUND_TRIP_LINES = 24000
ROUND_TRIP_LAST = 6 * LINES_PER_CHUNK - 1
# the gap spans at least the last chunk's processing and 16 periods of the new rate; the upper bounds
# add a chunk period and a few microseconds for the host to follow the source with the converter
CHUNK_CYCLES = 9280
CHUNK_PERIOD_CYCLES = 10240
HOST_SLACK_CYCLES = 4000


def round_trip_channels():
    still = {}
    for engine in range(8):
        channel = 8 * ((5 * engine + 2) % 16) + engine
        still[channel] = context_words(
            carrier_phase=engine << 29 | 0x01234567 * engine & 0x1FFFFFFF,
            code_phase=(20 + 19 * engine) << 20 | (0x3A5C7 * (engine + 1)) & 0x7FFFF,
            select=0, delay=211 * engine + 5, offset=37 * engine, spare=engine & 1)
    moving = {}
    for number, channel in enumerate((41, 86)):
        moving[channel] = context_words(
            carrier_phase=0x9E3779B9 * (number + 1) & MASK32, doppler=doppler_word(1700.0 + 3500.0 * number),
            code_phase=(70 + 50 * number) << 20 | 0x40000, select=0, delay=90, offset=200)
    return still, moving


def mode_round_trip(taps):
    case = Case("mode_round_trip", "mode_round_trip: capture running through a change to narrow mode and back, "
                "with GAP, EPOCH_STAMP, STATUS and time_out checked against the reference; channels that "
                "stand still on a constant full-scale sample are checked whole", taps)
    still, moving = round_trip_channels()
    case.wait_ready()
    case.write(EPOCH_CHUNKS, 0x0106)
    case.write(signal_a(0), 0)
    case.write(signal_b(0), GPS_L1CA.signal_b())
    case.write_code(0, make_code(256, 901), 256)
    case.write(CODE_GAIN, code_gain(0.5))
    for channel, words in {**still, **moving}.items():
        case.write_context(channel, words)
    case.write(CONTROL, CAPTURE | CODE_LOOP)
    chunk = constant_samples(LINES_PER_CHUNK, *ROUND_TRIP_SAMPLE)
    case.add_samples(constant_samples(ROUND_TRIP_LINES, *ROUND_TRIP_SAMPLE))
    case.release_adc()
    case.time_track("start")

    case.comment("to narrow at the end of a wide epoch of six chunks")
    case.wait_samples(300)
    case.write(CONTROL, CAPTURE | CODE_LOOP | NARROW_REQUEST)
    case.read(STATUS)
    for number in range(6):
        case.block.run_chunk(chunk, number * LINES_PER_CHUNK)
    large = [signed(case.block.sums[case.block.prompt - 1][channel][0] >> 32, 32) for channel in still]
    assert any(1 << 17 <= value < 1 << 18 for value in large), large
    case.wait_samples(6900)
    case.time_track("lag", 1500)
    case.block.switch_source()
    case.poll(STATUS, 0x707, 100)
    case.adc_rate("narrow")
    case.dead_time()
    case.time_track("lag", 0)
    case.block.finish_change(0)
    case.poll(STATUS, 0x707, 100)
    low = CHUNK_CYCLES + 16 * 30
    case.read_range(GAP, 0, 32, low, low + CHUNK_PERIOD_CYCLES + HOST_SLACK_CYCLES)

    case.comment("back to wide at the end of the narrow epoch of one chunk, which then stops capture")
    case.write(EPOCH_CHUNKS, 0x0101)
    case.write(CONTROL, CAPTURE | CODE_LOOP)
    case.read(STATUS)
    case.time_track("lag", 1500)
    case.block.run_chunk(chunk, None)
    case.block.switch_source()
    case.poll(STATUS, 0x707, 120)
    case.gap_stamp(ROUND_TRIP_LAST, 1)
    case.dead_time()
    case.adc_rate("wide")
    case.time_track("lag", 0)
    case.block.finish_change(0)
    case.poll(STATUS, 0x707, 100)
    low = 3 * CHUNK_CYCLES + 16 * 10
    case.read_range(GAP, 0, 32, low, low + 3 * CHUNK_PERIOD_CYCLES + HOST_SLACK_CYCLES)
    case.gap_stamp(3 * (LINES_PER_CHUNK - 1), 40)
    case.write(CONTROL, CODE_LOOP)
    case.block.run_chunk(chunk, None)
    case.wait_epochs(3)
    case.wait_ring(SETTLE_WIDE)
    read_summary(case, stamp=False)

    case.comment("the channels that stand still whole, the moving ones but for phases and lock flags")
    for channel in still:
        case.channel(channel)
        case.read(context_address(channel, 0))
        case.read(context_address(channel, 1))
        for epoch in range(3):
            case.read(history_address(epoch, channel))
    case.channel(-1)
    for channel in moving:
        case.read(context_address(channel, 0), 0x7FFFFFFF00000000)
        case.read(context_address(channel, 1), 0xBFFFFFFF00000000)

    change_with_capture_stopped(case, chunk, still)
    case.end()
    return case


# capture runs for exactly one chunk, whose start is known only to within a chunk: it stops once that chunk's pass 8
# has begun, a little over half way into the next chunk, which is then discarded
STOP_POLLS = 160
CHUNK_TAIL_RING = 100


def capture_one_chunk(case, chunk, control):
    passes = case.block.engines[0].passes
    case.write(CONTROL, CAPTURE | control)

    def stop(slot):
        if slot == 7:
            case.poll(PASS_COUNT, 0xFFFFFFF8, STOP_POLLS, hop=1)
            case.write(CONTROL, control)

    case.block.run_chunk(chunk, None, after_pass=stop)
    case.poll(PASS_COUNT, 0xFFFFFFF0, STOP_POLLS, hop=1)
    assert case.block.engines[0].passes == passes + 16
    case.select_hop(0)
    case.wait_ring(CHUNK_TAIL_RING)


def change_with_capture_stopped(case, chunk, still):
    case.comment("a change to narrow with capture stopped between the two chunks of an epoch, so the next chunk "
                 "starts a new epoch from zero sums and no epoch ends")
    case.write(EPOCH_CHUNKS, 0x0202)
    capture_one_chunk(case, chunk, CODE_LOOP)
    count = case.block.epoch_count
    assert case.block.chunk_in_epoch == 1
    case.time_track("lag", 1500)
    case.write(CONTROL, CODE_LOOP | NARROW_REQUEST)
    case.poll(STATUS, 0x707, 100)
    case.adc_rate("narrow")
    case.dead_time()
    case.time_track("lag", 0)
    case.read_range(GAP, 0, 32, 0, 0)
    capture_one_chunk(case, chunk, CODE_LOOP | NARROW_REQUEST)
    assert case.block.epoch_count == count and case.block.chunk_in_epoch == 1
    read_summary(case, stamp=False)
    for channel in still:
        case.channel(channel)
        for antenna in range(2):
            case.read(sum_register(case.block.prompt, channel, antenna))
    case.channel(-1)


# mode change
# chunks of samples for the whole test: lock, four changes and their settling take about 9 ms
MODE_CHANGE_CHUNKS = 1100

# epochs of 24 wide or 8 narrow chunks (196 us): the code discriminator's spread falls with the chips an epoch
# covers, and this length keeps single-epoch code lock flags set (Verification plan, Mode-change test)
MODE_CHANGE_EPOCH_CHUNKS = 0x0818


def mode_change(taps):
    case = Case("mode_change", "mode_change: 128 channels for the mode change test; line n is the "
                "signal at n periods of the converter's wide-mode clock after the converter reset ends", taps)
    # converter centered between B1 and L1: near zero frequency the eight-phase wipe-off does not average out in one
    # chunk. Narrow spacings keep the steps that the narrow-mode sample grid puts into the code discriminator
    # small (Verification plan, Mode-change test)
    gps, galileo, beidou = (replace(kind, center=(L1 + B1) / 2, spacing=spacing)
                            for kind, spacing in zip(SIGNAL_TYPES, (4, 1, 4)))
    satellites = [
        Satellite(gps, 2, make_code(1023, 801), 1510.0, 412.5, 0.3, 0.22, 1.2),
        Satellite(galileo, 18, make_code(4092, 802), -2470.0, 1733.2, 0.6, -0.31, 1.2),
        Satellite(beidou, 34, make_code(2046, 803), 3380.0, 88.9, 0.9, 0.05, 1.2),
    ]
    case.wait_ready()
    case.write(EPOCH_CHUNKS, MODE_CHANGE_EPOCH_CHUNKS)
    setup_signals(case, (gps, galileo, beidou), satellites)
    case.write(CARRIER_GAIN, carrier_gains(LINES_PER_CHUNK * (MODE_CHANGE_EPOCH_CHUNKS & 0xFF)))
    # the BOC discriminator at spacing 1 is about three times as steep, so Galileo E1 gets a loop gain near 0.75
    case.write(CODE_GAIN, code_gain(0.25, spacing=4))
    # the first sample is taken 0 to 1 converter period after the reset ends
    start = 0.5 * WIDE_PERIOD
    for channel in range(128):
        satellite = satellites[channel % 3]
        delta = 0.1 * (channel // 3 % 7 - 3)
        case.write_context(channel, track(satellite, delta_chips=delta, delay=13 * channel, start_time=start))
    case.write(CONTROL, CAPTURE | CARRIER_LOOP | CODE_LOOP)
    case.release_adc()
    case.end()
    case.add_samples(synthesize(satellites, MODE_CHANGE_CHUNKS * LINES_PER_CHUNK, WIDE_PERIOD, 1.5, 81))
    return case


# PPS enable, release 1.1: TIME_SET puts each crossing a chosen number of cycles ahead, at an increment of 2^-25 s a
# wide-mode cycle, 128 units of time_out's lowest bit
PPS_TIME_INC = 1 << 39
PPS_UNITS_PER_CYCLE = PPS_TIME_INC >> 32
# past the testbench's hold of 200 ns after the response to a TIME_SET
PPS_LEAD_CYCLES = 2000
PPS_SETTLE_RING = 150
# the clearing write goes a fixed number of ring cycles after the TIME_SET, on the same path to the same register block,
# so it lands that many ring periods after the set. The crossing moves later by PPS_SWEEP_STEP wide-mode cycles from one
# attempt to the next, across the cycle in which the clear lands, so that at least two clears land in a pulse
# (Verification plan, PPS enable)
RING_PERIOD_NS = 20.0
CORE_PERIOD_NS = WIDE_PERIOD * 1e9 / 10
PPS_SWEEP_SPACING = 50
PPS_SWEEP_STEP = 4
PPS_SWEEP_ATTEMPTS = 16
PPS_SWEEP_FIRST = round(PPS_SWEEP_SPACING * RING_PERIOD_NS / CORE_PERIOD_NS) - PPS_SWEEP_STEP * PPS_SWEEP_ATTEMPTS // 2


def time_before_second(second, cycles):
    return (second << 32) - cycles * PPS_UNITS_PER_CYCLE


# steps taken from 41.25 s, each landing a quarter of a second or more from a whole second
STEPS_WITHOUT_PULSE = (1 << 32, -(1 << 31), 0x1_8000_0000)


def step_across_second(case):
    case.comment("a step of less than a second that carries the fraction into the next second pulses as a crossing "
                 "does; steps of a whole second, back, or of more than a second do not, nor any with the enable clear")
    case.write(CONTROL, PPS_ENABLE)
    case.write(TIME_SET, 40 << 32 | 0x8000_0000)
    pulses = case.block.pps_pulses
    case.write(TIME_STEP, 0xC000_0000)
    case.wait_ring(PPS_SETTLE_RING)
    assert case.block.pps_pulses == pulses + 1
    case.pps_seen(0, 1)
    for step in STEPS_WITHOUT_PULSE:
        case.write(TIME_STEP, step & MASK64)
    case.write(CONTROL, 0)
    case.write(TIME_STEP, 0xC000_0000)
    case.wait_ring(PPS_SETTLE_RING)
    assert case.block.pps_pulses == pulses + 1
    case.pps_seen(0, 0)
    case.read(TIME_NOW, SECONDS)


def pps_enable_case(taps):
    case = Case("pps_enable", "pps_enable: pps_out gated by CONTROL bit 5, a crossing while it is clear, the first "
                "pulse after it is set, and clears swept across a pulse; the converter stays in reset", taps)
    case.wait_ready()
    case.write(TIME_INC, PPS_TIME_INC)

    case.comment("a crossing with the enable clear gives no pulse, and time_out goes on")
    case.write(TIME_SET, time_before_second(5, PPS_LEAD_CYCLES))
    case.wait_ring(PPS_SETTLE_RING)
    case.pps_seen(1, 0)

    case.comment("setting the enable between crossings starts no pulse, and the next crossing gives one")
    case.write(CONTROL, PPS_ENABLE)
    case.read(CONTROL)
    case.wait_ring(PPS_SETTLE_RING)
    case.pps_seen(0, 0)
    case.write(TIME_SET, time_before_second(6, PPS_LEAD_CYCLES))
    case.wait_ring(PPS_SETTLE_RING)
    case.pps_seen(1, 1)

    case.comment("the enable cleared ever later against the crossing, through the pulse")
    case.pps_sweep("start")
    for attempt in range(PPS_SWEEP_ATTEMPTS):
        case.write(CONTROL, PPS_ENABLE)
        case.write(TIME_SET, time_before_second(7 + attempt, PPS_SWEEP_FIRST + PPS_SWEEP_STEP * attempt))
        case.write_spaced(CONTROL, 0, PPS_SWEEP_SPACING)
        case.wait_ring(PPS_SETTLE_RING // 3)
    case.pps_sweep("end", 3, 1)
    step_across_second(case)
    case.read(CONTROL)
    case.read(0x0000)
    case.end()
    case.add_samples(np.zeros(16, dtype=np.int64))
    return case


# PPS across a switch to wide mode, release 1.3: each attempt sets the time in narrow mode and requests wide mode a
# fixed number of ring cycles after the set, and the set puts the crossing of the second about SHIFT narrow cycles
# after the first pll_hi edge, one cycle later in each attempt. The ring's crossing into the core and the phase of
# pll_lo move that by a cycle either way. The first four attempts put the crossing among the switch's first edges.
# A pulse that rose before the first pll_hi edge would span both modes, so no attempt is placed there (Verification
# plan, PPS strobe).
SWITCH_SPACING = 50
SWITCH_LEAD_CYCLES = 408
SWITCH_FIRST_SHIFT = -1
SWITCH_LAST_SHIFT = 6
SWITCH_SETTLE_RING = 60


def narrow_time_before_second(second, cycles):
    return (second << 32) - 3 * cycles * PPS_UNITS_PER_CYCLE


# Switches to narrow mode, release 1.4: the same from wide mode, where the first pll_lo edge comes 1,228 wide cycles
# after the set. Each attempt puts the crossing two wide cycles later than the one before, so that time_out shows the
# new second on each of the first five pll_lo edges, which carry the switch's correction. The first pll_lo edge adds
# the dead time, so a crossing two wide cycles before the first attempt's would raise the pulse in wide mode, and it
# would span both modes (Verification plan, PPS strobe).
NARROW_SWITCH_LEAD_CYCLES = 1226
NARROW_SWITCH_STEP = 2
NARROW_SWITCH_ATTEMPTS = 9


def switches_to_narrow(case):
    case.comment("a switch to narrow mode placed ever later against the crossing, each followed by a switch back")
    case.write(CONTROL, PPS_ENABLE)
    case.poll(STATUS, 0x6, 50)
    for attempt in range(NARROW_SWITCH_ATTEMPTS):
        case.write(TIME_SET, time_before_second(40 + attempt, NARROW_SWITCH_LEAD_CYCLES + NARROW_SWITCH_STEP * attempt))
        case.write_spaced(CONTROL, PPS_ENABLE | NARROW_REQUEST, SWITCH_SPACING)
        case.poll(STATUS, 0x6, 50)
        case.wait_ring(SWITCH_SETTLE_RING)
        case.pps_seen(1, 1)
        case.write(CONTROL, PPS_ENABLE)
        case.poll(STATUS, 0x6, 50)


def pps_switch_case(taps):
    if host.RELEASE == "1.3":
        summary = "switches to wide mode swept across a crossing of the second"
    else:
        summary = "switches to wide and to narrow mode swept across a crossing of the second"
    case = Case("pps_switch", f"pps_switch: {summary}, each with one pulse of eight core cycles that rises with the "
                "new second on time_out; the converter stays in reset, and ID is read last", taps)
    case.poll(CONTROL, MASK64, 100)
    case.write(TIME_INC, PPS_TIME_INC)
    case.write(CONTROL, PPS_ENABLE | NARROW_REQUEST)
    case.poll(STATUS, 0x6, 50)
    case.pps_seen(0, 0)

    case.comment("a switch to wide mode placed ever later against the crossing, each followed by a switch back")
    for attempt, shift in enumerate(range(SWITCH_FIRST_SHIFT, SWITCH_LAST_SHIFT + 1)):
        case.write(TIME_SET, narrow_time_before_second(20 + attempt, SWITCH_LEAD_CYCLES + shift))
        case.write_spaced(CONTROL, PPS_ENABLE, SWITCH_SPACING)
        case.poll(STATUS, 0x6, 50)
        case.wait_ring(SWITCH_SETTLE_RING)
        case.pps_seen(1, 1)
        case.write(CONTROL, PPS_ENABLE | NARROW_REQUEST)
        case.poll(STATUS, 0x6, 50)
    if host.RELEASE != "1.3":
        switches_to_narrow(case)
    case.read(CONTROL)
    case.read(0x0000)
    case.end()
    case.add_samples(np.zeros(16, dtype=np.int64))
    return case


# sustained traffic for power. Only the settings, codes and contexts that 128 tracking channels need are written, and
# the epoch keeps its reset length, so no epoch ends within the case. The samples end with chunk SUSTAINED_CHUNKS - 1.
SUSTAINED_CHUNKS = 8


def sustained_satellites():
    return [
        Satellite(GPS_L1CA, 0, make_code(1023, 1101), 2210.0, 344.6, 0.27, 0.18, 1.2),
        Satellite(GALILEO_E1, 16, make_code(4092, 1102), -1730.0, 1877.3, 0.61, -0.24, 1.2),
        Satellite(BEIDOU_B1I, 32, make_code(2046, 1103), 3120.0, 905.2, 0.44, 0.09, 1.2),
    ]


def sustained_setup(case, satellites, narrow):
    case.wait_ready()
    if narrow:
        select_narrow(case)
    setup_signals(case, SIGNAL_TYPES, satellites)
    for channel in range(128):
        satellite = satellites[channel % 3]
        variant = channel // 3
        words = track(satellite, delta_chips=0.1 * (variant % 7 - 3), delta_hertz=60.0 * (variant % 11 - 5),
                      delta_cycles=0.029 * variant, delay=(37 * channel) % 4096, offset_step=variant % 5 - 2)
        case.write_context(channel, words)


def read_contexts(case, channels):
    for channel in channels:
        case.channel(channel)
        case.read(context_address(channel, 0))
        case.read(context_address(channel, 1))
    case.channel(-1)


def sustained(taps, narrow):
    mode = "narrow" if narrow else "wide"
    case = Case(f"sustained_{mode}", f"sustained_{mode}: all 128 channels on both antennas in {mode} mode, GPS L1 C/A, "
                f"Galileo E1 and BeiDou B1I, {SUSTAINED_CHUNKS} chunks without an epoch end, loops open; "
                "the activity for power", taps)
    satellites = sustained_satellites()
    sustained_setup(case, satellites, narrow)
    case.write(CONTROL, CAPTURE | (NARROW_REQUEST if narrow else 0))
    period = NARROW_PERIOD if narrow else WIDE_PERIOD
    case.add_samples(synthesize(satellites, SUSTAINED_CHUNKS * LINES_PER_CHUNK, period, 1.5, 1111 + narrow))
    case.release_adc()
    case.run_chunks(0, SUSTAINED_CHUNKS, 0, (3 if narrow else 1) * LINES_PER_CHUNK)

    case.comment("one chunk period after the last chunk is complete, its passes are over")
    case.wait_samples(SUSTAINED_CHUNKS * LINES_PER_CHUNK)
    case.wait_ring(int(np.ceil(CHUNK_PERIOD_CYCLES * CORE_PERIOD_NS * (3 if narrow else 1) / RING_PERIOD_NS)))
    read_summary(case)
    read_pass_counts(case)
    read_contexts(case, range(128))
    case.comment("every tap and antenna of a channel in each engine")
    read_sums(case, [8 * ((5 * engine + 3) % 16) + engine for engine in range(8)])
    case.end()
    assert all(engine.passes == 16 * SUSTAINED_CHUNKS for engine in case.block.engines)
    return case


def idle(taps):
    case = Case("idle", f"idle: the channels of sustained_wide set up, capture stopped, the converter running for "
                f"{SUSTAINED_CHUNKS} chunks, wide mode; the activity for power", taps)
    satellites = sustained_satellites()
    sustained_setup(case, satellites, False)
    case.add_samples(synthesize(satellites, SUSTAINED_CHUNKS * LINES_PER_CHUNK, WIDE_PERIOD, 1.5, 1111))
    case.release_adc()
    case.wait_samples(SUSTAINED_CHUNKS * LINES_PER_CHUNK)
    read_summary(case)
    read_pass_counts(case)
    read_contexts(case, SPREAD_CHANNELS)
    case.end()
    assert all(engine.passes == 0 for engine in case.block.engines)
    return case


CASES = {
    "workload": workload,
    "sustained_wide": lambda taps: sustained(taps, False),
    "sustained_narrow": lambda taps: sustained(taps, True),
    "idle": idle,
    "code_wrap_wide": lambda taps: code_wrap(taps, False),
    "code_wrap_narrow": lambda taps: code_wrap(taps, True),
    "doppler": doppler,
    "reset_core": reset_core,
    "reset_adc": reset_adc,
    "reset_ring": reset_ring,
    "reset_traffic": reset_traffic,
    "ring_registers": ring_registers,
    "staged_write": staged_write,
    "mode_round_trip": mode_round_trip,
    "mode_change": mode_change,
}
RELEASE_CASES = {
    "pps_enable": pps_enable_case,
}
SWITCH_CASES = {
    "pps_switch": pps_switch_case,
}


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=PACKAGE)
    parser.add_argument("--taps", type=int, help="overrides TAPS of the package")
    parser.add_argument("--out", default=ROOT)
    parser.add_argument("--release", choices=RELEASES, default=RELEASES[-1],
                        help="register map and cases of this release; 1.1 adds the case pps_enable, 1.2 "
                        "differs from 1.1 only in ID, 1.3 adds the case pps_switch, and 1.4 adds switches to narrow mode to "
                        "pps_switch and a short core reset to ring_registers")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args(argv)
    host.RELEASE = arguments.release
    cases = dict(CASES, **(RELEASE_CASES if arguments.release != "1.0" else {}))
    if RELEASES.index(arguments.release) >= RELEASES.index("1.3"):
        cases.update(SWITCH_CASES)
    taps = package_taps(arguments.package) if arguments.taps is None else arguments.taps
    if not 3 <= taps <= 7:
        raise SystemExit(f"TAPS {taps} is outside 3 to 7")
    names = arguments.names or list(cases)
    print(f"TAPS {taps}")
    total = time.time()
    for name in names:
        start = time.time()
        case = cases[name](taps)
        require_valid_phases(case)
        case.save(arguments.out)
        print(f"{name:18s} {len(case.samples):6d} samples {case.accesses:4d} ring accesses "
              f"{time.time() - start:5.2f} s")
    print(f"total {time.time() - total:.2f} s")


if __name__ == "__main__":
    sys.exit(main())
