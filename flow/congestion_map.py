#!/usr/bin/env python3
import argparse
import os
import re
import struct
import zlib

SCALE = 4                                   # pixels per micron


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Map of the global route's overflow over the placed layout")
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("image")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = bytearray(width * height * 3)

    def fill(box, colour, blend=False):
        x0, y0, x1, y1 = (int(v * SCALE) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                index = (row + x) * 3
                if blend:
                    pixels[index] = min(255, pixels[index] + colour[0])
                    pixels[index + 1] = pixels[index + 1] // 2
                    pixels[index + 2] = pixels[index + 2] // 2
                else:
                    pixels[index:index + 3] = bytes(colour)

    fill(die, (40, 40, 40))
    sizes = {"fakeram7_256x256": (33.25, 84.0), "fakeram7_256x32": (8.36, 42.0)}
    for master, x, y in re.findall(r"^\s*- \S+ (fakeram7_\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text, re.M):
        x, y = int(x) / units, int(y) / units
        fill((x, y, x + sizes[master][0], y + sizes[master][1]), (60, 110, 60))

    # OVERFLOW
    # The router writes no report when no gcell edge is over capacity
    count = 0
    report = open(args.report).read() if os.path.exists(args.report) else ""
    for block in report.split("violation type:")[1:]:
        excess = re.search(r"congestion:(\d+)", block)
        corners = re.search(r"bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)", block)
        if excess and corners:
            level = min(255, 60 + 40 * int(excess.group(1)))
            fill([float(v) for v in corners.groups()], (level, 0, 0), blend=True)
            count += 1
    write_png(args.image, width, height, pixels)
    print("%d gcell edges over capacity drawn into %s" % (count, args.image))


if __name__ == "__main__":
    main()
