#!/usr/bin/env python3
"""TopMetal2 cases beside a 10 um ring: a 2.2 um strap 3 um away over 1.9 mm, the same strap
joined to the ring at one end, and the strap 5 um away, which passes."""
import sys

import klayout.db as db

CASES = {
    "tm2_bad_gap.gds": [(0, 13, 1900, 15.2)],
    "tm2_bad_slot.gds": [(0, 10, 2.2, 13), (0, 13, 1900, 15.2)],
    "tm2_good.gds": [(0, 15, 1900, 17.2)],
}

for name, straps in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(db.DBox(0, 0, 1900, 10))
    for strap in straps:
        top.shapes(metal).insert(db.DBox(*strap))
    # A short run beside the ring and a wide line across, which the rule leaves alone
    top.shapes(metal).insert(db.DBox(0, -5, 40, -3))
    top.shapes(metal).insert(db.DBox(2000, 0, 2010, 600))
    layout.write(f"{sys.argv[1]}/{name}")
