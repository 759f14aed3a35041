# Netlist reading and editing for the broken copies

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.driver = {}
        self.sinks = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = (match.start(3), match.end(3))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.edits = []

    def is_flop(self, name):
        return self.cells[name].startswith("SDFH")

    def is_buffer(self, name):
        return re.match(r"(BUF|INV|HB)", self.cells[name]) is not None

    def is_inverter(self, name):
        return self.cells[name].startswith("INV")

    def next_scan_flops(self, net):
        # Follow buffers and inverters from a net to the SI pins that it reaches
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.sinks.get(current, []):
                if self.is_flop(name) and pin == "SI":
                    found.append(name)
                elif self.is_buffer(name) and pin == "A":
                    frontier.append(self.pins[name]["Y"])
        return found

    def chain(self, port):
        flops = []
        following = self.next_scan_flops(port)
        while following:
            if len(following) != 1:
                raise NetlistError("%s splits into %s" % (port, ", ".join(following)))
            flop = following[0]
            if flop in flops:
                raise NetlistError("%s loops at %s" % (port, flop))
            flops.append(flop)
            following = self.next_scan_flops(self.pins[flop]["QN"])
        if not flops:
            raise NetlistError("no scan flop follows %s" % port)
        return flops

    def port_flop(self, port):
        # Walk back from an output port through buffers and inverters to its flop
        net = port
        inversions = 0
        while True:
            if net not in self.driver:
                raise NetlistError("%s is not driven by a cell" % net)
            name, pin = self.driver[net]
            if self.is_flop(name):
                return name, inversions
            if not self.is_buffer(name):
                raise NetlistError("%s is driven by %s, not a flop" % (port, self.cells[name]))
            inversions += self.is_inverter(name)
            net = self.pins[name]["A"]

    def connect(self, name, pin, net):
        self.edits.append((name, pin, net))

    def add_wire(self, net):
        header = re.search(r"^module\s+\w+\s*\(.*?\);\n", self.text, re.M | re.S)
        self.text = self.text[:header.end()] + " wire %s;\n" % net + self.text[header.end():]
        self._shift(header.end(), len(" wire %s;\n" % net))

    def add_instance(self, cell, name, pins):
        connections = ", ".join(".%s(%s%s)" % (pin, net, " " if net.startswith("\\") else "") for pin, net in pins.items())
        line = " %s %s (%s);\n" % (cell, name, connections)
        end = self.text.rindex("endmodule")
        self.text = self.text[:end] + line + self.text[end:]

    def _shift(self, position, length):
        for name, (start, end) in self.spans.items():
            if start >= position:
                self.spans[name] = (start + length, end + length)

    def write(self, path):
        # Apply the pin edits from the end of the file so that earlier spans stay valid
        text = self.text
        for name, pin, net in sorted(self.edits, key=lambda edit: -self.spans[edit[0]][0]):
            start, end = self.spans[name]
            body = text[start:end]
            target = net + " " if net.startswith("\\") else net
            replaced, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, lambda _: ".%s(%s)" % (pin, target), body)
            if count != 1:
                raise NetlistError("%s has no single pin %s" % (name, pin))
            text = text[:start] + replaced + text[end:]
        with open(path, "w") as handle:
            handle.write(text)
