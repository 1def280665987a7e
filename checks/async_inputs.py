#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import deque

ASYNCHRONOUS_INPUTS = ["pf_flush_req", "rate_gen5"]
FUNCTIONAL_CONSTANTS = {"test_mode": 0, "scan_en": 0}
RESET_CYCLES = 16                           # edges of every clock while one reset is held

# LIBRARY CELLS
# The kit cells that the RTL instantiates. A flop lists its asynchronous
# controls as (pin, active level, Q value), and QN outputs are inverted.
KIT_FLOPS = {
    "DFFASRHQNx1_ASAP7_75t_R": {"clock": "CLK", "data": "D", "output": "QN", "inverted": True,
                                "controls": [("RESETN", 0, 0), ("SETN", 0, 1)]},
}
KIT_MACROS = {                              # clock pin of each memory macro
    "fakeram7_256x256": "clk",
    "fakeram7_256x32": "clk",
}
KIT_CLOCK_GATES = {"ICGx2_ASAP7_75t_R", "ICGx2_ASAP7_75t_SL"}
KIT_GATES = {
    "AND2x2_ASAP7_75t_SL": ("$_AND_", ["A", "B"], "Y"),
    "OR2x4_ASAP7_75t_SL": ("$_OR_", ["A", "B"], "Y"),
    "OR3x4_ASAP7_75t_SL": ("$_OR_", ["A", "B", "C"], "Y"),
}
STUBS = """(* blackbox *) module DFFASRHQNx1_ASAP7_75t_R (input CLK, input D, input RESETN, input SETN, output QN); endmodule
(* blackbox *) module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module AND2x2_ASAP7_75t_SL (input A, input B, output Y); endmodule
(* blackbox *) module OR2x4_ASAP7_75t_SL (input A, input B, output Y); endmodule
(* blackbox *) module OR3x4_ASAP7_75t_SL (input A, input B, input C, output Y); endmodule
(* blackbox *) module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in); endmodule
"""
IGNORED_CELLS = {"$check", "$print", "$scopeinfo"}
GATE_INPUTS = {"$_NOT_": "A", "$_BUF_": "A", "$_AND_": "AB", "$_OR_": "AB", "$_XOR_": "AB", "$_NAND_": "AB",
               "$_NOR_": "AB", "$_XNOR_": "AB", "$_ANDNOT_": "AB", "$_ORNOT_": "AB", "$_MUX_": "ABS"}


class CheckError(Exception):
    pass


# NETLIST
def elaborate(root, design, out):
    os.makedirs(out, exist_ok=True)
    stubs = os.path.join(out, "kit_cells.v")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    netlist = os.path.join(out, "netlist.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    files = " ".join(os.path.join(root, name) for name in design["files"])
    script = ("read_slang --threads 1 --top %s %s %s; proc; memory; opt_clean; "
              "techmap t:$dff t:$adff %%u %%n; opt_clean; write_json %s" % (design["top"], stubs, files, netlist))
    log = os.path.join(out, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.PIPE, text=True)
    with open(log) as handle:
        lines = [line.strip() for line in handle]
    errors = [line for line in lines if line.lower().startswith("error")]
    if result.returncode != 0 or not os.path.exists(netlist):
        raise CheckError("yosys failed (%s): %s" % (log, errors[0] if errors else result.stderr.strip()[-400:]))
    warnings = [line for line in lines if line.startswith("Warning:")]
    if warnings:
        raise CheckError("%d yosys warnings, the first: %s" % (len(warnings), warnings[0]))
    return netlist


def register_name(cell):
    name = re.sub(r"^\$(driver\$|memory\\|\\)", "", cell)
    return re.sub(r"\$(rdreg\[\d+\]|\d+)$", "", name)


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"].get(top)
        if module is None:
            raise CheckError("no module %s in %s" % (top, path))
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
        self.gates = []                     # (type, output, inputs)
        self.flops = []                     # one entry per stored bit or sampled macro pin
        for name, cell in sorted(module["cells"].items()):
            self.add_cell(name, cell)
        if not self.flops:
            raise CheckError("no registers in the netlist")
        self.order_gates()

    def add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in IGNORED_CELLS:
            return
        if kind in GATE_INPUTS:
            self.gates.append((kind, pins["Y"][0], [pins[pin][0] for pin in GATE_INPUTS[kind]]))
        elif kind in KIT_GATES:
            function, inputs, output = KIT_GATES[kind]
            bits = [pins[pin][0] for pin in inputs]
            result = bits[0]
            for step, bit in enumerate(bits[1:], 1):
                stage = pins[output][0] if step == len(bits) - 1 else "%s#%d" % (name, step)
                self.gates.append((function, stage, [result, bit]))
                result = stage
        elif kind in ("$dff", "$adff"):
            if cell["parameters"]["CLK_POLARITY"] not in ("1", "00000000000000000000000000000001"):
                raise CheckError("negative-edge register %s" % name)
            controls = []
            for index, (d, q) in enumerate(zip(pins["D"], pins["Q"])):
                if kind == "$adff":
                    active = int(cell["parameters"]["ARST_POLARITY"], 2) & 1
                    value = cell["parameters"]["ARST_VALUE"][::-1][index]
                    controls = [(pins["ARST"][0], active, int(value))]
                self.flops.append({"name": register_name(name), "bit": index, "width": len(pins["Q"]),
                                   "clock": pins["CLK"][0], "d": d, "q": q, "inverted": False, "controls": controls})
        elif kind in KIT_FLOPS:
            model = KIT_FLOPS[kind]
            self.flops.append({"name": name, "bit": 0, "width": 1, "clock": pins[model["clock"]][0],
                               "d": pins[model["data"]][0], "q": pins[model["output"]][0], "inverted": model["inverted"],
                               "controls": [(pins[pin][0], active, value) for pin, active, value in model["controls"]]})
        elif kind in KIT_CLOCK_GATES:
            return
        elif kind in KIT_MACROS:
            clock = KIT_MACROS[kind]
            for pin, direction in sorted(cell["port_directions"].items()):
                if direction == "input" and pin != clock:
                    for index, bit in enumerate(pins[pin]):
                        self.flops.append({"name": "%s/%s" % (name, pin), "bit": index, "width": len(pins[pin]),
                                           "clock": pins[clock][0], "d": bit, "q": None, "inverted": False,
                                           "controls": [], "macro": True})
        else:
            raise CheckError("cell %s of unknown type %s" % (name, kind))

    def order_gates(self):
        driver = {gate[1]: index for index, gate in enumerate(self.gates)}
        waiting = [sum(1 for bit in gate[2] if bit in driver) for gate in self.gates]
        users = {}
        for index, gate in enumerate(self.gates):
            for bit in gate[2]:
                if bit in driver:
                    users.setdefault(bit, []).append(index)
        ready = deque(index for index, count in enumerate(waiting) if count == 0)
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            for user in users.get(self.gates[index][1], []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            raise CheckError("combinational loop through %d gates" % (len(self.gates) - len(order)))
        self.gates = [self.gates[index] for index in order]
        self.driver = {gate[1]: gate for gate in self.gates}
        self.position = {gate[1]: position for position, gate in enumerate(self.gates)}
        self.launched = {flop["q"]: flop["clock"] for flop in self.flops if flop["q"] is not None}
        self.loads = {}
        for index, gate in enumerate(self.gates):
            for bit in gate[2]:
                self.loads.setdefault(bit, []).append(("gate", index))
        for index, flop in enumerate(self.flops):
            self.loads.setdefault(flop["d"], []).append(("flop", index))

    def port_bit(self, name):
        if name not in self.ports or len(self.ports[name]) != 1:
            raise CheckError("no one-bit port %s" % name)
        return self.ports[name][0]

    def label(self, bit):
        return self.names.get(bit, str(bit))

    def register(self, flop):
        if flop["width"] == 1:
            return flop["name"]
        return "%s[%d]" % (flop["name"], flop["bit"])


# TERNARY SIMULATION
def constant(bit):
    return {"0": 0, "1": 1}.get(bit) if isinstance(bit, str) else None


def evaluate(kind, a, b=None, s=None):
    if kind in ("$_NOT_", "$_BUF_"):
        return a if a is None or kind == "$_BUF_" else 1 - a
    if kind == "$_MUX_":
        if s is None:
            return a if a == b else None
        return b if s else a
    if kind in ("$_ANDNOT_", "$_ORNOT_"):
        b = None if b is None else 1 - b
        kind = "$_AND_" if kind == "$_ANDNOT_" else "$_OR_"
    if kind in ("$_AND_", "$_NAND_"):
        value = 0 if 0 in (a, b) else (1 if a == b == 1 else None)
    elif kind in ("$_OR_", "$_NOR_"):
        value = 1 if 1 in (a, b) else (0 if a == b == 0 else None)
    else:
        value = None if None in (a, b) else a ^ b
    if value is not None and kind in ("$_NAND_", "$_NOR_", "$_XNOR_"):
        value = 1 - value
    return value


def settle(netlist, values):
    for kind, output, inputs in netlist.gates:
        values[output] = evaluate(kind, *[values.get(bit, constant(bit)) for bit in inputs])


def simulate(netlist, inputs, cycles):
    state = {}
    for cycle in range(cycles):
        values = dict(inputs)
        for flop in netlist.flops:
            if flop["q"] is not None:
                values[flop["q"]] = state.get(id(flop))
        settle(netlist, values)
        for flop in netlist.flops:
            if flop["q"] is None:
                continue
            data = values.get(flop["d"], constant(flop["d"]))
            if data is not None and flop["inverted"]:
                data = 1 - data
            for control, active, value in flop["controls"]:
                level = values.get(control, constant(control))
                if level == active:
                    data = value
                elif level is None and data != value:
                    data = None
            state[id(flop)] = None if data is None else (1 - data if flop["inverted"] else data)
    return state, values


def resets_of(netlist, resets):
    base = {netlist.port_bit(name): value for name, value in FUNCTIONAL_CONSTANTS.items()}
    held = {}
    asserted = {}
    for name, active in resets.items():
        inputs = dict(base)
        inputs[netlist.port_bit(name)] = active
        state, values = simulate(netlist, inputs, RESET_CYCLES)
        held[name] = {index for index, flop in enumerate(netlist.flops) if state.get(id(flop)) is not None}
        for index, flop in enumerate(netlist.flops):
            if any(values.get(bit, constant(bit)) == level for bit, level, _ in flop["controls"]):
                asserted.setdefault(index, set()).add(name)
    return held, asserted, base


# PATHS
def fan_out(netlist, start, fixed):
    parent = {start: None}
    reached = {}
    queue = deque([start])
    while queue:
        bit = queue.popleft()
        for kind, index in netlist.loads.get(bit, []):
            if kind == "flop":
                reached.setdefault(index, bit)
                continue
            gate, output, inputs = netlist.gates[index]
            if output in parent or blocked(gate, inputs, bit, fixed):
                continue
            parent[output] = bit
            queue.append(output)
    return parent, reached


def blocked(gate, inputs, bit, fixed):
    others = [fixed.get(other, constant(other)) for other in inputs if other != bit]
    if gate == "$_MUX_":
        select = fixed.get(inputs[2], constant(inputs[2]))
        return (bit == inputs[0] and select == 1) or (bit == inputs[1] and select == 0) or \
            (bit == inputs[2] and others[0] is not None and others[0] == others[1])
    if gate in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
        return 0 in others
    if gate in ("$_OR_", "$_NOR_", "$_ORNOT_"):
        return 1 in others
    return False


def path_text(netlist, parent, end, flop):
    names = [netlist.register(flop)]
    bit = end
    while bit is not None:
        label = netlist.label(bit)
        if not label.startswith("$") and not label.isdigit() and label != names[-1]:
            names.append(label)
        bit = parent[bit]
    return " < ".join(names)


def direct_source(netlist, flop, fixed):
    # Follow the D input back through inverters, buffers, and the reset and
    # hold multiplexers whose other data input is a constant or the flop itself.
    bit = flop["d"]
    while bit in netlist.driver:
        kind, _, inputs = netlist.driver[bit]
        values = [fixed.get(other, constant(other)) for other in inputs]
        if kind in ("$_NOT_", "$_BUF_"):
            bit = inputs[0]
        elif kind == "$_MUX_" and values[2] is not None:
            bit = inputs[values[2]]
        elif kind == "$_MUX_" and (values[0] is not None or inputs[0] == flop["q"]):
            bit = inputs[1]
        elif kind == "$_MUX_" and (values[1] is not None or inputs[1] == flop["q"]):
            bit = inputs[0]
        elif kind != "$_MUX_" and sum(value is None for value in values) == 1:
            bit = inputs[values.index(None)]
        else:
            return None
    return bit


def cone_gates(netlist, bit):
    gates = set()
    stack = [bit]
    while stack:
        bit = stack.pop()
        position = netlist.position.get(bit)
        if position is not None and position not in gates:
            gates.add(position)
            stack.extend(netlist.gates[position][2])
    return gates


def cone_leaves(netlist, bit):
    leaves = set()
    for position in cone_gates(netlist, bit):
        leaves.update(other for other in netlist.gates[position][2] if other not in netlist.position)
    return leaves or {bit}


# RULES
class Rules:
    def __init__(self, netlist, held, fixed):
        self.netlist = netlist
        self.held = held
        self.fixed = fixed
        self.storage = {}
        self.readers = {}
        self.offenders = {}

    def power_on(self, resets):
        # Resets that clear every register that any reset clears, which leave
        # a register without reset as arbitrary as at power-up
        everything = set().union(*self.held.values())
        return all(self.held[name] >= everything for name in resets)

    def cleared(self, index, resets):
        return all(index in self.held[name] for name in resets)

    def is_storage(self, index):
        # A register without any reset whose own output reaches its D input
        # only through multiplexer data inputs, so that it loads or holds
        if index not in self.storage:
            flop = self.netlist.flops[index]
            result = flop["q"] is None
            if not result and not any(index in members for members in self.held.values()):
                result = holds_only(self.netlist, flop)
            self.storage[index] = result
        return self.storage[index]

    def recorders(self, parent, end, index):
        # State registers that read the nearest net of the path that fans out
        # beyond the storage register itself
        bit = end
        while bit is not None:
            if bit not in self.readers:
                self.readers[bit] = set(fan_out(self.netlist, bit, self.fixed)[1])
            found = {other for other in self.readers[bit] if other != index and not self.is_storage(other)}
            if found:
                return found
            bit = parent[bit]
        return set()

    def report(self, index, rule, cause, path):
        flop = self.netlist.flops[index]
        entry = self.offenders.setdefault((flop["name"], rule), {"bits": set(), "causes": {}})
        entry["bits"].add(flop["bit"])
        entry["causes"].setdefault(cause, path)

    def assertion(self, asserted):
        for index, resets in sorted(asserted.items()):
            source = self.netlist.flops[index]
            parent, reached = fan_out(self.netlist, source["q"], self.fixed)
            for target, end in sorted(reached.items()):
                flop = self.netlist.flops[target]
                if self.cleared(target, resets):
                    continue
                if flop["q"] is not None and direct_source(self.netlist, flop, self.fixed) == source["q"]:
                    continue
                cleared_by = sorted(name for name in self.held if target in self.held[name])
                if not cleared_by and self.power_on(resets):
                    continue
                record = ""
                if self.is_storage(target):
                    recorders = self.recorders(parent, end, target)
                    kept = sorted(other for other in recorders if not self.cleared(other, resets))
                    if recorders and not kept:
                        continue
                    record = ", load also recorded by %s" % (
                        self.netlist.register(self.netlist.flops[kept[0]]) if kept else "no register")
                cause = "cleared by %s, reads %s (asserted by %s)%s" % (
                    " and ".join(cleared_by) or "no reset", source["name"], " and ".join(sorted(resets)), record)
                self.report(target, "assertion", cause, path_text(self.netlist, parent, end, flop))

    def sampling(self, name, reset):
        start = self.netlist.port_bit(name)
        parent, reached = fan_out(self.netlist, start, self.fixed)
        by_clock = {}
        for target in reached:
            by_clock.setdefault(self.netlist.flops[target]["clock"], []).append(target)
        for clock, targets in by_clock.items():
            for target in targets:
                flop = self.netlist.flops[target]
                if reset:
                    cause = "%s reaches a data input" % name
                elif len(targets) > 1:
                    cause = "%s sampled by %d registers on %s" % (name, len(targets), self.netlist.label(clock))
                elif flop["q"] is not None and (direct_source(self.netlist, flop, self.fixed) == start or
                                                first_stage(self.netlist, flop, start, self.fixed)):
                    continue
                else:
                    cause = "%s sampled through logic with signals of its own clock" % name
                self.report(target, "input", cause, path_text(self.netlist, parent, reached[target], flop))


def holds_only(netlist, flop):
    cone = cone_gates(netlist, flop["d"])
    carrying = {flop["q"]}
    for position in sorted(cone):
        kind, output, inputs = netlist.gates[position]
        taken = [slot for slot, bit in enumerate(inputs) if bit in carrying]
        if not taken:
            continue
        if kind != "$_MUX_" or 2 in taken:
            return False
        carrying.add(output)
    return True


def first_stage(netlist, flop, start, fixed):
    # A first stage may combine the pin with constants and with signals that
    # are themselves asynchronous to its clock, as the clock mux does.
    asynchronous = {netlist.port_bit(name) for name in ASYNCHRONOUS_INPUTS}
    for leaf in cone_leaves(netlist, flop["d"]):
        if leaf == start or fixed.get(leaf, constant(leaf)) is not None or leaf in asynchronous:
            continue
        if leaf in netlist.launched and netlist.launched[leaf] != flop["clock"]:
            continue
        return False
    return True


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.design or os.path.join(args.root, "design.json")) as handle:
            design = json.load(handle)
        resets = {entry["port"]: 0 if entry["active"] == "low" else 1
                  for entry in [design["reset"]] + design.get("more_resets", [])}
        netlist = Netlist(elaborate(args.root, design, args.out), design["top"])
        held, asserted, fixed = resets_of(netlist, resets)
        settle(netlist, fixed)
        for name in resets:
            if not held[name] or not any(name in sources for sources in asserted.values()):
                raise CheckError("reset %s asserts no synchronizer or clears no register" % name)
        rules = Rules(netlist, held, fixed)
        rules.assertion(asserted)
        for name in ASYNCHRONOUS_INPUTS:
            rules.sampling(name, False)
        for name in resets:
            rules.sampling(name, True)
    except Exception as error:
        print("ASYNC INPUT CHECK FAIL: %s" % error)
        return 1

    registers = sum(1 for flop in netlist.flops if flop["q"] is not None)
    print("%d register bits, %d asynchronously asserted, each reset held for %d cycles" % (
        registers, len(asserted), RESET_CYCLES))
    for name in resets:
        print("  %s clears %d register bits" % (name, len(held[name])))

    for (register, rule), entry in sorted(rules.offenders.items()):
        print("%s (%d bits)" % (register, len(entry["bits"])))
        for cause, path in sorted(entry["causes"].items()):
            print("  %s" % cause)
            print("    %s" % path)
    if rules.offenders:
        print("ASYNC INPUT CHECK FAIL: %d registers" % len({key[0] for key in rules.offenders}))
        return 1
    print("ASYNC INPUT CHECK PASS: %d register bits, %d reset synchronizer and handshake flops, %s" % (
        registers, len(asserted), " and ".join(ASYNCHRONOUS_INPUTS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
