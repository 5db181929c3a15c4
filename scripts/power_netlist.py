# ==========================================================================
# power_netlist.py - flat netlist, Liberty and clock tree
# ==========================================================================

import re
from collections import defaultdict

CLOCK_PORTS = ("clk", "ring_clk")


# ==========================================================================
# Liberty
# ==========================================================================

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def parse_liberty_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        # A simple attribute holds one token, and some files leave out its semicolon
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].complex[token].append(args)
                position = end
            continue
        position += 1
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    if point <= index[0]:
        low = 0
    elif point >= index[-1]:
        low = len(index) - 2
    else:
        low = max(k for k in range(len(index) - 1) if index[k] <= point)
    span = index[low + 1] - index[low]
    weight = (point - index[low]) / span
    return values[low] + weight * (values[low + 1] - values[low])


def table_value(table, slew):
    if not table.complex.get("values"):
        return 0.0
    values = numbers(" ".join(table.complex["values"][0]))
    index = numbers(" ".join(table.complex["index_1"][0])) if table.complex.get("index_1") else [0.0]
    return interpolate(index, values, slew)


# A Liberty "when" as a Python expression over pin values
def condition_function(text):
    expression = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    expression = re.sub(r"(\w+)'", r"(not \1)", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"})
    code = compile(expression, "<when>", "eval")
    return names, code


class Pin:
    def __init__(self, group):
        self.name = group.args[0]
        self.direction = group.attributes.get("direction", "")
        self.clock = group.attributes.get("clock", "false").strip('"') == "true"
        self.capacitance = float(group.attributes.get("capacitance", 0.0) or 0.0)
        self.function = group.attributes.get("function", "")
        self.gate_clock = "clock_gate_clock_pin" in group.attributes
        self.gate_output = "clock_gate_out_pin" in group.attributes
        self.power = group.find("internal_power")


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.pins = {}
        for kind in ("pin", "bus"):
            for pin_group in group.find(kind):
                pin = Pin(pin_group)
                self.pins[pin.name] = pin
                for member in pin_group.find("pin"):
                    self.pins[member.args[0]] = Pin(member)
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.flop = bool(group.find("ff"))
        self.sequential = self.flop or bool(group.find("latch")) or bool(group.find("statetable"))
        self.macro = group.attributes.get("is_macro_cell", "false") == "true" or bool(group.find("memory"))
        self.inputs = [pin for pin in self.pins.values() if pin.direction == "input"]
        self.outputs = [pin for pin in self.pins.values() if pin.direction == "output"]

    def clock_pin(self):
        for pin in self.pins.values():
            if pin.direction == "input" and (pin.clock or pin.gate_clock):
                return pin.name
        return None

    # A cell that passes its one input to its output, inverted or not
    def is_repeater(self):
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        source = self.inputs[0].name
        function = re.sub(r"[\s()]", "", self.outputs[0].function)
        return function in (source, "!" + source, source + "'")


# Energy in pJ of one clock cycle (rise and fall) at a flop's clock pin in
# functional mode: the table without a condition, and the mean of the
# conditional tables that hold while D equals Q
def clock_pin_energy(cell, slew):
    pin = cell.pins[cell.clock_pin()]
    default = 0.0
    conditional = []
    for group in pin.power:
        tables = {table.kind: table_value(table, slew) for table in group.children}
        energy = tables.get("rise_power", 0.0) + tables.get("fall_power", 0.0)
        when = group.attributes.get("when")
        if when:
            conditional.append((condition_function(when), energy))
        else:
            default = energy
    fixed = {"SCE": False, "SCD": False, "RESET_B": True, "SET_B": True}
    held = []
    for value in (False, True):
        levels = dict(fixed, D=value, Q=value)
        for (names, code), energy in conditional:
            if eval(code, {}, {name: levels.get(name, False) for name in names}):
                held.append(energy)
                break
    return default, (sum(held) / len(held) if held else 0.0)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            root = parse_liberty_text(stream.read())
        for library in root.find("library"):
            for group in library.find("cell"):
                cell = Cell(group)
                cells[cell.name] = cell
    return cells


# ==========================================================================
# Flat netlist
# ==========================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_expression(tokens, position):
    """One connection: a net, a bit of a bus, a constant or a concatenation."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            net, position = read_expression(tokens, position)
            nets.extend(net if isinstance(net, list) else [net])
        return nets, position + 1
    if token == ")":
        return None, position
    name = unescape(token)
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    if "'" in name:
        name = None
    return name, position


def read_netlist(path, cells):
    netlist = Netlist()
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    for token in VERILOG_TOKEN.findall(text):
        if token != ";":
            statement.append(token)
            continue
        read_statement(netlist, statement, cells)
        statement = []
    return netlist


def read_statement(netlist, tokens, cells):
    if not tokens:
        return
    head = tokens[0]
    if head in ("input", "output", "inout"):
        width = 1
        names = tokens[1:]
        if names and names[0] == "[":
            width = abs(int(names[1]) - int(names[3])) + 1
            low = min(int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if width == 1:
                netlist.ports[unescape(name)] = head
            else:
                for bit in range(low, low + width):
                    netlist.ports[f"{unescape(name)}[{bit}]"] = head
        return
    if head in ("module", "wire", "endmodule", "assign", "supply0", "supply1"):
        if head == "assign":
            raise SystemExit("power_netlist.py: assign statements are not read, and the netlist has one")
        return
    if len(tokens) < 3 or tokens[2] != "(":
        return
    cell_name = head
    name = unescape(tokens[1])
    instance = Instance(name, cell_name)
    cell = cells.get(cell_name)
    position = 3
    while position < len(tokens):
        if tokens[position] == ".":
            pin = tokens[position + 1]
            net, position = read_expression(tokens, position + 3)
            position += 1
            instance.pins[pin] = net
            connect(netlist, instance, pin, net, cell)
        else:
            position += 1
    netlist.instances[name] = instance


def connect(netlist, instance, pin, net, cell):
    if net is None:
        return
    nets = net if isinstance(net, list) else [net]
    direction = ""
    if cell is not None:
        base = re.sub(r"\[\d+\]$", "", pin)
        record = cell.pins.get(pin) or cell.pins.get(base)
        direction = record.direction if record else ""
    for member in nets:
        if member is None:
            continue
        if direction == "output":
            netlist.driver[member] = (instance.name, pin)
        else:
            netlist.loads[member].append((instance.name, pin))


# ==========================================================================
# Clock tree
# ==========================================================================

class ClockTree:
    """Every instance that drives a clock net, and every clock sink, traced
    forward from the clock ports through repeaters and clock gates."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        self.root = {}
        self.gate = {}
        self.sinks = {}
        self.tree = set()
        self.gates = set()
        self.strays = []
        for port in CLOCK_PORTS:
            if port in netlist.ports:
                self.walk(port, port)

    def walk(self, port, start_net):
        pending = [(start_net, None, None)]
        while pending:
            net, owner, gate = pending.pop()
            for name, pin in self.netlist.loads.get(net, []):
                instance = self.netlist.instances[name]
                cell = self.cells.get(instance.cell)
                if cell is None:
                    self.strays.append((name, pin, net))
                    continue
                if cell.clock_gate and pin == cell.clock_pin():
                    self.enter(name, owner, port, gate)
                    self.gates.add(name)
                    output = next(p.name for p in cell.outputs)
                    pending.append((instance.pins.get(output), name, name))
                elif cell.is_repeater():
                    self.enter(name, owner, port, gate)
                    self.tree.add(name)
                    output = cell.outputs[0].name
                    pending.append((instance.pins.get(output), name, gate))
                elif pin == cell.clock_pin():
                    self.enter(name, owner, port, gate)
                    self.sinks[name] = pin
                else:
                    self.strays.append((name, pin, net))

    def enter(self, name, owner, port, gate):
        if name in self.parent:
            raise SystemExit(f"power_netlist.py: {name} is reached twice in the clock tree")
        self.parent[name] = owner
        self.root[name] = port
        self.gate[name] = gate


# Register name as written in the RTL: the bit index and the mapped cell
# suffix come off, array indices stay
def register_group(name):
    base = re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


# The first index of an array register, or None
def register_element(name):
    base = re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)
    found = re.search(r"\[(\d+)\]\[\d+\]$", base)
    return int(found.group(1)) if found else None


# Packed arrays that the netlist flattens to one index, by element width
PACKED = {
    "u_bank_array.meta_ring": 16,
    "u_bank_array.meta_delay": 9,
    "u_bank_array.valid_flag": 3,
    "u_bank_array.readable_last": 3,
    "u_bank_array.prep_shift": 3,
    "u_bank_array.run_shift": 3,
    "u_bank_array.stage_select": 9,
    "u_bank_array.stage_shift": 3,
    "u_capture_writer.rescaled": 24,
}


# Group, element (or None) and bit of a register's RTL name
def register_place(name):
    group = register_group(name)
    element = register_element(name)
    base = re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)
    found = re.search(r"\[(\d+)\]$", base)
    bit = int(found.group(1)) if found and base != group else 0
    if element is None and group in PACKED:
        element = bit // PACKED[group]
        bit = bit % PACKED[group]
    return group, element, bit


def element_name(group, element):
    return group if element is None else f"{group}[{element}]"


# A spare flop taken into use by a metal change keeps its spare name, and
# its output net carries the RTL name
def rtl_register_name(netlist, name):
    if not name.startswith("spare_"):
        return name
    net = netlist.instances[name].pins.get("Q")
    return net if isinstance(net, str) and "." in net else name
