#!/usr/bin/env python3
# scan chain description of the final layout, for the scan shift testbench

import argparse
import re
import sys

from placed_design import Netlist, PlacedDesign, read_lef, trace_chains

CHAINS = 8


def verilog_name(name):
    # DEF escapes bus brackets; the netlist writes such names as escaped identifiers
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def bits(values):
    # position 0 in the lowest bit
    text = "".join(str(value) for value in reversed(values)) or "0"
    return "%d'b%s" % (len(text), text)


def write_include(path, chains, longest):
    with open(path, "w") as include:
        include.write("// written by scripts/scan_chains.py from the final DEF\n\n")
        include.write("localparam int SCAN_CHAINS = %d;\n" % len(chains))
        include.write("localparam int SCAN_LONGEST = %d;\n" % longest)
        include.write("localparam int SCAN_LENGTH [SCAN_CHAINS] = '{%s};\n"
                      % ", ".join(str(len(chain.flops())) for chain in chains))
        include.write("localparam bit SCAN_OUTPUT_INVERTED [SCAN_CHAINS] = '{%s};\n"
                      % ", ".join(str(chain.output_inversion) for chain in chains))
        include.write("localparam logic [SCAN_LONGEST-1:0] SCAN_INVERTED [SCAN_CHAINS] = '{\n%s};\n\n"
                      % ",\n".join("  SCAN_LONGEST'(%s)" % bits([inversion for _, kind, inversion in chain.cells if kind == "flop"])
                                   for chain in chains))

        include.write("wire [SCAN_LONGEST-1:0] scan_state [SCAN_CHAINS];\n")
        for chain in chains:
            flops = chain.flops()
            terms = ["dut.%s.QN" % verilog_name(flop) for flop in reversed(flops)]
            if len(flops) < longest:
                terms.insert(0, "%d'b0" % (longest - len(flops)))
            include.write("assign scan_state[%d] = {\n  %s};\n" % (chain.index, ",\n  ".join(terms)))

        include.write("\nstring scan_flop_name [SCAN_CHAINS][];\ninitial begin\n")
        for chain in chains:
            names = ['"%s"' % flop.replace("\\", "") for flop in chain.flops()]
            include.write("  scan_flop_name[%d] = '{\n    %s};\n" % (chain.index, ",\n    ".join(names)))
        include.write("end\n")


def write_list(path, chains):
    with open(path, "w") as listing:
        for chain in chains:
            listing.write("chain %d flops %d output_inverted %d end %s\n"
                          % (chain.index, len(chain.flops()), chain.output_inversion, chain.end))
            position = 0
            for component, kind, inversion in chain.cells:
                if kind == "flop":
                    listing.write("  %d %s inverted %d\n" % (position, component, inversion))
                    position += 1
                else:
                    listing.write("  - %s %s inverted %d\n" % (component, kind, inversion))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--list", required=True)
    arguments = parser.parse_args()

    masters, _ = read_lef(arguments.lef)
    design = PlacedDesign(arguments.def_file)
    unknown = sorted({component.master for component in design.components.values()} - set(masters))
    if "NETS" not in design.sections or unknown:
        print("scan chains: cannot read %s (masters without LEF: %s)" % (arguments.def_file, unknown[:5]))
        return 1

    chains = trace_chains(Netlist(design, masters), CHAINS)
    faults = [chain.fault for chain in chains if chain.fault]
    if faults:
        print("scan chains: %s" % "; ".join(faults))
        return 1

    write_include(arguments.include, chains, max(len(chain.flops()) for chain in chains))
    write_list(arguments.list, chains)
    latches = [component for chain in chains for component, kind, _ in chain.cells if kind == "latch"]
    print("scan chains: %s flops, lockup latches %s"
          % ("/".join(str(len(chain.flops())) for chain in chains), ", ".join(latches) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
