#!/usr/bin/env python3
"""Map a detailed-route violation report by region and layer.

Reads the router's report (detailed_route -output_drc), counts each marker
in the region that holds its centre, and writes a table by region and
layer and a PNG with one panel a layer group (all, M2, M3, M4, V3, M5 to
M7), north up, brighter for more markers. The router writes at most
10,000 markers of each type, so the table also gives the count of each
type in the report.

    route_violation_map.py REPORT OUT_PREFIX [--region 20] [--die 347.49x231.66]
"""

import argparse
import collections
import os
import re
import struct
import sys
import zlib

MARKER = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
PANELS = [("all", None), ("M2", {"M2"}), ("M3", {"M3"}), ("M4", {"M4"}), ("V3", {"V3"}),
          ("M5-M7", {"M5", "V5", "M6", "V6", "M7", "V4"})]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"tEXt", b"Software\x00written by scripts/analysis/route_violation_map.py")
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def shade(fraction):
    stops = [(0.0, (16, 16, 48)), (0.4, (40, 120, 200)), (0.75, (240, 220, 40)), (1.0, (230, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(round(a + (b - a) * t)) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("out_prefix")
    parser.add_argument("--region", type=float, default=20.0)
    parser.add_argument("--die", default="347.49x231.66")
    parser.add_argument("--scale", type=int, default=8, help="pixels a region")
    args = parser.parse_args()

    width_um, height_um = (float(v) for v in args.die.split("x"))
    columns = int(width_um // args.region) + 1
    rows = int(height_um // args.region) + 1

    # Read the markers
    counts = collections.Counter()
    types = collections.Counter()
    layers = collections.Counter()
    kind = None
    markers = 0
    print(f"[map] reading {args.report}")
    with open(args.report) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif "bbox" in line:
                match = MARKER.search(line)
                if not match or kind is None:
                    sys.exit(f"route_violation_map: unparsed marker line: {line.strip()}")
                x = (float(match[1]) + float(match[3])) / 2
                y = (float(match[2]) + float(match[4])) / 2
                column = min(int(x // args.region), columns - 1)
                row = min(int(y // args.region), rows - 1)
                counts[(column, row, match[5])] += 1
                types[kind] += 1
                layers[match[5]] += 1
                markers += 1
    if markers == 0:
        sys.exit("route_violation_map: no marker in the report")
    print(f"[map] {markers} markers in {columns} x {rows} regions of {args.region:g} um")

    # Write the table
    layer_names = sorted(layers, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name))
    with open(args.out_prefix + ".tsv", "w") as table:
        table.write("# written by scripts/analysis/route_violation_map.py from the router's report\n")
        table.write("# markers by type in the report (at most 10,000 a type): "
                    + ", ".join(f"{name} {count}" for name, count in types.most_common()) + "\n")
        table.write("x_um\ty_um\ttotal\t" + "\t".join(layer_names) + "\n")
        for row in range(rows):
            for column in range(columns):
                cells = [counts[(column, row, name)] for name in layer_names]
                table.write(f"{column * args.region:g}\t{row * args.region:g}\t{sum(cells)}\t"
                            + "\t".join(str(c) for c in cells) + "\n")

    # Draw the panels side by side, north up
    scale = args.scale
    gap = scale
    panel_width = columns * scale
    image_width = len(PANELS) * panel_width + (len(PANELS) - 1) * gap
    image_height = rows * scale
    pixels = [[(255, 255, 255)] * image_width for _ in range(image_height)]
    for index, (name, selected) in enumerate(PANELS):
        grid = {}
        for (column, row, layer), count in counts.items():
            if selected is None or layer in selected:
                grid[(column, row)] = grid.get((column, row), 0) + count
        peak = max(grid.values()) if grid else 1
        print(f"[map] panel {name}: {sum(grid.values())} markers, peak {peak} in a region")
        left = index * (panel_width + gap)
        for row in range(rows):
            for column in range(columns):
                rgb = shade(grid.get((column, row), 0) / peak)
                top = (rows - 1 - row) * scale
                for dy in range(scale):
                    line = pixels[top + dy]
                    for dx in range(scale):
                        line[left + column * scale + dx] = rgb
    write_png(args.out_prefix + ".png", image_width, image_height, pixels)
    print(f"[map] wrote {args.out_prefix}.tsv and {args.out_prefix}.png")


if __name__ == "__main__":
    main()
