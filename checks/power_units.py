import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro")

# cells that the layout flow adds outside the RTL's hierarchy, by name
CLOCK_TREES = [
    ("clock tree of the tree builder", r"clk(buf|load)_"),
    ("clock trunk and branches of core_clk", r"core_"),
    ("clock legs of pll_hi and pll_lo", r"pll_(hi|lo)_"),
    ("clock feeds and delays of shift", r"shift_"),
]
FLOW_CELLS = [
    ("repair buffers", r"(rebuffer|load_slew|max_length|wire|split)\d+$"),
    ("gates remapped by repair", r"remap\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("port buffers", r"(port_buffer|input|output|test_mode_buffer)\d*$"),
    ("fill, tap and decap cells", r"(FILLER|TAP|DECAP|PHY)"),
    ("ECO cells", r"eco_"),
    # synthesis flattens the units' gates under plain numbers, while registers keep their unit's name
    ("gates without a unit in their name", r"_\d+_$"),
    ("registers of the level's own module", r".*\$_"),
]


def fail(message):
    print(f"power units: {message}")
    sys.exit(1)


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


def figure(report, name, path):
    try:
        return float(report["checks"]["power"]["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: no figure {name} in the power check")


def read_instances(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the first line is not the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}: line {number} cannot be read: {line[:120]!r}")
        if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
            fail(f"{path}: line {number}, the parts do not add up to the total")
        rows.append((fields[0], fields[1], *watts))
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_groups(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(str(error))
    groups = {}
    for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        # an instance that drives a clock counts as clock even where it is also a register, as in the power check
        if groups.get(name) != "clock":
            groups[name] = kind
    if not groups:
        fail(f"{path}: no GROUP lines")
    return groups


def clock_pin_energy(libraries, cell):
    """Mean energy of one transition of the clk pin of a macro, in pJ."""
    for path in libraries:
        text = path.read_text()
        if not re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text):
            continue
        pin = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*\{(.*?)\b(pin|bus)\s*\(", text, re.S)
        energies = [re.search(rf"{kind}_power\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(\s*\"([^\"]+)\"", pin[1]) if pin else None
                    for kind in ("rise", "fall")]
        if not all(energies):
            fail(f"{path}: no rise and fall energy on the clk pin of {cell}")
        values = [float(value) for found in energies for value in found[1].split(",")]
        return sum(values) / len(values)
    fail(f"no Liberty of the run holds {cell}")


def clock_pin_rates(path, instances):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(str(error))
    rates = {}
    for instance in instances:
        quoted = re.sub(r"([][$])", r"\\\1", instance)
        found = re.search(r"^set \"::so::activity\(" + re.escape(quoted) + r"\.clk\)\" \{(\S+) (\S+)\}$", text, re.M)
        if not found:
            fail(f"{path}: no activity of {instance}.clk")
        rates[instance] = float(found[1])
    return rates


def unit_of(name, cell, srams, blocks):
    if cell in srams:
        return f"SRAM {cell}"
    if cell in blocks:
        return cell
    if "." in name:
        return re.sub(r"(\[\d+\]|\d+)$", "", name.split(".")[0])
    for label, pattern in CLOCK_TREES + FLOW_CELLS:
        if re.match(pattern, name):
            return label
    return "other cells outside the units"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder with a power check")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="TOML",
                        help="a file of the configuration with power.macro_mw, such as the locked limits")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=REPORT",
                        help="a hardened block and the report of its run, whose power the level counts")
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()

    run = Path(arguments.run)
    report = read_json(run / "report.json")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"{run / 'report.json'}: the power check did not pass")
    notes = report["checks"]["power"].get("notes", [])
    rows = read_instances(run / "power" / "instances.tsv")
    groups = read_groups(run / "power" / "clocks.log")

    fixed = {}
    for path in arguments.macro_mw:
        try:
            table = tomllib.loads(Path(path).read_text())["power"]["macro_mw"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{path}: no power.macro_mw ({error})")
        fixed |= {cell: float(milliwatts) for cell, milliwatts in table.items()}

    # a block counts either at the figure of its own run, which the power check notes, or at power.macro_mw
    blocks = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        own = read_json(path)
        if own.get("top") != name:
            fail(f"{path}: a report of {own.get('top')}, not of {name}")
        blocks[name] = figure(own, "power_mw", path)
        note = f"each {name} counts with the {blocks[name]:.4g} mW of its own run"
        if note not in notes and fixed.pop(name, None) != blocks[name]:
            fail(f"{run / 'report.json'}: {name} is counted neither with a note '{note}' nor with the same power.macro_mw")
    cells = {cell for _, cell, *_ in rows}
    if uncounted := sorted(cell for cell in cells if any(f"each {cell} counts" in note for note in notes) and cell not in blocks):
        fail(f"the level counts {', '.join(uncounted)} at the power of its own run: give --block")
    if unknown := sorted(cell for cell in fixed if cell not in cells):
        fail(f"power.macro_mw names {', '.join(unknown)}, which the level does not hold")
    srams = {cell for cell in cells if cell.startswith("fakeram")}
    if missing := sorted(srams - fixed.keys()):
        fail(f"no power.macro_mw for {', '.join(missing)}")

    # roll-up
    units = {}
    totals = dict.fromkeys(PARTS + GROUPS, 0.0)
    added = {}
    for name, cell, *watts in rows:
        milliwatts = [value * 1e3 for value in watts]
        extra = fixed.get(cell, 0.0) if cell in srams else blocks.get(cell, 0.0)
        unit = units.setdefault(unit_of(name, cell, srams, blocks), {"cells": 0, "parts": [0.0, 0.0, 0.0], "added": 0.0})
        unit["cells"] += 1
        unit["parts"] = [sum(pair) for pair in zip(unit["parts"], milliwatts[:3])]
        unit["added"] += extra
        for part, value in zip(PARTS, milliwatts):
            totals[part] += value
        group = "macro" if cell in srams or cell in blocks else groups.get(name, "combinational")
        totals[group] += milliwatts[3] + extra
        added[cell] = added.get(cell, 0.0) + extra

    # against the report
    power = figure(report, "power_mw", run / "report.json")
    whole = sum(sum(unit["parts"]) + unit["added"] for unit in units.values())
    checks = [("power_mw", whole, power)]
    checks += [(f"{part}_power_mw", totals[part], figure(report, f"{part}_power_mw", run / "report.json")) for part in PARTS + GROUPS]
    wrong = [f"{name} {mine:.6f}, the report {theirs:.6f}" for name, mine, theirs in checks
             if abs(mine - theirs) > 1e-6 + 1e-7 * abs(theirs)]
    if wrong:
        fail("the roll-up does not add up to the report: " + "; ".join(wrong))

    window = next((note for note in notes if note.startswith("activity is counted from")), "the whole run")
    print(f"{report.get('top')}: {power:.3f} mW, {figure(report, 'workload_ns', run / 'report.json'):.1f} ns of activity "
          f"({window}); the roll-up adds up to the report's power and its parts")
    print(f"{'unit':44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'fixed':>8s} {'total mW':>9s} {'share':>6s}")
    ranked = sorted(units.items(), key=lambda item: -(sum(item[1]["parts"]) + item[1]["added"]))
    for rank, (unit, values) in enumerate(ranked, 1):
        total = sum(values["parts"]) + values["added"]
        print(f"{unit:44s} {values['cells']:7d} {values['parts'][0]:9.3f} {values['parts'][1]:9.3f} {values['parts'][2]:8.3f} "
              f"{values['added']:8.3f} {total:9.3f} {100 * total / power:5.1f}%" + ("  *" if rank <= arguments.top else ""))

    if srams:
        instances = [name for name, cell, *_ in rows if cell in srams]
        rates = clock_pin_rates(run / "activity" / "activity.tcl", instances)
        libraries = sorted((run / "power").glob("macro*.lib"))
        energy = {cell: clock_pin_energy(libraries, cell) for cell in srams}
        clock_pins = sum(rates[name] * energy[cell] * 1e-9 for name, cell, *_ in rows if cell in srams)
        print(f"SRAM clock pins: {clock_pins:.3f} mW ({100 * clock_pins / power:.1f}%), at "
              f"{max(rates.values()) / 2e6:.1f} MHz; SRAM fixed power of the limits {sum(added[cell] for cell in srams):.3f} mW")
    for name, milliwatts in blocks.items():
        print(f"{name}: {added[name]:.3f} mW, {milliwatts:.4f} mW for each of its {added[name] / milliwatts:.0f} copies")


if __name__ == "__main__":
    main()
