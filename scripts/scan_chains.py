#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py  Scan chain lengths and polarities from a netlist
# ==========================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.X | re.S)

FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
OUTPUT_GATE = re.compile(r"scan_out_?\d+_gate$")


class NetlistError(Exception):
    pass


# --------------------------------------------------------------------------
# Parsing
# --------------------------------------------------------------------------

def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("%s: unexpected end" % self.path)
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError("%s: expected %r, found %r near token %d" % (self.path, expected, value, self.index))
        self.index += 1
        return value

    def name(self):
        kind, value = self.tokens[self.index]
        if kind != "name":
            raise NetlistError("%s: expected a name, found %r" % (self.path, value))
        self.index += 1
        return value

    def modules(self):
        while self.peek() is not None:
            self.take("module")
            yield self.module()

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.name()
            if bits:
                module.ranges[name] = bits
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.name()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # An expression is kept as a list of parts, each a constant, a name, a
    # bit or a part select, in the order written (most significant first).
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return parts
        kind, value = self.tokens[self.index]
        if kind in ("constant", "number"):
            self.index += 1
            return [("constant", value)]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [("select", name, msb, lsb)]
            self.take("]")
            return [("bit", name, msb)]
        return [("name", name)]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", text)
    if not match:
        return [("constant", int(text) & 1)]
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError("unknown constant %s" % text)
    value = int(digits, base)
    return [("constant", (value >> i) & 1) for i in reversed(range(width))]


def expand(module, parts):
    bits = []
    for part in parts:
        if part[0] == "constant":
            bits.extend(constant_bits(part[1]))
        elif part[0] == "name":
            name = part[1]
            if name in module.ranges:
                bits.extend((name, i) for i in span(*module.ranges[name]))
            else:
                bits.append((name, None))
        elif part[0] == "bit":
            bits.append((part[1], part[2]))
        else:
            bits.extend((part[1], i) for i in span(part[2], part[3]))
    return bits


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------

class Netlist:
    """Loads of every net of one module, assigns merged."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}

        for left, right in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError("%s: assign of %d bits to %d" % (module.name, len(right_bits), len(left_bits)))
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)

        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            connected = {}
            block = modules.get(cell)
            for pin, parts in pins.items():
                if parts is None:
                    continue
                bits = expand(module, parts)
                if block:
                    indices = span(*block.ranges[pin]) if pin in block.ranges else [None]
                    if len(indices) != len(bits):
                        raise NetlistError("%s: %s.%s has %d bits, %d connected"
                                           % (module.name, name, pin, len(indices), len(bits)))
                    direction = block.directions.get(pin)
                else:
                    indices = span(len(bits) - 1, 0) if len(bits) > 1 else [None]
                    direction = "output" if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") else "input"
                for index, bit in zip(indices, bits):
                    net = self.find(bit)
                    connected[(pin, index)] = net
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin, index))
                    else:
                        self.drivers.setdefault(net, []).append((name, pin, index))
            self.pins[name] = (cell, connected)

        self.output_ports = {}
        for port, direction in module.directions.items():
            if direction != "output":
                continue
            indices = span(*module.ranges[port]) if port in module.ranges else [None]
            for index in indices:
                self.output_ports.setdefault(self.find((port, index)), []).append((port, index))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            # A constant stays the root, so that a tied net shows as such.
            if a[0] == "constant":
                a, b = b, a
            self.parent[a] = b

    def pin_net(self, name, pin, index=None):
        return self.pins[name][1].get((pin, index))


# --------------------------------------------------------------------------
# Chain walk
# --------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = 0
        self.output = None
        self.first = None
        self.last = None
        self.error = None


def follow(netlist, modules, net):
    """Ends reached from a net through buffers, inverters and the gate of a
    scan output, each with its inversion."""
    ends = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for port, index in netlist.output_ports.get(net, []):
            if port == "scan_out":
                ends.append(("port", index, inverted))
        for name, pin, index in netlist.loads.get(net, []):
            cell = netlist.pins[name][0]
            if cell in modules:
                if pin == "scan_in":
                    ends.append(("block", (name, index), inverted))
            elif FLOP.match(cell):
                if pin == "SI":
                    ends.append(("flop", name, inverted))
            elif pin == "A" and BUFFER.match(cell):
                queue.append((netlist.pin_net(name, "Y"), inverted))
            elif pin == "A" and INVERTER.match(cell):
                queue.append((netlist.pin_net(name, "Y"), inverted ^ 1))
            elif pin == "A" and OUTPUT_GATE.search(name):
                queue.append((netlist.pin_net(name, "Y"), inverted))
    return ends


def walk_module(name, modules, summaries):
    module = modules[name]
    netlist = Netlist(module, modules)
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise NetlistError("%s has no scan_in and scan_out buses" % name)

    # Blocks first, so that a chain through a block takes the block's chain.
    for cell, _, _ in module.instances:
        if cell in modules and cell not in summaries:
            summaries[cell] = walk_module(cell, modules, summaries)[0]

    chains = []
    used_flops = set()
    used_block_chains = set()
    for k in sorted(span(*module.ranges["scan_in"])):
        chain = Chain(k)
        chains.append(chain)
        net = netlist.find(("scan_in", k))
        inverted = 0
        visited = set()
        while chain.error is None:
            ends = follow(netlist, modules, net)
            if not ends:
                chain.error = "open after %s" % (chain.last or "scan_in[%d]" % k)
                break
            if len(ends) > 1:
                chain.error = "branches after %s to %s" % (chain.last or "scan_in[%d]" % k,
                                                          ", ".join(str(end[1]) for end in ends[:4]))
                break
            kind, target, inversion = ends[0]
            inverted ^= inversion
            if kind == "port":
                chain.output = target
                break
            if target in visited:
                chain.error = "loops at %s" % (target,)
                break
            visited.add(target)
            if kind == "flop":
                used_flops.add(target)
                chain.length += 1
                inverted ^= 1
                chain.first = chain.first or target
                chain.last = target
                net = netlist.pin_net(target, "QN")
            else:
                instance, index = target
                used_block_chains.add(target)
                block_chain = summaries[netlist.pins[instance][0]][index]
                if block_chain.error:
                    chain.error = "%s chain %d: %s" % (instance, index, block_chain.error)
                    break
                chain.length += block_chain.length
                inverted ^= block_chain.inverted
                chain.first = chain.first or "%s/%s" % (instance, block_chain.first)
                chain.last = "%s/%s" % (instance, block_chain.last)
                net = netlist.pin_net(instance, "scan_out", block_chain.output)
            if net is None:
                chain.error = "%s drives nothing" % chain.last
        chain.inverted = inverted
        if chain.error is None and chain.output != k:
            chain.error = "ends at scan_out[%s]" % chain.output

    # Every scan flop of the module and every chain of its blocks on exactly
    # one chain
    flops = {instance for cell, instance, _ in module.instances if FLOP.match(cell)}
    block_chains = {(instance, index) for cell, instance, _ in module.instances if cell in modules
                    for index in span(*modules[cell].ranges["scan_in"])}
    missing = sorted(flops - used_flops) + sorted("%s chain %d" % key for key in block_chains - used_block_chains)
    return chains, len(flops), missing


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("listing")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            with open(path) as source:
                tokens = tokenize(source.read(), path)
            for module in Parser(tokens, path).modules():
                modules[module.name] = module
        if arguments.top not in modules:
            raise NetlistError("module %s not found" % arguments.top)
        chains, flops, missing = walk_module(arguments.top, modules, {})
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print("FAIL scan_chains: %s" % error)
        return 1

    failed = False
    for chain in chains:
        if chain.error:
            failed = True
            print("chain %2d: FAIL %s" % (chain.index, chain.error))
        else:
            print("chain %2d: %5d flops, %-12s %s ... %s" % (
                chain.index, chain.length, "inverted" if chain.inverted else "not inverted",
                chain.first, chain.last))
    if missing:
        failed = True
        print("%d scan flops or block chains on no chain, first %s" % (len(missing), missing[0]))

    total = sum(chain.length for chain in chains)
    print("%s: %d chains, %d flops in all, %d scan flops of its own"
          % (arguments.top, len(chains), total, flops))
    if failed:
        print("FAIL scan_chains")
        return 1

    # One line a chain for the testbench: index, length, 1 if inverted
    with open(arguments.listing, "w") as listing:
        for chain in chains:
            listing.write("%d %d %d\n" % (chain.index, chain.length, chain.inverted))
    print("PASS scan_chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
