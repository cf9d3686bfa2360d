import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
FLOP = re.compile(r"^  (\S+) (\S+)( falling)?$")


class ExpectationError(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = HEADER.match(line)
        flop = FLOP.match(line)
        if header:
            chain, length, scan_in, scan_out = (int(field) for field in header.groups())
            if not chain == scan_in == scan_out:
                raise ExpectationError("%s:%d: chain %d runs from scan_in[%d] to scan_out[%d]" % (path, number, chain, scan_in, scan_out))
            if chain in chains:
                raise ExpectationError("%s:%d: chain %d listed twice" % (path, number, chain))
            current = {"length": length, "edges": []}
            chains[chain] = current
        elif flop and current is not None:
            current["edges"].append("falling" if flop.group(3) else "rising")
        else:
            raise ExpectationError("%s:%d: unexpected line %r" % (path, number, line))
    if not chains:
        raise ExpectationError("%s: no chains" % path)
    for chain, entry in sorted(chains.items()):
        if len(entry["edges"]) != entry["length"]:
            raise ExpectationError("%s: chain %d has %d flops, its header says %d" % (path, chain, len(entry["edges"]), entry["length"]))
    return chains


def latency(edges):
    # times in half cycles: rising edges are even, falling edges odd. a bit is driven just after rising edge 0,
    # each flop takes it at the first edge of its kind after it arrives, and scan_out is sampled just before
    # every rising edge
    time = 0
    for edge in edges:
        time += 1
        if (time % 2 == 0) != (edge == "rising"):
            time += 1
    return time // 2


def scan_width(text, path):
    match = re.search(r"input\s+logic\s+\[(\d+):0\]\s+scan_in\s*,", text)
    if match is None:
        raise ExpectationError("%s: no scan_in port" % path)
    return int(match.group(1)) + 1


def instance_ports(text, module, path):
    found = []
    for match in re.finditer(r"^\s*%s\s+(\w+)\s*\((.*?)\);" % re.escape(module), text, re.S | re.M):
        name, body = match.groups()
        ranges = {}
        for port in ("scan_in", "scan_out"):
            bits = re.search(r"\.%s\s*\(\s*%s\[(\d+):(\d+)\]\s*\)" % (port, port), body)
            if bits is None:
                raise ExpectationError("%s: %s has no %s slice" % (path, name, port))
            ranges[port] = (int(bits.group(2)), int(bits.group(1)))
        if ranges["scan_in"] != ranges["scan_out"]:
            raise ExpectationError("%s: %s takes scan_in[%d:%d] but drives scan_out[%d:%d]" % (
                path, name, ranges["scan_in"][1], ranges["scan_in"][0], ranges["scan_out"][1], ranges["scan_out"][0]))
        found.append((name, ranges["scan_in"][0], ranges["scan_in"][1] - ranges["scan_in"][0] + 1))
    if not found:
        raise ExpectationError("%s: no instance of %s" % (path, module))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--rtl", required=True, help="the level's top module source")
    parser.add_argument("--chains", required=True, help="the level's own chain list")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAIN_LIST",
                        help="a hardened block whose chains come out on the level's scan ports")
    arguments = parser.parse_args()

    text = open(arguments.rtl).read()
    width = scan_width(text, arguments.rtl)
    rows = {}

    def add(port, name, entry):
        if port in rows:
            raise ExpectationError("scan port %d carries %s and %s" % (port, rows[port][4], name))
        if port >= width:
            raise ExpectationError("%s needs scan port %d of %d" % (name, port, width))
        edges = entry["edges"]
        # every stage gives out its QN, so a chain inverts when it has an odd number of flops
        rows[port] = (port, len(edges), latency(edges), len(edges) % 2, name)

    for chain, entry in read_chains(arguments.chains).items():
        add(chain, "chain%d" % chain, entry)
    for block in arguments.block:
        module, _, path = block.partition("=")
        chains = read_chains(path)
        for name, low, count in instance_ports(text, module, arguments.rtl):
            if count != len(chains):
                raise ExpectationError("%s has %d scan ports but %s lists %d chains" % (name, count, path, len(chains)))
            for chain, entry in chains.items():
                add(low + chain, "%s.chain%d" % (name, chain), entry)

    missing = [port for port in range(width) if port not in rows]
    if missing:
        raise ExpectationError("no chain on scan ports %s" % " ".join(str(port) for port in missing))

    with open(arguments.output, "w") as out:
        for port in range(width):
            out.write("%d %d %d %d %s\n" % rows[port])
    print("shift expectations: %d chains, longest shift %d cycles" % (width, max(row[2] for row in rows.values())))


if __name__ == "__main__":
    try:
        main()
    except (ExpectationError, OSError) as error:
        sys.exit("shift expectations: %s" % error)
