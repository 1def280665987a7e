#!/usr/bin/env python3
import argparse
import gzip
import itertools
import random
import re
import sys
import time

import numpy

# PATTERNS
# Bit densities of the segments: 1/2, 1/4, 1/8, 1/32, 1/64, 3/4, 7/8, 31/32
DENSITIES = (("and", 1), ("and", 1), ("and", 2), ("and", 3), ("and", 5), ("and", 6), ("or", 2), ("or", 3), ("or", 5))
SMALL_WIDTHS = (1, 2, 3, 4, 4, 5, 6)        # bits of the small numbers, in segments of their own
SEGMENT = 2048
DIRECTED = []                               # leaf values that show a difference, a segment each
WIDTH = SEGMENT * (len(DENSITIES) + len(SMALL_WIDTHS))
MASK = (1 << WIDTH) - 1


def set_directed(models):
    global WIDTH, MASK
    DIRECTED[:] = models
    WIDTH = SEGMENT * (len(DENSITIES) + len(SMALL_WIDTHS) + len(DIRECTED))
    MASK = (1 << WIDTH) - 1
HELD_PORTS = {"scan_en": 0, "test_mode": 0}
PATCH_DEPTH = 5                             # levels of the patched cone searched for a patch's inputs
POOL_LIMIT = 160


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None                   # (variable, inverse variable, next state or latch data)
        self.clock_gate = False
        self.clock_pins = set()

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, text, "eval")
    return names, code


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        stack = []
        with opener(path, "rt") as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and cell and "{" in line:
                        pin = name
                    elif kind in ("ff", "latch") and cell:
                        variables = [v.strip() for v in name.split(",")]
                        cell.state = [variables[0], variables[1] if len(variables) > 1 else None, None, kind]
                if "{" in line:
                    stack.append(match.group(1) if match else "")
                    if stack[-1] in ("pin", "bus") and len(stack) > 3:
                        stack[-1] = "inner"
                match = attribute.match(line)
                if match and cell:
                    key, value = match.groups()
                    context = stack[-1] if stack else ""
                    if context in ("pin", "bus") and pin:
                        if key == "direction":
                            cell.directions[pin] = value.strip()
                        elif key == "function":
                            cell.functions[pin] = compile_function(value)
                        elif key == "clock" and value.strip() == "true":
                            cell.clock_pins.add(pin)
                        elif key == "clock_gate_clock_pin":
                            cell.clock_pins.add(pin)
                    elif context in ("ff", "latch") and key in ("next_state", "data_in"):
                        cell.state[2] = compile_function(value)
                    elif context == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                closes = line.count("}")
                for _ in range(closes):
                    if stack:
                        closed = stack.pop()
                        if closed in ("pin", "bus"):
                            pin = None
                        elif closed == "cell":
                            cell = None
    return cells


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}                 # name -> (cell, {pin: net})
        self.read(path, cells)
        self.index()

    def read(self, path, cells):
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        declaration = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = declaration.match(statement)
            if match:
                kind, _, msb, lsb, names = match.groups()
                if kind in ("input", "output"):
                    for name in names.split(","):
                        name = name.strip().lstrip("\\").strip()
                        bits = [name] if msb is None else ["%s[%d]" % (name, i) for i in range(int(lsb), int(msb) + 1)] \
                            if int(msb) >= int(lsb) else ["%s[%d]" % (name, i) for i in range(int(msb), int(lsb) + 1)]
                        (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            head, _, connections = statement.partition("(")
            words = head.split()
            if len(words) < 2:
                raise ValueError("%s: unread statement %r" % (path, statement[:80]))
            master, name = words[0], words[1].lstrip("\\")
            if master.startswith("FILLER") or master.startswith("TAPCELL") or master.startswith("DECAP"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", "(" + connections):
                if value.startswith("{"):
                    bits = [b.strip().lstrip("\\").strip() for b in value.strip("{}").split(",")]
                    for offset, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, offset)] = bit
                elif value:
                    pins[pin] = value.lstrip("\\").strip()
            if master not in cells:
                cells[master] = Cell(master)
            self.instances[name] = (cells[master], pins)

    def index(self):
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def direction(cell, pin):
    base = pin.split("[")[0]
    return cell.directions.get(pin, cell.directions.get(base, "input"))


def leaf_value(key, seed):
    """Random bits in segments of different densities, then segments in which
    each register or port bus holds a small number, so that wide decodes (an
    address compare of ten bits, say) are met in many patterns. A register's
    state is its QN, the inverse of its value."""
    generator = random.Random("%s/%s" % (seed, key))
    value = 0
    for offset, (operator, count) in enumerate(DENSITIES):
        bits = generator.getrandbits(SEGMENT)
        for _ in range(count - 1):
            other = generator.getrandbits(SEGMENT)
            bits = bits & other if operator == "and" else bits | other
        value |= bits << (offset * SEGMENT)
    match = re.match(r"^(.*)\[(\d+)\](.*)$", key)
    group, index = (match.group(1) + "[]" + match.group(3), int(match.group(2))) if match else (key, 0)
    for offset, width in enumerate(SMALL_WIDTHS):
        numbers = small_numbers(group, width, seed)
        bits = int.from_bytes(numpy.packbits(((numbers >> index) & 1).astype(numpy.uint8), bitorder="little").tobytes(),
                              "little")
        if key.startswith("state:"):
            bits = ~bits & ((1 << SEGMENT) - 1)
        value |= bits << ((len(DENSITIES) + offset) * SEGMENT)
    # Around each difference, every leaf that it names is flipped in one
    # pattern of 16, and the first pattern is the difference itself.
    base_offset = len(DENSITIES) + len(SMALL_WIDTHS)
    for offset, model in enumerate(DIRECTED):
        if key in model:
            bits = ((1 << SEGMENT) - 1) if model[key] else 0
            flips = generator.getrandbits(SEGMENT) & generator.getrandbits(SEGMENT) & generator.getrandbits(SEGMENT) \
                & generator.getrandbits(SEGMENT) & ~1
            bits ^= flips
        else:
            bits = generator.getrandbits(SEGMENT)
        value |= bits << ((base_offset + offset) * SEGMENT)
    return value


_numbers = {}


def small_numbers(group, width, seed):
    if (group, width) not in _numbers:
        generator = numpy.random.default_rng(list(("%s/%s/%d" % (seed, group, width)).encode()))
        _numbers[(group, width)] = generator.integers(0, 1 << width, SEGMENT, dtype=numpy.int64)
    return _numbers[(group, width)]


# SIMULATION
class Simulator:
    """Values of the nets behind the instances in scope under random states
    and inputs, with the next state of each register, clock gate enable and
    macro input in scope as the sinks that two netlists are compared at."""

    def __init__(self, netlist, seed, scope):
        self.netlist = netlist
        self.seed = seed
        self.scope = scope
        self.order = []
        self.values = {}
        self.region = self.cone()
        self.build()

    def in_scope(self, name):
        return name.startswith(self.scope)

    def cone(self):
        """Gates behind the inputs of the instances in scope, with the
        registers, macros and ports where the cone ends."""
        netlist = self.netlist
        frontier = []
        for name, (cell, pins) in netlist.instances.items():
            if self.in_scope(name) and (cell.sequential or not cell.functions):
                frontier += [n for p, n in pins.items() if direction(cell, p) != "output"]
        region = set()
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if not driver or driver[0] == "port" or driver[0] in region:
                continue
            region.add(driver[0])
            cell, pins = netlist.instances[driver[0]]
            if cell.functions and not cell.sequential:
                frontier += [n for p, n in pins.items() if direction(cell, p) != "output"]
        return region

    def constant(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        return None

    def build(self):
        netlist = self.netlist
        values = self.values
        for name in netlist.inputs:
            values[name] = MASK if HELD_PORTS.get(name) else 0 if name in HELD_PORTS else leaf_value("port:" + name, self.seed)
        pending = {}
        ready = []
        region = self.region
        for name, (cell, pins) in netlist.instances.items():
            if name not in region:
                continue
            if cell.sequential or not cell.functions:
                for pin in [p for p in pins if direction(cell, p) == "output"]:
                    if cell.sequential and cell.state and pin in cell.functions:
                        state = leaf_value("state:" + name, self.seed)
                        variables = {cell.state[0]: state}
                        if cell.state[1]:
                            variables[cell.state[1]] = ~state & MASK
                        values[pins[pin]] = self.evaluate(cell.functions[pin], variables)
                    else:
                        values[pins[pin]] = leaf_value("pin:%s/%s" % (name, pin), self.seed)
        for name, (cell, pins) in netlist.instances.items():
            if name not in region or cell.sequential or not cell.functions:
                continue
            inputs = [pins[p] for p in pins if direction(cell, p) != "output"]
            waiting = {n for n in inputs if self.constant(n) is None and n not in values}
            pending[name] = waiting
            if not waiting:
                ready.append(name)
        users = {}
        for name, waiting in pending.items():
            for net in waiting:
                users.setdefault(net, []).append(name)
        while ready:
            name = ready.pop()
            self.order.append(name)
            for net in self.evaluate_instance(name):
                for user in users.get(net, []):
                    pending[user].discard(net)
                    if not pending[user]:
                        ready.append(user)
        left = [n for n, w in pending.items() if w and n not in self.order]
        undriven = {net for name in left for net in pending[name] if net not in self.netlist.driver}
        for net in undriven:
            values[net] = 0
        if left:
            for name in left:
                pending[name] -= undriven
            ready = [n for n in left if not pending[n]]
            while ready:
                name = ready.pop()
                self.order.append(name)
                for net in self.evaluate_instance(name):
                    for user in users.get(net, []):
                        pending[user].discard(net)
                        if not pending[user] and user not in self.order:
                            ready.append(user)
            loop = [n for n in left if pending[n]]
            if loop:
                raise ValueError("%s: %d gates in a combinational loop, first %s" % (self.netlist.path, len(loop), loop[0]))
        self.undriven = undriven

    def evaluate(self, function, variables):
        names, code = function
        if not names:
            return MASK if eval(code) else 0
        return eval(code, {}, {n: variables[n] for n in names}) & MASK

    def pin_value(self, net, values=None):
        constant = self.constant(net)
        if constant is not None:
            return constant
        return (values or self.values).get(net, 0)

    def evaluate_instance(self, name, values=None):
        values = self.values if values is None else values
        cell, pins = self.netlist.instances[name]
        variables = {p: self.pin_value(pins[p], values) if p in pins else 0 for p in cell.directions
                     if direction(cell, p) != "output"}
        written = []
        for pin, function in cell.functions.items():
            if pin in pins:
                values[pins[pin]] = self.evaluate(function, variables)
                written.append(pins[pin])
        return written

    def sinks(self):
        result = {}
        netlist = self.netlist
        for name, (cell, pins) in netlist.instances.items():
            if not (cell.sequential or not cell.functions) or not self.in_scope(name):
                continue
            if cell.sequential and cell.state and cell.state[2]:
                variables = {p: self.pin_value(pins[p]) if p in pins else 0 for p in cell.directions
                             if direction(cell, p) != "output"}
                state = self.evaluate(cell.state[2], variables)
                output = [p for p in pins if direction(cell, p) == "output" and p in cell.functions]
                for pin in output:
                    next_variables = {cell.state[0]: state}
                    if cell.state[1]:
                        next_variables[cell.state[1]] = ~state & MASK
                    result[("next", name, pin)] = self.evaluate(cell.functions[pin], next_variables)
            for pin, net in pins.items():
                if direction(cell, pin) == "output" or pin in cell.clock_pins:
                    continue
                if cell.sequential and cell.state and pin in cell.state[2][0]:
                    continue
                result[("pin", name, pin)] = self.pin_value(net)
        return result


# PATCH FUNCTIONS
# Every function of up to three inputs that one or two spare gates make. An
# unused gate input is tied low. A truth table has bit m set where the function
# is 1 for x0 = m[2], x1 = m[1], x2 = m[0].
SPARE_KINDS = {
    "INVx2": (("A",), lambda a: ~a),
    "NAND2x1": (("A", "B"), lambda a, b: ~(a & b)),
    "NOR2x1": (("A", "B"), lambda a, b: ~(a | b)),
    "AND2x2": (("A", "B"), lambda a, b: a & b),
    "OR2x2": (("A", "B"), lambda a, b: a | b),
    "AO21x1": (("A1", "A2", "B"), lambda a, b, c: (a & b) | c),
    "AOI21x1": (("A1", "A2", "B"), lambda a, b, c: ~((a & b) | c)),
    "OAI21x1": (("A1", "A2", "B"), lambda a, b, c: ~((a | b) & c)),
    "AO22x1": (("A1", "A2", "B1", "B2"), lambda a, b, c, d: (a & b) | (c & d)),
    "OAI22x1": (("A1", "A2", "B1", "B2"), lambda a, b, c, d: ~((a | b) & (c | d))),
}
VARIABLES = (0b11110000, 0b11001100, 0b10101010)
TABLE_MASK = 0xFF
MASTER_SUFFIX = "_ASAP7_75t_R"


def implementations(count):
    """Cheapest spare gates for every truth table over x0 .. x(count-1), as a
    list of (kind, {pin: source}); a source is 'xN', '0' (tied low) or 'g0',
    the output of the first gate. ('wire', 'xN') is no gate at all."""
    sources = {"x%d" % i: VARIABLES[i] for i in range(count)}
    best = {0: [("constant", "0")]}
    for name, table in sources.items():
        best.setdefault(table, [("wire", name)])
    sources["0"] = 0
    single = {}
    for kind, (pins, function) in SPARE_KINDS.items():
        for choice in itertools.product(sources, repeat=len(pins)):
            table = function(*[sources[c] for c in choice]) & TABLE_MASK
            if table not in best and table not in single:
                single[table] = [(kind, dict(zip(pins, choice)))]
    best.update({t: g for t, g in single.items() if t not in best})
    pairs = {}
    for first_table, first in single.items():
        inner = dict(sources)
        inner["g0"] = first_table
        for kind, (pins, function) in SPARE_KINDS.items():
            for choice in itertools.product(inner, repeat=len(pins)):
                if "g0" not in choice:
                    continue
                table = function(*[inner[c] for c in choice]) & TABLE_MASK
                if table not in best and table not in pairs:
                    pairs[table] = [first[0], (kind, dict(zip(pins, choice)))]
    best.update({t: g for t, g in pairs.items() if t not in best})
    return best


def cost(gates):
    return sum(1 for gate in gates if gate[0] not in ("wire", "constant"))


# SEARCH
class Engine:
    def __init__(self, base, patched, seed, scope, log):
        self.base = base
        self.patched = patched
        self.seed = seed
        self.scope = scope
        self.log = log
        self.library = {count: implementations(count) for count in (1, 2, 3)}
        self.patches = []
        self.created = 0
        self.simulate()

    def simulate(self):
        self.base_sim = Simulator(self.base, self.seed, self.scope)
        self.patched_sim = Simulator(self.patched, self.seed, self.scope)

    def sink_nets(self, netlist, key):
        if key[0] == "port":
            return [key[1]]
        cell, pins = netlist.instances[key[1]]
        if key[0] == "pin":
            return [pins[key[2]]]
        return [pins[p] for p in pins if direction(cell, p) != "output" and p in cell.state[2][0]]

    def instance_sinks(self, name, pin):
        """Sinks of a register, clock gate, macro or port that one input pin feeds."""
        cell, pins = self.base.instances[name]
        if cell.state and cell.state[2] and pin in cell.state[2][0]:
            return [("next", name, p) for p in pins if direction(cell, p) == "output" and p in cell.functions]
        if pin in cell.clock_pins:
            return []
        return [("pin", name, pin)]

    def fanout(self, nets):
        """Gates, in evaluation order, nets and sinks that the given nets
        reach. A port or a sink outside the scope stands as ('outside',)."""
        gates = set()
        seen = set()
        sinks = set()
        frontier = list(nets)
        region = self.base_sim.region
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                sinks.add(("outside",))
            for name, pin in self.base.loads.get(net, []):
                cell, pins = self.base.instances[name]
                if cell.sequential or not cell.functions:
                    sinks.update(self.instance_sinks(name, pin) if self.base_sim.in_scope(name) else [("outside",)])
                    continue
                if name not in region:
                    sinks.add(("outside",))
                    continue
                if name not in gates:
                    gates.add(name)
                    frontier.extend(n for p, n in pins.items() if direction(cell, p) == "output")
        order = [g for g in self.base_sim.order if g in gates]
        return order, seen, sinks

    def fanin(self, nets):
        seen = set()
        gates = set()
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.base.driver.get(net)
            if not driver or driver[0] == "port":
                continue
            cell, pins = self.base.instances[driver[0]]
            if cell.sequential or not cell.functions:
                continue
            gates.add(driver[0])
            frontier.extend(n for p, n in pins.items() if direction(cell, p) != "output")
        return seen, gates

    def resimulate(self, order, forced_pins, forced_net, value):
        sim = self.base_sim
        overlay = _Overlay(sim.values, {})
        if forced_net is not None:
            overlay[forced_net] = value
        for name in order:
            cell, pins = self.base.instances[name]
            variables = {}
            for p in cell.directions:
                if direction(cell, p) == "output":
                    continue
                net = pins.get(p)
                if (name, p) in forced_pins:
                    variables[p] = ~value & MASK if forced_pins[(name, p)] else value
                elif net is None:
                    variables[p] = 0
                else:
                    constant = sim.constant(net)
                    variables[p] = constant if constant is not None else overlay.get(net, 0)
            for pin, function in cell.functions.items():
                if pin in pins and pins[pin] != forced_net:
                    overlay[pins[pin]] = sim.evaluate(function, variables)
        return overlay

    def sink_value(self, key, overlay, forced_pins, value):
        sim = self.base_sim

        def pin_value(name, pin, net):
            if (name, pin) in forced_pins:
                return ~value & MASK if forced_pins[(name, pin)] else value
            if net is None:
                return 0
            constant = sim.constant(net)
            return constant if constant is not None else overlay.get(net, 0)

        if key[0] == "port":
            return overlay.get(key[1], 0)
        cell, pins = self.base.instances[key[1]]
        if key[0] == "pin":
            return pin_value(key[1], key[2], pins[key[2]])
        variables = {p: pin_value(key[1], p, pins.get(p)) for p in cell.directions if direction(cell, p) != "output"}
        state = sim.evaluate(cell.state[2], variables)
        next_variables = {cell.state[0]: state}
        if cell.state[1]:
            next_variables[cell.state[1]] = ~state & MASK
        return sim.evaluate(cell.functions[key[2]], next_variables)

    def search(self, changed, targets):
        """Cheapest rectification: a net, or one load pin, of the base netlist
        whose new function, made of at most two spare gates over nets that
        exist, makes every sink behind it equal the patched netlist. The
        point that mends the most changed sinks wins, then the fewest gates."""
        sink_nets = {n for key in changed for n in self.sink_nets(self.base, key)}
        cone_nets, cone_gates = self.fanin(sink_nets)
        changed_set = set(changed)
        pool = self.input_pool(changed)
        self.log("  cone of %d changed sinks: %d nets, %d gates; %d candidate patch inputs" %
                 (len(changed), len(cone_nets), len(cone_gates), len(pool)))
        points = []
        for net in sorted(cone_nets):
            if self.base_sim.constant(net) is not None or net in self.base.inputs and net in HELD_PORTS:
                continue
            points.append(("net", net))
            for name, pin in self.base.loads.get(net, []):
                cell, _ = self.base.instances[name]
                if name in cone_gates or any(k in changed_set for k in self.instance_sinks(name, pin)) \
                        if (cell.sequential or not cell.functions) else name in cone_gates:
                    points.append(("pin", net, ((name, pin, False),)))
            group = self.polarity_class(net, cone_gates, changed_set)
            if len(group) > 1:
                points.append(("class", net, tuple(group)))
        self.log("  %d points to try" % len(points))
        best = None
        tried = 0
        for point in points:
            net = point[1]
            if point[0] == "net":
                order, forbidden, reached = self.fanout([net])
                forced_pins = {}
                forced_net = net
            else:
                forced_pins = {(name, pin): inverted for name, pin, inverted in point[2]}
                forced_net = None
                order = []
                forbidden = set()
                reached = set()
                for name, pin, _ in point[2]:
                    cell, pins = self.base.instances[name]
                    if cell.sequential or not cell.functions:
                        reached |= set(self.instance_sinks(name, pin)) if self.base_sim.in_scope(name) else {("outside",)}
                        continue
                    outputs = [n for p, n in pins.items() if direction(cell, p) == "output"]
                    gates, nets, sinks = self.fanout(outputs)
                    order += [name] + gates
                    forbidden |= nets
                    reached |= sinks
                order = [g for g in self.base_sim.order if g in set(order)]
            covered = [k for k in reached if k in changed_set]
            if not covered or (best and len(covered) < best[0]) or ("outside",) in reached:
                continue
            tried += 1
            low = self.resimulate(order, forced_pins, forced_net, 0)
            high = self.resimulate(order, forced_pins, forced_net, MASK)
            must_high = 0
            must_low = 0
            bad = 0
            for key in reached:
                target = targets.get(key)
                if target is None:
                    continue
                zero = ~(self.sink_value(key, low, forced_pins, 0) ^ target) & MASK
                one = ~(self.sink_value(key, high, forced_pins, MASK) ^ target) & MASK
                bad |= ~(zero | one) & MASK
                must_high |= one & ~zero & MASK
                must_low |= zero & ~one & MASK
                if bad:
                    break
            if bad or (must_high & must_low):
                continue
            patch = self.fit(net, must_high, must_low, pool, forbidden)
            if patch is None:
                continue
            inverter = 1 if point[0] == "class" and any(inverted for _, _, inverted in point[2]) else 0
            score = (len(covered), -cost(patch[0]) - inverter, point[0] == "net")
            if best is None or score > best[1]:
                best = (len(covered), score, point, patch, covered)
        self.log("  %d points simulated" % tried)
        return best

    def polarity_class(self, net, cone_gates, changed_set):
        """Load pins of a net and of the inverters and buffers behind it, with
        their polarity, that lead to a changed sink."""
        group = []
        frontier = [(net, False, 0)]
        while frontier:
            current, inverted, depth = frontier.pop()
            for name, pin in self.base.loads.get(current, []):
                cell, pins = self.base.instances[name]
                kind = cell.name.split("x")[0]
                if kind in ("INV", "BUF", "HB1", "HB2", "HB3", "HB4") and depth < 3 and not cell.sequential:
                    output = [n for p, n in pins.items() if direction(cell, p) == "output"]
                    if output:
                        frontier.append((output[0], inverted != (kind == "INV"), depth + 1))
                    continue
                if cell.sequential or not cell.functions:
                    if any(k in changed_set for k in self.instance_sinks(name, pin)):
                        group.append((name, pin, inverted))
                elif name in cone_gates:
                    group.append((name, pin, inverted))
        return group

    def input_pool(self, changed):
        """Base nets that equal, or are the inverse of, a net within a few
        levels of the changed sinks in the patched netlist."""
        new_sim = self.patched_sim
        frontier = [n for key in changed for n in self.sink_nets(self.patched, key)]
        wanted = {}
        seen = set()
        for level in range(PATCH_DEPTH + 1):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                if new_sim.constant(net) is not None:
                    continue
                wanted.setdefault(new_sim.values.get(net, 0), level)
                driver = self.patched.driver.get(net)
                if driver and driver[0] != "port":
                    cell, pins = self.patched.instances[driver[0]]
                    if cell.functions and not cell.sequential:
                        following += [n for p, n in pins.items() if direction(cell, p) != "output"]
            frontier = following
        by_value = {}
        for net, value in self.base_sim.values.items():
            if net in self.base_sim.undriven or net in HELD_PORTS:
                continue
            key = value if value in wanted else (~value & MASK) if (~value & MASK) in wanted else None
            if key is not None:
                by_value.setdefault(key, []).append(net)
        pool = []
        for patch in self.patches:
            for gate in patch["gates"]:
                pool.append(gate["output"])
        for value in wanted:
            if value in by_value:
                net = self.preferred(by_value.pop(value))
                if net not in pool:
                    pool.append(net)
        return pool[:POOL_LIMIT]

    def preferred(self, nets):
        """Of equal nets, one nearest its source, ahead of buffers."""
        def rank(net):
            driver = self.base.driver.get(net)
            if not driver or driver[0] == "port":
                return (0, net)
            cell, _ = self.base.instances[driver[0]]
            return (1 if cell.name.startswith(("BUF", "HB")) else 0, len(net), net)
        return min(nets, key=rank)

    def fit(self, point_net, must_high, must_low, pool, forbidden):
        """Cheapest gates over at most three inputs, the point's old value
        among them or not, that give 1 where must_high and 0 where must_low."""
        values = self.base_sim.values
        constant = self.base_sim.constant(point_net)
        old = values.get(point_net, 0) if constant is None else constant
        if not must_high:
            return ([("constant", "0")], ())
        care = must_high | must_low
        candidates = [n for n in pool if n not in forbidden and n != point_net]
        best = None
        supports = [(point_net,)] + [(n,) for n in candidates]
        supports += [(point_net, n) for n in candidates]
        supports += list(itertools.combinations(candidates, 2))
        supports += [(point_net, a, b) for a, b in itertools.combinations(candidates, 2)]
        for inputs in supports:
            if best and len(inputs) == 3 and cost(best[0]) <= 1:
                break
            signals = [old if n == point_net else values[n] for n in inputs]
            count = len(inputs)
            table = 0
            dont_care = 0
            possible = True
            for minterm in range(1 << count):
                mask = care
                for position, signal in enumerate(signals):
                    bit = (minterm >> (count - 1 - position)) & 1
                    mask &= signal if bit else ~signal
                    if not mask:
                        break
                high = mask & must_high
                low = mask & must_low
                if high and low:
                    possible = False
                    break
                if high:
                    table |= 1 << minterm
                elif not low:
                    dont_care |= 1 << minterm
            if not possible:
                continue
            gates = self.cheapest(table, dont_care, count)
            if gates is not None and (best is None or cost(gates) < cost(best[0])):
                best = (gates, inputs)
                if cost(gates) == 0:
                    break
        return best

    def cheapest(self, table, dont_care, count):
        free = [m for m in range(1 << count) if dont_care >> m & 1]
        library = self.library[count]
        best = None
        for choice in range(1 << len(free)):
            full = table
            for position, minterm in enumerate(free):
                if choice >> position & 1:
                    full |= 1 << minterm
            wide = 0
            for minterm in range(8):
                if full >> (minterm >> (3 - count)) & 1:
                    wide |= 1 << minterm
            gates = library.get(wide)
            if gates is not None and (best is None or cost(gates) < cost(best)):
                best = gates
        return best

    def apply(self, point, patch):
        """Adds the patch gates to the base netlist and moves the point's load
        or loads onto the patch output."""
        gates, inputs = patch
        signals = {"x%d" % i: n for i, n in enumerate(inputs)}
        signals["0"] = "1'b0"
        record = {"point": point, "gates": []}
        outputs = []
        output = None
        for gate in gates:
            if gate[0] in ("wire", "constant"):
                output = signals[gate[1]]
                continue
            kind, connections = gate
            master = kind + MASTER_SUFFIX
            self.created += 1
            name = "eco_gate_%d" % self.created
            out_net = "eco_net_%d" % self.created
            pins = {pin: outputs[0] if source == "g0" else signals[source] for pin, source in connections.items()}
            record["gates"].append({"name": name, "master": master, "inputs": dict(pins), "output": out_net})
            cell = self.base.cells[master]
            full = dict(pins)
            full[[p for p in cell.directions if direction(cell, p) == "output"][0]] = out_net
            self.base.instances[name] = (cell, full)
            outputs.append(out_net)
            output = out_net
        record["output"] = output
        if point[0] == "net":
            loads = [(name, pin, False) for name, pin in self.base.loads.get(point[1], [])]
        else:
            loads = list(point[2])
        inverse = None
        if any(inverted for _, _, inverted in loads):
            self.created += 1
            name = "eco_gate_%d" % self.created
            inverse = "eco_net_%d" % self.created
            record["gates"].append({"name": name, "master": "INVx2" + MASTER_SUFFIX, "inputs": {"A": output},
                                    "output": inverse})
            self.base.instances[name] = (self.base.cells["INVx2" + MASTER_SUFFIX], {"A": output, "Y": inverse})
        record["loads"] = [(name, pin, inverse if inverted else output) for name, pin, inverted in loads]
        for name, pin, net in record["loads"]:
            self.base.instances[name][1][pin] = net
        self.patches.append(record)
        self.base.index()
        self.base_sim = Simulator(self.base, self.seed, self.scope)


# PROOF
def smt_function(text, variables):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def factor():
        token = peek()
        position[0] += 1
        if token == "!":
            term = "(not %s)" % factor()
        elif token == "(":
            term = expression()
            position[0] += 1
        elif token == "0":
            term = "false"
        elif token == "1":
            term = "true"
        else:
            term = variables[token]
        while peek() == "'":
            position[0] += 1
            term = "(not %s)" % term
        return term

    def product():
        term = factor()
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                position[0] += 1
            term = "(and %s %s)" % (term, factor())
        return term

    def expression():
        term = product()
        while peek() in ("+", "^"):
            operator = "or" if peek() == "+" else "xor"
            position[0] += 1
            term = "(%s %s %s)" % (operator, term, product())
        return term

    return expression()


def function_text(function):
    return function[1].co_filename


class Formula:
    """The region of a simulator as SMT-LIB definitions over shared leaves."""

    def __init__(self, simulator, prefix, leaves):
        self.sim = simulator
        self.prefix = prefix
        self.lines = []
        self.leaves = leaves
        netlist = simulator.netlist
        self.terms = {}
        for name in simulator.netlist.inputs:
            if name in HELD_PORTS:
                self.terms[name] = "true" if HELD_PORTS[name] else "false"
            else:
                self.terms[name] = self.leaf("port:" + name)
        for name in sorted(simulator.region):
            cell, pins = netlist.instances[name]
            if cell.sequential or not cell.functions:
                for pin in [p for p in pins if direction(cell, p) == "output"]:
                    if cell.sequential and cell.state and pin in cell.functions:
                        state = self.leaf("state:" + name)
                        variables = {cell.state[0]: state}
                        if cell.state[1]:
                            variables[cell.state[1]] = "(not %s)" % state
                        self.terms[pins[pin]] = smt_function(function_text(cell.functions[pin]), variables)
                    else:
                        self.terms[pins[pin]] = self.leaf("pin:%s/%s" % (name, pin))
        for name in simulator.order:
            cell, pins = netlist.instances[name]
            variables = {p: self.net(pins.get(p)) for p in cell.directions if direction(cell, p) != "output"}
            for pin, function in cell.functions.items():
                if pin in pins:
                    symbol = "|%s:%s|" % (prefix, pins[pin])
                    self.lines.append("(define-fun %s () Bool %s)" % (symbol, smt_function(function_text(function), variables)))
                    self.terms[pins[pin]] = symbol

    def leaf(self, key):
        symbol = "|%s|" % key.replace("|", "_")
        self.leaves[key] = symbol
        return symbol

    def net(self, net):
        if net is None or net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        return self.terms.get(net, "false")

    def sink(self, key):
        cell, pins = self.sim.netlist.instances[key[1]]
        if key[0] == "pin":
            return self.net(pins[key[2]])
        variables = {p: self.net(pins.get(p)) for p in cell.directions if direction(cell, p) != "output"}
        state = smt_function(function_text(cell.state[2]), variables)
        next_variables = {cell.state[0]: state}
        if cell.state[1]:
            next_variables[cell.state[1]] = "(not %s)" % state
        return smt_function(function_text(cell.functions[key[2]]), next_variables)


def read_expressions(text):
    """Top-level words and balanced lists of the solver's answer."""
    items = []
    depth = 0
    current = []
    for token in re.findall(r"\(|\)|\|[^|]*\||\"[^\"]*\"|[^\s()]+", text):
        if token == "(":
            depth += 1
            current.append(token)
        elif token == ")":
            depth -= 1
            current.append(token)
            if depth == 0:
                items.append(current)
                current = []
        elif depth == 0:
            items.append(token)
        else:
            current.append(token)
    return items


def prove(engine, work):
    """Each sink in scope of the base netlist, as patched so far, against the
    patched netlist: the keys that differ, with one set of leaf values that
    shows each difference. A sink the solver can't decide fails."""
    import subprocess
    leaves = {}
    old = Formula(engine.base_sim, "b", leaves)
    new = Formula(engine.patched_sim, "p", leaves)
    keys = sorted(set(engine.base_sim.sinks()) & set(engine.patched_sim.sinks()))
    lines = ["(set-option :produce-models true)"]
    lines += ["(declare-const %s Bool)" % symbol for symbol in sorted(set(leaves.values()))]
    lines += old.lines + new.lines
    for key in keys:
        lines.append("(push 1)")
        lines.append("(assert (not (= %s %s)))" % (old.sink(key), new.sink(key)))
        lines.append("(check-sat)")
        lines.append("(get-value (%s))" % " ".join(sorted(set(leaves.values()))))
        lines.append("(pop 1)")
    with open(work, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", work], capture_output=True, text=True)
    items = read_expressions(result.stdout)
    changed = {}
    undecided = []
    position = 0
    symbols = {symbol: key for key, symbol in leaves.items()}
    for key in keys:
        if position >= len(items):
            raise RuntimeError("the solver stopped after %d of %d sinks: %s" % (keys.index(key), len(keys), result.stderr[-300:]))
        verdict = items[position]
        answer = items[position + 1] if position + 1 < len(items) else []
        position += 2
        if verdict == "unsat":
            continue
        if verdict != "sat":
            undecided.append(key)
            continue
        model = {}
        words = [w for w in answer if w not in ("(", ")")]
        for symbol, value in zip(words[0::2], words[1::2]):
            model[symbols[symbol]] = value == "true"
        changed[key] = model
    return keys, changed, undecided


class _Overlay(dict):
    def __init__(self, base, values):
        super().__init__(values)
        self.base = base

    def get(self, key, default=None):
        if key in self:
            return self[key]
        return self.base.get(key, default)


def main():
    parser = argparse.ArgumentParser(description="metal fix patch from the base and the patched netlist")
    parser.add_argument("--base", required=True, help="routed netlist of the base layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--scope", required=True, help="instance prefix of the module that the RTL patch changes")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--patch", required=True, help="patch list for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-gates", type=int, default=12)
    args = parser.parse_args()

    lines = []

    def log(text):
        print(text)
        lines.append(text)
        sys.stdout.flush()

    def fail(text):
        log("ECO PATCH FAIL: " + text)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(1)

    start = time.time()
    cells = read_liberty(args.lib)
    base = Netlist(args.base, cells)
    base.cells = cells
    patched = Netlist(args.patched, cells)
    log("base %s: %d cells; patched %s: %d cells" % (args.base, len(base.instances), args.patched,
                                                     len(patched.instances)))
    engine = Engine(base, patched, args.seed, args.scope, log)
    engine.outputs = set(base.outputs)
    work = args.report + ".smt2"

    # CHANGED SINKS
    keys, changed, undecided = prove(engine, work)
    only_new = sorted(set(engine.patched_sim.sinks()) - set(engine.base_sim.sinks()))
    log("sinks in %s: %d compared by the solver, %d only in the patched netlist, %d undecided (%.0f s)" %
        (args.scope, len(keys), len(only_new), len(undecided), time.time() - start))
    if only_new or undecided:
        fail("sinks unmatched or undecided: %s" % (only_new + undecided)[:5])
    log("changed sinks: %d" % len(changed))
    for key in sorted(changed):
        log("  %s" % " ".join(key))
    models = dict(changed)

    rounds = 0
    while changed:
        set_directed([models[k] for k in sorted(models)])
        engine.simulate()
        old = engine.base_sim.sinks()
        new = engine.patched_sim.sinks()
        targets = dict(new)
        wrong = sorted(k for k in set(old) & set(new) if old[k] != new[k])
        log("patterns: %d, %d of them around the differences; sinks unequal in simulation: %d" %
            (WIDTH, SEGMENT * len(DIRECTED), len(wrong)))
        if not wrong:
            fail("the solver's differences do not show in simulation")
        while wrong:
            rounds += 1
            best = engine.search(wrong, targets)
            if best is None:
                fail("no patch of up to two spare gates found for %s" % (wrong[:4],))
            _, score, point, patch, covered = best
            engine.apply(point, patch)
            record = engine.patches[-1]
            where = "net %s" % point[1] if point[0] == "net" else "%d load pins of net %s" % (len(point[2]), point[1])
            log("patch %d at %s: %d gates, %d loads moved, mends %d sinks" %
                (rounds, where, len(record["gates"]), len(record["loads"]), len(covered)))
            for gate in record["gates"]:
                log("  %s %s %s -> %s" % (gate["name"], gate["master"],
                                          " ".join("%s=%s" % item for item in sorted(gate["inputs"].items())),
                                          gate["output"]))
            if not record["gates"]:
                log("  loads moved to %s" % record["output"])
            current = engine.base_sim.sinks()
            wrong = sorted(k for k in targets if k in current and current[k] != targets[k])
            log("  sinks unequal in simulation: %d" % len(wrong))
            if sum(len(p["gates"]) for p in engine.patches) > args.max_gates:
                fail("the patch passed %d gates" % args.max_gates)
        keys, changed, undecided = prove(engine, work)
        if undecided:
            fail("undecided sinks: %s" % undecided[:5])
        log("solver: %d of %d sinks still differ" % (len(changed), len(keys)))
        models.update(changed)

    # PATCH LIST
    with open(args.patch, "w") as handle:
        for record in engine.patches:
            for gate in record["gates"]:
                handle.write("gate %s %s %s %s\n" % (gate["name"], gate["master"], gate["output"],
                                                     " ".join("%s=%s" % item for item in sorted(gate["inputs"].items()))))
            for name, pin, net in record["loads"]:
                handle.write("load %s %s %s\n" % (name, pin, net))
    gates = sum(len(p["gates"]) for p in engine.patches)
    log("patch: %d gates, %d loads moved, in %d rounds; every sink of %s proved equal to the patched netlist (%.0f s)" %
        (gates, sum(len(p["loads"]) for p in engine.patches), rounds, args.scope, time.time() - start))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
