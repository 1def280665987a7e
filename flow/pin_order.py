#!/usr/bin/env python3
import argparse
import sys

from pin_table import DefError, EDGE_ORDER, along_edge, read_def, signal_pins


def write_places(args, pins):
    design = read_def(args.def_file, ("PINS",))
    shapes = {pin["name"]: pin["shapes"] for pin in design["pins"]}
    with open(args.output, "w") as handle:
        handle.write("# Written by flow/pin_order.py --places from %s: pin, layer and box in DEF units\n" % args.def_file)
        for edge in EDGE_ORDER:
            for row in sorted((row for row in pins if row["edge"] == edge), key=along_edge):
                layer, box = shapes[row["pin"]][0]
                handle.write("%s %s %d %d %d %d\n" % ((row["pin"], layer) + tuple(box)))
    print("%d pin places" % len(pins))


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a routed DEF by edge, in order along each edge")
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--places", action="store_true",
                        help="write each pin's layer and box in DEF units instead of the order")
    args = parser.parse_args()

    try:
        pins = signal_pins(read_def(args.def_file, ("PINS",)))
    except (DefError, OSError) as error:
        sys.exit("pin order: %s" % error)
    if not pins:
        sys.exit("pin order: no signal pins in %s" % args.def_file)
    if args.places:
        write_places(args, pins)
        return
    with open(args.output, "w") as handle:
        handle.write("# Written by flow/pin_order.py from %s: edge and pin, west and east\n" % args.def_file)
        handle.write("# from south to north, north and south from west to east\n")
        for edge in EDGE_ORDER:
            for row in sorted((row for row in pins if row["edge"] == edge), key=along_edge):
                handle.write("%s %s\n" % (edge, row["pin"]))
    print("%d pins" % len(pins))


if __name__ == "__main__":
    main()
