#!/usr/bin/env python3
import argparse
import re
import sys

WIRE_LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")


def read_def(path):
    text = open(path).read()
    components = {}
    start = text.index("\nCOMPONENTS ")
    for statement in text[start:text.index("END COMPONENTS", start)].split(";")[1:]:
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            placement = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            components[words[1]] = (words[2], placement.groups() if placement else None)
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        start = text.index("\n%s " % section)
        for statement in text[start:text.index("END %s" % section, start)].split(";")[1:]:
            words = statement.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            head, _, routing = statement.partition("+ ROUTED")
            pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
            segments = {}
            if routing:
                for part in re.split(r"\bNEW\b", "ROUTED" + routing):
                    match = WIRE_LAYER.search(part) or re.match(r"\s*(\w+)", part.replace("ROUTED", "", 1))
                    layer = match.group(1) if match else "?"
                    shapes = " ".join(part.split())
                    for via in re.findall(r"\)\s+(\w+)(?=\s|$)", part):
                        segments.setdefault("via:" + via, []).append(shapes)
                    segments.setdefault(layer, []).append(shapes)
            nets[(section, name)] = (pins, {layer: sorted(shapes) for layer, shapes in segments.items()})
    return components, nets


def via_layers(name, via_map):
    return via_map.get(name, name)


def main():
    parser = argparse.ArgumentParser(description="cells and wires of a metal fix against its base")
    parser.add_argument("base")
    parser.add_argument("fixed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base_components, base_nets = read_def(args.base)
    fixed_components, fixed_nets = read_def(args.fixed)
    added = sorted(set(fixed_components) - set(base_components))
    removed = sorted(set(base_components) - set(fixed_components))
    resized = sorted(n for n in set(base_components) & set(fixed_components)
                     if base_components[n][0] != fixed_components[n][0])
    moved = sorted(n for n in set(base_components) & set(fixed_components)
                   if base_components[n][1] != fixed_components[n][1])

    changed = []
    layers = {}
    for key in sorted(set(base_nets) | set(fixed_nets)):
        old = base_nets.get(key)
        new = fixed_nets.get(key)
        if old == new:
            continue
        pins_changed = old is None or new is None or old[0] != new[0]
        old_layers = old[1] if old else {}
        new_layers = new[1] if new else {}
        differing = sorted(l for l in set(old_layers) | set(new_layers) if old_layers.get(l) != new_layers.get(l))
        changed.append((key, pins_changed, differing))
        for layer in differing:
            layers.setdefault(layer, []).append(key[1])

    lines = []
    lines.append("cells added %d, removed %d, resized %d, moved %d" % (len(added), len(removed), len(resized), len(moved)))
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:20]:
            lines.append("  %s %s" % (label, name))
    lines.append("nets changed: %d (%d with changed pins, %d with wires only)" %
                 (len(changed), sum(1 for c in changed if c[1]), sum(1 for c in changed if not c[1])))
    for (section, name), pins_changed, differing in changed:
        lines.append("  %s %s%s: %s" % (section.lower(), name, " (pins)" if pins_changed else "", " ".join(differing)))
    lines.append("layers and vias with changed shapes: %s" % (" ".join(sorted(layers)) if layers else "none"))
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
