#!/usr/bin/env python3
"""Draw the detailed router's violation report as a grey PNG, one pixel a micron, violations counted per pixel.

It also prints the count by type and layer, and the densest 10 um bins, so that where the violations lie can be
read without a viewer."""
import argparse
import collections
import re
import struct
import sys
import zlib

ENTRY = re.compile(r"violation type: (.+?)\n.*?bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) "
                   r"on Layer (\S+)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--top", type=int, default=10, help="how many of the densest 10 um bins to list")
    args = parser.parse_args()

    text = open(args.report).read()
    found = ENTRY.findall(text)
    expected = text.count("violation type:")
    if len(found) != expected:
        sys.exit(f"drc_map: FAIL: {expected} entries in the report, {len(found)} read")
    width, height = int(args.die[0]) + 1, int(args.die[1]) + 1
    grid = [[0] * width for _ in range(height)]
    kinds = collections.Counter()
    bins = collections.Counter()
    for kind, x0, y0, x1, y1, layer in found:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        column, row = int(x), int(y)
        if not (0 <= column < width and 0 <= row < height):
            sys.exit(f"drc_map: FAIL: an entry at {x} {y} lies outside the die")
        grid[row][column] += 1
        kinds[(kind.strip(), layer)] += 1
        bins[(column // 10 * 10, row // 10 * 10)] += 1

    # a quarter of the largest count is drawn white
    peak = max(max(row) for row in grid) or 1
    lines = b""
    for row in reversed(grid):
        lines += b"\x00" + bytes(min(255, value * 255 * 4 // peak) for value in row)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(args.png, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0))
                      + chunk(b"IDAT", zlib.compress(lines)) + chunk(b"IEND", b""))
    print(f"drc_map: {len(found)} violations: {args.png}")
    for (kind, layer), count in kinds.most_common(12):
        print(f"drc_map: {count:7d} {kind} on {layer}")
    for (x, y), count in bins.most_common(args.top):
        print(f"drc_map: {count:7d} in the bin at x {x} um, y {y} um")


if __name__ == "__main__":
    main()
