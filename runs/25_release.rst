25: Release 1.5, two defects of release 1.4 mended and laid out anew
=====================================================================

``make signoff SIGNOFF_OPTIONS=--record CPUS=4-7`` ran on a clean checkout of commit ``0a736a3``.
It synthesized the mended RTL, laid it out from placement on release 1.2's outline, pads, pin
order and macro placement (``LAYOUT=flow``), built the sealed and filled GDS and the hand-off
views, ran the sign-off command and then our own checks, and renewed ``runs/signoff.csv``. It
took 161 minutes.

.. image:: 25_release_routed.png
   :width: 420

The routed layout, drawn from its DEF by ``flow/picture.tcl`` at 4 um a pixel (Metal5 and above
hidden).

::

   SIGNOFF OPEN andong_uhc (not signed off): 29 passed; open: routing;
   not applicable: lock, rebuilt, levels, record

   PASS  slack        78 of 78 items passed
   PASS  clocks       41 of 41 items passed
   PASS  sdc          41 of 41 items passed
   PASS  crossings    22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  bench        18 of 18 items passed
           note: the runs took 268 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       2 of 2 items passed
   PASS  lvs          29 of 29 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 ... [open: tool: ...]

The lock check read nothing, since the checkout stood outside the project's own folder; ``signoff
lock`` in the project passes. The routing item is the same 'tool:' row as in runs 16 to 24, tried
again here: it still counts the 61 bond pads as nets on TopMetal2, and ``make check-floorplan``
finds signal wires on Metal1 to Metal5 only. The same layout was built beforehand in another
build folder from the same commit's RTL, with a byte-identical routed DEF and chain description,
and the sign-off command's layout and timing checks passed on it there as here.

The defects
-----------

Both defects were mended at their cause and each has a test in the chip bench, as further parts
of existing runs, since the sign-off command allows at most twelve runs. Built with
``tests/unit/chip.sh`` on release 1.4's RTL (``91ec502``) and this release's testbench, and the
errors and periodic runs started with the error limit raised so that they go on past their first
failure:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run (part)
     - failures on release 1.4's RTL
   * - port_resume
     - ``after the resume: USBINT posted within two microframes of the completion``, where
       the run stops
   * - errors (pointers)
     - 35 of 258 checks: each of the eight new cases first with ``transfers still active``, then
       ``no Host System Error, still running: 0x1010``, its token and, for the INs, its data
   * - periodic (sitd_pages)
     - 8 of 181 checks: ``siTDs in page 0 with pointer 1 at 0x4000: no Host System Error, still
       running: 0x1010``, then the IN's and the OUT's status, bytes and data

On this release's RTL all three pass (30, 242 and 180 checks). The siTD whose bytes cross into
pointer 1's page at 0x4000 raises the Host System Error on both.

The interrupt hold's count of microframe starts stops at 255, and the compare took that count
plus one in eight bits, so it read 0 and never reached ITC again until RS was cleared. The sum and
ITC are now compared in nine bits. The port_resume run now keeps the port suspended 8 ms longer,
so that more than 255 microframes pass between the posting before the suspend and the completion
after the resume; it checks that count and that USBINT and hb_irq_n follow the completion
within two microframes. Its simulated time grew from 27 to 33 ms.

The walker took pointer 0 as used by every active qTD: at the overlay load, in the page flag of
an active overlay and in the condition that keeps a qTD read ahead. Now pointer 0 counts only
with C_Page 0 and bytes left, since C_Page never falls within a qTD. The page sets of the walker
and of the write-back unit counted C_Page's page for a packet of no bytes, and the siTD flag took
both of the siTD's pointers whatever its bytes. The pointers part has eight new cases (zero-length
packets with pointer 0 at 0x757A and 0x4000, transfers at C_Page 1 with pointer 0 at 0x41F3, from
the overlay load, an active overlay and the read-ahead) with the model's tokens, data and bus
traffic; the model now starts a qTD at the C_Page that software left. The new sitd_pages part
runs an siTD IN and OUT whose bytes stay in page 0 with pointer 1 at 0x4000.

Sign-off's figures against release 1.4 (run 24):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.4 (run 24)
     - release 1.5 (run 25)
   * - workload power (mW)
     - 45.19
     - 44.84
   * - clock tree, sequential, pads, SRAMs, other logic (mW)
     - 10.99, 14.97, 16.54, 2.24, 0.44
     - 10.62, 14.95, 16.54, 2.24, 0.49
   * - setup, hold (ns, worst mode and corner)
     - +0.254, +0.073
     - +0.236, +0.054
   * - scan_en in capture (ns, slow)
     - +11.92
     - +13.22
   * - logic cells, registers, placed cells
     - 39,563, 9,195, 56,951
     - 39,651, 9,195, 58,874
   * - utilization, wire length
     - 55.2%, 5.76 m
     - 55.7%, 5.86 m
   * - hold buffers (flow report)
     - 37,331 um2, 3.5%
     - 57,021 um2, 5.3%
   * - core_clk flip-flop skew, slow (``make clock-tree``)
     - 0.541 ns
     - 0.596 ns
   * - static IR drop
     - 0.19% (2.3 mV)
     - 0.20% (2.4 mV)
   * - coverage, lines and branches
     - 97.6%, 96.3%
     - 97.7%, 96.4%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - bench runs, all together
     - 255 s
     - 268 s

The worst setup path is the ULPI input budget (``ulpi_data[0]`` to ``u_core.u_link.data_q[0]``,
+0.236 ns at the slow corner in func and mbist), and the worst hold path runs from the buffer
memory's row register to bank 6's SRAM at the fast corner (+0.054 ns). scan_en in capture ends
at a bank channel's clock gate with 13.22 ns of slack, so the chip needs it settled 6.8 ns before
the edge of the tester's 20 ns. The bench figures are unchanged: queue-head fetch 7.25 core
cycles, hit latency 5, BIST march 10,320 cycles. Mutant 97 (the walker's ``ctx_done_reading``
held at 1 in a fill's Host System Error term), a survivor in run 24, is now caught by the errors
run's new pointer cases. The core_clk skew was measured by ``make clock-tree`` on this run's build
after the run, and its extremes were not broken down.

Own checks
----------

``make checks`` ran on the build after the sign-off command, as part of ``make signoff``: scan
shift (2,304 bits through each of 8 chains of 1,143 to 1,144 registers), scan capture (9,145
registers in 8 chains took their D on a pulse of their own clock, 4,651 held by closed clock
gates), the four-state check, IR share (0.36% at 1.25 times the higher load, against 2%), TM2.bR,
hold area (5.32%), utilization, floorplan, clock slew (no limit set, N/A), ``equiv-final``
(equivalent), ``equiv-release`` (release 1.3's RTL against release 1.2's, exit 0) and the unit
benches with the write-back monitor's build of wback_race (2 held reads), the correlation (every
scene's worst end within 0.073 ns of sign-off's) and the power target (44.84 mW against 70.9 mW).
It ended ``checks failed: none``.

CI (``.ci/run`` on a clean checkout of ``0a736a3``) ended ``6 passed, 0 failed`` in 52 minutes,
with the mutant check catching 27 of 30 and 18 of 20 as here.

What was not run or is open
---------------------------

- The top-layer item of the routing check stays open with its 'tool:' reason.
- core_clk's flip-flop skew is 0.596 ns at the slow corner against the plan's 0.5 ns (0.541 ns in
  run 24).
- Noticed while mending and not mended, as they are not among this release's defects: the walker
  checks no iTD buffer pointer; the write-back unit writes the overlay's pointer 0 from the slot's
  14 bits, so an unused pointer 0 at or above 0x4000 reads back in the overlay as its low 14 bits;
  requests still held are lost with a PHY reset; after an engine reset the walker starts again at
  ASYNCLISTADDR.
- The no-room branch of the repeated interrupt complete-split is not reached by the chip bench.
- Other bench seeds were not tried on this release. The jtag run fails in the Verilator build of
  ``tests/unit/chip.sh`` with the default seed (IDCODE 0 after trst_n), on release 1.4 and this
  release alike, while it passes in sign-off's bench; not followed up.
- ``make equiv-release`` proves release 1.3's RTL, not this release's, against release 1.2.
- ``make checks-selftest`` was not run on this build.
