#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
KINDS = {"recovery": "recovery", "removal": "removal", "clock gating setup": "gating_setup",
         "clock gating hold": "gating_hold"}
PATH_KINDS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal", "gating_setup", "gating_hold")
HEADER = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.$")


class Failure(Exception):
    pass


def kind_of(side, role, at_port):
    return KINDS.get(role) or ("output_" if at_port == "1" else "") + ("setup" if side == "max" else "hold")


def plain(name):
    return name.replace("\\", "")


def read_rows(path):
    if not os.path.exists(path):
        raise Failure("%s is missing" % path)
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or rows[-1] != ["end"]:
        raise Failure("%s is cut short (no end line)" % path)
    return rows


def endpoints(rows):
    """{(side, endpoint): (slack, kind, start)}, the worst row of each."""
    found = {}
    for row in rows:
        if row[0] != "slack":
            continue
        side, role, at_port, value, end, start = row[1:7]
        key = (side, plain(end))
        entry = (float(value), kind_of(side, role, at_port), plain(start))
        if key not in found or entry[0] < found[key][0]:
            found[key] = entry
    return found


def clocks(rows, first_source):
    """{clock: (period in ns, source pins)}. Sign-off's rows hold the master clock ahead of the sources."""
    return {row[1]: (round(float(row[2]), 6), tuple(sorted(plain(source) for source in row[first_source:] if source)))
            for row in rows if row[0] == "clock"}


def setup_warnings(rows):
    """check_setup's findings: {what: set of names}."""
    found, counts, current = {}, {}, None
    for row in rows:
        if row[0] != "setup_check":
            continue
        text = row[1]
        header = HEADER.match(text)
        if header:
            current = header.group(2)
            found[current], counts[current] = set(), int(header.group(1))
        elif current is None or text.startswith("Warning"):
            raise Failure("unparsed check_setup line: %s" % text)
        else:
            found[current].add(plain(text))
    for what, names in found.items():
        if len(names) != counts[what]:
            raise Failure("check_setup counts %d %s and lists %d" % (counts[what], what, len(names)))
    return found


def delayed_ports(sdc_path):
    """Ports that the constraints as sign-off read them give an input or an output delay."""
    if not os.path.exists(sdc_path):
        raise Failure("%s is missing" % sdc_path)
    text = open(sdc_path).read().replace("\\\n", " ")
    found = {"set_input_delay": set(), "set_output_delay": set()}
    for line in text.splitlines():
        command = line.split(" ", 1)[0]
        if command in found:
            found[command].update(plain(name) for name in re.findall(r"\[get_ports \{([^}]*)\}\]", line))
    return found


def signoff_figures(report):
    figures = report.get("figures", {})
    items = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        match = re.match(r"^(-?[\d.eE+-]+) ns", item.get("text", ""))
        if match:
            items[item["name"]] = float(match.group(1))
    return figures, items


def compare(mode, code, signoff_dir, results_dir, tolerance, endpoint_tolerance, figures, items, lines):
    problems = []
    corner = CORNERS[code]
    reference_rows = read_rows(os.path.join(signoff_dir, "timing", mode, code, "sta.tsv"))
    handoff_rows = read_rows(os.path.join(results_dir, "%s_%s.tsv" % (mode, corner)))
    reference, handoff = endpoints(reference_rows), endpoints(handoff_rows)
    if not reference or not handoff:
        raise Failure("%s %s: no timed endpoint in %s" % (mode, code, "the sign-off run" if not reference else "the hand-off session"))

    # Worst setup and hold
    cells = [mode, code]
    for side, word in (("max", "setup"), ("min", "hold")):
        key = "%s_slack_%s_%s_ns" % (word, mode, code)
        if key not in figures:
            raise Failure("report.json has no figure %s" % key)
        ours = min(value for (row_side, _), (value, _, _) in handoff.items() if row_side == side)
        delta = (ours - figures[key]) * 1000
        cells += ["%.3f" % (figures[key] * 1000), "%.3f" % (ours * 1000), "%+.3f" % delta]
        if abs(delta) > tolerance:
            problems.append("%s %s: worst %s %.3f ps against sign-off's %.3f ps" % (mode, code, word, ours * 1000, figures[key] * 1000))

    # Worst of each kind
    for kind in PATH_KINDS:
        name = "%s/%s/%s" % (kind, mode, code)
        ours = [value for (value, row_kind, _) in handoff.values() if row_kind == kind]
        if name not in items and not ours:
            continue
        if name not in items or not ours:
            problems.append("%s: timed %s" % (name, "only in the hand-off session" if ours else "only by sign-off"))
            continue
        if abs(min(ours) - items[name]) * 1000 > endpoint_tolerance:
            problems.append("%s: %.3f ps against sign-off's %.3f ps" % (name, min(ours) * 1000, items[name] * 1000))

    # Every endpoint
    missing = sorted(set(reference) - set(handoff))
    extra = sorted(set(handoff) - set(reference))
    if missing:
        problems.append("%s %s: %d endpoints untimed by the hand-off constraints, e.g. %s" % (mode, code, len(missing), " ".join("%s (%s)" % (end, side) for side, end in missing[:3])))
    if extra:
        problems.append("%s %s: %d endpoints timed only by the hand-off constraints, e.g. %s" % (mode, code, len(extra), " ".join("%s (%s)" % (end, side) for side, end in extra[:3])))
    apart = sorted(((abs(handoff[key][0] - reference[key][0]) * 1000, key) for key in set(reference) & set(handoff)), reverse=True)
    if apart and apart[0][0] > endpoint_tolerance:
        worst, (side, end) = apart[0]
        count = sum(1 for value, _ in apart if value > endpoint_tolerance)
        problems.append("%s %s: %d endpoints differ by more than %.1f ps, most %.3f ps at %s (%s)" % (mode, code, count, endpoint_tolerance, worst, end, side))
    cells += [str(len(reference)), "%.3f" % (apart[0][0] if apart else 0)]
    lines.append("| " + " | ".join(cells) + " |")

    # Clocks
    ours, theirs = clocks(handoff_rows, 3), clocks(reference_rows, 4)
    for name in sorted(set(ours) | set(theirs)):
        if ours.get(name) != theirs.get(name):
            problems.append("%s %s: clock %s is %s in the hand-off constraints and %s at sign-off" % (mode, code, name, ours.get(name, "missing"), theirs.get(name, "missing")))

    # Ports without a delay
    warnings = setup_warnings(handoff_rows)
    delays = delayed_ports(os.path.join(signoff_dir, "timing", mode, code, "effective.sdc"))
    clock_ports = {source for _, sources in theirs.values() for source in sources}
    ports = {row[1]: row[2] for row in reference_rows if row[0] == "port"}
    if not ports:
        raise Failure("%s %s: the sign-off run lists no port" % (mode, code))
    for direction, command, what in (("input", "set_input_delay", "input ports missing set_input_delay"),
                                     ("output", "set_output_delay", "output ports missing set_output_delay")):
        expected = {plain(port) for port, way in ports.items() if way == direction} - delays[command] - clock_ports
        found = warnings.pop(what, set())
        if found != expected:
            odd = sorted(found ^ expected)
            problems.append("%s %s: %s differ from sign-off's constraints: %s" % (mode, code, what, " ".join(odd[:6])))
    for what, names in warnings.items():
        problems.append("%s %s: check_setup finds %d %s: %s" % (mode, code, len(names), what, " ".join(sorted(names)[:4])))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off constraints' slack with a sign-off run's")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--results", required=True, help="folder of the hand-off sessions' MODE_CORNER.tsv")
    parser.add_argument("--modes", default="gen5 gen4 shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--tolerance-ps", type=float, default=1.0, help="for the worst setup and hold of each mode and corner")
    # Each mode and corner has its own hand-off constraints, whose reference
    # registers are picked at that corner alone, as the sign-off picks them,
    # so every endpoint and each kind of check is held to the same bound.
    parser.add_argument("--endpoint-tolerance-ps", type=float, default=1.0, help="for every endpoint and each kind of check")
    args = parser.parse_args()

    lines = ["| mode | corner | setup, sign-off (ps) | setup, hand-off (ps) | difference | hold, sign-off (ps) | hold, hand-off (ps) | difference | endpoints | largest endpoint difference (ps) |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    problems = []
    try:
        report_path = os.path.join(args.signoff, "report.json")
        if not os.path.exists(report_path):
            raise Failure("%s is missing" % report_path)
        figures, items = signoff_figures(json.load(open(report_path)))
        for mode in args.modes.split():
            for code in args.corners.split():
                problems += compare(mode, code, args.signoff, args.results, args.tolerance_ps, args.endpoint_tolerance_ps, figures, items, lines)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        problems.append(str(error))
    print("\n".join(lines))
    for problem in problems:
        print(problem)
    if problems:
        print("VIEWS SLACK FAIL: %d problems" % len(problems))
        return 1
    print("VIEWS SLACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
