#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import (PLAIN_FLOP, REPEATER, SCAN_FLOP, CheckError, Netlist, check_settings, port_clocks, read_def,
                             read_lef, read_settings, section, side_of, statements)

RULES = {
    "aspect": (1.3, 0.01),
    "utilization_pct": 52.0,
    "utilization_band": (-2.0, 5.0),
    "keepout_um": (40.0, 35.0),
    "keepout_nets": ("pll_hi", "pll_lo"),
    "keepout_layers": ("M1", "M2", "M3", "M4", "M5", "M6", "M7"),
    "pin_sides": [
        ("*_rst_n", "south"), ("scan_*", "south"), ("test_mode", "south"),
        ("pll_hi", "south"), ("pll_lo", "south"),
        ("adc_clk", "west"), ("adc_data*", "west"),
        ("ring_*", "north"),
        ("pps_out", "east"), ("time_out*", "east"),
    ],
    "macro_orientations": ("N", "FN"),
    "pin_edge_space_um": 10.0,
    "channel_most_um": 12.0,
    "engine": "corr_engine",
    "engine_columns": 4,
    "top_layer": "M7",
    "engine_supply_layer": "M7",
    "memory_supply_layer": "M5",
    "settings": {},
    "layer_settings": ["TOP_SIGNAL_LAYERS", "TOP_CLOCK_LAYERS"],
    "scan_chains": 4,
    "scan_ports": ("scan_in", "scan_out"),
    "engine_scan_chains": 4,
    "scan_balance_pct": 1.0,
    "tree_roots": ("u_clock_reset.*_test_mux.u_cell",),
    "input_clocks": {
        "asynchronous": ["core_rst_n", "adc_rst_n", "ring_rst_n"],
        "u_clock_reset.u_adc_test_mux.u_cell": ["adc_data*"],
        "u_clock_reset.u_ring_test_mux.u_cell": ["ring_in_valid", "ring_in_data*"],
        "u_clock_reset.u_core_test_mux.u_cell": ["*"],
    },
}


def box_overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_pin_edges(paths):
    """Edge of each block macro that holds its signal pins, in the macro's own frame."""
    edges = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            if not re.search(r"CLASS BLOCK", body):
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            votes = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2)):
                    x1, y1, x2, y2 = (float(value) for value in rect.groups())
                    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
                    edge = min(distances, key=distances.get)
                    votes[edge] = votes.get(edge, 0) + 1
            if votes:
                edges[match.group(1)] = max(votes, key=votes.get)
    return edges


def read_blockages(text, scale):
    blockages = []
    body = section(text, "BLOCKAGES")
    if body is None:
        return blockages
    for words in statements(body):
        if words[0] != "-":
            raise CheckError("unread blockage line: %s" % " ".join(words[:8]))
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        soft = "SOFT" in words
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if len(numbers) < 4 or "RECT" not in words:
            raise CheckError("blockage without a rectangle: %s" % " ".join(words[:8]))
        x1, y1, x2, y2 = (value / scale for value in numbers[-4:])
        blockages.append({"kind": kind, "layer": layer, "soft": soft, "box": (x1, y1, x2, y2)})
    return blockages


def read_wires(text, scale, name):
    """Wire segments as (net, layer, box) and vias as (net, None, point box) of a NETS or SPECIALNETS section."""
    wires = []
    body = section(text, name)
    if body is None:
        return wires
    for words in statements(body):
        if words[0] != "-":
            continue
        net = words[1]
        layer = None
        width = 0.0
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                layer = words[index + 1]
                last = None
                width = 0.0
                if index + 2 < len(words) and re.fullmatch(r"\d+", words[index + 2]):
                    width = int(words[index + 2]) / scale
                index += 2
                continue
            if word == "(" and layer is not None:
                x = words[index + 1]
                y = words[index + 2]
                point = (float(x) / scale if x != "*" else last[0], float(y) / scale if y != "*" else last[1])
                if last is not None:
                    # special wires end at their points, other wires half a width beyond them
                    half = width / 2
                    extension = 0.0 if name == "SPECIALNETS" else half
                    across_x = half if last[0] == point[0] else extension
                    across_y = half if last[1] == point[1] else extension
                    wires.append((net, layer, (min(last[0], point[0]) - across_x, min(last[1], point[1]) - across_y,
                                               max(last[0], point[0]) + across_x, max(last[1], point[1]) + across_y)))
                last = point
                index += 4
                continue
            if word == "RECT" and layer is not None and index + 9 < len(words):
                numbers = [int(value) for value in words[index + 1:index + 10] if re.fullmatch(r"-?\d+", value)]
                x1, y1, x2, y2 = (value / scale for value in numbers[:4])
                wires.append((net, layer, (x1, y1, x2, y2)))
                index += 1
                continue
            if last is not None and re.match(r"^[A-Za-z]", word) and word not in ("SHAPE", "STRIPE", "FOLLOWPIN",
                                                                                  "COREWIRE", "BLOCKWIRE", "RING",
                                                                                  "IOWIRE", "+", "USE", "TAPER",
                                                                                  "VIRTUAL", "MASK", "STYLE", "WIDTH"):
                wires.append((net, None, (last[0], last[1], last[0], last[1])))
            index += 1
    return wires


def keepout_box(die, rules):
    width, height = rules["keepout_um"]
    center = (die[0] + die[2]) / 2
    return (center - width / 2, die[1], center + width / 2, die[1] + height)


def component_boxes(design, macros):
    boxes = {}
    for name, component in design["components"].items():
        place = component["place"]
        size = macros[component["master"]]["size"]
        if place is None or size is None:
            continue
        width, height = size
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (place[0], place[1], place[0] + width, place[1] + height)
    return boxes


def check_outline(rules, design, misses, notes):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    aspect, tolerance = rules["aspect"]
    notes.append("die %.3f x %.3f um, %.4f:1" % (width, height, width / height))
    if abs(width / height - aspect) > tolerance:
        misses.append("die is %.4f:1 east-west to north-south, the target is %.2f:1" % (width / height, aspect))


def check_utilization(rules, design, macros, boxes, engine_utilization, misses, notes):
    core = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]), 0.0, 0.0]
    for site, x, y, count_x, count_y in design["rows"]:
        core[2] = max(core[2], x + count_x * 0.054)
        core[3] = max(core[3], y + count_y * 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    memories = 0.0
    engines = 0.0
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        area = macro["size"][0] * macro["size"][1]
        if component["master"] == rules["engine"]:
            engines += area * engine_utilization / 100.0
        elif macro["class"].startswith("BLOCK"):
            memories += area
        else:
            cells += area
    utilization = 100.0 * (cells + memories + engines) / core_area
    low = rules["utilization_pct"] + rules["utilization_band"][0]
    high = rules["utilization_pct"] + rules["utilization_band"][1]
    notes.append("utilization %.1f%% flat: top cells %.0f, SRAMs %.0f and engine cells %.0f um2 over a core of %.0f um2 "
                 "(target %.0f%%, accepted %.0f%% to %.0f%%)"
                 % (utilization, cells, memories, engines, core_area, rules["utilization_pct"], low, high))
    if not low <= utilization <= high:
        misses.append("utilization %.1f%% lies outside %.0f%% to %.0f%%" % (utilization, low, high))


def check_keepout(rules, design, boxes, blockages, special, signal, misses, notes):
    keepout = keepout_box(design["die"], rules)
    notes.append("keep-out %.3f to %.3f um east, %.3f to %.3f um north" % (keepout[0], keepout[2], keepout[1], keepout[3]))
    for name, box in boxes.items():
        if box_overlap(box, keepout):
            misses.append("cell %s overlaps the keep-out" % name)
    for net, layer, box in special:
        if box_overlap(box, keepout) or (layer is None and keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3]):
            misses.append("supply %s has a %s shape in the keep-out at %.3f %.3f" % (net, layer or "via", box[0], box[1]))
            break
    for net, layer, box in signal:
        if net in rules["keepout_nets"]:
            continue
        if box_overlap(box, keepout) or (layer is None and keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3]):
            misses.append("signal net %s is wired in the keep-out" % net)

    # a hard placement blockage covers it
    covered = any(not blockage["soft"] and blockage["kind"] == "PLACEMENT"
                  and blockage["box"][0] <= keepout[0] + 0.06 and blockage["box"][2] >= keepout[2] - 0.06
                  and blockage["box"][1] <= keepout[1] and blockage["box"][3] >= keepout[3] - 0.06
                  for blockage in blockages)
    if not covered:
        misses.append("no placement blockage covers the keep-out")

    # every routing layer is blocked over it, but for slits that hold the PLL pins
    pll = {}
    for name in rules["keepout_nets"]:
        pin = design["pins"].get(name)
        if pin is None or pin["place"] is None:
            misses.append("PLL pin %s is missing or not placed" % name)
            continue
        pll[name] = pin
        x, y = pin["place"]
        if not (keepout[0] < x < keepout[2] and abs(y - design["die"][1]) < 1.0):
            misses.append("PLL pin %s at %.3f %.3f is not on the south edge inside the keep-out" % (name, x, y))
    if len(pll) == 2:
        axis = (design["die"][0] + design["die"][2]) / 2
        offsets = [abs(pin["place"][0] - axis) for pin in pll.values()]
        sides = sorted(pin["place"][0] - axis for pin in pll.values())
        if abs(offsets[0] - offsets[1]) > 0.001 or sides[0] >= 0 or sides[1] <= 0 or \
                len({frozenset(pin["layers"]) for pin in pll.values()}) != 1:
            misses.append("the PLL pins are not mirror images about the die's center line")
    step = 0.012
    for layer in rules["keepout_layers"]:
        boxes_on_layer = [blockage["box"] for blockage in blockages if blockage["layer"] == layer]
        open_x = []
        x = keepout[0] + step / 2
        while x < keepout[2]:
            for y in (keepout[1] + 1.0, (keepout[1] + keepout[3]) / 2, keepout[3] - 0.05):
                if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes_on_layer):
                    open_x.append(x)
                    break
            x += step
        for x in open_x:
            if not any(abs(x - pin["place"][0]) < 0.5 and layer in pin["layers"] for pin in pll.values()):
                misses.append("%s is open in the keep-out at %.3f um east, away from the PLL pins" % (layer, x))
                break


def check_pins(rules, design, layers, misses, notes):
    top = layers.index(rules["top_layer"])
    keepout = keepout_box(design["die"], rules)
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            misses.append("pin %s is not placed" % name)
            continue
        for layer in pin["layers"]:
            if layers.index(layer) > top:
                misses.append("pin %s is on %s, above %s" % (name, layer, rules["top_layer"]))
        side = side_of(pin["place"], design["die"])
        sides[side] = sides.get(side, 0) + 1
        wanted = next((edge for pattern, edge in rules["pin_sides"] if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            misses.append("pin %s has no side among the targets" % name)
        elif side != wanted:
            misses.append("pin %s is on the %s edge, not on the %s edge" % (name, side, wanted))
        elif side == "south" and name not in rules["keepout_nets"] and keepout[0] <= pin["place"][0] <= keepout[2]:
            misses.append("pin %s stands in the keep-out" % name)
    notes.append("signal pins by edge: %s" % ", ".join("%s %d" % item for item in sorted(sides.items())))


def rotate_edge(edge, orientation):
    flips = {"N": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west", "south": "north",
             "north": "south"}, "FS": {"south": "north", "north": "south"}}
    return flips.get(orientation, {}).get(edge, edge)


def check_macros(rules, design, macros, boxes, pin_edges, misses, notes):
    keepout = keepout_box(design["die"], rules)
    core = (min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[1] + row[3] * 0.054 for row in design["rows"]), max(row[2] + row[4] * 0.27 for row in design["rows"]))
    blocks = {name: box for name, box in boxes.items()
              if macros[design["components"][name]["master"]]["class"].startswith("BLOCK")}
    center = (design["die"][0] + design["die"][2]) / 2
    space = rules["pin_edge_space_um"]
    for name, box in sorted(blocks.items()):
        component = design["components"][name]
        orientation = component["place"][2]
        if orientation not in rules["macro_orientations"]:
            misses.append("macro %s is placed %s, allowed are %s" % (name, orientation, " ".join(rules["macro_orientations"])))
            continue
        if component["master"] not in pin_edges:
            raise CheckError("the LEF of %s gives no signal pin shapes" % component["master"])
        edge = rotate_edge(pin_edges[component["master"]], orientation)
        if component["master"] == rules["engine"]:
            facing = "east" if (box[0] + box[2]) / 2 < center else "west"
            if edge != facing:
                misses.append("engine %s has its pins on the %s edge, away from the spine" % (name, edge))
        strip = {"west": (box[0] - space, box[1], box[0], box[3]), "east": (box[2], box[1], box[2] + space, box[3]),
                 "south": (box[0], box[1] - space, box[2], box[1]), "north": (box[0], box[3], box[2], box[3] + space)}[edge]
        shrunk = (strip[0] + 0.001, strip[1] + 0.001, strip[2] - 0.001, strip[3] - 0.001)
        blocked = [other for other, other_box in blocks.items() if other != name and box_overlap(shrunk, other_box)]
        if box_overlap(shrunk, keepout):
            blocked.append("the keep-out")
        if shrunk[0] < core[0] - 0.01 or shrunk[2] > core[2] + 0.01:
            blocked.append("the core edge")
        if blocked:
            misses.append("the %s pin edge of %s faces %s within %.0f um" % (edge, name, ", ".join(sorted(blocked)), space))
    notes.append("macros: %d placed N or FN with pin edges checked for %.0f um of logic space" % (len(blocks), space))


def check_channels(rules, design, boxes, misses, notes):
    engines = [(name, box) for name, box in boxes.items() if design["components"][name]["master"] == rules["engine"]]
    center = (design["die"][0] + design["die"][2]) / 2
    widths = []
    for column in ("west", "east"):
        members = sorted((box for name, box in engines if ((box[0] + box[2]) / 2 < center) == (column == "west")),
                         key=lambda box: box[1])
        if len(members) != rules["engine_columns"]:
            misses.append("the %s column holds %d engines, the plan is %d" % (column, len(members), rules["engine_columns"]))
        edge = design["die"][0] if column == "west" else design["die"][2]
        if members and min(abs(box[0] - edge) if column == "west" else abs(edge - box[2]) for box in members) > 2.0:
            misses.append("the %s engine column does not stand against the %s edge" % (column, column))
        for lower, upper in zip(members, members[1:]):
            width = upper[1] - lower[3]
            widths.append(width)
            if width > rules["channel_most_um"] or width <= 0:
                misses.append("the %s channel at %.3f um north is %.3f um wide, at most %.0f allowed"
                              % (column, lower[3], width, rules["channel_most_um"]))
    notes.append("channels between engines: %s um" % " ".join("%.2f" % width for width in widths))


def check_supplies(rules, design, boxes, special, layers, misses, notes):
    top = layers.index(rules["top_layer"])
    for net, layer, box in special:
        if layer is not None and layer in layers and layers.index(layer) > top:
            misses.append("supply %s has wiring on %s, above %s" % (net, layer, rules["top_layer"]))
            break
    for name, box in sorted(boxes.items()):
        master = design["components"][name]["master"]
        if master == rules["engine"]:
            layer = rules["engine_supply_layer"]
        elif master.startswith("fakeram"):
            layer = rules["memory_supply_layer"]
        else:
            continue
        for net in ("VDD", "VSS"):
            if not any(wire_net == net and wire_layer == layer and box_overlap(wire_box, box)
                       for wire_net, wire_layer, wire_box in special):
                misses.append("no %s strap on %s crosses %s" % (net, layer, name))


def check_routing_layers(rules, signal, layers, misses):
    top = layers.index(rules["top_layer"])
    for net, layer, box in signal:
        if layer is not None and layer in layers and layers.index(layer) > top:
            misses.append("net %s is wired on %s, above %s" % (net, layer, rules["top_layer"]))
            return


def reached_loads(netlist, net):
    """Pins that a net reaches, also through buffers and inverters."""
    found = set()
    nets = [net]
    for _ in range(64):
        following = []
        for each in nets:
            for instance, pin in netlist.loads.get(each, []):
                if instance != "PIN" and REPEATER.match(netlist.master(instance)):
                    following.extend(netlist.net_of.get((instance, name))
                                     for name, direction in netlist.macros[netlist.master(instance)]["pins"].items()
                                     if direction == "OUTPUT")
                else:
                    found.add((instance, pin))
        nets = [each for each in following if each is not None]
    return found


def check_scan(rules, design, macros, misses, notes):
    """The top's chains from scan_in[n] to scan_out[n], and the engines' chains on the ports after them."""
    netlist = Netlist(design, macros, rules["tree_roots"])
    flops = [name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])]
    for name, component in design["components"].items():
        if PLAIN_FLOP.match(component["master"]):
            misses.append("flip-flop %s (%s) is not a scan flop" % (name, component["master"]))
    clocks = {}
    falling = {}
    for name in flops:
        root, inversions = netlist.clock_source(name)
        clocks[name] = root
        falling[name] = design["components"][name]["master"].startswith("SDFL") != (inversions % 2 == 1)
    port_clock = port_clocks(design, rules["input_clocks"])
    scan_in, scan_out = rules["scan_ports"]

    chained = {}
    lengths = []
    for chain in range(rules["scan_chains"]):
        port = "%s[%d]" % (scan_in, chain)
        if port not in design["pins"]:
            misses.append("no port %s for chain %d" % (port, chain))
            continue
        net = design["pins"][port]["net"]
        length = 0
        last = None
        ending = None
        rising_seen = None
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
            if falling[instance] and rising_seen is not None:
                misses.append("chain %d has the falling-edge flop %s behind the rising-edge flop %s"
                              % (chain, instance, rising_seen))
            if not falling[instance]:
                rising_seen = instance
            chained[instance] = chain
            last = instance
            length += 1
            net = netlist.net_of.get((instance, "QN"))
        lengths.append(length)
        if ending is None:
            continue
        if ending != "%s[%d]" % (scan_out, chain):
            misses.append("chain %d from %s ends at %s" % (chain, port, ending))
        if last is not None and netlist.takes_other_clock(last, clocks, port_clock):
            misses.append("chain %d ends on %s, the first stage of a synchronizer" % (chain, last))
    for name in flops:
        if name not in chained:
            misses.append("scan flop %s is on no chain" % name)
    if lengths and max(lengths) - min(lengths) > rules["scan_balance_pct"] / 100.0 * max(lengths):
        misses.append("chain lengths %s differ by more than %.0f%%"
                      % (" ".join(str(length) for length in lengths), rules["scan_balance_pct"]))

    # each engine's chains pass through the ports that follow the top's own
    engines = sorted((name for name, component in design["components"].items() if component["master"] == rules["engine"]),
                     key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    count = rules["engine_scan_chains"]
    for index, engine in enumerate(engines):
        for chain in range(count):
            port = rules["scan_chains"] + count * index + chain
            net_in = design["pins"].get("%s[%d]" % (scan_in, port), {}).get("net")
            if net_in is None or (engine, "%s[%d]" % (scan_in, chain)) not in reached_loads(netlist, net_in):
                misses.append("%s[%d] does not reach %s/%s[%d]" % (scan_in, port, engine, scan_in, chain))
            net_out = netlist.net_of.get((engine, "%s[%d]" % (scan_out, chain)))
            if net_out is None or ("PIN", "%s[%d]" % (scan_out, port)) not in reached_loads(netlist, net_out):
                misses.append("%s/%s[%d] does not reach %s[%d]" % (engine, scan_out, chain, scan_out, port))
    notes.append("scan chains of the top: %d, lengths %s, %d of %d scan flops chained, %d falling-edge; "
                 "%d engines with %d chains each on the following ports"
                 % (len(lengths), " ".join(str(length) for length in lengths), len(chained), len(flops),
                    sum(falling.values()), len(engines), count))


def main():
    parser = argparse.ArgumentParser(description="Holds the placed top and its flow settings to the floorplan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--engine-utilization", type=float, required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()
    misses = []
    notes = []
    try:
        layers, sites, macros = read_lef(arguments.lef)
        pin_edges = read_pin_edges(arguments.lef)
        design = read_def(arguments.def_path)
        text = open(arguments.def_path).read()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        blockages = read_blockages(text, scale)
        special = read_wires(text, scale, "SPECIALNETS")
        signal = read_wires(text, scale, "NETS")
        for name, component in design["components"].items():
            if component["master"] not in macros or macros[component["master"]]["size"] is None:
                raise CheckError("no LEF size for %s (%s)" % (name, component["master"]))
        boxes = component_boxes(design, macros)
        check_settings(RULES, read_settings(arguments.settings), layers, misses)
        check_outline(RULES, design, misses, notes)
        check_utilization(RULES, design, macros, boxes, arguments.engine_utilization, misses, notes)
        check_keepout(RULES, design, boxes, blockages, special, signal, misses, notes)
        check_pins(RULES, design, layers, misses, notes)
        check_macros(RULES, design, macros, boxes, pin_edges, misses, notes)
        check_channels(RULES, design, boxes, misses, notes)
        check_supplies(RULES, design, boxes, special, layers, misses, notes)
        check_routing_layers(RULES, signal, layers, misses)
        check_scan(RULES, design, macros, misses, notes)
    except (CheckError, OSError, ValueError, KeyError, AttributeError) as error:
        print("TOP FLOORPLAN CHECK ERROR: %s" % error)
        return 2
    for note in notes:
        print(note)
    for miss in misses:
        print("MISS: %s" % miss)
    if misses:
        print("TOP FLOORPLAN CHECK FAIL: %d misses in %s" % (len(misses), arguments.def_path))
        return 1
    print("TOP FLOORPLAN CHECK PASS: %s" % arguments.def_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
