"""M4 horizontal spacing (the kit deck's M4.S.2) over the whole routed GDS.

signoff's DRC draws the SRAM abstracts' pins and supply stripes on the M4
drawing layer, and the kit's abstract places every signal pin 24 nm from a
supply stripe, so its M4.S.2 markers there say nothing of our wires. This
check stands in for that rule: it runs it over the whole die on the drawing
layer of our own GDS, where the SRAMs' shapes are not drawn.
"""

import sys

import klayout.db as db

M4 = (40, 0)
SPACING_NM = 40


def main(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(*M4)
    if index is None:
        print(f"M4 SPACING FAIL: no M4 layer in {path}")
        return 1
    m4 = db.Region(top.begin_shapes_rec(index))
    m4.merge()
    if m4.is_empty():
        print(f"M4 SPACING FAIL: M4 of {path} is empty")
        return 1
    pairs = m4.space_check(round(SPACING_NM / 1000 / layout.dbu), False, db.Metrics.Projection)
    vertical = list(pairs.edges().with_angle(90, False).each())
    print(f"M4 shapes {m4.count()}, edges under {SPACING_NM} nm of horizontal spacing: {len(vertical)}")
    for edge in vertical[:20]:
        print(f"  x {edge.p1.x * layout.dbu:.3f} um, y {edge.p1.y * layout.dbu:.3f} to {edge.p2.y * layout.dbu:.3f} um")
    if vertical:
        print("M4 SPACING FAIL")
        return 1
    print("M4 SPACING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
