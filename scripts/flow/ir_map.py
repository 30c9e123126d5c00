#!/usr/bin/env python3
"""Draw the static IR drop of each rail from sign-off's node voltages.

Reads NET.voltage.csv from the ir folder of a sign-off run, takes the
worst drop of each bin on the lowest layer present (the cell rails), and
writes one PNG a rail and a table of the worst regions. Generated files
say that this script made them.

    ir_map.py IR_FOLDER OUT_PREFIX [--supply 0.63] [--bin 1.0] [--scale 4] [--region 20.0] [--frame]

With --frame, each map gets axes in um and a colour scale in mV.

The CSV must have columns for x and y (um), the layer and the voltage.
A file without them, or without rows, is an error.
"""

import argparse
import csv
import math
import os
import struct
import sys
import zlib


def find_column(header, names):
    lowered = [h.strip().lower() for h in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    return None


def read_nodes(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            sys.exit(f"ir_map: {path} is empty")
        x_col = find_column(header, ["x", "x_um", "x (um)", "x location"])
        y_col = find_column(header, ["y", "y_um", "y (um)", "y location"])
        v_col = find_column(header, ["voltage", "v", "voltage_v", "volts"])
        l_col = find_column(header, ["layer"])
        if None in (x_col, y_col, v_col):
            sys.exit(f"ir_map: {path} has no x, y and voltage columns: {header}")
        nodes = []
        for row in reader:
            if not row:
                continue
            try:
                layer = row[l_col] if l_col is not None else ""
                nodes.append((layer, float(row[x_col]), float(row[y_col]), float(row[v_col])))
            except (ValueError, IndexError):
                sys.exit(f"ir_map: unparsed line in {path}: {row}")
    if not nodes:
        sys.exit(f"ir_map: {path} has no nodes")
    return nodes


def write_png(path, width, height, pixels):
    """pixels: rows of (r, g, b) from the top."""
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"tEXt", b"Software\x00written by scripts/flow/ir_map.py")
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def colour(fraction):
    """Blue (no drop) through green and yellow to red (the worst)."""
    stops = [(0.0, (32, 48, 160)), (0.33, (40, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(round(a + (b - a) * t)) for a, b in zip(c0, c1))
    return stops[-1][1]


# 5 x 7 glyphs for the frame's labels, seven rows of five bits from the top
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ",": "00000 00000 00000 00000 01100 00100 01000", "%": "11001 11010 00010 00100 01000 01011 10011",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", "a": "00000 00000 01110 00001 01111 10001 01111",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "m": "00000 00000 11010 10101 10101 10001 10001",
    "n": "00000 00000 10110 11001 10001 10001 10001", "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110", "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "x": "00000 00000 10001 01010 00100 01010 10001", "y": "00000 00000 10001 10001 01111 00001 01110",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}
TEXT_SCALE = 2
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def draw_text(canvas, x, y, text):
    """Draw text with its top left corner at (x, y)."""
    for index, character in enumerate(text):
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(TEXT_SCALE):
                        for dx in range(TEXT_SCALE):
                            px = x + (index * 6 + column) * TEXT_SCALE + dx
                            py = y + row * TEXT_SCALE + dy
                            if 0 <= py < len(canvas) and 0 <= px < len(canvas[0]):
                                canvas[py][px] = BLACK


def tick_step(span, wanted=6):
    """A step of 1, 2, 2.5 or 5 times a power of ten giving about the wanted ticks."""
    raw = span / wanted
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def label(value):
    return f"{value:.1f}" if abs(value - round(value)) > 1e-9 else f"{value:.0f}"


def framed(pixels, title, x0, x1, y0, y1, worst_mv):
    """The map with axes in um, a colour scale in mV and a title."""
    height, width = len(pixels), len(pixels[0])
    left, top, bottom, bar_gap, bar_width, right = 90, 56, 60, 30, 30, 90
    canvas = [[WHITE] * (left + width + bar_gap + bar_width + right) for _ in range(top + height + bottom)]
    for row in range(height):
        canvas[top + row][left:left + width] = pixels[row]

    # Draw the axes in um
    for row in range(top, top + height + 1):
        canvas[row][left - 1] = BLACK
    for column in range(left - 1, left + width):
        canvas[top + height][column] = BLACK
    step = tick_step(x1 - x0, 8)
    value = math.ceil(x0 / step) * step
    while value <= x1 + 1e-9:
        column = left + int(round((value - x0) / (x1 - x0) * (width - 1)))
        for row in range(top + height, top + height + 6):
            canvas[row][column] = BLACK
        text = label(value)
        draw_text(canvas, column - text_width(text) // 2, top + height + 10, text)
        value += step
    step = tick_step(y1 - y0)
    value = math.ceil(y0 / step) * step
    while value <= y1 + 1e-9:
        row = top + height - 1 - int(round((value - y0) / (y1 - y0) * (height - 1)))
        for column in range(left - 7, left - 1):
            canvas[row][column] = BLACK
        text = label(value)
        draw_text(canvas, left - 10 - text_width(text), row - 7, text)
        value += step
    draw_text(canvas, left + width // 2 - text_width("x (um)") // 2, top + height + 34, "x (um)")
    draw_text(canvas, 4, top - 24, "y (um)")

    # Draw the colour scale in mV, from no drop to the worst
    bar = left + width + bar_gap
    for row in range(height):
        shade = colour(1 - row / (height - 1))
        canvas[top + row][bar:bar + bar_width] = [shade] * bar_width
    step = tick_step(worst_mv, 6)
    value = 0.0
    while value <= worst_mv + 1e-9:
        row = top + height - 1 - int(round(value / worst_mv * (height - 1)))
        for column in range(bar + bar_width, bar + bar_width + 6):
            canvas[row][column] = BLACK
        draw_text(canvas, bar + bar_width + 10, row - 7, label(value))
        value += step
    draw_text(canvas, bar, top - 24, "mV")
    draw_text(canvas, left + width // 2 - text_width(title) // 2, 6, title)
    return canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder")
    parser.add_argument("out_prefix")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--bin", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--region", type=float, default=20.0)
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--frame", action="store_true")
    args = parser.parse_args()

    table = ["# Worst static IR drop by region, written by scripts/flow/ir_map.py from " + args.ir_folder,
             "rail\tregion x (um)\tregion y (um)\tworst drop (mV)\tworst drop (% of supply)"]
    for rail in args.rails.split(","):
        path = os.path.join(args.ir_folder, f"{rail}.voltage.csv")
        if not os.path.exists(path):
            sys.exit(f"ir_map: {path} is missing")
        nodes = read_nodes(path)
        layers = sorted({layer for layer, _, _, _ in nodes})
        bottom = [n for n in nodes if n[0] == layers[0]] if layers[0] else nodes
        ground = rail.upper().startswith("VSS") or rail.upper().startswith("GND")
        def drop(v):
            return v if ground else args.supply - v
        xs = [n[1] for n in bottom]
        ys = [n[2] for n in bottom]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        columns = int(math.ceil((x1 - x0) / args.bin)) + 1
        rows = int(math.ceil((y1 - y0) / args.bin)) + 1
        grid = [[None] * columns for _ in range(rows)]
        regions = {}
        for _, x, y, v in bottom:
            d = drop(v)
            c = int((x - x0) / args.bin)
            r = int((y - y0) / args.bin)
            if grid[r][c] is None or d > grid[r][c]:
                grid[r][c] = d
            key = (int(x // args.region), int(y // args.region))
            if key not in regions or d > regions[key]:
                regions[key] = d
        worst = max(d for row in grid for d in row if d is not None)
        pixels = []
        for r in reversed(range(rows)):
            row = []
            for c in range(columns):
                shade = colour(grid[r][c] / worst) if grid[r][c] is not None and worst > 0 else (255, 255, 255)
                row.extend([shade] * args.scale)
            pixels.extend([row] * args.scale)
        if args.frame:
            title = f"{rail} static drop, worst {worst * 1000:.2f} mV ({100 * worst / args.supply:.2f}%)"
            pixels = framed(pixels, title, x0, x0 + (columns - 1) * args.bin, y0, y0 + (rows - 1) * args.bin,
                            worst * 1000)
        write_png(f"{args.out_prefix}_{rail}.png", len(pixels[0]), len(pixels), pixels)
        print(f"ir_map: {rail}: {len(bottom)} nodes on {layers[0] or 'all layers'}, "
              f"worst drop {worst * 1000:.2f} mV ({100 * worst / args.supply:.2f}%), "
              f"{columns} x {rows} bins of {args.bin} um")
        for (rx, ry), d in sorted(regions.items(), key=lambda item: -item[1])[:8]:
            table.append(f"{rail}\t{rx * args.region:.0f} to {(rx + 1) * args.region:.0f}\t"
                         f"{ry * args.region:.0f} to {(ry + 1) * args.region:.0f}\t{d * 1000:.2f}\t{100 * d / args.supply:.2f}")
    with open(f"{args.out_prefix}_regions.tsv", "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))


if __name__ == "__main__":
    main()
