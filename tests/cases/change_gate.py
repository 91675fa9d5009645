#!/usr/bin/env python3
# a copy of a netlist with one logic gate changed, for seeing the equivalence
# check fail
#
#   change_gate.py IN.v OUT.v

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: change_gate.py IN.v OUT.v")
original = open(sys.argv[1]).read()

# The first two-input AND of the logic becomes an OR with the same pins. The
# spare cells are skipped, since their outputs drive nothing.
pattern = re.compile(r"^( AND2x2_ASAP7_75t_(?:L|SL) )(?!spare)(\S+)", re.M)
match = pattern.search(original)
if match is None:
    sys.exit("change_gate.py: no AND2x2 gate outside the spare cells")
changed = original[:match.start()] + match.group(1).replace("AND2", "OR2") + original[match.start(2):]
open(sys.argv[2], "w").write(changed)
print("%s changed from AND2x2 to OR2x2" % match.group(2))
