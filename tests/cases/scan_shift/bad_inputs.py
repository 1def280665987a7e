#!/usr/bin/env python3
import argparse
import os
import re
import sys

TUPLE = re.compile(r"\( (\S+) (\S+) \)")


def escape(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


def unescape(name):
    return name.replace("\\", "")


def read_chain_list(path):
    header = []
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not chains and (not words or words[0].startswith("#")):
                header.append(line)
            elif words and words[0] == "chain":
                chains.append({"header": words, "members": []})
            elif words:
                chains[-1]["members"].append(words)
    return header, chains


def write_chain_list(path, header, chains):
    with open(path, "w") as handle:
        handle.writelines(header)
        for chain in chains:
            handle.write(" ".join(chain["header"]) + "\n")
            for words in chain["members"]:
                handle.write(" ".join(words) + "\n")


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.readlines()
        self.nets_start = next(k for k, line in enumerate(self.lines) if re.match(r"^NETS \d+ ;", line))
        self.nets_end = next(k for k in range(self.nets_start, len(self.lines)) if self.lines[k].startswith("END NETS"))

    # Net statements as [first line, last line] pairs
    def statements(self):
        found = []
        first = None
        for k in range(self.nets_start + 1, self.nets_end):
            if self.lines[k].lstrip().startswith("- "):
                first = k
            if first is not None and self.lines[k].rstrip().endswith(";"):
                found.append((first, k))
                first = None
        return found

    def net_of(self, instance, pin):
        for first, last in self.statements():
            text = "".join(self.lines[first:last + 1]).split(" + ")[0]
            for name, found_pin in TUPLE.findall(text):
                if unescape(name) == instance and found_pin == pin:
                    return first, last
        raise LookupError("no net holds %s/%s" % (instance, pin))

    def net_name(self, statement):
        return unescape(self.lines[statement[0]].split()[1])

    def disconnect(self, instance, pin):
        first, last = self.net_of(instance, pin)
        pattern = re.compile(r" ?\( %s %s \)" % (re.escape(escape(instance)), re.escape(pin)))
        for k in range(first, last + 1):
            self.lines[k], count = pattern.subn("", self.lines[k], count=1)
            if count:
                return self.net_name((first, last))
        raise LookupError("%s/%s not written as expected" % (instance, pin))

    def connect(self, instance, pin, net):
        for first, last in self.statements():
            if self.net_name((first, last)) == net:
                head = re.match(r"^(\s*- \S+)", self.lines[first]).group(1)
                self.lines[first] = head + " ( %s %s )" % (escape(instance), pin) + self.lines[first][len(head):]
                return
        raise LookupError("no net %s" % net)

    def remove_net(self, net):
        for first, last in self.statements():
            if self.net_name((first, last)) == net:
                del self.lines[first:last + 1]
                self.nets_end -= last + 1 - first
                self.count("NETS", -1)
                return
        raise LookupError("no net %s" % net)

    def remove_component(self, instance):
        k = self.component_line(instance)
        if not self.lines[k].rstrip().endswith(";"):
            raise LookupError("component %s spans lines" % instance)
        del self.lines[k]
        self.nets_start -= 1
        self.nets_end -= 1
        self.count("COMPONENTS", -1)

    def count(self, section, change):
        k = next(j for j, line in enumerate(self.lines) if re.match(r"^%s \d+ ;" % section, line))
        self.lines[k] = "%s %d ;\n" % (section, int(self.lines[k].split()[1]) + change)

    def component_line(self, instance):
        start = next(k for k, line in enumerate(self.lines) if re.match(r"^COMPONENTS \d+ ;", line))
        for k in range(start + 1, len(self.lines)):
            words = self.lines[k].split()
            if len(words) > 1 and words[0] == "-" and unescape(words[1]) == instance:
                return k
            if self.lines[k].startswith("END COMPONENTS"):
                break
        raise LookupError("no component %s" % instance)

    def set_master(self, instance, master):
        k = self.component_line(instance)
        words = self.lines[k].split(" - ", 1)[1].split(" ", 2)
        self.lines[k] = self.lines[k].replace(" %s %s " % (words[0], words[1]), " %s %s " % (words[0], master), 1)

    # A copy of a component's line under a new name and master
    def add_component(self, instance, like, master):
        k = self.component_line(like)
        line = self.lines[k].replace(" - %s %s " % (escape(like), self.lines[k].split()[2]),
                                     " - %s %s " % (escape(instance), master), 1)
        self.lines.insert(k + 1, line)
        self.nets_start += 1
        self.nets_end += 1
        self.count("COMPONENTS", 1)

    def add_net(self, net):
        self.lines.insert(self.nets_end, "    - %s + USE SIGNAL ;\n" % escape(net))
        self.nets_end += 1
        self.count("NETS", 1)

    def port_net(self, port):
        for first, last in self.statements():
            if "( PIN %s )" % escape(port) in "".join(self.lines[first:last + 1]):
                return self.net_name((first, last))
        raise LookupError("no net on port %s" % port)

    def write(self, path):
        with open(path, "w") as handle:
            handle.writelines(self.lines)


def main():
    parser = argparse.ArgumentParser(description="Damaged copies of a stitched layout and its chain list, for the scan checks")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    header, chains = read_chain_list(args.chains)
    mixed = [chain for chain in chains if any(words[0] == "lockup" for words in chain["members"])]
    if len(mixed) != 1:
        print("FAIL  the chain list holds %d chains with a lockup latch, one is needed" % len(mixed))
        return 1
    members = mixed[0]["members"]
    position = next(k for k, words in enumerate(members) if words[0] == "lockup")
    latch = members[position][1]
    launch = members[position - 1][0]
    capture = members[position + 1][0]
    print("chain %s: %s -> %s -> %s" % (mixed[0]["header"][1], launch, latch, capture))

    # SWAPPED FLOPS
    # Two neighbours of the hclk segment trade places in the list only.
    swapped = [dict(chain, members=list(chain["members"])) for chain in chains]
    target = swapped[chains.index(mixed[0])]["members"]
    target[position + 1], target[position + 2] = target[position + 2], target[position + 1]
    write_chain_list(os.path.join(args.out, "swapped_chains.txt"), header, swapped)
    print("swapped_chains.txt: %s and %s swapped" % (capture, members[position + 2][0]))

    # LATCH BYPASSED
    # The launching flop drives the first hclk flop, the latch is gone, and
    # the list no longer names it.
    layout = Layout(args.def_file)
    launch_net = layout.net_name(layout.net_of(launch, "QN"))
    latch_net = layout.disconnect(latch, "Q")
    layout.disconnect(capture, "SI")
    layout.disconnect(latch, "D")
    layout.disconnect(latch, "CLK")
    layout.connect(capture, "SI", launch_net)
    layout.remove_net(latch_net)
    layout.remove_component(latch)
    layout.write(os.path.join(args.out, "bypass.def"))
    bypassed = [dict(chain, members=[words for words in chain["members"] if words[0] != "lockup"]) for chain in chains]
    write_chain_list(os.path.join(args.out, "bypass_chains.txt"), header, bypassed)
    print("bypass.def, bypass_chains.txt: %s drives %s/SI on %s, %s removed" % (launch, capture, launch_net, latch))

    # LATCH ON THE CAPTURING LEAF
    layout = Layout(args.def_file)
    capture_clock = layout.net_name(layout.net_of(capture, "CLK"))
    old_clock = layout.disconnect(latch, "CLK")
    layout.connect(latch, "CLK", capture_clock)
    layout.write(os.path.join(args.out, "capture_leaf.def"))
    print("capture_leaf.def: %s/CLK moved from %s to %s, the clock of %s" % (latch, old_clock, capture_clock, capture))

    # LATCH ON ANOTHER LEAF OF ITS OWN TREE
    # Only once the tree is built: before it every fclk flop shares the root.
    layout = Layout(args.def_file)
    sibling = None
    for chain in chains:
        if chain["header"][4] == "fclk":
            flop = chain["members"][-1][0]
            net = layout.net_name(layout.net_of(flop, "CLK"))
            if net != old_clock:
                sibling = (flop, net)
                break
    if sibling:
        layout.disconnect(latch, "CLK")
        layout.connect(latch, "CLK", sibling[1])
        layout.write(os.path.join(args.out, "sibling_leaf.def"))
        print("sibling_leaf.def: %s/CLK moved from %s to %s, the leaf of %s" % (latch, old_clock, sibling[1], sibling[0]))
    else:
        print("sibling_leaf.def not written: every fclk flop shares %s" % old_clock)

    # HEADER
    # The mixed chain is listed on the wrong trees and one flop longer.
    relabelled = [dict(chain, header=list(chain["header"])) for chain in chains]
    words = relabelled[chains.index(mixed[0])]["header"]
    words[4] = "+".join(reversed(words[4].split("+")))
    words[5] = str(int(words[5]) + 1)
    write_chain_list(os.path.join(args.out, "header_chains.txt"), header, relabelled)
    print("header_chains.txt: chain %s listed as %s with %s flops" % (words[1], words[4], words[5]))

    # LATCH OPEN WHILE ITS CLOCK IS HIGH
    layout = Layout(args.def_file)
    layout.set_master(latch, "DHLx1_ASAP7_75t_R")
    layout.write(os.path.join(args.out, "latch_high.def"))
    print("latch_high.def: %s is a DHLx1_ASAP7_75t_R" % latch)

    # INVERTER AHEAD OF AND BEHIND THE LATCH
    for pin, name in (("D", "inverted_d"), ("Q", "inverted_q")):
        layout = Layout(args.def_file)
        inverter = latch + "_inverter"
        layout.add_component(inverter, latch, "INVx1_ASAP7_75t_R")
        layout.add_net(inverter + "_net")
        net = layout.disconnect(latch, pin)
        layout.connect(latch, pin, inverter + "_net")
        if pin == "D":
            layout.connect(inverter, "A", net)
            layout.connect(inverter, "Y", inverter + "_net")
        else:
            layout.connect(inverter, "A", inverter + "_net")
            layout.connect(inverter, "Y", net)
        layout.write(os.path.join(args.out, name + ".def"))
        print("%s.def: %s on %s of %s" % (name, inverter, pin, latch))

    # SECOND LATCH INSIDE AN HCLK CHAIN
    layout = Layout(args.def_file)
    hclk_chains = [chain for chain in chains if chain["header"][4] == "hclk"]
    target = hclk_chains[-1]
    middle = len(target["members"]) // 2
    ahead, behind = target["members"][middle - 1][0], target["members"][middle][0]
    extra = "scan_extra_latch"
    layout.add_component(extra, behind, "DLLx1_ASAP7_75t_R")
    layout.add_net(extra + "_q")
    net = layout.disconnect(behind, "SI")
    layout.connect(extra, "D", net)
    layout.connect(extra, "CLK", layout.net_name(layout.net_of(ahead, "CLK")))
    layout.connect(extra, "Q", extra + "_q")
    layout.connect(behind, "SI", extra + "_q")
    layout.write(os.path.join(args.out, "second_latch.def"))
    relisted = [dict(chain, members=list(chain["members"])) for chain in chains]
    relisted[chains.index(target)]["members"].insert(middle, ["lockup", extra])
    write_chain_list(os.path.join(args.out, "second_latch_chains.txt"), header, relisted)
    print("second_latch.def, second_latch_chains.txt: %s between %s and %s (chain %s)" %
          (extra, ahead, behind, target["header"][1]))

    # CROSSING ONE FLOP LATER
    # The first hclk flop moves to the latch's clock, so the latch stands
    # inside the fclk segment and the trees change without one.
    layout = Layout(args.def_file)
    capture_net = layout.disconnect(capture, "CLK")
    layout.connect(capture, "CLK", old_clock)
    layout.write(os.path.join(args.out, "late_crossing.def"))
    print("late_crossing.def: %s/CLK moved from %s to %s" % (capture, capture_net, old_clock))

    # FLOPS ON OTHER CLOCKS
    # A flop in the middle of an hclk chain moves to the fclk clock, so its
    # chain crosses twice without a latch, and one of another chain hangs on
    # test_mode, which is no clock tree.
    layout = Layout(args.def_file)
    moved = hclk_chains[0]["members"][len(hclk_chains[0]["members"]) // 2][0]
    unclocked = hclk_chains[1]["members"][len(hclk_chains[1]["members"]) // 2][0]
    layout.disconnect(moved, "CLK")
    layout.connect(moved, "CLK", old_clock)
    layout.disconnect(unclocked, "CLK")
    layout.connect(unclocked, "CLK", layout.port_net("test_mode"))
    layout.write(os.path.join(args.out, "moved_clock.def"))
    print("moved_clock.def: %s (chain %s) on %s, %s (chain %s) on test_mode" %
          (moved, hclk_chains[0]["header"][1], old_clock, unclocked, hclk_chains[1]["header"][1]))

    # PORT CLOCKS LEAKING INTO SHIFT
    # A gate's enable follows test_mode, so its port clock runs on in shift.
    for gate, name in (("u_fclk_mux/u_icg_fclk", "fclk_leak"), ("u_clock_mux/u_icg_pclk5", "pclk5_leak")):
        layout = Layout(args.def_file)
        enable_net = layout.disconnect(gate, "ENA")
        test_net = layout.port_net("test_mode")
        layout.connect(gate, "ENA", test_net)
        layout.write(os.path.join(args.out, name + ".def"))
        print("%s.def: %s/ENA moved from %s to %s" % (name, gate, enable_net, test_net))
    return 0


if __name__ == "__main__":
    sys.exit(main())
