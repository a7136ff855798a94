#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import struct
import sys
import tomllib
import zlib

import numpy

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = [("VDD", "drop"), ("VSS", "rise")]

# 5 x 7 glyphs, one hex byte a row from the top, bit 4 on the left
FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", ".": "00000000000c0c", ",": "000000000c0408",
    "%": "18190204081303", "-": "0000001f000000", " ": "00000000000000", "V": "11111111110a04",
    "D": "1e11111111111e", "S": "0f10100e01011e", "a": "00000e010f110f", "d": "01010d1311110f",
    "e": "00000e111f100e", "i": "04000c0404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e111e1010", "r": "00001619101010", "s": "00000e100e011e",
    "t": "08081c08080906", "w": "0000111115150a", "u": "0000111111130d",
}
COLOURS = numpy.array([(24, 32, 112), (32, 112, 200), (40, 190, 190), (240, 220, 60), (200, 32, 32)], float)
EMPTY = (215, 215, 215)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


class MapError(Exception):
    pass


def read_rail(path, net, supply):
    if not os.path.isfile(path):
        raise MapError(f"{path}: missing")
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise MapError(f"{path}: empty")
        if [name.strip() for name in header] != COLUMNS:
            raise MapError(f"{path}: header is not {','.join(COLUMNS)}")
        names, points = [], []
        for row in rows:
            where = f"{path}:{rows.line_num}"
            if len(row) != len(COLUMNS):
                raise MapError(f"{where}: {len(row)} fields, not {len(COLUMNS)}")
            try:
                x, y, volts = (float(row[index]) for index in (3, 4, 5))
            except ValueError:
                raise MapError(f"{where}: unreadable number in {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise MapError(f"{where}: not a finite number in {','.join(row)}")
            names.append(row[0])
            points.append((x, y, volts))
    if not points:
        raise MapError(f"{path}: no pins")
    points = numpy.array(points)
    drop = supply - points[:, 2] if net == "VDD" else points[:, 2]
    return names, points[:, 0], points[:, 1], drop * 1000.0


def die_size(run):
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "die_width_um" in figures and "die_height_um" in figures:
        return report, figures["die_width_um"], figures["die_height_um"]

    # Runs with --only leave the die figures out, so take DIEAREA from the run's own DEF
    definition = os.path.join(run, "layout", "final.def")
    units = 1000.0
    with open(definition) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["DIEAREA"]:
                corners = [float(word) for word in words if word.lstrip("-").isdigit()]
                return report, (corners[2] - corners[0]) / units, (corners[3] - corners[1]) / units
    raise MapError(f"{definition}: no DIEAREA")


def read_taps(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    taps = {net: [(x, y) for _, x, y in sources.get(net, [])] for net, _ in RAILS}
    if not all(taps.values()):
        raise MapError(f"{path}: [power] sources lacks VDD or VSS")
    return taps


# DRAWING
def text(image, x, y, string, colour=BLACK, scale=2):
    for character in string:
        rows = bytes.fromhex(FONT[character])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale
    return x


def cross(image, x, y, size=7):
    for width, colour in ((2, BLACK), (1, WHITE)):
        for step in range(-size, size + 1):
            for dx, dy in ((step, step), (step, -step)):
                image[y + dy - width + 1:y + dy + width, x + dx - width + 1:x + dx + width] = colour


def square(image, x, y, size=5):
    image[y - size - 1:y + size + 2, x - size - 1:x + size + 2] = BLACK
    image[y - size:y + size + 1, x - size:x + size + 1] = WHITE


def shade(values, top):
    position = numpy.clip(values / top, 0, 1) * (len(COLOURS) - 1)
    low = numpy.minimum(position.astype(int), len(COLOURS) - 2)
    part = (position - low)[..., None]
    return (COLOURS[low] * (1 - part) + COLOURS[low + 1] * part).astype(numpy.uint8)


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(rails, width, height, supply, taps, path, comment):
    bin_px, map_width, title_height, gap = 4, 640, 26, 14
    columns = map_width // bin_px
    rows = max(1, round(columns * height / width))
    map_height = rows * bin_px
    top = max(rail["drop"].max() for rail in rails) or 1e-6
    panel = title_height + map_height + gap
    image = numpy.full((panel * len(rails) + 30, 800, 3), 255, numpy.uint8)

    for index, rail in enumerate(rails):
        origin = index * panel + title_height
        column = numpy.minimum((rail["x"] / width * columns).astype(int), columns - 1)
        row = numpy.minimum(((height - rail["y"]) / height * rows).astype(int), rows - 1)
        grid = numpy.full((rows, columns), -1.0)
        numpy.maximum.at(grid, (row, column), rail["drop"])
        cells = numpy.where(grid[..., None] < 0, numpy.array(EMPTY, numpy.uint8), shade(grid, top))
        image[origin:origin + map_height, 10:10 + map_width] = cells.repeat(bin_px, 0).repeat(bin_px, 1)

        # frame and title
        image[origin - 1, 9:11 + map_width] = image[origin + map_height, 9:11 + map_width] = BLACK
        image[origin - 1:origin + map_height + 1, 9] = image[origin - 1:origin + map_height + 1, 10 + map_width] = BLACK
        worst = rail["worst"]
        text(image, 10, origin - 20, f"{rail['net']} {rail['kind']}   worst {worst:.3f} mV, "
             f"{worst / supply / 10:.4f} %   mean {rail['mean']:.3f} mV")

        # markers
        def pixel(x, y):
            return 10 + int(x / width * map_width), origin + int((height - y) / height * map_height)

        for x, y in taps.get(rail["net"], []):
            square(image, *pixel(x, y))
        cross(image, *pixel(rail["x"][rail["at"]], rail["y"][rail["at"]]))

        # colour scale
        scale = shade(numpy.linspace(top, 0, map_height), top)
        image[origin:origin + map_height, 664:684] = scale[:, None, :]
        for share in (1.0, 0.5, 0.0):
            y = origin + round((1 - share) * (map_height - 1))
            image[y, 684:690] = BLACK
            label = min(max(y - 16, origin), origin + map_height - 32)
            text(image, 694, label, f"{share * top:.3f} mV")
            text(image, 694, label + 18, f"{share * top / supply / 10:.4f} %")

    # legend
    legend = panel * len(rails) + 8
    cross(image, 18, legend + 7)
    x = text(image, 32, legend, "worst") + 24
    if taps:
        square(image, x, legend + 7)
        text(image, x + 14, legend, "tap")
    write_png(path, image, comment)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder with ir/NET.voltage.csv and report.json")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--limit-pct", type=float, required=True, help="worst drop allowed, % of the supply")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--taps", help="sign-off configuration whose [power] sources are marked")
    arguments = parser.parse_args()

    try:
        report, width, height = die_size(arguments.run)
        taps = read_taps(arguments.taps) if arguments.taps else {}
        rails = []
        for net, kind in RAILS:
            names, x, y, drop = read_rail(os.path.join(arguments.run, "ir", f"{net}.voltage.csv"), net,
                                          arguments.supply)
            outside = (x < 0) | (x > width) | (y < 0) | (y > height)
            if outside.any():
                first = int(outside.argmax())
                raise MapError(f"{net}: pin {names[first]} at ({x[first]}, {y[first]}) lies outside the die")
            at = int(drop.argmax())
            rails.append({"net": net, "kind": kind, "x": x, "y": y, "drop": drop, "at": at,
                          "worst": float(drop[at]), "mean": float(drop.mean()), "name": names[at]})
        recorded = report.get("figures", {}).get("ir_drop_mv")
        if recorded is None:
            raise MapError(f"{arguments.run}/report.json: no ir_drop_mv figure")
    except (OSError, ValueError, MapError) as error:
        sys.exit(f"ir_map: {error}")

    failed = False
    name = report.get("name", "?")
    run = os.path.basename(os.path.normpath(arguments.run))
    print(f"{name}, run {run}, die {width:.2f} x {height:.2f} um")
    for rail in rails:
        percent = rail["worst"] / arguments.supply / 10
        verdict = "ok" if percent <= arguments.limit_pct else f"FAIL, over {arguments.limit_pct} %"
        failed |= percent > arguments.limit_pct
        print(f"{rail['net']} {rail['kind']}: worst {rail['worst']:.3f} mV ({percent:.4f} %) at {rail['name']} "
              f"({rail['x'][rail['at']]:.2f}, {rail['y'][rail['at']]:.2f}), mean {rail['mean']:.3f} mV, "
              f"{len(rail['drop'])} pins, {verdict}")

    # The voltages carry six decimals, so the map may differ from the figure by 1 uV
    worst = max(rail["worst"] for rail in rails)
    if abs(worst - recorded) > 0.0015:
        print(f"FAIL: worst {worst:.4f} mV differs from report.json ir_drop_mv {recorded:.4f} mV")
        failed = True
    else:
        print(f"worst {worst:.3f} mV agrees with report.json ir_drop_mv {recorded:.3f} mV")

    draw(rails, width, height, arguments.supply, taps, arguments.out,
         f"drawn by scripts/ir_map.py from the ir check of {name}, sign-off run {run}")
    print(f"wrote {arguments.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
