#!/usr/bin/env python3
# ==============================================================================
# make_bad_gds.py    GDS with shapes on M7 and M8, for the layer check
# ==============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("bad_top")
top.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 4000, 400))
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 4000, 400))
layout.write(sys.argv[1])
