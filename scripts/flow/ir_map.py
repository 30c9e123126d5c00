#!/usr/bin/env python3
"""Draw the static IR drop of each rail from sign-off's node voltages.

Reads NET.voltage.csv from the ir folder of a sign-off run, takes the
worst drop of each bin on the lowest layer present (the cell rails), and
writes one PNG a rail and a table of the worst regions. Generated files
say that this script made them.

    ir_map.py IR_FOLDER OUT_PREFIX [--supply 0.63] [--bin 1.0] [--scale 4] [--region 20.0]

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder")
    parser.add_argument("out_prefix")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--bin", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--region", type=float, default=20.0)
    parser.add_argument("--rails", default="VDD,VSS")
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
        write_png(f"{args.out_prefix}_{rail}.png", columns * args.scale, rows * args.scale, pixels)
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
