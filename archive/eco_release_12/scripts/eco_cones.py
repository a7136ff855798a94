#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from gated_flops import CLOCK_GATE, FLOP, NetlistError, read_netlist  # noqa: E402

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def liberty_functions(paths):
    """Output functions of the kit's comb cells, as Python expressions."""
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\"?([\w]+)\"?\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\"?([\w]+)\"?\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


def patterns(seed):
    """Random patterns, a quarter of them with few ones and a quarter with many."""
    generator = random.Random(seed)
    word = generator.getrandbits(PATTERNS)
    quarter = PATTERNS // 4
    sparse = generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS)
    dense = generator.getrandbits(PATTERNS) | generator.getrandbits(PATTERNS) | generator.getrandbits(PATTERNS)
    low = (1 << quarter) - 1
    return (word & ~(low | low << quarter)) | (sparse & low) | (dense & (low << quarter))


def lef_pins(paths):
    """Pin directions of every macro and cell in the LEFs."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


class Design:
    def __init__(self, path, top, directions, functions):
        self.functions = functions
        modules = read_netlist(path)
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        self.module = modules[top]
        self.directions = directions
        self.alias = {}
        self.cells = {}      # name -> (cell, {pin: bit})
        self.driver = {}     # bit -> (name, pin)
        self.sinks = {}      # bit -> [(name, pin)]
        for cell, name, pins in self.module.instances:
            if cell == "assign":
                self.alias[pins["Y"][0]] = pins["A"][0]
        for cell, name, pins in self.module.instances:
            if cell == "assign":
                continue
            if cell not in directions:
                raise NetlistError(f"{path}: no LEF for {cell} ({name})")
            bits = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    bits[pin] = self.root(nets[0])
                else:
                    for index, net in enumerate(reversed(nets)):
                        bits[f"{pin}[{index}]"] = self.root(net)
            self.cells[name] = (cell, bits)
            for pin, bit in bits.items():
                if self.direction(cell, pin) == "output":
                    self.driver[bit] = (name, pin)
                else:
                    self.sinks.setdefault(bit, []).append((name, pin))
        self.inputs = {self.root(b) for p, d in self.module.ports.items() if d == "input"
                       for b in self.module.bits(p)}
        self.outputs = {b for p, d in self.module.ports.items() if d == "output"
                        for b in self.module.bits(p)}
        self.values = {}

    def root(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"assigns loop at {bit}")
        return bit

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        return self.directions[cell].get(base, self.directions[cell].get(pin, "input"))

    def named(self, name):
        cell = self.cells[name][0]
        return bool(FLOP.match(cell) or CLOCK_GATE.match(cell) or not cell.startswith("sg13g2_"))

    def leaf(self, bit):
        """The named cell pin, port or constant that a net is taken from, else None."""
        if bit.startswith("1'b"):
            return ("const", bit)
        if bit in self.inputs:
            return ("port", bit)
        if bit not in self.driver:
            return ("undriven", bit)
        name, pin = self.driver[bit]
        if self.named(name):
            return ("pin", name, pin)
        return None

    def value(self, bit):
        """A net's values over the random patterns, from those of named cells' outputs and ports."""
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                if leaf[0] == "const":
                    self.values[net] = MASK if leaf[1] == "1'b1" else 0
                elif leaf[0] == "pin" and leaf[2] == "Q_N":
                    self.values[net] = ~patterns(seed_of(leaf[1], "Q")) & MASK
                else:
                    self.values[net] = patterns(seed_of(*leaf[1:]))
                stack.pop()
                continue
            name, out = self.driver[net]
            cell, pins = self.cells[name]
            ins = {p: b for p, b in pins.items() if self.direction(cell, p) != "output"}
            missing = [b for b in ins.values() if b not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise NetlistError(f"combinational loop near {net}")
                stack.extend(missing)
                continue
            function = self.functions.get(cell, {}).get(out)
            if function is None:
                raise NetlistError(f"no function for {cell}/{out}")
            values = {p: self.values[b] for p, b in ins.items()}
            self.values[net] = eval(function, {}, values) & MASK
            stack.pop()
        return self.values[bit]

    def endpoints(self):
        for name, (cell, pins) in self.cells.items():
            if self.named(name):
                for pin, bit in pins.items():
                    if self.direction(cell, pin) != "output":
                        yield name, pin, bit


def group_of(name):
    """The hierarchy above a cell, whose cells the ECO places its copies beside."""
    return name.rsplit(".", 1)[0] if "." in name else ""


def seed_of(*words):
    return int(hashlib.sha1("/".join(words).encode()).hexdigest()[:16], 16)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Cones that a functional ECO copies into the layout.")
    parser.add_argument("--old", required=True, help="netlist that the layout was made from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the comb cells")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--out", required=True, help="Tcl lists for the ECO's layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        directions = lef_pins(args.lef)
        functions = liberty_functions(args.lib)
        old = Design(args.old, args.top, directions, functions)
        new = Design(args.new, args.top, directions, functions)
        layout = Design(args.layout, args.top, directions, functions)
    except (NetlistError, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 2

    # TARGETS
    targets = []
    added = []
    for name, pin, bit in new.endpoints():
        if name not in old.cells:
            if name not in added:
                added.append(name)
            continue
        if old.cells[name][0] != new.cells[name][0]:
            print(f"eco_cones: {name} is {old.cells[name][0]} before and {new.cells[name][0]} after",
                  file=sys.stderr)
            return 1
        before = old.cells[name][1].get(pin)
        if before is None or old.value(before) != new.value(bit):
            targets.append((name, pin, bit))
    removed = [name for name in old.cells if old.named(name) and name not in new.cells]
    changed_outputs = [b for b in new.outputs if old.value(old.root(b)) != new.value(new.root(b))] \
        if new.outputs == old.outputs else sorted(new.outputs ^ old.outputs)
    if removed or changed_outputs:
        print(f"eco_cones: named cells removed {removed[:5]}, outputs changed {changed_outputs[:5]}: "
              "not an ECO that this script copies", file=sys.stderr)
        return 1

    # SOURCES IN THE LAYOUT
    # A net that also reaches an unchanged pin of a named cell is taken from
    # that pin, so that the copy stops where the layout already has the net.
    target_pins = {(n, p) for n, p, _ in targets}
    unchanged = {}
    for name, pin, bit in new.endpoints():
        if name in old.cells and (name, pin) not in target_pins:
            unchanged.setdefault(bit, []).append((name, pin))

    # A comb net of the old netlist that the layout still has, driven by the
    # same cell, is taken by name where a new net has the same values.
    existing = {}
    for bit, (name, pin) in old.driver.items():
        if old.named(name) or layout.driver.get(bit, (None,))[0] != name:
            continue
        existing.setdefault(old.value(bit), bit)

    copied = {}       # comb cell name -> index
    groups = {}
    order = []
    references = {}

    def reference(bit, group, clock=False):
        if bit in references:
            return references[bit]
        leaf = new.leaf(bit)
        if leaf is not None and leaf[0] == "undriven":
            raise NetlistError(f"net {bit} has no driver")
        if leaf is not None and leaf[0] == "pin" and leaf[1] in added:
            found = ("new", leaf[1], leaf[2])
        elif bit in unchanged and not (leaf is not None and leaf[0] == "const"):
            found = ("sinks", tuple(unchanged[bit][:24]), clock)
        elif leaf is not None:
            found = leaf
        elif new.value(bit) in existing:
            found = ("net", existing[new.value(bit)])
        elif BUFFER.match(new.cells[new.driver[bit][0]][0]):
            cell, pins = new.cells[new.driver[bit][0]]
            found = reference(pins["A"], group, clock)
        else:
            name, pin = new.driver[bit]
            if name not in copied:
                copied[name] = len(order)
                order.append(name)
                groups[name] = group
                cell, pins = new.cells[name]
                for input_pin, input_bit in sorted(pins.items()):
                    if new.direction(cell, input_pin) != "output":
                        reference(input_bit, group)
            found = ("new", f"eco_cell_{copied[name]}", pin)
        references[bit] = found
        return found

    try:
        for name, pin, bit in targets:
            reference(bit, group_of(name), clock=pin in ("CLK", "B_CLK", "A_CLK"))
        for name in added:
            cell, pins = new.cells[name]
            for pin, bit in sorted(pins.items()):
                if new.direction(cell, pin) != "output":
                    reference(bit, group_of(name), clock=pin == "CLK")
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    # TCL LISTS
    def ref_text(ref):
        kind = ref[0]
        if kind == "new":
            return f"new {tcl_word(ref[1])} {ref[2]}"
        if kind == "pin":
            return f"pin {tcl_word(ref[1])} {ref[2]}"
        if kind == "sinks":
            pairs = " ".join(f"{tcl_word(n)} {p}" for n, p in ref[1])
            return f"sinks {{{pairs}}} {int(ref[2])}"
        if kind == "net":
            return f"net {tcl_word(ref[1])}"
        if kind == "port":
            return f"port {tcl_word(ref[1])}"
        if kind == "const":
            return f"const {ref[1][-1]}"
        raise NetlistError(f"unknown reference {ref}")

    with open(args.out, "w") as out:
        out.write("# Written by scripts/eco_cones.py from the old and new netlists\n")
        out.write("set eco_cells {\n")
        for name in added:
            cell, pins = new.cells[name]
            connections = " ".join(f"{p} {{{ref_text(references[b])}}}" for p, b in sorted(pins.items())
                                   if new.direction(cell, p) != "output")
            out.write(f"  {{{tcl_word(name)} {cell} {tcl_word(group_of(name))} {{{connections}}}}}\n")
        for index, name in enumerate(order):
            cell, pins = new.cells[name]
            connections = " ".join(f"{p} {{{ref_text(references[b])}}}" for p, b in sorted(pins.items())
                                   if new.direction(cell, p) != "output")
            out.write(f"  {{eco_cell_{index} {cell} {tcl_word(groups[name])} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for name, pin, bit in targets:
            out.write(f"  {{{tcl_word(name)} {pin} {{{ref_text(references[bit])}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"named cells added {len(added)}\n")
        report.write(f"changed pins of named cells {len(targets)}\n")
        report.write(f"comb cells copied {len(order)}\n")
        counts = {}
        for name in order:
            counts[new.cells[name][0]] = counts.get(new.cells[name][0], 0) + 1
        for cell in sorted(counts):
            report.write(f"  {cell} {counts[cell]}\n")
        report.write("added\n")
        for name in added:
            report.write(f"  {name} {new.cells[name][0]}\n")
        report.write("changed\n")
        for name, pin, _ in targets:
            report.write(f"  {name}/{pin}\n")
    print(f"eco_cones: {len(added)} named cells added, {len(targets)} pins changed, {len(order)} comb cells copied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
