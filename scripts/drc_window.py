#!/usr/bin/env python3
"""The flow's DRC deck on one window of two layouts, a change against its
start: every marker of the changed layout must stand in the start's too.

Clipping cuts shapes at the window's edge, and both layouts are cut alike,
so the markers that the cut makes cancel out.

    drc_window.py --start B0.gds --changed B1.gds --box X1 Y1 X2 Y2 --deck DECK --out DIR
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"FAIL drc_window: {message}")
    sys.exit(1)


def clip(source, box, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    window = db.DBox(*box).to_itype(layout.dbu)
    clipped = layout.cell(layout.clip(top.cell_index(), window))
    clipped.name = top.name + "_window"
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(clipped.name).copy_tree(clipped)
    out.write(target)
    return clipped.name


def markers(report):
    """(category, box text) of every marker in a KLayout report database."""
    tree = ElementTree.parse(report)
    found = []
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        found.append((category, " ".join(values)))
    return found


def run_deck(deck, gds, report, log):
    with open(log, "w") as handle:
        code = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                               stdout=handle, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.exists(report):
        fail(f"the deck did not finish on {gds} (log {log})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    results = {}
    for name, source in (("start", args.start), ("changed", args.changed)):
        gds = os.path.abspath(os.path.join(args.out, f"{name}.gds"))
        report = os.path.abspath(os.path.join(args.out, f"{name}.lyrdb"))
        clip(source, args.box, gds)
        run_deck(args.deck, gds, report, os.path.join(args.out, f"{name}.log"))
        results[name] = markers(report)

    start = list(results["start"])
    new = []
    for marker in results["changed"]:
        if marker in start:
            start.remove(marker)
        else:
            new.append(marker)
    print(f"window {' '.join(str(value) for value in args.box)} um: {len(results['start'])} markers at the start, "
          f"{len(results['changed'])} after the change, {len(new)} new, {len(start)} gone")
    for category, where in new:
        print(f"new {category}: {where}")
    if new:
        fail(f"{len(new)} markers that the start does not have")
    print("PASS drc_window: the change adds no marker in the window")


if __name__ == "__main__":
    main()
