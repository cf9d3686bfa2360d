import math
import os
import tempfile

import numpy as np

from bits import MASK32, MASK64, Lfsr
from block import (
    RING_READ,
    RING_UNDEFINED,
    RING_WRITE,
    Block,
    context_address,
    history_address,
    signal_b,
    sum_register,
)
from clock_filter import (PPS_DELAY, PPS_WIDTH, ClockFilter, Timescale, pps_across_switch, pps_levels,
                          second_crossings, switch_time_error, switch_timeline)
from engine import (
    ADDRESS_CODE,
    ADDRESS_CODE_INC,
    ADDRESS_CONTROL,
    ADDRESS_INC,
    ADDRESS_PHASE,
    ADDRESS_WINDOW_HIGH,
    ADDRESS_WINDOW_LOW,
    Engine,
    control_word,
    round_code_phase,
    sum_address,
    unpack_samples,
    wipe,
)
from gen_cases import package_taps
from host import context_words
from loop import (
    ANGLES,
    advance_steps,
    carrier_error,
    channel_steps,
    code_error,
    corrected_code_phase,
    differenced_phase,
    normalize,
    run_channel,
    write_back,
)
from scheduler import code_increment, code_window


def load(engine, beats):
    return {address: engine.beat(address, data) for address, data in beats}


def test_wipe_table():
    assert wipe(3, -2, 1 << 29) == (-1, -8)
    assert wipe(3, -2, 5 << 29) == (1, 8)
    assert wipe(-8, -8, 0) == (-24, -8)

    # every entry within 4.1 degrees of its octant's middle
    for k in range(8):
        cos, minus_sin = wipe(1, 0, k << 29)
        assert cos * cos + minus_sin * minus_sin == 5
        angle = math.degrees(math.atan2(-minus_sin, cos)) % 360
        assert abs(angle - (45 * k + 22.5)) < 4.1


def test_lfsr_sequence():
    register = Lfsr()
    states = []
    for _ in range(3):
        states.append(register.state)
        register.advance()
    assert states == [0xACE1, 0x59C3, 0xB387]


def test_angle_table():
    assert ANGLES[:4] == [131072, 77376, 40884, 20753]
    assert ANGLES[15] == 5


def test_carrier_error_within_one_lsb_of_atan2():
    for degrees in range(-89, 90, 7):
        angle = math.radians(degrees + 0.3)
        i, q = round(4e6 * math.cos(angle)), round(4e6 * math.sin(angle))
        exact = math.floor(math.atan2(q, i) / (2 * math.pi) * 2 ** 16)
        assert abs(carrier_error(i, q) - exact) <= 1
        assert carrier_error(-i, -q) == carrier_error(i, q)
    assert carrier_error(0, 0) == 0


def test_differenced_phase_within_one_lsb_of_atan2():
    for degrees in range(-179, 180, 11):
        angle = math.radians(degrees + 0.4)
        i0, q0 = round(4e6 * math.cos(angle)), round(4e6 * math.sin(angle))
        exact = math.floor(math.atan2(q0, i0) / (2 * math.pi) * 2 ** 16)
        assert abs(differenced_phase(i0, q0, 4_000_000, 0) - exact) <= 1


def test_normalize_rounds_toward_minus_infinity():
    assert normalize((3, -1), 23) == [3 << 22, -(1 << 22)]
    assert normalize((-5, 1), 1) == [-3, 0]
    assert normalize((-(1 << 31), 7), 23) == [-(1 << 23), 0]
    assert normalize(((1 << 25) - 1, 0), 23) == [(1 << 24) - 1, 0]
    assert normalize((-(1 << 25) + 1, 0), 23) == [-(1 << 24), 0]
    assert normalize((0, 0), 23) == [0, 0]


def test_differenced_phase_of_small_sums():
    exact = math.floor(math.atan2(4, 3) / (2 * math.pi) * 2 ** 16)
    assert abs(differenced_phase(3, 4, 5, 0) - exact) <= 1
    assert differenced_phase(3 << 20, 4 << 20, 5, 0) == differenced_phase(3, 4, 5, 0)
    assert differenced_phase(-10, 37, -48, -22) == -18113
    assert differenced_phase(22, 17, 24, 9) == 3119
    assert differenced_phase(-5, 0, 7, 0) == -32768
    assert differenced_phase(0, 0, 5, 5) == 0
    assert differenced_phase(5, 5, 0, 0) == 0


def test_code_discriminator_and_clamp():
    assert code_error(3, 4, 0, 3) == (16 << 15) // 34
    assert code_error(0, 3, 4, 3) == -((16 << 15) // 34)
    assert code_error(5, 0, 0, 0) == 32767
    assert code_error(0, 0, 0, -5) == -32767
    assert code_error(2, 2, 2, -2) == 0
    assert code_error(0, 0, 0, 0) == 0


def test_corrected_code_phase_wraps_below_zero():
    assert corrected_code_phase(0x200, 5, 1023) == (1023 << 11) - 4
    assert corrected_code_phase((17 << 20) | (1 << 19), 3, 1023) == (17 << 11) + 1024 - 3


def test_rounding_carry_wraps_at_code_length():
    fraction = (0xFFFFF << 12) | 3072
    assert round_code_phase(1022, fraction, 1023, 1024) == 0
    assert round_code_phase(1022, fraction, 1023, 1023) == (1022 << 20) | 0xFFFFF
    assert round_code_phase(1022, fraction, 2046, 1024) == 1023 << 20


def test_code_phase_wraps_inside_pass():
    engine = Engine(5)
    beats = [
        (ADDRESS_CODE, 1021 << 20),
        (ADDRESS_CODE_INC, 35791393),
        (ADDRESS_CONTROL, control_word(0, 0, 0, 1023, 8, 1)),
    ]
    load(engine, beats)
    samples = np.zeros(1024, dtype=np.int64)
    engine.run_pass(unpack_samples(samples))
    stored = engine.beat(ADDRESS_CODE, 0)
    # 1024 samples of about 1/120 chip end at chip 1029.533, which is chip 6 after the wrap
    assert stored >> 20 == 6
    assert stored & 0xFFFFF == (2290648064 + (0x59C3 & 0xFFF)) >> 12 == 559240


def test_pass_sums_and_phase():
    for narrow, step in ((0, 1), (1, 3)):
        engine = Engine(5)
        samples = np.full(1024, 0x0101, dtype=np.int64)
        load(engine, [(ADDRESS_PHASE, 0x10000000), (ADDRESS_INC, 1),
                      (ADDRESS_CONTROL, control_word(narrow, 0, 0x40, 1023, 8, 1))])
        engine.run_pass(unpack_samples(samples))
        beats = [(sum_address(2, antenna, quadrature), 0) for antenna in range(2) for quadrature in range(2)]
        stored = load(engine, beats + [(ADDRESS_PHASE, 0)])
        # antenna 0 stays at k = 0 and antenna 1, a quarter cycle on, at k = 2
        assert stored[sum_address(2, 0, 0)] == 2048
        assert stored[sum_address(2, 0, 1)] == (-1024) & MASK32
        assert stored[sum_address(2, 1, 0)] == (-1024) & MASK32
        assert stored[sum_address(2, 1, 1)] == (-2048) & MASK32
        assert stored[ADDRESS_PHASE] == 0x10000000 + 1024 * step


def test_replica_counts_from_loaded_fraction():
    engine = Engine(5)
    samples = np.full(1024, 0x0001, dtype=np.int64)
    load(engine, [(ADDRESS_CODE, (10 << 20) | (3 << 18)), (ADDRESS_CODE_INC, 0),
                  (ADDRESS_WINDOW_LOW, 1 << 5), (ADDRESS_WINDOW_HIGH, 0),
                  (ADDRESS_CONTROL, control_word(0, 0, 0, 1023, 8, 1))])
    engine.run_pass(unpack_samples(samples))
    stored = load(engine, [(sum_address(tap, 0, 0), 0) for tap in range(5)])
    # taps sit at 5.75, 5.25, 4.75, 4.25 and 3.75 chips into the window, and only w[5] is -1
    assert [stored[sum_address(tap, 0, 0)] for tap in range(5)] == [
        (-2048) & MASK32, (-2048) & MASK32, 2048, 2048, 2048]


def test_boc_sign_from_fraction():
    engine = Engine(3)
    samples = np.full(1024, 0x0001, dtype=np.int64)
    load(engine, [(ADDRESS_CODE, 3 << 18), (ADDRESS_CODE_INC, 0),
                  (ADDRESS_CONTROL, control_word(0, 1, 0, 4092, 2, 1))])
    engine.run_pass(unpack_samples(samples))
    stored = load(engine, [(sum_address(tap, 0, 0), 0) for tap in range(3)])
    # fractions 0.875, 0.75 and 0.625 all have bit 31 set
    assert [stored[sum_address(tap, 0, 0)] for tap in range(3)] == [(-2048) & MASK32] * 3


def test_code_increment_rounding():
    settings = {"code_inc": 35791394, "ratio": 2788940}
    assert code_increment(settings, 1 << 20, 0) == 35791394
    assert code_increment(settings, -(1 << 20), 0) == 35791393
    assert code_increment(settings, 1 << 29, 0xFFFF) == 35791394 + ((2788940 << 29) + (0xFFFF << 26) >> 42)


def test_window_wraps_at_code_length():
    block = Block()
    block.codes[0][0] = 1 << 1
    block.codes[0][3] = 1 << (1020 - 768) | 1 << (1023 - 768)
    window = code_window(block, 0, 1, 1023)
    # w[0] to w[5] are chips 1020, 1021, 1022, 0, 1 and 2; the bit of chip 1023 lies outside the code
    assert window & 0x3F == 0b010001


def test_code_loop_step_wraps_below_zero():
    block = Block()
    block.signal[0][1] = 1022
    block.control = 0x8
    block.code_gain = 256
    block.context[5] = list(context_words(code_phase=0x100))
    block.sums[block.prompt + 1][5][0] = 100 << 8
    run_channel(block, 5, 0)
    assert block.context[5][1] & MASK32 == (1023 << 20) + 0x100 - 32767


def test_doppler_saturates():
    block = Block()
    block.signal[0][1] = 1022
    block.control = 0x4
    block.carrier_gain = 0x7FFF << 16
    block.context[3] = list(context_words(doppler=(1 << 29) - 5))
    block.sums[block.prompt][3][0] = (1000 << 8) | (1000 << 8) << 32
    run_channel(block, 3, 0)
    assert (block.context[3][0] >> 32) & 0x3FFFFFFF == (1 << 29) - 1


def test_lock_flags_at_threshold():
    q = 434000
    while carrier_error(1 << 20, q) < 4096:
        q += 1
    for error, quadrature in ((4096, q), (4095, q - 1)):
        assert carrier_error(1 << 20, quadrature) == error
        block = Block()
        block.signal[0][1] = 1022
        block.context[2] = list(context_words())
        block.sums[block.prompt][2][0] = (1 << 28) | (quadrature << 8) << 32
        run_channel(block, 2, 0)
        assert block.context[2][0] >> 63 == int(error < 4096)
        assert block.context[2][1] >> 62 & 1 == 1


def test_steps_added_to_context_read_again():
    block = Block()
    block.signal[0][1] = 1022
    block.control = 0xC
    block.carrier_gain = 3 << 16 | 2
    block.code_gain = 256
    block.context[4] = list(context_words(carrier_phase=10, doppler=100, code_phase=0x100))
    block.sums[block.prompt][4][0] = 1000 | 1000 << 32
    block.sums[block.prompt + 1][4][0] = 100
    first = block.context[4]
    again = context_words(carrier_phase=MASK32, doppler=-7, code_phase=50, enable=0, delay=9, spare=1,
                          carrier_lock=1, code_lock=1)
    history, steps = channel_steps(block, 4, first)
    words = write_back(again, steps, [], 4)
    assert history == (corrected_code_phase(0x100, 0, 1023) << 16) | differenced_phase(1000, 1000, 0, 0) & 0xFFFF
    assert words[0] == context_words(carrier_phase=MASK32 + 2 * 8192, doppler=-7 + 3 * 8192, enable=0)[0]
    assert words[1] == context_words(code_phase=(1023 << 20) + 50 - 32767, delay=9, spare=1)[1]


def test_advance_wraps_at_code_length():
    block = Block()
    block.signal[1] = [35791394 << 32 | 0xFFFFF000, 1022 | 2788940 << 16]
    words = context_words(carrier_phase=5, doppler=1 << 20, code_phase=1020 << 20, select=16,
                          carrier_lock=1, code_lock=0)
    steps = advance_steps(block, words, 1000)
    assert steps.phase == ((0xFFFFF000 + 1024) & MASK32) * 1000
    assert steps.code == (35791394 * 1000) >> 12
    advanced = write_back(words, steps, [], 0)
    assert advanced[0] == context_words(carrier_phase=5 - 3072 * 1000, doppler=1 << 20, carrier_lock=1)[0]
    assert advanced[1] == context_words(code_phase=(1020 << 20) + 8738133 - (1023 << 20), select=16)[1]


def test_clock_filter_step_saturates_and_state_shows_bias():
    clock = ClockFilter()
    clock.drift = -(1 << 31)
    assert clock.epoch_end(0, True) == (1 << 31) - 1
    assert clock.state() == (1 << 31) | (1 << 31) << 32
    clock = ClockFilter()
    clock.measure(0x10000)
    assert clock.epoch_end(0xFFFF, False) == 0
    assert clock.epoch_end(0xFFFF, True) == 0
    clock.measure(-(1 << 16))
    assert clock.epoch_end(0x8000_4000, True) == 1 << 14
    assert clock.state() == ((-(1 << 14)) & MASK32) | ((-(1 << 15)) & MASK32) << 32


def test_package_taps():
    assert 3 <= package_taps() <= 7
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "package.sv")
        with open(path, "w") as handle:
            handle.write("package mica_pkg;\n  parameter int PROMPT_TAP = 3;\nendpackage\n")
        try:
            package_taps(path)
        except SystemExit:
            return
    raise AssertionError("a package without TAPS was accepted")


def test_ring_map():
    block = Block()
    assert block.ring_write(0, signal_b(1), (1 << 64) - 1) == 0
    assert block.ring_read(0, signal_b(1)) == (0, 0x00000FFFFFFF1FFF)
    assert block.ring_write(0, 0x0000, 1) == 2
    assert block.ring_read(0, 0x0015)[0] == 2
    assert block.ring_read(0, 0x3000 + 256 * block.taps)[0] == 2
    assert block.ring_read(9, 0)[0] == 3
    assert block.ring_write(0, context_address(7, 1), 0x1234) == 0
    assert block.context[7][1] == 0x1234


def test_ring_responses():
    block = Block(release="1.2")
    pattern = 0x0123456789ABCDEF
    # a write to a read-only register or memory word is refused and changes nothing
    for address in (0x0000, 0x0004, 0x0005, 0x0006, 0x0007, 0x000C, 0x0010, history_address(3, 9),
                    sum_register(2, 9, 1)):
        before = block.ring_read(0, address)
        assert block.ring_request(0, RING_WRITE, address, pattern) == (2, pattern)
        assert block.ring_read(0, address) == before
    for hop in (1, 8):
        assert block.ring_request(hop, RING_WRITE, 0x0001, pattern) == (2, pattern)
        assert block.ring_read(hop, 0x0001) == (0, 0)
    # write-only registers read 0
    for address in (0x000B, 0x000E, 0x000F):
        assert block.ring_request(0, RING_WRITE, address, pattern) == (0, pattern)
        assert block.ring_request(0, RING_READ, address) == (0, 0)
    # read data of a refused read are not defined; type 3 and a request past the last node come back whole
    assert block.ring_request(0, RING_READ, 0x0028) == (2, None)
    assert block.ring_request(4, RING_READ, 0x0002) == (2, None)
    for hop in (0, 5):
        assert block.ring_request(hop, RING_UNDEFINED, 0x0001, pattern) == (2, pattern)
    assert block.ring_read(0, 0x0001) == (0, 0)
    assert block.ring_request(9, RING_WRITE, 0x0001, pattern) == (3, pattern)
    assert block.ring_request(15, RING_READ, 0x0000, MASK64) == (3, MASK64)


def test_time_step_across_a_second():
    timescale = Timescale()
    timescale.set(40 << 32 | 0x8000_0000)
    assert timescale.step(0xC000_0000)
    assert timescale.count >> 32 == 41 << 32 | 0x4000_0000
    assert not timescale.step(1 << 32)
    assert not timescale.step(-(1 << 31) & MASK64)
    assert not timescale.step(0x3FFF_FFFF)
    assert timescale.count >> 32 == 41 << 32 | MASK32
    assert timescale.step(1)
    assert not timescale.step(0x1_8000_0000)

    # a step that pulses must find the enable set, except in release 1.0
    for release, enable, pulses in (("1.0", 0, 1), ("1.2", 0, 0), ("1.2", 0x20, 1)):
        block = Block(release=release)
        block.ring_write(0, 0x0001, enable)
        block.ring_write(0, 0x000E, 7 << 32 | 0xF000_0000)
        block.ring_write(0, 0x000F, 0x2000_0000)
        block.ring_write(0, 0x000F, (-(1 << 32)) & MASK64)
        assert block.pps_pulses == pulses
        assert block.ring_read(0, 0x0010)[1] >> 32 == 7

    # a positive step of the clock filter is a step like any other
    block = Block(release="1.2")
    block.ring_write(0, 0x0001, 0x30)
    block.ring_write(0, 0x000E, 3 << 32 | 0xFFFF_FF00)
    block.clock_filter.drift = -0x200
    block.step_time(block.clock_filter.epoch_end(0, True))
    assert block.pps_pulses == 1


def test_epoch_after_a_change_with_capture_stopped():
    samples = np.full(1024, 0x1111, dtype=np.int64)
    block = Block()
    block.ring_write(0, 0x0003, 0x0202)
    block.run_chunk(samples, 0)
    assert block.chunk_in_epoch == 1

    # the change comes in pass 5 of the second chunk, whose place in the epoch stays, so it ends the epoch
    block.ring_write(0, 0x0003, 0x0302)
    block.run_chunk(samples, 1024, after_pass=lambda slot: slot == 5 and block.ring_write(0, 0x0001, 0x2))
    assert block.narrow and block.epoch_count == 1 and block.chunk_in_epoch == 0

    # a change in the middle of an epoch leaves that epoch unfinished, and the next chunk starts anew
    block.run_chunk(samples, 4096)
    assert block.chunk_in_epoch == 1 and block.epoch_stamp == 4096
    block.ring_write(0, 0x0001, 0x0)
    assert not block.narrow
    block.run_chunk(samples, 7168)
    assert block.epoch_count == 1 and block.chunk_in_epoch == 1 and block.epoch_stamp == 7168
    block.run_chunk(samples, 8192)
    assert block.epoch_count == 2

    # a change that waits for the epoch end goes on at once where capture stops first
    block.run_chunk(samples, 9216)
    block.ring_write(0, 0x0001, 0x1)
    block.ring_write(0, 0x0001, 0x3)
    assert block.ring_read(0, 0x0002) == (0, 0x5)
    block.ring_write(0, 0x0001, 0x2)
    assert block.ring_read(0, 0x0002) == (0, 0x2)
    block.run_chunk(samples, 10240)
    assert block.epoch_stamp == 10240 and block.chunk_in_epoch == 1 and block.epoch_count == 2


def test_sums_seen_in_a_turnaround():
    samples = np.full(1024, 0x1111, dtype=np.int64)
    block = Block()
    block.ring_write(0, 0x0022, 1022)
    for channel in (6, 14):
        block.ring_write(0, context_address(channel, 0), context_words(doppler=1 << 22)[0])
        block.ring_write(0, context_address(channel, 1), context_words(select=16)[1])
    seen = {}

    # a read in turnaround s finds the slot s - 1 sums that this turnaround stores
    def read(slot):
        if slot in (1, 2):
            seen[slot] = block.ring_read(0, sum_register(0, 8 * slot - 2, 0))

    block.run_chunk(samples, 0, in_turnaround=read)
    assert seen[1] == (0, block.sums[0][6][0]) and seen[1][1] != 0
    assert seen[2] == (0, block.sums[0][14][0]) and seen[2][1] != 0


def test_mode_change_with_capture_running():
    block = Block()
    block.ring_write(0, 0x0003, 0x0101)
    block.ring_write(0, context_address(3, 0), context_words(carrier_phase=5, doppler=1 << 20, enable=0)[0])
    block.ring_write(0, context_address(3, 1), context_words(code_phase=7 << 20, select=16)[1])
    block.signal[1] = [5 << 52 | 2, 1022 | 1 << 16]
    block.ring_write(0, 0x0001, 0x1)
    block.ring_write(0, 0x0001, 0x3)
    assert block.ring_read(0, 0x0002) == (0, 0x5)
    block.ring_write(0, 0x0001, 0x3)
    block.end_epoch()
    assert block.ring_read(0, 0x0002) == (0, 0x4)
    block.switch_source()
    assert block.ring_read(0, 0x0002) == (0, 0x6)
    block.chunk_in_epoch = 1
    block.finish_change(1000)
    assert block.ring_read(0, 0x0002) == (0, 0x3)
    assert block.chunk_in_epoch == 0
    # every channel advances, enabled or not
    assert block.context[3][0] & MASK32 == 5 + (2 + 1024) * 1000
    assert block.context[3][1] & MASK32 == (7 << 20) + (5 << 20) * 1000 // 4096


def test_time_out_across_a_switch():
    inc = 0x37FA8D65B
    assert switch_time_error(inc, 3, 2, 20) == [0] * 20
    # a dead time of four is one TIME_INC more than counted until it has been paid and reached time_out
    late = switch_time_error(inc, 4, 2, 20)
    assert late[:7] == [-inc] * 7 and late[7:] == [0] * 13
    early = switch_time_error(inc, 1, 4, 20)
    assert early[:9] == [2 * inc] * 9 and early[9] == inc and early[10:] == [0] * 10
    # a set in the switch drops the payment, whether it lands before the measured dead time or after it
    for set_edge in (-3, 1, 2, 4, 6):
        dropped = switch_time_error(inc, 4, 2, 20, set_edge)
        shown = set_edge + 3
        assert dropped[:shown] == late[:shown] and dropped[shown:] == [0] * (20 - shown)
    assert switch_time_error(inc, 4, 2, 20, -4) == late


def test_identity_and_pps_enable_by_release():
    old, new, now = Block(release="1.0"), Block(release="1.1"), Block(release="1.2")
    assert old.ring_read(0, 0x0000) == (0, 0x4D49434142420100)
    assert new.ring_read(0, 0x0000) == (0, 0x4D49434142420101)
    assert now.ring_read(0, 0x0000) == (0, 0x4D49434142420102)
    assert Block(release="1.3").ring_read(0, 0x0000) == (0, 0x4D49434142420103)
    assert Block(release="1.4").ring_read(0, 0x0000) == (0, 0x4D49434142420104)
    for block in (old, new, now):
        assert block.ring_read(0, 0x0001) == (0, 0)
        assert block.ring_write(0, 0x0001, (1 << 64) - 1 & ~0x2) == 0
    assert old.ring_read(0, 0x0001) == (0, 0x1D)
    assert new.ring_read(0, 0x0001) == (0, 0x3D)
    assert now.ring_read(0, 0x0001) == (0, 0x3D)
    new.reset_core()
    assert new.ring_read(0, 0x0001) == (0, 0)
    try:
        Block(release="1.5")
    except ValueError:
        return
    raise AssertionError("an unknown release was accepted")


def pulses(levels):
    """(first cycle, width) of each pulse"""
    found = []
    for cycle, level in enumerate(levels):
        if level and (cycle == 0 or not levels[cycle - 1]):
            found.append([cycle, 0])
        if level:
            found[-1][1] += 1
    return [tuple(pulse) for pulse in found]


def test_pps_enable():
    cycles = 120
    crossings = [cycle in (10, 40, 70, 100) for cycle in range(cycles)]
    # clear at the first crossing, set between the first two, cleared the cycle after the third and in the fourth's
    # pulse
    enables = [20 <= cycle <= 70 or 95 <= cycle <= 104 for cycle in range(cycles)]
    assert pulses(pps_levels(crossings, enables, "1.0")) == [(10 + PPS_DELAY, PPS_WIDTH), (40 + PPS_DELAY, PPS_WIDTH),
                                                             (70 + PPS_DELAY, PPS_WIDTH), (100 + PPS_DELAY, PPS_WIDTH)]
    assert pulses(pps_levels(crossings, enables, "1.1")) == [(40 + PPS_DELAY, PPS_WIDTH), (70 + PPS_DELAY, PPS_WIDTH),
                                                             (100 + PPS_DELAY, PPS_WIDTH)]
    # a bit set only between crossings starts nothing, and time goes on without the strobe
    between = [15 <= cycle <= 35 for cycle in range(cycles)]
    assert pulses(pps_levels(crossings, between, "1.1")) == []
    # set in the crossing cycle alone is enough
    only = [cycle == 40 for cycle in range(cycles)]
    assert pulses(pps_levels(crossings, only, "1.1")) == [(40 + PPS_DELAY, PPS_WIDTH)]


def test_pps_across_a_switch():
    inc = 0x37FA8D65B
    second = 20 << 64
    cycles = 150
    enables = [True] * cycles
    stretched = set()
    misplaced = set()
    spanned = set()
    for narrow in (False, True):
        old, new = (1, 3) if narrow else (3, 1)
        # left alone, the count would cross the second at edge 40
        start = second - 40 * old * inc + inc // 2
        for first_edge in range(20, 49):
            counts, times = switch_timeline(start, inc, narrow, first_edge, cycles + 3)
            # time_out follows real time, in which the first new edge comes a period and the dead time after the
            # last old one, and never moves back
            real = start
            for edge, shown in enumerate(times):
                real += (old if edge < first_edge - 3 else new + 3 if edge == first_edge - 3 else new) * inc
                assert shown == real
            rises = [cycle + PPS_DELAY for cycle, crossed in enumerate(second_crossings(times)) if crossed]
            assert len(rises) == 1
            assert pulses(pps_across_switch(counts, times, enables, "1.3")) == [(rises[0], PPS_WIDTH)]
            # pulses and edges are counted alike on either side of the first new edge
            if rises[0] < first_edge < rises[0] + PPS_WIDTH:
                spanned.add(narrow)
            earlier = pulses(pps_across_switch(counts, times, enables, "1.2"))
            assert len(earlier) == 1
            if earlier[0][1] > PPS_WIDTH:
                stretched.add(narrow)
            elif earlier[0][0] != rises[0]:
                misplaced.add(narrow)
    # release 1.2 stretches the pulse in a switch to wide mode, where the count crosses the second twice, and in
    # both directions can pulse away from time_out's new second
    assert stretched == {False} and misplaced == {False, True}
    assert spanned == {False, True}

    # a step back across a second that time_out has shown is crossed again, and pulses again, in every release
    times = [second - 2 * inc + cycle * inc for cycle in range(12)]
    times += [times[-1] - 20 * inc + cycle * inc for cycle in range(1, 40)]
    for release in ("1.2", "1.3", "1.4"):
        found = pulses(pps_across_switch(times, times, [True] * len(times), release))
        assert [width for _, width in found] == [PPS_WIDTH, PPS_WIDTH]
        assert found[1][0] - found[0][0] == 12 + 1 + 7



def pulses_for_seconds(times, sets=()):
    """(first cycle, width) of the pulses that the new seconds on time_out give, where a new second at most eight
    cycles after the rise before starts that pulse's eight cycles again"""
    rises = [cycle + PPS_DELAY for cycle, crossed in enumerate(second_crossings(times, sets)) if crossed]
    expected = []
    for rise in rises:
        if expected and rise - expected[-1][0] <= PPS_WIDTH:
            expected[-1][1] = rise - expected[-1][0] + PPS_WIDTH
        else:
            expected.append([rise, PPS_WIDTH])
    return [tuple(pulse) for pulse in expected]


def test_step_back_near_a_crossing():
    inc = 0x37FA8D65B
    second = 20 << 64
    merged = 0
    runs = 0
    for landing in range(1, 11):
        for again in range(1, 11, 3):
            # time_out crosses at cycle 10, and a step back lands landing cycles later, so that it shows the second
            # again again cycles after that
            times = [second - 10 * inc + cycle * inc for cycle in range(10 + landing)]
            times += [second - again * inc + cycle * inc for cycle in range(40)]
            found = pulses(pps_across_switch(times, times, [True] * len(times), "1.4"))
            assert found == pulses_for_seconds(times)
            assert len(found) in (1, 2) and found[0][0] == 10 + PPS_DELAY
            if len(found) == 1:
                assert found[0][1] == landing + again + PPS_WIDTH
                merged += 1
            runs += 1
    assert 0 < merged < runs


def real_time(start, inc, narrow, first_edge, edges, requests):
    """real time at each edge as the specification counts it: the first new edge comes a period and three pll_hi
    periods of dead time after the last old one, a step adds to it and a set starts it again"""
    old, new = (1, 3) if narrow else (3, 1)
    real = []
    now = start
    for edge in range(edges):
        kind, value = requests.get(edge, (None, 0))
        if kind == "set":
            now = value
        else:
            now += (old if edge < first_edge - 3 else new + 3 if edge == first_edge - 3 else new) * inc
            now += value
        real.append(now)
    return real


def test_requests_in_a_switch():
    inc = 0x37FA8D65B
    cycles = 80
    first_edge = 30
    for narrow in (False, True):
        for offset in range(-6, 9):
            edge = first_edge + offset
            for distance in (0, 1, 4):
                second = (40 + distance) << 64
                start = second - (2 << 60)
                # a set to below the second, and a step forward across it, a step to below it and a step back across
                # it after time_out has shown it
                below = second - (distance + 1) * inc
                requests = (
                    {edge: ("set", below)},
                    {edge: ("step", second - start + distance * inc)},
                    {edge: ("step", below - start - (edge + 2) * inc)},
                )
                for request in requests:
                    counts, times = switch_timeline(start, inc, narrow, first_edge, cycles + 3, request)
                    sets = [edge] if request[edge][0] == "set" else []
                    assert times == real_time(start, inc, narrow, first_edge, cycles, request)
                    found = pulses(pps_across_switch(counts, times, [True] * cycles, "1.4", sets))
                    assert found == pulses_for_seconds(times, sets) and len(found) == 1
            # a step back across a second that the count crossed a few edges before the first new edge, to four
            # increments below it, so that the second is shown twice
            second = 50 << 64
            start = second - (first_edge - 3) * (1 if narrow else 3) * inc
            back = edge + 5
            ahead = real_time(start, inc, narrow, first_edge, cycles, {})[back] - second
            request = {back: ("step", -ahead - 4 * inc)}
            counts, times = switch_timeline(start, inc, narrow, first_edge, cycles + 3, request)
            assert times == real_time(start, inc, narrow, first_edge, cycles, request)
            found = pulses(pps_across_switch(counts, times, [True] * cycles, "1.4"))
            assert found == pulses_for_seconds(times) and sum(second_crossings(times)) == 2


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            test()
            print("passed", name)
