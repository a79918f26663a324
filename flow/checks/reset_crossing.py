#!/usr/bin/env python3
"""Fanout of the reset synchronizers in the top's synthesized netlist. The raw output of a
synchronizer may reach only the D input of a reset copy register and the gated ready and valid
outputs. Prints one FINDING line for every other endpoint and exits 1 on any finding, or when
the netlist or the Liberty files cannot be read."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

# The divider's synchronizer drives only the divider, which runs through a reset of either domain.
IGNORED_SYNCHRONIZERS = {"u_divider_reset_sync"}
EXPECTED_SYNCHRONIZERS = {"u_core_reset_sync", "u_output_reset_sync", "u_cfg_reset_sync"}
STAGE = re.compile(r"^(.*\b(u_\w*reset_sync))\.stages\[(\d+)\]")

GATED_OUTPUTS = {"rgn_ready", "ill_valid", "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
                 "s_axi_rvalid"}

# Behind a gated output, the transfer logic of its own port may see the raw output, because the
# copies reset every register that it reaches one edge later. It must stay in the synchronizer's
# own clock domain.

# The divider's gate makes cfg_clk out of core_clk.
DIVIDER_GATE = re.compile(r"\bu_clock_divider\.")

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\";{}]*?)\"?\s*;")
MEMBERS = re.compile(r"members\s*\(([^)]*)\)")
PIN_GROUPS = {"pin", "bus", "bundle"}
STATE_GROUPS = {"ff": "ff", "ff_bank": "ff", "latch": "latch", "latch_bank": "latch", "statetable": "latch"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.members = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.data_pins = set()
        self.kind = None

    def outputs(self):
        return {pin for pin, direction in self.direction.items() if direction == "output"}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    state_inputs = ""
    with opener(path, "rt") as handle:
        for line in handle:
            if "{" not in line and "}" not in line and ":" not in line and "members" not in line:
                continue
            opens = line.count("{")
            closes = line.count("}")
            group = GROUP.match(line)
            if group and opens:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                opens -= 1
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    cells[name] = cell
                elif kind in STATE_GROUPS and cell:
                    cell.kind = cell.kind or STATE_GROUPS[kind]
            stack.extend([("", "")] * opens)

            if cell and stack:
                kind, name = stack[-1]
                members = MEMBERS.search(line)
                if members and kind == "bundle":
                    cell.members[name] = [member.strip() for member in members.group(1).split(",")]
                for key, value in ATTRIBUTE.findall(line):
                    if kind in PIN_GROUPS:
                        pin = name
                        if key == "direction":
                            cell.direction[pin] = value
                        elif key == "function":
                            cell.function[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(pin)
                        elif key == "clock_gate_enable_pin" and value == "true":
                            cell.enable_pins.add(pin)
                    elif kind in STATE_GROUPS:
                        if key in ("next_state", "data_in"):
                            state_inputs += " " + value
                        elif key in ("clocked_on", "enable"):
                            cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.kind = "icg"

            for _ in range(closes):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                kind, name = stack.pop()
                if kind == "cell" and cell:
                    finish_cell(cell, state_inputs)
                    cell = None
                    state_inputs = ""
    if stack:
        raise CheckError(f"{path}: file ends inside a group")


def finish_cell(cell, state_inputs):
    # A bundle's members take its direction unless they state their own.
    for bundle, members in cell.members.items():
        for member in members:
            cell.direction.setdefault(member, cell.direction.get(bundle))
    for name in re.findall(r"[A-Za-z_]\w*", state_inputs):
        cell.data_pins.add(name)
        cell.data_pins.update(cell.members.get(name, []))
    if cell.kind is None:
        outputs = cell.outputs()
        cell.kind = "comb" if outputs and all(pin in cell.function for pin in outputs) else "macro"


def liberty_files(lib_dir, masters):
    files = set()
    flavours = set()
    for master in masters:
        suffix = re.search(r"_ASAP7_75t_(\w+)$", master)
        if suffix:
            if suffix.group(1) not in FLAVOURS:
                raise CheckError(f"cell {master} has no known threshold voltage flavour")
            flavours.add(FLAVOURS[suffix.group(1)])
        elif os.path.isfile(os.path.join(lib_dir, master + ".lib")):
            files.add(os.path.join(lib_dir, master + ".lib"))
    for flavour in sorted(flavours):
        found = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{flavour}_TT_*.lib*"))
        if not found:
            raise CheckError(f"no typical Liberty file of the {flavour} cells in {lib_dir}")
        files.update(found)
    return sorted(files)


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X | re.S)


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"{path}:{line}: cannot parse {value!r}")
        if kind != "space":
            if kind == "name" and value.startswith("\\"):
                value = value[1:]
            yield kind, value, line
        line += value.count("\n") if kind == "space" else 0


def constant_bits(literal):
    width, _, rest = literal.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit in "0123456789abcdef" else digit * 4
                       for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit in "01234567" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [("'" + bit, None) for bit in bits]


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "", 0)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind == "end" or (expected and value != expected):
            raise CheckError(f"{self.path}:{line}: expected {expected or 'more'}, found {value!r}")
        self.position += 1
        return value

    def fail(self):
        _, value, line = self.peek()
        raise CheckError(f"{self.path}:{line}: cannot parse {value!r}")

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            name = self.take()
            modules[name] = self.module()
        return modules

    def module(self):
        netlist = Netlist()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return netlist
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif keyword == "assign":
                self.take()
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    self.fail()
                netlist.aliases.extend(zip(left, right))
            elif self.peek()[0] == "name":
                self.instance(netlist)
            else:
                self.fail()

    def declaration(self, netlist):
        direction = self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = self.take()
            if span:
                netlist.ranges[name] = span
            if direction != "wire":
                netlist.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, netlist):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            self.fail()
        name = self.take()
        if self.peek()[1] != "[":
            return whole_bits(netlist, name)
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.take("]")
        return [(name, high)]

    def instance(self, netlist):
        master = self.take()
        if self.peek()[1] == "#":
            self.fail()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(netlist) if self.peek()[1] != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        netlist.instances[name] = (master, pins)


def whole_bits(netlist, name):
    span = netlist.ranges.get(name)
    if not span:
        return [(name, None)]
    high, low = span
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def net_name(net):
    name, index = net
    return name if index is None else f"{name}[{index}]"


def base_pin(pin):
    return pin.split("[", 1)[0]


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells, black_boxes):
        self.netlist = netlist
        self.cells = cells
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        undriven_macro_pins = []
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not any(re.fullmatch(pattern, master) for pattern in black_boxes):
                raise CheckError(f"no Liberty cell for {master} (instance {instance})")
            for pin, net in pins.items():
                if cell is None:
                    undriven_macro_pins.append((net, instance, pin))
                    continue
                direction = cell.direction.get(base_pin(pin))
                if direction == "output":
                    self.drivers[net].append(("pin", instance, pin))
                elif direction in ("input", "inout"):
                    self.loads[net].append(("pin", instance, pin))
                    if direction == "inout":
                        self.drivers[net].append(("pin", instance, pin))
                else:
                    raise CheckError(f"{master} has no signal pin {pin} (instance {instance})")
        for name, direction in netlist.ports.items():
            for net in whole_bits(netlist, name):
                if direction in ("input", "inout"):
                    self.drivers[net].append(("port", name, net))
                if direction in ("output", "inout"):
                    self.loads[net].append(("port", name, net))
        for left, right in netlist.aliases:
            self.drivers[left].append(("alias", right, None))
            self.loads[right].append(("alias", left, None))

        # A pin of a cell without Liberty drives its net when nothing else does, and is a load otherwise.
        for net, instance, pin in undriven_macro_pins:
            kind = "drivers" if not self.drivers[net] or self.drivers[net][0][0] == "macro" else "loads"
            getattr(self, kind)[net].append(("macro", instance, pin))

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def cell(self, instance):
        return self.cells.get(self.master(instance))

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def sources(self, net, through_gates=False):
        """Start points of the combinational cone behind a net: (kind, instance or port, pin)."""
        found = set()
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net[0].startswith("'"):
                found.add(("constant", net[0][1:], None))
                continue
            drivers = self.drivers.get(net, [])
            if not drivers:
                found.add(("undriven", net_name(net), None))
            for kind, name, pin in drivers:
                if kind == "alias":
                    pending.append(name)
                    continue
                cell = self.cell(name) if kind == "pin" else None
                if cell and cell.kind == "comb":
                    inputs = [self.pins(name)[input_pin] for input_pin in self.pins(name)
                              if cell.direction.get(base_pin(input_pin)) == "input"]
                    if not inputs:
                        found.add(("constant", cell.function.get(base_pin(pin), "?"), name))
                    pending.extend(inputs)
                elif cell and cell.kind == "icg" and through_gates:
                    found.add(("gate", name, pin))
                    clock = [self.pins(name)[clock_pin] for clock_pin in cell.clock_pins if clock_pin in self.pins(name)]
                    pending.extend(clock)
                elif kind == "port":
                    found.add(("port", name, None))
                else:
                    found.add((cell.kind if cell else "macro", name, pin))
        return found

    def aliases(self, net):
        """The net and every net joined to it by an assignment."""
        found = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for kind, name, _ in self.loads.get(current, []) + self.drivers.get(current, []):
                if kind == "alias" and name not in found:
                    found.add(name)
                    pending.append(name)
        return found

    def fanout(self, net, stop_nets=None):
        """Endpoints reached from a net through combinational cells: (kind, instance or port, pin).
        A net in stop_nets, a dictionary from net to port name, ends the trace at that port."""
        stop_nets = stop_nets or {}
        endpoints = set()
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stop_nets:
                endpoints.add(("port", stop_nets[net], stop_nets[net]))
                continue
            for kind, name, pin in self.loads.get(net, []):
                if kind == "alias":
                    pending.append(name)
                elif kind == "port":
                    endpoints.add(("port", name, net_name(pin)))
                elif kind == "macro":
                    endpoints.add(("macro", name, pin))
                else:
                    cell = self.cell(name)
                    if cell.kind == "comb":
                        pending.extend(self.pins(name)[output] for output in self.pins(name)
                                       if cell.direction.get(base_pin(output)) == "output")
                    else:
                        endpoints.add((cell.kind, name, pin))
        return endpoints

    def clock_pins(self, instance):
        cell = self.cell(instance)
        pins = self.pins(instance)
        if cell is None:
            return [pin for pin in pins if re.search(r"clk$", base_pin(pin), re.I)]
        if cell.kind == "icg":
            return [pin for pin in pins if pin in cell.clock_pins and cell.direction.get(pin) == "input"]
        return [pin for pin in pins if base_pin(pin) in cell.clock_pins]

    def domain(self, instance):
        names = set()
        for pin in self.clock_pins(instance):
            roots = self.sources(self.pins(instance)[pin], through_gates=True)
            if any(kind == "gate" and DIVIDER_GATE.search(name) for kind, name, _ in roots):
                names.add("cfg_clk")
                continue
            names.update(name for kind, name, _ in roots if kind == "port")
            names.update(f"{kind} {name}" for kind, name, _ in roots if kind not in ("port", "gate", "constant"))
        return "+".join(sorted(names)) or "no clock"


# RESET COPIES
def copy_verdict(design, instance, stages):
    """None for a reset copy register of the synchronizer with the given stages, else why not."""
    cell = design.cell(instance)
    pins = design.pins(instance)
    for pin in sorted(cell.data_pins):
        if pin not in pins:
            return f"data pin {pin} is not connected"
        for kind, name, _ in sorted(design.sources(pins[pin])):
            if kind in ("port", "constant") or name in stages:
                continue
            return f"its D cone also holds {kind} {name}"

    clock_pins = [pin for pin in cell.clock_pins if pin in pins]
    if not clock_pins:
        return "it has no clock pin"
    for pin in clock_pins:
        drivers = design.sources(pins[pin], through_gates=False)
        gates = [name for kind, name, _ in drivers if kind == "icg"]
        if len(gates) != 1 or len(drivers) != 1:
            return "its clock does not come from a single clock gate"
        gate = gates[0]
        enables = [enable for enable in design.cell(gate).enable_pins if enable in design.pins(gate)]
        if not enables:
            return f"clock gate {gate} has no enable pin"
        for enable in enables:
            if any(kind != "constant" for kind, _, _ in design.sources(design.pins(gate)[enable])):
                return f"the enable of its clock gate {gate} is not constant"
    return None


# FINDINGS
def describe(design, kind, name, pin):
    if kind == "port":
        return f"output port {pin}"
    cell = design.cell(name)
    if kind == "macro" or (cell and cell.kind == "macro"):
        return "hard macro input"
    if kind == "icg":
        return "clock-gate enable" if pin in cell.enable_pins else f"clock-gate pin {pin}"
    if pin in cell.clock_pins:
        return "register clock"
    if pin in cell.data_pins:
        return "register data"
    return "register asynchronous input"


def foreign_readers(design, instance, own_domain):
    """Registers, clock gates and macros outside own_domain that the instance's outputs reach."""
    cell = design.cell(instance)
    readers = set()
    for pin, net in design.pins(instance).items():
        if cell.direction.get(base_pin(pin)) != "output":
            continue
        for kind, name, _ in design.fanout(net):
            if kind == "port":
                continue
            if kind == "macro" or design.domain(name) != own_domain:
                readers.add(name)
    return readers


def transfer_findings(design, synchronizer, port, own_domain):
    findings = []
    endpoints = set()
    for net in design.aliases((port, None)):
        endpoints.update(design.fanout(net))
    for kind, instance, pin in sorted(endpoints):
        if kind == "port":
            continue
        what = describe(design, kind, instance, pin)
        domain = "hard macro" if kind == "macro" else design.domain(instance)
        if domain != own_domain:
            findings.append(f"{synchronizer} reaches {instance}/{pin} ({design.master(instance)}, {domain}) "
                            f"through {port}, {what} outside its own domain {own_domain}")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--top", default="psf_top")
    parser.add_argument("--black-box", action="append", default=["psf_tile"],
                        help="master without Liberty, read as a hard macro (regular expression)")
    args = parser.parse_args()

    try:
        findings, summary = check(args)
    except (CheckError, OSError, EOFError) as error:
        print(f"ERROR: {error}")
        print("RESET CROSSING FAILED")
        return 2

    for line in summary:
        print(line)
    for line in findings:
        print(f"FINDING: {line}")
    print(f"{len(findings)} findings")
    print("RESET CROSSING FAILED" if findings else "RESET CROSSING PASSED")
    return 1 if findings else 0


def check(args):
    if not os.path.isfile(args.netlist):
        raise CheckError(f"{args.netlist} is missing")
    if not os.path.isdir(args.lib_dir):
        raise CheckError(f"Liberty folder {args.lib_dir} is missing")
    with open(args.netlist) as handle:
        modules = Parser(handle.read(), args.netlist).modules()
    if args.top not in modules:
        raise CheckError(f"{args.netlist} has no module {args.top}")
    netlist = modules[args.top]

    masters = {master for master, _ in netlist.instances.values()}
    cells = {}
    for path in liberty_files(args.lib_dir, masters):
        read_liberty(path, cells)
    design = Design(netlist, cells, args.black_box)

    # SYNCHRONIZERS
    # Every stage clears without a clock, and some copies load the middle stage, so the fanout of
    # each stage is traced, not only that of the last.
    synchronizers = collections.defaultdict(dict)
    for instance in netlist.instances:
        match = STAGE.match(instance)
        cell = design.cell(instance)
        if match and cell and cell.kind == "ff" and match.group(2) not in IGNORED_SYNCHRONIZERS:
            synchronizers[match.group(2)][int(match.group(3))] = instance
    if not synchronizers:
        raise CheckError("no reset synchronizer found")
    missing = EXPECTED_SYNCHRONIZERS - set(synchronizers)
    if missing:
        raise CheckError(f"no stage found for {', '.join(sorted(missing))}")

    # FANOUT
    findings = []
    summary = []
    copies_total = 0
    for name, stages in sorted(synchronizers.items()):
        last = max(stages)
        own_domain = design.domain(stages[last])
        stop_nets = {}
        for port in GATED_OUTPUTS:
            if (port, None) not in design.loads:
                raise CheckError(f"no output port {port}")
            stop_nets.update({net: port for net in design.aliases((port, None))})
        reached = collections.defaultdict(set)
        for number, stage in stages.items():
            cell = design.cell(stage)
            for pin, net in design.pins(stage).items():
                if cell.direction.get(base_pin(pin)) != "output":
                    continue
                for endpoint in design.fanout(net, stop_nets):
                    if endpoint[1] not in stages.values():
                        reached[endpoint].add(number)
        if not reached:
            raise CheckError(f"{name}: no fanout found from {stages[last]}")

        copies = 0
        ports = 0
        local = 0
        for (kind, instance, pin), numbers in sorted(reached.items()):
            source = "" if last in numbers else f", from stages[{min(numbers)}]"
            if kind == "port":
                if pin.split("[")[0] in GATED_OUTPUTS:
                    ports += 1
                    findings.extend(transfer_findings(design, name, pin, own_domain))
                else:
                    findings.append(f"{name} reaches {describe(design, kind, instance, pin)}{source}")
                continue
            what = describe(design, kind, instance, pin)
            reason = ""
            if what == "register data":
                reason = copy_verdict(design, instance, set(stages.values()))
                if reason is None:
                    copies += 1
                    continue
                if design.domain(instance) == own_domain and not foreign_readers(design, instance, own_domain):
                    local += 1
                    continue
                reason = f", not a reset copy: {reason}"
            domain = design.domain(instance)
            findings.append(f"{name} reaches {instance}/{pin} ({design.master(instance)}, {domain}), "
                            f"{what}{source}{reason}")
        copies_total += copies
        summary.append(f"{name}: {len(stages)} stages, last {stages[last]}, {len(reached)} endpoints, "
                       f"{copies} reset copies, {ports} gated outputs, {local} registers of its own domain that no other domain reads")
    if not copies_total:
        raise CheckError("no reset copy register found")
    return findings, summary

if __name__ == "__main__":
    sys.exit(main())
