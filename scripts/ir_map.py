#!/usr/bin/env python3
"""Draw the static IR drop of one supply net from signoff's ir/NET.voltage.csv as a PNG map."""

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path


def read_points(path):
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(name.strip() for name in reader.fieldnames):
            raise SystemExit(f"{path}: no columns {sorted(wanted)} in {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            row = {key.strip(): value for key, value in row.items()}
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise SystemExit(f"{path}, line {number}: cannot read {row}")
    if not points:
        raise SystemExit(f"{path}: no voltages")
    return points


def read_sources(path):
    import tomllib
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)
    sources = configuration.get("power", {}).get("sources") or configuration.get("sources")
    if not sources:
        raise SystemExit(f"{path}: no power sources")
    return sources


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 170, 230), (40, 190, 60), (240, 220, 0), (220, 30, 20)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    low, high = stops[index], stops[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a signoff run")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--supply", type=float, help="the net's ideal voltage; default the best pin's")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    parser.add_argument("--sources", help="signoff configuration whose power sources (bumps) are marked")
    parser.add_argument("--net", help="the net whose sources are marked with crosses; other nets' with dots")
    arguments = parser.parse_args()

    points = read_points(arguments.voltages)
    if arguments.supply is not None:
        reference = arguments.supply
    else:
        reference = min(v for _, _, v in points) if arguments.ground else max(v for _, _, v in points)
    drops = [(x, y, abs(v - reference)) for x, y, v in points]
    worst = max(d for _, _, d in drops)
    left = min(x for x, _, _ in drops)
    bottom = min(y for _, y, _ in drops)
    columns = int(math.floor((max(x for x, _, _ in drops) - left) / arguments.bin)) + 1
    rows = int(math.floor((max(y for _, y, _ in drops) - bottom) / arguments.bin)) + 1

    grid = {}
    for x, y, drop in drops:
        key = (int((x - left) / arguments.bin), int((y - bottom) / arguments.bin))
        grid[key] = max(grid.get(key, 0.0), drop)

    scale = arguments.scale
    width, height = columns * scale, rows * scale
    pixels = [(255, 255, 255)] * (width * height)
    for (column, row), drop in grid.items():
        shade = colour(drop / worst if worst > 0 else 0.0)
        top = (rows - 1 - row) * scale
        for line in range(top, top + scale):
            start = line * width + column * scale
            pixels[start:start + scale] = [shade] * scale
    def mark(x, y, shade, shape):
        column = int((x - left) / arguments.bin)
        row = rows - 1 - int((y - bottom) / arguments.bin)
        reach = 2 * scale
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                if shape == "cross" and abs(dx) != abs(dy) and dx != 0 and dy != 0:
                    continue
                if shape == "dot" and dx * dx + dy * dy > (scale * scale):
                    continue
                px, py = column * scale + scale // 2 + dx, row * scale + scale // 2 + dy
                if 0 <= px < width and 0 <= py < height:
                    pixels[py * width + px] = shade

    marked = 0
    if arguments.sources:
        sources = read_sources(arguments.sources)
        if arguments.net not in sources:
            raise SystemExit(f"{arguments.sources}: no sources.{arguments.net}")
        for net, places in sources.items():
            for place in places:
                if net == arguments.net:
                    mark(place[1], place[2], (0, 0, 0), "cross")
                    marked += 1
                else:
                    mark(place[1], place[2], (120, 120, 120), "dot")
    x, y, _ = max(drops, key=lambda point: point[2])
    mark(x, y, (255, 0, 255), "square")
    write_png(arguments.out, pixels, width, height)
    print(f"{arguments.voltages}: {len(points)} points, reference {reference * 1e3:.1f} mV, "
          f"worst {'rise' if arguments.ground else 'drop'} {worst * 1e3:.2f} mV; "
          f"at ({x:.1f}, {y:.1f}) um (magenta square); {marked} sources of {arguments.net} marked; "
          f"{columns} x {rows} bins of {arguments.bin:g} um written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
