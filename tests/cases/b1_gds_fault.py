#!/usr/bin/env python3
# a copy of a GDS with one M2 sliver, 10 nm wide, in the configuration group,
# on which the DRC window check must fail
#
#   b1_gds_fault.py IN.gds OUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
metal2 = layout.layer(20, 0)
top.shapes(metal2).insert(db.DBox(4.000, 77.000, 4.010, 77.200))
layout.write(sys.argv[2])
