"""Metal2 to Metal5 fill over the standard-cell rows, which the kit's filler leaves empty."""

import multiprocessing
import os
import sys

import klayout.db as db

# Layer number and preferred direction of each metal (kit layer map and technology LEF)
METALS = {"Metal2": (10, "vertical"), "Metal3": (30, "horizontal"), "Metal4": (50, "vertical"),
          "Metal5": (67, "horizontal")}
DRAWING = 0
FILLER = 22
NOFILL = 23
PIN = 2
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)

# Bars of 1.0 x 2.0 um along the layer's direction, 0.5 um apart, fit between the signal wires,
# which the kit's 1.5 to 2 um distances leave unfilled. No filler may be narrower than 1.0 um
# (MFil.a1). The bars keep 0.45 um from metal, pins and the kit's filler of their layer, where
# MFil.c and MFil.b ask 0.42 um, and 1.0 um from TRANS (MFil.d). Squares of 1.0 um then fill
# what the bars leave.
BAR = (1.0, 2.0)
SQUARE = 1.0
GAP = 0.5
FROM_METAL = 0.45
FROM_FILLER = 0.45
FROM_TRANS = 1.0

# Cells whose own metal the fill must keep out of; standard cells carry Metal1 only.
KEEP_OUT_CELLS = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
KEEP_OUT_MARGIN = 2.0


def load(source, top_name):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"metal_fill: no cell {top_name} in {source}")
    return layout, top


def fill_layer(task):
    """Fill one metal in a layout of its own; return the bars' and the squares' instance arrays."""
    source, top_name, name = task
    layout, top = load(source, top_name)
    unit = layout.dbu
    layer, direction = METALS[name]

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index)).merged()

    seal = region(*EDGE_SEAL)
    if seal.is_empty():
        sys.exit("metal_fill: no seal ring (EdgeSeal) in the layout")
    inside = seal.holes()

    keep_out = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(KEEP_OUT_CELLS):
            keep_out.insert(instance.bbox())
    keep_out.merge()
    keep_out.size(int(round(KEEP_OUT_MARGIN / unit)))
    keep_out += region(*TRANS).sized(int(round(FROM_TRANS / unit))) + region(*NO_METAL_FILLER)
    base = inside - keep_out

    across, along = (int(round(size / unit)) for size in BAR)
    gap = int(round(GAP / unit))
    metal = region(layer, DRAWING) + region(layer, PIN)
    filler = region(layer, FILLER)
    # Each tile already keeps half the gap round its shape, so the region gives up the rest.
    free = (base - region(layer, NOFILL) - metal.sized(int(round(FROM_METAL / unit)) - gap // 2)
            - filler.sized(int(round(FROM_FILLER / unit)) - gap // 2))
    width, height = (across, along) if direction == "vertical" else (along, across)
    bar = layout.create_cell(f"dbf_{name.lower()}_fill_bar")
    left = db.Region()
    top.fill_region(free, bar.cell_index(), db.Box(0, 0, width + gap, height + gap), None, left, db.Vector(0, 0), None)
    square = layout.create_cell(f"dbf_{name.lower()}_fill_square")
    side = int(round(SQUARE / unit))
    top.fill_region(left, square.cell_index(), db.Box(0, 0, side + gap, side + gap), None)
    return [arrays(top, cell.cell_index()) for cell in (bar, square)]


def arrays(top, cell_index):
    """The top cell's instances of one cell, in order, as plain numbers."""
    found = []
    for instance in top.each_inst():
        if instance.cell_index != cell_index:
            continue
        array = instance.cell_inst
        if array.is_complex():
            sys.exit("metal_fill: a fill instance has a complex transformation")
        trans = array.trans
        found.append((trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y,
                      array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
    return found


def place(layout, top, cell, found):
    for rot, mirror, x, y, ax, ay, bx, by, na, nb in found:
        trans = db.Trans(rot, mirror, x, y)
        if na * nb > 1:
            top.insert(db.CellInstArray(cell.cell_index(), trans, db.Vector(ax, ay), db.Vector(bx, by), na, nb))
        else:
            top.insert(db.CellInstArray(cell.cell_index(), trans))


def main(source, target, top_name):
    # The metals do not depend on one another, so each is filled in a process of its own, on the
    # cores that the stage was given; the result does not depend on their number.
    workers = max(1, min(len(METALS), len(os.sched_getaffinity(0))))
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        results = pool.map(fill_layer, [(source, top_name, name) for name in METALS], chunksize=1)
    layout, top = load(source, top_name)
    unit = layout.dbu
    across, along = (int(round(size / unit)) for size in BAR)
    gap = int(round(GAP / unit))
    side = int(round(SQUARE / unit))
    for (name, (layer, direction)), (bars, squares) in zip(METALS.items(), results):
        width, height = (across, along) if direction == "vertical" else (along, across)
        bar = layout.create_cell(f"dbf_{name.lower()}_fill_bar")
        bar.shapes(layout.layer(layer, FILLER)).insert(db.Box(gap // 2, gap // 2, gap // 2 + width, gap // 2 + height))
        place(layout, top, bar, bars)
        square = layout.create_cell(f"dbf_{name.lower()}_fill_square")
        square.shapes(layout.layer(layer, FILLER)).insert(db.Box(gap // 2, gap // 2, gap // 2 + side, gap // 2 + side))
        place(layout, top, square, squares)
        tiles = sum(instance.cell_inst.size() for instance in top.each_inst()
                    if instance.cell_index in (bar.cell_index(), square.cell_index()))
        print(f"metal_fill: {name} {tiles} bars and squares")
    layout.write(target)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: metal_fill.py INPUT OUTPUT TOP")
    main(*sys.argv[1:])
