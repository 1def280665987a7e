#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

SLVT_LIMIT_PCT = 32.0
FLOORPLAN_TOLERANCE_PCT = 2.0
PLACED_GROWTH_PCT = 12.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def threshold(master):
    match = CELL.search(master)
    return match.group(1) if match else None


def count(masters):
    cells = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = 0
    for master in masters:
        flavour = threshold(master)
        if flavour is None:
            macros += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            cells[flavour] += 1
    return cells, physical, macros


def read_netlist(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.append(match.group(1))
    return masters


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, across, down, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(across), int(down), int(step_x), int(step_y)))
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = text.index("END COMPONENTS", start.end())
    components = []
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            placed = "PLACED" in words or "FIXED" in words
            components.append((words[2], placed, words[1]))
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    failures = []
    with open(args.limits, "rb") as handle:
        cell_limit = tomllib.load(handle)["cells"]
    settings = open(args.settings).read()
    target = 100.0 * float(re.search(r"^set\s+target_utilization\s+(\S+)", settings, re.M).group(1))

    # NETLIST
    cells, physical, macros = count(read_netlist(args.netlist))
    total = sum(cells.values())
    if total == 0:
        print("FAIL: no cells read from %s" % args.netlist)
        return 1
    slvt = 100.0 * cells["SL"] / total
    print("netlist %s" % args.netlist)
    print("  cells %d (RVT %d, LVT %d, SLVT %d), macros %d" % (total, cells["R"], cells["L"], cells["SL"], macros))
    print("  SLVT share %.2f%%, limit %.0f%%" % (slvt, SLVT_LIMIT_PCT))
    if total > cell_limit:
        failures.append("netlist has %d cells, ceiling %d" % (total, cell_limit))
    if slvt > SLVT_LIMIT_PCT:
        failures.append("netlist SLVT share %.2f%% over %.0f%%" % (slvt, SLVT_LIMIT_PCT))
    if macros != 8:
        failures.append("netlist has %d macros, not 8" % macros)

    # LAYOUT
    units, rows, components = read_def(args.def_path)
    # The ceiling of twice the planned cells bounds the design's own cells.
    # Spare gates and their tie cells carry no function and are counted
    # beside them.
    cells, physical, macros = count(master for master, _, _ in components)
    total = sum(cells.values())
    spares = sum(1 for _, _, name in components if name.startswith("spare_"))
    slvt = 100.0 * cells["SL"] / total if total else 0.0
    print("layout %s" % args.def_path)
    print("  cells %d (RVT %d, LVT %d, SLVT %d), physical-only %d, macros %d"
          % (total, cells["R"], cells["L"], cells["SL"], physical, macros))
    print("  design cells %d and spare cells %d" % (total - spares, spares))
    print("  SLVT share %.2f%%, limit %.0f%%" % (slvt, SLVT_LIMIT_PCT))
    if total - spares > cell_limit:
        failures.append("layout has %d cells besides its spares, ceiling %d" % (total - spares, cell_limit))
    if slvt > SLVT_LIMIT_PCT:
        failures.append("layout SLVT share %.2f%% over %.0f%%" % (slvt, SLVT_LIMIT_PCT))

    # UTILIZATION
    # Core is the extent of the rows; cells, taps and macros count, fill does not.
    sizes = read_lef_sizes(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*.lef"))
                           + glob.glob(os.path.join(args.lef_dir, "fakeram7_*.lef")))
    if not rows:
        failures.append("layout has no rows")
    else:
        site_height = sizes[rows[0][0]][1]
        left = min(row[1] for row in rows) / units
        bottom = min(row[2] for row in rows) / units
        right = max(row[1] + row[3] * row[5] for row in rows) / units
        top = max(row[2] / units + row[4] * site_height for row in rows)
        core_area = (right - left) * (top - bottom)
        missing = sorted({master for master, _, _ in components if master not in sizes})
        if missing:
            failures.append("no LEF size for %s" % ", ".join(missing))
        # Fill and decap cells only take what is left of the rows, so they are not utilization
        area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in components
                   if master in sizes and not re.match(r"^(FILLER|DECAP)", master))
        placed = any(placed for master, placed, _ in components
                     if threshold(master) and not PHYSICAL_ONLY.match(master))
        utilization = 100.0 * area / core_area
        print("  core %.3f x %.3f um, %.0f um2 of cells and macros, utilization %.2f%%"
              % (right - left, top - bottom, area, utilization))
        if placed:
            low, high = target, target + PLACED_GROWTH_PCT
        else:
            low, high = target - FLOORPLAN_TOLERANCE_PCT, target + FLOORPLAN_TOLERANCE_PCT
        print("  %s utilization bounds %.0f%% to %.0f%%" % ("placed" if placed else "starting", low, high))
        if not low <= utilization <= high:
            failures.append("utilization %.2f%% outside %.0f%% to %.0f%%" % (utilization, low, high))

    for failure in failures:
        print("FAIL: %s" % failure)
    print("CELLS %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
