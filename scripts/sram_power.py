#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "power" / "sram_trace.sv"
HARNESS_TOP = "sram_trace"
DUT_SCOPE = "sram_trace.tb.dut."

RUNS = ("workload", "idle", "one_port")

# The partition's own sign-off runs take their activity from this copy.
PARTITION_COPY = "u_port0"
COPIES = ("u_port0", "u_port1", "u_port2", "u_port3")

CLOCK_PINS = ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")


class Failure(Exception):
    pass


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(text, path="Liberty"):
    tokens = liberty_tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}' and found '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def arguments():
        take("(")
        values = []
        while peek() != ")":
            token = take()
            if token != ",":
                values.append(unquote(token))
        take(")")
        return values

    def body(group):
        take("{")
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                group.attributes[name] = unquote(take())
                if peek() == ";":
                    take(";")
            elif peek() == "(":
                values = arguments()
                if peek() == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(values)
                    if peek() == ";":
                        take(";")
            elif name == ";":
                continue
            else:
                raise Failure(f"{path}: unexpected '{name}' in {group.kind}({', '.join(group.args)})")
        take("}")

    if take() != "library":
        raise Failure(f"{path}: no library group")
    library = Group("library", arguments())
    body(library)
    return library


def energy_unit_joules(library, path):
    load = library.complex.get("capacitive_load_unit")
    volts = library.attributes.get("voltage_unit")
    if not load or not volts:
        raise Failure(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = {"ff": 1e-15, "pf": 1e-12}.get(load[0][1].lower())
    match = re.fullmatch(r"(\d+(?:\.\d+)?)(m?V)", volts)
    if farads is None or match is None:
        raise Failure(f"{path}: units {load[0]} and {volts} not understood")
    scale = float(match.group(1)) * (1e-3 if match.group(2) == "mV" else 1.0)
    return float(load[0][0]) * farads * scale * scale


def scalar_energy(group, kind, where):
    tables = group.children(kind)
    if not tables:
        return 0.0
    values = tables[0].complex.get("values")
    numbers = [n for n in re.split(r"[,\s]+", " ".join(values[0])) if n] if values else []
    if len(numbers) != 1:
        raise Failure(f"{where}: {kind} is a table of {len(numbers)} values, and only scalar energies are counted")
    return float(numbers[0])


def clock_energies(path):
    """Each clock pin's internal energy groups of the Liberty's one cell, in joules per edge."""
    path = Path(path)
    try:
        library = parse_liberty(path.read_text(), path)
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")
    unit = energy_unit_joules(library, path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, expected one macro")
    cell = cells[0]
    pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    clocks = {}
    for pin in pins:
        name = pin.args[0] if pin.args else ""
        if pin.attributes.get("clock") != "true":
            continue
        groups = []
        for power in pin.children("internal_power"):
            where = f"{path}: {name} when {power.attributes.get('when', '1')}"
            groups.append({"when": power.attributes.get("when", "1"),
                           "rise": scalar_energy(power, "rise_power", where) * unit,
                           "fall": scalar_energy(power, "fall_power", where) * unit})
        clocks[name] = groups
    if "A_CLK" not in clocks or not any(clocks.values()):
        raise Failure(f"{path}: cell {cell.args[0]} has no clock pin with internal power")
    return cell.args[0], clocks


# WHEN CONDITIONS

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def parse_when(text):
    """A Liberty boolean function as a nested tuple: ('pin', name), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            raise Failure(f"can't read the condition '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        left = exclusive()
        while peek() in ("|", "+"):
            take()
            left = ("or", left, exclusive())
        return left

    def exclusive():
        left = both()
        while peek() == "^":
            take()
            left = ("xor", left, both())
        return left

    def both():
        left = unary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")", "'")):
            if peek() in ("&", "*"):
                take()
            left = ("and", left, unary())
        return left

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise Failure(f"unbalanced brackets in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise Failure(f"can't read the condition '{text}'")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek() is not None:
        raise Failure(f"can't read the condition '{text}'")
    return tree


def when_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(when_pins(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# DUMP

def read_header(dump, path):
    """Codes of the one-bit variables in each scope, and the time unit in ps."""
    scope = []
    scopes = {}
    timescale_ps = None
    header = ""
    for line in dump:
        header += line
        if "$end" not in line:
            continue
        words = header.split()
        header = ""
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", "".join(words[1:-1]))
            if not match:
                raise Failure(f"{path}: timescale {' '.join(words[1:-1])} not understood")
            timescale_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[match.group(2)]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and words[2] == "1":
            scopes.setdefault(".".join(scope), {})[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            return scopes, timescale_ps
    raise Failure(f"{path}: no end of definitions")


def macro_cell(pins, energies, instance):
    """The Liberty cell whose clock pins are exactly the scope's."""
    clocks = {pin for pin in pins if pin in CLOCK_PINS}
    cells = [cell for cell, clock_groups in energies.items() if set(clock_groups) == clocks]
    if len(cells) != 1:
        raise Failure(f"{instance}: clock pins {sorted(clocks)} fit {len(cells)} of the Liberty cells")
    return cells[0]


def port_of(clock):
    return clock[:-len("CLK")]


def access_kind(values, port):
    enable, write, read = (values[port + name] for name in ("MEN", "WEN", "REN"))
    if not enable:
        return "idle"
    return {(1, 0): "write", (0, 1): "read", (1, 1): "read_write"}.get((write, read), "idle")


def count_accesses(path, start_ns, end_ns, energies):
    """Accesses and internal energy of each macro's clock pins in the window [start, end).

    The conditions are evaluated on the values just before the time step of each
    clock edge, which are the ones that the macro samples.
    """
    path = Path(path)
    conditions = {cell: {pin: [(parse_when(group["when"]), group) for group in groups]
                         for pin, groups in clocks.items()}
                  for cell, clocks in energies.items()}
    try:
        dump = open(path)
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")
    with dump:
        scopes, timescale_ps = read_header(dump, path)
        if timescale_ps is None:
            raise Failure(f"{path}: no timescale")

        # Macros are the scopes with a known clock pin.
        macros = {}
        watch = {}
        for scope, pins in scopes.items():
            if not any(pin in CLOCK_PINS for pin in pins):
                continue
            instance = scope[len(DUT_SCOPE):] if scope.startswith(DUT_SCOPE) else scope
            cell = macro_cell(pins, energies, instance)
            sampled = {}
            for pin, groups in conditions[cell].items():
                sampled[pin] = {port_of(pin) + name for name in ("MEN", "WEN", "REN")}
                for tree, _ in groups:
                    sampled[pin] |= when_pins(tree)
            missing = sorted(set(sampled).union(*sampled.values()) - set(pins))
            if missing:
                raise Failure(f"{path}: {instance} has no dumped pin {', '.join(missing)}")
            macros[instance] = {"cell": cell, "pins": pins, "sampled": sampled,
                                "ports": {}, "groups": {}, "energy_j": 0.0}
            for pin in conditions[cell]:
                watch.setdefault(pins[pin], []).append((instance, pin))
        if not macros:
            raise Failure(f"{path}: no macro pins dumped")

        codes = {macro["pins"][pin] for macro in macros.values()
                 for pin in set(macro["sampled"]).union(*macro["sampled"].values())}
        value = {code: "x" for code in codes}
        start = start_ns * 1000 / timescale_ps
        end = end_ns * 1000 / timescale_ps
        now = None
        step = []

        def settle():
            before = dict(value) if any(code in watch for code, _ in step) else value
            for code, new in step:
                old = value[code]
                value[code] = new
                if code not in watch or old == new or now is None or not start <= now < end:
                    continue
                for instance, pin in watch[code]:
                    edge(instance, pin, old, new, before)
            step.clear()

        def edge(instance, pin, old, new, before):
            macro = macros[instance]
            if {old, new} != {"0", "1"}:
                raise Failure(f"{path}: {instance}.{pin} goes from {old} to {new} at {now * timescale_ps / 1000} ns")
            values = {}
            for name in sorted(macro["sampled"][pin]):
                code = macro["pins"][name]
                if before[code] not in ("0", "1"):
                    raise Failure(f"{path}: {instance}.{name} is {before[code]} at the {pin} edge "
                                  f"at {now * timescale_ps / 1000} ns")
                values[name] = int(before[code])
            rising = new == "1"
            if rising:
                kinds = macro["ports"].setdefault(port_of(pin).rstrip("_"), {})
                kind = access_kind(values, port_of(pin))
                kinds[kind] = kinds.get(kind, 0) + 1
            for tree, group in conditions[macro["cell"]][pin]:
                if evaluate(tree, values):
                    key = f"{pin} {'rise' if rising else 'fall'} when {group['when']}"
                    macro["groups"][key] = macro["groups"].get(key, 0) + 1
                    macro["energy_j"] += group["rise" if rising else "fall"]

        reached_end = False
        for line in dump:
            head = line[:1]
            if head == "#":
                settle()
                now = int(line[1:])
                if now >= end:
                    reached_end = True
                    break
            elif head in ("0", "1", "x", "z", "X", "Z"):
                code = line[1:].strip()
                if code in value:
                    step.append((code, head.lower()))
            elif head in ("b", "B"):
                bits, code = line[1:].split()
                if code in value:
                    step.append((code, bits[-1].lower()))
        if not reached_end:
            raise Failure(f"{path}: the dump ends before the window end at {end_ns} ns")

    window_s = (end_ns - start_ns) * 1e-9
    result = {}
    for instance, macro in sorted(macros.items()):
        ports = {port: {kind: kinds.get(kind, 0) for kind in ("read", "write", "read_write", "idle")}
                 for port, kinds in sorted(macro["ports"].items())}
        result[instance] = {"cell": macro["cell"], "ports": ports, "groups": dict(sorted(macro["groups"].items())),
                            "energy_pj": macro["energy_j"] * 1e12,
                            "power_mw": macro["energy_j"] / window_s * 1e3}
    return result


# SIMULATION

def figure(text, name, log):
    found = re.findall(rf"^FIGURE {name} (\d+)\s*$", text, re.M)
    if len(found) != 1:
        raise Failure(f"{log}: expected one FIGURE {name}, found {len(found)}")
    return int(found[0])


def read_window(log):
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise Failure(f"can't read {log}: {error.strerror}")
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        raise Failure(f"{log}: the testbench did not pass")
    start_ns = figure(text, "power_window_start_ns", log)
    end_ns = figure(text, "power_window_end_ns", log)
    if end_ns <= start_ns:
        raise Failure(f"{log}: empty window from {start_ns} to {end_ns} ns")
    return start_ns, end_ns


def simulate(args, out):
    try:
        design = json.loads((ROOT / args.design).read_text())
        sources = design["files"] + design["bench"]["files"]
        includes = design["bench"]["inc"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"can't read the file lists of {args.design}: {error}")
    files = [Path(model) for model in args.models] + [ROOT / source for source in sources] + [HARNESS]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        raise Failure(f"no file {missing[0]}")
    file_list = out / "files.f"
    file_list.write_text("".join(f"+incdir+{ROOT / folder}\n" for folder in includes)
                         + "".join(f"{f.resolve()}\n" for f in files))
    template = [word.replace("{files}", str(file_list)).replace("{top}", HARNESS_TOP)
                for word in shlex.split(args.simulate)]
    for run in args.runs:
        dump = out / f"{run}.vcd"
        log = out / f"{run}.log"
        dump.unlink(missing_ok=True)
        command = template + [f"+test={run}", f"+sram_vcd={dump}"]
        try:
            with open(log, "w") as stream:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
        except OSError as error:
            raise Failure(f"can't run {command[0]}: {error.strerror}")
        if status != 0:
            raise Failure(f"the simulation of test={run} ended with {status}, see {log}")
        if not dump.is_file():
            raise Failure(f"the simulation of test={run} wrote no dump")


# SETTINGS

def level_of(instance):
    head = instance.split(".", 1)
    if head[0] in COPIES:
        return head[0], head[1] if len(head) == 2 else ""
    return "top", instance


def settings(runs):
    """macro_mw of each SRAM at each level: the mean counted power of its instances there."""
    figures = {}
    for run, counted in runs.items():
        for level, name in (("shaper_port", PARTITION_COPY), ("shaper_top", "top")):
            powers = {}
            for instance, entry in counted["instances"].items():
                if level_of(instance)[0] == name:
                    powers.setdefault(entry["cell"], []).append(entry["power_mw"])
            if not powers:
                raise Failure(f"test={run}: no SRAM of {level} counted")
            figures[(level, run)] = {cell: sum(values) / len(values) for cell, values in sorted(powers.items())}
    return figures


def settings_text(level, run, macros, start_ns, end_ns):
    lines = [f"# Written by scripts/sram_power.py (make sram-power) from the testbench run test={run}, "
             f"{start_ns} to {end_ns} ns; do not edit"]
    # Sign-off refuses a macro_mw of zero, so an SRAM that is never accessed is left out.
    figures = [f"macro_mw.{cell} = {power:.4f}" for cell, power in macros.items() if round(power, 4) > 0]
    if figures:
        lines += ["[power]"] + figures
    else:
        lines.append(f"# No SRAM of {level} is accessed in the window.")
    return "\n".join(lines) + "\n"


def settings_files(runs):
    files = {}
    for (level, run), macros in settings(runs).items():
        counted = runs[run]
        files[f"{level}_srams_{run}.toml"] = settings_text(level, run, macros, counted["start_ns"], counted["end_ns"])
    return files


# SIGN-OFF FIGURES

def signoff_powers(folder, cells):
    """Power of each instance of the counted cells in a sign-off run's own power check, in mW."""
    table = Path(folder) / "power" / "instances.tsv"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        raise Failure(f"can't read {table}: {error.strerror}")
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{table}: not a table of instance power")
    powers = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{table}: line {number} has {len(fields)} fields")
        if fields[1] not in cells:
            continue
        try:
            internal, switching, leakage, total = (float(f) * 1e3 for f in fields[2:])
        except ValueError:
            raise Failure(f"{table}: line {number} is not a number")
        powers[fields[0]] = {"cell": fields[1], "internal_mw": internal, "switching_mw": switching,
                             "leakage_mw": leakage, "total_mw": total}
    if not powers:
        raise Failure(f"{table}: no SRAM instance")
    return powers


def compare(runs, pairs):
    """Counted access power against sign-off's figure for each SRAM of the runs named LEVEL:RUN=FOLDER."""
    rows = []
    for pair in pairs:
        key, _, folder = pair.partition("=")
        level, _, run = key.partition(":")
        if level not in ("shaper_port", "shaper_top") or run not in runs or not folder:
            raise Failure(f"'{pair}' is not LEVEL:RUN=FOLDER with a counted run")
        tool = signoff_powers(folder, {entry["cell"] for entry in runs[run]["instances"].values()})
        for instance, entry in sorted(runs[run]["instances"].items()):
            copy, name = level_of(instance)
            if copy != (PARTITION_COPY if level == "shaper_port" else "top"):
                continue
            if name not in tool:
                raise Failure(f"{folder}: no power for {name}")
            rows.append({"level": level, "run": run, "instance": name, "cell": entry["cell"],
                         "counted_mw": entry["power_mw"], **{f"signoff_{k}": v for k, v in tool[name].items()
                                                             if k != "cell"}})
    return rows


# REPORT

def table(runs, rows):
    lines = []
    for run, counted in runs.items():
        lines.append(f"test={run}, {counted['start_ns']} to {counted['end_ns']} ns")
        lines.append(f"  {'instance':<40} {'port':<5} {'reads':>6} {'writes':>6} {'both':>5} {'idle':>5} {'mW':>8}")
        for instance, entry in counted["instances"].items():
            # BIST clocks are the functional ones, and their enables stay low outside BIST.
            ports = [(port, kinds) for port, kinds in entry["ports"].items()
                     if "BIST" not in port or kinds["read"] + kinds["write"] + kinds["read_write"]]
            for index, (port, kinds) in enumerate(ports):
                power = f"{entry['power_mw']:8.4f}" if index == 0 else ""
                lines.append(f"  {instance if index == 0 else '':<40} {port:<5} {kinds['read']:>6} {kinds['write']:>6} "
                             f"{kinds['read_write']:>5} {kinds['idle']:>5} {power:>8}")
    if rows:
        lines.append("counted access power against sign-off's power check, mW")
        lines.append(f"  {'level':<12} {'run':<9} {'instance':<32} {'counted':>8} {'internal':>9} {'total':>8} {'share':>6}")
        for row in rows:
            share = f"{row['signoff_internal_mw'] / row['counted_mw']:.1%}" if row["counted_mw"] else "-"
            lines.append(f"  {row['level']:<12} {row['run']:<9} {row['instance']:<32} {row['counted_mw']:8.4f} "
                         f"{row['signoff_internal_mw']:9.4f} {row['signoff_total_mw']:8.4f} {share:>6}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="SRAM access power counted in the testbench's power windows")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of each SRAM at sign-off's power corner")
    parser.add_argument("--out", required=True, help="folder for the dumps, logs and counts.json")
    parser.add_argument("--simulate", help="simulator command, with {files} and {top}")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--dumps", help="a folder that already holds RUN.vcd and RUN.log; nothing is simulated")
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("--design", default="design.json", help="design description whose bench runs")
    parser.add_argument("--settings", help="folder to write the macro_mw settings of each level and run into")
    parser.add_argument("--check-settings", help="folder whose settings must equal the ones just counted")
    parser.add_argument("--compare", nargs="*", default=[], metavar="LEVEL:RUN=FOLDER",
                        help="sign-off runs whose SRAM figures are set against the counted ones")
    args = parser.parse_args()

    out = Path(args.out)
    try:
        out.mkdir(parents=True, exist_ok=True)
        energies = dict(clock_energies(path) for path in args.liberty)
        if args.dumps:
            dumps = Path(args.dumps)
        else:
            if not args.simulate:
                raise Failure("no simulator command given, and no --dumps folder")
            simulate(args, out)
            dumps = out
        runs = {}
        for run in args.runs:
            start_ns, end_ns = read_window(dumps / f"{run}.log")
            instances = count_accesses(dumps / f"{run}.vcd", start_ns, end_ns, energies)
            runs[run] = {"start_ns": start_ns, "end_ns": end_ns, "instances": instances}
        files = settings_files(runs) if set(args.runs) == set(RUNS) else {}
        rows = compare(runs, args.compare)
    except Failure as failure:
        print(f"FAIL SRAM power: {failure}")
        return 1

    (out / "counts.json").write_text(json.dumps({"liberty": {cell: str(path) for cell, path in
                                                             zip(energies, args.liberty)},
                                                 "runs": runs, "compare": rows}, indent=2) + "\n")
    report = table(runs, rows)
    (out / "counts.txt").write_text(report + "\n")
    print(report)

    if args.settings:
        if not files:
            print("FAIL SRAM power: settings need all three runs")
            return 1
        folder = Path(args.settings)
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (folder / name).write_text(text)
        print(f"wrote {len(files)} settings to {folder}")
    if args.check_settings:
        differ = []
        for name, text in files.items():
            path = Path(args.check_settings) / name
            if not path.is_file() or path.read_text() != text:
                differ.append(name)
        if not files or differ:
            print(f"FAIL SRAM power: settings in {args.check_settings} differ from the counts: "
                  f"{', '.join(differ) or 'none counted'}")
            return 1
        print(f"settings in {args.check_settings} agree with the counts")
    print("PASS SRAM power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
