#!/usr/bin/env python3
"""Draw a placed DEF as a small PNG: SRAMs, flops, the MAC multiplier and other cells."""
import argparse
import os
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "sram": (90, 90, 110),
    "logic": (150, 180, 220),
    "flop": (40, 90, 170),
    "multiplier": (220, 90, 40),
    "round": (60, 160, 80),
    "outline": (0, 0, 0),
    "highlight": (230, 30, 30),
}


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("-"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or die is None or not components:
        sys.exit(f"layout_picture: {path} has no units, die area or placed components")
    return units, die, components


def kind(name, master):
    if master.startswith("fakeram"):
        return "sram"
    if "u_mul" in name:
        return "multiplier"
    if "u_round" in name:
        return "round"
    if master.startswith(("DFF", "SDF", "ICG")):
        return "flop"
    return "logic"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this area, in um, without fill and tap cells")
    parser.add_argument("--highlight", nargs="+", default=[], help="instance name patterns drawn in red")
    args = parser.parse_args()
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: {path} not found")

    sizes = macro_sizes(args.lef)
    units, die, components = read_def(args.def_file)
    if args.window:
        die = tuple(int(value * units) for value in args.window)
        components = [c for c in components if not c[1].startswith(("FILLER", "DECAP", "TAPCELL"))]
    highlighted = [re.compile(pattern) for pattern in args.highlight]
    scale = args.width / (die[2] - die[0])
    height = max(1, int((die[3] - die[1]) * scale))
    pixels = [[COLOURS["core"]] * args.width for _ in range(height)]

    def plot(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(args.width - 1, int((x1 - die[0]) * scale))
        top = max(0, height - 1 - int((y1 - die[1]) * scale))
        bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                pixels[row][column] = colour

    order = ["logic", "flop", "round", "multiplier", "sram"]
    for layer in order:
        for name, master, x, y in components:
            if kind(name, master) != layer:
                continue
            if layer == "sram":
                if master not in sizes:
                    sys.exit(f"layout_picture: no LEF size for {master}")
                w, h = sizes[master]
                plot(x, y, x + w * units, y + h * units, COLOURS["sram"])
            else:
                plot(x, y, x, y, COLOURS[layer])
    for name, master, x, y in components:
        if any(pattern.search(name) for pattern in highlighted):
            size = 2 / scale
            plot(x, y, x + size, y + size, COLOURS["highlight"])

    for column in range(args.width):
        pixels[0][column] = COLOURS["outline"]
        pixels[height - 1][column] = COLOURS["outline"]
    for row in range(height):
        pixels[row][0] = COLOURS["outline"]
        pixels[row][args.width - 1] = COLOURS["outline"]
    write_png(args.png_file, args.width, height, pixels)


if __name__ == "__main__":
    main()
