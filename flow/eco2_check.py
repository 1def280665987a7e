#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_compare import read_def  # noqa: E402

# LAYERS
# Metal and cuts above M6 are frozen on every net. M5, V5 and M6 may change
# on clock nets that gained sinks and on new nets. An existing net that lost
# a pin may lose metal there, the branch to that pin, but gain none. Shapes
# are compared by what they cover, because the router may split a segment at
# a new branch or start the net's wire at another end.
FROZEN = {"V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}
CLOCK_LAYERS = {"M5", "V5", "M6"}
VIA_NAME = re.compile(r"(?i)^via(\d)_?(\d)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def via_layers(name):
    match = VIA_NAME.match(name)
    if not match:
        raise ValueError("via %s has no layers in its name" % name)
    return int(match.group(1)), int(match.group(2))


def coverage(parts):
    """Metal by layer as intervals along tracks, and cuts by layer as points,
    of the wire statements of one net"""
    metal = {}
    cuts = set()
    patches = set()
    for part in parts:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        words = [w for w in words if w not in ("ROUTED", "NEW", "FIXED", "COVER", "TAPER")]
        layer = int(words[0][1:]) if re.match(r"M\d$", words[0]) else None
        text = " ".join(words[1:])
        previous = None
        for token in re.finditer(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", text):
            item = token.group(0)
            if item.startswith("RECT"):
                patches.add((layer, previous, item))
            elif item.startswith("("):
                match = POINT.match(item)
                x = previous[0] if match.group(1) == "*" else int(match.group(1))
                y = previous[1] if match.group(2) == "*" else int(match.group(2))
                if previous is not None and layer is not None and (x, y) != previous:
                    if x == previous[0]:
                        key = (layer, "x", x)
                        span = tuple(sorted((y, previous[1])))
                    else:
                        key = (layer, "y", y)
                        span = tuple(sorted((x, previous[0])))
                    metal.setdefault(key, []).append(span)
                previous = (x, y)
            elif re.match(r"(?i)^via", item):
                lower, upper = via_layers(item)
                cuts.add((lower, previous))
                layer = upper if layer == lower else lower
    return metal, cuts, patches


def uncovered(spans, cover):
    """Total length of spans outside the union of cover"""
    cover = sorted(cover)
    left = 0
    for start, end in spans:
        position = start
        for low, high in cover:
            if high <= position or low >= end:
                continue
            if low > position:
                left += low - position
            position = max(position, high)
        if position < end:
            left += end - position
    return left


def compare_layers(old_shapes, new_shapes):
    """Layers on which a net gained and lost metal or cuts"""
    old_parts = [p for key, parts in old_shapes.items() if not key.startswith("via:") for p in parts]
    new_parts = [p for key, parts in new_shapes.items() if not key.startswith("via:") for p in parts]
    old_metal, old_cuts, old_patches = coverage(old_parts)
    new_metal, new_cuts, new_patches = coverage(new_parts)
    gained = set()
    lost = set()
    for key in set(old_metal) | set(new_metal):
        if uncovered(new_metal.get(key, []), old_metal.get(key, [])):
            gained.add("M%d" % key[0])
        if uncovered(old_metal.get(key, []), new_metal.get(key, [])):
            lost.add("M%d" % key[0])
    gained |= {"V%d" % layer for layer, _ in new_cuts - old_cuts}
    lost |= {"V%d" % layer for layer, _ in old_cuts - new_cuts}
    gained |= {"M%d" % layer for layer, _, _ in new_patches - old_patches if layer is not None}
    lost |= {"M%d" % layer for layer, _, _ in old_patches - new_patches if layer is not None}
    return gained, lost


def read_list(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                lines.append(words)
    return lines


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="cells and wires of the tag change against its base layout")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--results", required=True, help="folder with the change's lists")
    parser.add_argument("--report", required=True)
    parser.add_argument("--named", help="list of signal nets, each with its reason, that may change M5")
    args = parser.parse_args()
    named = {}
    if args.named:
        for words in read_list(args.named):
            named[words[0]] = " ".join(words[1:])

    base_components, base_nets = read_def(args.base)
    components, nets = read_def(args.changed)
    added_list = {words[0] for words in read_list(os.path.join(args.results, "eco_cells.txt"))}
    removed_list = {words[0] for words in read_list(os.path.join(args.results, "eco_removed.txt"))}
    changes = {words[0]: words[1] for words in read_list(os.path.join(args.results, "eco_nets.txt"))}

    lines = []
    failures = []

    # CELLS
    added = sorted(set(components) - set(base_components))
    removed = sorted(set(base_components) - set(components))
    moved = sorted(n for n in set(base_components) & set(components) if base_components[n] != components[n])
    unlisted = [n for n in added if plain(n) not in added_list]
    not_fillers = [n for n in removed
                   if plain(n) not in removed_list or not base_components[n][0].startswith(("FILLER", "DECAP"))]
    present = {plain(n) for n in components}
    missing = [n for n in added_list if n not in present]
    lines.append("cells added %d (%d listed), removed %d (%d listed fillers), moved or resized %d" %
                 (len(added), len(added_list), len(removed), len(removed) - len(not_fillers), len(moved)))
    for label, names in (("moved or resized", moved), ("added but not listed", unlisted),
                         ("removed but not a listed filler", not_fillers), ("listed but not in the layout", missing)):
        if names:
            failures.append("%d cells %s, first %s" % (len(names), label, names[0]))

    # NETS
    trimmed = []
    on_named = []
    on_clock_layers = []
    neighbours = []
    for key in sorted(set(base_nets) | set(nets)):
        section, name = key
        old = base_nets.get(key)
        new = nets.get(key)
        if old == new:
            continue
        old_shapes = old[1] if old else {}
        new_shapes = new[1] if new else {}
        pins_changed = old is None or new is None or old[0] != new[0]
        change = changes.get(plain(name))
        if section == "SPECIALNETS":
            if pins_changed or old_shapes != new_shapes:
                failures.append("supply net %s changed" % name)
            continue
        if pins_changed and change is None:
            failures.append("net %s changed its pins but is not in eco_nets.txt" % name)
        if not pins_changed:
            neighbours.append(name)
        gained, lost = compare_layers(old_shapes, new_shapes)
        if (gained | lost) & FROZEN:
            failures.append("net %s changes frozen layers %s" % (name, " ".join(sorted((gained | lost) & FROZEN))))
        clock = (gained | lost) & CLOCK_LAYERS
        if not clock:
            continue
        if change in ("gained_sink", "new"):
            on_clock_layers.append("%s (%s): %s" % (name, change, " ".join(sorted(clock))))
        elif change == "lost_pin" and not gained & CLOCK_LAYERS:
            trimmed.append("%s: %s" % (name, " ".join(sorted(clock))))
        elif plain(name) in named and clock == {"M5"}:
            on_named.append("%s (%s): %s, %s" % (name, change or "wires only", " ".join(sorted(clock)), named[plain(name)]))
        else:
            failures.append("net %s (%s) changes %s" % (name, change or "wires only", " ".join(sorted(clock))))

    lines.append("nets listed %d, neighbours with new wires only %d: %s" %
                 (len(changes), len(neighbours), " ".join(neighbours) or "none"))
    lines.append("M5, V5 or M6 changed on clock nets with new sinks and new nets: %d" % len(on_clock_layers))
    lines += ["  " + entry for entry in on_clock_layers]
    lines.append("M5, V5 or M6 shapes removed from nets that lost a pin: %d" % len(trimmed))
    lines += ["  " + entry for entry in trimmed]
    lines.append("M5 changed on signal nets named in %s: %d" % (args.named, len(on_named)))
    lines += ["  " + entry for entry in on_named]
    seen = {plain(entry.split()[0]) for entry in on_named}
    for name in sorted(set(named) - seen):
        failures.append("net %s is named for M5 but its M5 is unchanged" % name)
    lines.append("failures: %d" % len(failures))
    lines += ["  " + entry for entry in failures]
    lines.append("ECO LAYOUT %s" % ("FAIL" if failures else "PASS"))
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
