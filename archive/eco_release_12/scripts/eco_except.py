#!/usr/bin/env python3
"""Write the ECO's [frozen] except list from the layout scripts' reports."""
import argparse
import re
import sys
from pathlib import Path

PATTERNS = ["g_oam*.u_oam.capture_*", "g_oam*.u_oam.u_capture_gate.u_cell*", "clk_trim_eco_*"]


def names(path):
    if not path.exists():
        sys.exit(f"missing report {path}")
    return [line.split()[0] for line in path.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--reports", nargs="+", required=True, type=Path)
    args = parser.parse_args()

    # The sign-off matches names as the layout escapes them, so each bracket,
    # escaped or not, is matched by a wildcard.
    listed = sorted({re.sub(r"\\?[][]", "*", name) for report in args.reports for name in names(report)})
    entries = [f'"{entry}"' for entry in PATTERNS + listed]
    lines = []
    for index in range(0, len(entries), 8):
        lines.append("          " + ", ".join(entries[index:index + 8]) + ",")
    block = "except = [" + "\n".join(lines).lstrip() + "\n          ]"

    config = Path(args.config)
    text = config.read_text()
    pattern = re.compile(r"^except = \[.*?^ *\]", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"{config}: no single except list")
    config.write_text(pattern.sub(lambda match: block, text))
    print(f"{config}: {len(listed)} cells listed besides {len(PATTERNS)} patterns")


if __name__ == "__main__":
    main()
