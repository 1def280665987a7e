#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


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
                               "clock": words[4], "length": int(words[5]), "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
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
    """Scan inputs and ports reached from net through buffers and inverters, with their inversion."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, invert = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            reached.append((ports[net], invert))
        for target in alias.get(net, []):
            pending.append((target, invert))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI":
                reached.append((name, invert))
            elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                pending.append((pins["Y"], invert))
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                pending.append((pins["Y"], invert ^ 1))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    cells, loads, alias = read_netlist(args.netlist)
    ports = {chain["scan_out"]: "port " + chain["scan_out"] for chain in chains}
    errors = []
    lines = []

    if sorted(chain["index"] for chain in chains) != list(range(16)):
        errors.append("chain list does not hold chains 0 to 15")

    # Each chain is walked from its scan input, flop by flop, to its scan output.
    for chain in sorted(chains, key=lambda c: c["index"]):
        label = "chain %d" % chain["index"]
        if len(chain["flops"]) != chain["length"]:
            errors.append("%s lists %d flops, header says %d" % (label, len(chain["flops"]), chain["length"]))
        invert = 0
        net = chain["scan_in"]
        steps = chain["flops"] + [ports[chain["scan_out"]]]
        for position, expected in enumerate(steps):
            reached = follow(net, cells, loads, alias, ports)
            if len(reached) != 1 or reached[0][0] != expected:
                found = ", ".join(name for name, _ in reached) or "nothing"
                errors.append("%s step %d: expected %s, reached %s" % (label, position, expected, found))
                break
            invert ^= reached[0][1]
            if position == len(chain["flops"]):
                break
            master, pins = cells[expected]
            if "QN" in pins:
                net = pins["QN"]
                invert ^= 1
            elif "Q" in pins:
                net = pins["Q"]
            else:
                errors.append("%s: %s (%s) has no Q or QN" % (label, expected, master))
                break
        lines.append("+length_%d=%d" % (chain["index"], len(chain["flops"])))
        lines.append("+invert_%d=%d" % (chain["index"], invert))
        print("%s: %s to %s, %d flops on %s, %s" % (label, chain["scan_in"], chain["scan_out"],
              len(chain["flops"]), chain["clock"], "inverting" if invert else "not inverting"))

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for error in errors:
        print("ERROR %s" % error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
