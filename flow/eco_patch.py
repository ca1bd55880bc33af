#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import json
import os
import random
import re
import sys
import time

LIBRARY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")
BATCH = 1024
CONST0 = "1'b0"
CONST1 = "1'b1"


class PatchError(Exception):
    pass


# LIBERTY
# Only the cell structure is read: pin directions, output functions, ff and latch groups and the clock gate
# attributes. Timing tables are skipped by the token pattern, which keeps the 22 MB files to about a second each.
LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|ff|latch|type)\s*\(([^()]*)\)\s*\{'
    r'|([{}])'
    r'|\b(direction|function|next_state|clocked_on|data_in|enable|clock_gating_integrated_cell|clock|'
    r'bus_type|bit_from|bit_to|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin|'
    r'clock_gate_out_pin)\s*:\s*("[^"]*"|[^;"\n{}]*?)\s*;')


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.pins = {}        # pin -> direction
        self.bits = {}        # bus pin -> list of bit indices, first element first in a concatenation
        self.functions = {}   # output pin -> expression
        self.clock_pins = set()
        self.ff = None        # (state, inverse, next_state, clocked_on)
        self.latch = None     # (state, inverse, data_in, enable)
        self.clock_gate = None
        self.gate_pins = {}   # role -> pin of a clock gate

    @property
    def kind(self):
        if self.macro:
            return "macro"
        if self.clock_gate:
            return "gate"
        if self.ff:
            return "flop"
        if self.latch:
            return "latch"
        return "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if "/*" in text:
            text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        macro = os.path.basename(path).startswith("fakeram")
        types = {}
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, brace, attribute, value = match.groups()
            if group:
                stack.append((group, argument.strip().strip('"')))
                if group == "cell":
                    cells[stack[-1][1]] = Cell(stack[-1][1], macro)
                elif group == "type":
                    types[stack[-1][1]] = {}
                continue
            if brace == "{":
                stack.append(("", ""))
                continue
            if brace == "}":
                if not stack:
                    raise PatchError(f"{path}: unbalanced braces")
                stack.pop()
                continue
            value = value.strip('"').strip()
            if not stack:
                continue
            kind, name = stack[-1]
            cells_group = [entry for entry in stack if entry[0] == "cell"]
            if kind == "type" and attribute in ("bit_from", "bit_to"):
                types[name][attribute] = int(value)
                continue
            if not cells_group:
                continue
            cell = cells[cells_group[-1][1]]
            if kind == "cell" and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = value
            elif kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                if attribute == "direction":
                    cell.pins[name] = value
                elif attribute == "function":
                    cell.functions[name] = value
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.add(name)
                elif attribute == "bus_type":
                    bus = types.get(value)
                    if bus is None or "bit_from" not in bus:
                        raise PatchError(f"{path}: bus type {value} of {cell.name}/{name} is not defined")
                    step = -1 if bus["bit_from"] >= bus["bit_to"] else 1
                    cell.bits[name] = list(range(bus["bit_from"], bus["bit_to"] + step, step))
                elif attribute.startswith("clock_gate_") and value == "true":
                    cell.gate_pins[attribute[len("clock_gate_"):-len("_pin")]] = name
            elif kind == "ff":
                state = [word.strip() for word in name.split(",")]
                cell.ff = cell.ff or (state[0], state[1], None, None)
                if attribute == "next_state":
                    cell.ff = (cell.ff[0], cell.ff[1], value, cell.ff[3])
                elif attribute == "clocked_on":
                    cell.ff = (cell.ff[0], cell.ff[1], cell.ff[2], value)
            elif kind == "latch":
                state = [word.strip() for word in name.split(",")]
                cell.latch = cell.latch or (state[0], state[1], None, None)
                if attribute == "data_in":
                    cell.latch = (cell.latch[0], cell.latch[1], value, cell.latch[3])
                elif attribute == "enable":
                    cell.latch = (cell.latch[0], cell.latch[1], cell.latch[2], value)
        if stack:
            raise PatchError(f"{path}: {len(stack)} groups left open")
    return cells


def liberty_files(directory, corner):
    paths = []
    for family in LIBRARY_FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{family}_{threshold}_{corner}_*.lib*")))
            if not found:
                raise PatchError(f"no {family} {threshold} {corner} library in {directory}")
            paths.extend(found)
    macros = sorted(glob.glob(os.path.join(directory, "fakeram*.lib")))
    if not macros:
        raise PatchError(f"no SRAM library in {directory}")
    return paths + macros


# BOOLEAN EXPRESSIONS
# Liberty functions become Python expressions over integers used as bit vectors. NOT is written as an XOR with
# the all-ones mask M, so that every value stays a non-negative integer.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_expression(text, operand):
    tokens = [match.groups() for match in EXPRESSION_TOKEN.finditer(text) if match.group(0).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None, None)

    def take():
        nonlocal position
        if position >= len(tokens):
            raise PatchError(f"cannot read '{text}'")
        position += 1
        return tokens[position - 1]

    def primary():
        name, constant, symbol = take()
        if name:
            value = operand(name)
        elif constant:
            value = "M" if constant == "1" else "0"
        elif symbol == "(":
            value = disjunction()
            if take()[2] != ")":
                raise PatchError(f"unbalanced parentheses in '{text}'")
        elif symbol == "!":
            value = f"(M ^ {primary()})"
        else:
            raise PatchError(f"cannot read '{text}'")
        while peek()[2] == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def conjunction():
        value = primary()
        while True:
            name, constant, symbol = peek()
            if symbol in ("*", "&"):
                take()
            elif not (name or constant or symbol in ("(", "!")):
                return value
            value = f"({value} & {primary()})"

    def exclusive():
        value = conjunction()
        while peek()[2] == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek()[2] in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise PatchError(f"cannot read '{text}'")
    return result


def expression_names(text):
    return {match.group(1) for match in EXPRESSION_TOKEN.finditer(text) if match.group(1)}


def evaluate(text, values):
    return eval(compile_expression(text, lambda name: str(values[name])), {"M": 1})


class CellModel:
    """What simulation and matching need of one master."""

    def __init__(self, cell):
        self.cell = cell
        self.name = cell.name
        self.kind = cell.kind
        self.inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        self.clock_inputs = set(cell.clock_pins)
        self.data_pin = None
        self.output_inverted = {}
        self.templates = {}
        if self.kind == "logic":
            for pin in self.outputs:
                if pin not in cell.functions:
                    raise PatchError(f"{cell.name}/{pin}: output without a function")
                names = expression_names(cell.functions[pin])
                unknown = names - set(self.inputs)
                if unknown:
                    raise PatchError(f"{cell.name}/{pin}: function names unknown pins {sorted(unknown)}")
                self.templates[pin] = compile_expression(cell.functions[pin], lambda name: "{" + name + "}")
        elif self.kind in ("flop", "latch"):
            self._storage()
        elif self.kind == "gate":
            for role in ("clock", "enable", "test", "out"):
                if role not in cell.gate_pins:
                    raise PatchError(f"{cell.name}: clock gate without a {role} pin")
            self.clock_inputs.add(cell.gate_pins["clock"])

    def _storage(self):
        cell = self.cell
        if self.kind == "flop":
            state, inverse, next_state, clocked = cell.ff
            if not next_state or not clocked:
                raise PatchError(f"{cell.name}: ff group without next_state or clocked_on")
            self.clock_inputs |= expression_names(clocked)
        else:
            state, inverse, next_state, enable = cell.latch
            if not next_state or not enable:
                raise PatchError(f"{cell.name}: latch group without data_in or enable")
            self.clock_inputs |= expression_names(enable)

        # Scan enable is held at 0, so the next state must follow exactly one data pin.
        data = sorted(expression_names(next_state) - {"SE", "SI"})
        if len(data) != 1:
            raise PatchError(f"{cell.name}: next state '{next_state}' has no single data pin")
        self.data_pin = data[0]
        captured = {}
        for value in (0, 1):
            pins = {"SE": 0, "SI": 0, self.data_pin: value}
            stored = evaluate(next_state, pins)
            outputs = {}
            for pin in self.outputs:
                function = cell.functions.get(pin)
                if function is None:
                    raise PatchError(f"{cell.name}/{pin}: output without a function")
                outputs[pin] = evaluate(function, {state: stored, inverse: 1 - stored})
            captured[value] = outputs
        for pin in self.outputs:
            if captured[0][pin] == captured[1][pin]:
                raise PatchError(f"{cell.name}/{pin}: output does not follow the data pin")
            self.output_inverted[pin] = captured[1][pin] == 0


# NETLIST
# Names are kept as the database keeps them: a bus bit as name[3], an escaped identifier with its brackets
# escaped (\u_reg_port.core_rdata\[8\]$_DFFE_PP_).
VERILOG_TOKEN = re.compile(
    r"(\s+)|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)|([()\[\]{}.,:;=#])|(.)", re.S)


def escape_name(raw):
    return raw.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    bus = re.fullmatch(r"(.*[^\\])\[(\d+)\]", name)
    if bus:
        return f"{verilog_name(bus.group(1))}[{bus.group(2)}]"
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise PatchError(f"constant {text} holds X or Z")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
    return [CONST1 if (value >> bit) & 1 else CONST0 for bit in range(width - 1, -1, -1)]


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins      # pin -> list of net names (bus: first element is the first bit of the concatenation)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []       # (name, direction, range or None)
        self.port_bits = {}   # bit name -> direction
        self.buses = {}       # bus name -> (msb, lsb)
        self.wires = set()
        self.assigns = []     # (left bit, right bit)
        self.instances = {}

    def bits(self, name, index=None, low=None):
        if index is None:
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]
        if low is None:
            return [f"{name}[{index}]"]
        step = -1 if index >= low else 1
        return [f"{name}[{bit}]" for bit in range(index, low + step, step)]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        space, comment, escaped, word, constant, number, symbol, other = match.groups()
        if space or comment:
            continue
        if other:
            raise PatchError(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: cannot read '{other}'")
        if escaped:
            tokens.append(("id", escape_name(escaped[1:]), match.start()))
        elif word:
            tokens.append(("id", word, match.start()))
        elif constant:
            tokens.append(("const", constant, match.start()))
        elif number:
            tokens.append(("num", number, match.start()))
        else:
            tokens.append(("sym", symbol, match.start()))

    netlist = Netlist()
    position = 0

    def fail(message):
        offset = tokens[min(position, len(tokens) - 1)][2]
        raise PatchError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"expected {value or kind}, found '{token[1]}'")
        position += 1
        return token[1]

    def at(value):
        return position < len(tokens) and tokens[position][1] == value and tokens[position][0] == "sym"

    def range_():
        take("sym", "[")
        msb = int(take("num"))
        take("sym", ":")
        lsb = int(take("num"))
        take("sym", "]")
        return msb, lsb

    def expression():
        if at("{"):
            take()
            bits = []
            while True:
                bits.extend(expression())
                if at("}"):
                    take()
                    return bits
                take("sym", ",")
        kind = tokens[position][0] if position < len(tokens) else None
        if kind == "const":
            return constant_bits(take())
        if kind == "id":
            name = take()
            if at("["):
                take()
                index = int(take("num"))
                low = None
                if at(":"):
                    take()
                    low = int(take("num"))
                take("sym", "]")
                return netlist.bits(name, index, low)
            return netlist.bits(name)
        fail(f"cannot read expression at '{tokens[position][1]}'")

    take("id", "module")
    netlist.module = take("id")
    take("sym", "(")
    header = []
    while not at(")"):
        header.append(take("id"))
        if at(","):
            take()
    take("sym", ")")
    take("sym", ";")
    while True:
        word = take("id")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bus = range_() if at("[") else None
            while True:
                name = take("id")
                if bus:
                    netlist.buses[name] = bus
                if word == "wire":
                    netlist.wires.add(name)
                else:
                    netlist.ports.append((name, word, bus))
                    for bit in netlist.bits(name):
                        netlist.port_bits[bit] = word
                if at(";"):
                    take()
                    break
                take("sym", ",")
        elif word == "assign":
            left = expression()
            take("sym", "=")
            right = expression()
            take("sym", ";")
            if len(left) != len(right):
                fail("assign with unequal widths")
            netlist.assigns.extend(zip(left, right))
        else:
            name = take("id")
            take("sym", "(")
            pins = {}
            while not at(")"):
                take("sym", ".")
                pin = take("id")
                take("sym", "(")
                pins[pin] = [] if at(")") else expression()
                take("sym", ")")
                if at(","):
                    take()
            take("sym", ")")
            take("sym", ";")
            if name in netlist.instances:
                fail(f"instance {name} twice")
            netlist.instances[name] = Instance(name, word, pins)
    if position != len(tokens):
        fail("text after endmodule")
    if sorted(header) != sorted(name for name, _, _ in netlist.ports):
        raise PatchError(f"{path}: the module header and the port declarations differ")
    return netlist


def read_netlist(path):
    # Fill, taps and decaps have no pins and no function, so a netlist written with them reads the same.
    netlist = read_verilog(path)
    for name in [name for name, instance in netlist.instances.items()
                 if instance.master.startswith(("FILLER", "TAPCELL", "DECAP")) and not instance.pins]:
        del netlist.instances[name]
    return netlist


def write_verilog(netlist, path):
    lines = [f"module {netlist.module} ({', '.join(verilog_name(name) for name, _, _ in netlist.ports)});"]
    for name, direction, bus in netlist.ports:
        width = f" [{bus[0]}:{bus[1]}]" if bus else ""
        lines.append(f"  {direction}{width} {verilog_name(name)};")
    used = set()
    for instance in netlist.instances.values():
        for nets in instance.pins.values():
            used.update(nets)
    for left, right in netlist.assigns:
        used.update((left, right))
    declared = {}
    for net in sorted(used - set(netlist.port_bits) - {CONST0, CONST1}):
        bus = re.fullmatch(r"(.*[^\\])\[(\d+)\]", net)
        if bus and bus.group(1) in netlist.buses:
            declared.setdefault(bus.group(1), None)
        else:
            declared[net] = None
    for name in declared:
        if name in netlist.buses:
            msb, lsb = netlist.buses[name]
            lines.append(f"  wire [{msb}:{lsb}] {verilog_name(name)};")
        else:
            lines.append(f"  wire {verilog_name(name)};")

    def connection(nets):
        words = [("1'b1" if net == CONST1 else "1'b0" if net == CONST0 else verilog_name(net)) for net in nets]
        return words[0] if len(words) == 1 else "{" + ", ".join(words) + "}"

    for left, right in netlist.assigns:
        lines.append(f"  assign {connection([left])} = {connection([right])};")
    for instance in netlist.instances.values():
        pins = [f".{pin}({connection(nets) if nets else ''})" for pin, nets in instance.pins.items()]
        lines.append(f"  {instance.master} {verilog_name(instance.name)} ({', '.join(pins)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# DESIGN VIEW
# Each instance pin is split into bits (rd_out[33] ... rd_out[0] for a macro bus) and every net gets its driver
# and loads. Sources are what simulation takes as given: ports, register and latch outputs, macro outputs,
# clock gate outputs and constants.
class Design:
    def __init__(self, netlist, models, label):
        self.netlist = netlist
        self.label = label
        self.models = models
        self.driver = {}                            # net -> (instance, pin bit) or ("port", name)
        self.loads = collections.defaultdict(list)  # net -> [(instance, pin bit)]
        self.pin_net = {}                           # (instance, pin bit) -> net
        self.sources = {}                           # net -> (key, inverted)
        self.logic = []                             # combinational instances in topological order
        self.registers = {}                         # name -> instance of a flop or latch
        self.endpoints = {}                         # key -> (net, second net or None)
        self.clock_nets = set()
        self.constant_nets = {CONST0: 0, CONST1: 1}
        self._connect()
        self._order()
        self._endpoints()
        self._clocks()

    def model(self, instance):
        model = self.models.get(instance.master)
        if model is None:
            raise PatchError(f"{self.label}: unknown cell {instance.master} ({instance.name})")
        return model

    def pin_bits(self, instance):
        cell = self.model(instance).cell
        for pin, nets in instance.pins.items():
            if pin not in cell.pins:
                raise PatchError(f"{self.label}: {instance.master} has no pin {pin} ({instance.name})")
            if pin in cell.bits:
                indices = cell.bits[pin]
                if len(nets) != len(indices):
                    raise PatchError(f"{self.label}: {instance.name}/{pin} has {len(nets)} bits, not {len(indices)}")
                for index, net in zip(indices, nets):
                    yield pin, f"{pin}[{index}]", net
            elif nets:
                if len(nets) != 1:
                    raise PatchError(f"{self.label}: {instance.name}/{pin} is one bit, connected to {len(nets)}")
                yield pin, pin, nets[0]

    def _set_driver(self, net, driver):
        if net in (CONST0, CONST1):
            raise PatchError(f"{self.label}: {driver} drives a constant")
        if net in self.driver:
            raise PatchError(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def _connect(self):
        for bit, direction in self.netlist.port_bits.items():
            if direction == "input":
                self._set_driver(bit, ("port", bit))
                self.sources[bit] = (("port", bit), False)
            elif direction == "output":
                self.loads[bit].append(("port", bit))
            else:
                raise PatchError(f"{self.label}: inout port {bit}")
        for instance in self.netlist.instances.values():
            model = self.model(instance)
            for pin, bit, net in self.pin_bits(instance):
                self.pin_net[(instance.name, bit)] = net
                if model.cell.pins[pin] == "output":
                    self._set_driver(net, (instance.name, bit))
                    if model.kind in ("flop", "latch"):
                        self.sources[net] = (("register", instance.name), model.output_inverted[pin])
                    elif model.kind == "macro":
                        self.sources[net] = (("macro", instance.name, bit), False)
                    elif model.kind == "gate":
                        self.sources[net] = (("gate", instance.name), False)
                else:
                    self.loads[net].append((instance.name, bit))
            if model.kind in ("flop", "latch"):
                self.registers[instance.name] = instance
        for left, right in self.netlist.assigns:
            self._set_driver(left, ("assign", right))
            self.loads[right].append(("assign", left))

    def _order(self):
        # Kahn's order over combinational cells and assigns, so that a loop shows as cells left over.
        waiting = {}
        ready = collections.deque()
        users = collections.defaultdict(list)
        nodes = []
        for instance in self.netlist.instances.values():
            model = self.model(instance)
            if model.kind != "logic":
                continue
            inputs = [self.pin_net.get((instance.name, pin)) for pin in model.inputs]
            if None in inputs:
                missing = model.inputs[inputs.index(None)]
                raise PatchError(f"{self.label}: {instance.name}/{missing} is not connected")
            nodes.append(instance.name)
            waiting[instance.name] = 0
            for net in set(inputs):
                if net not in self.constant_nets and net not in self.sources:
                    users[net].append(instance.name)
                    waiting[instance.name] += 1
        for left, right in self.netlist.assigns:
            node = ("assign", left)
            nodes.append(node)
            waiting[node] = 0
            if right not in self.constant_nets and right not in self.sources:
                users[right].append(node)
                waiting[node] = 1
        for net in users:
            if net not in self.driver:
                raise PatchError(f"{self.label}: net {net} has loads but no driver")
        ready.extend(node for node in nodes if waiting[node] == 0)
        order = []
        while ready:
            node = ready.popleft()
            order.append(node)
            if isinstance(node, tuple):
                outputs = [node[1]]
            else:
                instance = self.netlist.instances[node]
                outputs = [self.pin_net.get((node, pin)) for pin in self.model(instance).outputs]
            for net in outputs:
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(nodes):
            stuck = [node for node in nodes if waiting[node] > 0][:5]
            raise PatchError(f"{self.label}: combinational loop through {stuck}")
        self.logic = order

        # Structural constants: ties, and cells whose inputs are all constant.
        for node in order:
            if isinstance(node, tuple):
                if node[1] and self.driver[node[1]][1] in self.constant_nets:
                    self.constant_nets[node[1]] = self.constant_nets[self.driver[node[1]][1]]
                continue
            instance = self.netlist.instances[node]
            model = self.model(instance)
            inputs = {pin: self.pin_net[(node, pin)] for pin in model.inputs}
            if all(net in self.constant_nets for net in inputs.values()):
                values = {pin: self.constant_nets[net] for pin, net in inputs.items()}
                for pin in model.outputs:
                    net = self.pin_net.get((node, pin))
                    if net is not None:
                        self.constant_nets[net] = evaluate(model.cell.functions[pin], values)

    def _endpoints(self):
        for instance in self.netlist.instances.values():
            model = self.model(instance)
            if model.kind in ("flop", "latch"):
                net = self.pin_net.get((instance.name, model.data_pin))
                if net is None:
                    raise PatchError(f"{self.label}: register {instance.name} has no data input")
                self.endpoints[("register", instance.name)] = (net, None)
            elif model.kind == "gate":
                pins = model.cell.gate_pins
                enable = self.pin_net.get((instance.name, pins["enable"]))
                test = self.pin_net.get((instance.name, pins["test"]))
                self.endpoints[("gate", instance.name)] = (enable, test)
            elif model.kind == "macro":
                for pin, bit, net in self.pin_bits(instance):
                    if model.cell.pins[pin] == "input" and pin not in model.clock_inputs:
                        self.endpoints[("macro", instance.name, bit)] = (net, None)
        for bit, direction in self.netlist.port_bits.items():
            if direction == "output" and not bit.startswith("scan_out"):
                self.endpoints[("port", bit)] = (bit, None)
        for key, nets in self.endpoints.items():
            for net in nets:
                if net is not None and net not in self.driver and net not in self.constant_nets:
                    raise PatchError(f"{self.label}: endpoint {key} is on undriven net {net}")

    def _clocks(self):
        # Clock nets: everything behind a clock pin, back through buffers, inverters and clock gates.
        pending = []
        for instance in self.netlist.instances.values():
            model = self.model(instance)
            for pin in model.clock_inputs:
                net = self.pin_net.get((instance.name, pin))
                if net is not None:
                    pending.append(net)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "assign":
                pending.append(driver[1])
                continue
            instance = self.netlist.instances[driver[0]]
            model = self.model(instance)
            if model.kind == "logic" and len(model.inputs) == 1:
                pending.append(self.pin_net[(instance.name, model.inputs[0])])
            elif model.kind == "gate":
                pending.append(self.pin_net[(instance.name, model.cell.gate_pins["clock"])])

    def clock_root(self, net):
        """The port or clock gate that a clock net comes from."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return ("port", driver[1])
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.netlist.instances[driver[0]]
            model = self.model(instance)
            if model.kind == "gate":
                return ("gate", instance.name)
            if model.kind != "logic" or len(model.inputs) != 1:
                return None
            net = self.pin_net[(instance.name, model.inputs[0])]
        return None

    def fanout(self, nets):
        """Combinational fan-out of some nets, up to registers, macros and ports."""
        reached = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for instance, _ in self.loads.get(net, ()):
                if instance == "port":
                    continue
                if instance == "assign":
                    pending.append(_)
                    continue
                cell = self.netlist.instances[instance]
                model = self.model(cell)
                if model.kind == "logic":
                    pending.extend(self.pin_net[(instance, pin)] for pin in model.outputs
                                   if (instance, pin) in self.pin_net)
        return reached

    def fanin(self, nets):
        """Combinational fan-in cone of some nets, sources included."""
        cone = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in cone or net is None:
                continue
            cone.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or net in self.sources:
                continue
            if driver[0] == "assign":
                pending.append(driver[1])
                continue
            instance = self.netlist.instances[driver[0]]
            for pin in self.model(instance).inputs:
                pending.append(self.pin_net[(instance.name, pin)])
        return cone


# SIMULATION
# Every net holds one integer whose bits are patterns. Batches of 1024 patterns are drawn with bit probability
# 0.5, 0.1 and 0.9 for all sources, with a probability drawn per source, and with small values on buses.
BATCH_BIAS = (0.5, "small", 0.1, "source", 0.9, "small", 0.5, "small")
SOURCE_BIAS = (0.05, 0.1, 0.25, 0.5, 0.75, 0.9, 0.95)
BUS_BIT = re.compile(r"(.*)\\?\[(\d+)\\?\]")


def biased_bits(generator, width, probability):
    # Built from the probability's binary fraction, lowest digit first: an AND halves it, an OR adds a half.
    digits = round(probability * 256)
    if digits <= 0:
        return 0
    if digits >= 256:
        return (1 << width) - 1
    value = 0
    for position in range(8):
        word = generator.getrandbits(width)
        value = (value | word) if (digits >> position) & 1 else (value & word)
    return value


class Stimulus:
    def __init__(self, seed, patterns):
        self.seed = seed
        self.batches = max(1, patterns // BATCH)
        self.width = self.batches * BATCH
        self.mask = (1 << self.width) - 1
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            generator = random.Random(f"{self.seed}:{key!r}")
            bus = BUS_BIT.match(key[-1])
            value = 0
            for batch in range(self.batches):
                probability = BATCH_BIAS[batch % len(BATCH_BIAS)]
                if probability == "source":
                    probability = generator.choice(SOURCE_BIAS)
                if probability == "small":
                    bits = self.small_bus(batch, key, bus)
                else:
                    bits = biased_bits(generator, BATCH, probability)
                value |= bits << (batch * BATCH)
            self.cache[key] = value
        return self.cache[key]

    def small_bus(self, batch, key, bus):
        # A register or port bus takes values near 0 or near all ones, so that decodes of an address or a count
        # fire often. Bits above the few random ones hold the same value. A third of the buses stay uniform, so
        # that data read through such a decode is not all 0.
        generator = random.Random(f"{self.seed}:{batch}:{key!r}")
        if bus is None:
            return generator.getrandbits(BATCH)
        shape = random.Random(f"{self.seed}:{batch}:{key[:-1]!r}:{bus.group(1)}")
        mode = shape.choice(("low", "low", "high", "uniform", "uniform"))
        random_bits = shape.choice((1, 2, 3, 4))
        if mode == "uniform" or int(bus.group(2)) < random_bits:
            return generator.getrandbits(BATCH)
        return (1 << BATCH) - 1 if mode == "high" else 0


def simulate(design, stimulus, held):
    mask = stimulus.mask
    values = {CONST0: 0, CONST1: mask}
    for net, (key, inverted) in design.sources.items():
        if key[0] == "port" and key[1] in held:
            value = mask if held[key[1]] else 0
        else:
            value = stimulus.value(key)
        values[net] = value ^ mask if inverted else value

    # One generated function evaluates all cells in order, which is far quicker than interpreting them.
    names = {}

    def slot(net):
        if net not in names:
            names[net] = len(names)
        return names[net]

    for net in values:
        slot(net)
    lines = ["def run(v, M):"]
    for node in design.logic:
        if isinstance(node, tuple):
            lines.append(f"  v[{slot(node[1])}] = v[{slot(design.driver[node[1]][1])}]")
            continue
        instance = design.netlist.instances[node]
        model = design.model(instance)
        operands = {pin: f"v[{slot(design.pin_net[(node, pin)])}]" for pin in model.inputs}
        for pin in model.outputs:
            net = design.pin_net.get((node, pin))
            if net is not None:
                lines.append(f"  v[{slot(net)}] = {model.templates[pin].format(**operands)}")
    vector = [0] * len(names)
    for net, value in values.items():
        vector[names[net]] = value
    scope = {}
    exec(compile("\n".join(lines) + "\n  return v\n", f"<{design.label}>", "exec"), scope)
    vector = scope["run"](vector, mask)
    return {net: vector[index] for net, index in names.items()}


def endpoint_value(design, values, key):
    net, test = design.endpoints[key]
    value = values.get(net, 0) if net is not None else 0
    if test is not None:
        value |= values.get(test, 0)
    return value


# MATCHING
class Matcher:
    def __init__(self, a0, a0_values, mask):
        self.a0 = a0
        self.mask = mask
        self.table = collections.defaultdict(list)
        # Candidates are nets that feed a functional endpoint, and sources. Scan-only and clock nets are left out.
        functional = []
        for key, (net, test) in a0.endpoints.items():
            functional.append(net)
        usable = a0.fanin(functional) | set(a0.sources)
        usable -= a0.clock_nets
        self.fanout = {net: len(a0.loads.get(net, ())) for net in usable}
        for net in usable:
            value = a0_values.get(net)
            if value is None or value == 0 or value == mask:
                continue
            canonical, inverted = (value ^ mask, True) if value & 1 else (value, False)
            self.table[canonical].append((net, inverted))

    def update(self, net, old, new):
        """A rewired pin changed what a net computes: its old entry goes and the new value is entered."""
        for value in (old,):
            if value is None or value == 0 or value == self.mask:
                continue
            canonical, inverted = (value ^ self.mask, True) if value & 1 else (value, False)
            entries = self.table.get(canonical, [])
            if (net, inverted) in entries:
                entries.remove((net, inverted))
        if net in self.fanout and new != 0 and new != self.mask:
            canonical, inverted = (new ^ self.mask, True) if new & 1 else (new, False)
            self.table[canonical].append((net, inverted))

    def find(self, value, preferred):
        if value == 0 or value == self.mask:
            return None
        canonical, inverted = (value ^ self.mask, True) if value & 1 else (value, False)
        candidates = self.table.get(canonical)
        if not candidates:
            return None
        same = [net for net, polarity in candidates if polarity == inverted]
        opposite = [net for net, polarity in candidates if polarity != inverted]
        for group, complement in ((same, False), (opposite, True)):
            if group:
                group.sort(key=lambda net: (net not in preferred, self.fanout.get(net, 0), net))
                return group[0], complement
        return None


# PATCH
class Patch:
    """Database edits in the order they are sourced: nets, cells, pin changes, removals."""

    def __init__(self, a0):
        self.a0 = a0
        self.taken = set(a0.netlist.instances) | set(a0.driver) | set(a0.loads)
        self.new_nets = []
        self.new_instances = []         # (name, master)
        self.connections = []           # (instance, pin bit, net)
        self.disconnections = []        # (instance, pin bit)
        self.removed_instances = []
        self.removed_nets = []
        self.clock_hookups = []         # (instance, pin, net), netlist only
        self.counter = collections.Counter()

    def name(self, kind):
        while True:
            self.counter[kind] += 1
            name = f"eco_{kind}_{self.counter[kind]}"
            if name not in self.taken:
                self.taken.add(name)
                return name

    def net(self):
        name = self.name("net")
        self.new_nets.append(name)
        return name

    def instance(self, master):
        name = self.name("cell")
        self.new_instances.append((name, master))
        return name


class Patcher:
    def __init__(self, a0, b0, a0_values, b0_values, mask, models, log):
        self.a0 = a0
        self.b0 = b0
        self.a0_values = a0_values
        self.b0_values = b0_values
        self.models = models
        self.log = log
        self.mask = mask
        self.matcher = Matcher(a0, a0_values, mask)
        self.patch = Patch(a0)
        self.copied = {}          # B0 net -> A0 net
        self.copied_cells = {}    # B0 instance -> new instance
        self.tie_nets = {}
        self.new_registers = {}   # B0 register -> new instance
        self.preferred = set()
        self.matched = collections.Counter()
        self.tainted = set()
        self.no_rewire = False
        self.a0_check = {}
        self.b0_check = {}
        self.check_mask = mask

    def tie(self, value):
        if value not in self.tie_nets:
            existing = [net for net, constant in self.a0.constant_nets.items()
                        if constant == value and net not in (CONST0, CONST1) and net in self.a0.driver]
            if existing:
                self.tie_nets[value] = sorted(existing)[0]
            else:
                master = self.tie_master(value)
                cell = self.patch.instance(master)
                net = self.patch.net()
                self.patch.connections.append((cell, "H" if value else "L", net))
                self.tie_nets[value] = net
        return self.tie_nets[value]

    def tie_master(self, value):
        prefix = "TIEHIx1_ASAP7_75t_" if value else "TIELOx1_ASAP7_75t_"
        for instance in self.b0.netlist.instances.values():
            if instance.master.startswith(prefix):
                return instance.master
        return prefix + "R"

    def source_net(self, key, inverted):
        """The A0 net of a B0 source: a port, an existing register, a macro output."""
        if key[0] == "port":
            return key[1] if key[1] in self.a0.driver else None
        if key[0] == "register":
            if key[1] in self.new_registers:
                return None
            instance = self.a0.netlist.instances.get(key[1])
            if instance is None:
                return None
            model = self.a0.model(instance)
            for pin in model.outputs:
                if model.output_inverted[pin] == inverted:
                    net = self.a0.pin_net.get((key[1], pin))
                    if net is None:
                        net = self.patch.net()
                        self.patch.connections.append((key[1], pin, net))
                        self.a0.pin_net[(key[1], pin)] = net
                    return net
            return None
        if key[0] in ("macro", "gate"):
            bit = key[2] if key[0] == "macro" else None
            instance = self.a0.netlist.instances.get(key[1])
            if instance is None:
                return None
            if key[0] == "gate":
                bit = self.a0.model(instance).cell.gate_pins["out"]
            return self.a0.pin_net.get((key[1], bit))
        return None

    def copy(self, net):
        if net in self.copied:
            return self.copied[net]
        result = self._copy(net)
        self.copied[net] = result
        return result

    def _copy(self, net):
        b0 = self.b0
        if net in b0.constant_nets:
            self.matched["constant"] += 1
            return self.tie(b0.constant_nets[net])
        if net in b0.sources:
            key, inverted = b0.sources[net]
            if key[0] == "register" and key[1] in self.new_registers:
                return self.register_output(key[1], net)
            found = self.source_net(key, inverted)
            if found is not None:
                self.matched["source"] += 1
                return found
        found = None
        if net not in self.tainted:
            found = self.matcher.find(self.b0_values.get(net, 0), self.preferred)
        if found is not None:
            a0_net, complement = found
            if not complement:
                self.matched["equal"] += 1
                return a0_net
            self.matched["complement"] += 1
            return self.inverter(a0_net)
        driver = b0.driver.get(net)
        if driver is None or driver[0] == "port" or net in b0.sources:
            raise PatchError(f"B0 net {net} ({driver}) has no counterpart in A0")
        if driver[0] == "assign":
            return self.copy(driver[1])
        return self.copy_cell(driver[0], driver[1])

    def inverter(self, a0_net):
        key = ("inverter", a0_net)
        if key not in self.copied:
            cell = self.patch.instance(self.inverter_master())
            output = self.patch.net()
            self.patch.connections.append((cell, "A", a0_net))
            self.patch.connections.append((cell, "Y", output))
            self.copied[key] = output
        return self.copied[key]

    def inverter_master(self):
        for master in ("INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_L"):
            if master in self.models:
                return master
        raise PatchError("no INVx1 in the libraries")

    def copy_cell(self, name, output_pin):
        instance = self.b0.netlist.instances[name]
        model = self.b0.model(instance)
        if name not in self.copied_cells:
            cell = self.patch.instance(instance.master)
            self.copied_cells[name] = cell
            outputs = {}
            for pin in model.outputs:
                b0_net = self.b0.pin_net.get((name, pin))
                if b0_net is not None and b0_net not in self.copied:
                    outputs[pin] = self.patch.net()
                    self.copied[b0_net] = outputs[pin]
                    self.patch.connections.append((cell, pin, outputs[pin]))
            for pin in model.inputs:
                self.patch.connections.append((cell, pin, self.copy(self.b0.pin_net[(name, pin)])))
        return self.copied[self.b0.pin_net[(name, output_pin)]]

    def register_output(self, name, b0_net):
        cell = self.new_registers[name]
        instance = self.b0.netlist.instances[name]
        for pin in self.b0.model(instance).outputs:
            if self.b0.pin_net.get((name, pin)) == b0_net:
                output = self.patch.net()
                self.patch.connections.append((cell, pin, output))
                return output
        raise PatchError(f"B0 net {b0_net} is not an output of {name}")

    # REWIRING
    # A changed register often differs from A0 only in one operand of a gate near its data pin: the data input of a
    # load mux, say, now takes another register. Moving that one pin leaves every A0 gate in place, where copying
    # the register's cone would add and remove a gate for each bit. A pin move is taken only if it gives the B0
    # value at that endpoint and changes no other endpoint that already agrees with B0.
    REWIRE_DEPTH = 4
    REWIRE_SCREEN = 512

    def evaluator(self, model, pin):
        key = (model.name, pin)
        if key not in self.evaluators:
            expression = model.templates[pin].format(**{name: f"x[{name!r}]" for name in model.inputs})
            self.evaluators[key] = eval(f"lambda x, M: {expression}")
        return self.evaluators[key]

    def region(self, net, depth):
        """A0 logic cells within some levels of a net, in topological order."""
        a0 = self.a0
        cells = set()
        layer = [net]
        for _ in range(depth):
            following = []
            for item in layer:
                driver = a0.driver.get(item)
                if driver is None or driver[0] in ("port", "assign") or item in a0.sources:
                    continue
                instance = a0.netlist.instances[driver[0]]
                if a0.model(instance).kind != "logic" or driver[0] in cells:
                    continue
                cells.add(driver[0])
                following.extend(a0.pin_net[(driver[0], pin)] for pin in a0.model(instance).inputs)
            layer = following
        return sorted(cells, key=self.position.__getitem__)

    def forward(self, cell):
        """A0 logic cells that a cell's outputs reach, in topological order, the cell included."""
        a0 = self.a0
        instance = a0.netlist.instances[cell]
        outputs = [a0.pin_net[(cell, pin)] for pin in a0.model(instance).outputs if (cell, pin) in a0.pin_net]
        cells = {cell}
        for net in a0.fanout(outputs):
            driver = a0.driver.get(net)
            if driver and driver[0] not in ("port", "assign") and net not in a0.sources:
                cells.add(driver[0])
        return sorted(cells, key=self.position.__getitem__)

    def override(self, cells, cell, pin, value, values, mask, pin_values):
        """Values of the nets that change when one input pin is given another value."""
        a0 = self.a0
        changed = {}
        for name in cells:
            instance = a0.netlist.instances[name]
            model = a0.model(instance)
            operands = {}
            moved = False
            for input_pin in model.inputs:
                net = a0.pin_net[(name, input_pin)]
                if name == cell and input_pin == pin:
                    operands[input_pin] = value
                    moved = True
                elif (name, input_pin) in pin_values:
                    operands[input_pin] = pin_values[(name, input_pin)] & mask
                elif net in changed:
                    operands[input_pin] = changed[net]
                    moved = True
                else:
                    operands[input_pin] = values(net)
            if not moved:
                continue
            for output in model.outputs:
                net = a0.pin_net.get((name, output))
                if net is not None:
                    result = self.evaluator(model, output)(operands, mask)
                    if result != values(net):
                        changed[net] = result
        return changed

    def copy_cost(self, net):
        """B0 gates that a copy of a net would add: its cone down to sources and nets already copied."""
        if net not in self.costs:
            b0 = self.b0
            cells = set()
            pending = [net]
            seen = set()
            while pending:
                item = pending.pop()
                if item in seen or item in self.copied or item in b0.sources or item in b0.constant_nets:
                    continue
                seen.add(item)
                if item not in self.tainted and self.matcher.find(self.b0_values.get(item, 0), set()) is not None:
                    continue
                driver = b0.driver.get(item)
                if driver is None or driver[0] == "port":
                    continue
                if driver[0] == "assign":
                    pending.append(driver[1])
                    continue
                cells.add(driver[0])
                instance = b0.netlist.instances[driver[0]]
                pending.extend(b0.pin_net[(driver[0], pin)] for pin in b0.model(instance).inputs)
            self.costs[net] = len(cells)
        return self.costs[net]

    def b0_depths(self, net):
        """Levels of logic from a B0 net back to each net of its cone."""
        b0 = self.b0
        depth = {net: 0}
        layer = [net]
        while layer:
            following = []
            for item in layer:
                driver = b0.driver.get(item)
                if driver is None or driver[0] == "port" or item in b0.sources:
                    continue
                if driver[0] == "assign":
                    inputs = [driver[1]]
                else:
                    instance = b0.netlist.instances[driver[0]]
                    inputs = [b0.pin_net[(driver[0], pin)] for pin in b0.model(instance).inputs]
                for source in inputs:
                    if source not in depth:
                        depth[source] = depth[item] + 1
                        following.append(source)
            layer = following
        return depth

    def rewire(self, changed):
        a0, b0 = self.a0, self.b0
        self.evaluators = {}
        self.costs = {}
        self.pin_values = {}
        self.pin_checks = {}
        self.position = {node: index for index, node in enumerate(a0.logic)}
        screen = (1 << self.REWIRE_SCREEN) - 1
        by_net = collections.defaultdict(list)
        for key, (net, test) in a0.endpoints.items():
            by_net[net].append(key)
        new_outputs = {net for net, (key, _) in b0.sources.items() if key[0] == "register" and key[1] in self.new_registers}

        def a0_value(net):
            return self.a0_values.get(net, 0)

        def a0_check(net):
            return self.a0_check.get(net, 0)

        def a0_screen(net):
            return self.a0_values.get(net, 0) & screen

        def agrees(key, changed_values):
            net, test = a0.endpoints[key]
            value = changed_values.get(net, self.a0_values.get(net, 0))
            return value == endpoint_value(b0, self.b0_values, key)

        # A gate in front of a data pin goes on reading the A0 next state, so a later rewire must leave that state
        # as the gate needs it, on both draws.
        gates = {}

        def gate_output(kind, operands, present, mask):
            if kind == "and":
                return present & operands
            if kind == "or":
                return present | operands
            chosen, data = operands
            return (chosen & data) | ((chosen ^ mask) & present)

        def gate_agrees(key, effect, effect_check):
            net, kind, operands, operands_check = gates[key]
            value = gate_output(kind, operands, effect.get(net, a0_value(net)), self.mask)
            check = gate_output(kind, operands_check, effect_check.get(net, a0_check(net)), self.check_mask)
            return (value == endpoint_value(b0, self.b0_values, key)
                    and check == endpoint_value(b0, self.b0_check, key))

        fixed = []
        for key in changed:
            if key[0] != "register":
                continue
            a0_net = a0.endpoints[key][0]
            b0_net = b0.endpoints[key][0]
            target = endpoint_value(b0, self.b0_values, key)
            if key in fixed or (a0_value(a0_net) == target
                                and a0_check(a0_net) == endpoint_value(b0, self.b0_check, key)):
                fixed.append(key)
                continue
            # The cheapest copy first. The endpoint's own B0 net is no pin move: that is the copy of its cone.
            depth = self.b0_depths(b0_net)
            candidates = sorted((net for net in depth
                                 if 0 < depth[net] <= 8 and net not in b0.constant_nets and net not in b0.clock_nets),
                                key=lambda net: (self.copy_cost(net), depth[net], net))[:400]
            if not candidates:
                continue

            # A gate in front of the data pin, combining the A0 next state with one B0 net, is the other cheap form:
            # a register that B0 clears or sets in one more case, say.
            gate = None
            present = a0_value(a0_net)
            present_check = a0_check(a0_net)
            target_check = endpoint_value(b0, self.b0_check, key)
            for candidate in candidates:
                cost = self.copy_cost(candidate) + 1
                if gate and cost >= gate[0]:
                    break
                for function in ("and", "or"):
                    for invert in (False, True):
                        value = self.b0_values.get(candidate, 0) ^ (self.mask if invert else 0)
                        check = self.b0_check.get(candidate, 0) ^ (self.check_mask if invert else 0)
                        if function == "and":
                            good = (present & value) == target and (present_check & check) == target_check
                        else:
                            good = (present | value) == target and (present_check | check) == target_check
                        if good and (gate is None or cost + invert < gate[0]):
                            gate = (cost + invert, function, candidate, invert)

            # Or a select between the A0 next state and one B0 net, where B0 loads a register in one more case.
            for select in candidates[:60]:
                select_cost = self.copy_cost(select) + 2
                if gate and select_cost >= gate[0]:
                    break
                for select_invert in (False, True):
                    chosen = self.b0_values.get(select, 0) ^ (self.mask if select_invert else 0)
                    chosen_check = self.b0_check.get(select, 0) ^ (self.check_mask if select_invert else 0)
                    if (chosen ^ self.mask) & (present ^ target) or (chosen_check ^ self.check_mask) & (present_check ^ target_check):
                        continue
                    for data in candidates:
                        cost = select_cost + self.copy_cost(data) + select_invert
                        if gate and cost >= gate[0]:
                            break
                        for data_invert in (False, True):
                            value = self.b0_values.get(data, 0) ^ (self.mask if data_invert else 0)
                            check = self.b0_check.get(data, 0) ^ (self.check_mask if data_invert else 0)
                            if chosen & (value ^ target) == 0 and chosen_check & (check ^ target_check) == 0:
                                gate = (cost + data_invert, "select", (select, select_invert), (data, data_invert))
                                break

            cells = self.region(a0_net, self.REWIRE_DEPTH)
            found = None
            for cell in reversed(cells):
                instance = a0.netlist.instances[cell]
                downstream = cells[cells.index(cell):]
                for pin in a0.model(instance).inputs:
                    for candidate in candidates:
                        if gate and self.copy_cost(candidate) >= gate[0]:
                            break
                        for invert in (False, True):
                            value = self.b0_values.get(candidate, 0) ^ (self.mask if invert else 0)
                            trial = self.override(downstream, cell, pin, value & screen, a0_screen, screen,
                                                  self.pin_values)
                            if trial.get(a0_net, a0_screen(a0_net)) != target & screen:
                                continue
                            trial = self.override(downstream, cell, pin, value, a0_value, self.mask, self.pin_values)
                            if trial.get(a0_net, a0_value(a0_net)) != target:
                                continue
                            # A second, independent draw must agree too, since a rare borrow or decode can hide
                            # from one.
                            check = self.b0_check.get(candidate, 0) ^ (self.check_mask if invert else 0)
                            trial = self.override(downstream, cell, pin, check, a0_check, self.check_mask, self.pin_checks)
                            if trial.get(a0_net, a0_check(a0_net)) != endpoint_value(b0, self.b0_check, key):
                                continue
                            found = (cell, pin, candidate, invert)
                            break
                        if found:
                            break
                    if found:
                        break
                if found:
                    break
            if not found and gate and gate[1] == "select":
                _, _, (select, select_invert), (data, data_invert) = gate
                self.preferred = a0.fanin([a0_net])
                before = len(self.patch.new_instances)
                chosen = self.copy(select)
                if select_invert:
                    chosen = self.inverter(chosen)
                other = self.inverter(chosen)
                value = self.copy(data)
                if data_invert:
                    value = self.inverter(value)
                cell = self.patch.instance("AO22x1_ASAP7_75t_R")
                output = self.patch.net()
                for pin, net in (("A1", chosen), ("A2", value), ("B1", other), ("B2", a0_net), ("Y", output)):
                    self.patch.connections.append((cell, pin, net))
                instance, bit = self.endpoint_pin(key)
                self.patch.disconnections.append((instance, bit))
                self.patch.connections.append((instance, bit, output))
                fixed.append(key)
                chosen_values = [values.get(select, 0) ^ (mask if select_invert else 0)
                                 for values, mask in ((self.b0_values, self.mask), (self.b0_check, self.check_mask))]
                data_values = [values.get(data, 0) ^ (mask if data_invert else 0)
                               for values, mask in ((self.b0_values, self.mask), (self.b0_check, self.check_mask))]
                gates[key] = (a0_net, "select", (chosen_values[0], data_values[0]), (chosen_values[1], data_values[1]))
                self.log(f"gate: {key[1]} fixed by a select of {data} on {select}, "
                         f"{len(self.patch.new_instances) - before} cells added")
                continue
            if not found and gate:
                cost, function, candidate, invert = gate
                self.preferred = a0.fanin([a0_net])
                before = len(self.patch.new_instances)
                source = self.copy(candidate)
                if invert:
                    source = self.inverter(source)
                cell = self.patch.instance("AND2x2_ASAP7_75t_R" if function == "and" else "OR2x2_ASAP7_75t_R")
                output = self.patch.net()
                self.patch.connections.append((cell, "A", a0_net))
                self.patch.connections.append((cell, "B", source))
                self.patch.connections.append((cell, "Y", output))
                instance, bit = self.endpoint_pin(key)
                self.patch.disconnections.append((instance, bit))
                self.patch.connections.append((instance, bit, output))
                fixed.append(key)
                gates[key] = (a0_net, function, self.b0_values.get(candidate, 0) ^ (self.mask if invert else 0),
                              self.b0_check.get(candidate, 0) ^ (self.check_mask if invert else 0))
                self.log(f"gate: {key[1]} fixed by {function.upper()} with {candidate}{' inverted' if invert else ''}, "
                         f"{len(self.patch.new_instances) - before} cells added")
                continue
            if not found:
                continue

            # The whole fan-out of the gate must agree with B0 wherever it did before.
            cell, pin, candidate, invert = found
            value = self.b0_values.get(candidate, 0) ^ (self.mask if invert else 0)
            region = self.forward(cell)
            effect = self.override(region, cell, pin, value, a0_value, self.mask, self.pin_values)
            check = self.b0_check.get(candidate, 0) ^ (self.check_mask if invert else 0)
            effect_check = self.override(region, cell, pin, check, a0_check, self.check_mask, self.pin_checks)
            reached = [other for net in effect for other in by_net.get(net, ())]
            broken = [other for other in reached if not agrees(other, effect)
                      and agrees(other, {}) and other not in changed]
            broken += [other for other in gates if not gate_agrees(other, effect, effect_check)]
            if broken or not agrees(key, effect):
                self.log(f"rewire: {key[1]} at {cell}/{pin} rejected, it would change {len(broken)} other endpoints")
                continue

            # Take it: the pin reads the B0 net's copy, and the nets behind it carry their new values.
            self.preferred = a0.fanin([a0_net])
            before = len(self.patch.new_instances)
            source = self.copy(candidate)
            if invert:
                source = self.inverter(source)
            old_net = a0.pin_net[(cell, pin)]
            self.patch.disconnections.append((cell, pin))
            self.patch.connections.append((cell, pin, source))
            self.rewired_nets.append(old_net)
            self.pin_values[(cell, pin)] = value
            self.pin_checks[(cell, pin)] = check
            for net, new_value in effect_check.items():
                self.a0_check[net] = new_value
            for net, new_value in effect.items():
                self.matcher.update(net, self.a0_values.get(net), new_value)
                self.a0_values[net] = new_value
            fixed.extend(other for other in reached if other in changed and agrees(other, {}))
            self.log(f"rewire: {key[1]} fixed at {cell}/{pin} by {candidate}{' inverted' if invert else ''}, "
                     f"{len(self.patch.new_instances) - before} cells added")
        return set(fixed)

    def run(self, fault):
        a0, b0 = self.a0, self.b0
        a0_keys = set(a0.endpoints)
        new_registers = sorted(set(b0.registers) - set(a0.registers))

        # A B0 net behind a new register can equal no A0 net, however alike the patterns make them look (the
        # borrow of max(best - margin, 0) into the top bits of center_cost is such a case). Such nets are never
        # matched, and every endpoint behind them counts as changed.
        new_outputs = [net for net, (key, _) in b0.sources.items() if key[0] == "register" and key[1] in new_registers]
        self.tainted = b0.fanout(new_outputs)
        changed = []
        by_pattern = 0
        for key in sorted(b0.endpoints, key=repr):
            if key[0] == "register" and key[1] not in a0.registers:
                continue
            if key not in a0_keys:
                raise PatchError(f"B0 endpoint {key} has no A0 counterpart")
            differs = endpoint_value(b0, self.b0_values, key) != endpoint_value(a0, self.a0_values, key)
            behind_new = any(net in self.tainted for net in b0.endpoints[key] if net is not None)
            if differs or behind_new:
                changed.append(key)
                by_pattern += differs
        self.log(f"changed endpoints: {len(changed)}, {by_pattern} of them seen to differ in simulation")
        # Spare flops of the base hold a constant and feed only their chain, so B0 has no counterpart for them.
        for key in a0_keys - set(b0.endpoints):
            if key[0] == "register" and key[1].startswith("spare_"):
                continue
            if key[0] != "register" or a0.model(a0.netlist.instances[key[1]]).kind == "flop":
                raise PatchError(f"A0 endpoint {key} is missing in B0")
        # New registers keep their B0 names, so that equivalence pairs them with the RTL.
        for name in new_registers:
            if name in self.patch.taken:
                raise PatchError(f"new register {name} clashes with an A0 name")
            self.patch.taken.add(name)
            self.new_registers[name] = name
            self.patch.new_instances.append((name, b0.netlist.instances[name].master))

        # Pin moves first; the endpoints that they settle need no copy.
        self.rewired_nets = []
        if not self.no_rewire:
            settled = self.rewire(changed)
            changed_left = [key for key in changed if key not in settled]
            self.log(f"rewiring settled {len(settled)} endpoints, {len(changed_left)} left to copy")
        else:
            changed_left = list(changed)

        # Changed endpoints next, each preferring nets of its own A0 cone.
        cones = {}
        for key in changed_left:
            if key[0] == "gate":
                raise PatchError(f"clock gate enable {key[1]} changes, which the patch does not handle")
            net, _ = a0.endpoints[key]
            cones[key] = a0.fanin([net])
        reconnections = []
        for key in changed_left:
            self.preferred = cones[key]
            before = len(self.patch.new_instances)
            new_net = self.copy(b0.endpoints[key][0])
            reconnections.append((key, new_net))
            self.log(f"copy: {key[1]} added {len(self.patch.new_instances) - before} cells")
        self.preferred = set().union(*cones.values()) if cones else set()
        for name in new_registers:
            instance = b0.netlist.instances[name]
            model = b0.model(instance)
            before = len(self.patch.new_instances)
            data = self.copy(b0.pin_net[(name, model.data_pin)])
            self.patch.connections.append((self.new_registers[name], model.data_pin, data))
            self.log(f"copy: new register {name} added {len(self.patch.new_instances) - before} cells")

        # Reconnect endpoints. The fault option leaves one out, to show that the check catches it.
        dropped = None
        disconnected_nets = []
        for key, new_net in reconnections:
            if fault and dropped is None:
                dropped = key
                continue
            instance, bit = self.endpoint_pin(key)
            old_net = a0.pin_net.get((instance, bit))
            if old_net == new_net:
                continue
            self.patch.disconnections.append((instance, bit))
            self.patch.connections.append((instance, bit, new_net))
            disconnected_nets.append(old_net)

        self.sweep(disconnected_nets + self.rewired_nets)
        self.clocks(new_registers)
        return changed, new_registers, dropped

    def endpoint_pin(self, key):
        if key[0] == "register":
            instance = self.a0.netlist.instances[key[1]]
            return key[1], self.a0.model(instance).data_pin
        if key[0] == "macro":
            return key[1], key[2]
        # Output ports are driven by flops or port buffers in both revisions, so a changed port means a naming
        # or parsing fault rather than a change to patch.
        raise PatchError(f"endpoint {key} changes, which the patch does not handle")

    def sweep(self, nets):
        a0 = self.a0
        used = collections.Counter()
        for net, loads in a0.loads.items():
            used[net] = len(loads)
        for instance, bit in self.patch.disconnections:
            net = a0.pin_net.get((instance, bit))
            if net is not None and (instance, bit) in a0.loads.get(net, ()):
                used[net] -= 1
        for instance, bit, net in self.patch.connections:
            used[net] += 1
        removed = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net is None or used[net] > 0 or net in a0.netlist.port_bits or net in a0.clock_nets:
                continue
            driver = a0.driver.get(net)
            if driver is None or driver[0] in ("port", "assign") or driver[0] in removed:
                continue
            instance = a0.netlist.instances[driver[0]]
            model = a0.model(instance)
            if model.kind != "logic":
                continue
            outputs = [a0.pin_net.get((instance.name, pin)) for pin in model.outputs]
            if any(output is not None and (used[output] > 0 or output in a0.clock_nets) for output in outputs):
                continue
            removed.add(instance.name)
            self.patch.removed_instances.append(instance.name)
            for pin in model.inputs:
                source = a0.pin_net[(instance.name, pin)]
                used[source] -= 1
                pending.append(source)

        # Nets left with no pin at all go too.
        pins = collections.Counter()
        for net, loads in a0.loads.items():
            pins[net] += len(loads)
        for net, driver in a0.driver.items():
            pins[net] += 1
        for instance, bit in self.patch.disconnections:
            pins[a0.pin_net[(instance, bit)]] -= 1
        for name in removed:
            instance = a0.netlist.instances[name]
            for _, bit, net in a0.pin_bits(instance):
                pins[net] -= 1
        for instance, bit, net in self.patch.connections:
            pins[net] += 1
        self.patch.removed_nets = sorted(net for net, count in pins.items() if count <= 0
                                         and net not in (CONST0, CONST1) and net not in a0.netlist.port_bits)

    def clocks(self, new_registers):
        a0, b0 = self.a0, self.b0
        leaves = collections.defaultdict(collections.Counter)
        for name, instance in a0.registers.items():
            model = a0.model(instance)
            for pin in model.clock_inputs:
                net = a0.pin_net.get((name, pin))
                if net is not None:
                    leaves[a0.clock_root(net)][net] += 1
        self.new_clocks = {}
        for name in new_registers:
            instance = b0.netlist.instances[name]
            model = b0.model(instance)
            pin = sorted(model.clock_inputs)[0]
            b0_net = b0.pin_net.get((name, pin))
            root = b0.clock_root(b0_net) if b0_net else None
            if root is None:
                raise PatchError(f"cannot trace the clock of new register {name}")
            if root[0] == "gate" and root[1] not in a0.netlist.instances:
                raise PatchError(f"clock gate {root[1]} of new register {name} is not in A0")

            # The leaf of an existing register on the same tree that feeds this one's data cone.
            neighbours = collections.Counter()
            for net in b0.fanin([b0.pin_net[(name, model.data_pin)]]):
                source = b0.sources.get(net)
                if source and source[0][0] == "register" and source[0][1] in a0.registers:
                    register = a0.netlist.instances[source[0][1]]
                    for clock_pin in a0.model(register).clock_inputs:
                        leaf = a0.pin_net.get((register.name, clock_pin))
                        if leaf in leaves[root]:
                            neighbours[leaf] += 1
            if not leaves[root]:
                raise PatchError(f"no A0 register is clocked from {root} to take new register {name}")
            leaf = (neighbours or leaves[root]).most_common(1)[0][0]
            self.new_clocks[name] = {"pin": pin, "b0_net": b0_net,
                                     "clock": root[1] if root[0] == "port" else f"{root[1]} (clock gate)",
                                     "leaf": leaf}
            self.patch.clock_hookups.append((self.new_registers[name], pin, leaf))


# APPLY AND WRITE
def split_bit(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def apply_patch(netlist, patch, models, with_clocks):
    """The A0 netlist with the edits made, as the database will hold it after patch.tcl."""

    def set_pin(instance, bit, net):
        pin, index = split_bit(bit)
        cell = models[instance.master].cell
        if index is None or pin not in cell.bits:
            instance.pins[bit] = [net] if net is not None else []
            return
        nets = instance.pins.get(pin) or [None] * len(cell.bits[pin])
        nets[cell.bits[pin].index(index)] = net
        instance.pins[pin] = nets

    for name, master in patch.new_instances:
        netlist.instances[name] = Instance(name, master, {})
    for instance, bit in patch.disconnections:
        set_pin(netlist.instances[instance], bit, None)
    for instance, bit, net in patch.connections:
        set_pin(netlist.instances[instance], bit, net)
    if with_clocks:
        for instance, pin, net in patch.clock_hookups:
            set_pin(netlist.instances[instance], pin, net)
    for name in patch.removed_instances:
        del netlist.instances[name]
    for instance in netlist.instances.values():
        for pin, nets in list(instance.pins.items()):
            if None in nets:
                if any(net is not None for net in nets):
                    raise PatchError(f"bus {instance.name}/{pin} is left partly open")
                instance.pins[pin] = []
    return netlist


def tcl_name(name):
    if any(character in name for character in "{}") or name.endswith("\\"):
        raise PatchError(f"name {name} cannot be written in braces")
    return "{" + name + "}"


def write_tcl(patch, path):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "",
             "proc eco_find {kind name} {",
             "  set object [$::block find$kind $name]",
             "  if {$object eq \"NULL\"} {",
             "    error \"patch: no $kind $name in the database\"",
             "  }",
             "  return $object",
             "}",
             "",
             "proc eco_pin {inst pin} {",
             "  set iterm [$inst findITerm $pin]",
             "  if {$iterm eq \"NULL\"} {",
             "    error \"patch: [$inst getName] has no pin $pin\"",
             "  }",
             "  return $iterm",
             "}",
             "", "# NETS"]
    for name in patch.new_nets:
        lines.append(f"odb::dbNet_create $block {tcl_name(name)}")
    lines += ["", "# CELLS"]
    for name, master in patch.new_instances:
        lines.append(f"set master [$db findMaster {master}]")
        lines.append(f"if {{$master eq \"NULL\"}} {{ error \"patch: no master {master}\" }}")
        lines.append(f"odb::dbInst_create $block $master {tcl_name(name)}")
    lines += ["", "# ENDPOINTS"]
    for instance, bit in patch.disconnections:
        lines.append(f"[eco_pin [eco_find Inst {tcl_name(instance)}] {tcl_name(bit)}] disconnect")
    lines += ["", "# CONNECTIONS"]
    for instance, bit, net in patch.connections:
        lines.append(f"[eco_pin [eco_find Inst {tcl_name(instance)}] {tcl_name(bit)}] connect "
                     f"[eco_find Net {tcl_name(net)}]")
    lines += ["", "# SWEPT CELLS AND NETS"]
    for name in patch.removed_instances:
        lines.append(f"odb::dbInst_destroy [eco_find Inst {tcl_name(name)}]")
    for name in patch.removed_nets:
        lines.append(f"odb::dbNet_destroy [eco_find Net {tcl_name(name)}]")
    lines += ["", f"puts \"patch: {len(patch.new_instances)} cells added, {len(patch.removed_instances)} removed\""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# SELF-CHECK
def self_check(netlist, b0, models, seed, patterns, new_registers, log):
    patched = Design(netlist, models, "patched")
    stimulus = Stimulus(seed, patterns)
    held = {"scan_en": 0}
    patched_values = simulate(patched, stimulus, held)
    b0_values = simulate(b0, stimulus, held)
    failures = []
    for key in sorted(b0.endpoints, key=repr):
        if key not in patched.endpoints:
            failures.append(f"{key} is missing in the patched netlist")
            continue
        if endpoint_value(b0, b0_values, key) != endpoint_value(patched, patched_values, key):
            failures.append(f"{key} differs")
    missing = [name for name in new_registers if name not in patched.registers]
    failures += [f"new register {name} is missing" for name in missing]
    log(f"self-check: {len(b0.endpoints)} endpoints compared over {stimulus.width} patterns, seed {seed}, "
        f"{len(failures)} differ")
    return failures


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch of the A0 layout netlist to B0.")
    parser.add_argument("--a0", required=True, help="A0 layout netlist")
    parser.add_argument("--b0", required=True, help="B0 synthesized netlist")
    parser.add_argument("--lib-dir", required=True, help="folder of the Liberty files")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=16 * BATCH, help="patterns per simulation, in 1024s")
    parser.add_argument("--fault", action="store_true", help="drop one reconnection; the self-check must fail")
    parser.add_argument("--no-rewire", action="store_true", help="copy every changed register's cone")
    parser.add_argument("--check", metavar="NETLIST",
                        help="only compare this netlist (the database written after patch.tcl) with B0")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    log_lines = []
    started = time.time()

    def log(text):
        line = f"[{time.time() - started:6.1f} s] {text}"
        log_lines.append(line)
        print(line, flush=True)

    def finish(code):
        with open(os.path.join(arguments.out, "log"), "w") as handle:
            handle.write("\n".join(log_lines) + "\n")
        return code

    try:
        paths = liberty_files(arguments.lib_dir, arguments.corner)
        cells = read_liberty(paths)
        log(f"liberty: {len(paths)} files, {len(cells)} cells")

        a0_netlist = read_netlist(arguments.check or arguments.a0)
        b0_netlist = read_netlist(arguments.b0)
        used = {instance.master for netlist in (a0_netlist, b0_netlist) for instance in netlist.instances.values()}
        for master in ("INVx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R",
                       "OR2x2_ASAP7_75t_R", "AO22x1_ASAP7_75t_R"):
            used.add(master)
        unknown = sorted(master for master in used if master not in cells)
        if unknown:
            raise PatchError(f"unknown cells: {' '.join(unknown[:10])}")
        models = {master: CellModel(cells[master]) for master in used}
        b0 = Design(b0_netlist, models, "B0")
        if arguments.check:
            failures = self_check(a0_netlist, b0, models, arguments.seed + 1000, arguments.patterns, [], log)
            for failure in failures[:20]:
                log(f"check: {failure}")
            log(f"eco_patch: {'FAIL' if failures else 'PASS'}, {arguments.check} against B0, "
                f"{len(failures)} endpoints differ")
            return finish(1 if failures else 0)
        a0 = Design(a0_netlist, models, "A0")
        log(f"A0: {len(a0_netlist.instances)} cells, {len(a0.registers)} registers, {len(a0.endpoints)} endpoints")
        log(f"B0: {len(b0_netlist.instances)} cells, {len(b0.registers)} registers, {len(b0.endpoints)} endpoints")
        if set(a0_netlist.port_bits) != set(b0_netlist.port_bits):
            raise PatchError("A0 and B0 have different ports")

        stimulus = Stimulus(arguments.seed, arguments.patterns)
        held = {"scan_en": 0}
        a0_values = simulate(a0, stimulus, held)
        b0_values = simulate(b0, stimulus, held)
        log(f"simulation: {stimulus.width} patterns, seed {arguments.seed}")

        patcher = Patcher(a0, b0, a0_values, b0_values, stimulus.mask, models, log)
        patcher.no_rewire = arguments.no_rewire
        if not arguments.no_rewire:
            check_stimulus = Stimulus(arguments.seed + 500, 4 * arguments.patterns)
            patcher.a0_check = simulate(a0, check_stimulus, held)
            patcher.b0_check = simulate(b0, check_stimulus, held)
            patcher.check_mask = check_stimulus.mask
        changed, new_registers, dropped = patcher.run(arguments.fault)
        patch = patcher.patch
        log(f"matched B0 nets: {dict(patcher.matched)}")
        if dropped:
            log(f"fault: reconnection of {dropped} left out")

        patched_netlist = apply_patch(read_netlist(arguments.a0), patch, models, with_clocks=True)
        patched_path = os.path.join(arguments.out, "forktail.v")
        write_verilog(patched_netlist, patched_path)
        write_tcl(patch, os.path.join(arguments.out, "patch.tcl"))

        # SUMMARY
        added = collections.Counter(master for _, master in patch.new_instances)
        removed = collections.Counter(a0_netlist.instances[name].master for name in patch.removed_instances)
        patched = Design(patched_netlist, models, "patched")
        origin = {cell: b0_name for b0_name, cell in patcher.copied_cells.items()}
        origin.update({cell: b0_name for b0_name, cell in patcher.new_registers.items()})
        new_names = {name for name, _ in patch.new_instances}

        def adjacent(name):
            instance = patched_netlist.instances[name]
            model = models[instance.master]
            near = set()
            for pin, bit, net in patched.pin_bits(instance):
                if pin in model.clock_inputs or net in patched.clock_nets:
                    continue
                driver = patched.driver.get(net)
                if driver and driver[0] not in ("port", "assign"):
                    near.add(driver[0])
                near.update(load[0] for load in patched.loads.get(net, ()) if load[0] not in ("port", "assign"))
            near.discard(name)
            return near

        # Placement anchors: the existing cells next to each new cell, looking through other new cells where a
        # new cell touches only those (a new flop behind its own inverter and mux, say).
        neighbours = {}
        for name, _ in patch.new_instances:
            seen = {name}
            layer = {name}
            found = set()
            while layer and not found:
                reached = set().union(*(adjacent(cell) for cell in layer)) - seen
                seen |= reached
                found = reached - new_names
                layer = reached & new_names
            neighbours[name] = sorted(found)
        touched = sorted({net for _, _, net in patch.connections}
                         | {a0.pin_net[(instance, bit)] for instance, bit in patch.disconnections})
        summary = {
            "cells_added": sum(added.values()),
            "cells_removed": len(patch.removed_instances),
            "endpoints_changed": len(changed),
            "new_registers": len(new_registers),
            "added_by_master": dict(sorted(added.items())),
            "removed_by_master": dict(sorted(removed.items())),
            "changed_endpoints": [" ".join(map(str, key)) for key in changed],
            "new_flops": [{"name": name, "instance": patcher.new_registers[name],
                           "master": b0_netlist.instances[name].master, **patcher.new_clocks[name]}
                          for name in new_registers],
            "new_instances": [{"name": name, "master": master, "b0_cell": origin.get(name, ""),
                               "connects_to": neighbours[name]} for name, master in patch.new_instances],
            "removed_instances": patch.removed_instances,
            "removed_nets": patch.removed_nets,
            "touched_nets": touched,
        }
        with open(os.path.join(arguments.out, "summary.json"), "w") as handle:
            json.dump(summary, handle, indent=1)
        with open(os.path.join(arguments.out, "cells.tsv"), "w") as handle:
            handle.write("change\tmaster\tcount\n")
            for master, count in sorted(added.items()):
                handle.write(f"added\t{master}\t{count}\n")
            for master, count in sorted(removed.items()):
                handle.write(f"removed\t{master}\t{count}\n")
        with open(os.path.join(arguments.out, "new_flops.tsv"), "w") as handle:
            handle.write("register\tinstance\tmaster\tb0_clock\tleaf_net\n")
            for entry in summary["new_flops"]:
                handle.write(f"{entry['name']}\t{entry['instance']}\t{entry['master']}\t{entry['clock']}\t"
                             f"{entry['leaf']}\n")

        by_register = collections.Counter(re.sub(r"\\\[\d+\\\].*", "", key[1]) for key in changed)
        for register, count in sorted(by_register.items()):
            log(f"changed: {register} ({count} bits)")
        for register in sorted({re.sub(r"\\\[\d+\\\].*", "", name) for name in new_registers}):
            clocks = {patcher.new_clocks[name]["clock"] for name in new_registers if name.startswith(register)}
            count = sum(1 for name in new_registers if re.sub(r"\\\[\d+\\\].*", "", name) == register)
            log(f"new: {register} ({count} bits) on {', '.join(sorted(clocks))}")
        log(f"added by master: {dict(sorted(added.items()))}")
        log(f"removed by master: {dict(sorted(removed.items()))}")
        log(f"nets: {len(patch.new_nets)} created, {len(patch.removed_nets)} removed, {len(touched)} touched")

        failures = self_check(read_netlist(patched_path), b0, models, arguments.seed + 1000, arguments.patterns,
                              new_registers, log)
        print(f"cells added: {summary['cells_added']}, cells removed: {summary['cells_removed']}, "
              f"endpoints changed: {summary['endpoints_changed']}, new flops: {len(new_registers)}")
        if failures:
            for failure in failures[:20]:
                log(f"self-check: {failure}")
            log(f"eco_patch: FAIL, {len(failures)} endpoints of the patched netlist differ from B0")
            return finish(1)
        log("eco_patch: PASS, every endpoint of the patched netlist equals B0")
        return finish(0)
    except PatchError as error:
        log(f"eco_patch: error: {error}")
        return finish(1)


if __name__ == "__main__":
    sys.exit(main())
