import re
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=~])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        yield kind, match.group(kind)


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self):
        item = self.peek()
        self.index += 1
        return item

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise ValueError(f"expected {value!r}, found {text!r}")

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def select(self):
        """Reads [n] or [m:n] if present."""
        if self.peek()[1] != "[":
            return None
        self.take()
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take()[1])
        self.expect("]")
        return high, low

    def expression(self, module):
        """Returns the bits of a net expression, most significant first."""
        kind, text = self.take()
        if text == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ValueError(f"unexpected {separator!r} in concatenation")
        if kind == "const":
            width, value = text.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value[1:] if value[0] not in "sS" else value[2:]
            number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            count = int(width) if width else 32
            return ["1'b1" if number >> index & 1 else "1'b0" for index in range(count - 1, -1, -1)]
        if kind in ("name", "escaped"):
            part = self.select()
            if part is None:
                return module.bits(text)
            high, low = part
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
        raise ValueError(f"unexpected {text!r} in a net expression")


def read_netlist(path):
    """Reads a structural Verilog netlist as written by OpenROAD or Yosys."""
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    module = None
    while reader.peek()[0] is not None:
        kind, text = reader.take()
        if text == "module":
            module = Module(reader.take()[1])
            modules[module.name] = module
            if reader.peek()[1] == "(":
                reader.take()
                while True:
                    item = reader.take()[1]
                    if item == ")":
                        break
                    if item != ",":
                        module.ports.append(item)
            reader.expect(";")
        elif text == "endmodule":
            module = None
        elif text in DECLARATIONS:
            part = reader.select()
            while True:
                name = reader.take()[1]
                if part is not None:
                    module.ranges[name] = part
                if text in ("input", "output", "inout"):
                    module.direction[name] = text
                separator = reader.take()[1]
                if separator == ";":
                    break
        elif text == "assign":
            left = reader.expression(module)
            reader.expect("=")
            right = reader.expression(module)
            reader.expect(";")
            module.assigns.append((left, right))
        elif kind in ("name", "escaped") and module is not None:
            name = reader.take()[1]
            reader.expect("(")
            pins = {}
            while True:
                item = reader.take()[1]
                if item == ")":
                    break
                if item == ",":
                    continue
                if item != ".":
                    raise ValueError(f"instance {name} connects by order, which is not supported")
                pin = reader.take()[1]
                reader.expect("(")
                if reader.peek()[1] == ")":
                    reader.take()
                    continue
                pins[pin] = reader.expression(module)
                reader.expect(")")
            reader.expect(";")
            module.instances.append(Instance(text, name, pins))
        else:
            raise ValueError(f"unexpected {text!r} outside an instance")
    return modules


# CELL KINDS
def cell_kinds(model_path):
    """Classifies the cell models written from Liberty: buffers, inverters, scan flops and the
    latches that serve as lockup latches on a chain (D in, one output)."""
    kinds = {}
    text = open(model_path).read()
    for match in re.finditer(r"^module (\S+)\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        inputs = re.findall(r"^\s*input (\w+);", body, re.M)
        outputs = re.findall(r"^\s*output (\w+);", body, re.M)
        sequential = "always @(posedge" in body or "always @(negedge" in body
        if sequential and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
            kinds[name] = ("scan_flop", "SI", outputs[0], 1 if outputs[0].endswith("N") else 0)
            continue
        if "always @*" in body and set(inputs) == {"CLK", "D"} and len(outputs) == 1:
            kinds[name] = ("latch", "D", outputs[0], 1 if outputs[0].endswith("N") else 0)
            continue
        if sequential or len(inputs) != 1 or len(outputs) != 1:
            continue
        driven = dict(re.findall(r"^\s*assign (\w+) = (~?\w+);", body, re.M))
        signal, inversion = outputs[0], 0
        while signal in driven:
            signal = driven[signal]
            if signal.startswith("~"):
                inversion ^= 1
                signal = signal[1:]
        if signal == inputs[0]:
            kinds[name] = ("inverter" if inversion else "buffer", inputs[0], outputs[0], inversion)
    return kinds


# CHAIN TRACE
class ChainError(Exception):
    def __init__(self, message, order, length):
        super().__init__(message)
        self.order = order
        self.length = length


class Level:
    """Scan structure of one module: the loads of each net and the chain cells on it."""

    def __init__(self, module, kinds, blocks, scan_outputs):
        self.module = module
        self.kinds = kinds
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    self.loads[bits[0]].append((instance, pin))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.aliases[source].append(target)
        self.outputs = set(scan_outputs)
        self.scan_flops = [i for i in module.instances if kinds.get(i.cell, ("",))[0] == "scan_flop"]

    def endpoints(self, net):
        """Scan inputs and output ports reached from a net through buffers, inverters and lockup
        latches. A lockup latch passes its bit within the cycle, so it adds no length."""
        found = []
        seen = {net}
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current in self.outputs:
                found.append(("port", current, parity))
            following = [(target, parity) for target in self.aliases.get(current, ())]
            for instance, pin in self.loads.get(current, ()):
                kind = self.kinds.get(instance.cell)
                if kind and kind[0] in ("buffer", "inverter", "latch") and pin == kind[1]:
                    output = instance.pins.get(kind[2])
                    if output:
                        following.append((output[0], parity ^ kind[3]))
                elif kind and kind[0] == "scan_flop" and pin == kind[1]:
                    found.append(("flop", instance, parity))
                elif instance.cell in self.blocks and pin == "scan_in":
                    found.append(("block", instance, parity))
            for target, target_parity in following:
                if target not in seen:
                    seen.add(target)
                    pending.append((target, target_parity))
        return found

    def trace(self, start):
        """Follows one chain from an input port. Returns its cells in order, the output port
        and the inversion from port to port; raises ChainError where the chain breaks."""
        order = []
        visited = set()
        net, parity, length = start, 0, 0
        while True:
            found = self.endpoints(net)
            if not found:
                raise ChainError(f"net {net} reaches no scan input after {length} flops", order, length)
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
                raise ChainError(f"net {net} reaches {len(found)} scan inputs ({names})", order, length)
            kind, item, path_parity = found[0]
            parity ^= path_parity
            if kind == "port":
                return order, item, parity, length
            if id(item) in visited:
                raise ChainError(f"chain returns to {item.name}", order, length)
            visited.add(id(item))
            order.append(item)
            if kind == "flop":
                _, _, output, inversion = self.kinds[item.cell]
                parity ^= inversion
                length += 1
                after = item.pins.get(output)
            else:
                block_length, block_parity = self.blocks[item.cell]
                parity ^= block_parity
                length += block_length
                after = item.pins.get("scan_out")
            if not after or after[0].startswith("1'b"):
                raise ChainError(f"{item.name} has no scan output net", order, length)
            net = after[0]
