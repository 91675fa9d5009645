#!/usr/bin/env python3
# bad inputs for the wiring steps of B1's change, each of which the steps
# must refuse
#
#   b1_wiring_faults.py KIND IN OUT [ROUTED_DEF]
#
# above_m4  the routed scratch DEF with one branch segment moved to M5
# violation the router's report with a spacing violation away from any tap
# short     the wiring of the change's nets with one M4 wire of
#           b1_alias_next moved onto the nearest M4 wire of another net over
#           the same span, found in the routed DEF

import re
import sys


def above_m4(text):
    nets = text[text.index("\nNETS "):]
    match = re.search(r"\n      NEW M4 (\( -?\d+ -?\d+ \) \( \S+ \S+ \))", nets)
    if not match:
        sys.exit("b1_wiring_faults.py: no M4 branch segment")
    start = text.index("\nNETS ") + match.start()
    return text[:start] + "\n      NEW M5 " + match.group(1) + text[start + len(match.group(0)):]


def violation(text):
    return text + ("violation type: Metal Spacing\n"
                   "\tsrcs: net:b1_alias_next net:_29129_\n"
                   "\tbbox = (60.0000, 60.0000) - (60.0180, 60.0360) on Layer M3\n")


def short(text, routed):
    lines = text.splitlines()
    start = lines.index("net b1_alias_next")
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("net "):
            sys.exit("b1_wiring_faults.py: no M4 wire on b1_alias_next")
        if lines[index] == "path M4" and lines[index + 2].startswith("point"):
            break
    x1, y = (int(value) for value in lines[index + 1].split()[1:3])
    x2 = int(lines[index + 2].split()[1])
    x1, x2 = sorted((x1, x2))
    # the nearest M4 wire of another net that runs over the same span
    nets = routed[routed.index("\nNETS "):]
    found = []
    for other in re.finditer(r"M4 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", nets):
        a, b, c, d = other.groups()
        if d not in ("*", b):
            continue
        a, c = sorted((int(a), int(c if c != "*" else a)))
        if a < x2 and c > x1 and int(b) != y:
            found.append((abs(int(b) - y), int(b)))
    if not found:
        sys.exit("b1_wiring_faults.py: no other M4 wire over the segment")
    target = min(found)[1]
    for offset in (1, 2):
        words = lines[index + offset].split()
        words[2] = str(target)
        lines[index + offset] = " ".join(words)
    return "\n".join(lines) + "\n"


kind, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
if kind == "short":
    with open(sys.argv[4]) as handle:
        result = short(text, handle.read())
else:
    result = {"above_m4": above_m4, "violation": violation}[kind](text)
with open(target, "w") as handle:
    handle.write(result)
