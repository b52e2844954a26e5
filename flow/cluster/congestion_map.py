#!/usr/bin/env python3
"""Routing demand of a global route, drawn from its guides over the placed macros."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_pitches(tech_lef):
    text = open(tech_lef).read()
    pitches = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if pitch and name in LAYERS:
            pitches[name] = float(pitch.group(1))
    return pitches


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for master, x, y, orient in re.findall(
            r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((float(x) / units, float(y) / units, width, height))
    return units, die, macros


def read_guides(path, units, gcell):
    """Demand in tracks for each (layer, column, row), one track for each net that a guide takes there."""
    demand = defaultdict(int)
    used = set()
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                used = set()
            elif len(fields) == 5 and fields[4] in LAYERS:
                x0, y0, x1, y1 = (float(value) / units for value in fields[:4])
                for column in range(int(x0 // gcell), max(int(x0 // gcell) + 1, int(round(x1 / gcell)))):
                    for row in range(int(y0 // gcell), max(int(y0 // gcell) + 1, int(round(y1 / gcell)))):
                        key = (fields[4], column, row)
                        if key not in used:
                            used.add(key)
                            demand[key] += 1
    return demand


def colour(ratio):
    """Blue through green and yellow to red at full use, and white above it."""
    stops = [(0.0, (20, 20, 90)), (0.4, (0, 140, 200)), (0.6, (40, 190, 60)), (0.8, (240, 220, 0)),
             (1.0, (230, 30, 20)), (1.3, (255, 255, 255))]
    ratio = max(0.0, min(ratio, stops[-1][0]))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the outlines")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size of the global route, um")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--x-range", type=float, nargs=2, metavar=("WEST", "EAST"),
                        help="draw only this part of the die, um (the figures still cover all of it)")
    parser.add_argument("--layer", action="append", choices=LAYERS,
                        help="draw the demand of these layers only (the figures still cover all)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    pitches = read_pitches(args.tech_lef)
    units, die, macros = read_def(args.def_file, sizes)
    demand = read_guides(args.guide_file, units, args.gcell)
    capacity = {layer: args.gcell / pitches[layer] for layer in LAYERS}

    worst = defaultdict(float)
    drawn = defaultdict(float)
    for (layer, column, row), tracks in demand.items():
        worst[column, row] = max(worst[column, row], tracks / capacity[layer])
        if not args.layer or layer in args.layer:
            drawn[column, row] = max(drawn[column, row], tracks / capacity[layer])

    if args.x_range:
        die = [args.x_range[0], die[1], args.x_range[1], die[3]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = args.width / die_width
    width = args.width
    height = int(round(die_height * scale))
    pixels = bytearray(width * height * 3)
    for macro_x, macro_y, macro_width, macro_height in macros:
        for py in range(int((die[3] - macro_y - macro_height) * scale), int((die[3] - macro_y) * scale)):
            for px in range(int((macro_x - die[0]) * scale), int((macro_x - die[0] + macro_width) * scale)):
                if 0 <= px < width and 0 <= py < height:
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes((60, 60, 60))
    for (column, row), ratio in drawn.items():
        x0 = int((column * args.gcell - die[0]) * scale)
        x1 = max(x0 + 1, int(((column + 1) * args.gcell - die[0]) * scale))
        y1 = int((die[3] - row * args.gcell) * scale)
        y0 = min(y1 - 1, int((die[3] - (row + 1) * args.gcell) * scale))
        rgb = colour(ratio)
        for py in range(max(y0, 0), min(y1, height)):
            for px in range(max(x0, 0), min(x1, width)):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(rgb)
    write_png(args.out, width, height, pixels)

    ratios = sorted(worst.values(), reverse=True)
    full = sum(1 for ratio in ratios if ratio >= 1.0)
    busy = sum(1 for ratio in ratios if ratio >= 0.8)
    print(f"congestion_map: {len(ratios)} gcells with routes, {busy} at 80% of their tracks or more, "
          f"{full} at 100% or more, highest {ratios[0]:.2f}" if ratios else "congestion_map: no routes")
    for layer in LAYERS:
        layer_ratios = [tracks / capacity[layer] for (name, _, _), tracks in demand.items() if name == layer]
        if layer_ratios:
            print(f"congestion_map: {layer} highest {max(layer_ratios):.2f}, "
                  f"{sum(1 for ratio in layer_ratios if ratio >= 0.8)} gcells at 80% or more")
    hottest = sorted(worst.items(), key=lambda item: -item[1])[:5]
    for (column, row), ratio in hottest:
        print(f"congestion_map: {ratio:.2f} at ({column * args.gcell:.1f}, {row * args.gcell:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
