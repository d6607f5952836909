#!/usr/bin/env python3
"""Draw the global router's congestion report as a grey PNG, one pixel a micron, overflow summed per pixel."""
import argparse
import re
import struct
import sys
import zlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    text = open(args.report).read()
    found = re.findall(r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)",
                       text, re.S)
    if not found and "violation type" in text:
        sys.exit("congestion_map: FAIL: no entry of the report could be read")
    width, height = int(args.die[0]) + 1, int(args.die[1]) + 1
    grid = [[0] * width for _ in range(height)]
    totals = {}
    for kind, overflow, x, y in found:
        column, row = int(float(x)), int(float(y))
        if column >= width or row >= height:
            sys.exit(f"congestion_map: FAIL: an entry at {x} {y} lies outside the die")
        grid[row][column] += int(overflow)
        totals[kind] = totals.get(kind, 0) + int(overflow)

    # a quarter of the largest overflow is drawn white
    peak = max(max(row) for row in grid) or 1
    lines = b""
    for row in reversed(grid):
        lines += b"\x00" + bytes(min(255, value * 255 * 4 // peak) for value in row)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(args.png, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0))
                      + chunk(b"IDAT", zlib.compress(lines)) + chunk(b"IEND", b""))
    summary = ", ".join(f"{kind.lower()} {total}" for kind, total in sorted(totals.items())) or "none"
    print(f"congestion_map: {len(found)} entries, overflow {summary}: {args.png}")


if __name__ == "__main__":
    main()
