#!/usr/bin/env python3
# a copy of the routed netlist with one scan chain wired wrongly, for seeing
# the scan shift simulation fail
#
#   scan_chain_fault.py swap|bypass IN.v CHAINS.txt CHAIN POSITION OUT.v
#
# CHAINS.txt is the chain list that make scan_sim writes. swap exchanges the
# flops at POSITION and POSITION + 1, which keeps the chain's length and
# inversions. bypass takes the flop at POSITION out of the chain, which
# leaves the chain one flop short.

import re
import sys

if len(sys.argv) != 7 or sys.argv[1] not in ("swap", "bypass"):
    sys.exit("usage: scan_chain_fault.py swap|bypass IN.v CHAINS.txt CHAIN POSITION OUT.v")
fault, netlist_path, list_path, chain, position, out_path = sys.argv[1:]
chain = int(chain)
position = int(position)

flops = []
current = None
for line in open(list_path):
    words = line.split()
    if words[0] == "chain":
        current = int(words[1])
    elif current == chain and words[0] != "-":
        flops.append(words[1].replace("\\", ""))
if not 0 <= position <= len(flops) - 3:
    sys.exit("scan_chain_fault.py: chain %d has no flops around position %d" % (chain, position))

netlist = open(netlist_path).read()


def scan_input(name):
    # the net on the SI pin of an instance, which the netlist may escape
    escaped = "\\" + name + " "
    start = netlist.find(escaped)
    if start < 0:
        start = netlist.find(" " + name + " (")
    if start < 0:
        sys.exit("scan_chain_fault.py: %s is not in the netlist" % name)
    return re.compile(r"\.SI\(([^)]*)\)").search(netlist, start)


# before: x feeds first, y feeds second, z feeds third
first, second, third = flops[position:position + 3]
x, y, z = (scan_input(name).group(1) for name in (first, second, third))
if fault == "swap":
    rewired = {first: z, second: x, third: y}
else:
    rewired = {second: x}

for match, net in sorted(((scan_input(name), net) for name, net in rewired.items()),
                         key=lambda item: item[0].start(1), reverse=True):
    netlist = netlist[:match.start(1)] + net + netlist[match.end(1):]
open(out_path, "w").write(netlist)
print("%s in chain %d at %s and %s" % (fault, chain, first, second))
