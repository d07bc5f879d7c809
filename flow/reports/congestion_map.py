#!/usr/bin/env python3
"""Draw the global route's overflow over the die and its macros as a PNG."""
import argparse
import re
import struct
import zlib
from pathlib import Path

SCALE = 2


def read_def(path, sizes):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for statement in components.split(";"):
        found = re.search(r"- \S+ (\S+)\s.*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if not found or found.group(1) not in sizes:
            continue
        master, x, y, orient = found.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
    return die, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_overflow(path):
    cells = []
    for entry in Path(path).read_text().split("violation type: ")[1:]:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not usage or not box:
            raise SystemExit(f"congestion map: unparsed entry in {path}: {entry[:80]!r}")
        overflow = int(usage.group(2)) - int(usage.group(1))
        cells.append(([float(v) for v in box.groups()], overflow))
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the global route's congestion report")
    parser.add_argument("def_file", help="the layout as DEF, for the die and the macros")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
    args = parser.parse_args()

    die, macros = read_def(args.def_file, read_lef_sizes(args.lef))
    cells = read_overflow(args.report)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = pixels[height - 1 - py]
            for px in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                row[3 * px:3 * px + 3] = colour

    for x, y, w, h in macros:
        fill(x, y, x + w, y + h, (200, 200, 210))

    # overflow per gcell edge: amber for one track, red from four
    total = 0
    for (x0, y0, x1, y1), overflow in cells:
        if overflow <= 0:
            continue
        total += overflow
        level = min(overflow, 4) / 4
        fill(x0, y0, x1, y1, (255, int(200 * (1 - level)), 0))

    write_png(args.png, width, height, pixels)
    print(f"congestion map: {len(macros)} macros, {len(cells)} congested gcells, overflow {total}, {args.png}")


if __name__ == "__main__":
    main()
