#!/usr/bin/env python3
# share of SLVT cells among the standard cells of the placed design

import argparse
import sys

from placed_design import PlacedDesign, read_lef

LIMIT = 0.32
SLVT_SUFFIX = "_ASAP7_75t_SL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    masters, _ = read_lef(arguments.lef)
    design = PlacedDesign(arguments.def_file)
    unknown = sorted({component.master for component in design.components.values()} - set(masters))
    if "COMPONENTS" not in design.sections or unknown:
        print("FAIL slvt_share: the DEF has no components or masters without LEF %s" % unknown[:5])
        return 1

    cells = 0
    slvt = 0
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block() or master.kind in ("CORE WELLTAP", "CORE SPACER") or master.kind.startswith("ENDCAP"):
            continue
        cells += 1
        if master.name.endswith(SLVT_SUFFIX):
            slvt += 1

    share = slvt / cells if cells else 1.0
    passed = cells > 0 and share <= LIMIT
    print("%s slvt_share: %d of %d standard cells are SLVT, %.1f%%; limit %.0f%%"
          % ("PASS" if passed else "FAIL", slvt, cells, 100 * share, 100 * LIMIT))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
