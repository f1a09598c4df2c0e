"""Flat gate-level netlists with their cells' Liberty views, for the netlist checks."""
import re
import sys


class NetlistError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n|/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.X | re.S)


def liberty_tokens(text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"Liberty: can't read text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "string":
            value = value[1:-1].replace("\\\n", "")
        yield kind, value
    if position != len(text):
        raise NetlistError(f"Liberty: can't read text at offset {position}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = list(liberty_tokens(text))
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        kind, value = tokens[i]
        if kind == "punct" and value == "}":
            # The kit's SRAM views close their cell one brace early, so a
            # brace past the library's end is let pass.
            if len(stack) > 1:
                stack.pop()
            i += 1
            continue
        if kind == "punct" and value == ";":
            i += 1
            continue
        if kind not in ("word", "string"):
            raise NetlistError(f"Liberty: unexpected '{value}'")
        name = value
        following = tokens[i + 1][1] if i + 1 < len(tokens) and tokens[i + 1][0] == "punct" else ""
        if following == ":":
            values = []
            i += 2
            # Some views leave out the semicolon, so a word followed by a
            # colon or a parenthesis starts the next statement.
            while i < len(tokens) and tokens[i] not in (("punct", ";"), ("punct", "}")):
                if values and tokens[i][0] != "punct" and i + 1 < len(tokens) \
                        and tokens[i + 1] in (("punct", ":"), ("punct", "(")):
                    break
                values.append(tokens[i][1])
                i += 1
            stack[-1].attrs[name] = " ".join(values)
        elif following == "(":
            args = []
            i += 2
            while tokens[i] != ("punct", ")"):
                if tokens[i] != ("punct", ","):
                    args.append(tokens[i][1])
                i += 1
            i += 1
            if i < len(tokens) and tokens[i] == ("punct", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i += 1
            else:
                stack[-1].attrs.setdefault(name, args)
        else:
            raise NetlistError(f"Liberty: can't read '{name} {following}'")
    if len(stack) != 1:
        raise NetlistError("Liberty: unbalanced braces")
    return root


# Liberty boolean functions

def parse_function(text):
    """Returns (variables, evaluate(values) -> 0/1) of a Liberty function."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()&*|+^]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = peek()
        if token is None:
            raise NetlistError(f"function '{text}': ends early")
        if token == "!":
            take()
            inner = primary()
            node = ("not", inner)
        elif token == "(":
            take()
            node = expression()
            if take() != ")":
                raise NetlistError(f"function '{text}': no closing parenthesis")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            take()
            node = ("var", token)
        else:
            raise NetlistError(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if peek() is not None:
        raise NetlistError(f"function '{text}': unexpected '{peek()}'")

    variables = []

    def collect(node):
        if node[0] == "var":
            if node[1] not in variables:
                variables.append(node[1])
        else:
            for child in node[1:]:
                if isinstance(child, tuple):
                    collect(child)
    collect(tree)

    def evaluate(node, values):
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "var":
            return values[node[1]]
        if kind == "not":
            return 1 - evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return variables, lambda values: evaluate(tree, values)


class Cell:
    """A library cell: pin directions, output functions, flop and clock-gate roles."""

    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = []
        self.data_function = None
        self.async_pins = []
        self.gate = None
        self.is_macro = False
        self.bus_width = {}

    @property
    def is_flop(self):
        return self.data_function is not None

    @property
    def is_sequential(self):
        return self.is_flop or self.is_macro or (self.gate is None and not self.functions and bool(self.outputs))

    def sensitive(self, function, constants):
        """Inputs of a function that can change its value, the constant inputs held."""
        variables, evaluate = function
        free = [name for name in variables if name not in constants]
        if len(free) > 12:
            return set(free)
        found = set()
        for pattern in range(1 << len(free)):
            values = dict(constants)
            for bit, name in enumerate(free):
                values[name] = (pattern >> bit) & 1
            base = evaluate(values)
            for bit, name in enumerate(free):
                if name in found:
                    continue
                values[name] ^= 1
                if evaluate(values) != base:
                    found.add(name)
                values[name] ^= 1
        return found

    def constant(self, function, constants):
        """The function's value if the constant inputs fix it, else None."""
        variables, evaluate = function
        free = [name for name in variables if name not in constants]
        if len(free) > 12:
            return None
        seen = set()
        for pattern in range(1 << len(free)):
            values = dict(constants)
            for bit, name in enumerate(free):
                values[name] = (pattern >> bit) & 1
            seen.add(evaluate(values))
            if len(seen) > 1:
                return None
        return seen.pop()


def read_liberty(paths, macro_paths=()):
    cells = {}
    for path in list(paths) + list(macro_paths):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"can't read Liberty {path}: {error.strerror}")
        root = parse_liberty(text)
        for library in root.children("library"):
            types = {}
            for kind in library.children("type"):
                ends = [int(kind.attrs.get(key, "0")) for key in ("bit_from", "bit_to")]
                types[kind.args[0]] = abs(ends[0] - ends[1]) + 1
            for group in library.children("cell"):
                cell = read_cell(group, types)
                cell.is_macro = cell.is_macro or path in macro_paths
                cells[cell.name] = cell
    if not cells:
        raise NetlistError("no cells in the Liberty files")
    return cells


def read_cell(group, types):
    cell = Cell(group.args[0].strip('"'))
    cell.area = float(group.attrs.get("area", "0") or 0)
    internal = {}
    pins = [(pin, None) for pin in group.children("pin")]
    for bus in group.children("bus"):
        pins.append((bus, bus.args[0]))
    for pin, bus in pins:
        name = pin.args[0].strip('"')
        direction = pin.attrs.get("direction", "").strip('"')
        if bus:
            cell.bus_width[name] = types.get(pin.attrs.get("bus_type", "").strip('"'), 1)
        if direction == "input":
            cell.inputs.append(name)
        elif direction in ("output", "inout"):
            cell.outputs.append(name)
            function = pin.attrs.get("function") or pin.attrs.get("state_function")
            if function:
                internal[name] = function.strip('"')
        if pin.attrs.get("clock", "").strip('"') == "true" or pin.attrs.get("clock_gate_clock_pin"):
            cell.clock_pins.append(name)
    state = group.children("ff") or group.children("latch")
    if state:
        state = state[0]
        names = [arg.strip('"') for arg in state.args]
        if state.kind == "ff":
            cell.data_function = parse_function(state.attrs["next_state"].strip('"'))
            cell.clock_pins = parse_function(state.attrs["clocked_on"].strip('"'))[0]
        else:
            cell.data_function = parse_function(state.attrs.get("data_in", "0").strip('"'))
            cell.clock_pins = parse_function(state.attrs.get("enable", "0").strip('"'))[0]
        for key in ("clear", "preset"):
            if key in state.attrs:
                cell.async_pins += parse_function(state.attrs[key].strip('"'))[0]
        for name, function in list(internal.items()):
            if function in names:
                del internal[name]
    if group.attrs.get("clock_gating_integrated_cell"):
        enable = [pin.args[0] for pin in group.children("pin") if pin.attrs.get("clock_gate_enable_pin")]
        test = [pin.args[0] for pin in group.children("pin") if pin.attrs.get("clock_gate_test_pin")]
        clock = [pin.args[0] for pin in group.children("pin") if pin.attrs.get("clock_gate_clock_pin")]
        output = [pin.args[0] for pin in group.children("pin") if pin.attrs.get("clock_gate_out_pin")]
        if len(clock) != 1 or len(output) != 1:
            raise NetlistError(f"clock gate {cell.name}: no single clock and output pin")
        cell.gate = {"clock": clock[0], "enable": enable, "test": test, "output": output[0]}
        cell.clock_pins = clock
        internal = {}
    for name, function in internal.items():
        cell.functions[name] = parse_function(function)
    if not state and cell.gate is None and cell.outputs and not cell.functions:
        cell.is_macro = True
    return cell


# Verilog netlist

VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
''', re.X | re.S)


def verilog_tokens(text):
    position = 0
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"netlist: can't read text at line {text.count(chr(10), 0, position) + 1}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    if position != len(text):
        raise NetlistError(f"netlist: can't read text at line {text.count(chr(10), 0, position) + 1}")
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        value = int(text)
        return [f"<const{(value >> bit) & 1}>" for bit in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
    digits = match.group(3).replace("_", "").lower()
    bits = []
    if base is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in reversed(range(width))]
    else:
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * base
            else:
                bits += list(format(int(digit, 16), f"0{base}b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"<const{bit}>" for bit in bits]


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.port_bits = {}
        self.vectors = {}
        self.instances = {}
        self.alias = {}

    def find(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(bit, bit) != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root


def parse_netlist(path, top=None):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"can't read netlist {path}: {error.strerror}")
    tokens = verilog_tokens(text)
    modules = {}
    i = 0
    while i < len(tokens):
        if tokens[i] == ("name", "module"):
            netlist, i = parse_module(tokens, i)
            modules[netlist.name] = netlist
        else:
            i += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        instantiated = {inst[0] for module in modules.values() for inst in module.instances.values()}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise NetlistError(f"{path}: no single top module ({', '.join(tops)})")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    netlist = modules[top]
    for name, (cell, pins) in netlist.instances.items():
        if cell in modules:
            raise NetlistError(f"{path}: {name} is an instance of module {cell}; the checks need a flat netlist")
    return netlist


def parse_module(tokens, i):
    netlist = Netlist()
    i += 1
    netlist.name = tokens[i][1]
    i += 1
    depth = 0
    while True:
        if tokens[i][1] == "(":
            depth += 1
        elif tokens[i][1] == ")":
            depth -= 1
        elif tokens[i][1] == ";" and depth == 0:
            break
        i += 1
    i += 1

    def expression(i):
        kind, value = tokens[i]
        if value == "{":
            bits = []
            i += 1
            while tokens[i][1] != "}":
                if tokens[i][1] == ",":
                    i += 1
                    continue
                part, i = expression(i)
                bits += part
            return bits, i + 1
        if kind == "number":
            return constant_bits(value), i + 1
        if kind != "name":
            raise NetlistError(f"netlist: unexpected '{value}' in module {netlist.name}")
        i += 1
        if i < len(tokens) and tokens[i][1] == "[":
            msb = int(tokens[i + 1][1])
            if tokens[i + 2][1] == ":":
                lsb = int(tokens[i + 3][1])
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)], i + 5
            return [f"{value}[{msb}]"], i + 3
        if value in netlist.vectors:
            msb, lsb = netlist.vectors[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)], i
        return [value], i

    while i < len(tokens):
        kind, value = tokens[i]
        if value == "endmodule":
            return netlist, i + 1
        if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            i += 1
            vector = None
            if tokens[i][1] == "[":
                vector = (int(tokens[i + 1][1]), int(tokens[i + 3][1]))
                i += 5
            while tokens[i][1] != ";":
                if tokens[i][1] != ",":
                    name = tokens[i][1]
                    if vector:
                        netlist.vectors[name] = vector
                    if value in ("input", "output", "inout"):
                        netlist.ports[name] = value
                i += 1
            i += 1
        elif value == "assign":
            left, i = expression(i + 1)
            if tokens[i][1] != "=":
                raise NetlistError(f"netlist: assign without '=' in module {netlist.name}")
            right, i = expression(i + 1)
            if len(left) != len(right):
                raise NetlistError(f"netlist: assign of {len(right)} bits to {len(left)} in module {netlist.name}")
            for target, source in zip(left, right):
                a, b = netlist.find(target), netlist.find(source)
                if a != b:
                    if b.startswith("<const"):
                        netlist.alias[a] = b
                    else:
                        netlist.alias[b] = a
            i += 1
        elif kind == "name":
            cell = value
            i += 1
            if tokens[i][1] == "#":
                depth = 0
                i += 1
                while True:
                    if tokens[i][1] == "(":
                        depth += 1
                    elif tokens[i][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    i += 1
                i += 1
            name = tokens[i][1]
            i += 1
            if tokens[i][1] == "[":
                name += f"[{tokens[i + 1][1]}]"
                i += 3
            if tokens[i][1] != "(":
                raise NetlistError(f"netlist: can't read instance {name} in module {netlist.name}")
            i += 1
            pins = {}
            while tokens[i][1] != ")":
                if tokens[i][1] == ",":
                    i += 1
                    continue
                if tokens[i][1] != ".":
                    raise NetlistError(f"netlist: instance {name} connects pins by order; the checks need names")
                pin = tokens[i + 1][1]
                i += 3
                if tokens[i][1] == ")":
                    pins[pin] = []
                    i += 1
                    continue
                bits, i = expression(i)
                if tokens[i][1] != ")":
                    raise NetlistError(f"netlist: can't read pin {pin} of {name}")
                pins[pin] = bits
                i += 1
            netlist.instances[name] = (cell, pins)
            i += 1
            if tokens[i][1] != ";":
                raise NetlistError(f"netlist: no ';' after instance {name}")
            i += 1
        else:
            raise NetlistError(f"netlist: unexpected '{value}' in module {netlist.name}")
    raise NetlistError(f"netlist: module {netlist.name} has no endmodule")


class Design:
    """A flat netlist bound to its cells: drivers, loads and the pins of every net."""

    def __init__(self, netlist, cells, case=None):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        self.ports = {}
        self.constants = {}
        for name, direction in netlist.ports.items():
            if name in netlist.vectors:
                msb, lsb = netlist.vectors[name]
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits = [name]
            self.ports[name] = bits
            for bit in bits:
                net = netlist.find(bit)
                if direction in ("input", "inout"):
                    self.add_driver(net, ("port", bit))
                if direction in ("output", "inout"):
                    self.loads.setdefault(net, []).append(("port", bit))
        missing = sorted({cell for cell, pins in netlist.instances.values() if cell not in cells})
        if missing:
            raise NetlistError(f"no Liberty view of {', '.join(missing[:5])}")
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells[cell_name]
            pins = {}
            for pin, bits in connections.items():
                width = cell.bus_width.get(pin, 1)
                if len(bits) == 1 and width <= 1:
                    pins[pin] = netlist.find(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = netlist.find(bit)
            self.pins[name] = pins
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    self.add_driver(net, (name, pin))
                elif base in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise NetlistError(f"{name}: cell {cell_name} has no pin {base}")
        for net in list(self.drivers) + list(self.loads):
            if net.startswith("<const"):
                self.constants[net] = None if net == "<constx>" else int(net[6])
        for name, cell_name in self.instance_cells():
            cell = cells[cell_name]
            for pin, function in cell.functions.items():
                if not function[0]:
                    net = self.pins[name].get(pin)
                    if net is not None:
                        self.constants[net] = function[1]({})
        for port, value in (case or {}).items():
            if port not in self.ports:
                raise NetlistError(f"no port {port} to hold at {value}")
            for bit in self.ports[port]:
                self.constants[netlist.find(bit)] = value
        self.propagate_constants()

    def add_driver(self, net, driver):
        if net in self.drivers and not net.startswith("<const"):
            raise NetlistError(f"net {net} has several drivers")
        self.drivers[net] = driver

    def instance_cells(self):
        return ((name, cell) for name, (cell, pins) in self.netlist.instances.items())

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_constants(self, instance):
        values = {}
        for pin, net in self.pins[instance].items():
            value = self.constants.get(net)
            if value is not None:
                values[pin] = value
        return values

    def propagate_constants(self):
        work = [net for net, value in self.constants.items() if value is not None]
        while work:
            net = work.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    continue
                cell = self.cell(instance)
                if not cell.functions:
                    continue
                held = self.pin_constants(instance)
                for output, function in cell.functions.items():
                    target = self.pins[instance].get(output)
                    if target is None or self.constants.get(target) is not None:
                        continue
                    value = cell.constant(function, held)
                    if value is not None:
                        self.constants[target] = value
                        work.append(target)

    def live_inputs(self, instance, output):
        """Inputs that the output follows, with the held constants."""
        cell = self.cell(instance)
        return cell.sensitive(cell.functions[output], self.pin_constants(instance))

    def data_pins(self, instance):
        cell = self.cell(instance)
        return sorted(cell.sensitive(cell.data_function, self.pin_constants(instance)))

    def driver(self, net):
        return self.drivers.get(net)

    def kind(self, instance):
        cell = self.cell(instance)
        if cell.gate:
            return "gate"
        if cell.is_flop:
            return "flop"
        if cell.is_macro:
            return "macro"
        return "logic"

    def is_buffer(self, instance):
        """A buffer or an inverter: one input, followed by its only output."""
        cell = self.cell(instance)
        if len(cell.functions) != 1:
            return False
        variables, evaluate = next(iter(cell.functions.values()))
        return len(variables) == 1 and evaluate({variables[0]: 0}) != evaluate({variables[0]: 1})


class ClockTracer:
    """Each clock pin traced back through buffers, inverters and clock gates to its port."""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def trace(self, net):
        """(root port or None, gates on the way, failure text or None)."""
        path = []
        gates = []
        while True:
            if net in self.memo:
                root, more, failure = self.memo[net]
                gates += more
                break
            path.append((net, len(gates)))
            if len(path) > 256:
                root, failure = None, f"clock path longer than 256 cells at {net}"
                break
            driver = self.design.driver(net)
            if driver is None:
                root, failure = None, f"net {net} has no driver"
                break
            instance, pin = driver
            if instance == "port":
                root, failure = pin, None
                break
            cell = self.design.cell(instance)
            if cell.gate:
                gates.append(instance)
                net = self.design.pins[instance].get(cell.gate["clock"])
            elif self.design.is_buffer(instance):
                (source,) = next(iter(cell.functions.values()))[0]
                net = self.design.pins[instance].get(source)
            else:
                root, failure = None, f"clock passes through {instance} ({cell.name})"
                break
            if net is None:
                root, failure = None, f"{instance} has no clock input"
                break
        for seen, count in path:
            self.memo[seen] = (root, gates[count:], failure)
        return root, gates, failure

    def of(self, instance, pin=None):
        cell = self.design.cell(instance)
        if pin is None:
            if len(cell.clock_pins) != 1:
                return None, [], f"{instance} has {len(cell.clock_pins)} clock pins"
            pin = cell.clock_pins[0]
        net = self.design.pins[instance].get(pin)
        if net is None:
            return None, [], f"{instance}/{pin} is not connected"
        return self.trace(net)


def macro_clock_pin(cell, pin):
    """The clock pin of a macro's port that a data pin belongs to (A_DOUT -> A_CLK)."""
    prefix = pin.split("_")[0] + "_"
    for clock in cell.clock_pins + [name for name in cell.inputs if name.endswith("CLK")]:
        if clock.startswith(prefix) and "BIST" not in clock:
            return clock
    return None


def collapse(names):
    """Bus bits gathered: a.b[0], a.b[1], a.b[2] -> a.b[0..2]."""
    groups = {}
    order = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\](.*)$", name)
        key = (match.group(1), match.group(3)) if match else (name, None)
        if key not in groups:
            groups[key] = []
            order.append(key)
        if match:
            groups[key].append(int(match.group(2)))
    result = []
    for key in order:
        base, tail = key
        if tail is None:
            result.append(base)
            continue
        indices = sorted(set(groups[key]))
        runs = []
        start = previous = indices[0]
        for index in indices[1:]:
            if index != previous + 1:
                runs.append((start, previous))
                start = index
            previous = index
        runs.append((start, previous))
        text = ",".join(f"{a}" if a == b else f"{a}..{b}" for a, b in runs)
        result.append(f"{base}[{text}]{tail}")
    return result


def register_name(instance):
    """A register's name without the suffix that synthesis adds ($_DFF_PP0_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.replace("\\", ""))


def module_path(instance):
    name = register_name(instance)
    depth = 0
    for index in range(len(name) - 1, -1, -1):
        if name[index] == "]":
            depth += 1
        elif name[index] == "[":
            depth -= 1
        elif name[index] == "." and depth == 0:
            return name[:index]
    return "(top)"


def load(netlist_path, liberty, macros=(), case=None):
    cells = read_liberty(liberty, macros)
    netlist = parse_netlist(netlist_path)
    return Design(netlist, cells, case)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
