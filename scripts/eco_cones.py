# Functional ECO planning: finds the logic cones that differ between a base and a patched synthesized netlist, and
# plans the edits that give the routed base the patched function, for the layout's ECO stage.
#
# Registers, ports and black-box pins are the cut points, named alike in the netlists. Each input pin of a register
# or black box and each output port is an endpoint. An endpoint whose cone has the same structure in both netlists
# is equal, and any other is compared as a BDD over its cut points. Each endpoint that differs is then mended in the
# routed netlist as cheaply as it can be: inputs of gates in its cone tied low, where ties alone give every
# endpoint that the gates reach its patched function; or else, with no tie, one spare xor2 of the old value, taken at the
# endpoint's pin after its own chain of hold buffers, and an existing net that already computes the change. The old
# value keeps its hold delay, and the existing net, whose own path has met hold before, does not pass a second
# chain. Every endpoint
# that an edit reaches is checked against the patched netlist before the plan is written. A change that needs new
# logic beyond that fails here.
#
#   python3 scripts/eco_cones.py --liberty SLOW.lib ... --top TOP --base BASE.v --patched PATCHED.v --routed FINAL.v
#     --plan PLAN.tcl --report REPORT.txt
import argparse
import itertools
import re
import sys
from pathlib import Path

NODE_LIMIT = 4_000_000
MAX_TIES = 3


class PlanError(Exception):
    pass


# Liberty
def read_liberty(path):
    """Cells with their input and output pins, bus bits as NAME[i], and each output's function."""
    cells = {}
    types = {}
    stack = []
    cell = None
    directions = {}
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        header = re.match(r'^(\w+)\s*\(\s*"?([^)]*?)"?\s*\)\s*\{', line)
        if header:
            kind, name = header.groups()
            stack.append((kind, name, {}))
            if kind == "cell":
                cell = cells[name] = {"functions": {}, "inputs": [], "outputs": [], "sequential": False}
                directions = {}
            elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell is not None:
                cell["sequential"] = True
            elif kind == "type":
                types[name] = {}
        else:
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;', line)
            if attribute and stack:
                key, value = attribute.groups()
                kind, name, values = stack[-1]
                values[key] = value
                if kind == "type" and key in ("bit_from", "bit_to"):
                    types[name][key] = int(value)
                elif kind == "pin" and key == "function" and cell is not None:
                    cell["functions"][name] = value
        if "{" in line and not header:
            raise PlanError(f"{path}:{number}: cannot read the group {line[:60]}")
        for _ in range(line.count("}")):
            if not stack:
                raise PlanError(f"{path}:{number}: a closing brace without its group")
            kind, name, values = stack.pop()
            if cell is None or kind not in ("pin", "bus"):
                if kind == "cell":
                    cell = None
                continue
            direction = values.get("direction")
            if kind == "pin":
                outer = stack[-1] if stack else None
                if direction is None and outer and outer[0] == "bus":
                    direction = outer[2].get("direction")
                    outer[2].setdefault("bits", []).append(name)
                if direction is None:
                    raise PlanError(f"{path}: pin {name} has no direction")
                directions[name] = direction
            else:
                bits = values.get("bits")
                if not bits:
                    bus_type = types.get(values.get("bus_type", ""))
                    if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                        raise PlanError(f"{path}: bus {name} has neither pins nor a type with its range")
                    first, last = bus_type["bit_from"], bus_type["bit_to"]
                    step = -1 if first >= last else 1
                    for index in range(first, last + step, step):
                        directions[f"{name}[{index}]"] = direction
            for ranged in [pin for pin in directions if re.search(r"\[\d+:\d+\]$", pin)]:
                base, first, last = re.match(r"^(.*)\[(\d+):(\d+)\]$", ranged).groups()
                first, last = int(first), int(last)
                step = -1 if first >= last else 1
                for index in range(first, last + step, step):
                    directions.setdefault(f"{base}[{index}]", directions[ranged])
                del directions[ranged]
            for pin, pin_direction in directions.items():
                if pin_direction == "internal" or pin in cell["inputs"] or pin in cell["outputs"]:
                    continue
                if pin_direction not in ("input", "output", "inout"):
                    raise PlanError(f"{path}: pin {pin} has the direction {pin_direction}")
                (cell["inputs"] if pin_direction == "input" else cell["outputs"]).append(pin)
    if stack:
        raise PlanError(f"{path}: the file ends inside a group")
    for item in cells.values():
        item["box"] = not any(pin in item["functions"] for pin in item["outputs"])
        for text in item["functions"].values():
            if re.search(r"[^A-Za-z0-9_!*+^() ]", text):
                raise PlanError(f"{path}: a function with an operator that is not read: {text}")
            if re.search(r"\bI?QN?\b|int_", text):
                item["sequential"] = True
    return cells


# Netlist
def read_netlist(path, top):
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise PlanError(f"{path}: no module {top}")
    body = text[start.start():]
    body = body[:body.index("endmodule")]
    if re.search(r"^\s*assign\b", body, re.M):
        raise PlanError(f"{path}: assign statements are not read")
    header, _, rest = body.partition(";")
    inputs, outputs = set(), set()
    for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]*);", rest, re.M):
        for item in names.split(","):
            item = item.strip()
            (inputs if kind == "input" else outputs).add(item)
    buses = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout|wire)\s+\[(\d+):(\d+)\]\s*([^;]*);", rest, re.M):
        for item in names.split(","):
            buses[normal_net(item)] = (int(msb), int(lsb))
    instances = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", rest, re.M | re.S):
        if cell in ("input", "output", "inout", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if net.strip():
                connections[pin] = net.strip()
        instances[name] = (cell, connections)
    ports_in, ports_out = set(), set()
    for port in inputs:
        ports_in.update(expand(port, buses))
    for port in outputs:
        ports_out.update(expand(port, buses))
    return {"instances": instances, "inputs": ports_in, "outputs": ports_out, "buses": buses}


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        return net.split()[0]
    return net.replace(" ", "")


def expand(port, buses):
    if port in buses:
        msb, lsb = buses[port]
        step = -1 if msb >= lsb else 1
        return {f"{port}[{index}]" for index in range(msb, lsb + step, step)}
    return {port}


def connection_bits(value, buses):
    """The nets of a connection, most significant first: a net, a vector, a part select, a constant or a
    concatenation of these."""
    value = value.strip()
    if value.startswith("{"):
        if not value.endswith("}"):
            raise PlanError(f"cannot read the connection {value[:60]}")
        items = re.findall(r"\\\S+|[^,\s{}][^,{}]*", value[1:-1])
        return [bit for item in items for bit in connection_bits(item, buses)]
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-F_]+)$", value)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        number = int(digits, 2 if base == "b" else 16)
        return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
    net = normal_net(value)
    select = re.match(r"^([A-Za-z_]\w*)\[(\d+):(\d+)\]$", net)
    if select:
        first, last = int(select.group(2)), int(select.group(3))
        step = -1 if first >= last else 1
        return [f"{select.group(1)}[{index}]" for index in range(first, last + step, step)]
    if net in buses:
        msb, lsb = buses[net]
        step = -1 if msb >= lsb else 1
        return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
    if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)$", net):
        raise PlanError(f"cannot read the connection {value[:60]}")
    return [net]


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = {}
        self.inputs = netlist["inputs"]
        self.outputs = netlist["outputs"]
        self.driver = {}
        self.loads = {}
        for name, (cell, raw) in netlist["instances"].items():
            library = cells.get(cell)
            if library is None:
                raise PlanError(f"no library has the cell {cell} of {name}")
            pins = library["inputs"] + library["outputs"]
            connections = {}
            for pin, value in raw.items():
                bits = connection_bits(value, netlist["buses"])
                if pin in pins:
                    if len(bits) != 1:
                        raise PlanError(f"{name}/{pin} takes one bit, not {value[:60]}")
                    connections[pin] = bits[0]
                    continue
                members = sorted((item for item in pins if re.match(rf"^{re.escape(pin)}\[\d+\]$", item)),
                                 key=lambda item: -int(item[len(pin) + 1:-1]))
                if not members:
                    raise PlanError(f"{name} ({cell}) has no pin {pin}")
                if len(members) != len(bits):
                    raise PlanError(f"{name}/{pin} has {len(members)} bits and its connection {len(bits)}")
                connections.update(zip(members, bits))
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in library["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        library = self.cells[self.instances[name][0]]
        if library["box"]:
            return "box"
        if library["sequential"]:
            return "register"
        return "gate"

    def cut_name(self, net):
        if net in self.inputs:
            return f"port:{net}"
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.driver:
            return f"undriven:{net}"
        name, pin = self.driver[net]
        if self.kind(name) != "gate":
            return f"{name}:{pin}"
        return None

    def endpoints(self):
        points = {}
        for name, (cell, connections) in self.instances.items():
            kind = self.kind(name)
            if kind == "gate":
                continue
            library = self.cells.get(cell)
            for pin, net in connections.items():
                if library and pin in library["inputs"]:
                    points[f"{name}:{pin}"] = net
        for port in self.outputs:
            points[f"out:{port}"] = port
        return points


# Structural signature
class Signatures:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))


def signature(design, net, signatures, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        cut = design.cut_name(current)
        if cut is not None:
            memo[current] = signatures.intern(("cut", cut))
            stack.pop()
            continue
        name, pin = design.driver[current]
        cell, connections = design.instances[name]
        inputs = [connections[input_pin] for input_pin in design.cells[cell]["inputs"] if input_pin in connections]
        waiting = [item for item in inputs if item not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        key = (cell, pin, tuple((input_pin, memo[connections[input_pin]])
                                for input_pin in design.cells[cell]["inputs"] if input_pin in connections))
        memo[current] = signatures.intern(key)
        stack.pop()
    return memo[net]


# BDD
class Bdd:
    def __init__(self):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.order = {}
        self.names = []
        self.memo = {}

    def var(self, name):
        if name not in self.order:
            self.order[name] = len(self.names)
            self.names.append(name)
        return self.make(self.order[name], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) > NODE_LIMIT:
                raise PlanError("undecided: the BDD outgrew its node limit")
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def level(self, node):
        return self.nodes[node][0] if node > 1 else len(self.names) + 1

    def ite(self, condition, then, other):
        if condition == 1:
            return then
        if condition == 0:
            return other
        if then == other:
            return then
        if then == 1 and other == 0:
            return condition
        key = (condition, then, other)
        if key in self.memo:
            return self.memo[key]
        top = min(self.level(condition), self.level(then), self.level(other))
        parts = [self.cofactors(node, top) for node in (condition, then, other)]
        low = self.ite(parts[0][0], parts[1][0], parts[2][0])
        high = self.ite(parts[0][1], parts[1][1], parts[2][1])
        result = self.make(top, low, high)
        self.memo[key] = result
        return result

    def cofactors(self, node, level):
        if node > 1 and self.nodes[node][0] == level:
            return self.nodes[node][1], self.nodes[node][2]
        return node, node

    def negate(self, node):
        return self.ite(node, 0, 1)

    def conjoin(self, left, right):
        return self.ite(left, right, 0)

    def disjoin(self, left, right):
        return self.ite(left, 1, right)

    def exclusive(self, left, right):
        return self.ite(left, self.negate(right), right)

    def support(self, node):
        seen, levels, stack = set(), set(), [node]
        while stack:
            current = stack.pop()
            if current <= 1 or current in seen:
                continue
            seen.add(current)
            level, low, high = self.nodes[current]
            levels.add(level)
            stack.extend((low, high))
        return [self.names[level] for level in sorted(levels)]

    def evaluate(self, node, values):
        while node > 1:
            level, low, high = self.nodes[node]
            node = high if values[self.names[level]] else low
        return node


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "^"):
            operator = take()
            node = (operator, node, term())
        return node

    def term():
        node = factor()
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            node = ("*", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            return ("!", factor())
        if token == "(":
            node = expression()
            if take() != ")":
                raise PlanError(f"cannot parse the function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = expression()
    if position != len(tokens):
        raise PlanError(f"cannot parse the function {text}")
    return tree


def apply_tree(bdd, tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "!":
        return bdd.negate(apply_tree(bdd, tree[1], pins))
    left = apply_tree(bdd, tree[1], pins)
    right = apply_tree(bdd, tree[2], pins)
    return {"*": bdd.conjoin, "+": bdd.disjoin, "^": bdd.exclusive}[kind](left, right)


def build(design, net, bdd, memo, trees):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        cut = design.cut_name(current)
        if cut is not None:
            memo[current] = {"1'b0": 0, "1'b1": 1}.get(cut) if cut in ("1'b0", "1'b1") else bdd.var(cut)
            stack.pop()
            continue
        name, pin = design.driver[current]
        cell, connections = design.instances[name]
        inputs = [connections[input_pin] for input_pin in design.cells[cell]["inputs"] if input_pin in connections]
        waiting = [item for item in inputs if item not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        key = (cell, pin)
        if key not in trees:
            trees[key] = parse_function(design.cells[cell]["functions"][pin])
        pins = {input_pin: memo[connections[input_pin]] for input_pin in design.cells[cell]["inputs"]
                if input_pin in connections}
        memo[current] = apply_tree(bdd, trees[key], pins)
        stack.pop()
    return memo[net]


# Routed netlist taps
def is_buffer(design, name):
    cell = design.instances[name][0]
    library = design.cells.get(cell)
    return bool(library) and not library["sequential"] and list(library["functions"].values()) == ["A"]


# Edits of the routed netlist
def hold_depth(routed, net):
    """Hold delay cells on the chain of single-input buffers and delay cells that drives a net."""
    depth = 0
    seen = set()
    while net in routed.driver and net not in seen:
        seen.add(net)
        name, _ = routed.driver[net]
        if routed.kind(name) != "gate" or not is_buffer(routed, name):
            break
        cell, connections = routed.instances[name]
        depth += "dlygate" in cell
        net = connections.get("A")
    return depth


def cone_gates(routed, net):
    """Gates of a net's cone, nearest first."""
    order, seen, frontier = [], set(), [net]
    while frontier:
        following = []
        for current in frontier:
            if current in seen or current not in routed.driver:
                continue
            seen.add(current)
            name, _ = routed.driver[current]
            if routed.kind(name) != "gate":
                continue
            order.append(name)
            cell, connections = routed.instances[name]
            following.extend(connections[item] for item in routed.cells[cell]["inputs"] if item in connections)
        frontier = following
    return list(dict.fromkeys(order))


def fanout_endpoints(routed, net):
    points, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in routed.outputs:
            points.add(f"out:{current}")
        for name, pin in routed.loads.get(current, []):
            if routed.kind(name) != "gate":
                points.add(f"{name}:{pin}")
                continue
            cell, connections = routed.instances[name]
            stack.extend(connections[item] for item in connections if item in routed.cells[cell]["outputs"])
    return points


def endpoint_net(design, point):
    if point.startswith("out:"):
        return point[4:]
    instance, _, pin = point.rpartition(":")
    return design.instances[instance][1][pin]


def routed_functions(routed, points, bdd):
    memo, trees = {}, {}
    return {point: build(routed, endpoint_net(routed, point), bdd, memo, trees) for point in points}


def set_pin(routed, instance, pin, net):
    cell, connections = routed.instances[instance]
    old = connections.get(pin)
    if old is not None and (instance, pin) in routed.loads.get(old, []):
        routed.loads[old].remove((instance, pin))
    connections[pin] = net
    routed.loads.setdefault(net, []).append((instance, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = []
    edits = []

    try:
        cells = {}
        for path in arguments.liberty:
            cells.update(read_liberty(path))
        base = Design(read_netlist(arguments.base, arguments.top), cells)
        patched = Design(read_netlist(arguments.patched, arguments.top), cells)
        routed = Design(read_netlist(arguments.routed, arguments.top), cells)

        # Cones that differ
        base_points = base.endpoints()
        patched_points = patched.endpoints()
        if set(base_points) != set(patched_points):
            added = sorted(set(patched_points) - set(base_points))
            removed = sorted(set(base_points) - set(patched_points))
            raise PlanError(f"the endpoints differ: {len(added)} added ({', '.join(added[:5])}), "
                            f"{len(removed)} removed ({', '.join(removed[:5])}); the change needs new registers")
        signatures = Signatures()
        base_memo, patched_memo = {}, {}
        suspects = [point for point in sorted(base_points)
                    if signature(base, base_points[point], signatures, base_memo)
                    != signature(patched, patched_points[point], signatures, patched_memo)]
        report.append(f"endpoints: {len(base_points)}, {len(base_points) - len(suspects)} equal in structure, "
                      f"{len(suspects)} compared as functions")
        changed = []
        for point in suspects:
            alone = Bdd()
            if build(base, base_points[point], alone, {}, {}) != build(patched, patched_points[point], alone, {}, {}):
                changed.append(point)
        if not changed:
            raise PlanError("no endpoint differs between the base and the patched netlist")
        bdd = Bdd()
        base_functions, patched_functions = {}, {}
        base_memo, patched_memo, trees = {}, {}, {}
        for point in changed:
            base_functions[point] = build(base, base_points[point], bdd, base_memo, trees)
            patched_functions[point] = build(patched, patched_points[point], bdd, patched_memo, trees)
        for point in changed:
            if point.startswith("out:"):
                raise PlanError(f"{point}: an output port's cone changes, which the plan does not rewire")
            delta = bdd.exclusive(base_functions[point], patched_functions[point])
            report.append(f"differs: {point}, where {sat_count(bdd, delta)} of {2 ** len(bdd.support(delta))} "
                          f"values of {', '.join(bdd.support(delta))} hold")

        # The routed base must hold the base's functions
        routed_points = set(routed.endpoints())
        missing = sorted(set(changed) - routed_points)
        if missing:
            raise PlanError(f"the routed netlist lacks {', '.join(missing[:5])}")
        before = routed_functions(routed, changed, bdd)
        for point in changed:
            if before[point] != base_functions[point]:
                raise PlanError(f"{point}: the routed netlist's function is not the base netlist's")

        # Edits, cheapest first: an input tied low, a change that an existing net already computes, new logic
        target = {point: patched_functions[point] for point in changed}
        # Nets that may already compute a change: those of the changed registers' cones, nearest first, then those
        # of the cones of the other registers of the same module
        modules = {point.rsplit(":", 1)[0].lstrip("\\").rpartition(".")[0] for point in changed}
        neighbours = [point for point in sorted(routed_points) if point not in changed and not point.startswith("out:")
                      and point.rsplit(":", 1)[0].lstrip("\\").rpartition(".")[0] in modules]
        candidates = []
        for point in changed + neighbours:
            for name in cone_gates(routed, endpoint_net(routed, point)):
                cell, connections = routed.instances[name]
                candidates += [connections[pin] for pin in routed.cells[cell]["outputs"] if pin in connections]
        candidates = list(dict.fromkeys(candidates))
        spare_count = 0
        for point in changed:
            if routed_functions(routed, [point], bdd)[point] == target[point]:
                report.append(f"edit: {point} already holds its new function")
                continue
            ties, fixed = try_tie(routed, point, bdd, target)
            if fixed:
                for instance, pin, old_net in ties:
                    edits.append(("tie", instance, pin, old_net))
                    report.append(f"edit: {point}: {instance} ({routed.instances[instance][0]}) pin {pin} tied low, "
                                  f"off {old_net}")
                continue
            # Ties that leave part of the change are taken back, so that the spare gate takes the whole change
            for instance, pin, old_net in reversed(ties):
                set_pin(routed, instance, pin, old_net)
            if ties:
                report.append(f"edit: {point}: {len(ties)} ties leave part of the change and are taken back")
            load = tuple(point.rsplit(":", 1))
            old_net = routed.instances[load[0]][1][load[1]]
            current = routed_functions(routed, [point], bdd)[point]
            memo = {}
            delta = bdd.exclusive(current, target[point])
            # Of the nets that compute the change, the one behind the most hold delay cells, so that the new
            # path from it to the register, which skips the register's own chain, still meets hold
            matches = [net for net in candidates if build(routed, net, bdd, memo, {}) == delta]
            existing = max(matches, key=lambda net: hold_depth(routed, net)) if matches else None
            if existing is None:
                raise PlanError(f"{point}: no existing net computes the change, and new cones of more than one "
                                f"spare are left to a later revision of this script")
            new_net = f"eco_{point_label(point)}"
            gate = f"eco_gate_{len(edits)}"
            routed.instances[gate] = ("sg13g2_xor2_1", {})
            set_pin(routed, gate, "A", old_net)
            set_pin(routed, gate, "B", existing)
            routed.instances[gate][1]["X"] = new_net
            routed.driver[new_net] = (gate, "X")
            set_pin(routed, load[0], load[1], new_net)
            spare_count += 1
            edits.append(("xor2", load[0], load[1], old_net, existing, new_net))
            report.append(f"edit: {point}: a spare xor2 of {old_net} and the existing {existing} (of {len(matches)} "
                          f"nets that compute the change, the one behind the most hold delay cells: "
                          f"{hold_depth(routed, existing)}), into {load[0]} pin {load[1]}")

        # Every changed endpoint and every endpoint that an edited net reaches holds the patched function
        watched = set(changed)
        for edit in edits:
            instance = edit[1]
            if routed.kind(instance) != "gate":
                continue
            cell, connections = routed.instances[instance]
            for output in routed.cells[cell]["outputs"]:
                if output in connections:
                    watched |= fanout_endpoints(routed, connections[output])
        after = routed_functions(routed, sorted(watched), bdd)
        for point in sorted(watched):
            expected = target.get(point)
            if expected is None:
                expected = build(patched, patched_points[point], bdd, patched_memo, trees) \
                    if point in patched_points else None
            if expected is None or after[point] != expected:
                raise PlanError(f"{point}: after the edits it does not hold the patched function")
        report.append(f"check: {len(watched)} endpoints reached by the edits hold the patched function")
    except PlanError as error:
        print(f"FAIL eco plan: {error}")
        Path(arguments.report).write_text("\n".join(report + [f"FAIL eco plan: {error}"]) + "\n")
        sys.exit(1)

    lines = ["# ECO plan, generated by scripts/eco_cones.py from the base, patched and routed netlists; do not edit",
             "set eco_endpoints {"]
    lines += [f"  {{{{{database_name(point.rsplit(':', 1)[0])}}} {point.rsplit(':', 1)[1]}}}" for point in changed]
    lines.append("}")
    lines.append("set eco_ties {")
    lines += [f"  {{{{{database_name(edit[1])}}} {edit[2]} {{{database_name(edit[3])}}}}}"
              for edit in edits if edit[0] == "tie"]
    lines.append("}")
    lines.append("set eco_gates {")
    lines += [f"  {{{edit[0]} {{{database_name(edit[1])}}} {edit[2]} {{{database_name(edit[3])}}} "
              f"{{{database_name(edit[4])}}} {{{database_name(edit[5])}}}}}" for edit in edits if edit[0] != "tie"]
    lines.append("}")
    Path(arguments.plan).write_text("\n".join(lines) + "\n")
    report.append(f"plan: {len(edits)} edits, {spare_count} spare gates, "
                  f"{sum(edit[0] == 'tie' for edit in edits)} inputs tied low")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"PASS eco plan: {len(changed)} endpoints change, {len(edits)} edits, plan in {arguments.plan}")


def database_name(name):
    """A Verilog name as the layout database spells it: no escape, brackets escaped."""
    if name.startswith("\\"):
        name = name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def point_label(point):
    return re.sub(r"\W+", "_", point.replace("$_DFF_PP0_", "")).strip("_")


def sat_count(bdd, node):
    support = bdd.support(node)
    if len(support) > 20:
        raise PlanError(f"a change over {len(support)} signals is too wide to count")
    return sum(bdd.evaluate(node, dict(zip(support, values)))
               for values in itertools.product((0, 1), repeat=len(support)))


def try_tie(routed, point, bdd, target):
    """Inputs of gates in the endpoint's cone to tie low, nearest first. Each tie must leave every other endpoint
    that it reaches at its new function, or as it was where that one does not change. A tie that gives the endpoint
    its new function ends the search; otherwise the one that leaves the fewest differing values is taken, and the
    search goes on, up to MAX_TIES ties."""
    ties = []
    for _ in range(MAX_TIES):
        current = routed_functions(routed, [point], bdd)[point]
        difference = difference_size(bdd, bdd.exclusive(current, target[point]))
        best = None
        for name in cone_gates(routed, endpoint_net(routed, point)):
            cell, connections = routed.instances[name]
            if is_buffer(routed, name):
                continue
            reached = set()
            for output in routed.cells[cell]["outputs"]:
                if output in connections:
                    reached |= fanout_endpoints(routed, connections[output])
            before = routed_functions(routed, sorted(reached), bdd)
            for pin in routed.cells[cell]["inputs"]:
                old_net = connections.get(pin)
                if old_net is None or old_net == "1'b0":
                    continue
                connections[pin] = "1'b0"
                try:
                    after = routed_functions(routed, sorted(reached), bdd)
                finally:
                    connections[pin] = old_net
                if any(after[other] != target.get(other, before[other]) for other in reached if other != point):
                    continue
                size = difference_size(bdd, bdd.exclusive(after[point], target[point]))
                if size < difference and (best is None or size < best[0]):
                    best = (size, name, pin, old_net)
                if size == 0:
                    break
            if best and best[0] == 0:
                break
        if best is None:
            break
        size, name, pin, old_net = best
        set_pin(routed, name, pin, "1'b0")
        ties.append((name, pin, old_net))
        if size == 0:
            return ties, True
    return ties, False


def difference_size(bdd, node):
    if node == 0:
        return 0
    support = bdd.support(node)
    if len(support) > 20:
        return float("inf")
    return sat_count(bdd, node) * 2 ** (20 - len(support))


if __name__ == "__main__":
    main()
