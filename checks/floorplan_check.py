#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

ROTATED = {"E", "W", "FE", "FW"}
PINS_WEST_EDGE = {"N", "FS"}
DATA_MACRO_MIN_CHANNEL = 10.0
MACRO_ROW_TOLERANCE = 0.001
STACK_GAP = 0.1                             # um between a stacked pair, the M4 spacing of wide metal and a track

PIN_SIDES = {
    "west": ["tl_*", "pclk5", "pclk4", "rate_gen5", "hrst_n"],
    "east": ["axs_*", "axm_*", "db_*", "pf_*", "fclk", "frst_n"],
    "north": ["por_n", "tclk", "test_mode", "scan_*"],
}
PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}}
NORTH_GROUPS = {
    "west": (["tl_rq_*"], ["tl_cpl_*"]),
    "east": (["axs_aw*", "axs_w*", "axs_ar*", "db_*"], ["axs_r*", "axs_b*", "axm_*", "pf_*"]),
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

SPARE_NAME = re.compile(r"^spare_(\d{2})_(\d{2})_([a-z0-9]+)_(\d+)$")
SPARE_SETTINGS = ["spare_columns", "spare_rows", "spare_cells", "spare_tie_cell", "spare_ties", "spare_reach"]
ROW_POINT_STEP = 1.0                        # um between sampled row points


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
                elif pin and words == ["END", pin]:
                    pin = None
    return directions


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    if not start:
        return []
    end = text.index("END %s" % section, start.end())
    return [s.strip() for s in text[start.end():end].split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4), place.group(1))
        components[unescape(words[1])] = (words[2], location)
    design["components"] = components

    pins = {}
    port_directions = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if direction:
            port_directions[name] = direction.group(1)
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not place:
            pins[name] = None
            continue
        pins[name] = (layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units)
    design["pins"] = pins
    design["port_directions"] = port_directions

    nets = {}
    wire_layers = {}
    for statement in statements(text, "NETS"):
        words = statement.split()
        name = unescape(words[1])
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets[name] = [(unescape(a), unescape(b)) for a, b in connections]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        if layers:
            wire_layers[name] = layers
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print("%s  %s" % ("ok  " if condition else "FAIL", message))
        if not condition:
            self.failures += 1
        return condition


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def check_outline(check, design, settings):
    rows = design["rows"]
    if not check.expect(bool(rows), "the DEF has placement rows"):
        return None
    row_height = float(settings["row_height"])
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    print("      die %.3f x %.3f um, core %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1], width, height))
    aspect = float(settings["aspect_ratio"])
    check.expect(abs(width / height - aspect) < 0.02, "core width over height %.3f, target %.2f" % (width / height, aspect))
    return core


def check_utilization(check, design, sizes, core, stage, settings):
    area = 0.0
    missing = set()
    for master, _ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
        else:
            missing.add(master)
    check.expect(not missing, "every master has a LEF size%s" % (": missing " + ", ".join(sorted(missing)) if missing else ""))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target = 100.0 * float(settings["target_utilization"])
    if stage == "floorplan":
        check.expect(abs(utilization - target) <= 2.0,
                     "starting utilization %.1f%% (cells with scan flops, taps, macros), target %.0f%% +-2" % (utilization, target))
    else:
        check.expect(target <= utilization <= target + 12.0,
                     "placed utilization %.1f%%, between %.0f%% and %.0f%%" % (utilization, target, target + 12.0))


def check_macros(check, design, sizes, core, settings):
    macros = {}
    for name, (master, location) in design["components"].items():
        match = re.search(r"u_bank([0-3])\W+u_(data|valid)\W+u_macro$", name)
        if master in (settings["data_macro"], settings["valid_macro"]):
            if not check.expect(match is not None, "macro %s belongs to a bank" % name):
                continue
            bank, kind = int(match.group(1)), match.group(2)
            expected = settings["data_macro"] if kind == "data" else settings["valid_macro"]
            check.expect(master == expected, "%s is a %s" % (name, expected))
            macros[(kind, bank)] = (name, master, location)
    if not check.expect(len(macros) == 8, "eight bank macros found (%d)" % len(macros)):
        return

    boxes = {}
    for key, (name, master, location) in sorted(macros.items()):
        if not check.expect(location is not None and location[3] in ("FIXED", "FIRM"), "%s is placed and fixed" % name):
            return
        x, y, orient, _ = location
        check.expect(orient not in ROTATED, "%s is %s, mirrored at most, never rotated" % (name, orient))
        check.expect(orient in PINS_WEST_EDGE, "%s keeps its pins on the west edge (%s)" % (name, orient))
        width, height = sizes[master]
        boxes[key] = (x, y, x + width, y + height)

    south = core[1]
    data = [boxes[("data", bank)] for bank in range(4)]
    check.expect(all(abs(box[1] - south) < MACRO_ROW_TOLERANCE for box in data),
                 "data macros stand flush with the south edge of the core")
    check.expect(all(data[i][2] <= data[i + 1][0] for i in range(3)), "data macros in bank order west to east")
    for low, high, west, east in ((0, 1, 0, 1), (2, 3, 2, 3)):
        lower, upper = boxes[("valid", low)], boxes[("valid", high)]
        # The mirrored upper macro stands off the lower one by the spacing of wide M4
        check.expect(abs(lower[0] - upper[0]) < MACRO_ROW_TOLERANCE and abs(lower[1] - south) < MACRO_ROW_TOLERANCE
                     and 0 <= upper[1] - lower[3] < STACK_GAP,
                     "byte-valid macros of banks %d and %d stacked in one column on the south edge" % (low, high))
        check.expect(data[west][2] <= lower[0] and lower[2] <= data[east][0],
                     "byte-valid column of banks %d/%d stands between data macros %d and %d" % (low, high, west, east))

    # Channel west of every macro, and a logic column at each end of the row
    ordered = sorted(boxes.values(), key=lambda box: (box[0], box[1]))
    edges = [core[0]] + sorted({box[2] for box in ordered})
    for key, box in sorted(boxes.items()):
        west_neighbour = max([e for e in edges if e <= box[0] + MACRO_ROW_TOLERANCE])
        channel = box[0] - west_neighbour
        check.expect(channel >= DATA_MACRO_MIN_CHANNEL - MACRO_ROW_TOLERANCE,
                     "%s macro of bank %d faces a channel of %.2f um" % (key[0], key[1], channel))
    east_column = core[2] - max(box[2] for box in ordered)
    check.expect(east_column >= DATA_MACRO_MIN_CHANNEL, "logic column east of the macro row, %.2f um" % east_column)

    # Keep-out: no row and no standard cell within the halo
    halo = float(settings["macro_halo"])
    row_height = float(settings["row_height"])
    intruding_rows = 0
    for row in design["rows"]:
        for box in boxes.values():
            if row[0] < box[2] + halo - 0.01 and row[2] > box[0] - halo + 0.01 and \
               row[1] + row_height > box[1] - halo + 0.01 and row[1] < box[3] + halo - 0.01:
                intruding_rows += 1
    check.expect(intruding_rows == 0, "no row within %.2f um of a macro (%d)" % (halo, intruding_rows))
    intruding_cells = []
    for name, (master, location) in design["components"].items():
        if location is None or master not in sizes or name in [m[0] for m in macros.values()]:
            continue
        width, height = sizes[master]
        x, y = location[0], location[1]
        for box in boxes.values():
            if x < box[2] + halo - 0.01 and x + width > box[0] - halo + 0.01 and \
               y < box[3] + halo - 0.01 and y + height > box[1] - halo + 0.01:
                intruding_cells.append(name)
    check.expect(not intruding_cells, "no cell inside a macro keep-out%s" %
                 (": " + ", ".join(intruding_cells[:5]) if intruding_cells else ""))


def check_pins(check, design):
    die = design["die"]
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin is None]
    check.expect(not unplaced, "every port is placed%s" % (": " + ", ".join(unplaced[:5]) if unplaced else ""))
    sides = {"west": [], "east": [], "north": []}
    sideless = []
    for name, pin in pins.items():
        if pin is None:
            continue
        side = next((s for s, patterns in PIN_SIDES.items() if matches(name, patterns)), None)
        if side is None:
            sideless.append(name)
        else:
            sides[side].append(name)
    check.expect(not sideless, "every port belongs to a side%s" % (": not " + ", ".join(sideless[:5]) if sideless else ""))
    for side, names in sides.items():
        wrong_edge = []
        wrong_layer = []
        for name in names:
            layer, x, y = pins[name]
            edge = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0, "north": abs(y - die[3]) < 1.0}[side]
            if not edge:
                wrong_edge.append(name)
            if layer not in PIN_LAYERS[side]:
                wrong_layer.append("%s on %s" % (name, layer))
        check.expect(not wrong_edge, "%d %s ports on the %s edge%s" % (len(names), side, side,
                     ": off " + ", ".join(wrong_edge[:5]) if wrong_edge else ""))
        check.expect(not wrong_layer, "%s ports on %s%s" % (side, "/".join(sorted(PIN_LAYERS[side])),
                     ": " + ", ".join(wrong_layer[:5]) if wrong_layer else ""))
    for side, (upper, lower) in NORTH_GROUPS.items():
        upper_y = [pins[n][2] for n in sides[side] if matches(n, upper)]
        lower_y = [pins[n][2] for n in sides[side] if matches(n, lower)]
        if check.expect(upper_y and lower_y, "%s edge has both port groups" % side):
            check.expect(min(upper_y) > max(lower_y), "%s edge: %s north of %s" % (side, " ".join(upper), " ".join(lower)))


def check_layers(check, design, settings):
    low, high = settings["signal_layers"].split("-")
    check.expect(layer_index("M1") <= layer_index(low) <= layer_index(high) <= layer_index("M7"),
                 "signal routing layers %s-%s lie within M1-M7" % (low, high))
    high_pins = [n for n, p in design["pins"].items() if p and layer_index(p[0]) > layer_index("M7")]
    check.expect(not high_pins, "no signal port above M7")
    high_wires = [n for n, layers in design["wire_layers"].items() if any(layer_index(l) > layer_index("M7") for l in layers)]
    check.expect(not high_wires, "no signal wire above M7 (%d routed nets)" % len(design["wire_layers"]))


def cell_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def spare_kind(master):
    return cell_name(master).lower()


def read_spare_settings(settings):
    columns = int(settings["spare_columns"])
    rows = int(settings["spare_rows"])
    words = settings["spare_cells"].split()
    if not words or len(words) % 2:
        raise ValueError("spare_cells must hold pairs of master and count")
    kinds = {}
    for master, count in zip(words[0::2], words[1::2]):
        kind = spare_kind(master)
        if kind in kinds or kind == "tie":
            raise ValueError("spare kind %s is given twice" % kind)
        kinds[kind] = (master, int(count))
    kinds["tie"] = (settings["spare_tie_cell"], int(settings["spare_ties"]))
    if columns < 1 or rows < 1 or any(count < 1 for _, count in kinds.values()):
        raise ValueError("spare grid and counts must be positive")
    return columns, rows, kinds, float(settings["spare_reach"])


def cell_centre(location, size):
    x, y, orient, _ = location
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2.0, y + height / 2.0


def farthest_on_row(y, xs, clusters):
    """Largest distance from points (x, y), x ascending, to the nearest
    cluster. The squared distance to each cluster is x^2 plus a line in x,
    so the nearest cluster follows the lower envelope of those lines."""
    lines = sorted((cx, cx * cx + (y - cy) ** 2, key) for key, (cx, cy) in clusters.items())
    hull = []
    for cx, intercept, key in lines:
        slope = -2.0 * cx
        if hull and hull[-1][0] == slope:
            continue
        while len(hull) >= 2:
            (m1, b1, _), (m2, b2, _) = hull[-2], hull[-1]
            if (intercept - b1) * (m1 - m2) <= (b2 - b1) * (m1 - slope):
                hull.pop()
            else:
                break
        hull.append((slope, intercept, key))
    worst = (-1.0, None, None)
    index = 0
    for x in xs:
        while index + 1 < len(hull) and hull[index + 1][0] * x + hull[index + 1][1] <= hull[index][0] * x + hull[index][1]:
            index += 1
        slope, intercept, key = hull[index]
        distance = max(0.0, x * x + slope * x + intercept) ** 0.5
        if distance > worst[0]:
            worst = (distance, x, key)
    return worst


# Spare gates that a change at a row point finds within CHANGE_RADIUS, on
# every sixth row at CHANGE_STEP, for the plan's figures; not judged.
CHANGE_RADIUS = 30.0
CHANGE_GATES = 50
CHANGE_STEP = 3.0


def report_change_reach(design, spares, components, sizes, macros, row_height):
    gates = [cell_centre(components[n][1], sizes[components[n][0]]) for n in spares
             if SPARE_NAME.match(n).group(3) != "tie" and components[n][1] is not None]
    counts = []
    for x_low, y_low, x_high, _ in design["rows"][::6]:
        y = y_low + row_height / 2.0
        x = x_low
        while x < x_high:
            if not any(box[0] < x < box[2] and box[1] < y < box[3] for box in macros):
                counts.append(sum(1 for gx, gy in gates if (gx - x) ** 2 + (gy - y) ** 2 <= CHANGE_RADIUS ** 2))
            x += CHANGE_STEP
    if not counts:
        return
    counts.sort()
    share = sum(1 for c in counts if c >= CHANGE_GATES) / len(counts)
    print("      spare gates within %.0f um of a row point: at least %d, %d at the 5th percentile, %d at the median, "
          "%d or more at %.1f%% of %d points" % (CHANGE_RADIUS, counts[0], counts[len(counts) // 20], counts[len(counts) // 2],
                                                  CHANGE_GATES, 100.0 * share, len(counts)))


def plural(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


def read_spares_used(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                names.append(words[0])
    return names


def check_spares(check, design, sizes, directions, settings, spares_used=None, used_path=None):
    missing = [k for k in SPARE_SETTINGS if k not in settings]
    if not check.expect(not missing, "settings hold the spare cell grid%s" % (": missing " + ", ".join(missing) if missing else "")):
        return
    try:
        columns, rows, kinds, reach = read_spare_settings(settings)
    except ValueError as error:
        check.expect(False, "spare cell settings read: %s" % error)
        return
    unknown = sorted({master for master, _ in kinds.values() if master not in sizes or master not in directions})
    if not check.expect(not unknown, "every spare master has a LEF view%s" % (": missing " + ", ".join(unknown) if unknown else "")):
        return
    components = design["components"]

    # COUNTS
    expected = {"spare_%02d_%02d_%s_%d" % (column, row, kind, index)
                for column in range(columns) for row in range(rows)
                for kind, (_, count) in kinds.items() for index in range(count)}
    found = {name for name in components if name.startswith("spare_")}
    counts = dict.fromkeys(kinds, 0)
    for name in found & expected:
        counts[SPARE_NAME.match(name).group(3)] += 1
    short = ["%s %d of %d" % (kind, counts[kind], count * columns * rows)
             for kind, (_, count) in kinds.items() if counts[kind] != count * columns * rows]
    absent = sorted(expected - found)
    stray = sorted(found - expected)
    gates = sum(count for kind, (_, count) in kinds.items() if kind != "tie") * columns * rows
    detail = []
    if short:
        detail.append(", ".join(short))
    if absent:
        detail.append("%d missing, first %s" % (len(absent), absent[0]))
    if stray:
        detail.append("%d outside the scheme, first %s" % (len(stray), stray[0]))
    check.expect(not detail, "%d spare gates of %d kinds and %d tie cells in %d x %d clusters%s" %
                 (gates, len(kinds) - 1, kinds["tie"][1] * columns * rows, columns, rows,
                  ": " + "; ".join(detail) if detail else ""))

    # PLACEMENT AND MASTERS
    spares = sorted(found & expected)
    unplaced = [n for n in spares if components[n][1] is None or components[n][1][3] not in ("PLACED", "FIXED")]
    wrong = ["%s is %s" % (n, components[n][0]) for n in spares if components[n][0] != kinds[SPARE_NAME.match(n).group(3)][0]]
    check.expect(spares and not unplaced and not wrong, "%d spare cells placed, each on the master its name gives%s" %
                 (len(spares), "".join([": %d unplaced, first %s" % (len(unplaced), unplaced[0]) if unplaced else "",
                                         "; " + ", ".join(wrong[:3]) if wrong else ""])))

    # REACH
    # A cluster stands at the mean of its cells' centres. Row points are
    # taken along the middle of every row, off the macros.
    members = {}
    for name in spares:
        master, location = components[name]
        if location is not None and master in sizes:
            match = SPARE_NAME.match(name)
            members.setdefault("%s_%s" % (match.group(1), match.group(2)), []).append(cell_centre(location, sizes[master]))
    clusters = {key: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                for key, points in members.items()}
    macros = []
    for name, (master, location) in components.items():
        if master in (settings["data_macro"], settings["valid_macro"]) and location is not None:
            x, y, orient, _ = location
            width, height = sizes[master]
            if orient in ROTATED:
                width, height = height, width
            macros.append((x, y, x + width, y + height))
    row_height = float(settings["row_height"])
    worst = (-1.0, None, None, None)
    points = 0
    if clusters:
        for x_low, y_low, x_high, _ in design["rows"]:
            y = y_low + row_height / 2.0
            steps = max(1, int(round((x_high - x_low) / ROW_POINT_STEP)))
            xs = [x_low + (x_high - x_low) * k / steps for k in range(steps + 1)]
            blocking = [box for box in macros if box[1] < y < box[3]]
            if blocking:
                xs = [x for x in xs if not any(box[0] < x < box[2] for box in blocking)]
            if not xs:
                continue
            points += len(xs)
            distance, x, key = farthest_on_row(y, xs, clusters)
            if distance > worst[0]:
                worst = (distance, x, y, key)
    if worst[3] is None:
        check.expect(False, "every row point within %.1f um of a spare cluster: %d clusters, %d row points" %
                     (reach, len(clusters), points))
    else:
        check.expect(worst[0] <= reach, "every row point within %.1f um of a spare cluster: farthest %.1f um at (%.1f, %.1f) from cluster %s" %
                     (reach, worst[0], worst[1], worst[2], worst[3]))
        print("      %d clusters, %d row points sampled" % (len(clusters), points))
        report_change_reach(design, spares, components, sizes, macros, row_height)

    # CONNECTIONS
    # A spare is left while every input sits on a net that a tie cell of its
    # own cluster drives alone and its output reaches no load. Any other spare
    # gate counts as used by a metal fix.
    net_of_pin = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
    nets = design["nets"]
    ports = design.get("port_directions", {})

    def drives(instance, pin):
        if instance == "PIN":
            return ports.get(pin, "INPUT") in ("INPUT", "INOUT")
        master = components.get(instance, ("", None))[0]
        return directions.get(master, {}).get(pin) in ("OUTPUT", "INOUT")

    def drivers_of(net):
        return [(i, p) for i, p in nets.get(net, []) if drives(i, p)]

    def spare_gate(instance):
        match = SPARE_NAME.match(instance)
        return match is not None and match.group(3) != "tie"

    def cluster_of(instance):
        match = SPARE_NAME.match(instance)
        return "%s_%s" % (match.group(1), match.group(2))

    def tie_driving(net):
        drivers = drivers_of(net)
        if len(drivers) == 1 and SPARE_NAME.match(drivers[0][0]) and not spare_gate(drivers[0][0]):
            return drivers[0][0]
        return None

    gates = [n for n in spares if spare_gate(n)]
    tie_cells = [n for n in spares if not spare_gate(n)]
    left_faults = {}
    tied = 0
    for name in gates:
        faults = []
        inputs_tied = 0
        for pin, direction in sorted(directions.get(components[name][0], {}).items()):
            net = net_of_pin.get((name, pin))
            if direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    faults.append("%s/%s drives %s" % (name, pin, net))
                continue
            tie = tie_driving(net) if net else None
            if tie and cluster_of(tie) == cluster_of(name):
                inputs_tied += 1
            else:
                faults.append("%s/%s on %s" % (name, pin, net or "no net"))
        if faults:
            left_faults[name] = faults
        else:
            tied += inputs_tied
    used = set(left_faults)

    # LIST OF USED SPARES
    listed = set()
    if spares_used is not None:
        counted = {}
        for name in spares_used:
            counted[name] = counted.get(name, 0) + 1
        gate_names = set(gates)
        strange = [n for n in counted if n not in gate_names]
        repeated = [n for n, count in counted.items() if count > 1]
        detail = "".join(["; no spare gate: " + ", ".join(strange[:5]) if strange else "",
                          "; repeated: " + ", ".join(repeated[:5]) if repeated else ""])
        check.expect(not strange and not repeated, "%s names %s, each once%s" % (used_path, plural(len(counted), "spare gate"), detail))
        listed = set(counted) - set(strange)

    unlisted = sorted(used - listed)
    faults = [fault for name in unlisted for fault in left_faults[name]]
    if spares_used is None:
        check.expect(spares and not faults, "%d spare gate inputs tied to their own cluster's tie cells, no spare output loaded%s" %
                     (tied, ": %d faults, %s" % (len(faults), ", ".join(faults[:3])) if faults else ""))
    else:
        check.expect(spares and not faults, "%d spares not listed are left, %d inputs tied to their own cluster's tie cells "
                     "and no output loaded%s" % (len(gates) - len(listed), tied,
                                                 ": %d used but not listed (%s), %s" % (len(unlisted), ", ".join(unlisted[:3]),
                                                                                        ", ".join(faults[:3])) if faults else ""))
        idle = sorted(listed - used)
        check.expect(not idle, "every listed spare is connected%s" % (": left " + ", ".join(idle[:5]) if idle else ""))

    # USED SPARES
    # The output must reach a cell or port outside the spares, at most through
    # other used spares. An input may sit on a spare tie net of any cluster
    # when the fix holds it at 0.
    held = []
    if spares_used is not None:
        used_faults = []
        reaches_logic = set()
        spare_loads = {}
        for name in sorted(used):
            for pin, direction in sorted(directions.get(components[name][0], {}).items()):
                net = net_of_pin.get((name, pin))
                if net is None:
                    used_faults.append("%s/%s on no net" % (name, pin))
                    continue
                drivers = drivers_of(net)
                if direction == "OUTPUT":
                    others = [i for i, p in drivers if (i, p) != (name, pin)]
                    if others:
                        used_faults.append("%s/%s shares %s with %s" % (name, pin, net, ", ".join(others[:2])))
                    loads = [(i, p) for i, p in nets[net] if not drives(i, p)]
                    if not loads:
                        used_faults.append("%s/%s drives no load on %s" % (name, pin, net))
                    for instance, _ in loads:
                        if spare_gate(instance):
                            spare_loads.setdefault(name, set()).add(instance)
                        else:
                            reaches_logic.add(name)
                    continue
                if not drivers:
                    used_faults.append("%s/%s on %s, which has no driver" % (name, pin, net))
                elif len(drivers) > 1:
                    used_faults.append("%s/%s on %s with %d drivers" % (name, pin, net, len(drivers)))
                elif tie_driving(net):
                    held.append("%s/%s" % (name, pin))
        growing = True
        while growing:
            growing = False
            for name, loads in spare_loads.items():
                if name not in reaches_logic and loads & reaches_logic:
                    reaches_logic.add(name)
                    growing = True
        used_faults += ["%s drives only spares that reach no logic" % n for n in sorted(spare_loads) if n not in reaches_logic]
        check.expect(not used_faults, "used spares drive logic from driven inputs (%s, %s held at 0)%s" %
                     (plural(len(used), "gate"), plural(len(held), "input"),
                      ": %d faults, %s" % (len(used_faults), ", ".join(used_faults[:3])) if used_faults else ""))

    # TIE CELLS
    tie_faults = []
    held_logic = []
    for name in tie_cells:
        for pin, direction in sorted(directions.get(components[name][0], {}).items()):
            net = net_of_pin.get((name, pin))
            if direction != "OUTPUT":
                continue
            if net != "%s_lo" % name:
                tie_faults.append("%s/%s on %s" % (name, pin, net or "no net"))
                continue
            others = [i for i, p in drivers_of(net) if (i, p) != (name, pin)]
            if others:
                tie_faults.append("%s shares %s with %s" % (name, net, ", ".join(others[:2])))
            for instance, load in nets[net]:
                if drives(instance, load) or spare_gate(instance):
                    continue
                if spares_used is not None and instance != "PIN":
                    held_logic.append("%s/%s" % (instance, load))
                else:
                    tie_faults.append("%s drives %s/%s" % (name, instance, load))
    check.expect(tie_cells and not tie_faults, "%d tie cells drive their own nets alone, and only spare inputs%s%s" %
                 (len(tie_cells), "" if spares_used is None else " and %s of other cells" % plural(len(held_logic), "input"),
                  ": %d faults, %s" % (len(tie_faults), ", ".join(tie_faults[:3])) if tie_faults else ""))

    # USE BY KIND AND CLUSTER
    print("      %-9s %5s %5s %6s" % ("kind", "used", "left", "total"))
    for kind, (master, count) in kinds.items():
        if kind == "tie":
            continue
        total = sum(1 for n in gates if SPARE_NAME.match(n).group(3) == kind)
        taken = sum(1 for n in used if SPARE_NAME.match(n).group(3) == kind)
        print("      %-9s %5d %5d %6d" % (cell_name(master), taken, total - taken, total))
    print("      %-9s %5d %5d %6d" % ("all", len(used), len(gates) - len(used), len(gates)))
    per_cluster = sum(count for kind, (_, count) in kinds.items() if kind != "tie")
    by_cluster = {}
    for name in sorted(used):
        by_cluster.setdefault(cluster_of(name), []).append(name)
    for key, names in sorted(by_cluster.items()):
        centre = clusters.get(key, (0.0, 0.0))
        print("      cluster %s at (%.1f, %.1f) um, %d of %d used: %s" %
              (key, centre[0], centre[1], len(names), per_cluster,
               ", ".join("%s %s" % (cell_name(components[n][0]), n) for n in names)))
    exhausted = []
    for key, names in sorted(by_cluster.items()):
        for kind, (master, count) in kinds.items():
            if kind != "tie" and sum(1 for n in names if SPARE_NAME.match(n).group(3) == kind) >= count:
                exhausted.append("%s in %s" % (cell_name(master), key))
    print("      kinds used up: %s" % (", ".join(exhausted) if exhausted else "none"))
    held += held_logic
    if held:
        print("      inputs held at 0 by spare tie cells: %s" % ", ".join(held[:8] + (["..."] if len(held) > 8 else [])))


def check_scan(check, design, chains, chain_list, stage):
    components = design["components"]
    plain = [n for n, (m, _) in components.items() if re.match(r"DFF[HL]Q", m)]
    check.expect(not plain, "no plain flop left unswapped%s" % (": " + ", ".join(plain[:5]) if plain else ""))
    scan_flops = [n for n, (m, _) in components.items() if m.startswith("SDF")]
    kept = [n for n, (m, _) in components.items() if m.startswith("DFFASRHQN")]
    check.expect(bool(scan_flops), "%d scan flops, %d asynchronous flops kept out" % (len(scan_flops), len(kept)))

    net_of_pin = {}
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
            if instance == "PIN" or pin in ("Y", "QN", "Q"):
                if instance != "PIN" or pin in ("scan_en",) or pin.startswith("scan_in"):
                    driver[net] = (instance, pin)

    # Repair may build the tree from buffers or pairs of inverters
    def root(net):
        inversions = 0
        for _ in range(64):
            if net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return pin if inversions % 2 == 0 else "~" + pin
            master = components.get(instance, ("", None))[0]
            if re.match(r"(INV|CKINV)", master):
                inversions += 1
            elif not re.match(r"(BUF|HB)", master):
                return None
            net = net_of_pin.get((instance, "A"))
        return None

    stray = [n for n in scan_flops if root(net_of_pin.get((n, "SE"))) != "scan_en"]
    check.expect(not stray, "every scan enable is fed by scan_en through buffers%s" %
                 (": not " + ", ".join(stray[:5]) if stray else ""))

    # Clock gates of synthesis, outside the clock muxes, open in shift
    gates = [n for n, (m, _) in components.items()
             if m.startswith("ICG") and not re.match(r"u_(clock_mux|fclk_mux)/", n)]
    if gates:
        stray = [n for n in gates if root(net_of_pin.get((n, "SE"))) != "scan_en"]
        check.expect(not stray, "every one of the %d clock gates takes its test enable from scan_en%s" %
                     (len(gates), ": not " + ", ".join(stray[:5]) if stray else ""))

    if not chains:
        stitched = sum(1 for n in scan_flops if (n, "SI") in net_of_pin)
        print("      chains not held yet: %d of %d scan inputs connected" % (stitched, len(scan_flops)))
        return
    check_chains(check, design, chains, chain_list, set(scan_flops), stage)


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"in": words[2], "out": words[3], "tree": words[4], "length": int(words[5]), "members": []}
            elif current is None:
                raise ValueError("%s: '%s' stands ahead of every chain header" % (path, line.strip()))
            elif words[0] == "lockup":
                chains[current]["members"].append(("latch", words[1]))
            else:
                chains[current]["members"].append(("flop", words[0]))
    return chains


def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_latch(master):
    return re.match(r"(DLL|DHL)", master) is not None


def check_chains(check, design, chains, chain_list, scan_flops, stage):
    components = design["components"]
    master = {name: components[name][0] for name in components}
    net_of_pin = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
        loads[net] = connections

    # Scan inputs, latch inputs and ports that a net reaches through
    # repeaters, each with the inverters passed on the way
    def reached(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverters = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                kind = master.get(instance, "")
                if instance == "PIN":
                    found.append(("PIN", pin, inverters))
                elif pin == "SI" or (pin == "D" and is_latch(kind)):
                    found.append((instance, pin, inverters))
                elif pin == "A" and is_repeater(kind):
                    pending.append((net_of_pin.get((instance, "Y")), inverters + is_inverter(kind)))
        return found

    # Net at the top of a clock tree above a clock pin's net, the cell that
    # drives it and the inverters between them
    roots = {}

    def clock_root(net):
        if net not in roots:
            roots[net] = trace_root(net)
        return roots[net]

    # A clock gate passes its clock from CLK to GCLK
    def trace_root(net):
        inverters = 0
        for _ in range(64):
            drivers = [(i, p) for i, p in loads.get(net, []) if i != "PIN" and p in ("Y", "GCLK")]
            if len(drivers) != 1:
                return None
            driver, pin = drivers[0]
            if pin == "GCLK" and master.get(driver, "").startswith("ICG"):
                net = net_of_pin.get((driver, "CLK"))
                continue
            if not is_repeater(master.get(driver, "")):
                return net, driver, inverters
            inverters += is_inverter(master[driver])
            net = net_of_pin.get((driver, "A"))
        return None

    def clock_tree(instance):
        root = clock_root(net_of_pin.get((instance, "CLK")))
        if root is None:
            return None
        if root[1].endswith("u_or_hclk"):
            return "hclk"
        if root[1].endswith("u_or_fclk"):
            return "fclk"
        return None

    def first_stage(flop):
        return re.search(r"(^|/)stage1(\[|\$|$)", flop) is not None

    listed = read_chain_list(chain_list) if chain_list else None
    if chain_list:
        check.expect(sorted(listed) == list(range(chains)), "chain list %s names chains 0 to %d" % (chain_list, chains - 1))

    # TRACE
    # A chain passes a latch from D to Q, and a flop from SI to QN.
    traced = {}
    for index in range(chains):
        members = []
        visited = set()
        step = reached(net_of_pin.get(("PIN", "scan_in[%d]" % index)))
        while True:
            inputs = [s for s in step if s[0] != "PIN"]
            ended = [s[1] for s in step if s[0] == "PIN" and s[1] != "scan_in[%d]" % index]
            if len(inputs) != 1 or inputs[0][0] in visited:
                if len(inputs) > 1:
                    ended.append("a fork to " + ", ".join("%s/%s" % (i, p) for i, p, _ in inputs[:3]))
                break
            instance, pin, inverters = inputs[0]
            visited.add(instance)
            if pin == "D":
                members.append(("latch", instance, inverters))
                step = reached(net_of_pin.get((instance, "Q")))
            else:
                members.append(("flop", instance, inverters))
                step = reached(net_of_pin.get((instance, "QN")))
        traced[index] = members
        flops = [name for kind, name, _ in members if kind == "flop"]
        latches = [name for kind, name, _ in members if kind == "latch"]
        check.expect("scan_out[%d]" % index in ended and not any(p.startswith("scan_out") and p != "scan_out[%d]" % index for p in ended),
                     "chain %d runs from scan_in[%d] through %d flops and %d latch%s to %s" %
                     (index, index, len(flops), len(latches), "" if len(latches) == 1 else "es", ", ".join(ended) or "nothing"))
        if listed and index in listed:
            expected = listed[index]["members"]
            found = [(kind, name) for kind, name, _ in members]
            difference = next((k for k in range(max(len(expected), len(found)))
                               if k >= len(expected) or k >= len(found) or expected[k] != found[k]), None)
            check.expect(difference is None, "chain %d follows the listed order of %d entries%s" %
                         (index, len(expected), "" if difference is None else ": entry %d is %s, listed %s" % (
                             difference, found[difference][1] if difference < len(found) else "missing",
                             expected[difference][1] if difference < len(expected) else "nothing")))
            listed_flops = sum(1 for kind, _ in expected if kind == "flop")
            check.expect(listed[index]["length"] == listed_flops,
                         "chain %d header counts %d flops, %d listed" % (index, listed[index]["length"], listed_flops))

    # FLOPS
    in_chains = [name for members in traced.values() for kind, name, _ in members if kind == "flop"]
    check.expect(len(in_chains) == len(set(in_chains)) and set(in_chains) == scan_flops,
                 "%d chains hold each of the %d scan flops once (%d)" % (chains, len(scan_flops), len(in_chains)))
    kept_out = [f for f in in_chains if re.match(r"u_(clock_mux|fclk_mux|reset_\w+)/", f)]
    check.expect(not kept_out, "no clock mux or reset synchronizer flop in a chain%s" % (": " + ", ".join(kept_out[:3]) if kept_out else ""))
    first_stage_ends = [i for i, members in traced.items() if members and first_stage(members[-1][1])]
    check.expect(not first_stage_ends, "no chain ends on a synchronizer's first stage%s" %
                 (": chains " + ", ".join(map(str, first_stage_ends)) if first_stage_ends else ""))

    # CLOCK TREES AND LOCKUP LATCHES
    # A chain may pass once from one tree to the other, through a latch that
    # is open while the launching flop's clock is low. Before the trees are
    # built that clock is the root net, later the flop's own leaf.
    mixed = []
    for index, members in traced.items():
        flops = [name for kind, name, _ in members if kind == "flop"]
        unknown = [f for f in flops if clock_tree(f) is None]
        if not check.expect(not unknown, "chain %d: every flop hangs on the hclk or the fclk tree%s" %
                            (index, ": not " + ", ".join(unknown[:3]) if unknown else "")):
            continue
        crossings = []
        stray = []
        between = []
        previous = None
        for kind, name, inverters in members:
            if kind == "latch":
                between.append((name, inverters))
                continue
            tree = clock_tree(name)
            if previous and tree != previous[1]:
                crossings.append((previous[0], previous[1], between, name, tree, inverters))
            else:
                stray += [latch for latch, _ in between]
            between = []
            previous = (name, tree)
        stray += [latch for latch, _ in between]
        trees = "+".join([clock_tree(flops[0])] + [crossing[4] for crossing in crossings]) if flops else "none"
        if listed and index in listed:
            check.expect(listed[index]["tree"] == trees, "chain %d runs on %s as listed (%s)" % (index, trees, listed[index]["tree"]))
        check.expect(not stray, "chain %d holds no latch where it stays on one tree%s" % (index, ": " + ", ".join(stray) if stray else ""))
        if not crossings:
            continue
        mixed.append(index)
        check.expect(len(crossings) == 1, "chain %d passes between the trees once (%d crossings)" % (index, len(crossings)))
        for launch, launch_tree, latches, capture, capture_tree, capture_inverters in crossings:
            if not check.expect(len(latches) == 1, "chain %d passes from %s to %s through one lockup latch (%s to %s, %d between)" %
                                (index, launch_tree, capture_tree, launch, capture, len(latches))):
                continue
            latch, launch_inverters = latches[0]
            check.expect(master[latch].startswith("DLL"), "%s is a latch open while its clock is low (%s)" % (latch, master[latch]))
            check.expect(launch_inverters == 0 and capture_inverters == 0,
                         "%s takes D from %s and drives %s through buffers only (%d and %d inverters)" %
                         (latch, launch, capture, launch_inverters, capture_inverters))
            latch_clock = net_of_pin.get((latch, "CLK"))
            launch_clock = net_of_pin.get((launch, "CLK"))
            if stage == "place":
                latch_root = clock_root(latch_clock)
                launch_root = clock_root(launch_clock)
                check.expect(latch_root is not None and latch_root == launch_root,
                             "%s sits on the clock root net of %s, %s with %s inverters (latch: %s with %s)" %
                             (latch, launch, launch_root and launch_root[0], launch_root and launch_root[2],
                              latch_root and latch_root[0], latch_root and latch_root[2]))
            else:
                check.expect(latch_clock is not None and latch_clock == launch_clock,
                             "%s is clocked from the leaf of %s, %s (latch: %s)" % (latch, launch, launch_clock, latch_clock))
    check.expect(len(mixed) <= 1, "at most one chain passes between the trees (%s)" % (", ".join(map(str, mixed)) or "none"))

    # BALANCE
    lengths = [sum(1 for kind, _, _ in members if kind == "flop") for members in traced.values()]
    check.expect(min(lengths) > 0 and max(lengths) <= 1.05 * min(lengths), "%d chains within 5%% of each other, %d to %d flops (%.1f%% apart)" %
                 (chains, min(lengths), max(lengths), 100.0 * (max(lengths) / max(1, min(lengths)) - 1)))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a floorplanned or placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--stage", choices=["floorplan", "place", "cts", "route"], required=True,
                        help="place, cts and route hold the same targets, but for the lockup latch's clock; "
                             "fill and decap cells are not counted")
    parser.add_argument("--chains", type=int, default=0, help="scan chains to trace once stitched")
    parser.add_argument("--chain-list", default=None, help="chain list that the stitching wrote")
    parser.add_argument("--spares-used", default=None, metavar="FILE",
                        help="spare gates that a metal fix connects, one instance a line; every other spare stays tied off")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    check = Check()
    if not check.expect(os.path.isfile(args.def_file), "layout %s exists" % args.def_file):
        return 1
    settings = read_settings(args.settings)
    needed = ["row_height", "aspect_ratio", "target_utilization", "macro_halo", "signal_layers", "data_macro", "valid_macro"]
    if not check.expect(all(k in settings for k in needed), "settings hold %s" % ", ".join(needed)):
        return 1
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f) for f in os.listdir(lef_dir) if f.startswith("asap7sc7p5t_28_")]
    lefs += [os.path.join(lef_dir, settings[k] + ".lef") for k in ("data_macro", "valid_macro")]
    sizes = read_lef_sizes(lefs)
    directions = read_lef_pins(lefs)
    spares_used = None
    if args.spares_used:
        if not check.expect(os.path.isfile(args.spares_used), "spare list %s exists" % args.spares_used):
            return 1
        spares_used = read_spares_used(args.spares_used)
    design = read_def(args.def_file)

    print("OUTLINE")
    core = check_outline(check, design, settings)
    if core:
        check_utilization(check, design, sizes, core, args.stage, settings)
        print("MACROS")
        check_macros(check, design, sizes, core, settings)
    print("PINS")
    check_pins(check, design)
    print("LAYERS")
    check_layers(check, design, settings)
    print("SCAN")
    check_scan(check, design, args.chains, args.chain_list, args.stage)
    if args.stage != "floorplan":
        print("SPARE CELLS")
        check_spares(check, design, sizes, directions, settings, spares_used, args.spares_used)

    print("%d failed" % check.failures)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
