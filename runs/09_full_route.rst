09: The whole design routed, sealed and filled
==============================================

The whole design was taken from its placement through ``make route gds final views``: first on
the placement of run 05 (core 1,870 um, die 2,580 um), where the repairs below were found, then on
the placement of the committed RTL in the 2,010 um core (die 2,720 um, 46,955 cells at synthesis,
chains starting on hb_clk registers). That layout routes in about five minutes with no marker of
the router's check and no antenna violation, and sign-off's timing passes on it in every mode and
corner.

.. image:: 09_full_routed.png

Stages
------

Times are wall clock on four cores shared with other jobs, for the 2,010 um core.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree, ULPI branch, SRAM clocks, repair
     - 83 s
     - core_clk 2.0 to 3.0 ns of latency, ULPI port flops 0.7 ns; SRAM clocks at least 0.41 ns ahead
   * - global route, repair, antenna diodes, fill cells
     - 98 to 112 s
     - 16,413 tracks over the adjusted capacity, at most 12 on one gcell edge
   * - detailed route
     - 59 to 66 s
     - 0 violations
   * - final database and extraction
     - 8 s
     - 0 antenna violations, 0 wiring faults, 0 markers
   * - GDS, seal ring and fill
     - 300 to 610 s
     -
   * - views
     - 60 s
     - Liberty at three corners, LEF, netlist, SPEF, SDC of four modes

The overflow counts against the capacity that the layer adjustments leave (Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15); the router closed over it each time, so the flow gates on the
router's markers at the end instead. On the 1,870 um core the overflow (24,249) sat in the gap
between the bank columns and beside the east column, as in run 05.

.. image:: 09_congestion.png

Timing at sign-off
------------------

``signoff run --only slack,electrical`` was run on each routed DEF, with the IO and bond pad LEFs
named under ``[platform]`` in a copy of the configuration, since without them the layout does
not load (``unknown library cell referenced (bondpad_70x70)``).

.. list-table::
   :header-rows: 1

   * - core
     - change
     - ULPI out (flow)
     - setup at sign-off
     - hold at sign-off
     - slew and load at sign-off
   * - 1,870 um
     - first full route
     - -0.268
     - -3.452 (scan inputs)
     - -0.046
     - 17 pins on the scan_en tree
   * - 1,870 um
     - ULPI branch at double width, pad flops kept strong
     - 0.002
     - -3.452
     - -0.028
     - 7 pins on one reset net
   * - 1,870 um
     - scan_en and test_mode trees repaired, size-4 drivers on long nets
     - 0.000
     - -3.449
     - -0.054
     - pass
   * - 1,870 um
     - delay cells at the chain heads, hold margin 0.15 ns
     - -0.009
     - -3.716
     - 0.061
     - pass
   * - 2,010 um
     - committed placement
     - 0.121
     - 0.502
     - 0.061
     - one SRAM output at 68 fF
   * - 2,010 um
     - buffers on SRAM outputs over 200 um
     - 0.115
     - 0.500
     - 0.061
     - only the 17 pads below

The flow's repair did not see the scan_en slews, because every mode holds scan_en by case
analysis and repair leaves such nets alone, nor a buf_1 that drove 0.49 pF across bank 5 on a
reset net, nor flops and an SRAM output a little over their limits: the layout tool's load check
passed them all, and sign-off read a 3.5 ns slew on the reset net. The hold miss was hb_data[4]
straight into the first flop of a chain in shift mode, where sign-off reads the clock tree 0.19
ns later than the flow does. A hold margin of 0.2 ns instead of the delay cells doubled the hold
buffers (5.1% of cell area against 2.8%) and still left -0.054 ns.

On the 1,870 um core the setup misses were the scan inputs into chain heads on core_clk, bounded
to one core_clk period from hb_clk on top of their 9 ns input delay; the committed stitching
starts every chain on an hb_clk register, and they are gone.

What stays open in electrical is the capacitance of the pads with a 10 pF board load, which is
the top of their tables, plus 0.36 to 0.39 pF that extraction finds on each pad's own pin shape
and bond pad:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 18 pins over; worst u_pad_hb_data_0/pad
        1.039e+04 fF (at most 1e+04), u_pad_hb_data_1/pad 1.039e+04 fF (at most 1e+04)

Figures of the 2,010 um layout: 61,639 cells, 1.086 mm2 of cell area without fill cells, hold
buffers 0.026 mm2 (2.4% of cell area).

Fill and density
----------------

The kit's density deck (``make gds-density``) was run on each GDS. The cells bring about 32% of
Activ and 11% of GatPoly, and only about 1 mm2 outside the cells can take their fill, so both go
in blocks at the densest spacing their rules allow. The metal fill went from squares to strips
along each layer's routing direction, because the routes leave runs of free tracks too narrow
for squares.

.. list-table::
   :header-rows: 1

   * - fill
     - Activ
     - GatPoly
     - Metal2
     - failing rules
   * - kit's metal fill, own Activ and GatPoly (1,870 um)
     - 36.1
     - 15.5
     - 37.7
     - M1Fil.h to M5Fil.h
   * - own metal squares of 2 um (1,870 um)
     - 36.1
     - 15.5
     - 33.7
     - M1.j, M2.j, M1Fil.h, M2Fil.h
   * - strips, tiles measured merged (1,870 um)
     - 35.6
     - 15.6
     - 35.6
     - M2Fil.h, M3Fil.h (22.5%, 24.8% in one window)
   * - the same (2,010 um)
     - 35.00
     - 17.6
     - 37.6
     - AFil.g, M2Fil.h, M3Fil.h (23.4%, 24.8%)
   * - five in nine blocks for Activ, strips up to 4.5 um (2,010 um)
     - 35.9
     - 16.6
     - 39.0
     - M2Fil.h (23.5%, 23.4%)
   * - short pieces and squares in tiles under 30% (2,010 um)
     - 35.9
     - 16.6
     - 38.7
     - M2Fil.h (24.2%, 24.1%)

The two Metal2 windows that stay short, (400, 1200) to (1200, 2000) and (800, 1200) to (1600,
2000) um, cover the dense logic between the banks and the cache SRAMs. In a 100 um square there,
drawn Metal2 was 9.7% and fill 12.0%, and of the 20% still 0.42 um from every shape most lies in
slivers between wires two tracks apart and around the via pads of pin access.

The kit's full deck without the extra rules (``run_drc.py --disable_extra_rules``, 66 minutes on
four shared cores) ran on the 1,870 um GDS. It found no fill or seal ring rule broken, and only:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
   * - Pad.fR (recommended exit length at a bond pad)
     - 77 on each of Metal3 to TopMetal1, 101 on TopMetal2, 572 on Metal2
     - one per pad and layer where the kit's bond pad meets its IO cell; the other 495 on Metal2
       were fill beside the bond pads, and fill now keeps 8 um from every bond pad
   * - metal1_pin_Offgrid
     - 11,052
     - pin shapes inside the kit's SRAM cells (RM_IHPSG13_1P_BLDRV and others) and its IO clamps

Not checked here: LVS, IR drop, and the full DRC deck on the 2,010 um layout.
Pictures are OpenROAD's (``flow/picture.tcl``) and ``scripts/congestion_map.py``, reduced to 16
colours by ImageMagick.
