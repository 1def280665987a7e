import re

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*(\\\S+|[^(),\s]+(?:\s*\[[^\]]*\])?)?\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign\s+(\\\S+|[^=\s]+(?:\s*\[[^\]]*\])?)\s*=\s*(\\\S+|[^;\s]+(?:\s*\[[^\]]*\])?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def net_name(text):
    return re.sub(r"\s+", "", text.strip()).lstrip("\\")


class Instance:
    def __init__(self, cell, name, connections, start, end):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.pins = {pin: net_name(net) for pin, net in connections.items()}
        self.start = start
        self.end = end

    def is_clock_gate(self):
        return self.cell.startswith("ICG")

    def is_register(self):
        return self.cell.startswith(("DFF", "SDF")) and "CLK" in self.pins

    def has_reset(self):
        return any(pin in self.pins for pin in ("RESETN", "SETN", "RESET", "SET"))

    def output(self):
        for pin in ("QN", "Q", "GCLK", "Y", "H", "L", "CON", "SN"):
            if pin in self.pins and self.pins[pin]:
                return self.pins[pin]
        return None


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = []
        self.driver = {}
        self.alias = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2)
            if cell in KEYWORDS:
                continue
            connections = {pin: net or "" for pin, net in PIN.findall(match.group(3))}
            instance = Instance(cell, name.lstrip("\\"), connections, match.start(), match.end())
            self.instances.append(instance)
            for pin, net in instance.pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = instance
        for match in ASSIGN.finditer(self.text):
            self.alias[net_name(match.group(1))] = net_name(match.group(2))

    def source(self, net):
        # Follows assigns, buffers and inverters back to the cell that really
        # drives a net, and counts the inversions on the way.
        inversions = 0
        for _ in range(200):
            while net in self.alias:
                net = self.alias[net]
            instance = self.driver.get(net)
            if instance is None:
                return None, net, inversions
            if instance.cell.startswith(("BUF", "HB")):
                net = instance.pins.get("A", "")
            elif instance.cell.startswith("INV"):
                net = instance.pins.get("A", "")
                inversions += 1
            else:
                return instance, net, inversions
        return None, net, inversions

    def reaches_reset(self, net, ports):
        # Whether the logic cone ahead of a net, up to the registers that feed
        # it, holds a reset port or a register with an asynchronous reset
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            while net in self.alias:
                net = self.alias[net]
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                return True
            instance = self.driver.get(net)
            if instance is None:
                continue
            if instance.is_register() or instance.is_clock_gate():
                if instance.has_reset():
                    return True
                continue
            pending.extend(other for pin, other in instance.pins.items() if pin not in OUTPUT_PINS and other)
        return False


def hierarchical(name):
    # An instance name as the bench reaches it below dut
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "
