#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (the kit's TM2.bR) on a GDS: 5 um beside any line wider than 5 um over a run of more than 50 um."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL: cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: no cell {args.top} in {args.gds}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        sys.exit(f"FAIL: {args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")

    unit = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer)).merged()
    if metal.is_empty():
        sys.exit(f"FAIL: no TopMetal2 shapes under {args.top}")

    # Parts of the metal wider than 5 um survive shrinking by half that width and growing back
    half = int(round(WIDE_UM / 2 / unit))
    wide = metal.sized(-half).sized(half)

    # Every edge of other metal that faces a wide part closer than 5 um over more than 50 um
    space = int(round(SPACE_UM / unit))
    run = int(round(RUN_UM / unit)) + 1
    close = metal.separation_check(wide, space, whole_edges=False, metrics=db.Metrics.Projection,
                                   min_projection=run, shielded=False)

    # The nearest neighbour of any wide part over a long run, for the record
    nearest = None
    for reach in (10.0, 20.0, 50.0):
        found = metal.separation_check(wide, int(round(reach / unit)), whole_edges=False,
                                       metrics=db.Metrics.Projection, min_projection=run, shielded=False)
        if not found.is_empty():
            nearest = min(pair.distance() for pair in found.each()) * unit
            break

    wide_lines = wide.count()
    print(f"TopMetal2 polygons {metal.count()}, parts wider than {WIDE_UM:g} um {wide_lines}")
    print("nearest long-run neighbour of a wide part: " + (f"{nearest:.2f} um" if nearest is not None else "over 50 um"))
    print(f"pairs closer than {SPACE_UM:g} um over a run of more than {RUN_UM:g} um: {close.count()}")
    for pair in list(close.each())[:20]:
        box = pair.bbox()
        print(f"  at ({box.left * unit:.2f}, {box.bottom * unit:.2f}) to ({box.right * unit:.2f}, {box.top * unit:.2f}), "
              f"{pair.distance() * unit:.2f} um apart")
    if wide_lines == 0:
        print("note: no TopMetal2 line is wider than 5 um, so the rule binds nothing")
    if close.count():
        print("FAIL: TopMetal2 wide-line spacing")
        return 1
    print("PASS: TopMetal2 wide-line spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
