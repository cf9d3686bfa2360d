#!/usr/bin/env python3
"""Reference model of the loop processor and vector writer for its unit testbench."""

import argparse
import collections
import math
import pathlib
import random
import re

CHANNELS = 128
RECORD_WORDS = 32
ANGLE_TABLE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(16)]

JOB_EPOCH = 0
JOB_ADVANCE = 1
JOB_ABORT = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def place(word, low, bits, value):
    mask = ((1 << bits) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


def cordic(x, y, z):
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
        x = signed(x, 28)
        y = signed(y, 28)
    return signed(z >> 4, 16)


def normalize(values, top):
    """Shift a group together so that its largest magnitude has its top bit at bit top."""
    largest = max(abs(value) for value in values)
    if largest == 0:
        return list(values)
    shift = top - (largest.bit_length() - 1)
    return [value << shift if shift >= 0 else value >> -shift for value in values]


def cordic_overflows(vector):
    x, y = vector
    if x < 0:
        x, y = (y, -x) if y >= 0 else (-y, x)
    for i in range(16):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
        if not -(1 << 27) <= x < 1 << 27 or not -(1 << 27) <= y < 1 << 27:
            return True
    return False


def carrier_error(x, y):
    if x == 0 and y == 0:
        return 0
    x, y = normalize([x, y], 23)
    if x < 0:
        x, y = -x, -y
    return cordic(x, y, 0)


def differenced_phase(re_part, im_part):
    if re_part == 0 and im_part == 0:
        return 0
    x, y = normalize([re_part, im_part], 24)
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, 1 << 18
        else:
            x, y, z = -y, x, -(1 << 18)
    return cordic(x, y, z)


def code_error(early, late):
    total = early + late
    if total == 0:
        return 0
    quotient = min((abs(early - late) << 15) // total, (1 << 15) - 1)
    return quotient if early >= late else -quotient


def pair(word):
    return signed(word, 32), signed(word >> 32, 32)


class Model:
    def __init__(self, taps):
        self.cases = collections.Counter()
        self.prompt = (taps - 1) // 2
        self.drift = 0
        self.bias = 0
        self.step = 0
        self.pending = False
        self.measure = 0

    def channel(self, job, sums, channel, first, reread):
        """Loop update of one channel: history entry and context written back."""
        tap = lambda k, a: sums[(k, channel, a)]
        prompt0 = tap(self.prompt, 0)
        prompt1 = tap(self.prompt, 1)
        early = tap(self.prompt - 1, 0)
        late = tap(self.prompt + 1, 0)
        i0, q0 = pair(prompt0)
        i1, q1 = pair(prompt1)
        ie, qe, il, ql = normalize(pair(early) + pair(late), 23)

        error = carrier_error(i0, q0)
        discriminator = code_error(ie * ie + qe * qe, il * il + ql * ql)
        self.cases["prompt zero"] += i0 == 0 and q0 == 0
        self.cases["prompt x < 0"] += i0 < 0
        self.cases["prompt shifted left"] += 0 < max(abs(i0), abs(q0)) < 1 << 23
        self.cases["prompt at -2^31"] += i0 == -(1 << 31) or q0 == -(1 << 31)
        i0, q0 = normalize([i0, q0], 23)
        i1, q1 = normalize([i1, q1], 23)
        re_part = i0 * i1 + q0 * q1
        im_part = q0 * i1 - i0 * q1
        difference = differenced_phase(re_part, im_part)
        self.cases["difference zero"] += re_part == 0 and im_part == 0
        self.cases["difference x < 0, y >= 0"] += re_part < 0 <= im_part
        self.cases["difference x < 0, y < 0"] += re_part < 0 and im_part < 0
        self.cases["difference half cycle"] += re_part < 0 and im_part == 0
        self.cases["difference wraps at 28 bits"] += cordic_overflows(normalize([re_part, im_part], 24))
        self.cases["early plus late zero"] += ie == qe == il == ql == 0
        self.cases["discriminator clamped"] += abs(discriminator) == (1 << 15) - 1

        word0 = first & ((1 << 64) - 1)
        word1 = first >> 64
        signal_type = field(word1, 36, 2)
        length = job["length_m1"][signal_type] + 1
        code_phase = field(word1, 0, 32)
        delay = field(word1, 38, 16)
        corrected = (code_phase >> 9) - delay
        if corrected < 0:
            corrected += length << 11
            self.cases["delay wraps"] += 1
        history = ((corrected & ((1 << 23) - 1)) << 16) | (difference & 0xFFFF)

        enabled = field(word0, 62, 1)
        kp = signed(job["carrier_gain"], 16)
        ki = signed(job["carrier_gain"] >> 16, 16)
        kc = signed(job["code_gain"], 16)
        carrier_on = enabled and job["carrier_enable"]
        code_on = enabled and job["code_enable"]
        phase_step = error * kp if carrier_on else 0
        doppler_step = error * ki if carrier_on else 0
        code_step = (discriminator * kc) >> 8
        locks = (abs(error) < 4096, abs(discriminator) < 8192)
        written = self.write_back(reread, length, phase_step, doppler_step, code_step if code_on else None, locks)
        doppler = signed(field(reread, 32, 30), 30) + doppler_step
        self.cases["doppler saturates high"] += doppler >= (1 << 29)
        self.cases["doppler saturates low"] += doppler < -(1 << 29)
        if code_on:
            code_phase = field(reread, 64, 32) + code_step
            self.cases["code wraps below zero"] += code_phase < 0
            self.cases["code wraps at length"] += code_phase >= length << 20
            self.cases["code phase beyond length"] += field(reread, 64, 32) >= length << 20
        return history, written

    def advance(self, job, first, reread):
        word0 = first & ((1 << 64) - 1)
        word1 = first >> 64
        signal_type = field(word1, 36, 2)
        length = job["length_m1"][signal_type] + 1
        doppler = signed(field(word0, 32, 30), 30)
        samples = job["advance"]
        carrier_rate = (job["offset"][signal_type] + (doppler >> 10)) % (1 << 32)
        code_rate = (job["code_inc"][signal_type] + ((doppler * job["ratio"][signal_type]) >> 42)) % (1 << 32)
        phase_step = carrier_rate * samples
        code_step = ((code_rate * samples) >> 12) % (length << 20)
        self.cases["advance wraps"] += field(reread, 64, 32) + code_step >= length << 20
        return self.write_back(reread, length, phase_step, 0, code_step, None)

    @staticmethod
    def write_back(reread, length, phase_step, doppler_step, code_step, locks):
        word0 = reread & ((1 << 64) - 1)
        word1 = reread >> 64
        word0 = place(word0, 0, 32, field(word0, 0, 32) + phase_step)
        doppler = saturate(signed(field(word0, 32, 30), 30) + doppler_step, 30)
        word0 = place(word0, 32, 30, doppler)
        if code_step is not None:
            modulus = length << 20
            code_phase = field(word1, 0, 32) + code_step % modulus
            if code_phase >= modulus:
                code_phase -= modulus
            word1 = place(word1, 0, 32, code_phase)
        if locks is not None:
            word0 = place(word0, 63, 1, int(locks[0]))
            word1 = place(word1, 62, 1, int(locks[1]))
        return (word1 << 64) | word0

    def epoch_end(self, job):
        if job["measure_valid"]:
            self.pending = True
            self.measure = job["measure"]
        if job["filter_enable"]:
            bias = saturate(self.drift, 32)
            if self.pending:
                residual = signed(self.measure, 32) - bias
                gain_bias = field(job["clock_gain"], 0, 16)
                gain_drift = field(job["clock_gain"], 16, 16)
                bias = saturate(bias + ((residual * gain_bias) >> 16), 32)
                self.drift = saturate(self.drift + ((residual * gain_drift) >> 16), 32)
            self.bias = bias
            self.step = saturate(-bias, 32)
        self.pending = False
        return job["filter_enable"]

    def reset(self):
        self.drift = 0
        self.bias = 0
        self.step = 0
        self.pending = False


def random_context(rng, job):
    signal_type = rng.randrange(4)
    length = job["length_m1"][signal_type] + 1
    modulus = length << 20
    shape = rng.random()
    if shape < 0.15:
        code_phase = rng.randrange(0, 1 << 20)
    elif shape < 0.3:
        code_phase = modulus - 1 - rng.randrange(0, 1 << 20)
    elif shape < 0.33:
        code_phase = rng.randrange(modulus, 1 << 32)
    else:
        code_phase = rng.randrange(modulus)
    shape = rng.random()
    if shape < 0.1:
        doppler = (1 << 29) - 1 - rng.randrange(1 << 16)
    elif shape < 0.2:
        doppler = -(1 << 29) + rng.randrange(1 << 16)
    else:
        doppler = rng.randrange(-(1 << 29), 1 << 29)
    delay = rng.choice([rng.randrange(1 << 16), 0xFFFF, 0, rng.randrange(1 << 8)])
    word0 = rng.getrandbits(32)
    word0 |= (doppler & ((1 << 30) - 1)) << 32
    word0 |= int(rng.random() < 0.85) << 62
    word0 |= rng.getrandbits(1) << 63
    word1 = code_phase
    word1 |= ((rng.getrandbits(4)) | (signal_type << 4)) << 32
    word1 |= delay << 38
    word1 |= rng.getrandbits(8) << 54
    word1 |= rng.getrandbits(2) << 62
    return (word1 << 64) | word0


def random_sum(rng, profile):
    def part():
        if profile == "zero":
            return 0
        if profile == "large":
            return rng.choice([rng.getrandbits(32), 0x80000000, 0x7FFFFFFF, rng.getrandbits(28) << 4])
        if profile == "medium":
            return rng.randrange(-(1 << 24), 1 << 24) & 0xFFFFFFFF
        if profile == "tiny":
            return rng.randrange(-8, 9) & 0xFFFFFFFF
        return rng.randrange(-(1 << 14), 1 << 14) & 0xFFFFFFFF
    return (part() << 32) | part()


def channel_sums(rng, taps, prompt, channel, sums):
    profile = rng.choice(["large", "large", "medium", "small", "tiny"])
    for k in range(taps):
        for a in range(2):
            sums[(k, channel, a)] = random_sum(rng, profile)
    case = rng.randrange(12)
    if case == 0:
        sums[(prompt, channel, 0)] = 0
    elif case == 1:
        sums[(prompt - 1, channel, 0)] = 0
        sums[(prompt + 1, channel, 0)] = 0
    elif case == 2:
        sums[(prompt + 1, channel, 0)] = sums[(prompt - 1, channel, 0)]
    elif case == 3:
        sums[(prompt - 1, channel, 0)] = 0
    elif case == 4:
        sums[(prompt + 1, channel, 0)] = 0
    elif case == 5:
        sums[(prompt, channel, 1)] = 0
    elif case == 6:
        magnitude = rng.randrange(1 << 28, 1 << 31)
        sums[(prompt, channel, 0)] = (-magnitude) & 0xFFFFFFFF
        sums[(prompt, channel, 1)] = magnitude
    elif case == 7:
        sums[(prompt, channel, 0)] = (rng.randrange(256) << 32) | 0x80000000


def random_job(rng, kind, index, lengths):
    gain = lambda: rng.choice([rng.randrange(1 << 16), 0x7FFF, 0x8000, rng.randrange(1 << 8)])
    job = {
        "kind": kind,
        "epoch_index": index % 16,
        "carrier_gain": (gain() << 16) | gain(),
        "code_gain": gain(),
        "clock_gain": rng.getrandbits(32),
        "carrier_enable": int(rng.random() < 0.8),
        "code_enable": int(rng.random() < 0.8),
        "filter_enable": int(rng.random() < 0.75),
        "measure_valid": int(rng.random() < 0.7),
        "measure": rng.choice([rng.getrandbits(32), 0x7FFFFFFF, 0x80000000, rng.getrandbits(20)]),
        "advance": rng.choice([rng.getrandbits(24), 0xFFFFFF, rng.randrange(800, 3000)]),
        "offset": [rng.getrandbits(32) for _ in range(4)],
        "code_inc": [rng.getrandbits(32) for _ in range(4)],
        "length_m1": list(lengths),
        "ratio": [rng.getrandbits(24) for _ in range(4)],
        "spacing": rng.choice([0, 0, 576, rng.randrange(1, 400)]),
        "abort": rng.randrange(200, 3000),
    }
    return job


def record(job, clock):
    words = [0] * RECORD_WORDS
    words[0] = job["kind"]
    words[1] = job["epoch_index"]
    words[2] = job["carrier_gain"]
    words[3] = job["code_gain"]
    words[4] = job["clock_gain"]
    words[5] = job["carrier_enable"] | (job["code_enable"] << 1) | (job["filter_enable"] << 2)
    words[6] = job["measure_valid"]
    words[7] = job["measure"]
    words[8] = job["advance"]
    words[9:13] = job["offset"]
    words[13:17] = job["code_inc"]
    words[17:21] = job["length_m1"]
    words[21:25] = job["ratio"]
    words[25:29] = clock
    words[29] = job["spacing"]
    words[30] = job["abort"]
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--package", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parents[2] / "rtl/common/mica_pkg.sv")
    args = parser.parse_args()

    taps = int(re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", args.package.read_text()).group(1))
    rng = random.Random(args.seed)
    model = Model(taps)
    plan = [JOB_EPOCH] * 4 + [JOB_ADVANCE] + [JOB_EPOCH] * 2 + [JOB_ABORT, JOB_EPOCH, JOB_ADVANCE, JOB_EPOCH]

    records, sums_lines, ring_lines, context_lines, history_lines, refresh_lines = [], [], [], [], [], []
    lengths = [1022, 2045, 4091, rng.randrange(255, 4096)]
    rng.shuffle(lengths)
    first_job = random_job(rng, JOB_EPOCH, 0, lengths)
    memory = [random_context(rng, first_job) for _ in range(CHANNELS)]
    initial = list(memory)

    for index, kind in enumerate(plan):
        job = first_job if index == 0 else random_job(rng, kind, index, lengths)
        for channel in range(CHANNELS):
            refresh = 0
            if index > 0 and rng.random() < 0.3:
                memory[channel] = random_context(rng, job)
                refresh = (1 << 128) | memory[channel]
            refresh_lines.append(f"{refresh:033x}")
        sums = {}
        for channel in range(CHANNELS):
            channel_sums(rng, taps, model.prompt, channel, sums)
        after = list(memory)
        for channel in range(CHANNELS):
            first = memory[channel]
            reread = first
            ring = 0
            if rng.random() < 0.1:
                reread = random_context(rng, job)
                ring = (1 << 128) | reread
            if kind == JOB_ADVANCE:
                history = 0
                written = model.advance(job, first, reread)
            else:
                history, written = model.channel(job, sums, channel, first, reread)
            after[channel] = written
            ring_lines.append(f"{ring:033x}")
            context_lines.append(f"{written:032x}")
            history_lines.append(f"{history:010x}")
        for k in range(taps):
            for channel in range(CHANNELS):
                for a in range(2):
                    sums_lines.append(f"{sums[(k, channel, a)]:016x}")
        valid = 0
        if kind == JOB_EPOCH:
            memory = after
            valid = model.epoch_end(job)
        elif kind == JOB_ADVANCE:
            memory = after
            if job["measure_valid"]:
                model.pending = True
                model.measure = job["measure"]
        else:
            model.reset()
        clock = [valid, model.step & 0xFFFFFFFF, model.bias & 0xFFFFFFFF, model.drift & 0xFFFFFFFF]
        records.extend(f"{word & 0xFFFFFFFF:08x}" for word in record(job, clock))

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "jobs.hex").write_text("\n".join(records) + "\n")
    (args.out / "context_initial.hex").write_text("\n".join(f"{word:032x}" for word in initial) + "\n")
    (args.out / "sums.hex").write_text("\n".join(sums_lines) + "\n")
    (args.out / "refresh.hex").write_text("\n".join(refresh_lines) + "\n")
    (args.out / "ring.hex").write_text("\n".join(ring_lines) + "\n")
    (args.out / "expect_context.hex").write_text("\n".join(context_lines) + "\n")
    (args.out / "expect_history.hex").write_text("\n".join(history_lines) + "\n")
    (args.out / "jobs.txt").write_text(f"{len(plan)} {taps}\n")
    print(f"{len(plan)} jobs, {len(plan) * CHANNELS} channels, TAPS {taps}")
    for name, count in sorted(model.cases.items()):
        print(f"  {name}: {count}")


if __name__ == "__main__":
    main()
