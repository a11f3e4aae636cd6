08: Scan chains that start and end on host bus registers by the south pads
==========================================================================

The committed RTL (QH_SLOTS 24, core 2,010 um) was placed twice through ``make place``, once with
the scan scripts as they were and once with the new stitching. Both runs gave the same synthesis
and global placement (47,280 cells, 9,198 registers, 9,148 of them on the chains).

Before
------

The stitcher cuts the scan registers into eight stripes of equal count from west to east and gives
each stripe to a chain. A chain began on the first register of its stripe's serpentine, which is on
core_clk wherever the stripe holds no host bus register. The scan input pad is timed on hb_clk with
9 ns of input delay, so in func and mbist that path became a crossing into core_clk with the core
period as its bound:

::

   Startpoint: hb_data[7] (input port clocked by hb_clk)
   Endpoint: u_core.u_bufmem.u_bank[1].u_sram.rdata[33]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
                               9.000    9.000 v input external delay
        1    0.028    0.210    1.322   10.322 v u_pad_hb_data_7/p2c (sg13g2_IOPadInOut30mA)
                                       10.603   data arrival time
                               7.299    7.299   max_delay
                                       -3.697   slack (VIOLATED)

On this RTL only chain 7 started on core_clk. In run 07 chains 4, 5 and 7 did, with the same slack.
Chain 6 ended on ``u_core.u_rx_fifo.u_wr_reset.stages[0]``. The stitcher moves a synchronizer's
first stage off the end, but it recognized a tied register only where the tie cell drives D
directly, and repair had put a buffer between the tie and the reset synchronizers. The floorplan
check used the same test and passed the chain. Each tail's scan-out mux stood beside the tail, up
to 1.6 mm from its pad, on the pad's functional output path.

Fix
---

``scan_first_stage`` now looks through buffers and inverters for the tie. The stitcher takes the
sixteen chain ends before it cuts the stripes. Each chain starts on the hb_clk register nearest its
scan-in pad and ends on the hb_clk register nearest its scan-out pad, never a synchronizer's first
stage. In this placement these are the output enable registers
``u_core.u_hbu.u_pins.hb_data_oe[15:0]``, all within 25 um of the core's south edge. The remaining
registers are cut into stripes as before.

Ending on hb_clk first gave chains 6 and 7 a ulpi_clk run followed by the hb_clk tail. The
constraints bound only the crossings that have core_clk on one side, so that path was timed from a
ulpi_clk edge at 1,958.4 ns to the hb_clk edge at 1,960 ns (0.124 ns of slack after repair put six
inverters on it). The ulpi_clk run now turns inside the core_clk run at the north end of its
stripe, and every lockup latch sits between core_clk and one other clock. The floorplan check now
also fails a chain whose head is not on hb_clk. On the database from before it reports both faults:

::

   FAIL chains: eight chains from hb_data[7:0] to hb_data[15:8] with lockup latches at each crossing
     (chain 6 ends on u_core.u_rx_fifo.u_wr_reset.stages[0]$_DFF_PN0_, a synchronizer's first stage;
     chain 7 starts on u_core.u_bufmem.u_bank[1].u_sram.rdata[33]$_DFF_P_, a register on core_clk)

The chain description has a new ``capture`` field. It lists the three clocks and says that one of
them pulses in each capture cycle while the others are held low.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - func worst setup (ns)
     - -3.697
     - 0.193
   * - func TNS (ns)
     - -3.717
     - 0
   * - host inputs, worst (ns)
     - -3.697
     - 8.709
   * - scan inputs hb_data[7:0], worst (ns)
     - -3.697
     - 9.557
   * - host outputs, worst (ns)
     - 1.272
     - 1.508
   * - ULPI outputs, worst (ns)
     - -0.020
     - 0.193
   * - chain lengths
     - 1,143 to 1,144
     - 1,143 to 1,144
   * - lockup latches
     - 9
     - 20
   * - chain wire, pad to pad (Manhattan, global placement)
     - 201.1 mm
     - 198.3 mm
   * - global routing overflow (tracks)
     - 18,273
     - 20,125

The worst func path after the change is a ULPI output (``ulpi_data[6]``), which the chains do not
touch. Shift and capture keep 1.236 ns of setup, as before. The lockup paths have at least 5.3 ns
in func and 16.9 ns in shift. ``make check-scan-shift`` shifted 2,304 bits through each of the
eight chains, ``make check-floorplan`` passed every chain target, ``make ci-place`` passed 7 of 7
and ``make checks-selftest`` saw every check fail on its bad input.

Open
----

Overflow rose by 10% (1,852 tracks). The overflowing gcell edges that name a scan net name the
scan_en tree, which this change did not touch, and a first trial of the same chain ends on the
previous RTL overflowed on 6,748 gcell edges against 6,853 before. The RTL of the next commit (the
issue unit's bus-time estimate), placed with the same scripts, overflowed by 17,139 tracks with a
func worst of 0.190 ns, chains of 1,142 and the same checks passing, so we take the rise for the
router's spread between placements. Hold was not judged, because the clocks are still ideal. The
crossings check of sign-off was not run on this database. The ir_share case of ``make
checks-selftest`` fails in its scan shift, because the routed database it reads and the chain
description come from different stitchings, so that case never reaches its own fault.
