21: Release 1.3, register clock gating laid out from RTL
=======================================================

``make signoff SIGNOFF_OPTIONS=--record CPUS=4-7`` ran on a clean checkout of commit ``c8056da``,
the last commit that changed the RTL, the flow or the sign-off configuration before it. It
synthesized release 1.3's RTL, laid it out from placement on release 1.2's outline, pads, pin
order and macro placement (``LAYOUT=flow``), built the sealed and filled GDS and the hand-off
views, ran the sign-off command and then our own checks, and renewed ``runs/signoff.csv``. It
took about 100 minutes.

.. image:: 21_release_routed.png
   :width: 420

The routed layout, drawn from its DEF by ``flow/picture.tcl`` at 4 um a pixel (Metal5 and above
hidden).

::

   SIGNOFF FAIL andong_uhc (not signed off): 28 passed; failed: drc; open: routing;
   not applicable: lock, rebuilt, levels, record

   PASS  slack        78 of 78 items passed
   PASS  clocks       35 of 35 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        18 of 18 items passed
           note: the runs took 186 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed
           note: survivor 0 (all): rtl/wback.sv:674: u_core.u_wback.endpoint is never reset
           note: survivor 15 (all): rtl/bufmem.sv:174: u_core.u_bufmem.u_bank[0].channel_load stuck at 1
           note: survivor 28 (all): rtl/sync_reset.sv:11: u_core.u_link.u_port_reset.stages[0] stuck at 1
           note: survivor 94 (control): rtl/issue.sv:177: u_core.u_issue.any_next is never reset
           note: survivor 100 (control): rtl/hbu_regs.sv:143: 'write_cmd && reg_wstrb[0]' inverted, in the logic of ... reset_count_load
           note: survivor 110 (control): rtl/walker.sv:493: u_core.u_walker.mem_rsp_valid stuck at 1 as the condition of ... g_order[3].ctx_next
   PASS  lvs          29 of 29 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
                800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1600.00) in andong_uhc
   PASS  faults       2 of 2 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 ... [open: tool: ...]

The lock check read nothing, since the checkout stood outside the project's own folder; ``signoff
lock`` in the project passes. The routing item is the same 'tool:' row as in runs 16 to 19. The one
failure is a fill density window: the kit's density run gives it as ``window (800,1200) -
(1600,2000) um, ratio 24.856%, limit 25%``, 920 um2 of Metal2 short in a window that the SRAMs
cover for the most part. `Run 22 <22_fill.rst>`_ built the GDS again from this run's routed DEF
with a denser fill and repeated DRC and LVS: the window did not move, the change was reverted, and
the window stands in ``signoff/pending`` with its figure.

Our own checks on this build (``make -k checks``) ended ``checks failed: none``, and ``make
checks-selftest`` failed every case on its bad input but ``selftest-gate-groups``, which found no
gate duty table in the clean build; it now runs the duty bench first, and then passes.

Power
-----

Sign-off's workload power at the typical corner, against release 1.2's (run 19), split by
``make power-split``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - release 1.2 (mW)
     - release 1.3 (mW)
     - change
   * - total
     - 83.40
     - 45.45
     - -45.5%
   * - clock tree
     - 20.68
     - 10.77
     - -47.9%
   * - flops and latches (sequential)
     - 42.92
     - 14.90
     - -65.3%
   * - other logic (combinational)
     - 0.49
     - 0.47
     -
   * - SRAM macros
     - 2.27
     - 2.27
     -
   * - pads
     - 17.05
     - 17.04
     -
   * - internal, switching, leakage
     - 63.96, 19.43, 0.02
     - 32.21, 13.22, 0.02
     -

.. list-table:: By unit (flops and the unit's own clock cells)
   :header-rows: 1
   :widths: 40 20 20

   * - unit
     - release 1.2 (mW)
     - release 1.3 (mW)
   * - walker
     - 8.52
     - 1.67
   * - cache
     - 7.47
     - 0.76
   * - issue unit
     - 4.72
     - 1.39
   * - write-back unit
     - 2.72
     - 0.14
   * - packet DMA
     - 3.10
     - 1.43
   * - buffer memory (with its SRAMs, 1.54 mW)
     - 9.80
     - 5.52
   * - host bus unit
     - 3.60
     - 1.36
   * - link, FIFOs, root port, BIST, reset (ungated)
     - 5.80
     - 5.32
   * - clock tree cells outside the units
     - 20.57
     - 10.34

The target was at most 70.9 mW; the plan's aims were a clock figure under 15 mW and sequential
power under 25 mW. ``make check-power`` passes on this report. The gated groups with their duty
and saving are in the plan's Power section (``make gate-groups``, 151 register gates over 5,325
flops).

Timing, gates and clock trees
-----------------------------

Setup +0.272 ns (func and mbist at slow), hold +0.053 ns (fast), shift and capture +1.728 ns and
+0.053 ns. The ten worst gate enables of func and mbist at the slow corner, on the routed database
with estimated wires (``make gate-enables``), lead with::

   slack  sinks     lead  gate
   0.837     81    0.634  u_core.u_qcache.g_sram[1].g_entry[1].u_buffer_clock_gate.u_cell
   0.846     81    0.647  u_core.u_qcache.g_sram[1].g_entry[0].u_buffer_clock_gate.u_cell
   0.928     10    0.430  u_core.u_qcache.g_slot[8].u_state_clock_gate.u_cell
   0.994     10    0.432  u_core.u_qcache.g_slot[17].u_state_clock_gate.u_cell
   1.019     10    0.428  u_core.u_qcache.g_slot[15].u_state_clock_gate.u_cell

and the same in mbist. No group was dropped for timing.

``make clock-tree`` with this run's parasitics, flip-flops alone::

   clock     corner           flops  latches  least   most   skew  all sinks
   core_clk  slow_1p08V_125C   8140       10  2.206  2.726  0.520      1.772
   ulpi_clk  slow_1p08V_125C    764        2  0.518  1.148  0.630      1.625
   hb_clk    slow_1p08V_125C    232        8  1.340  1.472  0.131      1.191

core_clk's flip-flop skew fell from 1.029 ns (release 1.1's tree) to 0.520 ns, still 0.020 ns over
the plan's 0.5 ns. 99% of the flops lie within 0.22 ns of one another (2.41 ns median, 2.63 ns at
the 99th percentile); the extremes are a few dozen flops at the east edge: the root port's timer
and over-current count and the reset controller's PHY count late (2.72 ns), and the RX FIFO's
read pointers early (2.21 ns). The largest clock-pin slew is 55 ps at typical and 86 ps at slow.
The hb_clk port registers lie within 0.111 ns of their mean.

Other figures: 59,452 placed cells, 1,079,622 um2 of cells, 55.9% utilization, 5.99 m of wire,
hold buffers 46,256 um2 (4.3% of cell area, flow report), static IR drop 0.19% (2.3 mV) at the
workload's power. Coverage 97.6% of lines and 96.2% of branches; mutants 27 of 30 and 17 of 20.

Own checks
----------

``make -k checks`` ran on the build: scan shift (every chain shifts what it was given), scan
capture (9,136 registers in 8 chains took their D on a pulse of their own clock, with gated
flops held where their gate stayed closed), the four-state check, IR share, TM2.bR, hold area,
utilization, floorplan, clock slew, ``equiv-final``, ``equiv-release``, the unit benches, the
correlation and the power target.

Two of the mutant survivors are gate enables: 15 (the bank channel gate always open) and 100 (the
HCRESET count gate opening on every cycle without a USBCMD write). The chip bench shows neither at
the pins, and ``make equiv-release`` fails on each, run on a copy of the RTL with the mutation:
not equivalent for 15, and for 100 a difference at ``u_hbu.u_regs.reset_count`` that ends the
proof undecided.
