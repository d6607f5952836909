"""Clock nets that the ECO rounds' routes detoured.

Lists each clock net of the ECO's last database (DETOUR_AFTER) whose routed wire is more than DETOUR_GROWTH um
longer than in the routed layout before the ECO (DETOUR_BEFORE), and more than twice as long, one net a line with
both lengths in um, into DETOUR_OUT. Run with `openroad -python`, which has the odb module.
"""
import os
import sys

import odb


def clock_wire_lengths(path):
    """Routed wire length in um of each clock net of a database."""
    if not os.path.isfile(path):
        sys.exit(f"clock_detours: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "CLOCK":
            continue
        wire = net.getWire()
        lengths[net.getName()] = wire.getLength() / dbu if wire is not None else 0.0
    return lengths


def main():
    growth = float(os.environ.get("DETOUR_GROWTH", "40"))
    before = clock_wire_lengths(os.environ["DETOUR_BEFORE"])
    after = clock_wire_lengths(os.environ["DETOUR_AFTER"])
    if not before or not after:
        sys.exit("clock_detours: a database without clock nets")
    detoured = []
    for name, length in after.items():
        old = before.get(name)
        if old is not None and length > old + growth and length > 2 * old:
            detoured.append((length - old, name, old, length))
    detoured.sort(reverse=True)
    with open(os.environ["DETOUR_OUT"], "w") as channel:
        for _, name, old, length in detoured:
            channel.write(f"{name} {old:.1f} {length:.1f}\n")
    print(f"clock_detours: {len(detoured)} of {len(after)} clock nets grew by over {growth:g} um and to over twice "
          f"their routed length")
    for _, name, old, length in detoured:
        print(f"clock_detours: {name} {old:.1f} -> {length:.1f} um")


if __name__ == "__main__":
    main()
