from bits import MASK32, field, signed
from engine import (
    ADDRESS_CODE,
    ADDRESS_CODE_INC,
    ADDRESS_CONTROL,
    ADDRESS_INC,
    ADDRESS_PHASE,
    ADDRESS_WINDOW_HIGH,
    ADDRESS_WINDOW_LOW,
    WINDOW_CHIPS,
    control_word,
    sum_address,
    unpack_samples,
)

SLOTS = 16
ENGINES = 8
CHANNELS = SLOTS * ENGINES


def carrier_increment(settings, doppler):
    return (settings["offset"] + (doppler >> 10)) & MASK32


def code_increment(settings, doppler, dither):
    aiding = (doppler * settings["ratio"] + (dither << 26)) >> 42
    return (settings["code_inc"] + aiding) & MASK32


def code_window(block, select, index, length):
    memory = select >> 4
    base = 16 * (select & 15)
    window = 0
    for j in range(WINDOW_CHIPS):
        chip = (index - 4 + j) % length
        word = block.codes[memory][base + chip // 256]
        window |= ((word >> (chip % 256)) & 1) << j
    return window


def load_beats(block, channel, zero_sums, dither):
    word0, word1 = block.context[channel]
    doppler = signed(field(word0, 32, 30), 30)
    select = field(word1, 32, 6)
    settings = block.signal_settings(select >> 4)
    length = settings["length"]
    index = field(word1, 20, 12)
    if index >= length:
        block.events.append(("index_beyond_length", channel))
    if index < 4:
        block.events.append(("window_wrap", length))

    beats = []
    for tap in range(block.taps):
        for antenna in range(2):
            word = 0 if zero_sums else block.sums[tap][channel][antenna]
            beats.append((sum_address(tap, antenna, 0), word & MASK32))
            beats.append((sum_address(tap, antenna, 1), word >> 32))
    window = code_window(block, select, index, length)
    beats += [
        (ADDRESS_PHASE, word0 & MASK32),
        (ADDRESS_CODE, word1 & MASK32),
        (ADDRESS_INC, carrier_increment(settings, doppler)),
        (ADDRESS_CODE_INC, code_increment(settings, doppler, dither)),
        (ADDRESS_WINDOW_LOW, window & MASK32),
        (ADDRESS_WINDOW_HIGH, window >> 32),
    ]
    control = control_word(
        narrow=int(block.narrow),
        boc=settings["boc"],
        offset=field(word1, 54, 8),
        length=length,
        spacing=settings["spacing"],
        enable=field(word0, 62, 1),
    )
    beats.append((ADDRESS_CONTROL, control))
    return beats


def idle_beats(block):
    beats = [(address, 0) for address in range(4 * block.taps)]
    beats += [(ADDRESS_PHASE, 0), (ADDRESS_CODE, 0), (ADDRESS_CONTROL, 0)]
    return beats


def write_back(block, channel, stored):
    for tap in range(block.taps):
        for antenna in range(2):
            low = stored[sum_address(tap, antenna, 0)]
            high = stored[sum_address(tap, antenna, 1)]
            block.sums[tap][channel][antenna] = (high << 32) | low
    word0, word1 = block.context[channel]
    block.context[channel] = [
        (word0 & ~MASK32) | stored[ADDRESS_PHASE],
        (word1 & ~MASK32) | stored[ADDRESS_CODE],
    ]


def turnaround(block, slot, zero_sums):
    for engine_number, engine in enumerate(block.engines):
        if slot < SLOTS:
            beats = load_beats(block, ENGINES * slot + engine_number, zero_sums, block.dither.state)
            block.dither.advance()
        else:
            beats = idle_beats(block)
        stored = {}
        for address, data in beats:
            value = engine.beat(address, data)
            if value is not None:
                stored[address] = value
        if slot > 0:
            write_back(block, ENGINES * (slot - 1) + engine_number, stored)


# in_turnaround(slot) sees the memories as turnaround slot leaves them, which is what a ring read of a sum gets
# anywhere in that turnaround's window; after_pass(slot) comes once the pass of that slot is over
def run_chunk(block, samples, tag, stop_in_pass=None, after_pass=None, in_turnaround=None):
    block.apply_stage(tag)
    if block.restart_epoch:
        block.chunk_in_epoch = 0
        block.restart_epoch = False
    zero_sums = block.chunk_in_epoch == 0
    if zero_sums:
        block.epoch_stamp = tag
    # the chunk's place in its epoch is fixed as it starts, in the mode of that moment
    last = block.chunk_in_epoch + 1 >= block.epoch_length()
    antennas = unpack_samples(samples)
    for slot in range(SLOTS + 1):
        turnaround(block, slot, zero_sums)
        if in_turnaround is not None:
            in_turnaround(slot)
        if slot == stop_in_pass:
            return False
        if slot < SLOTS:
            for engine in block.engines:
                engine.run_pass(antennas)
            if after_pass is not None:
                after_pass(slot)
    block.chunk_in_epoch += 1
    if last:
        block.end_epoch()
    return True
