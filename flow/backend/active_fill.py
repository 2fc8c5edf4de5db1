"""Activ and GatPoly fill in tiles outside every cell, inside the seal ring."""

import sys

import klayout.db as db

# Kit filler layers and rules (Activ and GatPoly filler sizes and spacings)
ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY_FILLER = (5, 22)
GATPOLY_NOFILL = (5, 23)
EDGE_SEAL = (39, 0)

# One tile holds two 3.4 um Activ squares and two 5 x 1.6 um GatPoly bars, which gives 46% Activ
# and 32% GatPoly over the filled area. The bars are 0.9 um apart (GFil.c: 0.8) and reach 0.35 um
# past the Activ squares (GFil.j: 0.18). With 1.4 um bars the twelfth clean run's die came to
# 14.96% GatPoly against the deck's global minimum of 15% (GFil.g).
TILE = (10.0, 5.0)
ACTIV_BOXES = [(0.8, 0.8, 4.2, 4.2), (5.8, 0.8, 9.2, 4.2)]
GATPOLY_BOXES = [(2.5, 0.45, 7.5, 2.05), (2.5, 2.95, 7.5, 4.55)]

# Cell outlines and the seal ring are kept out with this margin, which covers the NWell, Activ
# and GatPoly spacings of the filler rules (1.0, 0.42 and 1.1 um). The inner edge of the seal
# ring is Activ, and without the margin a tile beside one of its stepped corners breaks GFil.d.
CELL_MARGIN = 1.5


def main(source, target, top_name):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"active_fill: no cell {top_name} in {source}")
    unit = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index)).merged()

    seal = region(EDGE_SEAL)
    if seal.is_empty():
        sys.exit("active_fill: no seal ring (EdgeSeal) in the layout")
    inside = seal.holes()
    if inside.is_empty():
        sys.exit("active_fill: the seal ring has no inside")

    keep_out = db.Region()
    seal_box = seal.bbox()
    for instance in top.each_inst():
        box = instance.bbox()
        if box.width() >= seal_box.width() // 2 and box.height() >= seal_box.height() // 2:
            continue
        keep_out.insert(box)
    keep_out.merge()
    margin = int(round(CELL_MARGIN / unit))
    keep_out.size(margin)
    keep_out += region(ACTIV_NOFILL) + region(GATPOLY_NOFILL)
    free = inside.sized(-margin) - keep_out

    tile = layout.create_cell("dbf_active_fill_tile")
    activ_layer = layout.layer(*ACTIV_FILLER)
    gatpoly_layer = layout.layer(*GATPOLY_FILLER)
    for box in ACTIV_BOXES:
        tile.shapes(activ_layer).insert(db.DBox(*box))
    for box in GATPOLY_BOXES:
        tile.shapes(gatpoly_layer).insert(db.DBox(*box))
    tile_box = db.DBox(0, 0, *TILE).to_itype(unit)
    top.fill_region(free, tile.cell_index(), tile_box, db.Point(0, 0))

    tiles = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
    die_area = seal_box.area() * unit * unit
    activ_area = (region(ACTIV) + region(ACTIV_FILLER)).area() * unit * unit
    print(f"active_fill: {tiles} tiles over {free.area() * unit * unit / 1e6:.3f} mm2 of free area")
    print(f"active_fill: Activ with filler {100 * activ_area / die_area:.1f}% of the die")
    layout.write(target)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: active_fill.py INPUT OUTPUT TOP")
    main(*sys.argv[1:])
