#!/usr/bin/env python3
"""Picture of the cells at the east edge after ECO 1: the ECO's new cells in
red, the other cells in grey, fill and taps left out."""
import argparse
import os
import re
import struct
import sys
import zlib
from pathlib import Path

NEW = re.compile(r"^(eco1_|u_search\.limited\$|u_search\.result_limited\$|u_report\.m_axis_tdata\\\[47\\\]\$)")


def macro_sizes(lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("asap7sc7p5t_28_*_1x_*.lef"):
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
        name, master, x, y = match.groups()
        yield name, master, int(x) / units, int(y) / units


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--area", nargs=4, type=float, default=[196.0, 8.0, 226.0, 40.0], metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=30.0, help="pixels per micron")
    args = parser.parse_args()

    sizes = macro_sizes(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef")
    x0, y0, x1, y1 = args.area
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    pixels = bytearray([255] * (width * height * 3))

    def fill(left, bottom, right, top, colour):
        for row in range(max(0, int((y1 - top) * args.scale)), min(height, int((y1 - bottom) * args.scale))):
            start = max(0, int((left - x0) * args.scale))
            end = min(width, int((right - x0) * args.scale))
            for column in range(start, end):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    new = []
    for name, master, x, y in components(args.def_file):
        if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        size_x, size_y = sizes[master]
        if x + size_x < x0 or x > x1 or y + size_y < y0 or y > y1:
            continue
        if NEW.match(name):
            new.append((name, x, y, size_x, size_y))
            continue
        fill(x + 0.01, y + 0.01, x + size_x - 0.01, y + size_y - 0.01, (170, 170, 170))
    for name, x, y, size_x, size_y in new:
        fill(x, y, x + size_x, y + size_y, (220, 0, 0))
    if len(new) != 8:
        sys.exit(f"{len(new)} ECO cells in the area, not 8")
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {width} x {height} pixels, {len(new)} ECO cells")


if __name__ == "__main__":
    main()
