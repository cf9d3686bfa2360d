import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) (\d+) ")
FLOP = re.compile(r"^  (\S+) ")
# verdict of each broken chain; chain 0 and every other port stay intact and must pass
FAULTS = {1: "FAIL no copy of the pattern", 2: "FAIL length", 3: "FAIL inversion"}


class BreakError(Exception):
    pass


def read_chains(path):
    chains = {}
    for line in open(path):
        header = HEADER.match(line)
        flop = FLOP.match(line)
        if header:
            current = chains.setdefault(int(header.group(1)), [])
        elif flop:
            current.append(flop.group(1).replace("\\[", "[").replace("\\]", "]"))
    return chains


def netlist_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return re.escape(name) + r"\s"
    return re.escape("\\" + name + " ")


def scan_input(text, flop):
    pattern = re.compile(r"^\s*\w+\s+%s\s*\([^;]*?\.SI\((.*?)\)" % netlist_name(flop), re.S | re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise BreakError("%d cells named %s in the netlist" % (len(matches), flop))
    return matches[0].start(1), matches[0].end(1), matches[0].group(1)


def reconnect(text, flop, net):
    start, end, _ = scan_input(text, flop)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("verdicts")
    parser.add_argument("--ports", type=int, required=True, help="scan ports of the level")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        raise BreakError("%s must hold exactly one module" % arguments.netlist)
    chains = read_chains(arguments.chains)
    for chain in FAULTS:
        if len(chains.get(chain, [])) < 8:
            raise BreakError("chain %d is too short to break" % chain)

    # cut
    cut = chains[1][len(chains[1]) // 2]
    text = reconnect(text, cut, "scan_cut")

    # two links swapped: the flops between them close on themselves
    first = chains[2][len(chains[2]) // 2]
    second = chains[2][len(chains[2]) // 2 + 2]
    _, _, first_net = scan_input(text, first)
    _, _, second_net = scan_input(text, second)
    text = reconnect(text, first, second_net)
    text = reconnect(text, second, first_net)

    # extra inversion
    inverted = chains[3][len(chains[3]) // 2]
    _, _, inverted_net = scan_input(text, inverted)
    text = reconnect(text, inverted, "scan_inverted")
    text = re.sub(r"^endmodule", " INVx1_ASAP7_75t_R scan_inverter (.A(%s),\n    .Y(scan_inverted));\nendmodule" % inverted_net,
                  text, count=1, flags=re.M)

    first_wire = re.search(r"^\s*wire\s", text, re.M)
    if first_wire is None:
        raise BreakError("no wire declaration in %s" % arguments.netlist)
    text = text[:first_wire.start()] + " wire scan_cut;\n wire scan_inverted;\n" + text[first_wire.start():]
    open(arguments.output, "w").write(text)

    with open(arguments.verdicts, "w") as out:
        for port in range(arguments.ports):
            out.write("%d %s\n" % (port, FAULTS.get(port, "pass")))
    print("break chains: cut before %s, swapped links of %s and %s, inverter before %s" % (cut, first, second, inverted))


if __name__ == "__main__":
    try:
        main()
    except (BreakError, OSError) as error:
        sys.exit("break chains: %s" % error)
