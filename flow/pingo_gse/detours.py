"""Nets that the ECO rounds' routes detoured or moved to thinner layers.

Compares the ECO's last database (DETOUR_AFTER) with the routed layout before the ECO (DETOUR_BEFORE), net by net
under the same name, and writes two lists:

- DETOUR_OUT: each net, clock or signal, whose routed wire is more than DETOUR_GROWTH um longer than before and
  more than twice as long, one net a line with both lengths in um.
- DETOUR_RESISTANCE_OUT: each signal net whose wire resistance grew by more than DETOUR_RESISTANCE_GROWTH ohm and
  by more than DETOUR_RESISTANCE_RATIO times, one net a line with both resistances in ohm. The resistance is the
  wire's length on each routing layer times that layer's resistance per um in the kit's layer RC script
  (DETOUR_RC, set_layer_rc lines in kohm/um), vias left out.

Run with `openroad -python`, which has the odb module.
"""
import collections
import os
import re
import sys

import odb

WIRE_OPS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
POINT_OPS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)


def layer_resistance(path):
    """Resistance in ohm/um of each routing layer that the kit's RC script sets."""
    if not os.path.isfile(path):
        sys.exit(f"detours: {path} does not exist")
    per_um = {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r"^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance \S+\s*$", line)
            if match:
                per_um[match.group(1)] = float(match.group(2)) * 1000.0
    if not all(f"M{n}" in per_um for n in range(2, 8)):
        sys.exit(f"detours: {path} does not set the resistance of every layer from M2 to M7")
    return per_um


def layer_lengths(wire, dbu):
    """Length in um of a routed wire on each layer."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = collections.Counter()
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return lengths
        if op in WIRE_OPS:
            layer = decoder.getLayer().getName()
            last = None
        elif op in POINT_OPS:
            point = decoder.getPoint()[:2]
            if last is not None:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
        elif op == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer().getName()
        elif op == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()


def wires(path, per_um):
    """Routed length (um), resistance (ohm) and clock flag of each net of a database."""
    if not os.path.isfile(path):
        sys.exit(f"detours: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        length = 0.0
        resistance = 0.0
        if wire is not None:
            length = wire.getLength() / dbu
            for layer, layer_length in layer_lengths(wire, dbu).items():
                if layer_length > 0 and layer not in per_um:
                    sys.exit(f"detours: net {net.getName()} of {path} has wire on {layer}, whose resistance the RC "
                             "script does not set")
                resistance += layer_length * per_um.get(layer, 0.0)
        nets[net.getName()] = (length, resistance, net.getSigType() == "CLOCK")
    return nets


def main():
    growth = float(os.environ.get("DETOUR_GROWTH", "40"))
    resistance_growth = float(os.environ.get("DETOUR_RESISTANCE_GROWTH", "200"))
    resistance_ratio = float(os.environ.get("DETOUR_RESISTANCE_RATIO", "1.2"))
    per_um = layer_resistance(os.environ["DETOUR_RC"])
    before = wires(os.environ["DETOUR_BEFORE"], per_um)
    after = wires(os.environ["DETOUR_AFTER"], per_um)
    if not any(clock for _, _, clock in after.values()):
        sys.exit("detours: a database without clock nets")
    detoured = []
    thinner = []
    for name, (length, resistance, clock) in after.items():
        if name not in before:
            continue
        old_length, old_resistance, _ = before[name]
        if length > old_length + growth and length > 2 * old_length:
            detoured.append((length - old_length, name, old_length, length, clock))
        if not clock and resistance > old_resistance + resistance_growth \
                and resistance > resistance_ratio * old_resistance:
            thinner.append((resistance - old_resistance, name, old_resistance, resistance))
    detoured.sort(reverse=True)
    thinner.sort(reverse=True)
    with open(os.environ["DETOUR_OUT"], "w") as channel:
        for _, name, old, length, _ in detoured:
            channel.write(f"{name} {old:.1f} {length:.1f}\n")
    with open(os.environ["DETOUR_RESISTANCE_OUT"], "w") as channel:
        for _, name, old, resistance in thinner:
            channel.write(f"{name} {old:.0f} {resistance:.0f}\n")
    clocks = sum(1 for item in detoured if item[4])
    print(f"detours: {len(detoured)} of {len(after)} nets ({clocks} clock nets) grew by over {growth:g} um and to "
          f"over twice their routed length")
    for _, name, old, length, clock in detoured:
        print(f"detours: {'clock' if clock else 'signal'} {name} {old:.1f} -> {length:.1f} um")
    print(f"detours: {len(thinner)} signal nets gained over {resistance_growth:g} ohm and {resistance_ratio:g} times "
          f"their routed wire resistance")
    for _, name, old, resistance in thinner[:20]:
        print(f"detours: resistance {name} {old:.0f} -> {resistance:.0f} ohm")


if __name__ == "__main__":
    main()
