#!/usr/bin/env python3
import argparse
import re
import sys

GATE = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
ENABLE = re.compile(r"\.ENA\(\s*([^()]*?)\s*\)")
OUTPUT = re.compile(r"\.GCLK\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the enable of one clock gate tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--gate", help="instance name, without the leading backslash (default: the first inferred gate)")
    parser.add_argument("--value", choices=["0", "1"], default="1")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # GATE
    # Inferred gates are named clockgate$_N. The clock mux gates are
    # instantiated in the RTL and are only cut when named.
    chosen = None
    for match in GATE.finditer(text):
        name = match.group(2).lstrip("\\")
        if (args.gate is None and "clockgate" in name) or args.gate == name:
            chosen = match
            break
    if chosen is None:
        sys.exit("GATE ENABLE CUT: no clock gate %s in %s" % (args.gate or "named clockgate*", args.netlist))
    pins = chosen.group(3)
    enable = ENABLE.search(pins)
    output = OUTPUT.search(pins)
    if enable is None or output is None:
        sys.exit("GATE ENABLE CUT: gate %s has no ENA or GCLK connection" % chosen.group(2))
    if enable.group(1) in ("1'b0", "1'b1"):
        sys.exit("GATE ENABLE CUT: the enable of %s is already the constant %s" % (chosen.group(2), enable.group(1)))

    # CUT
    start = chosen.start(3) + enable.start()
    end = chosen.start(3) + enable.end()
    copy = text[:start] + ".ENA(1'b%s)" % args.value + text[end:]
    with open(args.copy, "w") as handle:
        handle.write(copy)

    # REPORT
    gated = re.escape(output.group(1))
    loads = len(re.findall(r"\.CLK\(\s*%s\s*\)" % gated, text))
    print("gate %s (%s): ENA was %s, now 1'b%s; %d clock pins on its output net" %
          (chosen.group(2).lstrip("\\"), chosen.group(1), enable.group(1), args.value, loads))


if __name__ == "__main__":
    main()
