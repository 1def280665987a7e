#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_derive as common                 # noqa: E402

PORT_BUFFER = "BUFx2_ASAP7_75t_R"           # as the placement stage buffers a switching port
INVERTER = "INVx1_ASAP7_75t_R"
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"            # the block's scan flop, with QN only
PREFIX = "eco2_"


def flat(name):
    return PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def matches(name, pattern):
    """Glob match in which only * is special, since names hold brackets."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def read_locations(path):
    """Placed origins of the DEF's components, in DEF units."""
    locations = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def registers(netlist):
    return {name for name, (cell, _) in netlist.instances.items() if cell.state is not None}


class Patch:
    """The new cells and moved pins that make the base netlist compute the
    patched netlist's next states, cut at the first net of the patched cone
    whose values equal a net of the base."""

    def __init__(self, base, patched, base_sim, patched_sim, locations, log):
        self.base = base
        self.patched = patched
        self.base_sim = base_sim
        self.patched_sim = patched_sim
        self.locations = locations
        self.log = log
        self.memo = {}
        self.prefer = set()                 # nets of the anchor's own cone, taken first among equal nets
        self.cells = []                     # (name, master, {pin: net})
        self.registers = []                 # (name, anchor, d_net, qn_net)
        self.port_buffers = []              # (name, port, net)
        self.loads = []                     # (instance, pin, net)
        self.base_nets_used = {}            # base net -> new cells reading it
        self.index_base()

    def index_base(self):
        base = self.base
        clocked = set()
        for name, (cell, pins) in base.instances.items():
            for pin, net in pins.items():
                if pin in cell.clock_pins:
                    clocked.add(net)
        self.equal = {}
        self.inverse = {}
        mask = common.MASK
        for net, value in self.base_sim.values.items():
            if value in (0, mask) or net in clocked or net in base.inputs:
                continue
            driver = base.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0].startswith("spare_"):
                continue
            self.equal.setdefault(value, []).append(net)
        for value, nets in self.equal.items():
            self.inverse[value ^ mask] = nets
        self.log("base nets indexed by value: %d values" % len(self.equal))

    def nearest(self, nets, point):
        preferred = [net for net in nets if net in self.prefer]
        nets = preferred or nets

        def distance(net):
            driver = self.base.driver[net][0]
            x, y = self.locations.get(driver, (0, 0))
            return abs(x - point[0]) + abs(y - point[1]), net
        return min(nets, key=distance)

    def base_register_net(self, name, pin):
        cell, pins = self.base.instances[name]
        return pins[pin]

    def resolve(self, net, point):
        if net in self.memo:
            return self.memo[net]
        if self.patched_sim.constant(net) is not None:
            raise ValueError("the patched cone needs the constant %s" % net)
        driver = self.patched.driver.get(net)
        if driver is None:
            raise ValueError("patched net %s has no driver" % net)
        if driver[0] == "port":
            result = self.port_buffer(net)
        else:
            name, pin = driver
            cell, pins = self.patched.instances[name]
            value = self.patched_sim.values[net]
            if cell.state is not None and name in self.base.instances:
                result = self.use(self.base_register_net(name, pin))
            elif cell.state is not None:
                result = flat(net)
            elif value in self.equal:
                result = self.use(self.nearest(self.equal[value], point))
            elif value in self.inverse:
                source = self.use(self.nearest(self.inverse[value], point))
                result = flat(net)
                self.cells.append((flat(name + "_inverse"), INVERTER, {"A": source, "Y": result}))
            else:
                result = flat(net)
                self.memo[net] = result
                connections = {}
                for cell_pin, cell_net in pins.items():
                    if common.direction(cell, cell_pin) == "output":
                        connections[cell_pin] = flat(cell_net)
                    else:
                        connections[cell_pin] = self.resolve(cell_net, point)
                self.cells.append((flat(name), cell.name, connections))
        self.memo[net] = result
        return result

    def use(self, net):
        self.base_nets_used.setdefault(net, 0)
        self.base_nets_used[net] += 1
        return net

    def port_buffer(self, port):
        for name, buffered_port, net in self.port_buffers:
            if buffered_port == port:
                return net
        name = flat("input_" + port)
        net = flat(port)
        self.port_buffers.append((name, port, net))
        return net

    def add_register(self, name, anchor):
        cell, pins = self.patched.instances[name]
        data = [p for p in pins if common.direction(cell, p) != "output" and p not in cell.clock_pins]
        outputs = [p for p in pins if common.direction(cell, p) == "output"]
        if data != ["D"] or outputs != ["QN"]:
            raise ValueError("%s: a register with pins %s is not a plain flop" % (name, sorted(pins)))
        point = self.locations[anchor]
        anchor_cell, anchor_pins = self.base.instances[anchor]
        self.prefer = cone_nets(self.base, anchor_pins["D"], 3)
        d_net = self.resolve(pins["D"], point)
        self.prefer = set()
        self.registers.append((name, anchor, d_net, flat(pins["QN"])))

    def add_load(self, name):
        cell, pins = self.patched.instances[name]
        point = self.locations[name]
        self.loads.append((name, "D", self.resolve(pins["D"], point)))

    def lines(self):
        text = []
        for name, port, net in self.port_buffers:
            text.append("port_buffer %s %s %s A=%s Y=%s" % (name, PORT_BUFFER, port, port, net))
        for name, anchor, d_net, qn_net in self.registers:
            text.append("register %s %s %s D=%s QN=%s" % (name, SCAN_FLOP, anchor, d_net, qn_net))
        for name, master, connections in self.cells:
            text.append("cell %s %s %s" % (name, master, " ".join("%s=%s" % item for item in sorted(connections.items()))))
        for instance, pin, net in self.loads:
            text.append("load %s %s %s" % (instance, pin, net))
        return text

    def apply(self, netlist, cells):
        """The base netlist with the patch, for the check by simulation."""
        for name, port, net in self.port_buffers:
            netlist.instances[name] = (cells[PORT_BUFFER], {"A": port, "Y": net})
        for name, anchor, d_net, qn_net in self.registers:
            anchor_cell, anchor_pins = netlist.instances[anchor]
            netlist.instances[name] = (cells[SCAN_FLOP], {"D": d_net, "QN": qn_net, "CLK": anchor_pins["CLK"],
                                                          "SE": anchor_pins["SE"], "SI": anchor_pins["QN"]})
        for name, master, connections in self.cells:
            netlist.instances[name] = (cells[master], dict(connections))
        for instance, pin, net in self.loads:
            cell, pins = netlist.instances[instance]
            pins[pin] = net
        netlist.index()


def cone_nets(netlist, net, depth):
    """Nets of the combinational cone behind a net, to a depth."""
    found = set()
    frontier = [(net, 0)]
    while frontier:
        current, level = frontier.pop()
        if current in found:
            continue
        found.add(current)
        driver = netlist.driver.get(current)
        if level == depth or driver is None or driver[0] == "port":
            continue
        cell, pins = netlist.instances[driver[0]]
        if cell.state is not None:
            continue
        frontier += [(n, level + 1) for p, n in pins.items() if common.direction(cell, p) != "output"]
    return found


def compare(base_sim, patched_sim):
    old = base_sim.sinks()
    new = patched_sim.sinks()
    shared = sorted(set(old) & set(new))
    return shared, [key for key in shared if old[key] != new[key]]


def main():
    parser = argparse.ArgumentParser(description="functional ECO patch from the routed netlist and the patched synthesis")
    parser.add_argument("--base", required=True, help="routed netlist of the start layout")
    parser.add_argument("--base-def", required=True, help="routed DEF of the start layout, for cell places")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--anchors", required=True, help="file of new register patterns and the base register beside each")
    parser.add_argument("--changed", nargs="+", required=True, help="patterns of the base registers meant to change")
    parser.add_argument("--layout-only", nargs="*", default=[], help="patterns of base registers that the layout added")
    parser.add_argument("--seed", default="eco2")
    parser.add_argument("--check-seed", default="eco2-check")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []

    def log(text):
        print(text)
        lines.append(text)
        sys.stdout.flush()

    def finish(code):
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(code)

    def fail(text):
        log("ECO PATCH FAIL: " + text)
        finish(1)

    start = time.time()
    cells = common.read_liberty(args.lib)
    base = common.Netlist(args.base, cells)
    patched = common.Netlist(args.patched, cells)
    log("base %s: %d cells; patched %s: %d cells" % (args.base, len(base.instances), args.patched, len(patched.instances)))

    # REGISTER NAMES
    old_registers = registers(base)
    new_registers = registers(patched)
    missing = sorted(r for r in old_registers - new_registers
                     if not any(matches(r, p) for p in args.layout_only))
    added = sorted(new_registers - old_registers)
    log("registers: %d in the base, %d in the patched netlist, %d of the base kept by name, %d new" %
        (len(old_registers), len(new_registers), len(old_registers & new_registers), len(added)))
    for name in sorted(old_registers - new_registers):
        if name not in missing:
            log("  added by the layout: %s" % name)
    if missing:
        fail("%d registers of the base are not in the patched netlist, first %s" % (len(missing), missing[:5]))

    anchors = {}
    with open(args.anchors) as handle:
        for line in handle:
            words = line.split("#")[0].split(None, 1)
            if words:
                anchors[words[0]] = words[1].strip()
    placed_anchor = {}
    for name in added:
        match = [anchors[p] for p in anchors if matches(name, p)]
        if len(match) != 1:
            fail("new register %s matches %d anchor patterns" % (name, len(match)))
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        anchor = re.sub(r"\{([^}]*)\}", lambda m: str(eval(m.group(1), {}, {"i": index})), match[0])
        if anchor not in base.instances or base.instances[anchor][0].state is None:
            fail("anchor %s of %s is not a register of the base" % (anchor, name))
        placed_anchor[name] = anchor
        log("  new %s beside %s" % (name, anchor))

    # NEXT STATES
    common.set_directed([])
    base_sim = common.Simulator(base, args.seed, "")
    patched_sim = common.Simulator(patched, args.seed, "")
    shared, differ = compare(base_sim, patched_sim)
    log("sinks compared by simulation over %d patterns: %d, unequal %d (%.0f s)" %
        (common.WIDTH, len(shared), len(differ), time.time() - start))
    changed = []
    for key in differ:
        log("  %s %s %s" % key)
        if key[0] != "next" or not any(matches(key[1], p) for p in args.changed):
            fail("%s %s changes, and is not among the registers meant to change" % (key[1], key[2]))
        changed.append(key[1])
    for pattern in args.changed:
        if not any(matches(name, pattern) for name in changed):
            fail("no register of %s changes" % pattern)

    # PATCH
    locations = read_locations(args.base_def)
    patch = Patch(base, patched, base_sim, patched_sim, locations, log)
    try:
        for name in added:
            patch.add_register(name, placed_anchor[name])
        for name in sorted(set(changed)):
            patch.add_load(name)
    except ValueError as error:
        fail(str(error))
    kinds = {}
    for _, master, _ in patch.cells:
        kinds[master] = kinds.get(master, 0) + 1
    log("patch: %d registers, %d logic cells, %d port buffers, %d load pins moved, %d nets of the base read" %
        (len(patch.registers), len(patch.cells), len(patch.port_buffers), len(patch.loads), len(patch.base_nets_used)))
    for master in sorted(kinds):
        log("  %4d %s" % (kinds[master], master))

    # SHARED SELECT
    # A new register's cone must read a net of its anchor's own next-state
    # cone, the hold mux select that the entry or stage shares.
    for name, anchor, d_net, _ in patch.registers:
        cell, pins = base.instances[anchor]
        anchor_cone = cone_nets(base, pins["D"], 3)
        own = set()
        frontier = [d_net]
        new_cells = {connections.get("Y", connections.get("QN")): connections for _, _, connections in patch.cells}
        while frontier:
            net = frontier.pop()
            if net in own:
                continue
            own.add(net)
            if net in new_cells:
                frontier += [n for p, n in new_cells[net].items() if p not in ("Y",)]
        common_nets = sorted(own & anchor_cone)
        anchor_values = {base_sim.values.get(net) for net in anchor_cone} - {None, 0, common.MASK}
        copies = sorted(net for net in own - anchor_cone if base_sim.values.get(net) in anchor_values)
        if common_nets:
            log("  %s reads %s of its anchor's cone" % (name, " ".join(common_nets)))
        elif copies:
            log("  %s reads %s, equal to a net of its anchor's cone" % (name, " ".join(copies)))
        else:
            fail("%s shares no decode with the next-state cone of %s" % (name, anchor))

    # CHECK BY SIMULATION
    # Other patterns than those the nets were matched on, so that a match by
    # chance shows as a difference.
    patched_base = common.Netlist(args.base, cells)
    patch.apply(patched_base, cells)
    common.set_directed([])
    check_base = common.Simulator(patched_base, args.check_seed, "")
    check_patched = common.Simulator(patched, args.check_seed, "")
    shared, differ = compare(check_base, check_patched)
    log("check over %d other patterns: %d sinks of the patched base compared, unequal %d" %
        (common.WIDTH, len(shared), len(differ)))
    if differ:
        for key in differ[:10]:
            log("  %s %s %s" % key)
        fail("the patched base differs from the patched netlist")
    new_keys = {key for key in check_patched.sinks() if key[1] in added}
    if not new_keys <= set(shared):
        fail("next states of the new registers were not compared")

    with open(args.patch, "w") as handle:
        handle.write("\n".join(patch.lines()) + "\n")
    log("patch list %s written (%.0f s)" % (args.patch, time.time() - start))
    finish(0)


if __name__ == "__main__":
    main()
