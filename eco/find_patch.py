#!/usr/bin/env python3
# ============================================================================
# find_patch.py  Functional patch between a base and a patched netlist
# ============================================================================

import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import ChainMap, defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.state = {}
        self.sequential = False

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        stack = []
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                opened = re.match(r'(\w+)\s*\((.*)\)\s*\{', text)
                if opened:
                    group, name = opened.groups()
                    name = name.strip().strip('"')
                    stack.append(group)
                    if group == "cell" and len(stack) == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif cell and len(stack) == 3 and group in ("pin", "bus"):
                        pin = name
                    elif cell and len(stack) == 3 and group in ("ff", "latch", "statetable"):
                        cell.sequential = True
                        names = [part.strip().strip('"') for part in name.split(",")]
                        if group != "statetable" and len(names) == 2:
                            cell.state = {names[0]: False, names[1]: True}
                    continue
                if cell and pin and len(stack) == 3:
                    direction = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                    function = re.match(r'function\s*:\s*"([^"]*)"\s*;', text)
                    clock = re.match(r'clock\s*:\s*"?true"?\s*;', text)
                    if direction:
                        if direction.group(1) == "output":
                            cell.outputs.setdefault(pin, None)
                        elif direction.group(1) == "input" and pin not in cell.inputs:
                            cell.inputs.append(pin)
                    if function:
                        cell.outputs[pin] = function.group(1)
                    if clock:
                        cell.clocks.add(pin)
                if cell and len(stack) == 2 and re.match(r'clock_gating_integrated_cell\s*:', text):
                    cell.sequential = True
                for _ in range(text.count("}")):
                    if stack:
                        group = stack.pop()
                        if group in ("pin", "bus") and len(stack) == 2:
                            pin = None
                        if group == "cell":
                            cell = None
    return cells

# A Liberty function as a Python expression over bit vectors. Adjacent
# operands are an AND, as Liberty allows.
def compile_function(function, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^*+()']", function)
    out = []
    previous = None
    for token in tokens:
        starts = token not in "&|^*+)'"
        if previous is not None and starts and previous not in "!&|^*+(":
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in "&*":
            out.append("&")
        elif token in "|+":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            raise ValueError(f"postfix negation in {function!r} is not read")
        elif token in "()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            out.append(f"v[{inputs.index(token)}]")
        previous = token
    return eval("lambda v, MASK=MASK: (" + " ".join(out) + ") & MASK")

# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=]")

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}

class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SyntaxError(f"expected {token}, found {found} at token {self.position}")

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def bits(self, name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            result = []
            while True:
                result += self.expression()
                token = self.next()
                if token == "}":
                    return result
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [str((number >> index) & 1) for index in range(int(size) - 1, -1, -1)]
        if self.peek() == "[":
            self.next()
            index = self.next()
            self.expect("]")
            return [f"{token}[{index}]"]
        if token in self.buses:
            return self.bits(token, self.buses[token])
        return [token]

    def parse(self):
        self.expect("module")
        self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.next()
                    if span is not None:
                        self.buses[name] = span
                    if token != "wire":
                        for bit in self.bits(name, span):
                            self.ports[bit] = token
                    if self.next() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                self.assigns += list(zip(left, right))
            else:
                instance = Instance(self.next(), token)
                self.expect("(")
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    nets = self.expression() if self.peek() != ")" else []
                    self.expect(")")
                    instance.pins[pin] = nets
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances[instance.name] = instance

# ----------------------------------------------------------------------------
# Simulation on random sources
# ----------------------------------------------------------------------------

def random_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)

def bit_pins(instance):
    for pin, nets in instance.pins.items():
        if len(nets) == 1:
            yield pin, pin, nets[0]
        else:
            for index, net in enumerate(reversed(nets)):
                yield pin, f"{pin}[{index}]", net

def cell_kind(cell):
    if cell is None or not cell.outputs:
        return "none"
    if cell.sequential or any(function is None for function in cell.outputs.values()):
        return "source"
    return "gate"

class Design:
    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {"0": 0, "1": MASK}
        self.endpoints = {}
        self.functions = {}
        self.aliases = defaultdict(list)
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.master)
            if cell_kind(cell) == "none":
                continue
            for pin, bit, net in bit_pins(instance):
                if pin in cell.outputs:
                    self.driver[net] = (name, bit)
                else:
                    self.loads[net].append((name, bit))
        for left, right in netlist.assigns:
            self.driver[left] = ("=", right)
            self.loads[right].append(("=", left))
            self.aliases[right].append(left)

        # Sources: inputs, register and macro outputs
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.values[port] = held[port] if port in held else random_value("port:" + port)
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.master)
            if cell_kind(cell) != "source":
                continue
            for pin, bit, net in bit_pins(instance):
                if pin not in cell.outputs:
                    continue
                function = cell.outputs[pin]
                if function in cell.state:
                    state = next(key for key, inverted in cell.state.items() if not inverted)
                    value = random_value(f"{name}/{state}")
                    self.values[net] = value ^ MASK if cell.state[function] else value
                else:
                    self.values[net] = random_value(f"{name}/{bit}")
        for net in list(self.values):
            self.spread(net, self.values)

        # Gates in order from the sources
        pending = {}
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.master)
            if cell_kind(cell) != "gate":
                continue
            for pin, function in cell.outputs.items():
                self.functions[(instance.master, pin)] = compile_function(function, cell.inputs)
            pending[name] = [instance.pins[pin][0] for pin in cell.inputs if instance.pins.get(pin)]
        self.order = self.sort(pending)
        self.position = {name: index for index, name in enumerate(self.order)}
        self.evaluate(self.order, self.values)

        # Endpoints: data pins of registers and macros, and output ports
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.master)
            if cell_kind(cell) != "source":
                continue
            for pin, bit, net in bit_pins(instance):
                if pin in cell.inputs and pin not in cell.clocks:
                    self.endpoints[f"{name}/{bit}"] = net
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.endpoints["port:" + port] = port

    def spread(self, net, values):
        stack = [net]
        while stack:
            source = stack.pop()
            for left in self.aliases.get(source, []):
                values[left] = values[source]
                stack.append(left)

    def outputs(self, name):
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        return [instance.pins[pin][0] for pin in cell.outputs if instance.pins.get(pin)]

    def sort(self, pending):
        users = defaultdict(list)
        waiting = {}
        for name, nets in pending.items():
            count = 0
            for net in nets:
                if net not in self.values:
                    users[net].append(name)
                    count += 1
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            nets = self.outputs(name)
            while nets:
                net = nets.pop()
                nets += self.aliases.get(net, [])
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(pending):
            raise RuntimeError(f"{len(pending) - len(order)} gates lie on loops or read undriven nets")
        return order

    def evaluate(self, order, values, forced=None):
        for name in order:
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            inputs = []
            for pin in cell.inputs:
                if forced and (name, pin) in forced:
                    inputs.append(forced[(name, pin)])
                else:
                    nets = instance.pins.get(pin)
                    inputs.append(values[nets[0]] if nets else random_value(f"open:{name}/{pin}"))
            for pin in cell.outputs:
                nets = instance.pins.get(pin)
                if nets:
                    values[nets[0]] = self.functions[(instance.master, pin)](inputs)
                    self.spread(nets[0], values)

    def endpoint_value(self, key, values=None):
        values = self.values if values is None else values
        return values[self.endpoints[key]]

    def fanout(self, name):
        cone = {name}
        stack = self.outputs(name)
        while stack:
            net = stack.pop()
            for user, pin in self.loads.get(net, []):
                if user == "=":
                    stack.append(pin)
                elif user in self.position and user not in cone:
                    cone.add(user)
                    stack += self.outputs(user)
        return sorted(cone, key=self.position.get)

    def fanin(self, net, limit):
        cone = []
        seen = set()
        stack = [net]
        while stack and len(cone) < limit:
            net = stack.pop(0)
            driver = self.driver.get(net)
            if driver is None:
                continue
            name, pin = driver
            if name == "=":
                stack.append(pin)
                continue
            if name in seen or name not in self.position:
                continue
            seen.add(name)
            cone.append(name)
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            stack += [instance.pins[pin][0] for pin in cell.inputs if instance.pins.get(pin)]
        return cone

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

class SpareKind:
    def __init__(self, kind, cell, count):
        self.kind = kind
        self.inputs = list(cell.inputs)
        self.output = next(iter(cell.outputs))
        self.function = compile_function(cell.outputs[self.output], cell.inputs)
        self.count = count

# The spare mix as the placement stage reads it (CELL:COUNT), by kind. A
# kind is the cell's name without library and drive.
def read_spares(cells, entries):
    kinds = {}
    registers = []
    for entry in entries:
        master, _, count = entry.partition(":")
        match = re.search(r"__([a-z0-9]+)_[0-9]+$", master)
        if not match:
            sys.exit(f"find_patch: spare cell {master} has no kind and drive in its name")
        cell = cells.get(master)
        if cell is None:
            sys.exit(f"find_patch: spare cell {master} is in no Liberty file read")
        if cell.sequential:
            registers.append(match.group(1))
        elif len(cell.outputs) == 1 and cell.inputs:
            kinds[match.group(1)] = SpareKind(match.group(1), cell, int(count or 1))
    order = sorted(kinds.values(), key=lambda spare: (len(spare.inputs), spare.kind))
    return order, registers

# A search for a tree of spare gates whose output meets a required value
# wherever care is set. Each gate takes existing nets or ties on all of its
# inputs but one, which a smaller tree drives. An input that an existing
# net cannot serve is kept only if some value of the inputs still open
# meets the requirement, which keeps the search short.
class SpareSearch:
    def __init__(self, kinds, pool):
        self.kinds = kinds
        self.pool = pool

    def leaf(self, required, care):
        for source, value in self.pool:
            if not (value ^ required) & care:
                return source, value
        return None

    def solve(self, required, care, budget):
        if not care:
            return ("tie", 0), 0
        found = self.leaf(required, care)
        if found or budget == 0:
            return found
        for spare in self.kinds:
            for open_index in range(len(spare.inputs)):
                found = self.fill(spare, open_index, [None] * len(spare.inputs), required, care, budget)
                if found:
                    return found
        return None

    def possible(self, spare, chosen, required, care):
        free = [index for index, item in enumerate(chosen) if item is None]
        meets = 0
        for values in range(1 << len(free)):
            inputs = [item[1] if item else 0 for item in chosen]
            for bit, index in enumerate(free):
                inputs[index] = MASK if values >> bit & 1 else 0
            meets |= ~(spare.function(inputs) ^ required) & MASK
        return not care & ~meets

    def fill(self, spare, open_index, chosen, required, care, budget):
        position = next((index for index, item in enumerate(chosen) if item is None and index != open_index), None)
        if position is None:
            inputs = [item[1] if item else 0 for item in chosen]
            low = spare.function(inputs)
            inputs[open_index] = MASK
            high = spare.function(inputs)
            wrong_low = (low ^ required) & care
            wrong_high = (high ^ required) & care
            if wrong_low & wrong_high:
                return None
            found = self.solve(wrong_low, wrong_low | wrong_high, budget - 1)
            if not found:
                return None
            children = [item[0] if item else None for item in chosen]
            children[open_index] = found[0]
            inputs[open_index] = found[1]
            return ("gate", spare, children), spare.function(inputs)
        for source, value in self.pool:
            chosen[position] = (source, value)
            if self.possible(spare, chosen, required, care):
                found = self.fill(spare, open_index, chosen, required, care, budget)
                if found:
                    chosen[position] = None
                    return found
        chosen[position] = None
        return None

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--cone", type=int, default=300, help="gates of each changed cone searched for nets")
    parser.add_argument("--pins", type=int, default=40, help="gates whose pins may move")
    parser.add_argument("--near", type=int, default=40, help="gates whose nets may feed a new gate")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cells that a new gate may not be")
    parser.add_argument("--spares", nargs="*", default=[], help="spare mix (CELL:COUNT); the patch then uses spares only")
    parser.add_argument("--spare-gates", type=int, default=4, help="spare gates for each changed endpoint at most")
    parser.add_argument("--focus", type=int, default=12, help="gates of the patched cone whose nets feed spares first")
    parser.add_argument("--patch", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0

    base = Design(Netlist(arguments.base), cells, held)
    patched = Design(Netlist(arguments.patched), cells, held)
    lines = []

    # Endpoints whose function changed
    common = sorted(set(base.endpoints) & set(patched.endpoints))
    only_base = sorted(key for key in set(base.endpoints) - set(patched.endpoints)
                       if not re.search(r"/(SCD|SCE)$", key))
    only_patched = sorted(set(patched.endpoints) - set(base.endpoints))
    changed = [key for key in common if base.endpoint_value(key) != patched.endpoint_value(key)]
    lines.append(f"endpoints compared      {len(common)}")
    lines.append(f"endpoints changed       {len(changed)}")
    for key in changed:
        lines.append(f"  {key}")
    if only_base or only_patched:
        lines.append(f"endpoints in one netlist only: base {only_base[:10]} patched {only_patched[:10]}")
    if not changed:
        sys.exit("find_patch: no endpoint changed, so there is nothing to patch")
    if only_patched and arguments.spares:
        registers = sorted({key.split("/")[0] for key in only_patched if not key.startswith("port:")})
        count = f"{len(registers)} register" + ("s" if len(registers) > 1 else "")
        sys.exit(f"find_patch: no spare patch: the change adds {count} ({', '.join(registers[:5])}), "
                 "and a spare flop would take a clock net, which a metal-only change never touches")
    if only_patched:
        sys.exit("find_patch: the patched netlist has endpoints that the base lacks, which a cone copy cannot add")

    # Metal-only: one pin of the old cone moved to a tie cell or to a net
    # that the base already has, with no other endpoint changed. Candidate
    # nets are those of the cone's first gates and their inputs.
    endpoint_keys = defaultdict(list)
    for key in common:
        endpoint_keys[base.endpoints[key]].append(key)

    def harmless(values, key, target):
        if base.endpoint_value(key, values) != target:
            return False
        for net in values.maps[0]:
            for other in endpoint_keys.get(net, []):
                if other != key and values[net] != patched.endpoint_value(other):
                    return False
        return True

    two_input = sorted(name for name, cell in cells.items()
                       if cell_kind(cell) == "gate" and len(cell.inputs) == 2 and len(cell.outputs) == 1
                       and name.endswith("_1") and "__clk" not in name
                       and not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.dont_use))
    rewires = []
    added = []
    for key in changed:
        target = patched.endpoint_value(key)
        cone = base.fanin(base.endpoints[key], arguments.cone)
        pool = {"0": ("tie", 0), "1": ("tie", 1)}
        for name in cone:
            instance = base.netlist.instances[name]
            for pin, nets in instance.pins.items():
                if nets and nets[0] in base.values and nets[0] not in ("0", "1"):
                    pool.setdefault(nets[0], ("net", nets[0]))
        found = None
        for name in cone[:arguments.pins]:
            order = base.fanout(name)
            instance = base.netlist.instances[name]
            downstream = {net for gate in order for net in base.outputs(gate)}
            for pin in cells[instance.master].inputs:
                present = instance.pins[pin][0] if instance.pins.get(pin) else None
                for net, choice in pool.items():
                    if net == present or net in downstream:
                        continue
                    values = ChainMap({}, base.values)
                    base.evaluate(order, values, {(name, pin): base.values[net]})
                    if harmless(values, key, target):
                        found = (name, pin, choice)
                        break
                if found:
                    break
            if found:
                break
        # Two pins of the gate that drives the endpoint, each moved to a
        # tie or a pool net
        if not found and cone:
            name = cone[0]
            instance = base.netlist.instances[name]
            cell = cells[instance.master]
            output = next(pin for pin in cell.outputs if instance.pins.get(pin))
            function = base.functions[(instance.master, output)]
            present = [base.values[instance.pins[pin][0]] for pin in cell.inputs]
            nets = [(net, choice) for net, choice in pool.items() if net not in base.outputs(name)]
            for first in range(len(cell.inputs)):
                for second in range(first + 1, len(cell.inputs)):
                    inputs = list(present)
                    for net, choice in nets:
                        inputs[first] = base.values[net]
                        for other, other_choice in nets:
                            inputs[second] = base.values[other]
                            if function(inputs) == target:
                                found = [(name, cell.inputs[first], choice), (name, cell.inputs[second], other_choice)]
                                break
                        if found:
                            break
                    if found:
                        break
                if found:
                    break
        elif found:
            found = [found]
        rewires.append((key, found))

        # Failing that, one new two-input gate on a pin of the driver, its
        # inputs taken from the nets of the driver's nearest gates
        if found or not cone or arguments.spares:
            added.append((key, None))
            continue
        name = cone[0]
        instance = base.netlist.instances[name]
        cell = cells[instance.master]
        output = next(pin for pin in cell.outputs if instance.pins.get(pin))
        function = base.functions[(instance.master, output)]
        present = [base.values[instance.pins[pin][0]] for pin in cell.inputs]
        near = {}
        for gate in cone[:arguments.near]:
            for pin, nets in base.netlist.instances[gate].pins.items():
                if nets and nets[0] in base.values and nets[0] not in ("0", "1") and nets[0] not in base.outputs(name):
                    near.setdefault(nets[0], base.values[nets[0]])
        choice = None
        for master in two_input:
            gate_function = compile_function(cells[master].outputs[next(iter(cells[master].outputs))], cells[master].inputs)
            for index, pin in enumerate(cell.inputs):
                inputs = list(present)
                for first, first_value in near.items():
                    for second, second_value in near.items():
                        if first == second:
                            continue
                        inputs[index] = gate_function([first_value, second_value])
                        if function(inputs) == target:
                            choice = (name, pin, master, first, second)
                            break
                    if choice:
                        break
                if choice:
                    break
            if choice:
                break
        added.append((key, choice))

    # Cells: the patched cone above the nets that the base already has
    signatures = {}
    for net, value in base.values.items():
        if net in base.driver and net not in ("0", "1"):
            signatures.setdefault(value, net)
    cone_cells = []
    new_nets = {}

    def build(net):
        value = patched.values[net]
        if value == 0:
            return ("tie", 0)
        if value == MASK:
            return ("tie", 1)
        if value in signatures:
            return ("net", signatures[value])
        if net in new_nets:
            return ("net", new_nets[net])
        name, pin = patched.driver[net]
        if name == "=":
            return build(pin)
        instance = patched.netlist.instances[name]
        cell = cells[instance.master]
        if cell.sequential:
            raise RuntimeError(f"the patched cone reaches register {name}, which the base lacks")
        new_name = f"eco_net_{len(new_nets) + 1}"
        new_nets[net] = new_name
        connections = [(pin, build(instance.pins[pin][0])) for pin in cell.inputs]
        output = next(pin for pin in cell.outputs if instance.pins.get(pin))
        connections.append((output, ("net", new_name)))
        cone_cells.append((f"eco_cell_{len(cone_cells) + 1}", instance.master, connections))
        return ("net", new_name)

    cone_reconnect = []
    for key in changed if not arguments.spares else []:
        name, pin = key.split("/")
        cone_reconnect.append((name, pin, build(patched.endpoints[key])))

    # Spare path: an endpoint that no pin move serves takes a tree of spare
    # gates on its own pin or on a pin of its first gates, fed by nets of its
    # cone and by ties. The requirement at a pin holds where the endpoint
    # then takes its new value and every other endpoint keeps its own.
    spare_kinds, spare_registers = read_spares(cells, arguments.spares) if arguments.spares else ([], [])

    def pin_net(name, bit):
        pins = base.netlist.instances[name].pins
        if bit in pins:
            return pins[bit][0]
        bus, index = re.match(r"(.+)\[(\d+)\]$", bit).groups()
        return list(reversed(pins[bus]))[int(index)]

    def requirement(key, target, name, pin):
        if key == f"{name}/{pin}":
            return target, MASK
        order = base.fanout(name)
        wrong = []
        for value in (0, MASK):
            values = ChainMap({}, base.values)
            base.evaluate(order, values, {(name, pin): value})
            meets = ~(base.endpoint_value(key, values) ^ target) & MASK
            for net in values.maps[0]:
                for other in endpoint_keys.get(net, []):
                    if other != key:
                        meets &= ~(values[net] ^ patched.endpoint_value(other)) & MASK
            wrong.append(~meets & MASK)
        if wrong[0] & wrong[1] or not wrong[0] | wrong[1]:
            return None
        return wrong[0], wrong[0] | wrong[1]

    def spare_tree(key):
        target = patched.endpoint_value(key)
        cone = base.fanin(base.endpoints[key], arguments.cone)
        pins = []
        if not key.startswith("port:"):
            pins.append(tuple(key.split("/")))
        for name in cone[:arguments.pins]:
            instance = base.netlist.instances[name]
            pins += [(name, pin) for pin in cells[instance.master].inputs if instance.pins.get(pin)]
        # The base nets that the patched cone's nearest gates read, either
        # polarity, come first: they carry the terms of the new function.
        # The search over them alone is short, and only if it fails do the
        # nets of the base's own cone join.
        focused = []
        if key in patched.endpoints:
            for name in patched.fanin(patched.endpoints[key], arguments.cone)[:arguments.focus]:
                for pin, connected in patched.netlist.instances[name].pins.items():
                    if not connected or connected[0] not in patched.values:
                        continue
                    value = patched.values[connected[0]]
                    for match in (value, value ^ MASK):
                        if match in signatures and signatures[match] not in focused:
                            focused.append(signatures[match])
        wide = list(focused)
        for name in cone[:arguments.near]:
            for pin, connected in base.netlist.instances[name].pins.items():
                if connected and connected[0] in base.values and connected[0] not in wide:
                    wide.append(connected[0])
        requirements = {}
        for nets, budget in [(focused, budget) for budget in range(1, arguments.spare_gates + 1)] + \
                           [(wide, budget) for budget in range(1, arguments.spare_gates + 1)]:
            for name, pin in pins:
                if (name, pin) not in requirements:
                    requirements[(name, pin)] = requirement(key, target, name, pin)
                if requirements[(name, pin)] is None:
                    continue
                required, care = requirements[(name, pin)]
                downstream = set()
                if name in base.position:
                    downstream = {net for gate in base.fanout(name) for net in base.outputs(gate)}
                pool = [(("tie", 0), 0), (("tie", 1), MASK)]
                seen = {0, MASK}
                for net in nets:
                    if net not in downstream and base.values[net] not in seen:
                        seen.add(base.values[net])
                        pool.append((("net", net), base.values[net]))
                found = SpareSearch(spare_kinds, pool).solve(required, care, budget)
                if found:
                    return name, pin, found
        return None

    spare_cells = []
    spare_moves = []

    def emit(node):
        if node[0] != "gate":
            return node
        spare = node[1]
        connections = [(pin, emit(child)) for pin, child in zip(spare.inputs, node[2])]
        net = f"eco_net_{len(spare_cells) + 1}"
        spare_cells.append((f"eco_spare_{len(spare_cells) + 1}", spare.kind, connections + [(spare.output, ("net", net))]))
        return ("net", net)

    for key, found in rewires:
        if found or not arguments.spares:
            continue
        tree = spare_tree(key)
        if tree is None:
            kinds = " ".join(spare.kind for spare in spare_kinds)
            sys.exit(f"find_patch: no spare patch for {key}: no tree of at most {arguments.spare_gates} spare gates "
                     f"({kinds}) on its pin or a pin of its first {arguments.pins} gates, fed from nets of its first "
                     f"{arguments.near} gates, gives the new function")
        name, pin, (node, value) = tree
        if key == f"{name}/{pin}":
            good = value == patched.endpoint_value(key)
        else:
            values = ChainMap({}, base.values)
            base.evaluate(base.fanout(name), values, {(name, pin): value})
            good = harmless(values, key, patched.endpoint_value(key))
        if not good:
            raise RuntimeError(f"the spare tree found for {key} fails its own simulation")
        spare_moves.append((key, name, pin, emit(node)))

    # Gates of the base that nothing reads once the pins move
    def dead(reconnect, new_cells):
        loads = {net: list(users) for net, users in base.loads.items()}
        stack = []
        for name, pin, _ in reconnect:
            old = base.netlist.instances[name].pins[pin][0]
            loads[old] = [user for user in loads.get(old, []) if user != (name, pin)]
            stack.append(old)
        for _, _, connections in new_cells:
            for pin, (kind, net) in connections:
                if kind == "net" and not net.startswith("eco_net_"):
                    loads.setdefault(net, []).append(("eco", pin))
        for _, _, (kind, net) in reconnect:
            if kind == "net" and not net.startswith("eco_net_"):
                loads.setdefault(net, []).append(("eco", "moved"))
        removed = []
        while stack:
            net = stack.pop()
            if loads.get(net) or net in base.netlist.ports or net not in base.driver:
                continue
            name, pin = base.driver[net]
            if name == "=":
                continue
            instance = base.netlist.instances[name]
            cell = cells[instance.master]
            if cell.sequential or name in removed:
                continue
            if any(loads.get(output) for output in base.outputs(name)):
                continue
            removed.append(name)
            for p in cell.inputs:
                if instance.pins.get(p):
                    source = instance.pins[p][0]
                    loads[source] = [user for user in loads.get(source, []) if user != (name, p)]
                    stack.append(source)
        return removed

    # The smallest patch found
    spare_groups = 0
    if arguments.spares:
        mode = "spare" if spare_cells else "metal"
        reconnect = [move for _, found in rewires for move in found or []]
        reconnect += [(name, pin, target) for _, name, pin, target in spare_moves]
        new_cells = []
        unloaded = dead(reconnect, spare_cells)
        removed = []
        used = defaultdict(int)
        for _, kind, _ in spare_cells:
            used[kind] += 1
        mix = {spare.kind: spare.count for spare in spare_kinds}
        spare_groups = max([-(-count // mix[kind]) for kind, count in used.items()], default=0)
    elif all(found for _, found in rewires):
        mode = "metal"
        reconnect = [move for _, found in rewires for move in found]
        new_cells = []
        unloaded = dead(reconnect, new_cells)
        removed = []
    elif all(choice for _, choice in added):
        mode = "gate"
        reconnect = []
        new_cells = []
        for _, (name, pin, master, first, second) in added:
            net = f"eco_net_{len(new_cells) + 1}"
            inputs = cells[master].inputs
            new_cells.append((f"eco_cell_{len(new_cells) + 1}", master,
                              [(inputs[0], ("net", first)), (inputs[1], ("net", second)),
                               (next(iter(cells[master].outputs)), ("net", net))]))
            reconnect.append((name, pin, ("net", net)))
        removed = dead(reconnect, new_cells)
        unloaded = []
    else:
        mode = "cone"
        reconnect = cone_reconnect
        new_cells = cone_cells
        removed = dead(reconnect, new_cells)
        unloaded = []

    def shown(kind, net):
        return net if kind == "net" else f"tie {net}"

    # Nets whose pins change, each routed again: those of moved pins, the
    # new cells' or spares' nets and the removed cells' nets. A tie target
    # takes a tie cell's net, and the spares of each group leave their tie
    # cell's low net.
    rerouted = set()
    for name, pin, (kind, net) in reconnect:
        rerouted.add(pin_net(name, pin))
        rerouted.add(net if kind == "net" else f"(tie {net})")
    for _, _, connections in new_cells:
        for _, (kind, net) in connections:
            rerouted.add(net if kind == "net" else f"(tie {net})")
    high = False
    for _, _, connections in spare_cells:
        for _, (kind, net) in connections:
            if kind == "net":
                rerouted.add(net)
            high |= kind == "tie" and net == 1
    for index in range(spare_groups):
        rerouted.add(f"(tie low of spare group {index + 1})")
        if high:
            rerouted.add(f"(tie high of spare group {index + 1})")
    for name in removed:
        for pin, nets in base.netlist.instances[name].pins.items():
            rerouted.update(net for net in nets if net not in ("0", "1"))

    lines.append("")
    lines.append(f"metal-only patch        {'yes' if mode == 'metal' else 'no'}")
    for key, found in rewires:
        for name, pin, (kind, net) in found or []:
            lines.append(f"  {key}: {name}/{pin} moves to {shown(kind, net)}")
        if not found:
            lines.append(f"  {key}: no pin of its first {arguments.pins} gates, moved alone to a tie or a net of")
            lines.append(f"  its first {arguments.cone} gates, and no two pins of its driver give the new function")
    if arguments.spares:
        lines.append(f"spare patch             {'yes' if spare_cells else 'no'}")
        for key, name, pin, (kind, net) in spare_moves:
            lines.append(f"  {key}: {name}/{pin} moves to {net}")
        for cell_name, kind, connections in spare_cells:
            pins = " ".join(f"{pin}={shown(source, net)}" for pin, (source, net) in connections)
            lines.append(f"  + {cell_name:12s} spare {kind:8s} {pins}")
        if spare_registers:
            lines.append(f"  spare registers unused: {' '.join(spare_registers)} (a register takes a clock net)")
    else:
        lines.append(f"one-gate patch          {'yes' if all(choice for _, choice in added) else 'no'}")
        for key, choice in added:
            if choice:
                name, pin, master, first, second = choice
                lines.append(f"  {key}: {name}/{pin} moves to a new {master} of {first} and {second}")
        lines.append(f"copied cone             {len(cone_cells)} cells")
        for cell_name, master, connections in cone_cells:
            pins = " ".join(f"{pin}={shown(kind, net)}" for pin, (kind, net) in connections)
            lines.append(f"  + {cell_name:12s} {master:28s} {pins}")
    lines.append("")
    lines.append(f"patch chosen            {mode}")
    lines.append(f"cells added             {len(new_cells)}")
    lines.append(f"cells removed           {len(removed)}")
    if arguments.spares:
        lines.append(f"spare cells used        {len(spare_cells)}")
        lines.append(f"spare groups            {spare_groups}")
    lines.append(f"pins moved              {len(reconnect)}")
    for name in removed:
        lines.append(f"  - {name:40s} {base.netlist.instances[name].master}")
    for name in unloaded:
        lines.append(f"  unloaded, left in place: {name} {base.netlist.instances[name].master}")
    for name, pin, (kind, net) in reconnect:
        lines.append(f"  {name}/{pin} moves to {shown(kind, net)}")
    lines.append(f"nets routed again       {len(rerouted)}")
    for net in sorted(rerouted):
        lines.append(f"  {net}")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Tcl data for the layout script
    def quoted(text):
        return "{" + str(text) + "}"
    with open(arguments.patch, "w") as handle:
        handle.write("# Generated by eco/find_patch.py from the base and patched netlists.\n")
        handle.write(f"set patch_mode {mode}\n")
        handle.write("set patch_cells {\n")
        for cell_name, master, connections in new_cells:
            pins = " ".join(f"{pin} {{{kind} {quoted(net)}}}" for pin, (kind, net) in connections)
            handle.write(f"    {{{cell_name} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_spares {\n")
        for cell_name, kind, connections in spare_cells:
            pins = " ".join(f"{pin} {{{source} {quoted(net)}}}" for pin, (source, net) in connections)
            handle.write(f"    {{{cell_name} {kind} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_moves {\n")
        for name, pin, (kind, net) in reconnect:
            handle.write(f"    {{{quoted(name)} {pin} {{{kind} {quoted(net)}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_removed {\n")
        for name in removed:
            handle.write(f"    {quoted(name)}\n")
        handle.write("}\n")

if __name__ == "__main__":
    main()
