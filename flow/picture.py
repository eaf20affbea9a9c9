#!/usr/bin/env python3
"""Draw a placed DEF as a PNG: cell density in grey, macros in blue, pins in red."""

import argparse
import glob
import os
import re
import struct
import zlib

# Density is averaged over squares of this many pixels
BIN = 4


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pin_place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END"):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    components.append((match.group(2), x, y, match.group(5)))
            elif section == "pins":
                match = pin_place.search(line)
                if match:
                    pins.append((float(match.group(1)) / units, float(match.group(2)) / units))
    return die, components, pins


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))))
    die, components, pins = read_def(arguments.def_file)
    if die is None or not components:
        raise SystemExit("no die area or no placed component in " + arguments.def_file)

    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = int(round((die[3] - die[1]) * scale))
    area = [0.0] * (width * height)
    pixels = bytearray([255] * (width * height * 3))

    def box(x, y, w, h, orientation):
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        left = int((x - die[0]) * scale)
        bottom = int((y - die[1]) * scale)
        right = max(left + 1, int((x + w - die[0]) * scale))
        top = max(bottom + 1, int((y + h - die[1]) * scale))
        return left, bottom, min(right, width), min(top, height)

    # Cell density
    macros = []
    for master, x, y, orientation in components:
        if master not in sizes:
            raise SystemExit("no LEF size for " + master)
        w, h = sizes[master]
        if w * h > 100.0:
            macros.append(box(x, y, w, h, orientation))
            continue
        left, bottom, _, _ = box(x, y, w, h, orientation)
        if 0 <= left < width and 0 <= bottom < height:
            area[(bottom // BIN) * BIN * width + (left // BIN) * BIN] += w * h
    bin_area = BIN * BIN / (scale * scale)
    for index in range(width * height):
        row, column = divmod(index, width)
        used = area[(row // BIN) * BIN * width + (column // BIN) * BIN]
        shade = 255 - int(200 * min(1.0, used / bin_area))
        pixels[index * 3:index * 3 + 3] = bytes([shade, shade, shade])

    # Macros
    for left, bottom, right, top in macros:
        for row in range(bottom, top):
            for column in range(left, right):
                edge = row in (bottom, top - 1) or column in (left, right - 1)
                colour = (20, 40, 120) if edge else (90, 130, 210)
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # Pins
    for x, y in pins:
        column = min(width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, int((y - die[1]) * scale)))
        for offset in range(-1, 2):
            target = min(height - 1, max(0, row + offset))
            pixels[(target * width + column) * 3:(target * width + column) * 3 + 3] = bytes([220, 30, 30])

    # PNG rows run top down
    flipped = bytearray()
    for row in range(height - 1, -1, -1):
        flipped += pixels[row * width * 3:(row + 1) * width * 3]
    write_png(arguments.png_file, width, height, flipped)


if __name__ == "__main__":
    main()
