import math
from dataclasses import dataclass

from bits import MASK32, field, replace_field, saturate, signed
from scheduler import carrier_increment, code_increment

ANGLES = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(16)]
QUARTER = 1 << 18
CARRIER_LOCK = 4096
CODE_LOCK = 8192


@dataclass
class Steps:
    length: int
    phase: int = 0
    doppler: int = 0
    code: int = None
    locks: tuple = None


def normalize(values, top):
    largest = max(abs(value) for value in values)
    if largest == 0:
        return list(values)
    shift = top - (largest.bit_length() - 1)
    if shift >= 0:
        return [value << shift for value in values]
    return [value >> -shift for value in values]


def cordic(x, y, z=0):
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = signed(x, 28)
        y = signed(y, 28)
        z = signed(z, 24)
    return z


def carrier_error(i, q):
    if i == 0 and q == 0:
        return 0
    x, y = normalize((i, q), 23)
    if x < 0:
        x, y = -x, -y
    return cordic(x, y) >> 4


def code_error(early_i, early_q, late_i, late_q):
    early_i, early_q, late_i, late_q = normalize((early_i, early_q, late_i, late_q), 23)
    early = early_i * early_i + early_q * early_q
    late = late_i * late_i + late_q * late_q
    if early + late == 0:
        return 0
    difference = early - late
    magnitude = min((abs(difference) << 15) // (early + late), (1 << 15) - 1)
    return magnitude if difference >= 0 else -magnitude


def differenced_phase(i0, q0, i1, q1):
    i0, q0 = normalize((i0, q0), 23)
    i1, q1 = normalize((i1, q1), 23)
    real = i0 * i1 + q0 * q1
    imaginary = q0 * i1 - i0 * q1
    if real == 0 and imaginary == 0:
        return 0
    x, y = normalize((real, imaginary), 24)
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, QUARTER
        else:
            x, y, z = -y, x, -QUARTER
    return signed(cordic(x, y, z) >> 4, 16)


def corrected_code_phase(code_phase, delay, length):
    corrected = (code_phase >> 9) - delay
    if corrected < 0:
        corrected += length << 11
    return corrected & 0x7FFFFF


def sum_pair(word):
    return signed(word, 32), signed(word >> 32, 32)


def channel_steps(block, channel, words):
    sums = block.sums
    prompt = block.prompt
    early = sum_pair(sums[prompt - 1][channel][0])
    late = sum_pair(sums[prompt + 1][channel][0])
    prompt0 = sum_pair(sums[prompt][channel][0])
    prompt1 = sum_pair(sums[prompt][channel][1])

    # discriminators
    error = carrier_error(*prompt0)
    discriminator = code_error(*early, *late)
    difference = differenced_phase(*prompt0, *prompt1)

    # phase history
    word0, word1 = words
    length = block.signal_settings(field(word1, 36, 2))["length"]
    corrected = corrected_code_phase(word1 & MASK32, field(word1, 38, 16), length)
    history = (corrected << 16) | (difference & 0xFFFF)

    # loop filters
    steps = Steps(length, locks=(abs(error) < CARRIER_LOCK, abs(discriminator) < CODE_LOCK))
    enabled = field(word0, 62, 1)
    if enabled and block.control & 0x4:
        steps.phase = error * block.carrier_kp
        steps.doppler = error * block.carrier_ki
    if enabled and block.control & 0x8:
        steps.code = (discriminator * block.code_kc) >> 8
    return history, steps


def advance_steps(block, words, samples):
    word0, word1 = words
    settings = block.signal_settings(field(word1, 36, 2))
    doppler = signed(field(word0, 32, 30), 30)
    length = settings["length"]
    code_rate = code_increment(settings, doppler, 0)
    return Steps(
        length,
        phase=carrier_increment(settings, doppler) * samples,
        code=(code_rate * samples) >> 12,
    )


def write_back(words, steps, events, channel):
    word0, word1 = words
    word0 = replace_field(word0, 0, 32, field(word0, 0, 32) + steps.phase)
    wanted = signed(field(word0, 32, 30), 30) + steps.doppler
    doppler = saturate(wanted, 30)
    if doppler != wanted:
        events.append(("doppler_saturated", channel))
    word0 = replace_field(word0, 32, 30, doppler)
    if steps.code is not None:
        modulus = steps.length << 20
        code_phase = (word1 & MASK32) + steps.code
        if code_phase < 0:
            events.append(("step_wrap_down", steps.length))
        elif code_phase >= modulus:
            events.append(("step_wrap_up", steps.length))
        word1 = replace_field(word1, 0, 32, code_phase % modulus)
    if steps.locks is not None:
        word0 = replace_field(word0, 63, 1, int(steps.locks[0]))
        word1 = replace_field(word1, 62, 1, int(steps.locks[1]))
    return [word0, word1]


def run_channel(block, channel, epoch):
    history, steps = channel_steps(block, channel, block.context[channel])
    block.history[epoch % 16][channel] = history
    block.context[channel] = write_back(block.context[channel], steps, block.events, channel)


def run_epoch(block, epoch):
    for channel in range(128):
        run_channel(block, channel, epoch)

