#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import shaper_model as model  # noqa: E402

TRACE_START = re.compile(r"(?:^|\s)TRACE\s+(.*)$")
FIELD = re.compile(r"^([a-z]+)=(0x[0-9a-fA-F]+|\d+|[a-z]+)$")

DESC_FIELDS = ("port", "time", "kind", "leaf", "len", "retry", "held", "color", "level")
RELEASE_FIELDS = ("port", "time", "kind", "leaf")
WRITE_FIELDS = ("addr", "data")
LIMITS = {"port": model.PORTS - 1, "time": model.TIME_MASK, "leaf": model.LEAVES - 1,
          "len": model.LEN_MASK, "retry": 1, "held": 1, "color": 1, "level": 3,
          "addr": 0xFFFF, "data": model.WORD_MASK}


class TraceError(Exception):
    pass


def parse_fields(text, expected):
    fields = {}
    for token in text.split():
        match = FIELD.match(token)
        if not match:
            raise TraceError(f"bad field '{token}'")
        name, value = match.groups()
        if name in fields:
            raise TraceError(f"field '{name}' given twice")
        if name == "kind":
            fields[name] = value
            continue
        if not value[0].isdigit():
            raise TraceError(f"field '{name}' is not a number")
        if name not in LIMITS:
            raise TraceError(f"unknown field '{name}'")
        fields[name] = int(value, 0)
        if fields[name] > LIMITS[name]:
            raise TraceError(f"field '{name}' is out of range")
    if set(fields) != set(expected):
        raise TraceError(f"fields {', '.join(fields)} where {', '.join(expected)} were expected")
    return fields


def parse(line):
    """Return (record type, fields) for a TRACE line, None for any other line."""
    match = TRACE_START.search(line)
    if not match:
        return None
    words = match.group(1).split(None, 1)
    if not words:
        raise TraceError("empty TRACE line")
    record, rest = words[0], words[1] if len(words) > 1 else ""
    if record == "RESET":
        if rest.strip():
            raise TraceError("TRACE RESET takes no fields")
        return "RESET", {}
    if record == "WRITE":
        return "WRITE", parse_fields(rest, WRITE_FIELDS)
    if record == "OP":
        kind = re.search(r"\bkind=(\S+)", rest)
        if kind and kind.group(1) == "desc":
            return "OP", parse_fields(rest, DESC_FIELDS)
        if kind and kind.group(1) == "release":
            return "OP", parse_fields(rest, RELEASE_FIELDS)
        raise TraceError("OP record without a known kind")
    raise TraceError(f"unknown record '{record}'")


def describe_release_failure(partition, leaf, t):
    state = partition.hold[leaf]
    if state != model.HELD:
        return f"leaf is {state}, not HELD"
    return f"level {partition.path_deficit(leaf, t)} is in deficit"


def replay(lines, subscribers=model.DEFAULT_SUBSCRIBERS, out=sys.stdout):
    top = model.Top(subscribers)
    passed = failed = 0
    traced = 0

    for number, line in enumerate(lines, 1):
        try:
            parsed = parse(line)
        except TraceError as error:
            print(f"line {number}: cannot parse TRACE line ({error}): {line.rstrip()}", file=out)
            print(f"{passed} passed, {failed} failed", file=out)
            return 1, passed, failed
        if parsed is None:
            continue
        traced += 1
        record, fields = parsed

        if record == "RESET":
            top.reset()
            continue
        if record == "WRITE":
            top.write(fields["addr"], fields["data"])
            continue

        port, t, leaf = fields["port"], fields["time"], fields["leaf"]
        if fields["kind"] == "desc":
            result = top.descriptor(port, leaf, fields["len"], fields["retry"], t)
            expected = {"held": result.held, "color": result.color, "level": result.level}
            seen = {name: fields[name] for name in expected}
            problem = None if seen == expected else (
                "model gives " + " ".join(f"{k}={v}" for k, v in expected.items()))
        else:
            released = top.check(port, leaf, t)
            problem = None if released else describe_release_failure(top.ports[port], leaf, t)

        if problem is None:
            passed += 1
            continue
        failed += 1
        if failed == 1:
            print(f"line {number}: MISMATCH {line.strip()}: {problem}", file=out)

    if traced == 0:
        print("no TRACE lines found", file=out)
    elif passed + failed == 0:
        print("no OP records to check", file=out)
    print(f"{passed} passed, {failed} failed", file=out)
    return (1 if failed or passed == 0 else 0), passed, failed


def main():
    parser = argparse.ArgumentParser(description="Replay testbench TRACE lines through the reference model.")
    parser.add_argument("log", nargs="?", help="testbench output (standard input when left out)")
    parser.add_argument("--subscribers", type=int, default=model.DEFAULT_SUBSCRIBERS)
    arguments = parser.parse_args()

    if arguments.log:
        try:
            with open(arguments.log, encoding="utf-8", errors="replace") as log:
                status, _, _ = replay(log, arguments.subscribers)
        except OSError as error:
            print(f"cannot read {arguments.log}: {error.strerror}")
            return 1
    else:
        status, _, _ = replay(sys.stdin, arguments.subscribers)
    return status


if __name__ == "__main__":
    sys.exit(main())
