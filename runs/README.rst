Runs
====

Each run below decided something about the floorplan, the constraints or the flow. Slacks are
in ns at the slow corner (1.08 V, 125 C) with 5% OCV, the SDC's uncertainties and ideal clocks,
in the functional mode unless the record says otherwise. Overflow is the global router's count of
tracks over the adjusted capacity. DRC is the count of the router's markers after detailed
routing, and n/a before it. Area is the utilization of the core by cells and SRAMs after global
placement, or after routing (fill cells aside) for a routed run, whose slacks are sign-off's, with
extracted parasitics and propagated clocks, at the worst corner of every mode. Layout pictures are drawn
from the DEF by OpenROAD's ``save_image`` (``flow/picture.tcl``) and congestion maps by
``scripts/congestion_map.py`` from the global router's report.

.. list-table::
   :header-rows: 1
   :widths: 8 26 12 9 9 9 10 8 9

   * - run
     - design
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `01 <01_floorplan.rst>`__
     - partial RTL, 8 banks
     - grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `02 <02_first_placement.rst>`__
     - partial RTL, 10 SRAMs, 21,351 cells
     - detailed placement
     - -3.694
     - -7.346
     - -0.645
     - 18,870
     - n/a
     - 41%
   * - `03 <03_checks.rst>`__
     - partial RTL, 10 SRAMs
     - scan chains
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `04 <04_early_signoff.rst>`__
     - partial RTL, 10 SRAMs
     - scan chains
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `05 <05_full_placement.rst>`__
     - whole RTL, 13 SRAMs, 50,774 cells, core 1,870 um
     - detailed placement
     - -3.546
     - -6.984
     - -0.666
     - 22,670
     - n/a
     - 65.5%
   * - `05 <05_full_placement.rst>`__
     - the same, core 2,050 um
     - detailed placement
     - -3.854
     - -3.854
     - -0.656
     - 16,740
     - n/a
     - 54.6%
   * - `06 <06_partial_route.rst>`__
     - partial RTL, 10 SRAMs, 29,197 cells after routing
     - routed, GDS
     - -3.575
     - -7.154
     - 0.049
     - 20,161
     - 0
     - 42.8%
   * - `07 <07_placement_qh24.rst>`__
     - committed RTL, QH_SLOTS 24, 47,835 cells, core 1,870 um
     - detailed placement
     - -3.655
     - -10.678
     - -0.668
     - 25,595
     - n/a
     - 64.0%
   * - `08 <08_scan_heads.rst>`__
     - committed RTL, QH_SLOTS 24, 47,280 cells, core 2,010 um, chain ends on hb_clk
     - detailed placement
     - 0.193
     - 0
     - -0.687
     - 20,125
     - n/a
     - 52.0%
   * - `09 <09_equivalence.rst>`__
     - committed RTL, stitched netlist against the RTL
     - scan chains
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `09 <09_full_route.rst>`__
     - whole RTL, core 1,870 um, 66,763 cells after routing
     - routed, GDS
     - -3.716
     - -7.382
     - 0.061
     - 24,249
     - 0
     - 66.7%
   * - `09 <09_full_route.rst>`__
     - committed RTL, core 2,010 um, 61,639 cells after routing
     - routed, GDS
     - 0.500
     - 0
     - 0.061
     - 16,413
     - 0
     - 55.9%
   * - `10 <10_core_side.rst>`__
     - committed RTL, QH_SLOTS 24, 47,214 cells, core 2,010 um
     - detailed placement
     - -3.694
     - -4.175
     - -0.663
     - 20,202
     - n/a
     - 52.0%
   * - `11 <11_first_signoff.rst>`__
     - committed RTL, core 2,010 um, routed, sealed and filled
     - full sign-off, not finished
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `12 <12_release_run.rst>`__
     - RTL of 344373d, core 2,010 um, routed, sealed and filled
     - full sign-off
     - 0.250
     - 0
     - 0.076
     - n/a
     - 0
     - 51.9%
   * - `13 <13_signoff.rst>`__
     - RTL freeze 233679c, core 2,010 um, 61,170 cells after routing, routed, sealed and filled
     - full sign-off
     - 0.262
     - 0
     - 0.093
     - n/a
     - 0
     - 52.0%
   * - `14 <14_signoff.rst>`__
     - RTL freeze 233679c at 50114cb, core 2,010 um, 61,170 cells after routing, routed, sealed and filled
     - full sign-off, OPEN (pads only)
     - 0.262
     - 0
     - 0.093
     - n/a
     - 0
     - 52.0%
   * - `15 <15_signoff_final.rst>`__
     - RTL freeze 233679c at 85c2bd0, the layout of run 14, compared with its record
     - full sign-off, OPEN (pads only)
     - 0.262
     - 0
     - 0.093
     - n/a
     - 0
     - 52.0%
   * - `16 <16_closing.rst>`__
     - cache reset fix 5559448 at 8987b46, core 2,010 um, 61,934 cells after routing, routed, sealed and filled
     - full sign-off, OPEN (tool item only), release 1.0
     - 0.218
     - 0
     - 0.064
     - n/a
     - 0
     - 52.1%
   * - `17 <17_release.rst>`__
     - the flow timed on sign-off's parasitics at 197e02b, same RTL, 63,256 cells after routing, routed, sealed and filled
     - full sign-off, OPEN (tool item only), release 1.1
     - 0.241
     - 0
     - 0.065
     - n/a
     - 0
     - 52.1%
   * - `18 <18_release.rst>`__
     - write-back read and packet DMA window fixes at 7289fd6, as an engineering change on run 17's routed layout: 622 cells added, 543 removed, 63,335 cells
     - full sign-off, OPEN (tool item only), release 1.2
     - 0.241
     - 0
     - 0.063
     - n/a
     - 0
     - 52.1%
   * - `19 <19_release_repeat.rst>`__
     - release 1.2 at eed9ab6, run 18's layout byte for byte
     - full sign-off, OPEN (tool item only), release 1.2
     - 0.241
     - 0
     - 0.063
     - n/a
     - 0
     - 52.1%
   * - `20 <20_gating.rst>`__
     - register clock gating at 99bfc38, laid out from RTL on release 1.2's outline: 57,583 cells
     - routed (flow's post-route figures)
     - 0.286
     - 0
     - 0.053
     - n/a
     - 0
     - n/a
   * - `21 <21_release.rst>`__
     - release 1.3 at c8056da, laid out from RTL with 151 register clock gates: 59,452 cells
     - full sign-off, FAIL (one Metal2 fill window), release 1.3
     - 0.272
     - 0
     - 0.053
     - n/a
     - 1
     - 55.9%
   * - `22 <22_fill.rst>`__
     - run 21's routed layout with 1 um squares in every fill tile under 70% (09e6110)
     - GDS, sign-off drc and lvs: the same Metal2 window fails, LVS passes; reverted
     - n/a
     - n/a
     - n/a
     - n/a
     - 1
     - 55.9%
   * - `23 <24_release.rst>`__
     - release 1.4 at 0a301bd: twelve defects of release 1.3 mended, laid out from RTL
     - full sign-off, stopped after sdc and crossings failed on two configuration items (slacks from the flow)
     - 0.273
     - 0
     - 0.074
     - n/a
     - 0
     - 55.2%
   * - `24 <24_release.rst>`__
     - release 1.4 at 91ec502, the same layout with the configuration mended: 56,951 cells
     - full sign-off, OPEN (top-layer 'tool:' row only), release 1.4
     - 0.254
     - 0
     - 0.073
     - n/a
     - 0
     - 55.2%
   * - `25 <25_release.rst>`__
     - release 1.5 at 0a736a3: two defects of release 1.4 mended, laid out from RTL: 58,874 cells
     - full sign-off, OPEN (top-layer 'tool:' row only), release 1.5
     - 0.236
     - 0
     - 0.054
     - n/a
     - 0
     - 55.7%
   * - `26 <26_release.rst>`__
     - release 1.6 at bed8c89: the iTD buffer pointer check, laid out from RTL: 57,387 cells
     - full sign-off, OPEN (top-layer 'tool:' row only), release 1.6
     - 0.273
     - 0
     - 0.073
     - n/a
     - 0
     - 55.5%
