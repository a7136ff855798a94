#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

LEVELS = {
    "shaper_port": ["clk"],
    "shaper_top": ["clk", "mclk"],
}
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "mbist", "shift"]
PARTITION = "shaper_port"
TOP = "shaper_top"
PARTITION_LIBERTY = re.compile(r"^read_liberty\b.*\s(\S*shaper_port_\w+\.lib)\s*$", re.M)
# Sign-off's extraction at each corner: maximum RC at slow, minimum at fast
EXTRACTIONS = {"slow": "rcmax", "typ": "rctyp", "fast": "rcmin"}

TIME_UNITS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class ViewError(Exception):
    pass


def spef_name(level, corner):
    return f"{level}_{corner}_{EXTRACTIONS[corner]}.spef"


def view_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.sdc"]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [spef_name(level, corner) for corner in CORNERS]
    return [f"{level}/{name}" for name in names]


# LIBERTY
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("\\")):
            yield token, line
        line += token.count("\n")
        position = match.end()


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = list(liberty_tokens(open(path, errors="replace").read(), path))
    tokens.append(("", tokens[-1][1] if tokens else 1))
    index = 0

    def take(expected=None):
        nonlocal index
        token, line = tokens[index]
        if token == "":
            raise ViewError(f"{path}:{line}: text ends early")
        if expected is not None and token != expected:
            raise ViewError(f"{path}:{line}: expected '{expected}', found '{token}'")
        index += 1
        return token, line

    def arguments():
        take("(")
        values = []
        while tokens[index][0] != ")":
            token, _ = take()
            if token != ",":
                values.append(unquote(token))
        take(")")
        return values

    def statement(parent):
        name, line = take()
        if name in {"(", ")", "{", "}", ":", ";", ","}:
            raise ViewError(f"{path}:{line}: expected a name, found '{name}'")
        if tokens[index][0] == ":":
            take(":")
            value, _ = take()
            take(";")
            parent.attributes[name] = unquote(value)
            return
        values = arguments()
        if tokens[index][0] == "{":
            take("{")
            group = Group(name, values, line)
            while tokens[index][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.complex.append((name, values))

    root = Group("", [], 0)
    statement(root)
    if tokens[index][0] != "":
        raise ViewError(f"{path}:{tokens[index][1]}: text after the library group")
    if not root.groups or root.groups[0].kind != "library":
        raise ViewError(f"{path}: no library group")
    return root.groups[0]


def table_values(group):
    numbers = []
    for name, values in group.complex:
        if name == "values":
            for value in values:
                numbers += [float(word) for word in value.replace(",", " ").split()]
    return numbers


def liberty_summary(path, level, clocks):
    """Checks one timing view and returns its worst clock-to-output in ns."""
    library = read_liberty(path)
    unit = library.attributes.get("time_unit")
    if unit not in TIME_UNITS:
        raise ViewError(f"{path}: time_unit {unit!r} not known")
    cells = library.find("cell")
    if [cell.args for cell in cells] != [[level]]:
        raise ViewError(f"{path}: expected the one cell {level}, found {[cell.args for cell in cells]}")
    cell = cells[0]

    pins = {group.args[0]: group for group in cell.walk() if group.kind == "pin" and group.args}
    for clock in clocks:
        if clock not in pins:
            raise ViewError(f"{path}: no clock pin {clock}")
        if pins[clock].attributes.get("clock") != "true":
            raise ViewError(f"{path}: pin {clock} is not a clock")

    kinds = {}
    for group in cell.walk():
        if group.kind == "timing":
            kind = group.attributes.get("timing_type", "combinational")
            kinds.setdefault(kind, []).append(group)
    for check in ("setup", "hold"):
        if not any(kind.startswith(check) for kind in kinds):
            raise ViewError(f"{path}: no {check} arcs")

    delays = []
    for kind in CLOCK_TO_OUTPUT & kinds.keys():
        for timing in kinds[kind]:
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    delays += table_values(table)
    if not delays:
        raise ViewError(f"{path}: no clock-to-output arcs")
    return max(delays) * TIME_UNITS[unit]


def check_timing_views(views, level):
    """Worst clock-to-output by corner. A session with several corners loaded
    gives the fast view the slow figures, which the order check catches."""
    figures = {}
    for corner in CORNERS:
        figures[corner] = liberty_summary(os.path.join(views, level, f"{level}_{corner}.lib"),
                                          level, LEVELS[level])
    if not figures["fast"] < figures["typ"] < figures["slow"]:
        text = ", ".join(f"{corner} {figures[corner]:.3f} ns" for corner in CORNERS)
        raise ViewError(f"{level}: clock-to-output is not fast < typical < slow ({text})")
    return figures


# PARTITION VIEWS OF THE TOP
def check_partition_views(views, folder):
    """The top was laid out with the partition's abstract from its results folder, and its timing views
    were written on the partition's handed-off views, as the sessions' logs show."""
    lef = f"{PARTITION}.lef"
    used = os.path.join(folder, lef)
    if not os.path.isfile(used):
        raise ViewError(f"{used}: missing, so the top's views can't be traced to the partition's")
    if sha256(used) != sha256(os.path.join(views, PARTITION, lef)):
        raise ViewError(f"{lef} differs from the one that the top was laid out with ({used})")

    for corner in CORNERS:
        log = os.path.join(views, "logs", TOP, f"abstract_{corner}.log")
        wanted = os.path.realpath(os.path.join(views, PARTITION, f"{PARTITION}_{corner}.lib"))
        try:
            with open(log, errors="replace") as stream:
                text = stream.read()
        except OSError:
            raise ViewError(f"{log}: missing, so the top's {corner} view can't be traced to the partition's")
        read = [os.path.realpath(path) for path in PARTITION_LIBERTY.findall(text)]
        if read != [wanted]:
            raise ViewError(f"the top's {corner} view was written on {', '.join(read) or 'no partition view'}, "
                            f"not on {wanted}")


# MANIFEST
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_state(root):
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True,
                                text=True, check=True, timeout=60).stdout.strip()
        changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True, timeout=60).stdout.split("\n")
    except (OSError, subprocess.SubprocessError) as error:
        raise ViewError(f"can't read the commit: {error}")
    changed = sorted(line[3:] for line in changed if line.strip())
    return commit, changed


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views and writes MANIFEST.txt.")
    parser.add_argument("views", help="folder with one subfolder a level")
    parser.add_argument("--port-variant", required=True)
    parser.add_argument("--top-variant", required=True)
    parser.add_argument("--partition-views", help="results folder whose partition abstract the top read")
    parser.add_argument("--commit", help="commit to record, instead of the checkout's")
    args = parser.parse_args()

    manifest = os.path.join(args.views, "MANIFEST.txt")
    if os.path.exists(manifest):
        os.remove(manifest)
    variants = {"shaper_port": args.port_variant, "shaper_top": args.top_variant}
    try:
        files = [name for level in LEVELS for name in view_files(level)]
        missing = [name for name in files if not os.path.isfile(os.path.join(args.views, name))]
        empty = [name for name in files if name not in missing
                 and os.path.getsize(os.path.join(args.views, name)) == 0]
        if missing or empty:
            raise ViewError("; ".join(filter(None, [missing and "missing: " + ", ".join(missing),
                                                     empty and "empty: " + ", ".join(empty)])))

        figures = {level: check_timing_views(args.views, level) for level in LEVELS}
        if args.partition_views:
            check_partition_views(args.views, args.partition_views)

        if args.commit:
            commit, changed = args.commit, []
        else:
            commit, changed = git_state(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    except ViewError as error:
        print(f"FAIL views: {error}")
        return 1

    print(f"{'level':<14}" + "".join(f"{corner + ' (ns)':>12}" for corner in CORNERS))
    for level in LEVELS:
        print(f"{level:<14}" + "".join(f"{figures[level][corner]:>12.3f}" for corner in CORNERS))

    lines = ["# Hand-off views, written by scripts/views_manifest.py",
             f"# commit {commit}",
             "# work tree " + ("clean" if not changed else "with changes in " + ", ".join(changed)),
             "# parasitics of sign-off's extraction: " + ", ".join(f"{EXTRACTIONS[corner]} at {corner}"
                                                                  for corner in CORNERS),
             "# worst clock-to-output (ns), slow typ fast:"]
    for level in LEVELS:
        lines.append(f"#   {level} " + " ".join(f"{figures[level][corner]:.3f}" for corner in CORNERS))
    lines.append("# sha256  bytes  variant  commit  file")
    for name in files:
        path = os.path.join(args.views, name)
        level = name.split("/")[0]
        lines.append(f"{sha256(path)}  {os.path.getsize(path)}  {variants[level]}  {commit}  {name}")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"PASS views: {len(files)} files of {len(LEVELS)} levels in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
