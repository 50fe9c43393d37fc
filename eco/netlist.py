"""Reader for the flat gate-level Verilog that Yosys and OpenROAD write."""

import collections
import re

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER_FUNCTIONS = {"DFFHQN", "DFFHQ", "SDFH", "SDFL", "ICG", "DLL", "DHL"}


def cell_function(cell_type):
    return re.sub(r"x(p?\d+)f?$", "", cell_type.split("_ASAP7")[0])


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part) for part in text[1:-1].split(",")]
    return [unescape(text)]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        statement = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
        for raw in body.split(";\n"):
            line = raw.strip()
            if not line or line.startswith("wire") or line.startswith("endmodule"):
                continue
            if line.startswith("input") or line.startswith("output"):
                direction = line.split()[0]
                name = unescape(line.split()[-1])
                width = re.search(r"\[(\d+):(\d+)\]", line)
                names = [name]
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                (self.inputs if direction == "input" else self.outputs).update(names)
                continue
            if line.startswith("assign"):
                left, right = line[len("assign"):].split("=")
                for target, source in zip(split_concat(left), split_concat(right)):
                    self.aliases[target] = source
                continue
            match = statement.match(line)
            if not match:
                raise ValueError(f"{path}: unread statement: {line[:120]}")
            cell_type, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
                connections[pin] = unescape(net)
            self.cells[name] = (cell_type, connections)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell_type, connections) in self.cells.items():
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def function(self, name):
        return cell_function(self.cells[name][0])

    def is_register(self, name):
        return self.function(name) in REGISTER_FUNCTIONS

    def is_buffer(self, name):
        return self.function(name) == "BUF"

    def pin_net(self, name, pin):
        if name not in self.cells:
            raise KeyError(f"no cell {name}")
        connections = self.cells[name][1]
        if not connections.get(pin):
            raise KeyError(f"{name} has no net on {pin}")
        return connections[pin]

    def root_driver(self, net):
        """Driving cell and pin of a net, seen through buffers."""
        while True:
            if net not in self.driver:
                return None
            name, pin = self.driver[net]
            if not self.is_buffer(name):
                return name, pin
            net = self.pin_net(name, "A")

    def buffer_tree(self, net):
        """Every net of the buffer tree below a net, and the loads that are not buffers."""
        nets = []
        loads = []
        stack = [net]
        while stack:
            current = stack.pop()
            nets.append(current)
            for name, pin in self.loads.get(current, []):
                if self.is_buffer(name):
                    stack.append(self.pin_net(name, "Y"))
                else:
                    loads.append((name, pin, current))
        return nets, loads
