#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys

# Pin groups of the integration notes, by port name
PIN_GROUPS = [
    ("request stream", ["tl_rq_*"]),
    ("rate clocks, rate select, host reset", ["pclk5", "pclk4", "rate_gen5", "hrst_n"]),
    ("completion stream", ["tl_cpl_*"]),
    ("subordinate write address", ["axs_aw*"]),
    ("subordinate write data", ["axs_w*"]),
    ("subordinate read address", ["axs_ar*"]),
    ("doorbell stream", ["db_*"]),
    ("fabric clock and reset", ["fclk", "frst_n"]),
    ("subordinate read data", ["axs_r*"]),
    ("subordinate write response", ["axs_b*"]),
    ("manager write address", ["axm_aw*"]),
    ("manager write data", ["axm_w*"]),
    ("manager write response", ["axm_b*"]),
    ("power-fail handshake", ["pf_*"]),
    ("power-on reset and test control", ["por_n", "tclk", "test_mode", "scan_en"]),
    ("scan inputs", ["scan_in*"]),
    ("scan outputs", ["scan_out*"]),
]
EDGE_ORDER = ["west", "north", "east", "south"]

# DEF orientation as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class DefError(Exception):
    pass


# DEF READING
# Only the header, rows, components and pins are read. The reader stops once
# it has what it was asked for, because the nets make up most of a routed DEF.
def read_def(path, sections=("PINS",)):
    design = {"units": None, "die": None, "rows": [], "components": [], "pins": []}
    wanted = set(sections)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(points) != 4:
                        raise DefError("DIEAREA is not a rectangle: %s" % line.strip())
                    design["die"] = tuple(points)
                elif words[0] == "ROW":
                    design["rows"].append(parse_row(words))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    design["count_" + section] = int(words[1])
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise DefError("unterminated statement in %s: %s" % (section, " ".join(statement)[:80]))
                wanted.discard(section)
                section = None
                if not wanted:
                    break
                continue
            statement += words
            if statement[-1].endswith(";"):
                statement[-1] = statement[-1][:-1]
                if not statement[-1]:
                    statement.pop()
                if section == "PINS":
                    design["pins"].append(parse_pin(statement))
                elif "COMPONENTS" in sections:
                    design["components"].append(parse_component(statement))
                statement = []
    if design["units"] is None or design["die"] is None:
        raise DefError("%s has no UNITS or DIEAREA" % path)
    if wanted:
        raise DefError("%s has no %s section" % (path, " or ".join(sorted(wanted))))
    for section in sections:
        key = section.lower()
        if len(design[key]) != design["count_" + section]:
            raise DefError("%s announces %d %s and holds %d" % (path, design["count_" + section], key, len(design[key])))
    return design


def parse_row(words):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    try:
        x, y = int(words[3]), int(words[4])
        columns, rows = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
    except (IndexError, ValueError):
        raise DefError("unreadable ROW: %s" % " ".join(words))
    return {"site": words[2], "x": x, "y": y, "columns": columns, "rows": rows, "step_x": step_x, "step_y": step_y}


def parse_component(words):
    if words[0] != "-" or len(words) < 3:
        raise DefError("unreadable component: %s" % " ".join(words)[:80])
    component = {"name": words[1].replace("\\", ""), "master": words[2], "status": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                component["status"] = word
                component["x"], component["y"] = int(words[index + 2]), int(words[index + 3])
                component["orient"] = words[index + 5]
            except (IndexError, ValueError):
                raise DefError("unreadable placement of %s" % component["name"])
    return component


def parse_pin(words):
    if words[0] != "-" or len(words) < 2:
        raise DefError("unreadable pin: %s" % " ".join(words)[:80])
    pin = {"name": words[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word in ("NET", "DIRECTION", "USE"):
            pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == "PORT":
            port = {"shapes": [], "at": None}
            ports.append(port)
            index += 1
        elif word in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "at": None}
                ports.append(port)
            layer = words[index + 1]
            index += 2
            while index < len(words) and words[index] != "(":
                index += 1
            points = []
            while index < len(words) and words[index] == "(":
                points.append((int(words[index + 1]), int(words[index + 2])))
                index += 4
            if word == "LAYER" and len(points) != 2 or word == "POLYGON" and len(points) < 3:
                raise DefError("unreadable shape of pin %s" % pin["name"])
            port["shapes"].append((layer, points))
        elif word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError("pin %s is placed before it has a shape" % pin["name"])
            port["at"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
        else:
            raise DefError("pin %s: keyword %s is not read here" % (pin["name"], word))
    for port in ports:
        if port["at"] is None:
            raise DefError("pin %s is not placed" % pin["name"])
        x, y, orient = port["at"]
        if orient not in ORIENTATIONS:
            raise DefError("pin %s has orientation %s" % (pin["name"], orient))
        a, b, c, d = ORIENTATIONS[orient]
        for layer, points in port["shapes"]:
            moved = [(x + a * px + b * py, y + c * px + d * py) for px, py in points]
            xs = [point[0] for point in moved]
            ys = [point[1] for point in moved]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not pin["shapes"]:
        raise DefError("pin %s has no shape" % pin["name"])
    return pin


# EDGES AND GROUPS
def pin_edge(box, die):
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    if len(edges) != 1:
        return None
    return edges[0]


def port_name(pin_name):
    return re.sub(r"\[\d+\]$", "", pin_name)


def match_group(pin_name, groups):
    base = port_name(pin_name)
    found = [label for label, patterns in groups if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
    if len(found) != 1:
        raise DefError("pin %s falls in %d pin groups: %s" % (pin_name, len(found), ", ".join(found) or "none"))
    return found[0]


def signal_pins(design, groups=PIN_GROUPS):
    units = float(design["units"])
    rows = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise DefError("signal pin %s has %d shapes" % (pin["name"], len(pin["shapes"])))
        layer, box = pin["shapes"][0]
        edge = pin_edge(box, design["die"])
        if edge is None:
            raise DefError("pin %s at (%.3f, %.3f) is not on one edge of the die" % (
                pin["name"], box[0] / units, box[1] / units))
        rows.append({
            "pin": pin["name"], "direction": pin["direction"], "edge": edge, "layer": layer,
            "group": match_group(pin["name"], groups),
            "x": (box[0] + box[2]) / 2.0 / units, "y": (box[1] + box[3]) / 2.0 / units,
            "width": (box[2] - box[0]) / units, "height": (box[3] - box[1]) / units,
        })
    if not rows:
        raise DefError("no signal pins")
    return rows


def supply_shapes(design):
    units = float(design["units"])
    rows = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            rows.append({
                "pin": pin["name"], "direction": pin["direction"], "edge": "grid", "layer": layer, "group": "supply",
                "x": (box[0] + box[2]) / 2.0 / units, "y": (box[1] + box[3]) / 2.0 / units,
                "width": (box[2] - box[0]) / units, "height": (box[3] - box[1]) / units,
            })
    return rows


def along_edge(row):
    return row["y"] if row["edge"] in ("west", "east") else row["x"]


# OUTPUT
def write_csv(path, pins, supplies):
    order = {edge: index for index, edge in enumerate(EDGE_ORDER)}
    pins = sorted(pins, key=lambda row: (order[row["edge"]], -along_edge(row) if row["edge"] != "north" else along_edge(row)))
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um"])
        for row in pins + supplies:
            writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"]] +
                            ["%.3f" % row[key] for key in ("x", "y", "width", "height")])


def group_summary(pins, groups=PIN_GROUPS):
    summary = []
    for label, patterns in groups:
        members = [row for row in pins if row["group"] == label]
        if not members:
            raise DefError("pin group %s has no pins" % label)
        for edge in EDGE_ORDER:
            on_edge = [row for row in members if row["edge"] == edge]
            if not on_edge:
                continue
            layers = {}
            for row in on_edge:
                layers[row["layer"]] = layers.get(row["layer"], 0) + 1
            positions = [along_edge(row) for row in on_edge]
            summary.append({
                "group": label, "ports": ", ".join(patterns), "edge": edge, "pins": len(on_edge),
                "layers": ", ".join("%s %d" % (layer, layers[layer]) for layer in sorted(layers)),
                "from": min(positions), "to": max(positions),
            })
    order = {edge: index for index, edge in enumerate(EDGE_ORDER)}
    summary.sort(key=lambda row: (order[row["edge"]], -row["to"] if row["edge"] != "north" else row["from"]))
    return summary


def supply_summary(supplies):
    summary = []
    for net in sorted({row["pin"] for row in supplies}):
        for layer in sorted({row["layer"] for row in supplies if row["pin"] == net}):
            straps = [row for row in supplies if row["pin"] == net and row["layer"] == layer]
            vertical = all(row["height"] > row["width"] for row in straps)
            centres = sorted(row["x"] if vertical else row["y"] for row in straps)
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            summary.append({
                "net": net, "layer": layer, "straps": len(straps), "direction": "north-south" if vertical else "west-east",
                "first": centres[0], "last": centres[-1], "width": min(min(row["width"], row["height"]) for row in straps),
                "pitch": ", ".join("%.2f" % pitch for pitch in pitches) or "-",
            })
    return summary


def list_table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: %s" % " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell for cell in row[1:]]
    return "\n".join(lines) + "\n"


def summary_text(pins, supplies):
    signal_rows = [[row["edge"], row["group"], row["ports"], "%d" % row["pins"], row["layers"],
                    "%.3f to %.3f" % (row["from"], row["to"])] for row in group_summary(pins)]
    supply_rows = [[row["net"], row["layer"], "%d, %s" % (row["straps"], row["direction"]), "%.3f" % row["width"],
                    "%.2f to %.2f" % (row["first"], row["last"]), row["pitch"]] for row in supply_summary(supplies)]
    text = list_table(["edge", "group", "ports", "pins", "layers", "centres along the edge (um)"],
                      [8, 22, 20, 7, 15, 28], signal_rows)
    text += "\n" + list_table(["net", "layer", "straps", "width (um)", "centres (um)", "pitch (um)"],
                              [10, 10, 22, 14, 24, 20], supply_rows)
    return text


def main():
    parser = argparse.ArgumentParser(description="Pin list and pin group summary of a block from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("--csv", required=True, help="full list, one pin or supply strap a line")
    parser.add_argument("--summary", required=True, help="reStructuredText tables by pin group and supply net")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file, ("PINS",))
        pins = signal_pins(design)
        supplies = supply_shapes(design)
        if not supplies:
            raise DefError("no supply pins")
        write_csv(args.csv, pins, supplies)
        text = summary_text(pins, supplies)
    except (DefError, OSError) as error:
        sys.exit("pin table: %s" % error)
    with open(args.summary, "w") as handle:
        handle.write(text)

    units = float(design["units"])
    die = design["die"]
    print("die %.3f x %.3f um, %d signal pins, %d supply shapes" % (
        (die[2] - die[0]) / units, (die[3] - die[1]) / units, len(pins), len(supplies)))
    for edge in EDGE_ORDER:
        print("%-6s %4d pins" % (edge, sum(1 for row in pins if row["edge"] == edge)))


if __name__ == "__main__":
    main()
