#!/usr/bin/env python3
# a copy of the placed DEF with one fault, for seeing each placed-design check fail
#
#   damage_def.py KIND IN.def OUT.def

import re
import sys


def pin_side(text):
    # a north link pin moved onto the west edge
    return re.sub(r"(- fetch_req_addr\[20\] .*?\+ PLACED \()\s*-?\d+\s+-?\d+", r"\1 12 74000", text, count=1, flags=re.S)


def pin_layer(text):
    return re.sub(r"(- fetch_req_addr\[21\] .*?\+ LAYER )M5", r"\1M8", text, count=1, flags=re.S)


def macro_orientation(text):
    # a north BTB macro mirrored about its horizontal axis, address pins to the die edge
    return re.sub(r"(- u_btb\.u_bank0_way0\.u_macro fakeram_256x64 \+ FIXED \( \d+ \d+ \)) S ;", r"\1 FN ;", text, count=1)


def macro_flush(text):
    # a south macro lifted 2 um off the core edge
    return re.sub(r"(- u_direction\.u_t1_hi\.u_macro fakeregfile_128x64 \+ FIXED \( \d+ )(\d+)",
                  lambda match: match.group(1) + str(int(match.group(2)) + 2000), text, count=1)


def channel(text):
    # a BTB macro moved 5 um towards its pair, narrowing their shared channel
    return re.sub(r"(- u_btb\.u_bank0_way1\.u_macro fakeram_256x64 \+ FIXED \( )(\d+)",
                  lambda match: match.group(1) + str(int(match.group(2)) - 5000), text, count=1)


def halo(text):
    # a cell moved to 0.5 um beside a macro
    macro = re.search(r"- u_direction\.u_t1_hi\.u_macro \S+ \+ FIXED \( (\d+) (\d+) \)", text)
    x = int(macro.group(1)) - 500 - 270
    y = int(macro.group(2)) + 5400
    return re.sub(r"(- spare_decision_invx2_0 \S+ .*?\+ PLACED \()\s*-?\d+\s+-?\d+", r"\1 %d %d" % (x, y), text, count=1, flags=re.S)


def outline(text):
    return re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                  lambda match: "DIEAREA ( 0 0 ) ( %d %s )" % (int(match.group(1)) * 11 // 10, match.group(2)), text, count=1)


def utilization(text):
    # every INVx1 grown to INVx11
    return re.sub(r" INVx1_ASAP7_75t_(L|SL) ", r" INVx11_ASAP7_75t_\1 ", text)


def chain(text):
    # one scan input taken off its net, so that its chain stops there
    return re.sub(r"\( (u_walk\S+) SI \)", "", text, count=1)


def cells(text):
    # every second AO32 left out of the components
    count = [0]

    def drop(match):
        count[0] += 1
        return "" if count[0] % 2 else match.group(0)
    return re.sub(r"^    - \S+ AO32x1_ASAP7_75t_\w+ .*?;\n", drop, text, flags=re.M)


def slvt(text):
    # the inverters and AO32 gates moved to SLVT
    return re.sub(r" (INV\w+|AO32\w+)_ASAP7_75t_L ", r" \1_ASAP7_75t_SL ", text)


def band_macro_moved(text):
    # the derivative's west band macro moved 3 um east, off the core's west edge
    return re.sub(r"(- u_btb\.u_bank3_way2\.u_macro fakeram_256x64 \+ FIXED \( )(\d+)",
                  lambda match: match.group(1) + str(int(match.group(2)) + 3000), text, count=1)


def band_macro_turned(text):
    # the derivative's west band macro mirrored about its horizontal axis, address pins to the north
    return re.sub(r"(- u_btb\.u_bank3_way2\.u_macro fakeram_256x64 \+ FIXED \( \d+ \d+ \)) S ;", r"\1 FN ;", text, count=1)


KINDS = {function.__name__: function for function in
         (pin_side, pin_layer, macro_orientation, macro_flush, channel, halo, outline, utilization, chain, cells, slvt,
          band_macro_moved, band_macro_turned)}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        sys.exit("usage: damage_def.py {%s} IN.def OUT.def" % ",".join(KINDS))
    original = open(sys.argv[2]).read()
    damaged = KINDS[sys.argv[1]](original)
    if damaged == original:
        sys.exit("damage_def.py: %s changed nothing" % sys.argv[1])
    open(sys.argv[3], "w").write(damaged)
