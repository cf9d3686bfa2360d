#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys
import tomllib

# LEF classes of cells without a function, which the cell counts leave out
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
# fill and decap, the only cells left out of the utilization, since taps take row space too
SPACER = ("CORE_SPACER",)
SUPPLY = ("POWER", "GROUND")


class CheckError(Exception):
    pass


def read_figures(path):
    """Lines of a session's figure file, by their first word; the last line must be 'complete'."""
    try:
        lines = [line.split() for line in open(path).read().splitlines() if line.strip()]
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if not lines or lines[-1] != ["complete"]:
        raise CheckError("%s is cut short" % path)
    figures = {}
    for words in lines[:-1]:
        figures.setdefault(words[0], []).append(words[1:])
    return figures


def one(figures, key, path):
    if key not in figures or len(figures[key]) != 1:
        raise CheckError("%s has no single '%s' line" % (path, key))
    return figures[key][0]


def number(words, index, path, key):
    try:
        return float(words[index])
    except (IndexError, ValueError):
        raise CheckError("unread '%s' figure in %s" % (key, path))


def session_name(path):
    """Level, corner and mode of a timing session, from its file name."""
    parts = os.path.splitext(os.path.basename(path))[0].split("_")
    if len(parts) != 3:
        raise CheckError("session file %s is not named LEVEL_CORNER_MODE" % path)
    return parts


class Report:
    def __init__(self):
        self.rows = []
        self.notes = []

    def add(self, name, figure, limit, passed, detail=""):
        self.rows.append((name, figure, limit, "PASS" if passed else "FAIL", detail))

    def unmeasured(self, name, reason):
        self.rows.append((name, "-", "-", "NOT MEASURED", reason))

    def text(self, title):
        width = [max(len(str(row[column])) for row in self.rows + [("check", "figure", "limit", "result", "")])
                 for column in range(4)]
        lines = [title, ""]
        lines.append("  ".join(label.ljust(width[column]) for column, label in
                               enumerate(("check", "figure", "limit", "result"))) + "  detail")
        for row in self.rows:
            lines.append("  ".join(str(row[column]).ljust(width[column]) for column in range(4)) + "  " + row[4])
        if self.notes:
            lines.append("")
            lines.extend(self.notes)
        return "\n".join(lines) + "\n"

    def failed(self):
        return [row[0] for row in self.rows if row[3] != "PASS"]


def measure(report, name, work):
    """Runs one check; a check whose inputs can't be read is reported as not measured."""
    try:
        work()
    except CheckError as error:
        report.unmeasured(name, str(error))


def clock_sessions(paths, level):
    sessions = {}
    for path in paths:
        found_level, corner, mode = session_name(path)
        if found_level != level:
            raise CheckError("%s is not a %s session" % (path, level))
        sessions[(corner, mode)] = (path, read_figures(path))
    if not sessions:
        raise CheckError("no %s clock session" % level)
    return sessions


def check_skew(report, name, paths, level, limit, goal=None):
    sessions = clock_sessions(paths, level)
    worst = None
    for (corner, mode), (path, figures) in sorted(sessions.items()):
        words = one(figures, "skew_ps", path)
        skew = number(words, 0, path, "skew_ps")
        derated = number(one(figures, "skew_derated_ps", path), 0, path, "skew_derated_ps")
        registers = number(one(figures, "skew_registers_ps", path), 0, path, "skew_registers_ps")
        sinks = int(number(one(figures, "core_sinks", path), 0, path, "core_sinks"))
        report.notes.append("%s %s %s: skew %.1f ps over %d sinks (%s at %s ps, %s at %s ps); registers alone %.1f ps; "
                            "earliest early to latest late %.1f ps" % (name, corner, mode, skew, sinks, words[1],
                                                                       words[2], words[3], words[4], registers,
                                                                       derated))
        if worst is None or skew > worst[0]:
            worst = (skew, corner, mode)
    report.add(name, "%.1f ps" % worst[0], "%g ps" % limit, worst[0] <= limit, "worst at %s, %s mode" % worst[1:])
    if goal is not None:
        report.add("%s_goal" % name, "%.1f ps" % worst[0], "%g ps" % goal, worst[0] <= goal,
                   "the tree's own goal, inside the limit; worst at %s, %s mode" % worst[1:])


def check_insertion(report, paths, limit):
    sessions = clock_sessions(paths, "block")
    by_clock = {}
    for (corner, mode), (path, figures) in sorted(sessions.items()):
        clock = one(figures, "pll_clock", path)[0]
        words = one(figures, "insertion_ps", path)
        insertion = number(words, 0, path, "insertion_ps")
        late = number(one(figures, "insertion_late_ps", path), 0, path, "insertion_late_ps")
        report.notes.append("insertion from %s, %s %s: %.1f ps at %s (late %.1f ps), least %s ps at %s"
                            % (clock, corner, mode, insertion, words[1], late, words[2], words[3]))
        if clock not in by_clock or insertion > by_clock[clock][0]:
            by_clock[clock] = (insertion, corner, mode)
    for clock, (insertion, corner, mode) in sorted(by_clock.items()):
        report.add("insertion_%s" % clock, "%.1f ps" % insertion, "%g ps" % limit, insertion <= limit,
                   "worst at %s, %s mode" % (corner, mode))


def check_pps(report, paths, limit):
    sessions = clock_sessions(paths, "block")
    corners = sorted({corner for corner, mode in sessions})
    for corner in corners:
        arrivals = {}
        for (session_corner, mode), (path, figures) in sessions.items():
            if session_corner == corner:
                late = number(one(figures, "pps_late_ps", path), 0, path, "pps_late_ps")
                early = number(one(figures, "pps_early_ps", path), 0, path, "pps_early_ps")
                arrivals[mode] = (late, early)
        if len(arrivals) < 2:
            report.unmeasured("pps_match_%s" % corner, "fewer than two modes at %s" % corner)
            continue
        middle = {mode: (late + early) / 2 for mode, (late, early) in arrivals.items()}
        apart = max(middle.values()) - min(middle.values())
        late_apart = max(value[0] for value in arrivals.values()) - min(value[0] for value in arrivals.values())
        early_apart = max(value[1] for value in arrivals.values()) - min(value[1] for value in arrivals.values())
        report.add("pps_match_%s" % corner, "%.1f ps" % apart, "%g ps" % limit, apart <= limit,
                   ", ".join("%s %.1f ps" % item for item in sorted(middle.items()))
                   + "; late apart %.1f, early apart %.1f" % (late_apart, early_apart))


def layout_cells(path, figures, pattern):
    cells = 0
    slvt = 0
    area = 0.0
    for words in figures.get("master", []):
        if len(words) != 4:
            raise CheckError("unread master line in %s" % path)
        name, kind, count, each = words[0], words[1], int(words[2]), float(words[3])
        if kind == "BLOCK":
            continue
        if kind not in SPACER:
            area += count * each
        if kind.startswith(PHYSICAL):
            continue
        cells += count
        if fnmatch.fnmatchcase(name, pattern):
            slvt += count
    if not cells:
        raise CheckError("%s lists no cells" % path)
    return cells, slvt, area


def check_layouts(report, settings, partition, engine_path, top_path, block_paths):
    pattern = settings["slvt"]["masters"]
    limit = settings["slvt"]["most_pct"]
    counted = {}
    for level, path in (("engine", engine_path), ("top", top_path)):
        try:
            figures = read_figures(path)
            cells, slvt, area = layout_cells(path, figures, pattern)
            counted[level] = (cells, slvt, area)
            share = 100.0 * slvt / cells
            report.add("slvt_%s" % level, "%.1f%%" % share, "%g%%" % limit, share <= limit,
                       "%d of %d cells" % (slvt, cells))
            target = settings["utilization"]["%s_pct" % level]
            low, high = (target + band for band in settings["utilization"]["%s_band_pct" % level])
            if level == "engine":
                free = number(one(figures, "free_um2", path), 0, path, "free_um2")
                utilization = 100.0 * area / free
                basis = "%.0f um2 of cells over %.0f um2 of rows" % (area, free)
            else:
                # the top counts its own cells, the SRAMs and each engine's cells flat over its core, as its
                # outline was derived
                if "engine" not in counted:
                    raise CheckError("the engine's cell area is needed for the top's")
                core = number(one(figures, "core_um2", path), 0, path, "core_um2")
                copies = 0
                memories = 0.0
                for words in figures.get("master", []):
                    if words[1] == "BLOCK" and words[0] == partition:
                        copies += int(words[2])
                    elif words[1] == "BLOCK":
                        memories += int(words[2]) * float(words[3])
                engines = copies * counted["engine"][2]
                utilization = 100.0 * (area + memories + engines) / core
                basis = "%.0f um2 of top cells, %.0f of SRAMs and %d engines of %.0f um2 of cells over a core of " \
                        "%.0f um2" % (area, memories, copies, counted["engine"][2], core)
            report.add("utilization_%s" % level, "%.1f%%" % utilization, "%g%% (%g to %g)" % (target, low, high),
                       low <= utilization <= high, basis)
            if level == "top":
                check_floorplan(report, settings, partition, path, figures)
        except CheckError as error:
            report.unmeasured("layout_%s" % level, str(error))

    # the block counts each copy of the engine
    def block_share():
        if set(counted) != {"engine", "top"}:
            raise CheckError("a level's cells were not counted")
        copies = sum(1 for words in read_figures(top_path).get("macro", []) if words[1] == partition)
        for path in block_paths:
            found = int(number(one(read_figures(path), "copies", path), 0, path, "copies"))
            if found != copies:
                raise CheckError("%s times %d engine copies, the layout holds %d" % (path, found, copies))
        cells = counted["top"][0] + copies * counted["engine"][0]
        slvt = counted["top"][1] + copies * counted["engine"][1]
        share = 100.0 * slvt / cells
        report.add("slvt_block", "%.1f%%" % share, "%g%%" % limit, share <= limit,
                   "%d of %d cells, %d engine copies" % (slvt, cells, copies))
    measure(report, "slvt_block", block_share)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_floorplan(report, settings, partition, path, figures):
    # channels: the gaps between facing partitions that hold no other macro
    macros = [(words[0], words[1], tuple(float(value) for value in words[2:6])) for words in figures.get("macro", [])]
    partitions = [(name, box) for name, master, box in macros if master == partition]
    limit = settings["channels"]["most_um"]
    widths = []
    for index, (first_name, first) in enumerate(partitions):
        for second_name, second in partitions[index + 1:]:
            if overlaps(first, second):
                raise CheckError("partitions %s and %s overlap" % (first_name, second_name))
            if first[0] < second[2] and second[0] < first[2]:
                lower, upper = sorted((first, second), key=lambda box: box[1])
                gap = (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
                width = gap[3] - gap[1]
            elif first[1] < second[3] and second[1] < first[3]:
                left, right = sorted((first, second), key=lambda box: box[0])
                gap = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
                width = gap[2] - gap[0]
            else:
                continue
            if any(overlaps(gap, box) for name, master, box in macros if name not in (first_name, second_name)):
                continue
            widths.append((width, first_name, second_name))
    if not partitions:
        report.unmeasured("channels", "no %s in %s" % (partition, path))
    elif not widths:
        report.unmeasured("channels", "no two partitions face each other without a macro between them")
    else:
        widest = max(widths)
        report.add("channels", "%.2f um" % widest[0], "%g um" % limit, widest[0] <= limit,
                   "%d channels, widest between %s and %s; widths %s um"
                   % (len(widths), widest[1], widest[2], " ".join("%.2f" % width[0] for width in sorted(widths))))

    # keep-out: no cell, and no signal wire but those of the PLL ports
    box = one(figures, "keepout_um", path)
    count = int(number(one(figures, "keepout_cells", path), 0, path, "keepout_cells"))
    cells = ", ".join("%s (%s)" % tuple(words[:2]) for words in figures.get("keepout_cell", [])[:5])
    report.add("keepout_cells", "%d" % count, "0", count == 0, "box %s um; %s" % (" ".join(box), cells or "none"))
    allowed = set(settings["keepout"]["ports"])
    foreign = []
    kept = []
    for words in figures.get("keepout_wire", []):
        if len(words) != 5:
            raise CheckError("unread keep-out wire line in %s" % path)
        net, kind, layers, count, ports = words
        if kind in SUPPLY:
            continue
        if allowed & set(ports.split(",")):
            kept.append("%s on %s" % (net, layers))
        else:
            foreign.append("%s on %s" % (net, layers))
    if number(one(figures, "wired_nets", path), 0, path, "wired_nets") == 0:
        raise CheckError("%s has no routed net" % path)
    report.add("keepout_wires", "%d" % len(foreign), "0", not foreign,
               "foreign: %s; PLL: %s" % (", ".join(foreign[:5]) or "none", ", ".join(kept) or "none"))
    supply = sum(int(words[1]) for words in figures.get("keepout_supply", []))
    report.notes.append("keep-out holds %d supply shapes, which the target does not bar" % supply)


def intrude(arguments):
    """Copies a DEF with its first placed cell and a wire of its first routed foreign net in the keep-out."""
    settings = tomllib.load(open(arguments.settings, "rb"))
    allowed = set(settings["keepout"]["ports"])
    moved = None
    wired = None
    scale = None
    section = None
    with open(arguments.def_path) as source, open(arguments.out, "w") as copy:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                x1, y1, x2, y2 = (int(words[index]) for index in (2, 3, 6, 7))
                width = settings["keepout"]["width_um"] * scale
                center = (x1 + x2) // 2
                bottom = y1
                height = settings["keepout"]["height_um"] * scale
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and moved is None and words[:1] == ["-"] and "PLACED" in words \
                    and not words[2].startswith("FILLER"):
                at = words.index("PLACED")
                words[at + 2:at + 4] = [str(int(center - width / 4)), str(int(bottom + height / 4))]
                line = "    " + " ".join(words) + "\n"
                moved = words[1]
            elif section == "NETS" and words[:1] == ["-"]:
                net = words[1]
            elif section == "NETS" and wired is None and words[:2] == ["+", "ROUTED"] and net not in allowed:
                copy.write(line)
                line = "      NEW M5 ( %d %d ) ( * %d )\n" % (center + width // 4, bottom + height // 4,
                                                              bottom + 3 * height // 4)
                wired = net
            copy.write(line)
    if moved is None or wired is None:
        raise CheckError("found no placed cell or no routed net to move into the keep-out")
    print("moved cell %s and a wire of net %s into the keep-out" % (moved, wired))
    return 0


def judge_targets(arguments):
    settings = tomllib.load(open(arguments.settings, "rb"))
    report = Report()
    measure(report, "engine_skew", lambda: check_skew(report, "engine_skew", arguments.engine_clock, "engine",
                                                      settings["skew"]["engine_ps"]))
    measure(report, "block_skew", lambda: check_skew(report, "block_skew", arguments.block_clock, "block",
                                                     settings["skew"]["block_ps"], settings["skew"]["block_goal_ps"]))
    measure(report, "insertion", lambda: check_insertion(report, arguments.block_clock,
                                                         settings["insertion"]["most_ps"]))
    measure(report, "pps_match", lambda: check_pps(report, arguments.block_clock, settings["pps"]["match_ps"]))
    check_layouts(report, settings, arguments.partition, arguments.engine_layout, arguments.top_layout,
                  arguments.block_clock)
    for path in arguments.block_clock:
        try:
            report.notes.append("%s: %d drivers without parasitics"
                                % (path, number(one(read_figures(path), "unannotated_drivers", path), 0, path, "")))
        except CheckError:
            pass
    return report, "Target checks, limits from %s" % arguments.settings


def judge_flat(arguments):
    report = Report()
    sessions = {}
    for path in arguments.figures:
        try:
            level, corner, mode = session_name(path)
            sessions[(level, corner, mode)] = (path, read_figures(path))
        except CheckError as error:
            report.unmeasured(os.path.basename(path), str(error))
    table = []
    for (level, corner, mode), (path, figures) in sorted(sessions.items()):
        name = "%s_%s_%s" % (level, corner, mode)
        try:
            slack = {key: number(one(figures, key, path), 0, path, key)
                     for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")}
            for check in ("setup", "hold"):
                worst = slack["%s_wns_ps" % check]
                report.add("%s:%s" % (name, check), "%.2f ps" % worst, ">= 0", worst >= 0,
                           "TNS %.2f ps" % slack["%s_tns_ps" % check])
            regions = {}
            for words in figures.get("region", []):
                if len(words) != 6:
                    raise CheckError("unread region line in %s" % path)
                regions[(words[0], words[1])] = None if words[2] == "none" else (float(words[2]), words[5])
            sessions[(level, corner, mode)] = (figures, slack, regions)
        except CheckError as error:
            report.unmeasured(name, str(error))
            sessions[(level, corner, mode)] = None

    # each copy against the engine timed alone in its own constraints
    endpoints = []
    for (level, corner, mode), found in sorted(sessions.items()):
        if level != "block" or found is None:
            continue
        figures, slack, regions = found
        alone = sessions.get(("engine", corner, mode))
        row = [mode, corner] + ["%.2f" % slack[key] for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps",
                                                                 "hold_tns_ps")]
        for check in ("setup", "hold"):
            copies = [value for (region, kind), value in regions.items()
                      if kind == check and region != arguments.top and value is not None]
            own = None
            if alone is not None:
                own = [value for (region, kind), value in alone[2].items() if kind == check and value is not None]
            if not copies or not own:
                row += ["-", "-", "-"]
                report.unmeasured("%s_%s_%s:engine_%s_margin" % (level, corner, mode, check),
                                  "no engine copy or no engine session to compare")
                continue
            worst = min(copies)
            row += ["%.2f" % worst[0], "%.2f" % own[0][0], "%+.2f" % (worst[0] - own[0][0])]
            endpoints.append("%s %s %s: worst copy at %s, engine alone at %s"
                             % (mode, corner, check, worst[1], own[0][1]))
        table.append(row)
    header = ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "copies setup", "alone setup",
              "setup margin", "copies hold", "alone hold", "hold margin"]
    if table:
        width = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
        report.notes.append("Flat block against the engine alone, in ps (margin is the worst copy less the engine "
                            "alone):")
        for row in [header] + table:
            report.notes.append("  ".join(value.rjust(width[column]) for column, value in enumerate(row)))
        report.notes.append("")
        report.notes.extend(endpoints)
    return report, "Flat timing of %s, whole design and each engine copy" % arguments.top


def main():
    parser = argparse.ArgumentParser(description="Judges the target and flat timing figures of the sessions.")
    commands = parser.add_subparsers(dest="command", required=True)
    sdcs = commands.add_parser("sdcs", help="prints the constraint files of a mode of a sign-off configuration")
    sdcs.add_argument("config")
    sdcs.add_argument("mode")
    setting = commands.add_parser("setting", help="prints settings, each named TABLE.KEY")
    setting.add_argument("settings")
    setting.add_argument("keys", nargs="+")
    for name in ("targets", "flat"):
        command = commands.add_parser(name)
        command.add_argument("--summary", required=True)
        command.add_argument("--expect-misses", default=None,
                             help="comma list of checks that must miss, 'all', or 'unmeasured' for an input that "
                                  "can't be read; passes only if they are reported so")
    targets = commands.choices["targets"]
    targets.add_argument("--settings", required=True)
    targets.add_argument("--partition", required=True)
    targets.add_argument("--engine-clock", nargs="+", required=True)
    targets.add_argument("--block-clock", nargs="+", required=True)
    targets.add_argument("--engine-layout", required=True)
    targets.add_argument("--top-layout", required=True)
    flat = commands.choices["flat"]
    flat.add_argument("--top", required=True)
    flat.add_argument("--figures", nargs="+", required=True)
    bad = commands.add_parser("intrude", help="copies a DEF with a cell and a foreign wire in the keep-out")
    bad.add_argument("--settings", required=True)
    bad.add_argument("--def", dest="def_path", required=True)
    bad.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "intrude":
        try:
            return intrude(arguments)
        except (CheckError, OSError, KeyError) as error:
            print("CHECK ERROR: %s" % error)
            return 2
    if arguments.command == "sdcs":
        config = tomllib.load(open(arguments.config, "rb"))
        for mode in config.get("mode", []):
            if mode["name"] == arguments.mode:
                print(" ".join(mode["sdc"]))
                return 0
        print("no mode %s in %s" % (arguments.mode, arguments.config), file=sys.stderr)
        return 2
    if arguments.command == "setting":
        settings = tomllib.load(open(arguments.settings, "rb"))
        values = []
        for name in arguments.keys:
            value = settings
            for key in name.split("."):
                value = value[key]
            values.extend(value if isinstance(value, list) else [value])
        print(" ".join(str(value) for value in values))
        return 0

    try:
        report, title = judge_targets(arguments) if arguments.command == "targets" else judge_flat(arguments)
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print("CHECK ERROR: %s" % error)
        return 2
    failed = report.failed()
    text = report.text(title)
    if arguments.expect_misses is None:
        verdict = "PASS" if not failed else "FAIL: %s" % " ".join(failed)
        passed = not failed
    elif arguments.expect_misses == "unmeasured":
        passed = any(row[3] == "NOT MEASURED" for row in report.rows)
        verdict = "PASS: the cut input was reported as not measured" if passed \
            else "FAIL: every figure read, though an input was cut"
    else:
        expected = [row[0] for row in report.rows] if arguments.expect_misses == "all" \
            else arguments.expect_misses.split(",")
        measured = {row[0]: row[3] for row in report.rows}
        missing = [name for name in expected if measured.get(name) != "FAIL"]
        passed = bool(expected) and not missing
        verdict = "PASS: every expected miss was reported" if passed \
            else "FAIL: not reported as misses: %s" % " ".join(missing)
    text += "\n%s\n" % verdict
    with open(arguments.summary, "w") as summary:
        summary.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
