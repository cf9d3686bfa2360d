#!/usr/bin/env python3
import argparse
import re
import sys


class CheckError(Exception):
    pass


def read_figures(path):
    """Clocks, group slacks, endpoint slacks and unconstrained endpoints of one session's figure file."""
    try:
        lines = [line.split() for line in open(path).read().splitlines() if line.strip()]
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if not lines or lines[-1] != ["complete"]:
        raise CheckError("%s is cut short" % path)
    figures = {"clock": {}, "group": {}, "endpoint": {}, "unconstrained": None, "unconstrained_pin": set()}
    try:
        for words in lines[:-1]:
            key = words[0]
            if key == "clock" and len(words) == 4:
                figures["clock"][words[1]] = (words[2], words[3])
            elif key == "group" and len(words) == 4:
                figures["group"][(words[1], words[2])] = float(words[3])
            elif key == "endpoint" and len(words) == 5:
                figures["endpoint"][(words[1], words[2], words[3])] = float(words[4])
            elif key == "unconstrained" and len(words) == 2:
                figures["unconstrained"] = int(words[1])
            elif key == "unconstrained_pin" and len(words) == 2:
                figures["unconstrained_pin"].add(words[1])
            else:
                raise ValueError
    except ValueError:
        raise CheckError("unread line in %s: %s" % (path, " ".join(words)))
    if not figures["clock"] or not figures["group"] or not figures["endpoint"] or figures["unconstrained"] is None:
        raise CheckError("%s lacks clocks, group slacks, endpoint slacks or the unconstrained count" % path)
    return figures


def compare_slacks(project, handoff, what, tolerance):
    """Differences between two slack tables as text, and the largest difference with its key."""
    faults = []
    only_project = sorted(set(project) - set(handoff))
    only_handoff = sorted(set(handoff) - set(project))
    if only_project:
        faults.append("%d %s only under the project's constraints, first %s" % (len(only_project), what,
                                                                               " ".join(only_project[0])))
    if only_handoff:
        faults.append("%d %s only under the hand-off constraints, first %s" % (len(only_handoff), what,
                                                                              " ".join(only_handoff[0])))
    largest = (0.0, None)
    over = 0
    for key in set(project) & set(handoff):
        difference = abs(project[key] - handoff[key])
        if difference > largest[0]:
            largest = (difference, key)
        if difference > tolerance:
            over += 1
    if over:
        faults.append("%d %s differ by more than %.2f ps, the most by %.4f ps at %s" % (over, what, tolerance,
                                                                                        largest[0],
                                                                                        " ".join(largest[1])))
    return faults, largest


def compare(name, project_path, handoff_path, tolerance):
    """Summary lines of one mode and corner, and whether it times the same."""
    project = read_figures(project_path)
    handoff = read_figures(handoff_path)
    faults = []
    if project["clock"] != handoff["clock"]:
        changed = sorted(set(project["clock"].items()) ^ set(handoff["clock"].items()))
        faults.append("clocks differ: %s" % ", ".join("%s %s %s" % (clock, *edges) for clock, edges in changed))
    group_faults, group_largest = compare_slacks(project["group"], handoff["group"], "path group slacks", tolerance)
    endpoint_faults, endpoint_largest = compare_slacks(project["endpoint"], handoff["endpoint"], "endpoint slacks",
                                                       tolerance)
    faults += group_faults + endpoint_faults
    if project["unconstrained"] != handoff["unconstrained"] or \
            project["unconstrained_pin"] != handoff["unconstrained_pin"]:
        faults.append("unconstrained endpoints: %d under the project's constraints, %d under the hand-off's" %
                      (project["unconstrained"], handoff["unconstrained"]))
    worst = {}
    for (check, group), slack in project["group"].items():
        worst.setdefault(check, []).append("%s %.2f" % (group, slack))
    lines = ["%s: %d clocks, %d path groups (largest difference %.4f ps), %d endpoint slacks (largest difference "
             "%.4f ps%s), %d and %d unconstrained endpoints" %
             (name, len(project["clock"]), len(project["group"]), group_largest[0], len(project["endpoint"]),
              endpoint_largest[0], ", at " + " ".join(endpoint_largest[1]) if endpoint_largest[1] else "",
              project["unconstrained"], handoff["unconstrained"])]
    for check in ("setup", "hold"):
        lines.append("  %s worst slack, ps: %s" % (check, ", ".join(worst.get(check, []))))
    lines += ["  DIFFERS: " + fault for fault in faults]
    return lines, not faults


# a command that reads another file, a file name by its extension, or an absolute path
OUTSIDE = re.compile(r"(^|[\s\[;])(source|read_sdc|read_liberty|package|load|open|exec|file)\s"
                     r"|\.(tcl|sdc|lib|lef|spef|odb|def|db)\b"
                     r"|(^|[\s{\"\[])/[A-Za-z]")


def contained(path):
    """Lines of a hand-off constraint file that read or name another file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if "create_clock" not in text:
        raise CheckError("%s creates no clock" % path)
    return ["%s:%d: %s" % (path, number, line.strip())
            for number, line in enumerate(text.splitlines(), 1) if OUTSIDE.search(line)]


def main():
    parser = argparse.ArgumentParser(description="hand-off constraints against the project's, in the same sessions")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("NAME", "PROJECT", "HANDOFF"),
                        help="figure files of one mode and corner under each set of constraints")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--handoff-sdc", nargs="*", default=[], help="hand-off files that must stand alone")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--expect-differences", action="store_true",
                        help="a bad input: every pair must differ, and the check then passes")
    arguments = parser.parse_args()

    lines = []
    same = []
    for name, project_path, handoff_path in arguments.pair:
        try:
            pair_lines, pair_same = compare(name, project_path, handoff_path, arguments.tolerance_ps)
        except CheckError as error:
            pair_lines, pair_same = ["%s: NOT MEASURED: %s" % (name, error)], None
        lines += pair_lines
        same.append(pair_same)

    outside = []
    for path in arguments.handoff_sdc:
        try:
            outside += contained(path)
        except CheckError as error:
            outside.append(str(error))
    lines += ["READS OR NAMES ANOTHER FILE: " + line for line in outside]

    if None in same:
        verdict = "VIEWS SDC FAIL: a session was not measured"
    elif arguments.expect_differences:
        verdict = "VIEWS SDC BAD INPUT CAUGHT" if not any(same) and not outside else \
            "VIEWS SDC FAIL: a bad input timed the same as the project's constraints"
    elif all(same) and not outside:
        verdict = "VIEWS SDC PASS: within %.2f ps" % arguments.tolerance_ps
    else:
        verdict = "VIEWS SDC FAIL"
    lines.append(verdict)
    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith(("VIEWS SDC PASS", "VIEWS SDC BAD INPUT CAUGHT")) else 1


if __name__ == "__main__":
    sys.exit(main())
