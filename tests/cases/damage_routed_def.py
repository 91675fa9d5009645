#!/usr/bin/env python3
# a copy of a routed DEF with one fault, for seeing the routed utilization and
# kept pin checks fail
#
#   damage_routed_def.py KIND IN.def OUT.def

import re
import sys


def grow(text, count):
    # fill cells turned into buffers of the same footprint (DECAPx10 and
    # BUFx16f are both 1.188 um wide), 0.32 um2 each
    added = [0]

    def swap(match):
        if added[0] == count:
            return match.group(0)
        added[0] += 1
        return "    - growth_buffer_%d BUFx16f_ASAP7_75t_L " % added[0]
    text = re.sub(r"^    - \S+ DECAPx10_ASAP7_75t_L ", swap, text, flags=re.M)
    if added[0] < count:
        sys.exit("damage_routed_def.py: only %d fill cells to replace" % added[0])
    return text


def over_target(text):
    # 300 buffers, 96 um2, take A0 from 51.86% to 52.20%
    return grow(text, 300)


def over_bound(text):
    # 1,200 buffers, 385 um2, take A0 from 51.86% to 53.24%
    return grow(text, 1200)


def pin_place(text, name):
    match = re.search(r"^    - %s .*?\+ PLACED \( (-?\d+ -?\d+) \)" % re.escape(name), text, flags=re.M | re.S)
    return match.group(1)


def move_pin(text, name, place):
    return re.sub(r"(^    - %s .*?\+ PLACED \( )-?\d+ -?\d+" % re.escape(name), lambda match: match.group(1) + place,
                  text, count=1, flags=re.M | re.S)


def pin_order(text):
    # two neighbouring north pins swapped, both on their own edge and layer
    first = pin_place(text, "fetch_req_addr[20]")
    second = pin_place(text, "fetch_req_addr[21]")
    text = move_pin(text, "fetch_req_addr[20]", second)
    return move_pin(text, "fetch_req_addr[21]", first)


def pin_shift(text):
    # one south pin moved 0.576 um along its edge
    return re.sub(r"(^    - redirect_addr\[7\] .*?\+ PLACED \( )(-?\d+)",
                  lambda match: match.group(1) + str(int(match.group(2)) + 576), text, count=1, flags=re.M | re.S)


KINDS = {function.__name__: function for function in (over_target, over_bound, pin_order, pin_shift)}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        sys.exit("usage: damage_routed_def.py {%s} IN.def OUT.def" % ",".join(KINDS))
    original = open(sys.argv[2]).read()
    damaged = KINDS[sys.argv[1]](original)
    if damaged == original:
        sys.exit("damage_routed_def.py: %s changed nothing" % sys.argv[1])
    open(sys.argv[3], "w").write(damaged)
