02: First placement, partial RTL
================================

This run placed the RTL of the host bus unit, buffer memory, FIFOs, link, root port, TAP and
memory BIST (21,351 cells, 4,684 registers, 10 SRAMs), with scan flops swapped and eight chains
stitched, through ``make place``.

.. image:: 02_placement.png

Findings and fixes
------------------

Input paths of the bidirectional pins were 10 ns slow. The driving cell on every input also had
to charge the 10 pF board load that ``set_load`` puts on ``hb_data``:

::

   3   10.388   12.950   10.114   19.114 v hb_data[7] (inout)
                                  -10.716   slack (VIOLATED)

The board driver is covered by the input delay, so the bidirectional pins now take a 1 ns input
slew instead of a driving cell. The path then had its true shape (pad 1.3 ns).

In scan modes ``rst_n`` reaches every register through the bypassed synchronizers, and a bound of
one core period failed by 1.6 ns on a tree of buf_1 cells. Its bound is half a test period in
shift and capture and one core period in func and mbist.

The root port samples ``ulpi_data[1:0]`` and ``ulpi_dir`` on core_clk while the PHY may have
stopped ulpi_clk, and the clock-to-clock bound of 7.299 ns counted the 10.8 ns ULPI input delay
(-5.18 ns). Those pins now have a bound of 10.8 + 7.299 ns into core_clk.

A false path to every SCD pin outside shift was tried and removed: the sign-off check counts a
false path across two unrelated clocks as a crossing without a bound.

The remaining miss is the scan input hb_data[7] into a chain head on core_clk, which the
hb_clk-to-core_clk bound of 7.299 ns cannot hold with the 9 ns input delay:

::

   9.000    9.000 v input external delay
   1.328   10.328 v u_pad_hb_data_7/p2c (sg13g2_IOPadInOut30mA)
   0.045   10.614 v u_core.u_bufmem.u_bank[1].u_sram.rdata[40]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
           -3.694   slack (VIOLATED)

It goes away when every chain starts on an hb_clk register, which the stitching decides.

Congestion
----------

.. image:: 02_congestion.png

Global routing overflows in the channel of banks 4 to 7 and in the gap between the bank columns
(yellow to red by overflow, SRAMs in grey). Wires between the two bank channels cross the bank
block only beside the banks: 508 nets reach from the lower channel to the upper one. With the
columns pushed against the west strip and the east halo the gap is 81 um instead of 40, and a
soft blockage keeps the placer out of it.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - worst gcell
     - die above 100%
   * - columns 40 um apart
     - 20,666
     - 136%
     - 1.8%
   * - columns 81 um apart
     - 19,309
     - 187%
     - 1.7%
   * - and the gap kept free of cells
     - 18,870
     - 137%
     - 1.4%

Figures
-------

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - ulpi_clk
     - hb_clk
     - tck
     - worst
     - hold
   * - func
     - 2.120
     - 2.948
     - 5.629
     - 22.907
     - -3.694
     - -0.645
   * - shift
     - 13.630
     - 13.244
     - 14.744
     - 22.907
     - 1.379
     - -0.645
   * - capture
     - 13.630
     - 13.244
     - 14.744
     - 22.907
     - 1.379
     - -0.645
   * - mbist
     - 2.120
     - 2.948
     - 5.629
     - 22.907
     - -3.694
     - -0.645

The hold misses are the SRAM data pins (0.9 ns of hold against an ideal clock), which the clock
tree is planned to take. The port paths (ULPI out 0.566 ns, host out 2.449 ns) count the clock
as ideal, so the clock pad and tree are not yet inside them. Not checked: routing, the fast
corner, and the design's walker, cache, issue and write-back units, which were not in the RTL.
