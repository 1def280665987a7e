#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^(DLL|DHL)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
TREE_ROOTS = {"hclk": "u_clock_mux/u_or_hclk", "fclk": "u_fclk_mux/u_or_fclk"}


def plain(name):
    return name.strip().lstrip("\\")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "clock": words[4], "length": int(words[5]), "members": []})
            elif not chains:
                raise ValueError("%s: '%s' stands ahead of every chain header" % (path, line.strip()))
            elif words[0] == "lockup":
                chains[-1]["members"].append(("latch", words[1]))
            else:
                chains[-1]["members"].append(("flop", words[0]))
    return chains


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    cells = {}
    loads = {}
    alias = {}
    for statement in body.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            alias.setdefault(plain(assign.group(2)), []).append(plain(assign.group(1)))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        master, name, pins = match.group(1), plain(match.group(2)), {}
        for pin, net in PIN.findall(match.group(3)):
            pins[pin] = plain(net)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads, alias


def follow(net, cells, loads, alias, ports):
    """Scan inputs, latch inputs and ports reached from net through buffers
    and inverters, with the number of inverters on the way."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            reached.append((ports[net], inverters))
        for target in alias.get(net, []):
            pending.append((target, inverters))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI" or (pin == "D" and LATCH.match(master)):
                reached.append((name, inverters))
            elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inverters))
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inverters + 1))
    return reached


def clock_tree(net, cells, drivers, source):
    """hclk or fclk, whichever root cell drives net through buffers,
    inverters and clock gates, else None. A gate passes the clock from CLK to
    GCLK, and its test enable holds it open in shift."""
    for _ in range(64):
        while net in source:
            net = source[net]
        name = drivers.get(net)
        if name is None:
            return None
        for tree, root in TREE_ROOTS.items():
            if name == root:
                return tree
        master, pins = cells[name]
        if CLOCK_GATE.match(master) and pins.get("GCLK") == net:
            net = pins.get("CLK")
            continue
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return None
        net = pins.get("A")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    cells, loads, alias = read_netlist(args.netlist)
    ports = {chain["scan_out"]: "port " + chain["scan_out"] for chain in chains}
    drivers = {pins[output]: name for name, (master, pins) in cells.items() for output in ("Y", "GCLK") if output in pins}
    source = {target: net for net, targets in alias.items() for target in targets}
    errors = []
    lines = []
    latches = []
    late = set()

    if sorted(chain["index"] for chain in chains) != list(range(16)):
        errors.append("chain list does not hold chains 0 to 15")

    # Each chain is walked from its scan input, flop by flop, to its scan output.
    for chain in sorted(chains, key=lambda c: c["index"]):
        label = "chain %d" % chain["index"]
        flops = [name for kind, name in chain["members"] if kind == "flop"]
        if len(flops) != chain["length"]:
            errors.append("%s lists %d flops, header says %d" % (label, len(flops), chain["length"]))
        invert = 0
        net = chain["scan_in"]
        steps = chain["members"] + [("port", ports[chain["scan_out"]])]
        previous = None
        for position, (kind, expected) in enumerate(steps):
            reached = follow(net, cells, loads, alias, ports)
            if len(reached) != 1 or reached[0][0] != expected:
                found = ", ".join(name for name, _ in reached) or "nothing"
                errors.append("%s step %d: expected %s, reached %s" % (label, position, expected, found))
                break
            inverters = reached[0][1]
            invert ^= inverters & 1
            if kind == "port":
                break
            master, pins = cells[expected]

            # LOCKUP LATCH
            # Open while its clock is low, on the clock net of the flop ahead
            # of it, and joined to its neighbours by buffers only.
            if kind == "latch":
                latches.append((chain["index"], expected))
                launch_clock = cells[previous][1].get("CLK") if previous else None
                if not master.startswith("DLL"):
                    errors.append("%s: %s is a %s, not a latch open while its clock is low" % (label, expected, master))
                if pins.get("CLK") is None or pins.get("CLK") != launch_clock:
                    errors.append("%s: %s is clocked by %s, not by %s of %s" %
                                  (label, expected, pins.get("CLK"), launch_clock, previous or chain["scan_in"]))
                if inverters:
                    errors.append("%s: %s takes D from %s through %d inverters" %
                                  (label, expected, previous or chain["scan_in"], inverters))
                net = pins.get("Q")
            elif "QN" in pins:
                if previous and LATCH.match(cells[previous][0]) and inverters:
                    errors.append("%s: %s drives %s through %d inverters" % (label, previous, expected, inverters))
                net = pins["QN"]
                invert ^= 1
            elif "Q" in pins:
                net = pins["Q"]
            else:
                errors.append("%s: %s (%s) has no Q or QN" % (label, expected, master))
                break
            previous = expected

        # CLOCK TREES
        # Every change of tree along the chain needs a lockup latch, and a
        # latch stands only where the tree changes.
        trees = []
        between = []
        last = None
        for kind, name in chain["members"]:
            if kind == "latch":
                between.append(name)
                continue
            tree = clock_tree(cells[name][1].get("CLK"), cells, drivers, source) if name in cells else None
            if tree is None:
                errors.append("%s: %s hangs on neither the hclk nor the fclk tree" % (label, name))
            elif last and tree != last[1]:
                trees.append(tree)
                late.add(tree)
                if not between:
                    errors.append("%s passes from %s to %s without a lockup latch (%s to %s)" % (label, last[1], tree, last[0], name))
            else:
                if not last:
                    trees.append(tree)
                if between:
                    errors.append("%s holds %s where it stays on the %s tree (%s to %s)" %
                                  (label, ", ".join(between), tree, last[0] if last else chain["scan_in"], name))
            between = []
            if tree:
                last = (name, tree)
        if between:
            errors.append("%s holds %s where it stays on the %s tree (%s to %s)" %
                          (label, ", ".join(between), last[1] if last else "no", last[0] if last else chain["scan_in"], chain["scan_out"]))
        if "+".join(trees) != chain["clock"]:
            errors.append("%s is listed on %s and runs on %s" % (label, chain["clock"], "+".join(trees) or "nothing"))

        lines.append("+length_%d=%d" % (chain["index"], len(flops)))
        lines.append("+invert_%d=%d" % (chain["index"], invert))
        print("%s: %s to %s, %d flops on %s%s, %s" % (label, chain["scan_in"], chain["scan_out"], len(flops),
              "+".join(trees) or "no tree", "".join(" through " + name for kind, name in chain["members"] if kind == "latch"),
              "inverting" if invert else "not inverting"))

    # The bench holds back every tree that a chain passes into, and watches
    # one lockup latch by name.
    lines[0:0] = ["+define+LATE_%s" % tree.upper() for tree in sorted(late)]
    if len(latches) > 1:
        errors.append("%d lockup latches, the bench watches one" % len(latches))
    elif latches:
        lines[0:0] = ["+define+LOCKUP_LATCH=%s" % latches[0][1], "+define+LOCKUP_CHAIN=%d" % latches[0][0]]

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for error in errors:
        print("ERROR %s" % error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
