import os

import numpy as np

from bits import MASK32, MASK64
from block import Block, code_address, context_address, field_mask, signal_a, signal_b

LINES_PER_CHUNK = 1024


def context_words(carrier_phase=0, doppler=0, enable=1, code_phase=0, select=0, delay=0,
                  offset=0, carrier_lock=0, code_lock=0, spare=0):
    word0 = (carrier_phase & MASK32) | (doppler & 0x3FFFFFFF) << 32 | enable << 62 | carrier_lock << 63
    word1 = (
        (code_phase & MASK32)
        | (select & 0x3F) << 32
        | (delay & 0xFFFF) << 38
        | (offset & 0xFF) << 54
        | code_lock << 62
        | spare << 63
    )
    return word0, word1


def code_phase_word(chips, length):
    chips %= length
    index = int(chips)
    fraction = int((chips - index) * 2 ** 20)
    return index << 20 | fraction


# the release whose register map the cases follow; the case generator sets it
RELEASE = "1.0"


class Case:
    def __init__(self, name, title, taps):
        self.name = name
        self.block = Block(taps, RELEASE)
        self.lines = ["# made by model/gen_cases.py", "# " + title]
        self.samples = np.zeros(0, dtype=np.int64)
        self.hop = None
        self.accesses = 0

    # script commands
    def comment(self, text):
        self.lines.append("# " + text)

    def select_hop(self, hop):
        if hop != self.hop:
            self.lines.append(f"hop {hop}")
            self.hop = hop

    def write(self, address, data, hop=0):
        self.select_hop(hop)
        status = self.block.ring_write(hop, address, data)
        assert status == 0, (self.name, hex(address), status)
        self.lines.append(f"write {address:04x} {data & MASK64:016x}")
        self.accesses += 1

    def read(self, address, mask=None, hop=0):
        self.select_hop(hop)
        if mask is None:
            mask = field_mask(hop, address, self.block.release)
        status, data = self.block.ring_read(hop, address)
        assert status == 0, (self.name, hex(address), status)
        self.lines.append(f"read {address:04x} {data & mask:016x} {mask:016x}")
        self.accesses += 1
        return data

    def expect_status(self, address, status, hop=0):
        self.select_hop(hop)
        answer, _ = self.block.ring_read(hop, address)
        assert answer == status, (self.name, hex(address), answer, status)
        self.lines.append(f"status {address:04x} {status}")
        self.accesses += 1

    def poll(self, address, mask, count, hop=0):
        self.select_hop(hop)
        status, data = self.block.ring_read(hop, address)
        assert status == 0, (self.name, hex(address), status)
        self.lines.append(f"poll {address:04x} {data & mask:016x} {mask:016x} {count}")
        self.accesses += 1

    def read_range(self, address, shift, width, low, high, hop=0):
        self.select_hop(hop)
        status, _ = self.block.ring_read(hop, address)
        assert status == 0, (self.name, hex(address), status)
        assert 0 <= low <= high < 1 << width, (self.name, low, high)
        self.lines.append(f"range {address:04x} {shift} {width} {low} {high}")
        self.accesses += 1

    def gap_stamp(self, last, count):
        self.lines.append(f"gap_stamp {last} {count}")
        self.accesses += 2

    def dead_time(self):
        self.lines.append("dead_time")
        self.accesses += 1

    def drop_read(self, address, delay, cycles, hop=0):
        self.select_hop(hop)
        self.lines.append(f"drop_read {address:04x} {delay} {cycles}")
        self.accesses += 1

    def time_track(self, action, picoseconds=None):
        if picoseconds is None:
            self.lines.append(f"time_track {action}")
        else:
            self.lines.append(f"time_track {action} {picoseconds}")

    def write_spaced(self, address, data, cycles):
        self.select_hop(0)
        status = self.block.ring_write(0, address, data)
        assert status == 0, (self.name, hex(address), status)
        self.lines.append(f"write_spaced {address:04x} {data & MASK64:016x} {cycles}")
        self.accesses += 1

    def pps_seen(self, crossings, pulses):
        self.lines.append(f"pps_seen {crossings} {pulses}")

    def pps_sweep(self, action, pulses=None, misses=None):
        if action == "start":
            self.lines.append("pps_sweep start")
        else:
            self.lines.append(f"pps_sweep end {pulses} {misses}")

    def channel(self, number):
        self.lines.append(f"channel {number}")

    def release_adc(self):
        self.lines.append("release_adc")

    def adc_rate(self, rate):
        self.lines.append(f"adc_rate {rate}")

    def wait_epochs(self, count):
        self.lines.append(f"wait_epochs {count}")

    def wait_ring(self, cycles):
        self.lines.append(f"wait_ring {cycles}")

    def wait_samples(self, count):
        self.lines.append(f"wait_samples {count}")

    def reset(self, domain, cycles):
        self.lines.append(f"reset {domain} {cycles}")

    def end(self):
        self.lines.append("end")

    # setup helpers
    def wait_ready(self):
        self.poll(0x0000, MASK64, 100)

    def write_signal(self, kind):
        self.write(signal_a(kind.number), kind.signal_a())
        self.write(signal_b(kind.number), kind.signal_b())

    def write_code(self, select, code, length):
        memory, base = select >> 4, 16 * (select & 15)
        for word in range((length + 255) // 256):
            value = (code >> (256 * word)) & ((1 << 256) - 1)
            for quarter in range(4):
                self.write(code_address(memory, base + word, quarter), value >> (64 * quarter))

    def write_context(self, channel, words):
        self.write(context_address(channel, 0), words[0])
        self.write(context_address(channel, 1), words[1])

    # samples and timeline
    def add_samples(self, samples):
        self.samples = np.concatenate([self.samples, np.asarray(samples, dtype=np.int64)])

    def chunk(self, first_line):
        return self.samples[first_line:first_line + LINES_PER_CHUNK]

    def run_chunks(self, first_line, count, first_tag, tag_step):
        for k in range(count):
            line = first_line + k * LINES_PER_CHUNK
            self.block.run_chunk(self.chunk(line), first_tag + k * tag_step)

    def events(self):
        found = list(self.block.events)
        for engine in self.block.engines:
            found += engine.events
        return found

    def save(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "samples.hex"), "w") as handle:
            handle.write("".join(f"{int(value):04x}\n" for value in self.samples))
        with open(os.path.join(folder, "script.txt"), "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
