#!/usr/bin/env python3
# a copy of a LEF abstract with the first shape of its first pin moved by one
# M4 track, for seeing the LEF comparison fail
#
#   move_lef_pin.py IN.lef OUT.lef

import re
import sys

TRACK = 0.048

if len(sys.argv) != 3:
    sys.exit("usage: move_lef_pin.py IN.lef OUT.lef")
lines = open(sys.argv[1]).read().split("\n")

pin = None
for number, line in enumerate(lines):
    start = re.match(r"\s*PIN (\S+)", line)
    if start:
        pin = start.group(1)
    rect = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$", line)
    if pin and rect:
        x1, y1, x2, y2 = (float(value) for value in rect.group(2, 3, 4, 5))
        lines[number] = "%s%g %g %g %g%s" % (rect.group(1), x1, y1 + TRACK, x2, y2 + TRACK, rect.group(6))
        break
else:
    sys.exit("move_lef_pin.py: no pin shape in %s" % sys.argv[1])

open(sys.argv[2], "w").write("\n".join(lines))
print("pin %s moved up by %g um" % (pin, TRACK))
