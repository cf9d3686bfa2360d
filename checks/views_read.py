#!/usr/bin/env python3
import argparse
import re
import sys


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))


def netlist_ports(path, design):
    """Bit names and directions of the module's ports, and the width of each port, from the port declarations."""
    text = read_text(path)
    header = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)(^\s*(wire|[A-Za-z_][A-Za-z0-9_$]*\s+\S+\s*\()|^endmodule)"
                       % re.escape(design), text, re.S | re.M)
    if not header:
        raise CheckError("no module %s in %s" % (design, path))
    order = [name.strip() for name in header.group(1).split(",")]
    bits = {}
    widths = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 header.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(low) >= int(high) else -1
                indices = range(int(high), int(low) + step, step)
                widths[name] = (len(indices), int(high), int(low))
                bits.update({"%s[%d]" % (name, index): direction for index in indices})
            else:
                widths[name] = (1, None, None)
                bits[name] = direction
    if sorted(order) != sorted(widths):
        raise CheckError("the port list and the declarations of %s differ in %s" % (design, path))
    return order, widths, bits


def wrapper(arguments):
    """A module that instantiates the level once, each port tied to a port of the same name."""
    order, widths, bits = netlist_ports(arguments.netlist, arguments.design)
    lines = ["module %s (%s);" % (arguments.wrapper, ", ".join(order))]
    for name in order:
        _, high, low = widths[name]
        if high is None:
            lines.append("  %s %s;" % (bits[name], name))
        else:
            lines.append("  %s [%d:%d] %s;" % (bits["%s[%d]" % (name, high)], high, low, name))
    lines.append("  %s %s (" % (arguments.design, arguments.instance))
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in order))
    lines.append("  );")
    lines.append("endmodule")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


def commands(path):
    """Each command of a constraint file as one line, with its first line number."""
    joined = []
    start = None
    pending = ""
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            start = number
        pending += line[:-1] + " " if line.endswith("\\") else line
        if not line.endswith("\\"):
            joined.append((start, " ".join(pending.split())))
            pending = ""
    if pending:
        raise CheckError("%s ends inside a command that starts on line %d" % (path, start))
    return joined


INTERNAL = re.compile(r"\[get_(pins|cells|nets)\b")
REFERENCE_PIN = re.compile(r" -reference_pin \[get_pins \{[^{}]+\}\]")
GENERATED = re.compile(r"^(create_generated_clock .*-source \[get_ports \{(\S+)\}\].*) \[get_pins \{[^{}]+\}\]$")


def boundary(arguments):
    """The hand-off file in the form that applies at the pins of the level's timing model, and the lines left to
    the session on the final netlist."""
    kept = []
    counts = {"as_written": 0, "reference_pin": 0, "generated_clock": 0, "netlist_only": 0}
    for number, command in commands(arguments.sdc):
        if command.count("[") != command.count("]") or command.count("{") != command.count("}"):
            raise CheckError("unparsed line %d of %s: %s" % (number, arguments.sdc, command))
        words = command.split()
        if words[0] == "current_design":
            kept.append("current_design %s" % arguments.wrapper)
            continue
        reference = REFERENCE_PIN.sub("", command)
        generated = GENERATED.match(command)
        if reference != command and not INTERNAL.search(reference):
            kept.append(reference)
            counts["reference_pin"] += 1
        elif generated and INTERNAL.search(command).start() == generated.end(1) + 1:
            kept.append("%s [get_pins {%s/%s}]" % (generated.group(1), arguments.instance, generated.group(2)))
            counts["generated_clock"] += 1
        elif INTERNAL.search(command):
            counts["netlist_only"] += 1
        else:
            kept.append(command)
            counts["as_written"] += 1
    with open(arguments.out, "w") as out:
        out.write("\n".join(kept) + "\n")
    with open(arguments.counts, "w") as out:
        out.write("".join("%s %d\n" % item for item in counts.items()))
    return 0


# warnings that the kit's own files give in every session
KIT_WARNINGS = [
    re.compile(r"^\[WARNING STA-\d+\] \S*/asap7sc7p5t_\S+\.lib line \d+, timing group from output port\.$"),
    re.compile(r"^\[WARNING ORD-2011\] LEF master (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL) has no liberty cell\.$"),
]
MESSAGE = re.compile(r"\[(WARNING|ERROR|CRITICAL)\b|^Error\b|^Warning\b|not found")


def read_session(path):
    """Figures of one session, and the warnings and errors of its log that the kit does not account for."""
    log_path = re.sub(r"\.txt$", ".log", path)
    messages = [line.strip() for line in read_text(log_path).splitlines()
                if MESSAGE.search(line) and not any(rule.match(line.strip()) for rule in KIT_WARNINGS)]
    try:
        lines = [line.split(" ", 2) for line in open(path).read().splitlines()]
    except OSError:
        return None, messages
    if not lines or lines[-1] != ["complete"]:
        return None, messages + ["%s is cut short" % path]
    figures = {"pins": {}, "clock": {}, "group": {}, "endpoints": {}, "check_setup": []}
    for words in lines[:-1]:
        key = words[0]
        if key in ("lef_pin", "lib_pin", "instance_pin") and len(words) == 3:
            figures["pins"].setdefault(key, {})[words[1]] = words[2]
        elif key == "clock" and len(words) == 3:
            figures["clock"][words[1]] = float(words[2])
        elif key == "group" and len(words) == 3:
            check, rest = words[1], words[2].split()
            figures["group"][(check, rest[0])] = float(rest[1])
        elif key == "endpoints" and len(words) == 3:
            figures["endpoints"][words[1]] = int(words[2])
        elif key == "check_setup":
            figures["check_setup"].append(" ".join(words[1:]))
        else:
            raise CheckError("unread line in %s: %s" % (path, " ".join(words)))
    return figures, messages


def bus_widths(bits):
    widths = {}
    for bit in bits:
        match = re.match(r"^(.*)\[\d+\]$", bit)
        name = match.group(1) if match else bit
        widths[name] = widths.get(name, 0) + 1
    return widths


def compare_pins(netlist, views):
    """Differences in name, direction and bus width between the netlist's ports and each view's pins."""
    faults = []
    for view, pins in views.items():
        if not pins:
            faults.append("no pins read from the %s" % view)
            continue
        missing = sorted(set(netlist) - set(pins))
        extra = sorted(set(pins) - set(netlist))
        turned = sorted(bit for bit in set(netlist) & set(pins) if netlist[bit] != pins[bit])
        if missing:
            faults.append("%d netlist ports not in the %s: %s" % (len(missing), view, " ".join(missing[:4])))
        if extra:
            faults.append("%d %s pins not in the netlist: %s" % (len(extra), view, " ".join(extra[:4])))
        if turned:
            faults.append("%d pins differ in direction in the %s: %s" % (
                len(turned), view, " ".join("%s %s/%s" % (bit, netlist[bit], pins[bit]) for bit in turned[:4])))
        netlist_widths = bus_widths(netlist)
        view_widths = bus_widths(pins)
        for name in sorted(set(netlist_widths) & set(view_widths)):
            if netlist_widths[name] != view_widths[name]:
                faults.append("%s is %d bits in the netlist and %d in the %s" % (
                    name, netlist_widths[name], view_widths[name], view))
    return faults


def judge_case(name, design, netlist, counts_path, abstract_path, flat_path):
    """Summary line and faults of one level, mode and corner, each fault with its kind."""
    faults = []
    counts = {}
    try:
        counts = {key: int(value) for key, value in (line.split() for line in read_text(counts_path).splitlines())}
    except (CheckError, ValueError) as error:
        faults.append(("missing", "constraint split not read: %s" % error))
    _, _, ports = netlist_ports(netlist, design)
    legs = {}
    for leg, path in (("abstract", abstract_path), ("flat", flat_path)):
        figures, messages = read_session(path)
        faults += [("log", "%s: %s" % (leg, message)) for message in messages]
        if figures is None:
            faults.append(("missing", "%s session gave no complete figures" % leg))
            continue
        legs[leg] = figures
        for check in ("setup", "hold"):
            if not figures["endpoints"].get(check) or not any(key[0] == check for key in figures["group"]):
                faults.append(("paths", "%s: no %s paths" % (leg, check)))
    if "abstract" in legs:
        pins = legs["abstract"]["pins"]
        views = {"LEF": pins.get("lef_pin", {}), "Liberty": pins.get("lib_pin", {}),
                 "linked instance": pins.get("instance_pin", {})}
        faults += [("pins", fault) for fault in compare_pins(ports, views)]
    parts = ["%s: %d ports" % (name, len(ports))]
    if counts:
        parts.append("constraints %d as written, %d without reference pin, %d clocks at the macro pin, "
                     "%d on the netlist only" % (counts.get("as_written", 0), counts.get("reference_pin", 0),
                                                  counts.get("generated_clock", 0), counts.get("netlist_only", 0)))
    for leg, figures in legs.items():
        notes = [re.sub(r"^Warning: There (are|is) ", "", line).rstrip(".") for line in figures["check_setup"]
                 if line.startswith("Warning:")]
        parts.append("%s %d clocks, %d/%d setup/hold endpoints%s" % (
            leg, len(figures["clock"]), figures["endpoints"].get("setup", 0), figures["endpoints"].get("hold", 0),
            " (check_setup: %s)" % ", ".join(notes) if notes else ""))
    parts.append("FAIL" if faults else "pass")
    return ["; ".join(parts)] + ["  %s: %s" % (kind, text) for kind, text in faults], faults


def judge(arguments):
    lines = []
    results = []
    for name, design, netlist, counts, abstract, flat in arguments.case:
        try:
            case_lines, faults = judge_case(name, design, netlist, counts, abstract, flat)
        except CheckError as error:
            case_lines, faults = ["%s: NOT MEASURED: %s" % (name, error)], [("missing", str(error))]
        lines += case_lines
        results.append((name, faults))
    if arguments.expect:
        expected = dict(arguments.expect)
        missed = [name for name, faults in results
                  if name in expected and expected[name] not in {kind for kind, _ in faults}]
        unknown = sorted(set(expected) - {name for name, _ in results})
        if missed or unknown or len(expected) != len(results):
            verdict = "VIEWS READ FAIL: a bad input was not caught for its fault: %s" % " ".join(missed + unknown)
        else:
            verdict = "VIEWS READ BAD INPUT CAUGHT: %d of %d" % (len(results), len(results))
    elif any(faults for _, faults in results):
        verdict = "VIEWS READ FAIL: %d of %d failed" % (sum(1 for _, faults in results if faults), len(results))
    else:
        verdict = "VIEWS READ PASS: %d of %d" % (len(results), len(results))
    lines.append(verdict)
    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith(("VIEWS READ PASS", "VIEWS READ BAD INPUT CAUGHT")) else 1


def main():
    parser = argparse.ArgumentParser(description="read-back of a level's LEF, Liberty and hand-off constraints")
    actions = parser.add_subparsers(dest="command", required=True)
    command = actions.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--wrapper", required=True)
    command.add_argument("--instance", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=wrapper)
    command = actions.add_parser("boundary")
    command.add_argument("--sdc", required=True)
    command.add_argument("--wrapper", required=True)
    command.add_argument("--instance", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--counts", required=True)
    command.set_defaults(run=boundary)
    command = actions.add_parser("judge")
    command.add_argument("--case", nargs=6, action="append", required=True,
                         metavar=("NAME", "DESIGN", "NETLIST", "COUNTS", "ABSTRACT", "FLAT"))
    command.add_argument("--expect", nargs=2, action="append", metavar=("NAME", "KIND"),
                         help="a bad input, which must fail with a fault of this kind (pins, log, paths, missing)")
    command.add_argument("--summary", required=True)
    command.set_defaults(run=judge)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except CheckError as error:
        print("views-read: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
