"""Good input for the strip check of a GDS: strip_cut_gds.py GDS OUT CORE_WIDTH, a copy cut at revision B's edge"""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_strip_gds import outline  # noqa: E402

path, out = sys.argv[1], sys.argv[2]
edge = outline(sys.argv[3])[2]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
box = top.bbox()
box.right = round(edge / layout.dbu)
clipped = layout.cell(layout.clip(top.cell_index(), box))
name = top.name
top.delete()
clipped.name = name
options = db.SaveLayoutOptions()
options.select_cell(clipped.cell_index())
layout.write(out, options)
