import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from check_topmetal2 import read_database

# Two 10 um wide TopMetal2 lines, 100 um long and 3 um apart, in the middle of
# the layout: both the layer itself and TM2.bR must fail on the result.
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
if source.endswith(".odb"):
    read_database(source, layout)
else:
    layout.read(source)
top = layout.top_cell()
center = top.bbox().center()
um = int(round(1 / layout.dbu))
layer = layout.layer(134, 0)
for x in (0, 13):
    top.shapes(layer).insert(db.Box(center.x + x * um, center.y, center.x + (x + 10) * um, center.y + 100 * um))
layout.write(target)
