# Reset-domain crossings of each asynchronous reset port, judged on a gate-level netlist
#
#   python3 scripts/reset_crossing.py --netlist FINAL.v --top kuskokwim_xbar --liberty CELLS.lib --liberty SRAM.lib
#     --liberty PARTITION.lib --sdc FUNC.sdc --constant scan_en=0 --reset rst_n --reset presetn
#     --changes-with presetn=psel,penable,pwrite,paddr,pwdata,pstrb --accepted constraints/reset_crossings.tsv
#
# The netlist is taken in the functional mode: the constraints' set_case_analysis values and the --constant ports
# are propagated through the logic, and a pin that its cell no longer depends on is cut. Each --reset port is judged on
# its own. A source of a reset is the port, an input port that --changes-with names for it (a bus whose driver shares
# that reset and so changes at its assertion), a register whose asynchronous clear or preset is reached from the reset
# port, or a black box with an input reached from it. A sink is a synchronous input of any register outside that reset (data,
# scan data while selected), in any clock domain and whether or not it has a reset of its own; the enable of a clock
# gate that clocks any such register; and the inputs of a clocked black box that no input of it ties to the reset.
# A sink reached from a source through logic is a crossing. A register driven by a source through buffers and inverters
# alone passes only as the first flop of a two-flop synchronizer, whose output drives the data pin of one register on
# the same clock and nothing else. A crossing passes only when
# a line of the --accepted file names its reset and matches its sink, and that line gives the reason why the design
# does not act on what the sink takes; an accepted line that matches no crossing fails, as it no longer says what the
# design does.
import argparse
import fnmatch
import itertools
import re
import sys
import threading


class CheckError(Exception):
    pass


# Liberty
def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("library_file", [], {}, [])
    stack = [root]
    pending = []
    for match in tokens:
        token = match.group(0)
        if token == "{":
            kind, arguments = group_header(pending)
            group = (kind, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            if len(stack) == 1:
                raise CheckError("unbalanced } in Liberty")
            stack.pop()
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1][2][pending[0]] = " ".join(unquote(word) for word in pending[2:])
            pending = []
        else:
            pending.append(token)
    if len(stack) != 1:
        raise CheckError("unterminated group in Liberty")
    return root


def group_header(words):
    if not words or "(" not in words:
        raise CheckError(f"cannot parse Liberty group header: {' '.join(words)}")
    opening = words.index("(")
    arguments = [unquote(word) for word in words[opening + 1:] if word not in (",", ")")]
    return words[0], arguments


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


# Boolean functions of Liberty
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"cannot parse function: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise CheckError(f"cannot parse function: {text}")
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise CheckError(f"cannot parse function: {text}")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", take())
        else:
            raise CheckError(f"cannot parse function: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"cannot parse function: {text}")
    return tree


def tree_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(tree_pins(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """A cell function with its value and live pins under constants, enumerated over the pins that are free."""

    def __init__(self, text):
        self.text = text
        self.tree = parse_function(text)
        self.pins = sorted(tree_pins(self.tree))
        self.cache = {}

    def under(self, constants):
        """(constant value or None, live pins, inverted or not where one pin is live) under a pin->0/1 map."""
        key = tuple(constants.get(pin) for pin in self.pins)
        if key in self.cache:
            return self.cache[key]
        free = [pin for pin in self.pins if pin not in constants]
        if len(free) > 12:
            raise CheckError(f"function with {len(free)} free pins: {self.text}")
        table = {}
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(constants)
            values.update(zip(free, bits))
            table[bits] = evaluate(self.tree, values)
        outputs = set(table.values())
        live = []
        for index, pin in enumerate(free):
            if any(table[bits] != table[bits[:index] + (1 - bits[index],) + bits[index + 1:]] for bits in table):
                live.append(pin)
        value = outputs.pop() if len(outputs) == 1 else None
        inverted = None
        if len(live) == 1:
            index = free.index(live[0])
            inverted = all(table[bits] != bits[index] for bits in table)
        result = (value, live, inverted)
        self.cache[key] = result
        return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.kind = "combinational"
        self.state_outputs = set()
        self.clock = None
        self.data = None
        self.asynchronous = []
        self.gate_clock = None
        self.gate_enables = []
        self.gate_output = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        library = liberty_groups(text)
        libraries = [group for group in library[3] if group[0] == "library"]
        if not libraries:
            raise CheckError(f"no library group in {path}")
        bus_types = {}
        for group in libraries[0][3]:
            if group[0] == "type":
                attributes = group[2]
                if "bit_from" in attributes and "bit_to" in attributes:
                    bus_types[group[1][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        for group in libraries[0][3]:
            if group[0] == "cell":
                cells[group[1][0]] = read_cell(group, bus_types, path)
    return cells


def read_cell(group, bus_types, path):
    cell = Cell(group[1][0])
    attributes = group[2]
    if "clock_gating_integrated_cell" in attributes:
        cell.kind = "clock_gate"
    states = {}
    for child in group[3]:
        kind, arguments, values, children = child
        if kind == "pin":
            read_pin(cell, arguments[0], values)
        elif kind == "bus":
            bus_type = values.get("bus_type")
            if bus_type not in bus_types:
                raise CheckError(f"{path}: bus {arguments[0]} of {cell.name} has an unknown type {bus_type}")
            first, last = bus_types[bus_type]
            step = 1 if last >= first else -1
            for bit in range(first, last + step, step):
                read_pin(cell, f"{arguments[0]}[{bit}]", values)
            cell.directions[arguments[0]] = ("bus", first, last, values.get("direction"))
        elif kind in ("ff", "latch"):
            if cell.kind != "combinational":
                raise CheckError(f"{path}: {cell.name} has more than one state group")
            cell.kind = "register"
            for name in arguments:
                states[name] = kind
            clock_text = values.get("clocked_on" if kind == "ff" else "enable")
            data_text = values.get("next_state" if kind == "ff" else "data_in")
            if clock_text is None or data_text is None:
                raise CheckError(f"{path}: {kind} of {cell.name} has no clock or data function")
            cell.clock = Function(clock_text)
            cell.data = Function(data_text)
            cell.asynchronous = [Function(values[key]) for key in ("clear", "preset") if key in values]
        elif kind in ("ff_bank", "latch_bank"):
            raise CheckError(f"{path}: {cell.name} has a {kind}, which this check does not read")
    for pin, text in list(cell.functions.items()):
        if text.strip() in states:
            cell.state_outputs.add(pin)
            del cell.functions[pin]
        elif re.fullmatch(r"!\s*\w+", text.strip()) and text.strip()[1:].strip() in states:
            cell.state_outputs.add(pin)
            del cell.functions[pin]
        else:
            cell.functions[pin] = Function(text)
    if cell.kind == "clock_gate":
        for child in group[3]:
            if child[0] != "pin":
                continue
            name, values = child[1][0], child[2]
            if values.get("clock_gate_clock_pin") == "true":
                cell.gate_clock = name
            if values.get("clock_gate_enable_pin") == "true" or values.get("clock_gate_test_pin") == "true":
                cell.gate_enables.append(name)
            if values.get("clock_gate_out_pin") == "true":
                cell.gate_output = name
        if cell.gate_clock is None or cell.gate_output is None or not cell.gate_enables:
            raise CheckError(f"{path}: clock gate {cell.name} lacks its clock, enable or output pin")
        cell.functions.pop(cell.gate_output, None)
    outputs = [pin for pin, direction in cell.directions.items() if direction in ("output", "inout")]
    if cell.kind == "combinational" and any(pin not in cell.functions for pin in outputs):
        cell.kind = "black_box"
    return cell


def read_pin(cell, name, values):
    direction = values.get("direction")
    if direction not in ("input", "output", "inout", "internal"):
        raise CheckError(f"pin {name} of {cell.name} has no direction")
    if direction == "internal":
        return
    cell.directions[name] = direction
    if values.get("clock") == "true":
        cell.clock_pins.add(name)
    if direction in ("output", "inout"):
        function = values.get("function")
        if function is not None:
            if "three_state" in values:
                function = f"({function})*!({values['three_state']})"
            cell.functions[name] = function


# Structural Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise CheckError(f"cannot parse netlist {path}: unexpected text {leftover[0]!r}")
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError(f"cannot parse netlist {path}: {tokens[position]!r} outside a module")
        end = tokens.index("endmodule", position)
        name = identifier(tokens[position + 1])
        modules[name] = tokens[position + 2:end]
        position = end + 1
    if top not in modules:
        raise CheckError(f"netlist {path} has no module {top}")
    return modules[top], set(modules) - {top}


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Design:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.assigns = {}


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise CheckError(f"unterminated statement: {' '.join(current[:8])}")


def build_design(tokens, cells, other_modules):
    design = Design()
    body = list(statements(tokens))
    for statement in body[1:]:
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            words = statement[1:]
            bits = None
            if words and words[0] == "[":
                close = words.index("]")
                bits = (int(words[1]), int(words[3]))
                words = words[close + 1:]
            for word in words:
                if word == ",":
                    continue
                name = identifier(word)
                if bits is not None:
                    design.buses[name] = bits
                if head != "wire":
                    for bit in bus_bits(name, bits):
                        design.ports[bit] = head
        elif head == "assign":
            equals = statement.index("=")
            left = connection_bits(statement[1:equals], design)
            right = connection_bits(statement[equals + 1:], design)
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths: {' '.join(statement)}")
            for target, value in zip(left, right):
                design.assigns[target] = value
        else:
            read_instance(statement, design, cells, other_modules)
    for target, value in design.assigns.items():
        add_driver(design, target, ("assign", target))
        design.loads.setdefault(value, []).append(("assign", target))
    for name, direction in design.ports.items():
        if direction in ("input", "inout"):
            add_driver(design, name, ("port", name))
    return design


def bus_bits(name, bits):
    if bits is None:
        return [name]
    first, last = bits
    step = -1 if first >= last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def connection_bits(words, design):
    """Bit nets of a connection expression, most significant first."""
    words = [word for word in words if word]
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise CheckError(f"cannot parse concatenation: {' '.join(words)}")
        bits = []
        part = []
        depth = 0
        for word in words[1:-1]:
            if word == "," and depth == 0:
                bits.extend(connection_bits(part, design))
                part = []
                continue
            depth += word == "{"
            depth -= word == "}"
            part.append(word)
        bits.extend(connection_bits(part, design))
        return bits
    if re.fullmatch(r"\d+'[bB][01xXzZ_]+", words[0]) and len(words) == 1:
        width, value = words[0].lower().split("'b")
        value = value.replace("_", "").rjust(int(width), "0")
        return [f"1'b{digit}" for digit in value[-int(width):]]
    name = identifier(words[0])
    if len(words) == 1:
        return bus_bits(name, design.buses.get(name))
    if words[1] == "[" and words[-1] == "]":
        inside = words[2:-1]
        if len(inside) == 1:
            return [f"{name}[{inside[0]}]"]
        if len(inside) == 3 and inside[1] == ":":
            return bus_bits(name, (int(inside[0]), int(inside[2])))
    raise CheckError(f"cannot parse connection: {' '.join(words)}")


def read_instance(statement, design, cells, other_modules):
    cell_name = statement[0]
    if cell_name in other_modules:
        raise CheckError(f"hierarchical netlist: {cell_name} is a module of the netlist, and only a flat top is read")
    if cell_name not in cells:
        raise CheckError(f"unknown cell {cell_name} (not in the Liberty files)")
    if len(statement) < 3 or statement[2] != "(" or statement[-1] != ")":
        raise CheckError(f"cannot parse instance: {' '.join(statement[:6])}")
    name = identifier(statement[1])
    cell = cells[cell_name]
    pins = {}
    words = statement[3:-1]
    position = 0
    while position < len(words):
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or words[position + 2] != "(":
            raise CheckError(f"instance {name}: only named connections are read")
        pin = identifier(words[position + 1])
        depth = 0
        end = position + 2
        while True:
            depth += words[end] == "("
            depth -= words[end] == ")"
            if depth == 0:
                break
            end += 1
        bits = connection_bits(words[position + 3:end], design)
        position = end + 1
        direction = cell.directions.get(pin)
        if direction is None:
            raise CheckError(f"instance {name}: {cell_name} has no pin {pin}")
        if isinstance(direction, tuple):
            _, first, last, direction = direction
            names = bus_bits(pin, (first, last))
            if len(bits) != len(names):
                raise CheckError(f"instance {name}: {pin} has {len(names)} bits and is given {len(bits)}")
        else:
            names = [pin]
            if len(bits) != 1:
                raise CheckError(f"instance {name}: pin {pin} is given {len(bits)} bits")
        for pin_bit, net in zip(names, bits):
            pins[pin_bit] = net
            if direction in ("output", "inout"):
                add_driver(design, net, ("instance", name, pin_bit))
            if direction in ("input", "inout"):
                design.loads.setdefault(net, []).append(("instance", name, pin_bit))
    design.instances[name] = (cell, pins)


def add_driver(design, net, driver):
    if net in design.drivers and net not in ("1'b0", "1'b1"):
        raise CheckError(f"net {net} has two drivers: {design.drivers[net][1]} and {driver[1]}")
    design.drivers[net] = driver


# Functional mode
def case_analysis(path):
    constants = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read constraints {path}: {error}")
    for line in lines:
        match = re.match(r"\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
        if match:
            value = {"0": 0, "1": 1, "zero": 0, "one": 1}.get(match.group(1))
            if value is None:
                raise CheckError(f"cannot read case analysis value in: {line.strip()}")
            for port in match.group(2).split():
                constants[port] = value
        elif "set_case_analysis" in line and not line.lstrip().startswith("#"):
            raise CheckError(f"cannot read case analysis: {line.strip()}")
    return constants


def propagate_constants(design, port_constants):
    values = {"1'b0": 0, "1'b1": 1}
    for port, value in port_constants.items():
        bits = bus_bits(port, design.buses.get(port))
        for bit in bits:
            if design.ports.get(bit) != "input":
                raise CheckError(f"constant port {port} is not an input of the top")
            values[bit] = value
    for cell, pins in design.instances.values():
        if cell.kind == "combinational":
            for pin, function in cell.functions.items():
                if not function.pins and pin in pins:
                    values[pins[pin]] = function.tree[1]
    work = list(values)
    while work:
        net = work.pop()
        for load in design.loads.get(net, []):
            if load[0] == "assign":
                target = load[1]
                if target not in values:
                    values[target] = values[net]
                    work.append(target)
                continue
            cell, pins = design.instances[load[1]]
            if cell.kind != "combinational":
                continue
            constants = pin_constants(cell, pins, values)
            for pin, function in cell.functions.items():
                output = pins.get(pin)
                if output is None or output in values:
                    continue
                value = function.under(constants)[0]
                if value is not None:
                    values[output] = value
                    work.append(output)
    return values


def pin_constants(cell, pins, values):
    return {pin: values[net] for pin, net in pins.items() if net in values and cell.directions.get(pin) == "input"}


def live_pins(cell, pins, values, function):
    return function.under(pin_constants(cell, pins, values))


# Checker
class Check:
    def __init__(self, design, values, reset_port, cones, changing=()):
        self.design = design
        self.values = values
        self.reset_port = reset_port
        self.changing = set(changing)
        self.cones = cones
        self.reset_memo = {}
        self.box_memo = {}

    def driver(self, net):
        driver = self.design.drivers.get(net)
        if driver is None:
            raise CheckError(f"net {net} has no driver")
        return driver

    def start_of(self, net):
        """Start point that drives net, or None when the net is driven by combinational logic or an assign."""
        driver = self.driver(net)
        if driver[0] == "port":
            return ("port", driver[1])
        if driver[0] == "assign":
            return None
        cell, pins = self.design.instances[driver[1]]
        if cell.kind == "combinational":
            return None
        return ("instance", driver[1])

    def cone(self, net, active=None):
        """Start points behind net through live combinational pins: start -> 1 if only buffers lie between, 2 if
        logic does, 3 if both."""
        if net in self.cones:
            return self.cones[net]
        if net in self.values:
            self.cones[net] = {}
            return {}
        active = active if active is not None else set()
        if net in active:
            raise CheckError(f"combinational loop through net {net}")
        active.add(net)
        start = self.start_of(net)
        if start is not None:
            result = {start: 1}
        else:
            driver = self.driver(net)
            if driver[0] == "assign":
                result = dict(self.cone(self.design.assigns[net], active))
            else:
                cell, pins = self.design.instances[driver[1]]
                _, live, _ = live_pins(cell, pins, self.values, cell.functions[driver[2]])
                result = {}
                for pin in live:
                    for point, kinds in self.cone(pins[pin], active).items():
                        result[point] = result.get(point, 0) | (kinds if len(live) == 1 else 2)
        active.discard(net)
        self.cones[net] = result
        return result

    def register_pins(self, name):
        """Clock pin, live data pins and live asynchronous pins of a register or clock gate in the functional mode."""
        cell, pins = self.design.instances[name]
        constants = pin_constants(cell, pins, self.values)
        if cell.kind == "clock_gate":
            enables = [pin for pin in cell.gate_enables if pin in pins and pin not in constants]
            forced = any(constants.get(pin) == 1 for pin in cell.gate_enables)
            return cell.gate_clock, ([] if forced else enables), []
        clock = cell.clock.under(constants)[1]
        if len(clock) > 1:
            raise CheckError(f"register {name}: its clock function {cell.clock.text} depends on several pins")
        data = cell.data.under(constants)[1]
        asynchronous = sorted({pin for function in cell.asynchronous for pin in function.under(constants)[1]})
        return (clock[0] if clock else None), data, asynchronous

    def clock_root(self, name):
        """The port, register or logic that the clock pin of a register or clock gate comes from, through buffers,
        inverters, selected mux inputs and clock gates."""
        cell, pins = self.design.instances[name]
        clock, _, _ = self.register_pins(name)
        if clock is None or clock not in pins:
            return ("constant", None)
        return self.net_root(pins[clock], name)

    def net_root(self, net, name, gates=None):
        seen = set()
        while True:
            if net in self.values:
                return ("constant", None)
            if net in seen:
                raise CheckError(f"clock of {name}: loop at net {net}")
            seen.add(net)
            driver = self.driver(net)
            if driver[0] == "port":
                return ("port", driver[1])
            if driver[0] == "assign":
                net = self.design.assigns[net]
                continue
            driver_cell, driver_pins = self.design.instances[driver[1]]
            if driver_cell.kind == "clock_gate":
                if gates is not None:
                    gates.append(driver[1])
                net = driver_pins[driver_cell.gate_clock]
            elif driver_cell.kind == "combinational":
                _, live, _ = live_pins(driver_cell, driver_pins, self.values, driver_cell.functions[driver[2]])
                if len(live) != 1:
                    raise CheckError(f"clock of {name}: net {net} comes from logic {driver[1]} ({driver_cell.name}) "
                                     f"with {len(live)} live inputs in the functional mode")
                net = driver_pins[live[0]]
            else:
                return (driver_cell.kind, driver[1])

    def reset_from_port(self, name, active=None):
        """Whether the asynchronous clear or preset of a register is reached from the reset port."""
        if name in self.reset_memo:
            return self.reset_memo[name]
        active = active if active is not None else set()
        if name in active:
            return False
        active.add(name)
        cell, pins = self.design.instances[name]
        result = False
        if cell.kind == "register":
            _, _, asynchronous = self.register_pins(name)
            for pin in asynchronous:
                for point in self.cone(pins[pin]):
                    if point == ("port", self.reset_port):
                        result = True
                    elif point[0] == "instance" and self.design.instances[point[1]][0].kind == "register":
                        result = result or self.reset_from_port(point[1], active)
        active.discard(name)
        self.reset_memo[name] = result
        return result

    def box_tied(self, name):
        """Whether an input of a black box is reached from the reset port."""
        if name not in self.box_memo:
            cell, pins = self.design.instances[name]
            self.box_memo[name] = any(("port", self.reset_port) in self.cone(net) for pin, net in pins.items()
                                      if cell.directions.get(pin) == "input")
        return self.box_memo[name]

    def is_source(self, point):
        if point == ("port", self.reset_port) or (point[0] == "port" and point[1] in self.changing):
            return True
        if point[0] != "instance":
            return False
        kind = self.design.instances[point[1]][0].kind
        if kind == "register":
            return self.reset_from_port(point[1])
        return kind == "black_box" and self.box_tied(point[1])

    def path(self, net, target):
        """One chain of nets from target's output to net through live pins."""
        chain = [net]
        while self.start_of(net) != target:
            driver = self.driver(net)
            if driver[0] == "assign":
                net = self.design.assigns[net]
            else:
                cell, pins = self.design.instances[driver[1]]
                _, live, _ = live_pins(cell, pins, self.values, cell.functions[driver[2]])
                net = next(pins[pin] for pin in live if target in self.cone(pins[pin]))
            chain.append(net)
        return list(reversed(chain))


GENERATED_NET = re.compile(r"^(_\d+_|net\d+|(clknet|clkbuf|clkload|place|hold|rebuffer|split|fanout|wire|max_cap|"
                           r"max_length|load_slew|input|output|delaynet|ANTENNA|spare)\w*)$")


def named_path(chain):
    """The chain by its named nets, with the count of gates between them."""
    words = [chain[0]]
    gates = 0
    for net in chain[1:]:
        gates += 1
        if not GENERATED_NET.match(net):
            words.extend([f"{gates} gate{'s' if gates > 1 else ''}", net])
            gates = 0
    if gates:
        words.append(f"{gates} gate{'s' if gates > 1 else ''}")
    return " -> ".join(words)


def functionally_dead(check, name):
    """True for a register whose outputs drive no pin that the functional mode reads (a scan lockup latch)."""
    design = check.design
    cell, pins = design.instances[name]
    outputs = [cell.gate_output] if cell.kind == "clock_gate" else cell.state_outputs
    for pin in outputs:
        net = pins.get(pin)
        if net is None:
            continue
        if design.ports.get(net) in ("output", "inout"):
            return False
        for load in design.loads.get(net, []):
            if load[0] == "assign":
                return False
            load_cell, load_pins = design.instances[load[1]]
            if load_cell.kind == "combinational":
                if any(load[2] in live_pins(load_cell, load_pins, check.values, function)[1]
                       for function in load_cell.functions.values()):
                    return False
            elif load_cell.kind in ("register", "clock_gate"):
                clock, data, asynchronous = check.register_pins(load[1])
                if load[2] in data or load[2] in asynchronous or load[2] == clock:
                    return False
            elif load_cell.kind == "black_box":
                return False
    return True


def first_stage(check, name):
    """True for the first flop of a two-flop synchronizer: its output drives, through buffers and inverters alone,
    the data pin of one register on the same clock and nothing else."""
    design = check.design
    cell, pins = design.instances[name]
    loads = []
    work = [pins[pin] for pin in cell.state_outputs if pin in pins]
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.ports.get(net) in ("output", "inout"):
            return False
        for load in design.loads.get(net, []):
            if load[0] == "assign":
                work.append(load[1])
                continue
            load_cell, load_pins = design.instances[load[1]]
            if load_cell.kind == "combinational":
                for output, function in load_cell.functions.items():
                    _, live, _ = live_pins(load_cell, load_pins, check.values, function)
                    if load[2] not in live:
                        continue
                    if len(live) != 1 or output not in load_pins:
                        return False
                    work.append(load_pins[output])
            elif load_cell.kind == "register":
                clock, data, asynchronous = check.register_pins(load[1])
                if load[2] in data:
                    loads.append(load[1])
                elif load[2] in asynchronous or load[2] == clock:
                    return False
            else:
                return False
    return len(set(loads)) == 1 and check.clock_root(loads[0]) == check.clock_root(name)


def label(point):
    if point[0] == "port":
        return f"port {point[1]}"
    return point[1]


def read_accepted(path):
    """Accepted crossings: top (glob), reset port, sink (regular expression over the whole instance name), reason."""
    entries = []
    if path is None:
        return entries
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read accepted crossings {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise CheckError(f"{path} line {number}: expected top, reset, sink and reason separated by tabs")
        top, reset, sink, reason = (field.strip() for field in fields)
        try:
            pattern = re.compile(sink)
        except re.error as error:
            raise CheckError(f"{path} line {number}: bad sink expression {sink}: {error}")
        entries.append({"line": number, "top": top, "reset": reset, "sink": sink, "pattern": pattern,
                        "reason": reason, "sinks": set(), "pins": 0})
    return entries


def main():
    parser = argparse.ArgumentParser(description="reset-domain crossings of asynchronous reset ports")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--sdc", required=True, help="constraints of the functional mode, read for set_case_analysis")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 held in the functional mode")
    parser.add_argument("--reset", action="append", required=True, help="an asynchronous reset port, judged on its own")
    parser.add_argument("--changes-with", action="append", default=[],
                        help="RESET=PORT[,PORT...]: input ports that change at the assertion of RESET")
    parser.add_argument("--accepted", help="accepted crossings, each with its reason")
    arguments = parser.parse_args()

    print(f"reset crossings of {', '.join(arguments.reset)} in {arguments.netlist} ({arguments.top})")
    cells = read_liberty(arguments.liberty)
    tokens, other_modules = read_netlist(arguments.netlist, arguments.top)
    design = build_design(tokens, cells, other_modules)
    entries = [entry for entry in read_accepted(arguments.accepted) if fnmatch.fnmatchcase(arguments.top, entry["top"])]
    for entry in entries:
        if entry["reset"] not in arguments.reset:
            raise CheckError(f"accepted line {entry['line']} names reset {entry['reset']}, which this run does not judge")

    constants = case_analysis(arguments.sdc)
    constant_text = [f"{port}={value} (set_case_analysis)" for port, value in sorted(constants.items())]
    for item in arguments.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"cannot read --constant {item}")
        if port not in constants:
            constant_text.append(f"{port}={value} (functional mode)")
        constants[port] = int(value)
    for port in arguments.reset:
        if design.ports.get(port) != "input":
            raise CheckError(f"the top has no input port {port}")
    changing = {}
    for item in arguments.changes_with:
        reset, _, ports = item.partition("=")
        if reset not in arguments.reset or not ports:
            raise CheckError(f"cannot read --changes-with {item}: it must name a judged reset and its ports")
        for port in ports.split(","):
            bits = bus_bits(port, design.buses.get(port))
            if not bits or any(design.ports.get(bit) != "input" for bit in bits):
                raise CheckError(f"--changes-with {item}: the top has no input port {port}")
            changing.setdefault(reset, []).extend(bits)
    print(f"functional mode: {', '.join(constant_text) or 'no constants'}")
    values = propagate_constants(design, constants)
    cones = {}
    check = Check(design, values, arguments.reset[0], cones)

    # Registers, their clocks and the clock gates on the way
    registers = [name for name, (cell, _) in design.instances.items() if cell.kind in ("register", "clock_gate")]
    roots = {}
    dead = set()
    gated = {}
    for name in registers:
        root = check.clock_root(name)
        key = f"{root[0]} {root[1]}" if root[1] else root[0]
        roots[key] = roots.get(key, 0) + 1
        if functionally_dead(check, name):
            dead.add(name)
            continue
        cell, pins = design.instances[name]
        if cell.kind == "register":
            clock, _, _ = check.register_pins(name)
            if clock is not None and clock in pins:
                gates = []
                check.net_root(pins[clock], name, gates)
                for gate in gates:
                    gated.setdefault(gate, []).append(name)
    print(f"registers and clock gates: {len(registers)}, by clock root: "
          + ", ".join(f"{key} {count}" for key, count in sorted(roots.items(), key=lambda item: -item[1])))
    if not registers:
        raise CheckError("the netlist has no register")
    if dead:
        print(f"not judged: {len(dead)} registers whose outputs reach only pins that the functional mode deselects "
              f"(scan lockup latches): {' '.join(sorted(dead))}")
    boxes = sorted(name for name, (cell, _) in design.instances.items() if cell.kind == "black_box")
    clocked_boxes = [name for name in boxes
                     if any(pin in design.instances[name][1] for pin in design.instances[name][0].clock_pins)]
    box_cells = sorted({design.instances[name][0].name for name in boxes})
    print(f"black boxes: {len(boxes)} instances of {', '.join(box_cells) or 'none'}, {len(clocked_boxes)} clocked")

    failed = False
    summary = []
    for reset in arguments.reset:
        check = Check(design, values, reset, cones, changing.get(reset, []))
        print(f"-- reset {reset}")
        sources = [name for name in registers
                   if design.instances[name][0].kind == "register" and check.reset_from_port(name)]
        tied = [name for name in boxes if check.box_tied(name)]
        if not sources:
            raise CheckError(f"no register has its asynchronous reset reached from {reset}")
        print(f"sources: port {reset}, {len(changing.get(reset, []))} input port bits that change at its assertion, "
              f"{len(sources)} registers whose asynchronous reset it reaches and "
              f"{len(tied)} black boxes with an input reached from it" + (f" ({' '.join(tied)})" if tied else ""))

        # Sinks: (instance, kind, pins)
        sinks = []
        for name in registers:
            if name in dead:
                continue
            cell, pins = design.instances[name]
            if cell.kind == "register":
                if not check.reset_from_port(name):
                    sinks.append((name, "register", check.register_pins(name)[1]))
            elif any(not check.reset_from_port(register) for register in gated.get(name, [])):
                sinks.append((name, "clock gate", check.register_pins(name)[1]))
        for name in clocked_boxes:
            if name not in tied:
                cell, pins = design.instances[name]
                inputs = [pin for pin in pins if cell.directions.get(pin) == "input" and pin not in cell.clock_pins
                          and pins[pin] not in values]
                sinks.append((name, "black box", inputs))
        kinds = {}
        for _, kind, _ in sinks:
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"sinks outside the reset of {reset}: "
              + (", ".join(f"{count} {kind}{'es' if kind == 'black box' and count > 1 else 's' if count > 1 else ''}"
                           for kind, count in sorted(kinds.items())) or "none"))
        if not sinks:
            raise CheckError(f"no register outside the reset of {reset}")

        crossings = []
        stages = []
        pins_judged = 0
        for name, kind, data in sorted(sinks):
            cell, pins = design.instances[name]
            for pin in data:
                net = pins.get(pin)
                if net is None:
                    raise CheckError(f"{kind} {name}: input pin {pin} is not connected")
                pins_judged += 1
                reached = {point: kinds for point, kinds in check.cone(net).items() if check.is_source(point)}
                if not reached:
                    continue
                through_logic = sorted(point for point, kinds in reached.items() if kinds & 2)
                if through_logic or kind != "register" or not first_stage(check, name):
                    crossings.append((name, kind, pin, net, through_logic or sorted(reached)))
                else:
                    stages.append((name, pin, sorted(reached)))

        for name, pin, points in stages:
            print(f"synchronizer stage (allowed): {name} pin {pin} takes {', '.join(label(point) for point in points)} "
                  "through buffers alone")
        accepted = 0
        violations = 0
        for name, kind, pin, net, points in crossings:
            entry = next((entry for entry in entries
                          if entry["reset"] == reset and entry["pattern"].fullmatch(name)), None)
            if entry is not None:
                entry["sinks"].add(name)
                entry["pins"] += 1
                accepted += 1
                continue
            violations += 1
            for point in points:
                chain = check.path(net, point)
                print(f"VIOLATION {reset}: {label(point)} reaches {kind} {name} pin {pin}: {named_path(chain)} -> {pin}")
        for entry in entries:
            if entry["reset"] == reset and entry["sinks"]:
                names = sorted(entry["sinks"])
                shown = " ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
                print(f"accepted {reset} (line {entry['line']}, {entry['sink']}): {entry['pins']} pins of "
                      f"{len(names)} sinks ({shown}); reason: {entry['reason']}")
        sink_count = len({name for name, _, _, _, _ in crossings})
        print(f"{reset}: {pins_judged} sink pins of {len(sinks)} sinks judged, {len(crossings)} pins of {sink_count} "
              f"sinks reached through logic, {accepted} accepted, {violations} not; {len(stages)} synchronizer stages")
        summary.append(f"{reset} {pins_judged} pins, {accepted} accepted")
        if violations:
            failed = True
            print(f"FAIL reset crossing: {violations} sink pins are reached from the assertion of {reset} and no "
                  "accepted line names them")
    for entry in entries:
        if not entry["sinks"]:
            failed = True
            print(f"FAIL reset crossing: accepted line {entry['line']} ({entry['reset']}, {entry['sink']}) matches no "
                  "crossing")
    if failed:
        return 1
    print(f"PASS reset crossing: {'; '.join(summary)}; every other sink pin is out of reach of each reset's assertion")
    return 0


def guarded():
    global status
    try:
        status = main()
    except CheckError as error:
        print(f"FAIL reset crossing: {error}")
        status = 2
    except RecursionError:
        print("FAIL reset crossing: a cone too deep to follow")
        status = 2


# The cones are followed by recursion, in a thread with a stack deep enough for the longest chain of gates
if __name__ == "__main__":
    status = 2
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=guarded)
    worker.start()
    worker.join()
    sys.exit(status)
