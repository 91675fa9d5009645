#!/usr/bin/env python3
# standard-cell count of the placed design against the planned size

import argparse
import re
import sys

from placed_design import PlacedDesign, read_lef

PLANNED = 48000
DEPTHS = range(12, 17)

# The count is an estimate in the requirements and is held within a tenth of
# the plan. That leaves room for the clock tree and hold buffers, which the
# placed design does not have yet. A larger gap means that the in-flight depth
# must be set again, or, with the depth at an end of its range, that the plan
# no longer fits the design.
TOLERANCE = 0.10


def standard_cells(design, masters):
    count = 0
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block() or master.kind in ("CORE WELLTAP", "CORE SPACER") or master.kind.startswith("ENDCAP"):
            continue
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--inflight", type=int, required=True, help="INFLIGHT_ENTRIES of the build")
    arguments = parser.parse_args()

    masters, _ = read_lef(arguments.lef)
    design = PlacedDesign(arguments.def_file)
    unknown = sorted({component.master for component in design.components.values()} - set(masters))
    if "COMPONENTS" not in design.sections or unknown:
        print("FAIL cell_count: the DEF has no components or masters without LEF %s" % unknown[:5])
        return 1

    cells = standard_cells(design, masters)

    # the depth as built, from the open bit of each in-flight entry
    entries = len({name for name in design.components if re.match(r"u_inflight\.open\\?\[\d+\\?\]", name)})

    faults = []
    if entries != arguments.inflight:
        faults.append("the netlist has %d in-flight entries, the build asks for %d" % (entries, arguments.inflight))
    if entries not in DEPTHS:
        faults.append("%d in-flight entries are outside the accepted %d to %d" % (entries, DEPTHS[0], DEPTHS[-1]))
    if abs(cells - PLANNED) > TOLERANCE * PLANNED:
        faults.append("%d cells are more than %.0f%% from the planned %d" % (cells, 100 * TOLERANCE, PLANNED))

    if cells < PLANNED * (1 - TOLERANCE) and entries == DEPTHS[-1]:
        faults.append("the depth is at its maximum, so it cannot close the gap")
    if cells > PLANNED * (1 + TOLERANCE) and entries == DEPTHS[0]:
        faults.append("the depth is at its minimum, so it cannot close the gap")

    detail = "%d standard cells with INFLIGHT_ENTRIES = %d (%+.1f%% against the planned %d; accepted within %.0f%%)" % (
        cells, entries, 100.0 * (cells - PLANNED) / PLANNED, PLANNED, 100 * TOLERANCE)
    print("%s cell_count: %s" % ("FAIL" if faults else "PASS", "; ".join(faults + [detail])))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
