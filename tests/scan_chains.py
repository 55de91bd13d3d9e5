#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced through a placed netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

ASYNC_PINS = ("RESET_B", "SET_B")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    cell = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and cell is not None:
                    pin = cell.setdefault(match.group(1), {"direction": None, "function": None})
                    continue
                match = re.match(r'\s*(direction|function)\s*:\s*"?([^";]+)"?\s*;', line)
                if match and pin is not None:
                    pin[match.group(1)] = match.group(2).strip()
    return cells


def is_and2(pins):
    """True for a cell of two inputs whose one output is their AND."""
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
    outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
    if len(inputs) != 2 or len(outputs) != 1:
        return False
    function = (outputs[0]["function"] or "").replace(" ", "").strip("()")
    return function in (f"{inputs[0]}&{inputs[1]}", f"{inputs[1]}&{inputs[0]}")


def repeater_kind(pins):
    """'buffer' or 'inverter' for a cell of one input and one output that
    passes or inverts it, else None."""
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (outputs[0]["function"] or "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return "inverter"
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise NetlistError(f"{path}: unreadable text at offset {position}")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                self.tokens.append((kind, match.group()))
        if position != len(text):
            raise NetlistError(f"{path}: unreadable text at offset {position}")
        self.index = 0
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self.parse()

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' at token {self.index}")
        self.index += 1
        return kind, value

    def parse(self):
        self.take("module")
        self.top = self.take()[1]
        while self.peek() != ";":
            self.take()
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        direction = self.take()[1]
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        names = [self.take()[1]]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take()[1])
        self.take(";")
        if direction != "wire":
            for name in names:
                self.ports[name] = (direction, width)

    def net(self):
        """One net expression: a list of net keys, None for a constant bit."""
        kind, value = self.take()
        if value == "{":
            nets = self.net()
            while self.peek() == ",":
                self.take(",")
                nets += self.net()
            self.take("}")
            return nets
        if kind == "constant":
            return [None]
        if self.peek() == "[":
            self.take("[")
            bit = self.take()[1]
            self.take("]")
            return [f"{value}[{bit}]"]
        return [value]

    def assignment(self):
        self.take("assign")
        left = self.net()
        self.take("=")
        right = self.net()
        self.take(";")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.aliases[target] = source

    def instance(self):
        cell = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            nets = self.net() if self.peek() != ")" else []
            self.take(")")
            pins[pin] = nets[0] if len(nets) == 1 else None
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def scan_port_width(netlist):
    """The width of scan_in and scan_out, one chain a bit, each a bus from
    bit 0."""
    widths = {}
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        if name not in netlist.ports:
            raise NetlistError(f"the netlist has no port {name}")
        found, width = netlist.ports[name]
        if found != direction or width is None or min(width) != 0:
            raise NetlistError(f"{name} is not an {direction} bus from bit 0")
        widths[name] = max(width) + 1
    if widths["scan_in"] != widths["scan_out"]:
        raise NetlistError(f"scan_in is {widths['scan_in']} bits wide and scan_out {widths['scan_out']}")
    return widths["scan_in"]


def reference(net):
    """A hierarchical reference to a net of the instance dut."""
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def trace(netlist, cells, chain_count):
    loads = defaultdict(list)
    flops = {}
    repeaters = {}
    gates = {}
    async_nets = set()
    port_nets = {}

    # Only the scan flops' sets and resets are watched. A spare flop stays
    # in reset, held by its tie cell.
    for cell, name, pins in netlist.instances:
        directions = cells.get(cell, {})
        kind = repeater_kind(directions) if directions else None
        for pin, net in pins.items():
            if net is None:
                continue
            net = netlist.resolve(net)
            if directions.get(pin, {}).get("direction") == "input":
                loads[net].append((name, pin))
                if pin in ASYNC_PINS and "SCD" in pins:
                    async_nets.add(net)
        if "SCD" in pins:
            if "CLK_N" in pins:
                raise NetlistError(f"{name}: a falling-edge scan flop, which the flush does not model")
            flops[name] = netlist.resolve(pins["Q"]) if pins.get("Q") else None
        elif kind:
            output = [pin for pin, value in directions.items() if value["direction"] == "output"][0]
            if pins.get(output) is not None:
                repeaters[name] = (kind, netlist.resolve(pins[output]))
        elif directions and is_and2(directions):
            inputs = {pin: netlist.resolve(pins[pin]) for pin, value in directions.items()
                      if value["direction"] == "input" and pins.get(pin) is not None}
            output = [pin for pin, value in directions.items() if value["direction"] == "output"][0]
            if len(inputs) == 2 and pins.get(output) is not None:
                gates[name] = (inputs, netlist.resolve(pins[output]))

    # Nets that carry scan_en through buffers and pairs of inverters
    enable_nets = set()
    seen = set()
    queue = [(netlist.resolve("scan_en"), 0)]
    while queue:
        net, inversions = queue.pop()
        if (net, inversions) in seen:
            continue
        seen.add((net, inversions))
        if inversions == 0:
            enable_nets.add(net)
        for name, pin in loads.get(net, []):
            if name in repeaters:
                kind, output = repeaters[name]
                queue.append((output, inversions ^ (kind == "inverter")))

    for index in range(chain_count):
        port_nets[netlist.resolve(f"scan_out[{index}]")] = index

    def next_link(net):
        """The next scan input or scan output that a net reaches through
        buffers and inverters, with the number of inversions on the way."""
        found = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            net, inversions = queue.pop(0)
            if net in visited:
                continue
            visited.add(net)
            if net in port_nets:
                found.append(("port", port_nets[net], inversions))
            for name, pin in loads.get(net, []):
                if pin == "SCD" and name in flops:
                    found.append(("flop", name, inversions))
                elif name in repeaters:
                    kind, output = repeaters[name]
                    queue.append((output, inversions + (kind == "inverter")))
                elif name in gates:
                    # A chain end gated by scan_en passes while scan_en is high.
                    inputs, output = gates[name]
                    other = [value for key, value in inputs.items() if key != pin]
                    if other and other[0] in enable_nets:
                        queue.append((output, inversions))
        return found

    chains = []
    on_chain = set()
    for index in range(chain_count):
        start = f"scan_in[{index}]"
        net = netlist.resolve(start)
        order = []
        inversions = 0
        while True:
            found = next_link(net)
            if not found:
                raise NetlistError(f"the chain from {start} ends after {len(order)} flops without a scan output")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise NetlistError(f"the chain from {start} forks after {len(order)} flops, to {names}")
            kind, target, steps = found[0]
            inversions += steps
            if kind == "port":
                break
            if target in on_chain:
                raise NetlistError(f"the chain from {start} runs into {target}, which is already on a chain")
            on_chain.add(target)
            order.append(target)
            net = flops[target]
            if net is None:
                raise NetlistError(f"{target} drives no net from Q")
        chains.append({"start": start, "end": target, "flops": order, "inverts": inversions % 2})

    return chains, len(flops), sorted(async_nets)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_include(path, chains, async_nets):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["inverts"]) for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};",
        f"localparam int ASYNC_NETS = {len(async_nets)};",
        "wire [ASYNC_NETS-1:0] async_controls = {",
    ]
    lines += [f"    {reference(net)}," for net in async_nets[:-1]]
    lines += [f"    {reference(async_nets[-1])}", "};"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True,
                        help="chains that the settings ask for, which must be the scan ports' width")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist)
        chain_count = scan_port_width(netlist)
        if chain_count != arguments.chains:
            raise NetlistError(f"the scan ports are {chain_count} bits wide, the settings ask for {arguments.chains} chains")
        chains, scan_flops, async_nets = trace(netlist, cells, chain_count)
    except (NetlistError, IndexError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if not async_nets:
        print("FAIL  no flop has an asynchronous set or reset, so nothing can be watched")
        return 1

    lines = [f"{'chain':<14} {'flops':>6} {'inverts':>8}  {'scan output':<14} last flop"]
    for chain in chains:
        last = chain["flops"][-1] if chain["flops"] else "-"
        end = f"scan_out[{chain['end']}]"
        lines.append(f"{chain['start']:<14} {len(chain['flops']):>6} {chain['inverts']:>8}  {end:<14} {last}")
    chained = sum(len(chain["flops"]) for chain in chains)
    lines.append(f"{chained} of {scan_flops} scan flops on {len(chains)} chains, "
                 f"{len(async_nets)} nets at asynchronous set and reset pins")
    report = "\n".join(lines)
    with open(arguments.report, "w") as handle:
        handle.write(report + "\n")
    print(report)

    # A flop on no chain is never flushed, so its stages see no pattern.
    if chained != scan_flops:
        print(f"FAIL  {scan_flops - chained} scan flops are on no chain")
        return 1

    write_include(arguments.include, chains, async_nets)
    return 0


if __name__ == "__main__":
    sys.exit(main())
