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
    for statement in statements(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not place:
            pins[name] = None
            continue
        pins[name] = (layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units)
    design["pins"] = pins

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


def check_scan(check, design, chains, chain_list):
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

    if not chains:
        stitched = sum(1 for n in scan_flops if (n, "SI") in net_of_pin)
        print("      chains not held yet: %d of %d scan inputs connected" % (stitched, len(scan_flops)))
        return
    check_chains(check, design, chains, chain_list, set(scan_flops))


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
                chains[current] = {"in": words[2], "out": words[3], "tree": words[4], "length": int(words[5]), "flops": []}
            elif current is not None:
                chains[current]["flops"].append(words[0])
    return chains


def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def check_chains(check, design, chains, chain_list, scan_flops):
    """Trace every chain from scan_in through flops and repeaters to scan_out,
    and hold it to the list, one clock tree, balance and its ends."""
    components = design["components"]
    master = {name: components[name][0] for name in components}
    net_of_pin = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
        loads[net] = connections

    def reached(net, seen=None):
        """Scan inputs and ports that a net reaches through repeaters."""
        seen = seen if seen is not None else set()
        found = []
        if net is None or net in seen:
            return found
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((instance, pin))
            elif pin == "A" and is_repeater(master.get(instance, "")):
                found += reached(net_of_pin.get((instance, "Y")), seen)
        return found

    def clock_tree(flop):
        net = net_of_pin.get((flop, "CLK"))
        for _ in range(64):
            drivers = [(i, p) for i, p in loads.get(net, []) if i != "PIN" and p == "Y"]
            if len(drivers) != 1:
                return None
            instance = drivers[0][0]
            if instance.endswith("u_or_hclk"):
                return "hclk"
            if instance.endswith("u_or_fclk"):
                return "fclk"
            if not is_repeater(master.get(instance, "")):
                return None
            net = net_of_pin.get((instance, "A"))
        return None

    listed = read_chain_list(chain_list) if chain_list else None
    if chain_list:
        check.expect(sorted(listed) == list(range(chains)), "chain list %s names chains 0 to %d" % (chain_list, chains - 1))
    traced = {}
    for index in range(chains):
        flops = []
        step = reached(net_of_pin.get(("PIN", "scan_in[%d]" % index)))
        ended = None
        while True:
            inputs = [i for i, p in step if i != "PIN"]
            ports = [p for i, p in step if i == "PIN"]
            if len(inputs) != 1 or inputs[0] in flops:
                ended = ports
                break
            flops.append(inputs[0])
            step = reached(net_of_pin.get((inputs[0], "QN")))
        traced[index] = flops
        check.expect("scan_out[%d]" % index in ended and not any(p.startswith("scan_out") and p != "scan_out[%d]" % index for p in ended),
                     "chain %d runs from scan_in[%d] through %d flops to %s" % (index, index, len(flops), ", ".join(ended) or "nothing"))
        if listed and index in listed:
            check.expect(flops == listed[index]["flops"], "chain %d follows the listed order of %d flops" % (index, len(listed[index]["flops"])))

    in_chains = [flop for flops in traced.values() for flop in flops]
    check.expect(len(in_chains) == len(set(in_chains)) and set(in_chains) == scan_flops,
                 "%d chains hold each of the %d scan flops once (%d)" % (chains, len(scan_flops), len(in_chains)))
    kept_out = [f for f in in_chains if re.match(r"u_(clock_mux|fclk_mux|reset_\w+)/", f)]
    check.expect(not kept_out, "no clock mux or reset synchronizer flop in a chain%s" % (": " + ", ".join(kept_out[:3]) if kept_out else ""))
    first_stage_ends = [i for i, flops in traced.items() if flops and re.search(r"(^|/)stage1(\[|\$|$)", flops[-1])]
    check.expect(not first_stage_ends, "no chain ends on a synchronizer's first stage%s" %
                 (": chains " + ", ".join(map(str, first_stage_ends)) if first_stage_ends else ""))

    # One clock tree a chain, and chains shared between the trees by their flops
    trees = {}
    for index, flops in traced.items():
        kinds = {clock_tree(f) for f in flops}
        check.expect(len(kinds) == 1 and None not in kinds, "chain %d stays on one clock tree (%s)" %
                     (index, ", ".join(sorted(str(k) for k in kinds))))
        trees.setdefault(sorted(str(k) for k in kinds)[0], []).append(len(flops))
    if not check.expect(set(trees) == {"hclk", "fclk"}, "chains on both the hclk and the fclk tree"):
        return
    total = sum(sum(lengths) for lengths in trees.values())
    for tree, lengths in sorted(trees.items()):
        check.expect(max(lengths) <= 1.05 * min(lengths), "%s: %d chains balanced within 5%% (%d to %d)" %
                     (tree, len(lengths), min(lengths), max(lengths)))
        share = chains * sum(lengths) / total
        check.expect(abs(len(lengths) - share) <= 0.5 + 1e-9, "%s: %d chains for %.2f chains' share of the flops" % (tree, len(lengths), share))
    # Chains of two trees can be no closer than their flop counts allow
    counts = {tree: sum(lengths) for tree, lengths in trees.items()}

    def spread(hclk_chains):
        fclk_chains = chains - hclk_chains
        longest = max(-(-counts["hclk"] // hclk_chains), -(-counts["fclk"] // fclk_chains))
        shortest = min(counts["hclk"] // hclk_chains, counts["fclk"] // fclk_chains)
        return longest / shortest

    best = min(spread(k) for k in range(1, chains))
    lengths = [n for tree in trees.values() for n in tree]
    check.expect(max(lengths) / min(lengths) <= best + 1e-9,
                 "all chains %d to %d flops, %.1f%% apart, the closest that one tree a chain allows (%.1f%%)" %
                 (min(lengths), max(lengths), 100.0 * (max(lengths) / min(lengths) - 1), 100.0 * (best - 1)))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a floorplanned or placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--stage", choices=["floorplan", "place", "route"], required=True,
                        help="place and route hold the same targets; fill and decap cells are not counted")
    parser.add_argument("--chains", type=int, default=0, help="scan chains to trace once stitched")
    parser.add_argument("--chain-list", default=None, help="chain list that the stitching wrote")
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
    check_scan(check, design, args.chains, args.chain_list)

    print("%d failed" % check.failures)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
