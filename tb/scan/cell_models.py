import argparse
import re
import sys

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule\b[^\n]*\n", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
DELAYED = re.compile(r"^(\s*)wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;\s*$", re.M)
STORAGE_OUTPUT = re.compile(r"^(\s*)buf\s*\((QN?),\s*(int_fwire_IQN?)\)\s*;", re.M)
TIMING = re.compile(r"^\s*// Timing\b.*\Z", re.S | re.M)
TIMING_LINE = re.compile(r"^\s*(//.*|wire\s+[\w\s,]+;|(not|and|or)\s*\([\w\s,]+\)\s*;)\s*$")
PORTS = re.compile(r"^\s*\((.*?)\)\s*;", re.S)


class ModelError(Exception):
    pass


def convert(name, body):
    # specify blocks only hold zero path delays and timing checks, and they slowed the top's shift from
    # seconds to minutes
    header = PORTS.match(body)
    ports = set(port.strip() for port in header.group(1).split(",")) if header else set()
    body = SPECIFY.sub("", body)

    # the gates below the timing label only feed the specify conditions
    timing = TIMING.search(body)
    if timing:
        for line in timing.group(0).splitlines()[1:]:
            if line.strip() and not TIMING_LINE.match(line):
                raise ModelError("%s: unexpected line among the timing gates: %s" % (name, line.strip()))
        body = body[:timing.start()]

    # the timing checks drove the delayed copies of the pins; without them each copy is the pin itself
    def drive(match):
        names = [item.strip() for item in match.group(2).split(",")]
        pins = [item[len("delayed_"):] for item in names]
        if not all(pin in ports for pin in pins):
            return match.group(0)
        return "".join("%swire %s = %s;\n" % (match.group(1), item, pin) for item, pin in zip(names, pins))

    body = DELAYED.sub(drive, body)
    for pin in ports:
        if re.search(r"\bdelayed_%s\b" % pin, body) and "wire delayed_%s = %s;" % (pin, pin) not in body:
            raise ModelError("%s: delayed_%s left undriven" % (name, pin))

    # zero-delay flops on clock leaves of different depth would race, so their outputs lag the edge
    body, delayed_outputs = STORAGE_OUTPUT.subn(r"\1buf #(0.02) (\2, \3);", body)
    return body, delayed_outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--vt", nargs="+", default=["R", "L", "SL"])
    arguments = parser.parse_args()

    primitives = {}
    modules = []
    for path in arguments.models:
        text = open(path).read()
        for primitive in PRIMITIVE.findall(text):
            name = re.match(r"primitive\s+(\w+)", primitive).group(1)
            if primitives.setdefault(name, primitive) != primitive:
                raise ModelError("%s: primitive %s differs from an earlier one" % (path, name))
        found = MODULE.findall(text)
        if not found and "module" in text:
            raise ModelError("%s: no cell module read" % path)
        modules += found

    converted = []
    storage_cells = 0
    for name, body in modules:
        body, delayed_outputs = convert(name, body)
        storage_cells += delayed_outputs > 0
        converted.append((name, body))
    names = [name for name, _ in converted]
    if len(set(names)) != len(names):
        raise ModelError("a cell is modelled twice")
    if storage_cells == 0:
        raise ModelError("no flop or latch found in %s" % " ".join(arguments.models))

    with open(arguments.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        out.writelines(primitive + "\n" for primitive in primitives.values())
        for vt in arguments.vt:
            for name, body in converted:
                out.write("module %s_ASAP7_75t_%s%sendmodule\n\n" % (name, vt, body))
    print("cell models: %d cells, %d of them flops or latches, at %s" % (len(converted), storage_cells, " ".join(arguments.vt)))


if __name__ == "__main__":
    try:
        main()
    except (ModelError, OSError) as error:
        sys.exit("cell models: %s" % error)
