22: A denser metal fill, DRC and LVS of run 21's layout again
=============================================================

Run 21's GDS failed one density window of Metal2 (M2Fil.h, 24.856% against 25% in the 800 um
window from (800, 1200) to (1600, 2000) um, 920 um2 short). The window lies for the most part
under SRAMs, which the deck reads as black boxes, so the rest of it must carry the fill. The metal
fill put its 1 um squares only into tiles under 50% after the strips; commit ``09e6110`` puts
them into every tile under the 70% target.

This run took run 21's build (routed database and every stage's sums), checked out ``09e6110``,
and rebuilt only the GDS stage (``make gds final frozen-start``, 11 minutes: the merge, seal
ring, Activ and metal fill). The routed DEF is run 21's byte for byte
(``f158450e...``), and the metal fill now places on Metal2::

   Metal2: 6.986 mm2 of sparse tiles, fill strips [398359, 71495, 71238]

Then ``signoff run signoff/andong_uhc.toml --only drc,lvs`` ran on it (51 minutes)::

   PASS  lvs          29 of 29 items passed, 1459 s
   FAIL  drc          3 of 4 items passed, 3046 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
                800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1600.00) in andong_uhc

The density run gives the same window with the same Metal2 area to the last digit
(``layer_area_um2 : 159079.943``, ``ratio_percent : 24.856``): the new squares went into other
tiles, and the window's tiles either lie over the SRAMs or already carry 70% of metal. The change
was reverted (``259792b``), so the release's GDS is run 21's, and the window stands in
``signoff/pending`` with its figure. Filling the bank channels and halos inside that window, or
denser strips, is the next step; it was not tried in this run.
