import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^INV")

statement_start = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_bus(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.aliases = {}
        self.top = None
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one module, found {len(modules)}")
        self.top = modules[0]
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                direction, bus, high, low, names = match.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if bus:
                        for bit in range(int(low), int(high) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                    else:
                        self.ports[name] = direction
                continue
            if keyword == "wire":
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    raise NetlistError(f"{path}: unparsed line: {statement[:120]}")
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = statement_start.match(statement)
            if not match:
                raise NetlistError(f"{path}: unparsed line: {statement[:120]}")
            master, name, body_text = match.groups()
            name = net_name(name)
            pins = {}
            for pin, value in connection.findall(body_text.strip()):
                pins[pin] = split_bus(value) if value else []
            self.cells[name] = master
            self.pins[name] = pins

    def resolve(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for cell, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = self.resolve(net)
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (cell, pin)
                    else:
                        self.loads[net].append((cell, pin))

    def net(self, cell, pin):
        nets = self.pins[cell].get(pin)
        if not nets:
            return None
        return self.resolve(nets[0])
