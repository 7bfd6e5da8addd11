"""Copy of a GDS with two M4 wires 24 nm apart, end to end, at the die's
lower left corner, where the M4 spacing check must fail."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
m4 = layout.layer(40, 0)
for x1, x2 in ((0.5, 0.7), (0.724, 0.924)):
    top.shapes(m4).insert(db.DBox(x1, 0.5, x2, 0.524))
layout.write(target)
