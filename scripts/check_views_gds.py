#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

WITHDRAWN = "fakeram_256x128"

parser = argparse.ArgumentParser(description="Checks the top cell, the slice copies and the macros of a GDS view.")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--block", help="hardened block that the top must place, with its own layout")
parser.add_argument("--copies", type=int, default=0, help="instances of the block in the top cell")
arguments = parser.parse_args()

problems = []
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    sys.exit(f"check_views_gds: FAIL: {arguments.gds}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    problems.append(f"the top cells are {tops}, not {arguments.top}")

for cell in layout.each_cell():
    if WITHDRAWN in cell.name.lower():
        problems.append(f"cell {cell.name} is in the layout")

top = layout.cell(arguments.top)
if top is not None and arguments.block:
    block = layout.cell(arguments.block)
    if block is None:
        problems.append(f"no cell {arguments.block}")
    else:
        copies = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
        if copies != arguments.copies:
            problems.append(f"{copies} instances of {arguments.block} in {arguments.top}, {arguments.copies} expected")
        # the block's own shapes, not only an abstract's outline
        shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0:
            problems.append(f"{arguments.block} has no shapes of its own")

for problem in problems:
    print(f"check_views_gds: FAIL: {arguments.gds}: {problem}")
if problems:
    sys.exit(f"check_views_gds: {arguments.gds} FAIL, {len(problems)} problems")
if top is not None:
    box = top.dbbox()
    print(f"check_views_gds: {arguments.gds}: {arguments.top} spans {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells")
print(f"check_views_gds: {arguments.gds} PASS")
