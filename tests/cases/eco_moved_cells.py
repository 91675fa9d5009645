#!/usr/bin/env python3
# a copy of a final DEF with many logic cells shifted by one site, for seeing
# the ECO budget check fail
#
#   eco_moved_cells.py COUNT IN.def OUT.def
#
# The first COUNT placed components whose master is no fill, decap or tap
# cell move 54 nm (one ASAP7 site) east. Against the original DEF the
# budget check then counts COUNT moved cells.

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_moved_cells.py COUNT IN.def OUT.def")
count = int(sys.argv[1])
text = open(sys.argv[2]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
step = round(0.054 * units)
moved = 0


def shift(match):
    global moved
    if moved >= count or re.match(r"(FILLER|DECAP|TAPCELL)", match.group(2)):
        return match.group(0)
    moved += 1
    return "%s( %d %s )" % (match.group(1), int(match.group(3)) + step, match.group(4))


components = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS", text, re.M | re.S)
section = re.sub(r"(-\s+\S+\s+(\S+)\s+\+\s+PLACED\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)", shift, components.group(0))
if moved < count:
    sys.exit("eco_moved_cells.py: only %d placed logic cells" % moved)
with open(sys.argv[3], "w") as output:
    output.write(text[:components.start()] + section + text[components.end():])
