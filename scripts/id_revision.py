#!/usr/bin/env python3
# a copy of the routed A0 netlist whose ID register reads with bit 0 set, as
# B0's revision field has it, for comparing B0 with A0 at every address
#
#   id_revision.py IN.v OUT.v

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: id_revision.py IN.v OUT.v")
netlist = open(sys.argv[1]).read()


def flop(name):
    pattern = re.compile(r"^ (SDFH\w+) \\" + re.escape(name) + r"\$\S*\s+\((.*?)\);", re.M | re.S)
    found = pattern.findall(netlist)
    if len(found) != 1:
        sys.exit("id_revision.py: %d flops named %s" % (len(found), name))
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found[0][1]))
    if "QN" not in pins or "D" not in pins:
        sys.exit("id_revision.py: %s has no QN or D pin" % name)
    return pins


read_data = flop("u_cfg.s_axi_rdata[0]")
address_held = flop("u_cfg.ar_held")
read_valid = flop("u_cfg.s_axi_rvalid")
select_low = flop("u_cfg.ar_select[0]")
select_high = flop("u_cfg.ar_select[1]")
if not re.search(r"^ input s_axi_aresetn;", netlist, re.M):
    sys.exit("id_revision.py: no input s_axi_aresetn")

# The flops drive QN alone. A read of the ID is performed while ar_held and
# ar_select[0] are set and ar_select[1] and s_axi_rvalid are clear.
wires = """ wire id_revision_held;
 wire id_revision_read;
 wire id_revision_set;
 wire id_revision_data;
"""
cells = """ NOR2xp33_ASAP7_75t_L id_revision_held_cell (.A(%s),
    .B(%s),
    .Y(id_revision_held));
 AND3x1_ASAP7_75t_L id_revision_read_cell (.A(id_revision_held),
    .B(%s),
    .C(%s),
    .Y(id_revision_read));
 AND2x2_ASAP7_75t_L id_revision_set_cell (.A(id_revision_read),
    .B(s_axi_aresetn),
    .Y(id_revision_set));
 OR2x2_ASAP7_75t_L id_revision_data_cell (.A(%s),
    .B(id_revision_set),
    .Y(id_revision_data));
""" % (address_held["QN"], select_low["QN"], select_high["QN"], read_valid["QN"], read_data["D"])

# the flop takes the new data net
flop_pattern = re.compile(r"(^ SDFH\w+ \\u_cfg\.s_axi_rdata\[0\]\$\S*\s+\(.*?\.D\()([^()]*)(\))", re.M | re.S)
netlist, count = flop_pattern.subn(lambda match: match.group(1) + "id_revision_data" + match.group(3), netlist)
if count != 1:
    sys.exit("id_revision.py: the data pin of u_cfg.s_axi_rdata[0] was not found")
end = netlist.rfind("endmodule")
if end < 0:
    sys.exit("id_revision.py: no endmodule")
netlist = netlist[:end] + cells + netlist[end:]
netlist = netlist.replace(" input s_axi_aresetn;\n", " input s_axi_aresetn;\n" + wires, 1)
open(sys.argv[2], "w").write(netlist)
print("u_cfg.s_axi_rdata[0] reads 1 for the ID register")
