#!/usr/bin/env python3
"""Copy of the hand-off GDS with one TopMetal2 strap across the block."""
# view: zeballos_cwe.gds
# check: gds
# miss: ^MISS 1 shapes on TopMetal2

import sys

import klayout.db as db

TOP_METAL_2 = (134, 0)

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(*TOP_METAL_2)).insert(db.DBox(1000.0, 0.0, 1010.0, 1799.28))
layout.write(sys.argv[2])
