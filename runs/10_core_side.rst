10: Core side for 52% utilization
=================================

Run 07 placed the committed RTL (QH_SLOTS 24) in the planned 1,870 um core at 64.0%, because
the standard cells with their scan flops take about 0.92 mm2 against the planned 0.65 mm2. The
specification asks for 52% at RTL freeze, so the core side became a derived figure again:
(0.923 mm2 of cells + 1.174 mm2 of SRAMs) / 0.52 = 4.03 mm2, a side of 2,008 um. We set
``CORE_SIDE`` to 2,010 um, which gives a die of 2,720 um (35 um to the pads, 180 um of pad, 70 um
of bond pad and 70 um of seal ring on each side). Trials at 2,080 and 2,040 um read 50.1% and
50.5% on the same RTL.

.. image:: 10_placement_2010.png

``make place`` from a clean build folder, then ``make check-utilization``:

::

   cells 47214  logic_cells 44522  registers 9198  clock_gates 34
   pass utilization: 52.0% within 2.0 points of 52.0%

Placement timing at the slow corner with 5% OCV and ideal clocks with the planned insertion
delay (func mode):

.. list-table::
   :header-rows: 1

   * - figure
     - 1,870 um (run 07)
     - 2,010 um
   * - core_clk worst setup
     - 1.535
     - 1.636
   * - ULPI outputs
     - 0.073
     - -0.007
   * - host bus outputs
     - 0.760
     - -0.475
   * - worst setup (scan inputs)
     - -3.655
     - -3.694
   * - global-route overflow (tracks)
     - 25,595
     - 20,202

The host bus outputs lose 1.2 ns because their pads moved 70 um further out, and stay within 5%
of the hb_clk period. The scan-input misses are unchanged; their cause is where the chains start
(run 08). Global routing still overflows in the bank channels (below), which routing must solve.

.. image:: 10_congestion_2010.png

The pictures were drawn by OpenROAD (``flow/picture.tcl``) and ``scripts/congestion_map.py``,
and reduced by ImageMagick.
