#!/usr/bin/env python3
"""Picture of a placed level from its DEF, with the global-route overflow laid over it."""

import argparse
import re
import struct
import zlib


def read_report(path):
    cells = []
    kind = None
    overflow = 0
    for line in open(path):
        if line.startswith("violation type"):
            kind = "H" if "Horizontal" in line else "V"
        elif "congestion:" in line:
            overflow = int(re.search(r"congestion:(\d+)", line).group(1))
        elif "bbox" in line:
            x0, y0, x1, y1 = map(float, re.findall(r"-?\d+\.?\d*", line)[:4])
            cells.append((kind, x0, y0, x1, y1, overflow))
    return cells


def read_def(path, sizes, cell_sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    blocks = []
    cells = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIRM|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, section):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            blocks.append((x0, y0, x0 + width, y0 + height))
        elif master in cell_sizes:
            width, height = cell_sizes[master]
            x0, y0 = int(x) / units, int(y) / units
            cells.append((x0, y0, x0 + width, y0 + height))
    return die, blocks, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and blocks")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of the standard cells")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, blocks, placed = read_def(args.def_file, read_sizes(args.lef), read_sizes(args.cell_lef))
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(x0, y0, x1, y1, color):
        column0 = max(0, int((x0 - die[0]) * scale))
        column1 = min(width, max(column0 + 1, int(round((x1 - die[0]) * scale))))
        row0 = max(0, int((die[3] - y1) * scale))
        row1 = min(height, max(row0 + 1, int(round((die[3] - y0) * scale))))
        for row in range(row0, row1):
            start = (row * width + column0) * 3
            pixels[start:start + (column1 - column0) * 3] = bytes(color) * (column1 - column0)

    def outline(x0, y0, x1, y1, color):
        line = 1.0 / scale
        fill(x0, y0, x1, y0 + line, color)
        fill(x0, y1 - line, x1, y1, color)
        fill(x0, y0, x0 + line, y1, color)
        fill(x1 - line, y0, x1, y1, color)

    # Blocks and macros
    for box in blocks:
        fill(*box, (56, 56, 72))
        outline(*box, (150, 150, 170))

    # Standard cells
    for box in placed:
        fill(*box, (120, 170, 120) if args.report is None else (70, 90, 70))

    if args.report is None:
        write_png(args.output, width, height, pixels)
        print(f"cells {len(placed)} macros {len(blocks)}")
        return

    # Overflow: red for vertical edges, blue for horizontal, brighter for more tracks
    cells = read_report(args.report)
    total = {"H": {}, "V": {}}
    for kind, x0, y0, x1, y1, overflow in cells:
        key = (x0, y0, x1, y1)
        total[kind][key] = total[kind].get(key, 0) + overflow
    for kind, color in (("H", (60, 140, 255)), ("V", (255, 60, 40))):
        for key, overflow in total[kind].items():
            level = min(1.0, 0.35 + 0.65 * overflow / 6.0)
            fill(*key, tuple(int(level * channel) for channel in color))

    write_png(args.output, width, height, pixels)
    vertical = sum(total["V"].values())
    horizontal = sum(total["H"].values())
    print(f"overflow vertical {vertical} horizontal {horizontal} gcells {len(cells)}")


if __name__ == "__main__":
    main()
