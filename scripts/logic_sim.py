import gzip
import hashlib
import re
from pathlib import Path

from netlist import CLOCK_GATE, FLOP, OUTPUT_PINS, NetlistError

# Patterns come in blocks. In each block every name is uniform, sparse (each
# bit 1 with a probability of 1/32) or dense (31/32), chosen by the name, so
# that the blocks together reach the corners where most inputs of a cone are
# at one value and a few at the other
BLOCK_BITS = 256
BLOCKS = 48
PATTERN_BITS = BLOCK_BITS * BLOCKS
MASK = (1 << PATTERN_BITS) - 1
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBRARY_FLAVOURS = ("LVT", "RVT", "SLVT")


# cell functions
def read_functions(platform):
    functions = {}
    files = []
    for flavour in LIBRARY_FLAVOURS:
        for group in LIBRARY_GROUPS:
            found = sorted(Path(platform, "lib", "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise NetlistError(f"no {group} {flavour} library in {platform}")
            files.append(found[0])
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = text.replace("*", "&").replace("+", "|")
    expression = re.sub(r"!\s*(\w+)", r"(~\1)", expression)
    expression = expression.replace("!(", "~(")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", "<liberty>", "eval")
    return names, code


def patterns(name, salt):
    stream = hashlib.shake_256((salt + name).encode()).digest(BLOCKS * (1 + 5 * BLOCK_BITS // 8))
    value = 0
    for block in range(BLOCKS):
        chunk = stream[block * (1 + 5 * BLOCK_BITS // 8):(block + 1) * (1 + 5 * BLOCK_BITS // 8)]
        words = [int.from_bytes(chunk[1 + index * BLOCK_BITS // 8:1 + (index + 1) * BLOCK_BITS // 8], "little")
                 for index in range(5)]
        mode = chunk[0] % 3
        if mode == 0:
            bits = words[0]
        elif mode == 1:
            bits = words[0] & words[1] & words[2] & words[3] & words[4]
        else:
            bits = words[0] | words[1] | words[2] | words[3] | words[4]
        value |= bits << (block * BLOCK_BITS)
    return value


class Simulation:
    def __init__(self, netlist, functions, macros, salt=""):
        self.salt = salt
        self.netlist = netlist
        self.functions = functions
        self.macros = set(macros)
        self.values = {}

    def kind(self, cell):
        master = self.netlist.cells[cell]
        if master in self.macros:
            return "macro"
        if FLOP.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "gate"
        if master in self.functions:
            return "logic"
        return "other"

    def inputs(self, cell):
        return sorted(pin for pin in self.netlist.pins[cell] if pin not in OUTPUT_PINS)

    def value(self, net):
        net = self.netlist.resolve(net)
        # depth first without recursion, because adder chains are deep
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            missing = self.evaluate(top)
            if missing:
                stack.extend(missing)
            else:
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'b1"):
            self.values[net] = MASK if net == "1'b1" else 0
            return None
        if self.netlist.ports.get(net) == "input":
            self.values[net] = patterns("port " + net, self.salt)
            return None
        driver = self.netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"{self.netlist.path}: net {net} has no driver")
        cell, pin = driver
        kind = self.kind(cell)
        if kind in ("register", "gate", "macro"):
            self.values[net] = patterns(f"{kind} {cell} {pin}", self.salt)
            return None
        if kind != "logic":
            raise NetlistError(f"{self.netlist.path}: {cell} ({self.netlist.cells[cell]}) drives {net}")
        names, code = self.functions[self.netlist.cells[cell]][pin]
        scope = {"MASK": MASK}
        missing = []
        for name in names:
            nets = self.netlist.pins[cell].get(name)
            if not nets:
                raise NetlistError(f"{self.netlist.path}: {cell} has pin {name} open")
            source = self.netlist.resolve(nets[0])
            if source in self.values:
                scope[name] = self.values[source]
            else:
                missing.append(source)
        if missing:
            return missing
        self.values[net] = eval(code, scope)
        return None
