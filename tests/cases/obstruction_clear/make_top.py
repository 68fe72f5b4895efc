#!/usr/bin/env python3
"""Writes top.gds: one copy of blk at the origin and an M1 wire of the top at x 0.2 to 0.35 um."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("top")
block = layout.create_cell("blk")
block.shapes(layout.layer(19, 0)).insert(db.DBox(0.6, 0, 10, 20))
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0, 0)))
top.shapes(layout.layer(19, 0)).insert(db.DBox(0.2, 5, 0.35, 15))
layout.write(sys.argv[1])
