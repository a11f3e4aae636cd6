12: First complete sign-off run, and what it led to
===================================================

``make signoff`` ran from a clean build folder on commit ``344373d``: synthesis, placement,
routing, the sealed and filled GDS and the hand-off views, then the sign-off command in full and
our own checks. It was the first run to finish every check (68 minutes of sign-off, DRC alone
67 of them). The RTL in the working tree changed while it ran, so our own checks at its end read
newer RTL than the layout, and its equivalence and four-state checks failed on that mismatch
alone. Sign-off's own verdict:

::

   SIGNOFF FAIL andong_uhc (not signed off): 18 passed; failed: coverage, gatesim, equiv,
     crossings, routing, drc, clocks, electrical, record; open: bench, mutants, rtl
   PASS  lvs          29 of 29 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        84 of 84 items passed
   FAIL  drc          3 of 13 items passed
           fail rule/M2Fil.a1: 826141 of 'Min. Metal2:filler width = 1.00'
           fail rule/metal1_filler_Offgrid: 4828 of 'metal1_filler layer is Offgrid'
           fail rule/M2Fil.h: 2 of 'Min. Metal2 and Metal2:filler coverage ratio ... 25.00'
   FAIL  clocks       45 of 47 items passed
           fail port_skew/func/slow_1p08V_125C/ulpi_clk: 0.65896 ns (at most 0.50001)
   FAIL  routing      5 of 6 items passed
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 1286.000 2615.000 um, ...
   OPEN  rtl          4 of 6 items passed
           fail registers: 851 of 7674 registers' next states differ from the RTL

What each failure was, and what changed:

- **resets_traffic** (bench, gatesim, coverage, mutants). After a PHY reset the root port has
  lost its device, and an asynchronous transaction picked then waited in the issue queue for the
  port. The walker waits for that queue before it stops the ring, so ASS never cleared, and the
  stale entry went out once the port came back (the 512 stale bytes). The issue unit now picks
  no asynchronous slot while the port is not enabled or is suspended, and drops such entries with
  their slots released (commit ``63f608a``). The run passes in the simulator and in the sign-off
  bench on a clean clone.
- **crossings**. Synthesis had built each test-mode reset bypass as a multiplexer plus an AND-OR
  term of rst_n and the run flop, through which rst_n reached about 4,350 engine and port
  registers outside test mode. Every bypass is now one instantiated multiplexer cell that
  synthesis keeps (``rtl/reset_mux.sv``), and the crossings check passes 22 of 22 with the
  reset entry checked in func and mbist.
- **drc**. Our own metal fill drew strips 0.38 and 0.6 um wide, under the 1 um minimum width of
  fill (MnFil.a1), and patterns fitted to the seal ring's corner polygons landed off the 5 nm
  grid. The fill now uses pieces 1 um wide (4.5, 2 and 1 um long), and drops any piece off the
  grid.
- **clocks**. On that layout the ULPI port registers, on their own branch from the pad, arrived
  0.66 ns before the mean of the ulpi_clk registers, over the 0.5 ns that the limit allows. The
  layouts that followed (below) pass it, with the same branch.
- **electrical** and **routing** are listed in ``signoff/pending``: the bidirectional and
  three-state pads see the 10 pF board load plus their own pin capacitance, past the kit's 10 pF
  tables, and the 61 signal ports sit on TopMetal2 bond pads while no signal wire runs above
  Metal5.
- **rtl**. Synthesis names the bits of an unpacked array by element and bit
  (``reserved[1][0]``), the checker's reading of the RTL as one vector (``reserved[2]``), so those
  registers and what they feed found no partner. The units with such arrays are listed under
  ``[[retimed]]``, and the routed netlist is proved equal to the RTL by our own equivalence check,
  which now runs on the routed netlist too (``make equiv-final``, 25 s).
- **equiv** passed; its pending row was removed. **record** needs the committed run record.

Routing the new RTL then showed a fault of the flow. The early SRAM clocks move each SRAM clock
gate up the tree, and two gates were hung 700 um from the buffer that then drove them. On one
global route that net put 1.3 ns into the tree below it, hold read -1.2 ns before repair, 7,939
hold buffers followed and setup ended at -1.17 ns. A gate now moves only onto a driver within
400 um (``SRAM_CLOCK_REACH``).

.. list-table::
   :header-rows: 1

   * - layout
     - setup
     - hold
     - ULPI out
     - hold buffers
     - cells
   * - new RTL, SRAM gates unbounded (flow's own report)
     - -1.091
     - 0.050
     - 0.136
     - 140,358 um2
     - 68,202
   * - new RTL, SRAM gates within 400 um
     - 0.136
     - 0.068
     - 0.136
     - 29,112 um2 (2.7%)
     - 60,503

Sign-off on the second layout with ``--only structure,equiv,crossings,slack,electrical,clocks,routing``:

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    22 of 22 items passed
   OPEN  electrical   25 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       47 of 47 items passed
   OPEN  routing      5 of 6 items passed

The bench and mutants on a clean clone of ``95522bd``: every run passes (111 s in all), and the
mutants check draws for the first time, with 21 of 30 caught in the draw over all modules
(26 needed) and the control draw passed. Its survivors are listed in the README.
