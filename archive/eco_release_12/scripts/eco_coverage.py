#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path, PurePosixPath

HUNK = re.compile(r"^@@ -\d+(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
PLACE = re.compile(r"^(.+):(\d+)$")


class CheckError(Exception):
    pass


def strip_prefix(name):
    name = name.split("\t")[0].strip()
    parts = PurePosixPath(name).parts
    return str(PurePosixPath(*parts[1:])) if len(parts) > 1 and parts[0] in ("a", "b") else name


def added_lines(text):
    """(file, line number in the patched file, text) of every line that the patch adds or changes."""
    added = []
    path = None
    line = old_left = new_left = 0
    for raw in text.splitlines():
        if old_left > 0 or new_left > 0:
            if raw.startswith("+"):
                added.append((path, line, raw[1:]))
                line += 1
                new_left -= 1
            elif raw.startswith("-"):
                old_left -= 1
            elif raw.startswith(" ") or raw == "":
                line += 1
                old_left -= 1
                new_left -= 1
            elif not raw.startswith("\\"):
                raise CheckError(f"unreadable patch line: {raw}")
        elif raw.startswith("+++ "):
            path = strip_prefix(raw[4:])
        elif raw.startswith("@@"):
            match = HUNK.match(raw)
            if not match or path is None:
                raise CheckError(f"unreadable hunk header: {raw}")
            old_left = int(match.group(1) or 1)
            line = int(match.group(2))
            new_left = int(match.group(3) or 1)
    if old_left > 0 or new_left > 0:
        raise CheckError("the patch ends inside a hunk")
    return added


def uncovered_places(text):
    """(file, line) of every entry of the coverage check's uncovered.txt, with the entry."""
    places = []
    for number, raw in enumerate(text.splitlines(), 1):
        if not raw.strip():
            continue
        match = PLACE.match(raw.split("\t")[0])
        if not match:
            raise CheckError(f"uncovered.txt line {number} names no file and line: {raw}")
        places.append((match.group(1), int(match.group(2)), raw))
    return places


def check(uncovered_text, patch_text, root):
    added = added_lines(patch_text)
    if not added:
        raise CheckError("the patch adds or changes no line")

    # The sources under root must be the patched ones, or the listing says nothing about the patch.
    for path in sorted({path for path, _, _ in added}):
        source = (Path(root) / path).read_text().splitlines()
        for name, line, text in added:
            if name == path and (line > len(source) or source[line - 1] != text):
                raise CheckError(f"{root}/{path} line {line} is not the patch's line; run make eco-src")

    # The listing may name a file through the build folder's link, so places are compared resolved.
    top = os.path.realpath(root)
    wanted = {(os.path.realpath(Path(root) / path), line) for path, line, _ in added}
    missed = []
    for path, line, raw in uncovered_places(uncovered_text):
        place = os.path.realpath(path)
        if os.path.commonpath([place, top]) != top:
            raise CheckError(f"the listing names {path}, outside {root}, so it is not of the patched sources")
        if (place, line) in wanted:
            missed.append(raw)
    return len(added), missed


def main():
    parser = argparse.ArgumentParser(description="Fail when a line that an RTL patch adds or changes is uncovered.")
    parser.add_argument("--uncovered", required=True, help="coverage/uncovered.txt of the coverage check")
    parser.add_argument("--patch", required=True, help="unified diff of the RTL, paths a/... and b/...")
    parser.add_argument("--root", default="build/eco/src", help="where the patched sources are, as the listing names them")
    arguments = parser.parse_args()

    try:
        uncovered_text = Path(arguments.uncovered).read_text()
        patch_text = Path(arguments.patch).read_text()
        count, missed = check(uncovered_text, patch_text, arguments.root)
    except OSError as error:
        print(f"ECO COVERAGE FAIL: cannot read {error.filename}: {error.strerror}")
        return 1
    except CheckError as error:
        print(f"ECO COVERAGE FAIL: {error}")
        return 1

    for raw in missed:
        print(f"uncovered: {raw}")
    if missed:
        print(f"ECO COVERAGE FAIL: {len(missed)} entries on the {count} lines that {arguments.patch} adds or changes")
        return 1
    print(f"ECO COVERAGE PASS: none of the {count} lines that {arguments.patch} adds or changes is uncovered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
