#!/usr/bin/env python3
import argparse
import re
import sys

TARGET_PERCENT = 90.0

FLOP = re.compile(r"^sg13g2_s?df\w*$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")

# The kit's cells name their outputs with these pins only.
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> direction
        self.widths = {}     # name -> list of bit names, msb first
        self.port_order = []
        self.instances = []  # (cell, instance, {pin: [bit, ...]})

    def bits(self, name):
        return self.widths.get(name, [name])


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "word", word
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


def constant_bits(text):
    size, value = text.lower().split("'")
    base, digits = value.lstrip("s")[0], value.lstrip("s")[1:].replace("_", "")
    if base != "b":
        if any(c in "xz?" for c in digits):
            raise NetlistError(f"constant {text} is not binary")
        digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{d}" for d in digits]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, value=None):
        if self.at >= len(self.items):
            raise NetlistError(f"{self.path}: text ends early")
        kind, text = self.items[self.at]
        if value is not None and text != value:
            context = " ".join(t for _, t in self.items[max(0, self.at - 6):self.at + 3])
            raise NetlistError(f"{self.path}: expected '{value}' at '{context}'")
        self.at += 1
        return kind, text

    def name(self):
        kind, text = self.take()
        if kind not in ("name", "word"):
            raise NetlistError(f"{self.path}: expected a name, found '{text}'")
        return text

    def number(self):
        kind, text = self.take()
        if kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found '{text}'")
        return int(text)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                raise NetlistError(f"{self.path}: unexpected '{self.peek()[1]}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        _, kind = self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = self.name()
            if bits is not None:
                module.widths[name] = [f"{name}[{i}]" for i in bits]
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return constant_bits(text)
        name = self.name()
        if self.peek()[1] != "[":
            return list(module.bits(name))
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assign(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
        for index, (to, frm) in enumerate(zip(target, source)):
            module.instances.append(("assign", f"assign_{len(module.instances)}_{index}", {"A": [frm], "Y": [to]}))

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell}")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"can't read {path}: {error.strerror}")
    modules = Parser(text, path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def output_pins(cell, modules):
    if cell == "assign":
        return {"Y"}
    if cell in modules:
        return {p for p, d in modules[cell].ports.items() if d == "output"}
    if cell.startswith("sg13g2_"):
        return CELL_OUTPUTS
    return set()


def drivers(module, modules):
    """Maps each net bit to the (cell, instance, pins) that drives it."""
    driven = {}
    for item in module.instances:
        cell, _, pins = item
        for pin in output_pins(cell, modules):
            for bit in pins.get(pin, []):
                driven[bit] = item
    return driven


class ClockTracer:
    """Follows a clock net back through buffers and inverters to a gate, a port or logic."""

    def __init__(self, module, modules):
        self.module = module
        self.driven = drivers(module, modules)
        self.inputs = {bit for name, d in module.ports.items() if d == "input" for bit in module.bits(name)}
        self.known = {}

    def source(self, net):
        path = []
        while net not in self.known:
            path.append(net)
            if len(path) > 256:
                raise NetlistError(f"clock net {net} loops through buffers")
            item = self.driven.get(net)
            if item is None:
                found = ("port", net) if net in self.inputs else ("undriven", net)
                break
            cell, instance, pins = item
            if CLOCK_GATE.match(cell):
                found = ("gate", instance)
                break
            if (CLOCK_BUFFER.match(cell) or cell == "assign") and len(pins.get("A", [])) == 1:
                net = pins["A"][0]
                continue
            found = ("logic", f"{instance} ({cell})")
            break
        else:
            found = self.known[net]
        for step in path:
            self.known[step] = found
        return found


def count_level(module, modules, spare=None):
    """Flops and gated flops of a level, with spare flops counted apart."""
    tracer = ClockTracer(module, modules)
    flops = gated = 0
    ungated = []
    partitions = {}
    spares = [0, 0]
    for cell, instance, pins in module.instances:
        if cell in modules:
            partitions.setdefault(cell, []).append(instance)
            continue
        if not FLOP.match(cell):
            continue
        clock = pins.get("CLK", [])
        if len(clock) != 1:
            raise NetlistError(f"{module.name}: flop {instance} has no clock pin")
        kind, where = tracer.source(clock[0])
        if spare and spare.match(instance):
            spares[0] += 1
            spares[1] += kind == "gate"
            continue
        flops += 1
        if kind == "gate":
            gated += 1
        else:
            ungated.append((instance, kind, where))
    return flops, gated, ungated, partitions, tuple(spares)


def share(gated, flops):
    return 100.0 * gated / flops if flops else 0.0


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates in final netlists.")
    parser.add_argument("--port", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist, which places the partition")
    parser.add_argument("--port-module", default="shaper_port")
    parser.add_argument("--target", type=float, default=TARGET_PERCENT, help="percent, per level and in total")
    parser.add_argument("--list", type=int, default=10, help="ungated flops to list per level")
    parser.add_argument("--spares", help="instance names of spare flops, with * as wildcard; "
                        "they are counted apart, and the total is given with and without them")
    args = parser.parse_args()
    spare = None
    if args.spares:
        spare = re.compile("^" + ".*".join(re.escape(piece) for piece in args.spares.split("*")) + "$")

    try:
        port_modules = read_netlist(args.port)
        if args.port_module not in port_modules:
            raise NetlistError(f"{args.port}: no module {args.port_module}")
        levels = [(args.port_module, port_modules[args.port_module], port_modules)]
        copies = {}
        if args.top:
            top_modules = read_netlist(args.top)
            known = dict(top_modules)
            known[args.port_module] = port_modules[args.port_module]
            tops = [m for name, m in top_modules.items() if name != args.port_module]
            if len(tops) != 1:
                raise NetlistError(f"{args.top}: expected one top module, found {len(tops)}")
            levels.append((tops[0].name, tops[0], known))

        rows = []
        failed = []
        spare_flops = spare_gated = 0
        for name, module, modules in levels:
            flops, gated, ungated, partitions, spares = count_level(module, modules, spare)
            if flops == 0:
                raise NetlistError(f"{name}: no flops found")
            copies.update({cell: len(instances) for cell, instances in partitions.items()})
            rows.append((name, flops, gated))
            spare_flops += spares[0]
            spare_gated += spares[1]
            if ungated:
                print(f"{name}: {len(ungated)} flops not behind a clock gate, the first by clock source:")
                for instance, kind, where in ungated[:args.list]:
                    print(f"  {instance}  <- {kind} {where}")
            if share(gated, flops) < args.target:
                failed.append(name)
    except NetlistError as error:
        print(f"FAIL gated flops: {error}")
        return 1

    total_flops = total_gated = 0
    for name, flops, gated in rows:
        count = copies.get(name, 1)
        total_flops += count * flops
        total_gated += count * gated
    if args.top and copies.get(args.port_module, 0) == 0:
        print(f"FAIL gated flops: the top places no {args.port_module}")
        return 1

    print(f"{'level':<16}{'copies':>8}{'flops':>10}{'gated':>10}{'share':>9}")
    for name, flops, gated in rows:
        print(f"{name:<16}{copies.get(name, 1):>8}{flops:>10}{gated:>10}{share(gated, flops):>8.1f}%")
    print(f"{'total':<16}{'':>8}{total_flops:>10}{total_gated:>10}{share(total_gated, total_flops):>8.1f}%")

    total_share = share(total_gated, total_flops)
    if total_share < args.target:
        failed.append("total")
    with_spares = ""
    if spare:
        # Spare flops are placed once, in the top, and clocked straight from the tree.
        all_flops = total_flops + spare_flops
        all_share = share(total_gated + spare_gated, all_flops)
        print(f"{'spares':<16}{'':>8}{spare_flops:>10}{spare_gated:>10}{share(spare_gated, spare_flops):>8.1f}%")
        print(f"{'with spares':<16}{'':>8}{all_flops:>10}{total_gated + spare_gated:>10}{all_share:>8.1f}%")
        if all_share < args.target:
            failed.append("total with spares")
        with_spares = f", {all_share:.1f}% with the {spare_flops} spare flops"
    levels_text = ", ".join(f"{name} {share(gated, flops):.1f}%" for name, flops, gated in rows)
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} gated flops: {total_share:.1f}% of {total_flops} in total ({levels_text}){with_spares}, "
          f"target {args.target:g}%" + (f", short: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
