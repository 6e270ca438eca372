"""Structural Verilog netlists as written by synthesis and by the router."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statement = []
    for token in re.split(r"(;)", body):
        if token == ";":
            yield "".join(statement) + ";"
            statement = []
        else:
            statement.append(token)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.wires = set()
        text = open(path).read()
        header = text[:text.index(";")]
        self.module = re.search(r"module\s+(\w+)", header).group(1)
        for statement in statements(text):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                self._declaration(statement)
                continue
            if words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"{path}: unread statement: {statement.strip()[:80]}")
            master, name, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = clean(net)
                if net:
                    pins[pin] = net
            self.cells[clean(name)] = (master, pins)
        self._index()

    def _declaration(self, statement):
        match = re.match(r"\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*);", statement, re.S)
        kind, _, high, low, names = match.groups()
        for name in names.split(","):
            name = clean(name)
            if not name:
                continue
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            for bit in bits:
                if kind == "wire":
                    self.wires.add(bit)
                else:
                    self.ports[bit] = kind

    def _index(self):
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def register_key(name):
    """RTL name of a register instance: the part before synthesis's $ suffix."""
    return name.split("$", 1)[0]


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


def is_clock_gate(master):
    return master.startswith("ICG")
