24: Release 1.4, twelve defects of release 1.3 mended and laid out anew
=======================================================================

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of commit ``91ec502``. It
synthesized the mended RTL, laid it out from placement on release 1.2's outline, pads, pin order
and macro placement (``LAYOUT=flow``), built the sealed and filled GDS and the hand-off views, ran
the sign-off command and then our own checks, and renewed ``runs/signoff.csv``. It took about
130 minutes.

.. image:: 24_release_routed.png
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
           note: the runs took 255 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   PASS  lvs          29 of 29 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 ... [open: tool: ...]

The lock check read nothing, since the checkout stood outside the project's own folder; ``signoff
lock`` in the project passes. The routing item is the same 'tool:' row as in runs 16 to 21, tried
again here. DRC is clean with the density rules: the Metal2 window that failed run 21 at 24.856%
lies over standard cells, not SRAMs as run 21's record read it (10,000 um2 of SRAM in the 800 um
window, measured on sign-off's own density copy), and a fill pass over the pieces of free space
left between routes raised it.

Run 23, the same command on ``0a301bd``, was stopped after the sign-off command's first checks
had failed two items that its configuration, not the design, caused: ``sdc`` wanted a port budget
for scan_en, which the capture mode now times as an input (``signoff/andong_uhc.toml`` gained
one, 5 to 20 ns), and ``crossings`` found the engine's reset flop under its new netlist name
``engine_ready`` (it now also drives the registers' port of that name), which the reset
crossing's list still named ``engine_run``. Both were mended in the configuration, and the
layout of run 24 is the same as run 23's (setup +0.273 ns, 56,944 cells in the flow's report).

The defects
-----------

Each defect was mended at its cause and has a test in the chip bench. The six new tests run as
further parts of five runs, since the sign-off command allows at most twelve runs. Built with
``tests/unit/chip.sh`` on release 1.3's RTL (``dae84fb``) and this release's testbench, each of
the five runs fails in its new part:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run (part)
     - first failure on release 1.3's RTL
   * - errors (token_rules)
     - ``zero-length OUT in the ping state: host sent OUT DATA0(64) PING PING OUT DATA0(10),
       expected OUT DATA0(64) PING OUT DATA1(0) OUT DATA0(10)``
   * - errors (pointers)
     - run alone: ``OUT of 896 bytes from 2e0f: transfers still active`` (the HSE halt), and with
       the error limit raised every pointer case fails
   * - periodic (split_errors)
     - ``bulk IN, complete-split unanswered: start-splits: 0x1ad, expected 0x1``
   * - resets (doorbell_irq)
     - ``doorbell during the BIST hold not taken: 0x40, expected 0x0``
   * - port (legal_asserts)
     - ``issue.sv:812: Assertion failed ... pick_reaches_stage4``; with only the issue unit
       mended, ``pdma.sv:607`` fails next
   * - traffic (uframe_guard)
     - ``SOF 1 leaves 17293 core cycles after the one before, not 17,125``

Run past its first error on release 1.3, token_rules fails 11 of 38 checks (IOC with STALL,
babble and no answer gives USBSTS 0x2 where 0x3 is due; C_ERR 0 halts with token 80808048; the
start-split ACK and the NYET leave C_ERR at 2), split_errors 19 of 60 (the interrupt complete-split
repeated a frame later, the OUT packet twice at the device, the siTD's status 08h for 40h), and
doorbell_irq 26 (USBINT for ITC 2 in microframe 3 rather than 1, nothing posted while RS is 0,
USBCMD 00010069 after a doorbell before a PHY reset).

Causes, in short: the write-back unit took a PING's ACK as the OUT's when no bytes were left;
the sequencer folded the translator's ERR into the error outcome, and the write-back unit sent
every split error back to do-start; the registers kept a doorbell over engine resets that the
walker forgot; the walker checked and marked both pointers of a qTD word and all four after a
fill, and stored next and alternate pointers as 9-bit addresses unchecked; the interrupt
requests were held in two places with their own counts and no term for RS = 0; IOC needed the
normal end, C_ERR reloaded from 0, and the split ACK and NYET reloaded nothing; the guard took 2.5
core cycles a byte and 800; and drop_any and two port-rule assertions did not know the port or
the engine reset. The commits of each mend give the rule, the input and the cause in full.

The end-of-microframe bound is derived in the schedule engine's document. Measured in the
uframe_guard part on this release: 512-byte OUTs of all ones at the worst stuffing took 2,296 to
2,309 core cycles from the hand-over until the sequencer could take the SOF, against the 2,636
that the new bound reserves, and every SOF left 17,125 core cycles after the one before, within
the FIFO crossing.

scan_en
-------

The capture mode now times scan_en from its pad as an input of each test clock, changing 5 to 20
ns after a rising edge (the tester table of the integration notes), with no case analysis. The
worst path at the slow corner ends at a bank channel's clock gate (its test enable), with 11.92
ns of slack in sign-off's capture report::

   20.0000 v input external delay
    1.4899   21.4899 v u_pad_scan_en/p2c (sg13g2_IOPadIn)
    ...      27.8660 v u_core.u_bufmem.u_bank[0].u_channel_clock_gate.u_cell/SCE (sg13g2_slgcp_1)
   39.7888   data required time
   11.9228   slack (MET)

So the chip needs scan_en settled 8.1 ns before the edge, of the 20 ns that the tester gives.
Sign-off's hold report lists no scan_en path among its worst; the flow's own timing of the routed
database gives its least hold slack as 4.01 ns at the slow corner and 4.54 ns at the fast one,
against the 5 ns after the edge that the tester holds it.

Power and timing
----------------

Sign-off's workload power at the typical corner, and timing, against release 1.3 (run 21):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.3 (run 21)
     - release 1.4 (run 24)
   * - workload power (mW)
     - 45.45
     - 45.19
   * - clock tree, sequential, pads, SRAMs, other logic (mW)
     - 10.77, 14.90, 17.04, 2.27, 0.47
     - 10.99, 14.97, 16.54, 2.24, 0.44
   * - setup, hold (ns, worst mode and corner)
     - +0.272, +0.053
     - +0.254, +0.073
   * - shift and capture setup (ns, slow)
     - +1.728
     - +1.439
   * - logic cells, registers, placed cells
     - 39,325, 9,186, 59,452
     - 39,563, 9,195, 56,951
   * - utilization, wire length
     - 55.9%, 5.99 m
     - 55.2%, 5.76 m
   * - hold buffers (flow report)
     - 46,256 um2, 4.3%
     - 37,331 um2, 3.5%
   * - core_clk flip-flop skew, slow (``make clock-tree``)
     - 0.520 ns
     - 0.541 ns
   * - static IR drop
     - 0.19%
     - 0.19% (2.3 mV)
   * - coverage, lines and branches
     - 97.6%, 96.2%
     - 97.6%, 96.3%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The worst setup path is the ULPI output budget (``u_core.u_link.ulpi_data_out[7]`` to the pin
``ulpi_data[7]``, +0.254 ns in func and mbist at the slow corner), as in earlier releases; inside
the core its core_clk group begins with recovery checks from the engine's reset flop
``u_core.u_reset.engine_ready`` to the cache's registers. The bench figures are unchanged: queue-head fetch 7.25 core cycles, hit latency 5,
BIST march 10,320 cycles. The gating is release 1.3's, and the register gates stand as its plan
lists them; the write-back unit's new room and page registers load on the gates of their stage.

Own checks
----------

``make checks`` ran on the build after the sign-off command, as part of ``make signoff``: scan
shift, scan capture (9,145 registers in 8 chains took their D on a pulse of their own clock,
4,708 held by closed clock gates), the four-state check, IR share, TM2.bR, hold area,
utilization, floorplan, clock slew, ``equiv-final`` (equivalent), ``equiv-release`` (release 1.3's
RTL against release 1.2's, exit 0) and the unit benches; the write-back monitor's
build of wback_race (2 held reads), the correlation (every scene's worst end within 0.073 ns of
sign-off's) and the power target (45.19 mW against 70.9 mW). It ended ``checks failed: none``.
``make checks-selftest`` was not run on this build.

CI (``.ci/run`` on a clean checkout of ``91ec502``) ended ``6 passed, 0 failed``.

What was not run or is open
---------------------------

- The top-layer item of the routing check stays open with its 'tool:' reason; it was tried again
  and still counts the bond pads as 61 nets on TopMetal2.
- core_clk's flip-flop skew is 0.541 ns at the slow corner against the plan's 0.5 ns.
- The mutant check's new survivor 97 (the walker's ``ctx_done_reading`` held at 1 in a fill's
  Host System Error term) has no better test yet; the other survivors are release 1.3's.
- Found while mending and not mended, as they are not among this release's defects: the
  write-back unit's interrupt hold count saturates at 255 and is compared in eight bits, so after
  255 quiet microframe starts a request is held while RS stays 1; buffer pointer 0 is checked at
  a qTD's load even where the transfer does not use page 0; requests still held are lost with a
  PHY reset; after an engine reset the walker starts again at ASYNCLISTADDR.
- The no-room branch of the repeated interrupt complete-split is not reached by the chip bench.
- With seeds other than the default, which sign-off runs, several chip bench runs fail on release
  1.3 and 1.4 alike in the Verilator build of ``tests/unit/chip.sh`` (assertions in the first
  microseconds, a hang of the workload run with seed 3), and its jtag run fails there while it
  passes in sign-off's bench. None of these was followed up.
- ``make equiv-release`` proves release 1.3's RTL, not this release's, against release 1.2.
