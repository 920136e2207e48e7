#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

# the register behind bist_mode, and the BIST controller's registers, as synthesis names them at each level
LEVELS = {
    "cce_engine": {
        "macros": 9,
        "select_source": r"^bist_mode_q(\$|$)",
        "bist_registers": r"^(u_bist\.|bist_)",
    },
    "cce_top": {
        "macros": 1,
        "select_source": r"^(u_bist_sequencer\.)?bist_mode(\$|$)",
        "bist_registers": r"^(u_table_bist\.|table_bist_)",
    },
}

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
AO22 = re.compile(r"^AO22x[0-9p]+_ASAP7_75t_(L|R|SL)$")
PASS_THROUGH = re.compile(r"^(BUFx[0-9p]+f?|HB[0-9]x[0-9p]+)_ASAP7_75t_(L|R|SL)$")


class CheckError(Exception):
    pass


# liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.macro = False


LIBERTY_TOKEN = re.compile(
    r"(?P<cell>\bcell\s*\(\s*\"?(?P<cellname>[\w$]+)\"?\s*\))"
    r"|(?P<pg>\bpg_pin\s*\()"
    r"|(?P<bus>\bbus\s*\(\s*\"?(?P<busname>[\w$]+)\"?\s*\))"
    r"|(?P<pin>\bpin\s*\(\s*\"?(?P<pinname>[\w$\[\]]+)\"?\s*\))"
    r"|(?P<type>\btype\s*\(\s*\"?(?P<typename>[\w$]+)\"?\s*\))"
    r"|(?P<bustype>\bbus_type\s*:\s*\"?(?P<bustypename>[\w$]+)\"?\s*;)"
    r"|(?P<from>\bbit_from\s*:\s*(?P<fromvalue>\d+))"
    r"|(?P<to>\bbit_to\s*:\s*(?P<tovalue>\d+))"
    r"|(?P<direction>\bdirection\s*:\s*\"?(?P<directionvalue>\w+)\"?\s*;)"
    r"|(?P<function>(?<![\w])function\s*:\s*\"(?P<functionvalue>[^\"]*)\")"
    r"|(?P<clock>\bclock\s*:\s*true\b)"
    r"|(?P<state>\b(ff|ff_bank|latch|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\s*:)"
)


LIBERTY_KEYS = {"cell", "pg_pin", "bus", "pin", "type", "bus_type", "bit_from", "bit_to", "direction", "function",
                "clock", "ff", "ff_bank", "latch", "latch_bank", "statetable", "clock_gating_integrated_cell"}
LIBERTY_KEY = re.compile(r"\s*(\w+)")


def read_liberty(path, cells, macro):
    # only the lines that open a cell, pin, bus or type, or give a direction, function or state, are scanned
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        lines = [line for line in handle if (key := LIBERTY_KEY.match(line)) and key.group(1) in LIBERTY_KEYS]
    text = "\n".join(lines)
    types = {}
    type_name = None
    cell = None
    pin = None
    bus_bits = None
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "type":
            type_name = match.group("typename")
            types[type_name] = [None, None]
        elif kind in ("from", "to") and cell is None and type_name:
            types[type_name][0 if kind == "from" else 1] = int(match.group(kind + "value"))
        elif kind == "cell":
            cell = Cell(match.group("cellname"))
            cell.macro = macro
            cells[cell.name] = cell
            pin = None
            bus_bits = None
        elif cell is None:
            continue
        elif kind == "pg":
            pin = None
            bus_bits = None
        elif kind == "bus":
            pin = match.group("busname")
            bus_bits = []
        elif kind == "bustype" and bus_bits is not None:
            first, last = types[match.group("bustypename")]
            step = -1 if first > last else 1
            bus_bits = [f"{pin}[{index}]" for index in range(first, last + step, step)]
            for bit in bus_bits:
                cell.pins.setdefault(bit, None)
        elif kind == "pin":
            name = match.group("pinname")
            if bus_bits is not None and name.startswith(f"{pin}["):
                continue
            pin = name
            bus_bits = None
        elif kind == "direction" and pin is not None:
            for bit in bus_bits if bus_bits is not None else [pin]:
                cell.pins[bit] = match.group("directionvalue")
            if bus_bits is not None:
                cell.pins.pop(pin, None)
        elif kind == "function" and pin is not None and bus_bits is None:
            cell.functions[pin] = match.group("functionvalue").replace(" ", "")
        elif kind == "clock" and pin is not None:
            for bit in bus_bits if bus_bits is not None else [pin]:
                cell.clocks.add(bit)
        elif kind == "state":
            cell.sequential = True


def load_liberty(directory, corner, extra_macros):
    # the three threshold flavours share their pins and functions, so the RVT files stand for all of them
    cells = {}
    standard = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_RVT_{corner}_nldm_*.lib*")))
    standard = [path for path in standard if "DFFHQN" not in os.path.basename(path)]
    macros = sorted(glob.glob(os.path.join(directory, "fakeregfile_*.lib")))
    if not standard or not macros:
        raise CheckError(f"no Liberty of the kit in {directory}")
    for path in standard:
        read_liberty(path, cells, False)
    for path in macros + (extra_macros or []):
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty {path}")
        read_liberty(path, cells, True)
    return cells


def classify(cell):
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    if cell.sequential or cell.macro or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").strip("()")
    if len(inputs) == 1 and function == inputs[0]:
        return "buffer"
    if len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    if function in ("0", "1"):
        return "tie" + function
    return None


# netlist
VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])"
)
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


def strip_comments(text):
    # comments and attributes are blanked, not removed, so that line numbers stay right
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", blank, text, flags=re.S)


def tokenize(path, text=None):
    if text is None:
        with open(path, errors="replace") as handle:
            text = handle.read()
    text = strip_comments(text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed netlist text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "space":
            line += value.count("\n")
        else:
            if kind == "escaped":
                value = value[1:]
                kind = "name" if PLAIN_NAME.match(value) else "escaped"
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz":
                bits += digit * bits_per_digit[base]
            else:
                bits += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(bits_per_digit[base])
    size = int(size) if size else len(bits)
    bits = bits[-size:].rjust(size, "0")
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            raise CheckError(f"{self.path}:{token[2]}: unparsed netlist line, expected {value or kind} at {token[1]!r}")
        self.position += 1
        return token

    def fail(self, message):
        raise CheckError(f"{self.path}:{self.peek()[2]}: {message}")

    def modules(self, header_only=False):
        result = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take(kind=("name", "escaped"))[1])
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    module.ports.append(self.take(kind=("name", "escaped"))[1])
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            self.body(module, header_only)
            result[module.name] = module
            if header_only:
                break
        return result

    def range(self):
        self.take("[")
        first = int(self.take(kind=("number",))[1])
        self.take(":")
        last = int(self.take(kind=("number",))[1])
        self.take("]")
        return first, last

    def body(self, module, header_only):
        while True:
            kind, value, line = self.peek()
            if value == "endmodule" and kind == "name":
                self.take()
                return
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1") and kind == "name":
                self.take()
                if self.peek()[1] == "wire":
                    self.take()
                bits = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take(kind=("name", "escaped"))[1]
                    if bits:
                        module.ranges[name] = bits
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
                continue
            if header_only:
                return
            if value == "assign" and kind == "name":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right, line))
                continue
            if kind in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped") and self.peek(2)[1] == "(":
                cell = self.take()[1]
                name = self.take()[1]
                connections = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take(kind=("name", "escaped"))[1]
                    self.take("(")
                    connections[pin] = [] if self.peek()[1] == ")" else self.expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, connections, line))
                continue
            self.fail(f"unparsed netlist line at {value!r}")

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return parts
        if kind == "constant":
            self.take()
            return [("constant", value)]
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take(kind=("number",))[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    last = int(self.take(kind=("number",))[1])
                    self.take("]")
                    return [("slice", value, first, last)]
                self.take("]")
                return [("bit", value, first)]
            return [("whole", value)]
        self.fail(f"unparsed expression at {value!r}")


def expand(module, parts):
    bits = []
    for part in parts:
        if part[0] == "constant":
            bits.extend(constant_bits(part[1]))
        elif part[0] == "bit":
            bits.append(f"{part[1]}[{part[2]}]")
        elif part[0] == "slice":
            step = -1 if part[2] > part[3] else 1
            bits.extend(f"{part[1]}[{index}]" for index in range(part[2], part[3] + step, step))
        elif part[1] in module.ranges:
            first, last = module.ranges[part[1]]
            step = -1 if first > last else 1
            bits.extend(f"{part[1]}[{index}]" for index in range(first, last + step, step))
        else:
            bits.append(part[1])
    return bits


class Netlist:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.alias = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.instances = {}
        self.pin_nets = {}
        self.problems = []
        self.physical = 0

        for left, right, line in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                self.problems.append(f"line {line}: assign of {len(right_bits)} bits to {len(left_bits)}")
                continue
            for target, source in zip(left_bits, right_bits):
                self.union(target, source)

        for name, direction in module.directions.items():
            for bit in expand(module, [("whole", name)]):
                net = self.find(bit)
                if direction == "input":
                    self.set_driver(net, ("port", bit, None))
                else:
                    self.loads[net].append(("port", bit, None))

        for cell_name, name, connections, line in module.instances:
            if cell_name in cells:
                pins = cells[cell_name].pins
            elif cell_name in blocks:
                pins = blocks[cell_name]
            elif not connections:
                # fill, decap and tap cells have no Liberty and no connections
                self.physical += 1
                continue
            else:
                self.problems.append(f"line {line}: {name} is a {cell_name}, which no Liberty or block names")
                continue
            self.instances[name] = cell_name
            for pin, parts in connections.items():
                bits = expand(module, parts)
                pin_bits = [bit for bit in pins if bit == pin or bit.startswith(f"{pin}[")]
                if not pin_bits:
                    self.problems.append(f"line {line}: {cell_name} has no pin {pin}")
                    continue
                if bits and len(bits) != len(pin_bits):
                    self.problems.append(f"line {line}: {name}/{pin} takes {len(pin_bits)} bits, given {len(bits)}")
                    continue
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    self.pin_nets[(name, pin_bit)] = net
                    if pins[pin_bit] == "output":
                        self.set_driver(net, ("cell", name, pin_bit))
                    else:
                        self.loads[net].append(("cell", name, pin_bit))

    def find(self, bit):
        if bit.startswith("'"):
            return bit
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit != root:
            following = self.alias[bit]
            self.alias[bit] = root
            bit = following
        return root

    def union(self, target, source):
        target = self.find(target)
        source = self.find(source)
        if target == source:
            return
        if target.startswith("'"):
            target, source = source, target
        self.alias[target] = source

    def set_driver(self, net, driver):
        if net.startswith("'"):
            return
        if net in self.driver and self.driver[net] != driver:
            self.problems.append(f"net {net} has two drivers, {self.driver[net][1]} and {driver[1]}")
        self.driver[net] = driver

    def cell(self, instance):
        return self.cells.get(self.instances.get(instance))

    def net(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def source(self, net):
        if net is None:
            return ("open", None, None)
        if net.startswith("'"):
            return ("constant", net[1], None)
        driver = self.driver.get(net, ("undriven", net, None))
        kind = classify(self.cell(driver[1])) if driver[0] == "cell" and self.cell(driver[1]) else None
        if kind in ("tie0", "tie1"):
            return ("constant", kind[-1], None)
        return driver

    def input_pins(self, instance):
        cell = self.cell(instance)
        return [pin for pin, direction in cell.pins.items() if direction == "input"] if cell else []

    def output_pins(self, instance):
        cell = self.cell(instance)
        return [pin for pin, direction in cell.pins.items() if direction == "output"] if cell else []


def block_pins(path):
    # a block's ports are declared ahead of its first instance, so the rest of its netlist is not read
    lines = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if re.match(r"\s*(assign\b|endmodule\b|[\w\\]\S*\s+\S+\s*\()", line) and \
                    not re.match(r"\s*(module|input|output|inout|wire)\b", line):
                break
            lines.append(line)
    modules = Parser(path, tokenize(path, "".join(lines) + "\nendmodule\n")).modules(header_only=True)
    blocks = {}
    for module in modules.values():
        blocks[module.name] = {bit: module.directions.get(port) for port in module.ports
                               for bit in expand(module, [("whole", port)])}
    return blocks


# checks
def trace_back(netlist, kinds, net, names=None):
    path = []
    seen = set()
    while True:
        driver = netlist.source(net)
        if driver[0] != "cell" or net in seen:
            return driver, path
        seen.add(net)
        cell = netlist.cell(driver[1])
        if cell is None or classify(cell) not in kinds or (names and not names.match(cell.name)):
            return driver, path
        path.append(driver[1])
        net = netlist.net(driver[1], netlist.input_pins(driver[1])[0])


BUFFERS = ("buffer",)
BUFFERS_AND_INVERTERS = ("buffer", "inverter")


def select_nets(netlist, sources):
    # nets of the select tree, with their inversions counted from the source register
    parity = {}
    pending = []
    for instance in sources:
        for pin in netlist.output_pins(instance):
            net = netlist.net(instance, pin)
            if net is not None:
                parity[net] = 0
                pending.append(net)
    while pending:
        net = pending.pop()
        for load in netlist.loads.get(net, []):
            if load[0] != "cell":
                continue
            cell = netlist.cell(load[1])
            kind = classify(cell) if cell else None
            if kind not in BUFFERS_AND_INVERTERS:
                continue
            output = netlist.net(load[1], netlist.output_pins(load[1])[0])
            if output is not None and output not in parity:
                parity[output] = parity[net] + (kind == "inverter")
                pending.append(output)
    return parity


def is_register(netlist, instance):
    cell = netlist.cell(instance)
    return cell is not None and cell.sequential and not cell.macro


def has_select(netlist, instance, selects):
    return any(netlist.net(instance, pin) in selects for pin in netlist.input_pins(instance))


def bist_cone(netlist, net, selects, bist_registers, wrappers):
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.source(net)
        if driver[0] == "constant":
            continue
        if driver[0] != "cell":
            return f"reaches {driver[0]} {driver[1]}"
        instance = driver[1]
        if is_register(netlist, instance):
            if wrappers.match(instance):
                return f"reaches the functional register {instance}"
            if not bist_registers.search(instance):
                return f"reaches {instance}, which is not a BIST controller register"
            continue
        cell = netlist.cell(instance)
        if cell is None or cell.macro:
            return f"reaches {instance} ({netlist.instances.get(instance)})"
        if has_select(netlist, instance, selects):
            return f"passes {instance} ({netlist.instances[instance]}), a second cell on the BIST select"
        for pin in netlist.input_pins(instance):
            pending.append(netlist.net(instance, pin))
    return None


def check_input(netlist, macro, pin, selects, polarity, bist_registers, wrappers, counts):
    driver, path = trace_back(netlist, BUFFERS, netlist.net(macro, pin), PASS_THROUGH)
    counts["buffers between multiplexer and pin"] += len(path)
    if driver[0] != "cell":
        return f"no multiplexer, the pin is driven by {driver[0]} {driver[1] or ''}".rstrip(), None
    mux = driver[1]
    mux_cell = netlist.cell(mux)
    mux_type = netlist.instances.get(mux)
    if mux_cell is None or not AO22.match(mux_cell.name):
        if mux_cell is not None and has_select(netlist, mux, selects):
            return f"merged multiplexer, {mux} ({mux_type}) drives the pin", None
        if mux_cell is not None and classify(mux_cell) == "inverter":
            behind, _ = trace_back(netlist, BUFFERS_AND_INVERTERS, netlist.net(mux, netlist.input_pins(mux)[0]))
            if behind[0] == "cell" and has_select(netlist, behind[1], selects):
                return (f"merged multiplexer behind an inverter, {mux} ({mux_type}) drives the pin from {behind[1]}"
                        f" ({netlist.instances[behind[1]]})"), None
        return f"no multiplexer, {mux} ({mux_type}) drives the pin", None

    # product terms
    terms = {}
    for product in ("A", "B"):
        on_select = [name for name in (f"{product}1", f"{product}2") if netlist.net(mux, name) in selects]
        if len(on_select) != 1:
            return f"{mux} ({mux_type}) has {len(on_select)} inputs of term {product} on the BIST select", None
        select_net = netlist.net(mux, on_select[0])
        data_pin = f"{product}2" if on_select[0] == f"{product}1" else f"{product}1"
        terms[product] = (selects[select_net] % 2, netlist.net(mux, data_pin), data_pin)
    if terms["A"][0] == terms["B"][0]:
        return f"{mux} has the same select polarity on both terms", None

    # data inputs
    sources = {}
    for product, (_, data_net, data_pin) in terms.items():
        source, _ = trace_back(netlist, BUFFERS_AND_INVERTERS, data_net)
        if source[0] == "constant":
            sources[product] = ("constant", source[1])
        elif source[0] == "cell" and is_register(netlist, source[1]):
            sources[product] = ("register", source[1])
        elif source[0] == "cell" and has_select(netlist, source[1], selects):
            return f"doubled multiplexer, {mux}/{data_pin} comes from {source[1]} ({netlist.instances[source[1]]})", None
        else:
            sources[product] = (source[0], source[1])

    functional = [product for product, (kind, name) in sources.items()
                  if kind == "constant" or (kind == "register" and wrappers.match(name))]
    if len(functional) != 1:
        names = ", ".join(f"{product} from {kind} {name}" for product, (kind, name) in sources.items())
        return f"{mux} has no single input from a wrapper's functional register ({names})", None
    kind, name = sources[functional[0]]
    if kind == "constant":
        counts["functional inputs tied in the RTL"] += 1
    elif not name.startswith(macro.rsplit(".", 1)[0] + "."):
        counts["functional registers shared between wrappers"] += 1
    else:
        counts["functional inputs from the own wrapper's register"] += 1

    bist = "B" if functional[0] == "A" else "A"
    if polarity is not None and terms[bist][0] != polarity:
        return f"{mux} selects its BIST input on the inverted BIST mode", None
    problem = bist_cone(netlist, terms[bist][1], selects, bist_registers, wrappers)
    if problem:
        return f"{mux} BIST input {problem}", None
    counts["BIST inputs from the controller"] += 1
    return None, mux


def check_read_data(netlist, macro, selects, counts):
    pending = [netlist.net(macro, pin) for pin in netlist.output_pins(macro)]
    counts["read data bits traced"] += len(pending)
    seen = set()
    cells = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load in netlist.loads.get(net, []):
            instance = load[1]
            cell = netlist.cell(instance) if load[0] == "cell" else None
            if cell is None or cell.sequential or cell.macro or instance in cells:
                continue
            cells.add(instance)
            if has_select(netlist, instance, selects):
                counts["cells in read data cones"] += len(cells)
                return f"read data reach {instance} ({netlist.instances[instance]}), which has a BIST select input"
            pending.extend(netlist.net(instance, pin) for pin in netlist.output_pins(instance))
    counts["cells in read data cones"] += len(cells)
    return None


def check_level(arguments, cells):
    settings = dict(LEVELS[arguments.level])
    for key in ("macros", "select_source", "bist_registers"):
        if getattr(arguments, key) is not None:
            settings[key] = getattr(arguments, key)
    level = arguments.level
    if not os.path.isfile(arguments.netlist):
        raise CheckError(f"no netlist {arguments.netlist}")

    blocks = {}
    for path in arguments.block or []:
        if not os.path.isfile(path):
            raise CheckError(f"no block netlist {path}")
        blocks.update(block_pins(path))

    modules = Parser(arguments.netlist, tokenize(arguments.netlist)).modules()
    if level not in modules:
        raise CheckError(f"{arguments.netlist} has no module {level}")
    for name, module in modules.items():
        if name != level and module.instances:
            raise CheckError(f"{arguments.netlist} is hierarchical (module {name}), a flat netlist is needed")
        if name != level:
            blocks[name] = {bit: module.directions.get(port) for port in module.ports
                            for bit in expand(module, [("whole", port)])}
    netlist = Netlist(modules[level], cells, blocks)
    print(f"level {level}: {arguments.netlist}, {len(netlist.instances)} instances"
          f" and {netlist.physical} unconnected physical cells")

    failures = []
    for problem in netlist.problems:
        failures.append(("netlist", problem))

    macros = sorted(name for name, cell in netlist.instances.items() if cell in cells and cells[cell].macro)
    if len(macros) != settings["macros"]:
        failures.append(("macros", f"{len(macros)} macros found, {settings['macros']} expected"))

    select_pattern = re.compile(settings["select_source"])
    sources = [name for name in netlist.instances if select_pattern.search(name) and is_register(netlist, name)]
    if len(sources) != 1:
        failures.append(("select", f"{len(sources)} registers match the BIST-mode source {settings['select_source']}"
                                   f" ({', '.join(sources[:4])})"))
    selects = select_nets(netlist, sources)
    print(f"BIST-mode source: {', '.join(sources) or 'none'}, {len(selects)} nets on its buffer and inverter tree")

    # the register's own net carries the mode. Placement can rename it, and then only the complement of the two
    # selects is checked
    mode_net = sources[0].split("$")[0] if len(sources) == 1 else None
    polarity = selects[mode_net] % 2 if mode_net in selects else None
    if polarity is None:
        print(f"select polarity: no net {mode_net} on the tree, so only complementary selects are checked")
    else:
        print(f"select polarity: against the net {mode_net}")

    wrappers = re.compile("^(" + "|".join(re.escape(name.rsplit(".", 1)[0] + ".") for name in macros) + ")") \
        if macros else re.compile(r"^$.")
    bist_registers = re.compile(settings["bist_registers"])

    counts = Counter()
    reasons = Counter()
    multiplexers = Counter()
    for macro in macros:
        cell = cells[netlist.instances[macro]]
        for pin in [pin for pin, direction in cell.pins.items() if direction == "input" and pin not in cell.clocks]:
            counts["macro input pins"] += 1
            problem, mux = check_input(netlist, macro, pin, selects, polarity, bist_registers, wrappers, counts)
            if problem:
                failures.append(("input", f"{macro}/{pin}: {problem}"))
                cell_types = re.findall(r"\((\w+)\)", problem)
                reasons[" ".join([problem.split(",")[0] + ","] + cell_types).rstrip(",")] += 1
            else:
                multiplexers[mux] += 1
                counts["macro input pins passing"] += 1
        problem = check_read_data(netlist, macro, selects, counts)
        if problem:
            failures.append(("read data", f"{macro}: {problem}"))
    counts["AO22 multiplexers"] = len(multiplexers)
    shared = sum(1 for uses in multiplexers.values() if uses > 1)
    if shared:
        failures.append(("input", f"{shared} AO22 cells serve more than one macro pin"))

    print(f"macros: {len(macros)} ({', '.join(sorted(set(netlist.instances[name] for name in macros)))})")
    for key in ("macro input pins", "macro input pins passing", "AO22 multiplexers",
                "buffers between multiplexer and pin", "functional inputs from the own wrapper's register",
                "functional registers shared between wrappers", "functional inputs tied in the RTL",
                "BIST inputs from the controller", "read data bits traced", "cells in read data cones"):
        print(f"  {key}: {counts[key]}")
    for reason, number in sorted(reasons.items(), key=lambda item: -item[1]):
        print(f"  input pins failing, {reason}: {number}")
    kinds = Counter(kind for kind, _ in failures)
    for kind, number in sorted(kinds.items()):
        print(f"  failures, {kind}: {number}")
    for kind in sorted(kinds):
        messages = [message for each, message in failures if each == kind]
        for message in messages[:arguments.show]:
            print(f"FAIL {message}")
        if len(messages) > arguments.show:
            print(f"  ... and {len(messages) - arguments.show} more of {kind}")
    if not macros:
        print("FAIL no macro to trace")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="BIST multiplexers ahead of the macro inputs, from a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--block", action="append", help="netlist whose module ports give a hardened block's pins")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--macro-liberty", dest="macro_liberty", action="append")
    parser.add_argument("--macros", type=int)
    parser.add_argument("--select-source", dest="select_source")
    parser.add_argument("--bist-registers", dest="bist_registers")
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()

    try:
        cells = load_liberty(arguments.liberty, arguments.corner, arguments.macro_liberty)
        for name in list(cells):
            if name.endswith("_ASAP7_75t_R"):
                for suffix in ("_L", "_SL"):
                    cells.setdefault(VT_SUFFIX.sub(f"_ASAP7_75t{suffix}", name), cells[name])
        passed = check_level(arguments, cells)
    except CheckError as error:
        print(f"FAIL {error}")
        passed = False
    except Exception as error:
        print(f"FAIL the check stopped: {type(error).__name__} {error}")
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} bist multiplexers {arguments.level}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
