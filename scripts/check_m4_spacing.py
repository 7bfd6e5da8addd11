"""M4 horizontal spacing (the kit deck's M4.S.2) over the whole routed GDS.

The rule is run on the M4 drawing and pin shapes together, so a routed wire
is checked against other wires, against the block's own pins and against
the SRAM abstracts' pins and supply stripes. The kit's SRAM abstract puts
every signal pin 24 nm from a supply stripe, so a pair whose two edges both
lie on one macro's abstract shapes, inside its outline, is counted apart
and does not fail the check.
"""

import sys

import klayout.db as db

M4_DRAWING = (40, 0)
M4_PIN = (40, 251)
SPACING_NM = 40


def layer_region(layout, cell, layer, recursive=True):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


# Macro abstracts: instances of the top whose cell draws M4 itself and is
# not a via
def macro_abstracts(layout, top):
    abstracts = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA"):
            continue
        shapes = db.Region()
        for layer in (M4_DRAWING, M4_PIN):
            shapes += layer_region(layout, cell, layer)
        if shapes.is_empty():
            continue
        shapes.transform(instance.cplx_trans)
        shapes.merge()
        abstracts.append((cell.name, instance.bbox(), shapes.edges()))
    return abstracts


def on_abstract(edge, outline, edges):
    if not (outline.contains(edge.p1) and outline.contains(edge.p2)):
        return False
    return (db.Edges([edge]) - edges).is_empty()


def main(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer in (M4_DRAWING, M4_PIN):
        if layout.find_layer(*layer) is None:
            print(f"M4 SPACING FAIL: no layer {layer[0]}/{layer[1]} in {path}")
            return 1
    drawing = layer_region(layout, top, M4_DRAWING)
    pins = layer_region(layout, top, M4_PIN)
    if drawing.is_empty() or pins.is_empty():
        print(f"M4 SPACING FAIL: no M4 wires or no M4 pins in {path}")
        return 1
    m4 = drawing + pins
    m4.merge()

    abstracts = macro_abstracts(layout, top)
    pairs = m4.space_check(round(SPACING_NM / 1000 / layout.dbu), False, db.Metrics.Projection)
    failing = []
    inside = 0
    for pair in pairs.each():
        if pair.first.dx() != 0 or pair.second.dx() != 0:
            continue
        if any(on_abstract(pair.first, outline, edges) and on_abstract(pair.second, outline, edges)
               for _, outline, edges in abstracts):
            inside += 1
            continue
        failing.append(pair)

    print(f"M4 shapes {m4.count()} (pins {pins.count()}), macro abstracts {len(abstracts)}")
    print(f"pairs under {SPACING_NM} nm of horizontal spacing inside one macro abstract: {inside}")
    print(f"pairs under {SPACING_NM} nm of horizontal spacing elsewhere: {len(failing)}")
    for pair in failing[:40]:
        box = pair.bbox()
        print(f"  x {box.left * layout.dbu:.3f} to {box.right * layout.dbu:.3f} um, "
              f"y {box.bottom * layout.dbu:.3f} to {box.top * layout.dbu:.3f} um")
    if failing:
        print("M4 SPACING FAIL")
        return 1
    print("M4 SPACING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
