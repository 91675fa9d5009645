#!/usr/bin/env python3
# synthesized cell count against the planned size, and the in-flight depth of
# the placed design

import argparse
import re
import sys

from placed_design import PlacedDesign, read_lef

DEPTHS = range(12, 17)


def planned_size(spec_file, first_cell):
    text = open(spec_file).read()
    row = re.search(r"\* - %s\s*\n\s*- ([\d,]+) after synthesis\b.*?within (\d+)%%" % re.escape(first_cell), text, re.S)
    if not row:
        return None
    return int(row.group(1).replace(",", "")), int(row.group(2)) / 100.0


def synthesized_cells(counts_file):
    for line in open(counts_file):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "cells":
            return int(fields[1])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--counts", required=True, help="cell counts of the synthesis")
    parser.add_argument("--spec", required=True, help="specification with the planned size in its table of sizes")
    parser.add_argument("--row", default="standard cells", help="first cell of the size table's row that holds the plan")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--inflight", type=int, required=True, help="INFLIGHT_ENTRIES of the build")
    arguments = parser.parse_args()

    masters, _ = read_lef(arguments.lef)
    design = PlacedDesign(arguments.def_file)
    unknown = sorted({component.master for component in design.components.values()} - set(masters))
    if "COMPONENTS" not in design.sections or unknown:
        print("FAIL cell_count: the DEF has no components or masters without LEF %s" % unknown[:5])
        return 1

    plan = planned_size(arguments.spec, arguments.row)
    cells = synthesized_cells(arguments.counts)
    if plan is None or cells is None:
        print("FAIL cell_count: no planned size in %s or no cell count in %s" % (arguments.spec, arguments.counts))
        return 1
    planned, tolerance = plan

    # the depth as built, from the open bit of each in-flight entry
    entries = len({name for name in design.components if re.match(r"u_inflight\.open\\?\[\d+\\?\]", name)})

    faults = []
    if entries != arguments.inflight:
        faults.append("the netlist has %d in-flight entries, the build asks for %d" % (entries, arguments.inflight))
    if entries not in DEPTHS:
        faults.append("%d in-flight entries are outside the accepted %d to %d" % (entries, DEPTHS[0], DEPTHS[-1]))
    if abs(cells - planned) > tolerance * planned:
        faults.append("%d cells are more than %.0f%% from the planned %d" % (cells, 100 * tolerance, planned))

    if cells < planned * (1 - tolerance) and entries == DEPTHS[-1]:
        faults.append("the depth is at its maximum, so it cannot close the gap")
    if cells > planned * (1 + tolerance) and entries == DEPTHS[0]:
        faults.append("the depth is at its minimum, so it cannot close the gap")

    detail = "%d synthesized cells with INFLIGHT_ENTRIES = %d (%+.1f%% against the planned %d; accepted within %.0f%%)" % (
        cells, entries, 100.0 * (cells - planned) / planned, planned, 100 * tolerance)
    print("%s cell_count: %s" % ("FAIL" if faults else "PASS", "; ".join(faults + [detail])))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
