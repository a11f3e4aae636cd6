#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (the kit's rule TM2.bR) measured on a GDS."""

import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--report", help="marker database for the layout viewer")
    args = parser.parse_args()
    if not os.path.exists(args.gds):
        sys.exit(f"FAIL: {args.gds} is missing")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit("FAIL tm2-spacing: no top cell")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        sys.exit(f"FAIL tm2-spacing: {args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")

    # Rings, straps and pad metal all count, from every level of the hierarchy
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        sys.exit("FAIL tm2-spacing: no TopMetal2 shapes")

    # Facing edges closer than the space whose projections overlap by more than
    # the run length, between lines and inside one merged shape alike, since a
    # strap joined to the ring at its ends leaves a slot rather than a gap. A pair
    # counts where one of its edges lies on a wide part, which is what survives an
    # opening by half the width limit.
    half = round(WIDE_UM / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()
    close = metal.space_check(round(SPACE_UM / layout.dbu), False, db.Metrics.Projection,
                              None, round(RUN_UM / layout.dbu) + 1, None)
    pairs = db.EdgePairs()
    for pair in close.each():
        if not (db.Edges(pair.first) & wide_edges).is_empty() or not (db.Edges(pair.second) & wide_edges).is_empty():
            pairs.insert(pair)

    print(f"TM2.bR {metal.count()} TopMetal2 shapes, {wide.count()} of them wider than {WIDE_UM:g} um")
    if args.report:
        markers = rdb.ReportDatabase("TM2.bR")
        category = markers.create_category("TM2.bR")
        cell = markers.create_cell(top.name)
        markers.create_items(cell.rdb_id(), category.rdb_id(), db.CplxTrans(layout.dbu), pairs)
        markers.save(args.report)
    if pairs.count() > 0:
        for pair in list(pairs.each())[:10]:
            box = pair.bbox().to_dtype(layout.dbu)
            print(f"  {pair.distance() * layout.dbu:.2f} um apart at ({box.left:.1f}, {box.bottom:.1f})"
                  f" to ({box.right:.1f}, {box.top:.1f})")
        print(f"FAIL tm2-spacing: {pairs.count()} places under {SPACE_UM:g} um beside a line wider than "
              f"{WIDE_UM:g} um over more than {RUN_UM:g} um")
        sys.exit(1)
    print(f"pass tm2-spacing: every TopMetal2 line keeps {SPACE_UM:g} um from a wide line over long runs")


if __name__ == "__main__":
    main()
