#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through a structural netlist
# ============================================================================
"""Trace each scan chain of a netlist from its output port to its input."""

import argparse
import glob
import os
import re
import sys

# ============================================================================
# LEF pin directions
# ============================================================================


def read_lef(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro is not None and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    \s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<symbol>\S)
    )""", re.S | re.X)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None or kind == "comment":
            continue
        value = match.group(kind)
        if kind == "escaped":
            body = value[1:]
            # An escaped name that needs no escape is the plain name
            value = body if SIMPLE_NAME.match(body) else value
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = []


class Parser:
    def __init__(self, text, path):
        self.stream = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.stream):
            return self.stream[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise SyntaxError(f"{self.path}: unexpected end of file")
        kind, value = self.stream[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"{self.path}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
            elif word == "`timescale":
                continue
            else:
                raise SyntaxError(f"{self.path}: unexpected '{word}' outside a module")
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    separator = self.take()
                    if separator == ";":
                        break
            elif word == "assign":
                while True:
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    module.assigns.append((target, source))
                    if self.take() == ";":
                        break
            else:
                module.instances.append(self.instance(module, word))

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        inst = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            inst.pins.append((pin, bits))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return inst

    def skip_group(self):
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.stream[self.position]
        self.position += 1
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise SyntaxError(f"{self.path}: bad net reference '{value}'")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [f"{value}[{index}]" for index in span_indices(high, low)]
        if value in module.ranges:
            return [f"{value}[{index}]" for index in span_indices(*module.ranges[value])]
        return [value]


def span_indices(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"'{digit}" for digit in digits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            modules.update(Parser(netlist.read(), path).modules())
    return modules


# ============================================================================
# Connectivity
# ============================================================================

# Cell pins take their direction from the LEF, and a module defined in the
# netlist (a partition inside the top) is entered, so chains are counted
# through both levels.
class Design:
    def __init__(self, modules, lef):
        self.modules = modules
        self.lef = lef
        self.drivers = {}
        self.connections = {}
        for module in modules.values():
            self.index(module)

    def pin_bits(self, module, inst):
        # Bus pins are listed MSB first, as the netlist writes them
        pairs = []
        for pin, bits in inst.pins:
            if inst.master in self.modules:
                child = self.modules[inst.master]
                names = [f"{pin}[{index}]" for index in span_indices(*child.ranges[pin])] \
                    if pin in child.ranges else [pin]
            elif len(bits) > 1:
                indices = sorted((int(p[len(pin) + 1:-1]) for p in self.lef.get(inst.master, {})
                                  if p.startswith(pin + "[")), reverse=True)
                names = [f"{pin}[{index}]" for index in indices]
            else:
                names = [pin]
            if bits and len(names) != len(bits):
                raise ValueError(f"{module.name}: {inst.name}.{pin} has {len(bits)} bits, "
                                 f"{inst.master} has {len(names)}")
            pairs += zip(names, bits) if bits else [(name, None) for name in names]
        return dict(pairs)

    def direction(self, inst, pin_bit):
        if inst.master in self.modules:
            return self.modules[inst.master].ports.get(pin_bit.split("[")[0])
        pins = self.lef.get(inst.master)
        if pins is None:
            raise KeyError(f"no LEF macro or netlist module {inst.master}")
        return pins.get(pin_bit, pins.get(pin_bit.split("[")[0]))

    def index(self, module):
        drivers = {}
        connections = {}

        def drive(bit, source):
            if bit in drivers and drivers[bit] != source:
                raise ValueError(f"{module.name}: net {bit} has several drivers")
            drivers[bit] = source

        for port, direction in module.ports.items():
            if direction == "input":
                names = [f"{port}[{index}]" for index in span_indices(*module.ranges[port])] \
                    if port in module.ranges else [port]
                for name in names:
                    drive(name, ("port", name))
        for inst in module.instances:
            pins = self.pin_bits(module, inst)
            connections[inst.name] = pins
            for pin_bit, net in pins.items():
                if net is not None and self.direction(inst, pin_bit) == "output":
                    drive(net, ("cell", inst, pin_bit))
        for target, source in module.assigns:
            for bit, value in zip(target, source):
                drive(bit, ("const", value) if value.startswith("'") else ("alias", value))
        self.drivers[module.name] = drivers
        self.connections[module.name] = connections


# ============================================================================
# Chain trace
# ============================================================================

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
UNSCANNED = re.compile(r"^(DFF|DHL|DLL)")


class Broken(Exception):
    pass


def trace(design, module_name, bit, prefix, flops, state):
    """Walk back from bit to an input port of the module; return that port bit."""
    drivers = design.drivers[module_name]
    connections = design.connections[module_name]
    seen = set()
    where = f"{prefix}{bit}"
    while True:
        if bit.startswith("'"):
            raise Broken(f"{where} is tied to {bit[1:]}")
        if bit in seen:
            raise Broken(f"loop at {prefix}{bit}")
        seen.add(bit)
        source = drivers.get(bit)
        if source is None:
            raise Broken(f"{prefix}{bit} is undriven")
        kind = source[0]
        if kind == "port":
            return bit
        if kind == "const":
            raise Broken(f"{prefix}{bit} is tied to {source[1][1:]}")
        if kind == "alias":
            bit = source[1]
            where = f"{prefix}{bit}"
            continue
        inst, pin_bit = source[1], source[2]
        pins = connections[inst.name]
        master = inst.master
        if master in design.modules:
            inner = trace(design, master, pin_bit, f"{prefix}{inst.name}/", flops, state)
            bit = pins.get(inner)
            where = f"{prefix}{inst.name}/{inner}"
            if bit is None:
                raise Broken(f"{prefix}{inst.name}/{inner} is open")
            continue
        if SCAN_FLOP.match(master):
            if pin_bit != "QN":
                raise Broken(f"{prefix}{inst.name} drives the chain from {pin_bit}")
            flops.append(prefix + inst.name)
            state["inversions"] += 1
            bit = pins.get("SI")
            where = f"{prefix}{inst.name}/SI"
            if bit is None:
                raise Broken(f"{prefix}{inst.name}/SI is open")
            continue
        if BUFFER.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                state["inversions"] += 1
            bit = pins.get("A")
            where = f"{prefix}{inst.name}/A"
            if bit is None:
                raise Broken(f"{prefix}{inst.name}/A is open")
            continue
        if master.startswith("TIE"):
            raise Broken(f"{prefix}{bit} is tied off by {master} {prefix}{inst.name}")
        raise Broken(f"{prefix}{bit} is driven by {master} {prefix}{inst.name}/{pin_bit}")


def all_flops(design, module_name, prefix, scan, unscanned):
    for inst in design.modules[module_name].instances:
        if inst.master in design.modules:
            all_flops(design, inst.master, f"{prefix}{inst.name}/", scan, unscanned)
        elif SCAN_FLOP.match(inst.master):
            scan.append(prefix + inst.name)
        elif UNSCANNED.match(inst.master):
            unscanned.append(f"{inst.master} {prefix}{inst.name}")


# ============================================================================
# Testbench setup
# ============================================================================

def banner(name):
    rule = "// " + "=" * 76
    return [rule, f"// {name} : generated by tests/scan/scan_chains.py", rule]


def write_setup(folder, top, chains, lengths, parities, cycles):
    lines = banner("scan_chains.vh")
    lines += [f"localparam integer CHAINS = {chains};",
              f"localparam integer CYCLES = {cycles};",
              "",
              "initial begin"]
    for k in range(chains):
        lines.append(f"    traced_length[{k}] = {lengths[k]};")
        lines.append(f"    traced_parity[{k}] = {parities[k]};")
    lines.append("end")
    with open(os.path.join(folder, "scan_chains.vh"), "w") as setup:
        setup.write("\n".join(lines) + "\n")

    connections = []
    for port in top.port_order:
        span = top.ranges.get(port)
        width = abs(span[0] - span[1]) + 1 if span else 1
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif top.ports[port] == "input":
            connections.append(f"    .{port}({width}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines = banner("scan_dut.vh") + [f"{top.name} dut (", ",\n".join(connections), ");"]
    with open(os.path.join(folder, "scan_dut.vh"), "w") as setup:
        setup.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_files = []
    for pattern in args.lef:
        lef_files += sorted(glob.glob(pattern))
    design = Design(read_netlists(args.netlist), read_lef(lef_files))
    if args.top not in design.modules:
        sys.exit(f"scan chains: no module {args.top} in the netlist")
    top = design.modules[args.top]

    misses = []
    lengths = []
    parities = []
    chained = {}
    for k in range(args.chains):
        flops = []
        state = {"inversions": 0}
        try:
            start = trace(design, args.top, f"scan_out[{k}]", "", flops, state)
            if start != f"scan_in[{k}]":
                raise Broken(f"starts at port {start}")
            lengths.append(len(flops))
            parities.append(state["inversions"] % 2)
            print(f"chain {k:2d}: {len(flops)} flops, "
                  f"{'inverting' if state['inversions'] % 2 else 'non-inverting'}")
        except Broken as reason:
            # The simulation still runs, so the broken chain is seen there too
            lengths.append(-1)
            parities.append(-1)
            misses.append(f"chain {k} broken after {len(flops)} flops from scan_out[{k}]: {reason}")
            print(f"chain {k:2d}: broken, {reason}")
        for flop in flops:
            chained.setdefault(flop, []).append(k)

    scan = []
    unscanned = []
    all_flops(design, args.top, "", scan, unscanned)
    for cell in unscanned:
        misses.append(f"sequential cell without scan: {cell}")
    loose = [flop for flop in scan if flop not in chained]
    repeated = [flop for flop, on in chained.items() if len(on) > 1]
    if loose:
        misses.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    if repeated:
        misses.append(f"{len(repeated)} scan flops on several chains, first {repeated[0]}")

    # Every chain is unloaded over at least its own length
    longest = max([length for length in lengths if length > 0], default=0)
    cycles = 2 * max(longest, len(scan) // args.chains) + 64
    write_setup(args.out, top, args.chains, lengths, parities, cycles)
    with open(os.path.join(args.out, "chains.txt"), "w") as table:
        for k in range(args.chains):
            table.write(f"{k} {lengths[k]} {parities[k]}\n")

    print(f"scan flops: {len(scan)}, on chains: {len(chained)}, longest chain: {longest}, "
          f"shift cycles: {cycles}")
    for miss in misses:
        print(f"MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
