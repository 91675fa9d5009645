#!/usr/bin/env python3
# a copy of the routed B0 netlist whose held alias bit (w_alias_check) loads
# s_axi_wdata[9] in place of its own logic, so that a write to CTRL can set
# CTRL.alias_check with s_axi_wdata[8] low: the B0 invariant proof has to
# fail on it
#
#   break_alias_hold.py IN.v OUT.v

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: break_alias_hold.py IN.v OUT.v")
netlist = open(sys.argv[1]).read()
pattern = re.compile(r"^( SDFH\w+ \\u_cfg\.w_alias_check\$\S*\s+\(.*?\.D\()([^()]*)(\))", re.M | re.S)
found = pattern.findall(netlist)
if len(found) != 1:
    sys.exit("break_alias_hold.py: %d flops named u_cfg.w_alias_check" % len(found))
changed = pattern.sub(lambda m: m.group(1) + "s_axi_wdata[9]" + m.group(3), netlist)
open(sys.argv[2], "w").write(changed)
print("u_cfg.w_alias_check loads s_axi_wdata[9] in place of %s" % found[0][1])
