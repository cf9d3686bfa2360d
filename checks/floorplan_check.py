#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# targets of each level; the flow settings named under "settings" must agree with them
LEVELS = {
    "corr_engine": {
        "utilization_pct": 58.0,
        "utilization_band": (-1.0, 5.0),
        "pin_sides": {"*": "east"},
        "top_layer": "M6",
        "supply_layer": "M6",
        "scan_chains": 4,
        "scan_ports": ("scan_in", "scan_out"),
        "input_clocks": {"ring_clk": ["ring_rst_n", "ring_in_valid", "ring_in_data*"], "core_clk": ["*"]},
        "macro_orientations": {},
        "macro_pin_edge_space_um": None,
        "keepouts": [],
        "settings": {
            "ENGINE_UTILIZATION": "58",
            "ENGINE_PIN_EDGE": "east",
            "ENGINE_SUPPLY_LAYER": "M6",
            "ENGINE_SCAN_CHAINS": "4",
        },
        "layer_settings": ["ENGINE_SIGNAL_LAYERS", "ENGINE_CLOCK_LAYERS", "ENGINE_PIN_LAYER"],
    },
}

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")


class CheckError(Exception):
    pass


def statements(text):
    return [part.split() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def read_lef(paths):
    layers = []
    macros = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError("cannot read LEF %s: %s" % (path, error))
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = float(size.group(1)) * float(size.group(2))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "pins": pins,
                "class": kind.group(1) if kind else "",
            }
    if not layers or not macros:
        raise CheckError("the LEF files give no routing layers or no cells")
    return layers, sites, macros


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read DEF %s: %s" % (path, error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError("DEF %s has no units or die area" % path)
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {},
              "pins": {}, "nets": {}, "wire_layers": set(), "blockages": []}

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale,
                               int(match.group(4)), int(match.group(5))))

    for name in ("COMPONENTS", "PINS", "NETS"):
        if section(text, name) is None:
            raise CheckError("DEF %s has no %s section" % (path, name))

    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-" or len(words) < 3:
            raise CheckError("unread component line: %s" % " ".join(words[:6]))
        place = None
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])
        design["components"][words[1]] = {"master": words[2], "place": place}

    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            raise CheckError("unread pin line: %s" % " ".join(words[:6]))
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": set(), "place": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED") and pin["place"] is None:
                pin["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            index += 1
        design["pins"].setdefault(words[1], pin)

    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            raise CheckError("unread net line: %s" % " ".join(words[:6]))
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for at, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and at + 1 < len(words) and words[at + 1] != "(":
                design["wire_layers"].add(words[at + 1])
        design["nets"][words[1]] = connections
    return design


def read_settings(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read flow settings %s: %s" % (path, error))
    for line in lines:
        match = re.match(r"^(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def check_settings(rules, settings, layers, misses):
    for name, wanted in rules["settings"].items():
        if name not in settings:
            misses.append("setting %s is missing from the flow settings" % name)
        elif settings[name] != wanted:
            misses.append("setting %s is %s, the target is %s" % (name, settings[name], wanted))
    for name in rules["layer_settings"]:
        if name not in settings:
            misses.append("setting %s is missing from the flow settings" % name)
            continue
        for layer in settings[name].split("-"):
            if layer not in layers:
                misses.append("setting %s names %s, which is no routing layer" % (name, layer))
            elif layers.index(layer) > layers.index(rules["top_layer"]):
                misses.append("setting %s reaches %s, above %s" % (name, layer, rules["top_layer"]))


def check_utilization(rules, design, sites, macros, misses, notes):
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    row_area = 0.0
    for site, x, y, count_x, count_y in design["rows"]:
        if site not in sites:
            raise CheckError("no LEF size for site %s" % site)
        row_area += count_x * count_y * sites[site]
    cells = 0.0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or macro["size"] is None:
            raise CheckError("no LEF size for %s (%s)" % (name, component["master"]))
        if component["place"] is None:
            misses.append("component %s is not placed" % name)
            continue
        cells += macro["size"][0] * macro["size"][1]
    utilization = 100.0 * cells / row_area
    low = rules["utilization_pct"] + rules["utilization_band"][0]
    high = rules["utilization_pct"] + rules["utilization_band"][1]
    notes.append("utilization %.1f%% of the rows (target %.0f%%, accepted %.0f%% to %.0f%%)"
                 % (utilization, rules["utilization_pct"], low, high))
    if not low <= utilization <= high:
        misses.append("utilization %.1f%% lies outside %.0f%% to %.0f%%" % (utilization, low, high))


def side_of(place, die):
    x, y = place
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(die[2] - x), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def check_pins(rules, design, layers, misses, notes):
    top = layers.index(rules["top_layer"])
    supply = rules["supply_layer"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {supply}:
                misses.append("supply pin %s is on %s, not on %s alone" % (name, sorted(pin["layers"]), supply))
            continue
        if pin["place"] is None:
            misses.append("pin %s is not placed" % name)
            continue
        for layer in pin["layers"]:
            if layer not in layers or layers.index(layer) > top:
                misses.append("pin %s is on %s, above %s" % (name, layer, rules["top_layer"]))
        side = side_of(pin["place"], design["die"])
        wanted = next(edge for pattern, edge in rules["pin_sides"].items() if fnmatch.fnmatchcase(name, pattern))
        sides[side] = sides.get(side, 0) + 1
        if side != wanted:
            misses.append("pin %s is on the %s edge, not on the %s edge" % (name, side, wanted))
    notes.append("signal pins by edge: %s" % ", ".join("%s %d" % item for item in sorted(sides.items())))
    for layer in design["wire_layers"]:
        if layer not in layers or layers.index(layer) > top:
            misses.append("signal wiring on %s, above %s" % (layer, rules["top_layer"]))


class Netlist:
    def __init__(self, design, macros, tree_roots=()):
        self.design = design
        self.macros = macros
        self.tree_roots = tree_roots
        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = design["pins"].get(pin)
                    if port is None:
                        raise CheckError("net %s names a port %s that the DEF lacks" % (net, pin))
                    outward = port["direction"] == "OUTPUT"
                    (self.loads if outward else self.drivers).setdefault(net, []).append(("PIN", pin))
                    continue
                self.net_of[(instance, pin)] = net
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        component = self.design["components"].get(instance)
        if component is None:
            raise CheckError("net names an instance %s that the DEF lacks" % instance)
        return component["master"]

    def direction(self, instance, pin):
        master = self.master(instance)
        pins = self.macros.get(master, {}).get("pins")
        if pins is None or pin not in pins:
            raise CheckError("no LEF pin %s on %s (%s)" % (pin, master, instance))
        return pins[pin]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError("net %s has %d drivers" % (net, len(drivers)))
        return drivers[0]

    def clock_source(self, instance, pin="CLK"):
        """The port or tree root cell behind a clock pin, and the inversions on the way."""
        net = self.net_of.get((instance, pin))
        inversions = 0
        for _ in range(64):
            if net is None:
                raise CheckError("clock pin of %s is not connected" % instance)
            source, source_pin = self.driver(net)
            if source == "PIN":
                return source_pin, inversions
            if any(fnmatch.fnmatchcase(source, pattern) for pattern in self.tree_roots):
                return source, inversions
            master = self.master(source)
            if CLOCK_GATE.match(master):
                net = self.net_of.get((source, "CLK"))
            elif REPEATER.match(master):
                if INVERTER.match(master):
                    inversions += 1
                net = self.net_of.get((source, "A"))
            else:
                raise CheckError("clock of %s comes from %s (%s)" % (instance, source, master))
        raise CheckError("clock of %s does not reach a port" % instance)

    def clock_root(self, instance, pin="CLK"):
        return self.clock_source(instance, pin)[0]

    def scan_loads(self, net, scan_out):
        """SI pins and scan outputs that a net reaches, also through buffers and inverters."""
        found = []
        nets = [net]
        for _ in range(64):
            following = []
            for each in nets:
                for instance, pin in self.loads.get(each, []):
                    if instance == "PIN":
                        if pin.startswith(scan_out + "["):
                            found.append((instance, pin))
                    elif pin == "SI":
                        found.append((instance, pin))
                    elif REPEATER.match(self.master(instance)):
                        outputs = [name for name, direction in self.macros[self.master(instance)]["pins"].items()
                                   if direction == "OUTPUT"]
                        following.extend(self.net_of.get((instance, name)) for name in outputs)
            nets = [each for each in following if each is not None]
        return found

    def takes_other_clock(self, flop, clocks, port_clock):
        """Whether a register or port of another clock reaches the D pin within four cells."""
        found = set()
        nets = [self.net_of.get((flop, "D"))]
        for _ in range(4):
            following = []
            for net in nets:
                if net is None:
                    continue
                for source, pin in self.drivers.get(net, []):
                    if source == "PIN":
                        if pin in port_clock:
                            found.add(port_clock[pin])
                    elif source in clocks:
                        found.add(clocks[source])
                    else:
                        for input_pin, direction in self.macros[self.master(source)]["pins"].items():
                            if direction == "INPUT":
                                following.append(self.net_of.get((source, input_pin)))
            nets = following
        return bool(found - {clocks[flop]})


def port_clocks(design, input_clocks):
    port_clock = {}
    for port in design["pins"]:
        for clock, patterns in input_clocks.items():
            if port not in port_clock and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                port_clock[port] = clock
    return port_clock


def check_chains(rules, design, macros, misses, notes):
    netlist = Netlist(design, macros)
    flops = [name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])]
    plain = [name for name, component in design["components"].items() if PLAIN_FLOP.match(component["master"])]
    for name in plain:
        misses.append("flip-flop %s (%s) is not a scan flop" % (name, design["components"][name]["master"]))
    clocks = {name: netlist.clock_root(name) for name in flops}
    port_clock = port_clocks(design, rules["input_clocks"])
    scan_in, scan_out = rules["scan_ports"]

    chained = {}
    count = 0
    while "%s[%d]" % (scan_in, count) in design["pins"]:
        count += 1
    if count != rules["scan_chains"]:
        misses.append("%d scan inputs, the target is %d chains" % (count, rules["scan_chains"]))
    lengths = []
    for chain in range(count):
        net = design["pins"]["%s[%d]" % (scan_in, chain)]["net"]
        length = 0
        last = None
        ending = None
        for _ in range(len(flops) + 1000):
            if net is None:
                misses.append("chain %d is cut after %s" % (chain, last or "its input"))
                break
            steps = netlist.scan_loads(net, scan_out)
            if len(steps) != 1:
                misses.append("chain %d forks or stops at net %s after %s" % (chain, net, last or "its input"))
                break
            instance, pin = steps[0]
            if instance == "PIN":
                ending = pin
                break
            if instance in chained:
                misses.append("%s is on chains %d and %d" % (instance, chained[instance], chain))
                break
            chained[instance] = chain
            last = instance
            length += 1
            net = netlist.net_of.get((instance, "QN"))
        lengths.append(length)
        if ending is None:
            continue
        if ending != "%s[%d]" % (scan_out, chain):
            misses.append("chain %d from %s[%d] ends at %s" % (chain, scan_in, chain, ending))
        if last is not None and netlist.takes_other_clock(last, clocks, port_clock):
            misses.append("chain %d ends on %s, the first stage of a synchronizer" % (chain, last))
    for name in flops:
        if name not in chained:
            misses.append("scan flop %s is on no chain" % name)
    notes.append("scan chains: %d, lengths %s, %d of %d scan flops chained"
                 % (count, " ".join(str(length) for length in lengths), len(chained), len(flops)))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def check_macros(rules, design, macros, misses, notes):
    for name, component in design["components"].items():
        macro = macros.get(component["master"], {})
        if macro.get("class", "").split(" ")[0] != "BLOCK":
            continue
        allowed = rules["macro_orientations"]
        if not allowed:
            misses.append("macro %s stands in a level with no macro rules" % name)
            continue
        orientation = component["place"][2] if component["place"] else None
        if orientation not in allowed:
            misses.append("macro %s is placed %s, allowed are %s" % (name, orientation, " ".join(allowed)))
    for box in rules["keepouts"]:
        for name, component in design["components"].items():
            if component["place"] and inside(component["place"][:2], box):
                misses.append("cell %s stands in the keep-out %s" % (name, box))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()
    rules = LEVELS[arguments.level]
    misses = []
    notes = []
    try:
        layers, sites, macros = read_lef(arguments.lef)
        design = read_def(arguments.def_path)
        check_settings(rules, read_settings(arguments.settings), layers, misses)
        check_utilization(rules, design, sites, macros, misses, notes)
        check_pins(rules, design, layers, misses, notes)
        check_chains(rules, design, macros, misses, notes)
        check_macros(rules, design, macros, misses, notes)
    except CheckError as error:
        print("FLOORPLAN CHECK ERROR: %s" % error)
        return 2
    for note in notes:
        print(note)
    for miss in misses:
        print("MISS: %s" % miss)
    if misses:
        print("FLOORPLAN CHECK FAIL: %d misses in %s" % (len(misses), arguments.def_path))
        return 1
    print("FLOORPLAN CHECK PASS: %s" % arguments.def_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
