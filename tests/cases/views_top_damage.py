# A block GDS with one TopMetal2 line (GDS 134/0) over its core, which the top
# would have to keep clear of its own TopMetal2.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ovar_dlr")
top.shapes(layout.layer(126, 0)).insert(db.DBox(100.0, 20.0, 102.2, 1900.0))
top.shapes(layout.layer(134, 0)).insert(db.DBox(100.0, 500.0, 1100.0, 510.0))
layout.write(sys.argv[1])
