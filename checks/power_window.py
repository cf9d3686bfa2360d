import argparse
import re
import sys
import tomllib
from pathlib import Path

LINES_PER_CHUNK = 1024
# the testbench's converter periods, 20 ppm slow, from its pll_hi half period of 0.4073 ns
CONVERTER_PERIOD_NS = {"wide": 20 * 0.4073 * 1.00002, "narrow": 60 * 0.4073 * 1.00002}
# chunk 0 is captured alone and chunk 1 carries the zero sums of the epoch's first chunk
FIRST_CHUNK = 2
TOLERANCE_NS = 0.5
ACCESS = re.compile(r"^(\d+\.\d+) ns: hop (\d+) (read|write) ([0-9a-f]{4}) data ([0-9a-fx]{16}) status (\d+)$")


def fail(message):
    print(f"power window: {message}")
    sys.exit(1)


def read_config(path):
    try:
        power = tomllib.loads(Path(path).read_text())["power"]
        found = re.search(r"\+case=(\w+)", power["workload"])
        window = float(power["from_ns"]), float(power["to_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no [power] with workload, from_ns and to_ns ({error})")
    if not found or "+verbose" not in power["workload"].split():
        fail(f"{path}: the workload must name +case=NAME and +verbose")
    return found[1], window


def read_case(folder):
    try:
        lines = (folder / "script.txt").read_text().splitlines()
        samples = sum(1 for line in (folder / "samples.hex").read_text().splitlines() if line.strip())
    except OSError as error:
        fail(str(error))
    hop, rate, accesses, last = 0, "wide", [], None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "hop":
            hop = int(words[1])
        elif words[0] == "adc_rate":
            rate = words[1]
        elif words[0] == "release_adc":
            if last is None or last[0] != "write":
                fail(f"{folder}: line {number}, the access before release_adc must be a write")
            return last, accesses.count(last), rate, samples // LINES_PER_CHUNK, number
        if words[0] in ("write", "read", "poll", "status", "range", "write_status", "write_spaced"):
            last = (words[0], hop, words[1], words[2] if words[0] == "write" else None)
            accesses.append(last)
    fail(f"{folder}: no release_adc")


def read_log(path):
    accesses = []
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        fail(str(error))
    for line in text.splitlines():
        if " ns: hop " in line:
            found = ACCESS.match(line)
            if not found:
                fail(f"{path}: cannot read the line {line!r}")
            accesses.append((float(found[1]), found[3], int(found[2]), found[4], found[5]))
    if not accesses:
        fail(f"{path}: no access lines; the run needs +verbose")
    # the sign-off command's own lines follow the bench's verdict
    verdict = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "SIGNOFF "))]
    if verdict[-1:] != ["BENCH PASS"]:
        fail(f"{path}: the run did not pass")
    return accesses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    name, given = read_config(arguments.config)
    release, count, rate, chunks, line = read_case(Path(arguments.cases) / name)
    accesses = read_log(arguments.log)

    # release_adc comes in the ring cycle in which the write before it is answered
    matching = [index for index, access in enumerate(accesses) if (access[1], access[2], access[3], access[4]) == release[:4]]
    if len(matching) < count:
        fail(f"{arguments.log}: the write of {release[2]} before release_adc (script line {line}) is not in the log")
    index = matching[count - 1]
    released = accesses[index][0]
    period = CONVERTER_PERIOD_NS[rate]
    window = (released + FIRST_CHUNK * LINES_PER_CHUNK * period, released + chunks * LINES_PER_CHUNK * period)
    if index + 1 == len(accesses):
        fail(f"{arguments.log}: no ring access after release_adc")
    after = accesses[index + 1][0]

    print(f"{name}: converter released at {released:.3f} ns in {rate} mode, {chunks} chunks of {period:.5f} ns samples")
    print(f"{name}: window {window[0]:.1f} to {window[1]:.1f} ns, {chunks - FIRST_CHUNK} chunk periods "
          f"({window[1] - window[0]:.1f} ns), next ring access at {after:.3f} ns")
    if after < window[1]:
        fail(f"{name}: a ring access falls inside the window")
    wrong = [f"{key} {value:.1f} (the case gives {found:.1f})" for key, value, found in zip(("from_ns", "to_ns"), given, window)
             if abs(value - found) > TOLERANCE_NS]
    if wrong:
        fail(f"{arguments.config}: " + ", ".join(wrong))
    print(f"{name}: {arguments.config} holds this window")


if __name__ == "__main__":
    main()
