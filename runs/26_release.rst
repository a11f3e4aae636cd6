26: Release 1.6, the iTD buffer pointer check mended and laid out anew
=====================================================================

``make signoff SIGNOFF_OPTIONS=--record CPUS=4-7`` ran on a clean checkout of commit ``bed8c89``.
It synthesized the mended RTL, laid it out from placement on release 1.2's outline, pads, pin
order and macro placement (``LAYOUT=flow``), built the sealed and filled GDS and the hand-off
views, ran the sign-off command and then our own checks, and renewed ``runs/signoff.csv``. The
sign-off command took 102 minutes and the whole run 145 minutes.

.. image:: 26_release_routed.png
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
           note: the runs took 303 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     10 of 10 items passed
   PASS  mutants      2 of 2 items passed
           note: survivors 0, 15, 28, 92 and 109, the same as in run 25 (five notes)
           note: survivor 99 (control): rtl/hbu_regs.sv:139: 'write_cmd && reg_wstrb[0]'
                 inverted, in the logic of u_core.u_hbu.u_regs.reset_count_load
   PASS  gatesim      24 of 24 items passed
   PASS  faults       2 of 2 items passed
   PASS  lvs          29 of 29 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 ... [open: tool: ...]

The lock check read nothing, since the checkout stood outside the project's own folder; ``signoff
lock`` in the project passes. The routing item is the same 'tool:' row as in runs 16 to 25, tried
again here: it still counts the 61 bond pads as nets on TopMetal2, and ``make check-floorplan``
finds signal wires on Metal1 to Metal5 only. The same layout was built beforehand in another
build folder from the same RTL and flow, with a byte-identical routed DEF and chain description;
the sign-off command's bench, slack and equiv checks passed on it there (bench 232 s, setup
+0.273 ns, hold +0.073 ns).

The defect
----------

The walker kept only bits 13:12 of an iTD's seven buffer pointers, and its Host System Error
terms had none for an iTD, so a pointer at or above 0x4000 that a transaction used was cut to 14
bits and the transaction ran at that address. Each of the three contexts now keeps one flag per
iTD pointer with bits 31:14 set (21 registers), loaded with the page bits. When the walker decides
an active transaction with bytes, it checks the pointer that the PG field names and, where offset
plus length passes 4096, the next one; a bad one pulses ``sts_hse`` and the transaction is
dropped, so it moves no data and stays active. The siTD and qTD checks already followed the same
rule (only the pointers that a transfer reaches), so no other place had this cause.

The test is a new part, itd_pages, of the periodic run, since the sign-off command allows at most
twelve runs. Frame 1 runs an IN iTD and an OUT iTD whose unused pointers are 0x4000 and above (an
IN that ends on the last byte of its page, a zero-length OUT naming a bad page, an OUT at page 6)
and checks status, length, token microframes and data with no Host System Error. Frame 3 holds an
IN at page 1 with pointer 1 = 0x0001_3000; after it, a second start runs an OUT from 0x2F80 into
pointer 1 = 0x4000. Each must set HSE, clear RS, halt, pull hb_irq_n low, leave the transaction
word and the memory under the 14-bit address unchanged and send no token. Built with
``tests/unit/chip.sh`` on release 1.5's RTL (``0a736a3``) and this release's testbench, and
started with the error limit raised so that it goes on past its first failure:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run (part)
     - failures on release 1.5's RTL
   * - periodic (itd_pages)
     - 12 of 210 checks, all in the two bad cases: ``Host System Error for iTD IN at page 1 with
       pointer 1 at 0x0001_3000: register 6024 reads 00004000``, RS, hb_irq_n, the transaction
       word (0x00c81100, retired), one token at the device and ``word at 3100 changed``; the
       same five for the OUT and its 200 bytes at the device

On this release's RTL the periodic run passes all 209 checks (the memory loop counts as a check
only when it fails).

Sign-off's figures against release 1.5 (run 25):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.5 (run 25)
     - release 1.6 (run 26)
   * - workload power (mW)
     - 44.84
     - 45.68
   * - clock tree, sequential, pads, SRAMs, other logic (mW)
     - 10.62, 14.95, 16.54, 2.24, 0.49
     - 11.48, 15.00, 16.54, 2.24, 0.42
   * - setup, hold (ns, worst mode and corner)
     - +0.236, +0.054
     - +0.273, +0.073
   * - scan_en in capture (ns, slow)
     - +13.22
     - +13.25
   * - logic cells, registers, placed cells
     - 39,651, 9,195, 58,874
     - 39,592, 9,216, 57,387
   * - utilization, wire length
     - 55.7%, 5.86 m
     - 55.5%, 5.66 m
   * - hold buffers (flow report)
     - 57,021 um2, 5.3%
     - 38,079 um2, 3.6%
   * - core_clk flip-flop skew, slow (``make clock-tree``)
     - 0.596 ns
     - 0.520 ns
   * - static IR drop
     - 0.20% (2.4 mV)
     - 0.20% (2.4 mV)
   * - coverage, lines and branches
     - 97.7%, 96.4%
     - 97.7%, 96.4%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - bench runs, all together
     - 268 s
     - 303 s

The worst setup path is the ULPI output budget (``u_core.u_link.ulpi_data_out[6]`` to
``ulpi_data[6]``, +0.273 ns at the slow corner in func and mbist), and the worst hold path runs
from the walker's frame-list write register to the frame list SRAM's data input at the fast
corner (+0.073 ns). scan_en in capture ends at the link's ``ulpi_data_oe[5]`` scan enable with
13.25 ns of slack, so the chip needs it settled 6.8 ns before the edge of the tester's 20 ns. The
bench figures are unchanged: queue-head fetch 7.25 core cycles, hit latency 5, BIST march 10,320
cycles. The bench runs took 303 s here, 307 s in CI and 232 s in the earlier build folder, so
their time follows the machine's load as much as the new part.

The mutant check draws its mutants over the RTL, so this RTL gave another draw. Its one new
survivor, 99, replaces ``write_cmd && reg_wstrb[0]`` by its inverse in the clock enable of the
HCRESET counter. Read from the RTL, not proved by a tool: the counter is 0 whenever HCRESET is not
running, since the reset clears it and each HCRESET ends by counting from 31 round to 0 in its
five bits, so the enable's term that loads 0 on the write that starts HCRESET, and the mutant's
extra loads of 0, change no value. The mutant is then equivalent and no test at the pins can tell
it apart. The core_clk skew was measured by ``make clock-tree`` on this run's build after the run.

Own checks
----------

``make checks`` ran on the build after the sign-off command, as part of ``make signoff``: scan
shift (2,308 bits through each of 8 chains of 1,145 to 1,146 registers), scan capture (9,166
registers in 8 chains took their D on a pulse of their own clock, 4,146 held by closed clock
gates), the four-state check, IR share (0.36% at 1.25 times the higher load, against 2%), TM2.bR,
hold area (3.58%), utilization, floorplan, clock slew (no limit set, N/A), ``equiv-final``
(equivalent), ``equiv-release`` (release 1.3's RTL against release 1.2's, exit 0) and the unit
benches with the write-back monitor's build of wback_race (2 held reads), the correlation (every
scene's worst end within 0.073 ns of sign-off's) and the power target (45.68 mW against 70.9 mW).
It ended ``checks failed: none``.

CI (``.ci/run`` on a clean checkout of ``bed8c89``) ended ``6 passed, 0 failed`` in 53 minutes,
with the mutant check catching 27 of 30 and 17 of 20 as here.

What was not run or is open
---------------------------

- The top-layer item of the routing check stays open with its 'tool:' reason.
- core_clk's flip-flop skew is 0.520 ns at the slow corner against the plan's 0.5 ns (0.596 ns in
  run 25); its extremes were not broken down.
- Mutant 99 is taken as equivalent by reading the RTL; no equivalence run was made on it.
- Requests still held are lost with a PHY reset; after an engine reset the walker starts again at
  ASYNCLISTADDR.
- Found while mending and not mended: an iTD transaction at PG 6 whose bytes run past 4096 has no
  pointer 7, so the walker takes page bits 0 for its second page and raises no Host System Error;
  a PG of 7 names no pointer. Both are outside EHCI's rules for a driver.
- The no-room branch of the repeated interrupt complete-split is not reached by the chip bench.
- Other bench seeds were not tried on this release. The jtag run fails in the Verilator build of
  ``tests/unit/chip.sh`` with the default seed (IDCODE 0 after trst_n), as on releases 1.4 and
  1.5, while it passes in sign-off's bench; not followed up.
- ``make equiv-release`` proves release 1.3's RTL, not this release's, against release 1.2.
- ``make checks-selftest`` was not run on this build.
