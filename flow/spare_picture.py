#!/usr/bin/env python3
"""Picture of the final placement with the spare clusters marked: macros in
blue, standard cells in grey, spare cells in red, fill and taps left out."""
import argparse
import os
import re
import struct
import zlib
from pathlib import Path


def macro_sizes(lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("*.lef"):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section, re.S):
        name, master, x, y, orient = match.groups()
        placed.append((name, master, int(x) / units, int(y) / units, orient))
    return [int(value) / units for value in die.groups()], placed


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
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per micron")
    args = parser.parse_args()

    sizes = macro_sizes(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef")
    (x0, y0, x1, y1), placed = components(args.def_file)
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    pixels = bytearray([255] * (width * height * 3))

    def fill(left, bottom, right, top, colour):
        for row in range(max(0, int((y1 - top) * args.scale)), min(height, int((y1 - bottom) * args.scale) + 1)):
            start = max(0, int((left - x0) * args.scale))
            end = min(width, max(start + 1, int((right - x0) * args.scale)))
            pixels[(row * width + start) * 3:(row * width + end) * 3] = bytes(colour) * (end - start)

    spares = []
    missing = set()
    for name, master, x, y, orient in placed:
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            size_x, size_y = size_y, size_x
        if name.startswith("spare_"):
            spares.append((x, y, size_x, size_y))
        elif master.startswith("fakeram"):
            fill(x, y, x + size_x, y + size_y, (150, 170, 220))
        else:
            fill(x, y, x + size_x, y + size_y, (185, 185, 185))
    if missing:
        raise SystemExit(f"spare_picture: no LEF size for {sorted(missing)[:3]}")
    if not spares:
        raise SystemExit("spare_picture: no spare cell in the DEF")

    # Each spare is drawn one pixel larger on every side, so a cluster shows
    # at the whole-die scale.
    margin = 1.0 / args.scale
    for x, y, size_x, size_y in spares:
        fill(x - margin, y - margin, x + size_x + margin, y + size_y + margin, (220, 0, 0))
    write_png(args.png, width, height, pixels)
    print(f"spare_picture: {len(placed)} components, {len(spares)} spares, {width} x {height} pixels")


if __name__ == "__main__":
    main()
