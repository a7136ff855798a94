#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gated_flops import FLOP, NetlistError, drivers, output_pins, read_netlist

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH_TEMPLATE = os.path.join(HERE, "scan_shift", "scan_shift_tb.sv")

# Every chain is compared over at least this many bits once it is full.
EXTRA_BITS = 128
SCAN_BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
SCAN_INVERTER = re.compile(r"^sg13g2_inv_\d+$")

CHAIN_LINE = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) from (\S+) to (\S+)$")
END_LINE = re.compile(r"^\s+(first|last) (\S+)$")
RESULT_LINE = re.compile(r"^chain (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+) first_bad (-?\d+)$")


class CheckError(Exception):
    pass


def read_chain_report(path):
    """Chains of a flow report by index: flops, scan input, sink, first and last flop."""
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if match:
            index = int(match.group(1))
            current = chains[index] = {"clock": match.group(2), "flops": int(match.group(3)),
                                       "scan_in": match.group(4), "sink": match.group(5)}
            continue
        match = END_LINE.match(line)
        if match and current is not None:
            current[match.group(1)] = match.group(2).replace("\\", "")
            continue
        raise CheckError(f"{path}:{number}: can't read '{line}'")
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


class ChainTracer:
    """Walks scan paths back from an output through flops, buffers and placed partitions."""

    def __init__(self, modules):
        self.modules = modules
        self.driven = {}
        self.inputs = {}
        self.known = {}

    def setup(self, name):
        if name in self.driven:
            return
        module = self.modules[name]
        driven = {}
        for item in module.instances:
            cell, _, pins = item
            for pin in output_pins(cell, self.modules):
                for position, bit in enumerate(pins.get(pin, [])):
                    driven[bit] = (item, pin, position)
        self.driven[name] = driven
        self.inputs[name] = {bit for port, d in module.ports.items() if d == "input" for bit in module.bits(port)}

    def trace(self, name, output_bit):
        """Returns (flops of this module in shift order, crossings, input bit, inverted)."""
        key = (name, output_bit)
        if key in self.known:
            return self.known[key]
        self.setup(name)
        module = self.modules[name]
        driven = self.driven[name]
        net = output_bit
        flops = []
        crossings = []
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"{name}: scan path from {output_bit} loops at {net}")
            seen.add(net)
            if net not in driven:
                if net in self.inputs[name]:
                    break
                raise CheckError(f"{name}: scan path from {output_bit} ends on undriven net {net}")
            (cell, instance, pins), pin, position = driven[net]
            if FLOP.match(cell):
                flops.append(instance)
                inverted ^= pin == "Q_N"
                net = self.single(name, instance, pins, "SCD")
            elif SCAN_BUFFER.match(cell) or cell == "assign":
                net = self.single(name, instance, pins, "A")
            elif SCAN_INVERTER.match(cell):
                inverted = not inverted
                net = self.single(name, instance, pins, "A")
            elif cell in self.modules:
                inner = self.modules[cell]
                inner_bit = inner.bits(pin)[position]
                inner_flops, inner_crossings, inner_input, inner_inverted = self.trace(cell, inner_bit)
                crossings.append((instance, inner_bit, len(inner_flops) + sum(c[2] for c in inner_crossings)))
                inverted ^= inner_inverted
                port, _ = split_bit(inner_input)
                order = inner.bits(port) if port in inner.widths else [inner_input]
                bits = pins.get(port if port in inner.widths else inner_input, [])
                if len(bits) != len(order):
                    raise CheckError(f"{name}: {instance} has no connection on {inner_input}")
                net = bits[order.index(inner_input)]
            else:
                raise CheckError(f"{name}: scan path from {output_bit} passes through {instance} ({cell})")
        flops.reverse()
        crossings.reverse()
        result = (flops, crossings, net, inverted)
        self.known[key] = result
        return result

    @staticmethod
    def single(name, instance, pins, pin):
        bits = pins.get(pin, [])
        if len(bits) != 1:
            raise CheckError(f"{name}: {instance} has no {pin} connection")
        return bits[0]


def split_bit(bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, 0)


def check_structure(args, modules):
    """Expected chain lengths from the reports, checked against the netlist's own chains."""
    chains = read_chain_report(args.chains)
    inner = read_chain_report(args.port_chains) if args.port_chains else {}
    top = modules[args.top]
    tracer = ChainTracer(modules)
    placed = [instance for cell, instance, _ in top.instances if cell == args.port_module]
    problems = []
    rows = []
    own_flops = 0
    for index, chain in sorted(chains.items()):
        output = f"{args.scan_out}[{index}]"
        flops, crossings, start, inverted = tracer.trace(args.top, output)
        expected = chain["flops"]
        if "/" in chain["sink"]:
            sink_instance, sink_pin = chain["sink"].split("/", 1)
            port, inner_index = split_bit(sink_pin)
            if sink_instance not in placed or inner_index not in inner:
                raise CheckError(f"chain {index}: sink {chain['sink']} is no partition chain of the reports")
            expected += len(placed) * inner[inner_index]["flops"]
            for instance, bit, count in crossings:
                if count != inner[inner_index]["flops"]:
                    problems.append(f"chain {index}: {count} flops in {instance} up to {bit}, "
                                    f"report {inner[inner_index]['flops']}")
            if sorted(c[0] for c in crossings) != sorted(placed):
                problems.append(f"chain {index}: passes {[c[0] for c in crossings]}, not every partition once")
        elif crossings:
            problems.append(f"chain {index}: passes partitions that the report doesn't name")
        found = len(flops) + sum(c[2] for c in crossings)
        own_flops += len(flops)
        if start != chain["scan_in"]:
            problems.append(f"chain {index}: starts at {start}, report {chain['scan_in']}")
        if inverted:
            problems.append(f"chain {index}: inverts its data")
        if len(flops) != chain["flops"]:
            problems.append(f"chain {index}: {len(flops)} flops at this level, report {chain['flops']}")
        if flops and (flops[0] != chain.get("first") or flops[-1] != chain.get("last")):
            problems.append(f"chain {index}: runs {flops[0]} to {flops[-1]}, "
                            f"report {chain.get('first')} to {chain.get('last')}")
        if found != expected:
            problems.append(f"chain {index}: {found} flops in the netlist, {expected} expected")
        rows.append((index, expected, found))
    total_flops = sum(1 for cell, _, _ in top.instances if FLOP.match(cell))
    if total_flops == 0:
        raise CheckError(f"{args.top}: no flops")
    spares = spare_flops(args, modules, top, tracer, chains, problems)
    if own_flops != total_flops - len(spares):
        problems.append(f"{total_flops - len(spares) - own_flops} of {total_flops - len(spares)} flops of {args.top} "
                        f"are on no chain")
    return rows, problems, spares


def spare_flops(args, modules, top, tracer, chains, problems):
    """Spare flops, which must be out of every chain with their scan enable tied low."""
    if not args.spares:
        return []
    pattern = re.compile("^" + ".*".join(re.escape(piece) for piece in args.spares.split("*")) + "$")
    driven = drivers(top, modules)
    spares = []
    for cell, instance, pins in top.instances:
        if not FLOP.match(cell) or not pattern.match(instance):
            continue
        spares.append(instance)
        enable = pins.get("SCE", [])
        source = driven.get(enable[0]) if len(enable) == 1 else None
        if enable != ["1'b0"] and (source is None or source[0] != "sg13g2_tielo"):
            problems.append(f"spare flop {instance} has its scan enable on {enable or 'nothing'}, not tied low")
    for index in chains:
        flops = tracer.trace(args.top, f"{args.scan_out}[{index}]")[0]
        for instance in flops:
            if pattern.match(instance):
                problems.append(f"chain {index}: spare flop {instance} is on it")
    return spares


def write_bench(args, modules, rows):
    top = modules[args.top]
    scan_width = len(top.bits(args.scan_in))
    connections = []
    for port, direction in top.ports.items():
        if port in args.clock:
            connections.append(f".{port}(clock)")
        elif port in args.high:
            connections.append(f".{port}(1'b1)")
        elif port == args.scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == args.scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    missing = [p for p in args.clock + args.high + [args.scan_in, args.scan_out] if p not in top.ports]
    if missing:
        raise CheckError(f"{args.top} has no port {', '.join(missing)}")
    lengths = ["0"] * scan_width
    for index, expected, _ in rows:
        if index >= scan_width:
            raise CheckError(f"chain {index} has no {args.scan_in} bit")
        lengths[index] = str(expected)
    cycles = max(expected for _, expected, _ in rows) + EXTRA_BITS
    text = open(BENCH_TEMPLATE).read()
    for key, value in (("CHAINS", str(scan_width)), ("LENGTHS", ", ".join(lengths)),
                       ("CYCLES", str(cycles)), ("DUT", args.top),
                       ("CONNECTIONS", ",\n    ".join(connections))):
        text = text.replace(f"@{key}@", value)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(text)
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as out:
        for path in args.models + args.netlist + [bench]:
            out.write(os.path.abspath(path) + "\n")
    return files


def simulate(args, files):
    if not args.simulate:
        raise CheckError("no simulator command given")
    command = [word.replace("{files}", files).replace("{top}", "scan_shift_tb")
               for word in shlex.split(args.simulate)]
    log = os.path.join(args.out, "sim.log")
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        raise CheckError(f"can't run {command[0]}: {error.strerror}")
    results = {}
    for line in open(log):
        match = RESULT_LINE.match(line.strip())
        if match:
            results[int(match.group(1))] = [int(g) for g in match.groups()[1:]]
    return status, results, log


def main():
    parser = argparse.ArgumentParser(description="Flushes every scan chain of a final netlist.")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any it places")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--chains", required=True, help="the flow's chain report of that level")
    parser.add_argument("--port-chains", help="chain report of the placed partition")
    parser.add_argument("--port-module", default="shaper_port")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", help="simulator command, with {files} and {top}")
    parser.add_argument("--clock", nargs="+", default=["clk", "mclk"])
    parser.add_argument("--high", nargs="+", default=["rst_n", "mrst_n", "test_mode", "scan_en"])
    parser.add_argument("--scan-in", dest="scan_in", default="scan_in")
    parser.add_argument("--scan-out", dest="scan_out", default="scan_out")
    parser.add_argument("--spares", help="instance names of spare flops, with * as wildcard, which stay out of the "
                        "chains with their scan enable tied low and are not counted as flops missing from them")
    args = parser.parse_args()
    started = time.time()
    label = f"scan shift {args.top}"

    try:
        modules = {}
        for path in args.netlist:
            modules.update(read_netlist(path))
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {' '.join(args.netlist)}")
        for path in args.models:
            if not os.path.isfile(path):
                raise CheckError(f"no model file {path}")
        args.clock = [c for c in args.clock if c in modules[args.top].ports]
        args.high = [p for p in args.high if p in modules[args.top].ports]
        if not args.clock:
            raise CheckError(f"{args.top} has none of the clock ports")
        rows, problems, spares = check_structure(args, modules)
        os.makedirs(args.out, exist_ok=True)
        files = write_bench(args, modules, rows)
        status, results, log = simulate(args, files)
    except (CheckError, NetlistError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    print(f"{'chain':>5}{'expected':>10}{'netlist':>9}{'compared':>10}{'wrong':>7}{'unknown':>9}")
    for index, expected, found in rows:
        result = results.get(index)
        if result is None:
            problems.append(f"chain {index}: no result in {log}")
            print(f"{index:>5}{expected:>10}{found:>9}{'-':>10}{'-':>7}{'-':>9}")
            continue
        length, compared, wrong, unknown, first_bad = result
        print(f"{index:>5}{expected:>10}{found:>9}{compared:>10}{wrong:>7}{unknown:>9}")
        if wrong or unknown:
            problems.append(f"chain {index}: {wrong} wrong and {unknown} unknown bits of {compared}, "
                            f"the first at cycle {first_bad}")
        elif compared < EXTRA_BITS:
            problems.append(f"chain {index}: only {compared} bits compared")
    if status != 0:
        problems.append(f"the simulation exited with {status} (see {log})")
    for problem in problems:
        print(problem)

    flops = sum(found for _, _, found in rows)
    lengths = sorted({expected for _, expected, _ in rows})
    span = f"{lengths[0]}" if len(lengths) == 1 else f"{lengths[0]} to {lengths[-1]}"
    verdict = "FAIL" if problems else "PASS"
    left_out = f", {len(spares)} spare flops left out" if spares else ""
    print(f"{verdict} {label}: {len(rows)} chains, {flops} flops{left_out}, scan_out against scan_in "
          f"{span} cycles late, {len(problems)} problems, {time.time() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
