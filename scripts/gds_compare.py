#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    diff = db.LayoutDiff()
    same = diff.compare(layouts[0], layouts[1], 0)
    cells = [layout.cells() for layout in layouts]
    if same:
        print(f"SAME {args.first} {args.second}: {cells[0]} cells, every shape, instance and property equal")
        return 0
    print(f"DIFFERENT {args.first} {args.second}: {cells[0]} and {cells[1]} cells")
    return 1


if __name__ == "__main__":
    sys.exit(main())
