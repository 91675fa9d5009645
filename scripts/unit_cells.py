#!/usr/bin/env python3
# cells and registers by unit, from the synthesis that keeps the module borders

import argparse
import re
import sys

UNITS = [
    ("bpu_hash", "history and index hashing"),
    ("bpu_direction", "direction banks"),
    ("bpu_btb", "BTB"),
    ("bpu_walk", "walk controller"),
    ("bpu_inflight", "in-flight table"),
    ("bpu_update", "update and training"),
    ("bpu_cfg", "configuration"),
    ("bpu_link", "links"),
    ("bpu_pred_buffer", "output buffer"),
    ("bpu_clock_gate", "clock gates"),
    ("asterion_bpu", "top level"),
]
WRAPPERS = ("bpu_sram_sp", "bpu_sram_1r1w")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def read_sections(path):
    sections = {}
    name = None
    for line in open(path):
        heading = re.match(r"^=== (.+?) ===", line)
        if heading:
            name = heading.group(1)
            sections.setdefault(name, {"cells": None, "masters": {}})
            continue
        fields = line.split()
        if name is None or len(fields) < 3:
            continue
        if fields[2] == "cells" and sections[name]["cells"] is None:
            sections[name]["cells"] = int(fields[0])
        elif re.match(r"^\d+$", fields[0]) and re.match(r"^[\d.]+$", fields[1]):
            sections[name]["masters"][fields[2]] = int(fields[0])
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True, help="report of the synthesis with module borders kept")
    parser.add_argument("--counts", required=True, help="counts of the flat synthesis")
    arguments = parser.parse_args()

    sections = read_sections(arguments.units)
    whole = sections.get("design hierarchy")
    if whole is None or whole["cells"] is None or not sections:
        print("FAIL unit_cells: the report has no design hierarchy total")
        return 1

    rows = {}
    for module, section in sections.items():
        if module == "design hierarchy" or section["cells"] is None:
            continue
        base = re.sub(r"(__[0-9a-f]+|\$\d+)$", "", module)
        if base in WRAPPERS:
            continue
        if base not in dict(UNITS):
            print("FAIL unit_cells: module %s belongs to no unit" % module)
            return 1
        copies = 1
        if base == "bpu_clock_gate":
            copies = whole["masters"].get("ICGx2_ASAP7_75t_L", 0) // max(1, section["masters"].get("ICGx2_ASAP7_75t_L", 1))
        registers = sum(count for master, count in section["masters"].items() if REGISTER.match(master))
        cells, flops = rows.get(base, (0, 0))
        rows[base] = (cells + copies * section["cells"], flops + copies * registers)

    macros = sum(count for master, count in whole["masters"].items() if master.startswith("fake"))
    counts = dict(line.split()[:2] for line in open(arguments.counts) if len(line.split()) >= 2)

    total_cells = sum(cells for cells, _ in rows.values())
    total_registers = sum(flops for _, flops in rows.values())
    if total_cells + macros != whole["cells"]:
        print("FAIL unit_cells: units add up to %d cells and %d macros, the report to %d" % (total_cells, macros, whole["cells"]))
        return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - unit\n     - module\n     - cells\n     - registers")
    for module, unit in UNITS:
        cells, flops = rows.get(module, (0, 0))
        print("   * - %s\n     - ``%s``\n     - %s\n     - %s" % (unit, module, format(cells, ","), format(flops, ",")))
    print("   * - total, borders kept\n     - \n     - %s\n     - %s" % (format(total_cells, ","), format(total_registers, ",")))
    print("   * - flat netlist\n     - \n     - %s\n     - " % format(int(counts["cells"]), ","))
    return 0


if __name__ == "__main__":
    sys.exit(main())
