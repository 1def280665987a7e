#!/usr/bin/env python3
import argparse
import glob
import re
import sys

from netlist import Netlist, hierarchical


def latch_nets(models):
    # The net that each clock gate model keeps its enable latch on, taken from
    # the kit's own model text, so that the bench names no internal by guess.
    nets = {}
    for path in sorted(glob.glob(models + "/asap7sc7p5t_SEQ_RVT_*.v")):
        text = open(path).read()
        for module in re.finditer(r"^module\s+(ICG\w+)\s*\(.*?^endmodule", text, re.S | re.M):
            latch = re.search(r"^\s*\w*latch\w*\s*\(\s*(\w+)\s*,", module.group(0), re.M)
            if latch:
                nets[module.group(1)] = latch.group(1)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--include", required=True, help="bench include to write")
    parser.add_argument("--starts", type=int, default=64, help="registers without reset watched at the start")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    nets = latch_nets(arguments.models)
    gates = [instance for instance in netlist.instances if instance.is_clock_gate()]
    if not gates:
        print("no clock gate in %s" % arguments.netlist)
        return 1
    errors = 0
    for gate in gates:
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", gate.cell)
        if base not in nets:
            print("no latch found in the model of %s (%s)" % (gate.cell, gate.name))
            errors += 1
        for pin in ("CLK", "ENA", "GCLK"):
            if not gate.pins.get(pin):
                print("clock gate %s has no net on %s" % (gate.name, pin))
                errors += 1
    if errors:
        return 1

    # Registers without reset, spread over the netlist
    free = [instance for instance in netlist.instances
            if instance.is_register() and not instance.has_reset() and instance.output()]
    step = max(1, len(free) // arguments.starts)
    starts = free[::step][:arguments.starts]
    if not starts:
        print("no register without reset in %s" % arguments.netlist)
        return 1

    lines = ["localparam int GATES = %d;" % len(gates),
             "localparam string GATE_NAMES [GATES] = '{",
             ",\n".join('  "%s"' % gate.name for gate in gates) + "};",
             "wire [GATES-1:0] gate_clock;",
             "wire [GATES-1:0] gate_latch;",
             "wire [GATES-1:0] gate_output;"]
    for index, gate in enumerate(gates):
        path = "dut." + hierarchical(gate.name)
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", gate.cell)
        lines.append("assign gate_clock[%d] = %s.CLK;" % (index, path))
        lines.append("assign gate_latch[%d] = %s.%s;" % (index, path, nets[base]))
        lines.append("assign gate_output[%d] = %s.GCLK;" % (index, path))
    lines.append("localparam int STARTS = %d;" % len(starts))
    lines.append("wire [STARTS-1:0] start_state;")
    for index, register in enumerate(starts):
        pin = "QN" if "QN" in register.pins else "Q"
        lines.append("assign start_state[%d] = dut.%s.%s;" % (index, hierarchical(register.name), pin))
    with open(arguments.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("clock gates %d (%s), registers without reset watched at the start %d of %d"
          % (len(gates), ", ".join(sorted({gate.cell for gate in gates})), len(starts), len(free)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
