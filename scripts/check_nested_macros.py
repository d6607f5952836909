#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

# local point (u, v) of a W x H block to its placed box, whose lower left is the DEF location
ORIENTATIONS = {
    "N": lambda u, v, width, height: (u, v),
    "S": lambda u, v, width, height: (width - u, height - v),
    "FN": lambda u, v, width, height: (width - u, v),
    "FS": lambda u, v, width, height: (u, height - v),
    "W": lambda u, v, width, height: (height - v, u),
    "E": lambda u, v, width, height: (v, width - u),
    "FW": lambda u, v, width, height: (v, u),
    "FE": lambda u, v, width, height: (height - v, width - u),
}
ROTATED = {"W", "E", "FW", "FE"}
NUMBER = r"-?\d+(?:\.\d+)?"
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$")
DIEAREA = re.compile(rf"^DIEAREA((?:\s*\(\s*{NUMBER}\s+{NUMBER}\s*\))+)\s*;$")
POINT = re.compile(rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)")
SHOWN = 10


class CheckError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise CheckError(f"{path}: cannot read: {error.strerror}")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open_text(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name and words == ["END", name]:
                    if macros[name]["size"] is None:
                        raise CheckError(f"{path}:{number}: macro {name} has no SIZE")
                    name = None
                elif name and words[0] == "CLASS" and len(words) > 1 and macros[name]["class"] is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    try:
                        if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                            raise ValueError
                        macros[name]["size"] = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise CheckError(f"{path}:{number}: unparsed text: {line.strip()}")
        if name:
            raise CheckError(f"{path}: macro {name} has no END")
    return macros


# header and COMPONENTS of a DEF; reading stops at END COMPONENTS, because a routed top is mostly nets
def read_def(path, masters):
    design = None
    units = None
    die = None
    placed = []
    found = Counter()
    in_components = False
    statement = []
    start = 0
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            if not in_components:
                words = line.split()
                if words[0] == "DESIGN" and design is None:
                    if len(words) != 3 or words[2] != ";":
                        raise CheckError(f"{path}:{number}: unparsed text: {line}")
                    design = words[1]
                elif words[0] == "UNITS":
                    match = UNITS.match(line)
                    if not match:
                        raise CheckError(f"{path}:{number}: unparsed text: {line}")
                    units = int(match.group(1))
                elif words[0] == "DIEAREA":
                    match = DIEAREA.match(line)
                    if not match:
                        raise CheckError(f"{path}:{number}: unparsed text: {line}")
                    points = [(int(x), int(y)) for x, y in POINT.findall(match.group(1))]
                    xs = [x for x, y in points]
                    ys = [y for x, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue

            if line == "END COMPONENTS":
                if statement:
                    raise CheckError(f"{path}:{start}: component without ';'")
                break
            if not statement:
                start = number
            statement.extend(line.split())
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise CheckError(f"{path}:{start}: unparsed text: {' '.join(statement)[:80]}")
            if statement[2] in masters:
                placed.append(placement(path, start, statement))
                found[statement[2]] += 1
            statement = []
        else:
            raise CheckError(f"{path}: no END COMPONENTS")

    if design is None or units is None or die is None:
        raise CheckError(f"{path}: DESIGN, UNITS or DIEAREA missing before COMPONENTS")
    return design, units, die, placed, found


def placement(path, number, statement):
    for index, word in enumerate(statement):
        if word in ("FIXED", "PLACED", "COVER") and statement[index - 1] == "+":
            location = statement[index + 1:index + 6]
            if len(location) == 5 and location[0] == "(" and location[3] == ")":
                try:
                    x, y = int(location[1]), int(location[2])
                except ValueError:
                    break
                orient = location[4]
                if orient not in ORIENTATIONS:
                    raise CheckError(f"{path}:{number}: {statement[1]} has orientation {orient}")
                return statement[1], statement[2], x, y, orient
            break
    raise CheckError(f"{path}:{number}: {statement[1]} ({statement[2]}) has no location")


def transform(box, size, origin, orient):
    corners = [ORIENTATIONS[orient](u, v, *size) for u in (box[0], box[2]) for v in (box[1], box[3])]
    xs = [x for x, y in corners]
    ys = [y for x, y in corners]
    return (origin[0] + min(xs), origin[1] + min(ys), origin[0] + max(xs), origin[1] + max(ys))


def footprint(x, y, orient, size):
    width, height = (size[1], size[0]) if orient in ROTATED else size
    return (x, y, x + width, y + height)


def inside(box, area):
    tolerance = 1e-6
    return (area[0] - tolerance <= box[0] and box[2] <= area[2] + tolerance
            and area[1] - tolerance <= box[1] and box[3] <= area[3] + tolerance)


def read_markers(path, rules):
    markers = []
    total = 0
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if len(words) != 5:
                    raise ValueError
                x1, y1, x2, y2 = (float(word) for word in words[1:])
                if not all(math.isfinite(value) for value in (x1, y1, x2, y2)):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed text: {line.strip()[:80]}")
            total += 1
            if words[0] in rules:
                markers.append((words[0], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), number))
    return markers, total


def check(arguments):
    rules = [rule for rule in arguments.rules.split(",") if rule]
    if not rules:
        raise CheckError("no rule given")
    lef = read_lef(arguments.lef)

    # macros of the slice, in microns from the slice's lower left
    blocks = {name for name, macro in lef.items() if macro["class"] == "BLOCK"}
    slice_name, slice_units, slice_die, macros, macro_counts = read_def(arguments.slice_def, blocks)
    if slice_name not in lef:
        raise CheckError(f"{slice_name}: no SIZE in the LEF files given")
    slice_size = lef[slice_name]["size"]
    die_size = ((slice_die[2] - slice_die[0]) / slice_units, (slice_die[3] - slice_die[1]) / slice_units)
    if any(abs(die - lef_size) > 0.5 / slice_units for die, lef_size in zip(die_size, slice_size)):
        raise CheckError(f"{arguments.slice_def}: die of {die_size[0]:g} x {die_size[1]:g} um, but the LEF SIZE of "
                         f"{slice_name} is {slice_size[0]:g} x {slice_size[1]:g} um")
    if not macros:
        raise CheckError(f"{arguments.slice_def}: no macro of the LEF files given")
    local = []
    for name, master, x, y, orient in macros:
        corner = ((x - slice_die[0]) / slice_units, (y - slice_die[1]) / slice_units)
        local.append(footprint(*corner, orient, lef[master]["size"]))

    # slice instances of the top, and their macros in top coordinates
    top_name, top_units, _, slices, _ = read_def(arguments.top_def, {slice_name})
    if not slices:
        raise CheckError(f"{arguments.top_def}: no instance of {slice_name}")
    areas = []
    outlines = []
    for instance, master, x, y, orient in slices:
        origin = (x / top_units, y / top_units)
        outlines.append((instance, footprint(*origin, orient, slice_size)))
        for box in local:
            areas.append(transform(box, slice_size, origin, orient))

    kinds = ", ".join(f"{count} {master}" for master, count in sorted(macro_counts.items()))
    print(f"check_nested_macros: {len(slices)} instances of {slice_name} in {top_name}, each with {kinds}")

    # markers
    markers, total = read_markers(arguments.markers, set(rules))
    print(f"check_nested_macros: {arguments.markers}: {total} markers read")
    counts = {rule: Counter() for rule in rules}
    outside = []
    for rule, box, number in markers:
        if any(inside(box, area) for area in areas):
            counts[rule]["inside"] += 1
        else:
            counts[rule]["outside"] += 1
            outside.append((rule, box, number))
    for rule in rules:
        print(f"check_nested_macros: {rule}: {counts[rule]['inside'] + counts[rule]['outside']} markers, "
              f"{counts[rule]['inside']} inside the slices' macros, {counts[rule]['outside']} outside")

    for rule, box, number in outside[:SHOWN]:
        where = next((instance for instance, outline in outlines if inside(box, outline)), "no slice")
        print(f"  line {number}: {rule} {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ({where})")
    if len(outside) > SHOWN:
        print(f"  and {len(outside) - SHOWN} more")
    missed = [f"{counts[rule]['outside']} markers of {rule}" for rule in rules if counts[rule]["outside"]]
    if missed:
        raise CheckError(f"{', '.join(missed)} outside the slices' macros")


parser = argparse.ArgumentParser(description="Sorts DRC markers of the top by whether they lie inside a macro of a "
                                             "slice instance.")
parser.add_argument("markers", help="marker file, one 'RULE x1 y1 x2 y2' a line, in microns")
parser.add_argument("top_def")
parser.add_argument("slice_def")
parser.add_argument("lef", nargs="+", help="LEF files with the SIZE of the slice and of its macros")
parser.add_argument("--rules", default="M4.W.3", help="rules to sort, separated by commas")

try:
    check(parser.parse_args())
except CheckError as error:
    print(f"check_nested_macros: FAIL: {error}")
    sys.exit(1)
print("check_nested_macros: PASS")
