#!/usr/bin/env python3
"""Draw the placed cells coloured by unit, with the macros, as a PNG.

Registers keep the unit in their names; every other cell takes the unit that most of the
cells on its nets have, so that the logic between registers is coloured with them."""
import argparse
import collections
import re
import struct
import zlib
from pathlib import Path

SCALE = 3

UNITS = {
    "u_front.u_ingress": ("ingress parser", (31, 119, 180)),
    "u_front.u_store": ("header store", (174, 199, 232)),
    "u_front.u_ctx": ("flow-context pipe", (255, 127, 14)),
    "u_front.u_resync": ("resync table", (255, 187, 120)),
    "u_front.u_slot": ("send slots", (44, 160, 44)),
    "u_front.u_payload": ("payload rotator", (214, 39, 40)),
    "u_front.u_cutter": ("cutter and patcher", (148, 103, 189)),
    "u_front.u_tracker": ("record tracker", (140, 86, 75)),
    "u_back.u_assembly": ("segment rotator and assembly", (227, 119, 194)),
    "u_back.u_out_buffer": ("output buffer", (23, 190, 207)),
    "u_cpl": ("completion queue", (188, 189, 34)),
    "u_csr": ("CSR bridge", (127, 127, 127)),
    "clock": ("clock tree", (0, 0, 0)),
}
OTHER = ("other", (199, 199, 199))
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL|TAP)")


def unit_of(name):
    if name.startswith(("clkbuf", "clkload", "clk_memory")):
        return "clock"
    for prefix in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix.replace(".", "\\.") + "."):
            return prefix
    return None


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for statement in section.split(";"):
        found = re.search(r"- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells[name] = (master, int(x) / units, int(y) / units, orient)
    nets = []
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in section.split(";"):
        head = statement.split("+", 1)[0]
        members = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
        if 1 < len(members) <= 64:
            nets.append(members)
    return die, cells, nets


def assign_units(cells, nets):
    unit = {name: unit_of(name) for name in cells}
    by_cell = collections.defaultdict(list)
    for members in nets:
        for member in members:
            by_cell[member].append(members)
    for _ in range(3):
        changed = False
        for name in cells:
            if unit[name] is not None:
                continue
            votes = collections.Counter(unit[m] for members in by_cell[name] for m in members
                                        if m != name and m in unit and unit[m] not in (None, "clock"))
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return unit


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells, nets = read_def(args.def_file)
    unit = assign_units(cells, nets)
    legend = 14
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height + legend * 2)]

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE + 0.999))):
            row = pixels[height - 1 - py]
            for px in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE + 0.999))):
                row[3 * px:3 * px + 3] = colour

    missing = set()
    counts = collections.Counter()
    for name, (master, x, y, orient) in cells.items():
        if SKIP.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if "fakeram" in master or "fakeregfile" in master:
            fill(x, y, x + w, y + h, (90, 90, 100))
            continue
        key = unit[name]
        label, colour = UNITS.get(key, OTHER)
        counts[label] += 1
        fill(x, y, x + w, y + h, colour)
    if missing:
        raise SystemExit(f"unit map: no size for {sorted(missing)[:5]}")

    # legend: one swatch a unit along the bottom
    x = 2
    for label, colour in list(UNITS.values()) + [OTHER]:
        for py in range(height + 4, height + legend * 2 - 4):
            pixels[py][3 * x:3 * (x + 20)] = list(colour) * 20
        x += width // (len(UNITS) + 1)
    write_png(args.png, width, height + legend * 2, pixels)
    for label, count in counts.most_common():
        print(f"unit map: {label:30s} {count:7d} cells")


if __name__ == "__main__":
    main()
