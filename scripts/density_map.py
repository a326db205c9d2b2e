#!/usr/bin/env python3
"""Cell density of a placed DEF of fde in square bins: the standard cells' area in each bin over the area of the
rows in it. Prints the figures over the central band (from the top of the second macro row's halo to the bottom
of the third's), over the rest and over the whole core, and draws the map as a PNG: black where no row is, grey
to white up to the scale's top, red above it, the band's edges in blue. Given the router's congestion report, it
marks each bin that holds an edge short of tracks in yellow, and counts the tracks short in each part."""
import argparse
import glob
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_sizes  # noqa: E402

# the band lies between these macros: bank 2 (second macro row from the south, pins north) and bank 0 (third)
BAND_SOUTH = "u_tile_store.u_bank2.u_macro"
BAND_NORTH = "u_tile_store.u_bank0.u_macro"


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bin", type=float, default=30.24, help="bin side in um")
    parser.add_argument("--halo", type=float, default=10.0, help="macro halo in um")
    parser.add_argument("--scale", type=float, default=0.9, help="density shown as white")
    parser.add_argument("--png", help="the map")
    parser.add_argument("--pixels", type=int, default=4, help="pixels a bin")
    parser.add_argument("--congestion", help="the global router's congestion report")
    args = parser.parse_args()
    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes = read_sizes(glob.glob(os.path.join(views, "*.lef")))
    design = read_def(args.def_path)
    units = design["units"]
    width = max(x for x, _ in design["die"]) / units
    height = max(y for _, y in design["die"]) / units
    columns, rows = int(width // args.bin) + 1, int(height // args.bin) + 1
    row_area = [0.0] * (columns * rows)
    cell_area = [0.0] * (columns * rows)

    def add(grid, x0, y0, x1, y1):
        for by in range(int(y0 // args.bin), int(y1 // args.bin) + 1):
            for bx in range(int(x0 // args.bin), int(x1 // args.bin) + 1):
                if 0 <= bx < columns and 0 <= by < rows:
                    w = min(x1, (bx + 1) * args.bin) - max(x0, bx * args.bin)
                    h = min(y1, (by + 1) * args.bin) - max(y0, by * args.bin)
                    if w > 0 and h > 0:
                        grid[by * columns + bx] += w * h

    row_height = None
    for x0, y0, x1 in design["rows"]:
        row_height = row_height or sizes.get("sg13g2_inv_1", (0, 3.78))[1]
        add(row_area, x0 / units, y0 / units, x1 / units, y0 / units + row_height)
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        if name.endswith(".u_macro") and h > 50:
            macros[name] = (x / units, y / units, x / units + w, y / units + h)
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        add(cell_area, x / units, y / units, x / units + w, y / units + h)
    if BAND_SOUTH not in macros or BAND_NORTH not in macros:
        print("density_map: the band's macros are not in the DEF")
        return 1
    band = (macros[BAND_SOUTH][3] + args.halo, macros[BAND_NORTH][1] - args.halo)

    figures = {"band": [0.0, 0.0, 0.0], "outside": [0.0, 0.0, 0.0], "core": [0.0, 0.0, 0.0]}
    for by in range(rows):
        for bx in range(columns):
            i = by * columns + bx
            if row_area[i] <= 0:
                continue
            middle = (by + 0.5) * args.bin
            part = "band" if band[0] <= middle <= band[1] else "outside"
            density = cell_area[i] / row_area[i]
            for key in (part, "core"):
                figures[key][0] += cell_area[i]
                figures[key][1] += row_area[i]
                if row_area[i] >= 0.5 * args.bin * args.bin:
                    figures[key][2] = max(figures[key][2], density)
    print(f"density_map: {args.def_path}, bins of {args.bin:g} um, band y = {band[0]:.1f} to {band[1]:.1f} um "
          f"({band[1] - band[0]:.1f} um)")
    for key, (cells, free, peak) in figures.items():
        print(f"FIGURE density_{key} {cells / free if free else 0:.3f} cells {cells:.0f} um2 rows {free:.0f} um2 "
              f"fullest bin {peak:.3f}")

    short = {}
    if args.congestion:
        entry = re.compile(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
        parts = {"band": 0, "outside": 0}
        for tracks, x0, y0, x1, y1 in entry.findall(open(args.congestion).read()):
            x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
            key = (int(x // args.bin), int(y // args.bin))
            short[key] = short.get(key, 0) + int(tracks)
            parts["band" if band[0] <= y <= band[1] else "outside"] += int(tracks)
        print(f"FIGURE overflow_band {parts['band']} overflow_outside {parts['outside']} tracks short, "
              f"{len(short)} bins")

    if args.png:
        p = args.pixels
        pixels = bytearray(columns * p * rows * p * 3)
        for by in range(rows):
            for bx in range(columns):
                i = by * columns + bx
                if row_area[i] <= 0.05 * args.bin * args.bin:
                    colour = (0, 0, 0)
                else:
                    d = cell_area[i] / row_area[i]
                    if d > args.scale:
                        colour = (230, 30, 30)
                    else:
                        g = int(60 + 195 * d / args.scale)
                        colour = (g, g, g)
                if (bx, by) in short:
                    colour = (250, 200, 0)
                edge = any(abs((by + 0.5) * args.bin - y) < args.bin / 2 for y in band)
                if edge and bx % 2 == 0:
                    colour = (40, 90, 230)
                for yy in range(p):
                    row = (rows - 1 - by) * p + yy
                    for xx in range(p):
                        at = (row * columns * p + bx * p + xx) * 3
                        pixels[at:at + 3] = bytes(colour)
        png(args.png, pixels, columns * p, rows * p)
        print(f"density_map: map in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
