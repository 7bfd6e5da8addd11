"""Copy of a GDS with an M4 spacing fault at the die's lower left corner,
where the M4 spacing check must fail: two wires 24 nm apart, end to end
(wires), or a wire 24 nm east of a 24 nm pin square (pin)."""

import sys

import klayout.db as db

source, target, kind = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
drawing = layout.layer(40, 0)
pin = layout.layer(40, 251)
if kind == "wires":
    for x1, x2 in ((0.5, 0.7), (0.724, 0.924)):
        top.shapes(drawing).insert(db.DBox(x1, 0.5, x2, 0.524))
elif kind == "pin":
    top.shapes(pin).insert(db.DBox(0.5, 0.5, 0.524, 0.524))
    top.shapes(drawing).insert(db.DBox(0.548, 0.5, 0.748, 0.524))
else:
    sys.exit(f"unknown fault {kind}")
layout.write(target)
