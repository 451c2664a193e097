# GDS with a shape on M8
#
# Writes a small layout with one M7 box and one M8 box, which the GDS layer
# check must refuse.

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("gds_fault")
top.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 0, 1000, 100))
top.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 0, 100, 1000))
layout.write(sys.argv[1])
print(f"gds_fault: wrote {sys.argv[1]} with one M7 and one M8 box")
