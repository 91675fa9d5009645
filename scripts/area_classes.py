#!/usr/bin/env python3
# area of the placed or routed design by class of origin, and its utilization
# of the core, for one or more layouts side by side

import argparse
import re
import sys

from placed_design import PlacedDesign, read_lef

# Instance names tell the origin: the flow names what it inserts, and the
# synthesized netlist keeps register names and numbers its gates.
CLASSES = [
    ("macros", None),
    ("taps and end caps", r"^(TAP|PHY)"),
    ("spares", r"^spare"),
    ("clock tree", r"^(clkbuf|clkload|load)"),
    ("hold buffers", r"^hold"),
    ("port buffers", r"^(input|output)\d"),
    ("repair buffers", r"^(rebuffer|split|wire|max_|place)"),
    ("logic rebuilt by repair", r"^remap"),
    ("registers, clock gates and lockups", None),
    ("logic as synthesized", None),
]

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")


def classify(component, master):
    if master.is_block():
        return "macros"
    for name, pattern in CLASSES:
        if pattern and re.match(pattern, component.name):
            return name
    if SEQUENTIAL.match(master.name):
        return "registers, clock gates and lockups"
    return "logic as synthesized"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_files", nargs="+", required=True, help="LABEL=DEF for each layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=52.0, help="utilization aimed at, percent")
    arguments = parser.parse_args()

    masters, sites = read_lef(arguments.lef)
    columns = []
    for entry in arguments.def_files:
        label, _, path = entry.partition("=")
        design = PlacedDesign(path)
        unknown = sorted({component.master for component in design.components.values()} - set(masters))
        if "COMPONENTS" not in design.sections or unknown:
            print("%s: the DEF has no components or masters without LEF %s" % (path, unknown[:5]))
            return 1
        area = {name: 0.0 for name, _ in CLASSES}
        count = {name: 0 for name, _ in CLASSES}
        for component in design.components.values():
            master = masters[component.master]
            if master.kind == "CORE SPACER":
                continue
            name = classify(component, master)
            area[name] += master.width * master.height
            count[name] += 1
        core = design.core(sites)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        columns.append((label, area, count, core_area))

    print("%-36s" % "class, um2" + "".join("%14s" % label for label, _, _, _ in columns))
    for name, _ in CLASSES:
        print("%-36s" % name + "".join("%8.1f %5d" % (area[name], count[name]) for _, area, count, _ in columns))
    print("%-36s" % "design area" + "".join("%14.1f" % sum(area.values()) for _, area, _, _ in columns))
    print("%-36s" % "core area" + "".join("%14.1f" % core_area for _, _, _, core_area in columns))
    print("%-36s" % "utilization, %" + "".join("%14.2f" % (100 * sum(area.values()) / core_area)
                                            for _, area, _, core_area in columns))
    print("%-36s" % ("over %.0f%%, um2" % arguments.target) + "".join(
        "%14.1f" % (sum(area.values()) - arguments.target / 100 * core_area) for _, area, _, core_area in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
