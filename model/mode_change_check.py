import argparse
import os
import sys

import numpy as np

from bits import MASK64, field
from block import Block, CHANNELS
from gen_cases import package_taps
from host import LINES_PER_CHUNK

# a chunk's passes start when its last word is in, at most four converter periods and 32 core cycles after its
# last sample; slot s stores its channels in turnaround T(s+1), within 64 cycles and 32 more for the write
SLOT_CYCLES = 576
TURNAROUND_CYCLES = 64
WRITE_CYCLES = 32
ARRIVAL_CYCLES = 32
ARRIVAL_SAMPLES = 4
ADVANCE_LIMIT = (1 << 24) - 1


def read_log(path):
    record = {"segments": [], "changes": [], "reads": [], "restarts": []}
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if not words:
                continue
            kind = words[0]
            if kind == "case":
                record["case"] = words[1]
            elif kind == "segment":
                record["segments"].append({"narrow": bool(int(words[2])), "chunks": []})
            elif kind == "chunk":
                first = int(words[2])
                record["segments"][-1]["chunks"].append((float(words[1]), first))
            elif kind == "lines":
                record["segments"][-1]["chunks"].append((float(words[1]), [int(word) for word in words[2:]]))
            elif kind == "restart":
                record["restarts"].append((float(words[1]), float(words[2])))
            elif kind == "change":
                record["changes"].append((int(words[1]), bool(int(words[2])), int(words[3]), int(words[4])))
            elif kind == "read":
                record["reads"].append((float(words[1]), float(words[2]), int(words[3]), int(words[4]),
                                        int(words[5], 16)))
            else:
                raise SystemExit(f"{path}: unknown line '{text.strip()}'")
    return record


def setup_block(case_folder, taps):
    block = Block(taps)
    hop = 0
    with open(os.path.join(case_folder, "script.txt")) as handle:
        for text in handle:
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "end":
                break
            if words[0] == "hop":
                hop = int(words[1])
            elif words[0] == "write":
                status = block.ring_write(hop, int(words[1], 16), int(words[2], 16))
                if status != 0:
                    raise SystemExit(f"setup write {words[1]} answers status {status} in the model")
    with open(os.path.join(case_folder, "samples.hex")) as handle:
        samples = np.array([int(text, 16) for text in handle if text.strip()], dtype=np.int64)
    return block, samples


def chunk_samples(samples, chunk, narrow):
    first = chunk[1]
    if isinstance(first, list):
        lines = np.array(first, dtype=np.int64)
    else:
        lines = first + np.arange(LINES_PER_CHUNK, dtype=np.int64) * (3 if narrow else 1)
    inside = (lines >= 0) & (lines < len(samples))
    return np.where(inside, samples[np.clip(lines, 0, len(samples) - 1)], 0), int(lines[0])


# the state history of every channel: [earliest and latest time of the write that made it, words, what made it];
# an epoch's loop work and a change's advance fall between two stores, so their latest time is the next store's
class History:
    def __init__(self, block, pll_hi_ns):
        self.block = block
        self.pll_hi_ns = pll_hi_ns
        self.states = [[[-1.0e30, -1.0e30, tuple(block.context[channel]), "setup"]] for channel in range(CHANNELS)]

    def store_window(self, channel, last_sample, narrow):
        core = self.pll_hi_ns * (3 if narrow else 1)
        start = SLOT_CYCLES * (channel // 8 + 1)
        earliest = last_sample + start * core
        delay = ARRIVAL_SAMPLES * 10 + TURNAROUND_CYCLES + WRITE_CYCLES + ARRIVAL_CYCLES
        return earliest, earliest + delay * core

    def note(self, label, last_sample=None, narrow=False, after=None):
        for channel in range(CHANNELS):
            words = tuple(self.block.context[channel])
            states = self.states[channel]
            if last_sample is not None:
                earliest, latest = self.store_window(channel, last_sample, narrow)
                for state in reversed(states):
                    if state[1] is not None:
                        break
                    state[1] = latest
            else:
                earliest, latest = max(after, states[-1][0]), None
            if words != states[-1][2]:
                states.append([earliest, latest, words, label])


def advance_samples(gap, narrow_before):
    advance = (gap + 5) // 10 - (3 if narrow_before else 1)
    return min(max(advance, 0), ADVANCE_LIMIT)


def replay(record, block, samples, pll_hi_ns):
    history = History(block, pll_hi_ns)
    epoch_locks = []
    changes = record["changes"]
    chunk_time = [0.0]
    label = [""]
    stored = [False]

    # the passes and the epoch's loop work are two states when a chunk ends an epoch
    run_epoch_end = block.end_epoch

    def end_epoch():
        history.note(label[0] + " passes", chunk_time[0], block.narrow)
        stored[0] = True
        run_epoch_end()
        history.note(label[0] + " epoch end", after=chunk_time[0])
        carrier = sum(field(words[0], 63, 1) for words in block.context)
        code = sum(field(words[1], 62, 1) for words in block.context)
        epoch_locks.append((block.epoch_count, block.narrow, carrier, code))

    block.end_epoch = end_epoch
    for number, segment in enumerate(record["segments"]):
        narrow = segment["narrow"]
        if block.narrow != narrow:
            raise SystemExit(f"segment {number} is {'narrow' if narrow else 'wide'}, the model is not")
        for index, chunk in enumerate(segment["chunks"]):
            data, first_line = chunk_samples(samples, chunk, narrow)
            chunk_time[0] = chunk[0]
            label[0] = f"segment {number} chunk {index} (line {first_line})"
            stored[0] = False
            block.run_chunk(data, first_line)
            if not stored[0]:
                history.note(label[0] + " passes", chunk[0], narrow)
        if number < len(changes):
            _, to_narrow, epoch, gap = changes[number]
            if to_narrow == narrow:
                raise SystemExit(f"change {number + 1} does not change the mode")
            if block.epoch_count != epoch:
                raise SystemExit(f"change {number + 1}: the model stands at epoch {block.epoch_count}, "
                                 f"the bench saw {epoch}")
            block.change = "held"
            block.switched = False
            block.switch_source()
            block.finish_change(advance_samples(gap, narrow))
            history.note(f"advance of change {number + 1}", after=record["restarts"][number][0])
    block.end_epoch = run_epoch_end
    return history, epoch_locks


def match_reads(record, history):
    results = {"reads": 0, "newest": 0, "older": 0, "failed": [], "open": 0, "widest": 1}
    last_match = {}
    for start, end, channel, word, value in record["reads"]:
        states = history.states[channel]
        newest = max(j for j, state in enumerate(states) if state[0] <= end)
        oldest = newest
        while oldest > 0 and (states[oldest][1] is None or states[oldest][1] >= start):
            oldest -= 1
        candidates = [j for j in range(oldest, newest + 1) if states[j][2][word] == value]
        floor = last_match.get((channel, word), 0)
        candidates = [j for j in candidates if j >= floor]
        results["reads"] += 1
        if newest > oldest:
            results["open"] += 1
            results["widest"] = max(results["widest"], newest - oldest + 1)
        if not candidates:
            results["failed"].append((start, channel, word, value, [(states[j][3], states[j][2][word])
                                                                    for j in range(oldest, newest + 1)]))
            continue
        last_match[(channel, word)] = candidates[-1]
        if candidates[-1] == newest:
            results["newest"] += 1
        else:
            results["older"] += 1
    return results


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--pll-hi-ns", type=float, default=0.8146)
    parser.add_argument("--epochs", action="store_true", help="print the model's lock count at every epoch")
    parser.add_argument("--locked-from", type=int, default=12, help="epoch from which the bench expects lock")
    parser.add_argument("--keep", action="store_true", help="keep the bench's log")
    arguments = parser.parse_args(argv)

    record = read_log(arguments.log)
    block, samples = setup_block(record["case"], package_taps())
    history, epoch_locks = replay(record, block, samples, arguments.pll_hi_ns)
    results = match_reads(record, history)

    if arguments.epochs:
        for epoch, narrow, carrier, code in epoch_locks:
            print(f"model epoch {epoch:4d} {'narrow' if narrow else 'wide  '} carrier lock {carrier:3d} "
                  f"code lock {code:3d}")
    chunks = sum(len(segment["chunks"]) for segment in record["segments"])
    least = min((code for epoch, _, _, code in epoch_locks if epoch >= arguments.locked_from), default=0)
    furthest = max((abs(offset) for _, offset in record["restarts"]), default=0.0)
    print(f"model check: {chunks} chunks and {len(record['changes'])} changes replayed, restarts within "
          f"{furthest:.2f} pll_hi periods of GAP")
    print(f"model check: {len(epoch_locks)} epochs, at least {least} of 128 code flags set in each from epoch "
          f"{arguments.locked_from}")
    print(f"model check: {results['reads']} context reads, {results['newest']} equal the model's latest state, "
          f"{results['older']} an earlier state within its window, {len(results['failed'])} equal no state")
    print(f"model check: {results['open']} reads with more than one state in their window, at most "
          f"{results['widest']}")
    for start, channel, word, value, candidates in results["failed"][:10]:
        print(f"model check: read at {start:.1f} ns, channel {channel} word {word} is {value & MASK64:016x}; "
              + ", ".join(f"{label} {words & MASK64:016x}" for label, words in candidates))
    if not arguments.keep:
        os.remove(arguments.log)
    return 1 if results["failed"] or results["reads"] == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
