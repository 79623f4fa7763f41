#!/usr/bin/env python3
"""Draws the static drop at every cell supply pin, from the sign-off drop report, as a PNG: one
panel a rail, the macros outlined, the worst point crossed, one colour scale for both."""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

PIXEL_UM = 0.5
MARGIN = 12
BAR = 14

# 3 x 5 glyphs for the labels, one row of three bits a line
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
}


def colour(fraction):
    """Dark blue through green and yellow to red."""
    stops = [(0.0, (20, 30, 90)), (0.35, (30, 140, 120)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def read_drop(path, supply):
    """Drop in mV at each pin, the largest where several pins share a pixel."""
    drops = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = 1000 * (supply - volts if supply else volts)
            key = (int(float(row["X location"]) / PIXEL_UM), int(float(row["Y location"]) / PIXEL_UM))
            drops[key] = max(drops.get(key, 0.0), drop)
    if not drops:
        raise ValueError(f"{path} holds no pin voltages")
    return drops


def read_layout(path):
    """Die area, units and text of a DEF."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return die, scale, text


def draw_text(image, x, y, text, ink):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                for dy in range(2):
                    for dx in range(2):
                        image[y + 2 * (index // 3) + dy][x + 2 * (index % 3) + dx] = ink
        x += 8


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of the sign-off drop report (NET.voltage.csv)")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout, for the outline and the macros")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--scale", type=float, default=12.0, help="drop in mV at the top of the colour scale")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rails = [("VDD", read_drop(os.path.join(args.ir, "VDD.voltage.csv"), args.supply)),
                 ("VSS", read_drop(os.path.join(args.ir, "VSS.voltage.csv"), 0.0))]
        die, scale, text = read_layout(args.layout)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"drop map: {error}")
        return 1
    sizes = {}
    for path in args.lef:
        with open(path) as handle:
            for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", handle.read(), re.S | re.M):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
                if size:
                    sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    outlines = []
    for comp in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if comp.group(2) in sizes:
            width, height = sizes[comp.group(2)]
            x, y = int(comp.group(3)) / scale, int(comp.group(4)) / scale
            outlines.append((x, y, x + width, y + height))

    panel_width = int(die[2] / PIXEL_UM) + 1
    panel_height = int(die[3] / PIXEL_UM) + 1
    width = 2 * panel_width + 3 * MARGIN + BAR + 40
    height = panel_height + 2 * MARGIN + 16
    white, black, grey = (255, 255, 255), (0, 0, 0), (150, 150, 150)
    image = [[white] * width for _ in range(height)]
    top = MARGIN + 16
    for number, (name, drops) in enumerate(rails):
        left = MARGIN + number * (panel_width + MARGIN)
        for row in range(panel_height):
            for column in range(panel_width):
                image[top + row][left + column] = colour(0.0)
        for (column, row), drop in drops.items():
            if 0 <= column < panel_width and 0 <= row < panel_height:
                image[top + panel_height - 1 - row][left + column] = colour(drop / args.scale)
        for x0, y0, x1, y1 in outlines:
            c0, c1 = int(x0 / PIXEL_UM), min(int(x1 / PIXEL_UM), panel_width - 1)
            r0, r1 = panel_height - 1 - min(int(y1 / PIXEL_UM), panel_height - 1), panel_height - 1 - int(y0 / PIXEL_UM)
            for column in range(c0, c1 + 1):
                image[top + r0][left + column] = grey
                image[top + r1][left + column] = grey
            for row in range(r0, r1 + 1):
                image[top + row][left + c0] = grey
                image[top + row][left + c1] = grey
        # the worst point, marked with a cross
        worst = max(drops.values())
        column, row = max(drops, key=drops.get)
        for step in range(-6, 7):
            for x, y in ((column + step, row), (column, row + step)):
                if 0 <= x < panel_width and 0 <= y < panel_height:
                    image[top + panel_height - 1 - y][left + x] = white
        draw_text(image, left, MARGIN - 2, f"{name} {worst:.2f} mV", black)

    # colour bar, 0 at the bottom and the scale at the top
    left = MARGIN + 2 * (panel_width + MARGIN)
    for row in range(panel_height):
        shade = colour(1.0 - row / (panel_height - 1))
        for column in range(BAR):
            image[top + row][left + column] = shade
    draw_text(image, left + BAR + 4, top, f"{args.scale:g}", black)
    draw_text(image, left + BAR + 4, top + panel_height - 10, "0", black)
    draw_text(image, left + BAR + 4, top + panel_height // 2, "mV", black)
    write_png(args.out, image)
    print(f"drop map: {args.out}, {panel_width} x {panel_height} pixels a rail, {PIXEL_UM} um a pixel, "
          + ", ".join(f"{name} worst {max(drops.values()):.2f} mV" for name, drops in rails))
    return 0


if __name__ == "__main__":
    sys.exit(main())
