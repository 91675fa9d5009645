#!/usr/bin/env python3
# a copy of a netlist in which named scan flops read as constants: each flop's
# QN net is taken off the flop and tied to the complement of the value given,
# so that every reader sees the flop holding that value, and the flop itself
# stays, reading nothing
#
#   tie_registers.py IN.v OUT.v NAME=VALUE...
#
# NAME is the register's name as the netlist's instance has it before '$'
# (u_cfg.alias_check), VALUE 0 or 1.

import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: tie_registers.py IN.v OUT.v NAME=VALUE...")
netlist = open(sys.argv[1]).read()
ties = []
for item in sys.argv[3:]:
    name, _, value = item.partition("=")
    if value not in ("0", "1"):
        sys.exit("tie_registers.py: %s: the value is not 0 or 1" % item)
    pattern = re.compile(r"^( SDFH\w+ \\" + re.escape(name) + r"\$\S*\s+\(.*?\.QN\()([^()]*)(\))", re.M | re.S)
    found = pattern.findall(netlist)
    if len(found) != 1:
        sys.exit("tie_registers.py: %d scan flops named %s" % (len(found), name))
    net = found[0][1].strip()
    if not re.fullmatch(r"\w+", net):
        sys.exit("tie_registers.py: %s drives %s, which is not a plain net name" % (name, net))
    netlist = pattern.sub(lambda m: m.group(1) + m.group(3), netlist)
    ties.append("  assign %s = 1'b%d;  // %s held at %s\n" % (net, 1 - int(value), name, value))
    print("%s holds %s: its QN net %s is tied to %d" % (name, value, net, 1 - int(value)))
end = netlist.rfind("endmodule")
if end < 0:
    sys.exit("tie_registers.py: no endmodule")
open(sys.argv[2], "w").write(netlist[:end] + "".join(ties) + netlist[end:])
