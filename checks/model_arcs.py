#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import os
import re
import sys
import tomllib

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []


def words(text):
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def read_liberty(path):
    """The library as nested groups; complex attributes keep their values as a list."""
    tokens = list(words(open(path).read()))
    root, stack, at = Group("file", []), [], 0
    current = root
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            current = stack.pop()
            at += 1
        elif tokens[at + 1] == ":":
            end = tokens.index(";", at)
            current.attributes[token] = " ".join(tokens[at + 2:end])
            at = end + 1
        elif tokens[at + 1] == "(":
            close = tokens.index(")", at)
            values = [value for value in tokens[at + 2:close] if value != ","]
            if tokens[close + 1] == "{":
                group = Group(token, values)
                current.groups.append(group)
                stack.append(current)
                current = group
                at = close + 2
            else:
                current.attributes[token] = values
                at = close + 2 if tokens[close + 1] == ";" else close + 1
        else:
            raise Failure("%s: unparsed Liberty near %s" % (path, " ".join(tokens[at:at + 4])))
    if stack:
        raise Failure("%s: unclosed group" % path)
    return root


def numbers(values):
    return [[float(x) for x in row.split(",")] for row in values]


def lookup(table, template, axes):
    """The table's value at the named axes, linear between its points and held at its ends."""
    variables = [template.attributes.get("variable_%d" % n) for n in (1, 2) if "variable_%d" % n in template.attributes]
    indexes = [numbers(table.attributes.get("index_%d" % n) or template.attributes["index_%d" % n])[0] for n in range(1, len(variables) + 1)]
    values = numbers(table.attributes["values"])

    def place(index, value):
        value = min(max(value, index[0]), index[-1])
        upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        span = index[upper] - index[upper - 1]
        return upper - 1, upper, (value - index[upper - 1]) / span if span else 0.0

    if len(variables) == 1:
        low, high, share = place(indexes[0], axes[variables[0]])
        row = values[0]
        return row[low] + share * (row[high] - row[low])
    low1, high1, share1 = place(indexes[0], axes[variables[0]])
    low2, high2, share2 = place(indexes[1], axes[variables[1]])
    near = values[low1][low2] + share2 * (values[low1][high2] - values[low1][low2])
    far = values[high1][low2] + share2 * (values[high1][high2] - values[high1][low2])
    return near + share1 * (far - near)


def first_entry(entries, name, mode, key):
    for entry in entries:
        if key in entry and mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
            return entry
    return None


def read_context(path):
    if not os.path.exists(path):
        raise Failure("%s is missing" % path)
    arrivals, slews = {}, {}
    for line in open(path):
        row = line.split()
        if row[0] == "arrival":
            arrivals[row[1]] = (float(row[3]), float(row[4]))
        elif row[0] == "slew":
            slews[row[1]] = max(float(row[2]), float(row[3]))
        else:
            raise Failure("%s: unparsed line %s" % (path, line.strip()))
    return arrivals, slews


def read_constraints(path):
    """Each port's delay clock, each output's load and the port that each clock comes from."""
    if not os.path.exists(path):
        raise Failure("%s is missing" % path)
    clocks, loads, sources = {}, {}, {}
    for line in open(path):
        clock = re.match(r"create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]", line)
        generated = re.match(r"create_generated_clock -name (\S+) -source \[get_ports \{([^}]+)\}\]", line)
        if clock or generated:
            sources[(clock or generated).group(1)] = (clock or generated).group(2)
            continue
        port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
        if not port:
            continue
        name = port.group(1).replace("\\", "")
        if line.startswith(("set_input_delay", "set_output_delay")):
            clocks[name] = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
        elif line.startswith("set_load"):
            loads[name] = float(re.search(r"-pin_load (\S+)", line).group(1))
    return clocks, loads, sources


def check(mode, corner, views, limits, rows):
    model = read_liberty(os.path.join(views, "durban_cmb_%s_%s.lib" % (mode, corner)))
    library = model.groups[0]
    templates = {group.names[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Failure("%s %s: the model holds %d cells" % (mode, corner, len(cells)))
    pins = {}
    for group in cells[0].groups:
        for pin in [group] if group.kind == "pin" else group.groups if group.kind == "bus" else []:
            if pin.kind == "pin":
                pin.attributes.setdefault("direction", group.attributes.get("direction"))
                pins[pin.names[0]] = pin
    arrivals, slews = read_context(os.path.join(views, "model", "%s_%s_context.tsv" % (mode, corner)))
    clocks, loads, sources = read_constraints(os.path.join(views, "durban_cmb_%s_%s.sdc" % (mode, corner)))
    clock_entries = limits["timing"]["clock"]
    port_entries = limits["timing"]["port"]
    worst, unbudgeted, crossing, problems = {}, [], {}, []

    for name, pin in sorted(pins.items()):
        direction = pin.attributes.get("direction")
        arcs = [group for group in pin.groups if group.kind == "timing"]
        key = "input" if direction == "input" else "output"
        entry = first_entry(port_entries, name, mode, key + "_pct") or first_entry(port_entries, name, mode, key + "_ns")
        checked = [arc for arc in arcs if re.match(r"(setup|hold)_|(rising|falling)_edge", arc.attributes.get("timing_type", ""))]
        if pin.attributes.get("clock") == "true" or not checked:
            continue
        if entry is None:
            unbudgeted.append(name)
            continue
        if name not in clocks:
            problems.append("%s %s: %s has a budget but no delay in the hand-off constraints" % (mode, corner, name))
            continue

        clock = clocks[name]
        period = first_entry(clock_entries, clock, mode, "period_ns")
        uncertainty = first_entry(clock_entries, clock, mode, "uncertainty_ns")
        if period is None or uncertainty is None or clock not in arrivals:
            raise Failure("%s %s: no period, uncertainty or arrival for clock %s" % (mode, corner, clock))
        period = period["period_ns"] * 1000
        hold_uncertainty, setup_uncertainty = (value * 1000 for value in uncertainty["uncertainty_ns"])
        low, high = (entry[key + "_pct"][n] * period / 100 if key + "_pct" in entry else entry[key + "_ns"][n] * 1000 for n in (0, 1))
        early, late = arrivals[clock]
        group = "%s %ss" % ("/".join(entry["name"]), key)

        for arc in checked:
            kind = arc.attributes["timing_type"]
            related = arc.attributes.get("related_pin")
            if related != sources.get(clock):
                # The port's paths to this clock are a crossing, which the
                # constraints bound with set_max_delay and keep from hold.
                # The model carries no -to exception, so it times them as
                # if both ends shared a clock.
                crossing.setdefault((related, clock), set()).add(name)
                continue
            if related not in slews:
                raise Failure("%s %s: %s has an arc from %s, which has no slew" % (mode, corner, name, related))
            tables = [table for table in arc.groups if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                raise Failure("%s %s: an arc of %s holds no table" % (mode, corner, name))
            axes = {"related_pin_transition": slews[related], "input_net_transition": slews[related],
                    "constrained_pin_transition": slews.get(name, 0.0), "total_output_net_capacitance": loads.get(name, 0.0)}
            values = [lookup(table, templates[table.names[0]], axes) for table in tables]
            # Times count from the clock's edge at its port. The budgets count
            # from the mean arrival at the registers, which the reference pin
            # stands for: late where it launches, early where it captures.
            if kind.startswith("setup"):
                side, rule, value, limit = "setup", "at most", max(values), period - high - setup_uncertainty - late
            elif kind.startswith("hold"):
                side, rule, value, limit = "hold", "at most", max(values), early + low - hold_uncertainty
            elif "sdf_cond" in arc.attributes:
                side, rule, value, limit = "hold", "at least", min(values), late - low + hold_uncertainty
            else:
                side, rule, value, limit = "setup", "at most", max(values), period + early - high - setup_uncertainty
            margin = limit - value if rule == "at most" else value - limit
            if (group, side) not in worst or margin < worst[(group, side)][0]:
                worst[(group, side)] = (margin, name, value, rule, limit)
            if margin < 0:
                problems.append("%s %s: %s %s arc of %.1f ps, which must be %s %.1f ps" % (mode, corner, name, side, value, rule, limit))

    if not worst:
        raise Failure("%s %s: no port arc was checked" % (mode, corner))
    for (group, side), (margin, name, value, rule, limit) in sorted(worst.items()):
        rows.append("| %s | %s | %s | %s | %s | %.1f | %s %.1f | %.1f |" % (mode, corner, group, side, name, value, rule, limit, margin))
    for (related, clock), names in sorted(crossing.items()):
        rows.append("| %s | %s | arcs from %s on ports timed on %s, a crossing, not checked: %d ports (%s) |" % (mode, corner, related, clock, len(names), " ".join(sorted(names))))
    if unbudgeted:
        rows.append("| %s | %s | no budget, not checked: %s |" % (mode, corner, " ".join(unbudgeted)))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the timing models' port arcs against the port budgets")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--limits", required=True, help="the locked limits, with [[timing.clock]] and [[timing.port]]")
    parser.add_argument("--modes", default="gen5 gen4")
    parser.add_argument("--corners", default="slow fast")
    args = parser.parse_args()

    rows = ["| mode | corner | ports | check | worst port | arc (ps) | allowed (ps) | margin (ps) |"]
    problems = []
    try:
        limits = tomllib.load(open(args.limits, "rb"))
        for mode in args.modes.split():
            for corner in args.corners.split():
                problems += check(mode, corner, args.views, limits, rows)
    except (Failure, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        problems.append(str(error))
    print("\n".join(rows))
    for problem in problems:
        print(problem)
    if problems:
        print("MODEL ARCS FAIL: %d problems" % len(problems))
        return 1
    print("MODEL ARCS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
