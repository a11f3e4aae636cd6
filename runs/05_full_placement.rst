05: First placement of the whole design, and the core size
==========================================================

The whole RTL (with the walker, cache, issue and write-back units) was synthesized and placed
through ``make place``, with the RTL list taken from ``rtl/`` because ``design.json`` did not list
the new units yet. All 13 SRAMs are placed, 9,715 scan flops in eight chains of 1,214 or 1,215,
and every placement check of ``make ci-place`` passes.

.. image:: 05_placement.png

Size
----

Synthesis gives 50,774 cells, of which 47,296 are logic cells as sign-off counts them (buffers and
ties aside), with 9,767 registers and 34 clock gates. On one copy of the RTL, the slot count
moves this little:

.. list-table::
   :header-rows: 1

   * - QH_SLOTS
     - logic cells
     - registers
   * - 24
     - 44,898
     - 9,517
   * - 32
     - 47,169
     - 9,765
   * - 36
     - 49,056
     - 9,889

So no slot count comes near the planned 31,000 cells; each slot costs about 280 logic cells.
Standard cells with scan flops take about 1.0 mm2 before placement instead of the planned
0.65 mm2, and placement puts cells and SRAMs at 65.5% of the 1,870 um core instead of 52%.

Core side
---------

The same netlist was placed in the planned core and in a 2,050 um core (``CORE_SIDE=2050``, die
2,760 um). The larger core puts the extra width into the gap between the bank columns (261 um
instead of 81 um).

.. list-table::
   :header-rows: 1

   * - core
     - utilization
     - core_clk
     - WNS
     - TNS
     - hold
     - overflow
     - die above 100%
   * - 1,870 um
     - 65.5%
     - 1.688
     - -3.546
     - -6.984
     - -0.666
     - 22,670
     - 1.5%
   * - 2,050 um
     - 54.6%
     - 1.068
     - -3.854
     - -3.854
     - -0.656
     - 16,740
     - 1.2%

In the planned core the gap between the bank columns and the 20 um beside the east column are
the only ways north for the wires of the lower bank channel, and they overflow (left map). In the
larger core that gap is free, and what remains is along the bank channels near their inner ends
(right map). The larger core costs 0.6 ns on core_clk, which still has 1.07 ns to spare.

.. image:: 05_congestion_1870.png

.. image:: 05_congestion_2050.png

Paths
-----

core_clk, ulpi_clk, hb_clk and tck meet setup in every mode, with the planned clock pad and tree
delay on the register clock pins. The ULPI outputs keep 0.058 ns and the host outputs 0.354 ns.
The worst path in func and mbist is still a scan input into a chain head on core_clk (chains 3
and 4 start on bank registers), which the 7.299 ns bound from hb_clk cannot hold with the 9 ns
input delay. The hold misses are the SRAM data pins against ideal clocks.

Not checked: routing, the fast corner, IR drop from the pads. The pictures were drawn by OpenROAD
(``flow/picture.tcl``, reduced to 16 colours by ImageMagick) and ``scripts/congestion_map.py``.
