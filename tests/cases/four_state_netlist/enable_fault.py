#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist

RESET_PORTS = {"por_n", "hrst_n", "frst_n"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, help="faulty copy of the netlist")
    parser.add_argument("--gate", help="clock gate whose enable is replaced "
                        "(default: the first inferred gate other than the register's own)")
    parser.add_argument("--register", help="register that drives it (default: the first one that qualifies)")
    parser.add_argument("--victim", help="file that receives the name of the changed gate")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    by_name = {instance.name: instance for instance in netlist.instances}

    # GATES
    # Inferred gates take their clock from the hclk or fclk tree, while the
    # clock muxes' own gates sit on the port clocks.
    gates = [instance for instance in netlist.instances if instance.is_clock_gate()
             and netlist.source(instance.pins["CLK"])[0] is not None]
    if arguments.gate:
        gates = [by_name[arguments.gate]] if arguments.gate in by_name else []
    if not gates:
        print("no clock gate to change in %s" % arguments.netlist)
        return 1

    # REGISTER
    # A data register with no reset of either kind, clocked through a gate, so
    # that it keeps its unknown start value until that gate first opens.
    def gate_of(register):
        driver = netlist.source(register.pins["CLK"])[0]
        return driver if driver is not None and driver.is_clock_gate() else None

    register = None
    gate = None
    if arguments.register:
        register = by_name.get(arguments.register)
        if register is None or not register.is_register():
            print("no register %s in %s" % (arguments.register, arguments.netlist))
            return 1
        gate = next((candidate for candidate in gates if candidate is not gate_of(register)), None)
    else:
        for candidate in netlist.instances:
            if not candidate.is_register() or candidate.has_reset():
                continue
            own_gate = gate_of(candidate)
            if own_gate is None or netlist.reaches_reset(candidate.pins["D"], RESET_PORTS):
                continue
            other = next((choice for choice in gates if choice is not own_gate), None)
            if other is not None:
                register, gate = candidate, other
                break
    if register is None or gate is None:
        print("no register without reset behind a clock gate in %s" % arguments.netlist)
        return 1

    # COPY
    pin = "QN" if "QN" in register.connections else "Q"
    net = register.connections[pin].strip()
    text = netlist.text[gate.start:gate.end]
    changed, count = re.subn(r"\.ENA\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda match: ".ENA(%s )" % net, text)
    if count != 1:
        print("gate %s has %d ENA connections" % (gate.name, count))
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(netlist.text[:gate.start] + changed + netlist.text[gate.end:])

    copy = Netlist(arguments.output)
    changed_gate = next(instance for instance in copy.instances if instance.name == gate.name)
    if changed_gate.pins["ENA"] != register.pins[pin]:
        print("the copy's gate %s has ENA on %s" % (gate.name, changed_gate.pins["ENA"]))
        return 1
    if arguments.victim:
        with open(arguments.victim, "w") as handle:
            handle.write(gate.name + "\n")
    clock = gate_of(register)
    print("clock gate %s: ENA moved from %s to %s, the %s of register %s (clock from %s)"
          % (gate.name, gate.pins["ENA"], register.pins[pin], pin, register.name,
             clock.name if clock is not None else register.pins["CLK"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
