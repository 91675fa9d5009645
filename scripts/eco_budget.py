#!/usr/bin/env python3
# cells added or moved by the B0 change, against its limit, from the final
# DEFs of A0 and B0
#
# A cell counts when it has a function (logic, buffer, inverter, flop) and
# is added, or stands elsewhere than in A0. Fill, decap and tap cells carry
# no function, and a cell that only took a new name stands where it stood;
# both are listed apart.

import argparse
import sys

from placed_design import PlacedDesign, read_lef


def functional(master):
    # LEF classes without a function: fill and decap (CORE SPACER), taps
    return master is not None and master.kind not in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="final DEF of A0")
    parser.add_argument("--after", required=True, help="final DEF of B0")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--list", help="file for the names of the counted cells")
    arguments = parser.parse_args()

    masters, _ = read_lef(arguments.lef)
    before = PlacedDesign(arguments.before).components
    after = PlacedDesign(arguments.after).components
    unknown = sorted({component.master for component in list(before.values()) + list(after.values())
                      if component.master not in masters})
    if unknown:
        sys.exit("eco_budget: no LEF for %s" % " ".join(unknown[:5]))

    added, moved, resized, removed = [], [], [], []
    other_added, other_removed, other_moved = 0, 0, 0
    for name, component in after.items():
        master = masters[component.master]
        old = before.get(name)
        if old is None:
            if functional(master):
                added.append(name)
            else:
                other_added += 1
            continue
        place_changed = (old.x, old.y, old.orient) != (component.x, component.y, component.orient)
        if functional(master):
            if place_changed:
                moved.append(name)
            if old.master != component.master:
                resized.append(name)
        elif place_changed:
            other_moved += 1
    for name, component in before.items():
        if name not in after:
            if functional(masters[component.master]):
                removed.append(name)
            else:
                other_removed += 1

    # a cell that only took a new name stands where it stood, with its master
    places = {}
    for name in removed:
        component = before[name]
        places[(component.master, component.x, component.y, component.orient)] = name
    renamed = []
    for name in list(added):
        component = after[name]
        key = (component.master, component.x, component.y, component.orient)
        if key in places:
            renamed.append((places.pop(key), name))
            added.remove(name)
    removed = [name for name in removed if name in places.values()]

    counted = len(added) + len(moved)
    print("cells_added %d" % len(added))
    print("cells_moved %d" % len(moved))
    print("cells_resized %d" % len(resized))
    print("cells_removed %d" % len(removed))
    print("cells_renamed %d" % len(renamed))
    print("fill_and_taps_added %d" % other_added)
    print("fill_and_taps_removed %d" % other_removed)
    print("fill_and_taps_moved %d" % other_moved)
    print("added_and_moved %d of %d" % (counted, arguments.limit))
    if arguments.list:
        with open(arguments.list, "w") as listing:
            for kind, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
                for name in sorted(names):
                    listing.write("%s %s\n" % (kind, name))
            for old, new in renamed:
                listing.write("renamed %s %s\n" % (old, new))
    if counted > arguments.limit:
        print("FAIL: %d cells added or moved, over %d" % (counted, arguments.limit))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
