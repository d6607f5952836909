#!/usr/bin/env python3
import argparse
import csv
import sys

import north_pins

parser = argparse.ArgumentParser(description="Compares the north pin order table with the routed top.")
parser.add_argument("--table", default="doc/north_pins.csv")
parser.add_argument("--def", dest="def_path", default="build/pingo_gse/final.def")
arguments = parser.parse_args()

try:
    layout_rows = north_pins.north_rows(arguments.def_path)
except north_pins.PinError as error:
    sys.exit(f"check_north_pins: FAIL: {error}")

# Comment lines are skipped, so that a table can say where it came from.
try:
    with open(arguments.table) as handle:
        lines = [line for line in handle if not line.startswith("#")]
except OSError as error:
    sys.exit(f"check_north_pins: FAIL: {arguments.table}: {error.strerror}")
rows = list(csv.reader(lines))
if not rows or rows[0] != north_pins.HEADER:
    sys.exit(f"check_north_pins: FAIL: {arguments.table} does not begin with the header {','.join(north_pins.HEADER)}")
table_rows = rows[1:]

differences = []
for index in range(max(len(table_rows), len(layout_rows))):
    table_row = table_rows[index] if index < len(table_rows) else None
    layout_row = layout_rows[index] if index < len(layout_rows) else None
    if table_row != layout_row:
        differences.append((index + 1, table_row, layout_row))

for position, table_row, layout_row in differences[:20]:
    print(f"check_north_pins: row {position}: table {','.join(table_row) if table_row else 'none'}, "
          f"layout {','.join(layout_row) if layout_row else 'none'}")
if differences:
    sys.exit(f"check_north_pins: FAIL: {len(differences)} rows of {arguments.table} differ from {arguments.def_path}")
print(f"check_north_pins: PASS, {len(layout_rows)} north pins of {arguments.def_path} as in {arguments.table}")
