16: Closing and release run, open only on the top-layer item
============================================================

``make signoff SIGNOFF_OPTIONS=--record CPUS=0-3`` ran on a clean checkout of commit
``8987b46``, whose last design change is ``22786d7``. It rebuilt everything from synthesis to the
sealed and filled GDS and the hand-off views, ran the sign-off command and then our own checks,
and wrote the run record ``runs/signoff.csv``. The run took 74 minutes, with ``make ci``
beside it on the same commit for its first 11 minutes. The routed DEF is byte for byte that of
the build made from the same commit in the working tree, so the flow repeats from any folder.
This run signs release 1.0 (commit ``8987b46``).

.. image:: 16_closing_routed.png
   :width: 420

The routed layout, drawn from its DEF by ``flow/picture.tcl`` (Metal5 and above hidden).

::

   SIGNOFF OPEN andong_uhc (not signed off): 28 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record

   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       35 of 35 items passed
           note: 41 listed registers are not held to the mean arrival
   PASS  rtl          6 of 6 items passed, 1082 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  mutants      2 of 2 items passed, 1494 s
   PASS  gatesim      20 of 20 items passed, 1729 s
   PASS  lvs          29 of 29 items passed, 1535 s
   PASS  drc          3 of 3 items passed, 3225 s
           ran 863 KLayout rules, density
   PASS  goals        4 of 4 items passed
           7.25 (at most 8), 5 (at most 5), 10320 (at most 19999),
           7.3984e+06 (at most 7.3984e+06)
   OPEN  routing      5 of 6 items passed
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 1286.000 2615.000 um,
                hb_addr[0] on TopMetal2 at 105.000 817.000 um ... and 56 more [open: tool: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The one open item stands in ``signoff/pending`` with a reason that starts with 'tool:'. The
routing check counts the top-level ports as wires, and the 61 signal ports of a padded chip are
its bond pads, which the kit's bondpad cell draws on TopMetal2. No signal wire runs above Metal5:
the routing-layers item of ``make check-floorplan``, which reads every signal wire of the routed
database, stands in and passes.

What changed since run 15
-------------------------

Pad loads. The bidirectional and three-state pads saw the planned 10 pF board load plus their
own pin capacitance, past the 10 pF end of their tables. The board load is now 9.6 pF, 10 pF less
the largest pad pin capacitance (0.37 pF) rounded down, in the constraints, the sign-off
configuration, the plan and the board rules. The host bus outputs keep 3.1 ns of their budget.

Array names and the rtl check. Synthesis named the registers of unpacked arrays by element and
bit, the sign-off command's reading of the RTL counts over the whole array, and five units stood
under ``[[retimed]]``. Synthesis now reads the RTL with the sign-off naming, the entry is gone,
and the rtl check proves every compare point, in 18 minutes against 35.

Memory BIST. The mbist run gained four marches on SRAM models of our own that fault the kit's
read data as the testbench asks. They showed that the two cache SRAMs never reported a fault:
their wrappers took ``engine_rst_n``, which the BIST hold asserts. The wrappers now take
``core_rst_n`` (commit ``5559448``), the one RTL change since the freeze, and all 13 fail bits
come out exactly as planted in every march, at 10,320 core cycles each, in the bench and in the
gate simulation of both netlists.

Post-route repair. ``flow/eco.tcl`` runs between detailed routing and the final stage. On this
layout it found nothing and passed the database on unchanged. On the layout of commit ``5559448``,
before the scan fix below, it repaired a setup miss of 0.134 ns on five ends by resizing seven
cells, with no router marker or antenna violation.

Scan order. The layout rebuilt after the cache fix put a lockup latch behind the first stage of
an RX FIFO read-pointer synchronizer, which the crossings check failed. The stitching now moves
a first stage one place up its run when a lockup would follow it (commit ``8df5ccf``).

ULPI port flops. The ulpi_clk tree came out 0.18 ns later, and the 41 port flops on their own
early branch from the pad sat 0.62 ns ahead of its mean, past the clocks check's 0.5 ns. They are
listed as clocked apart for pin timing, since the ULPI budgets count from the clock pad.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - verdict
     - OPEN (electrical, routing)
     - OPEN (routing, a 'tool:' row)
   * - pad pins over their tables
     - 17 (10.25 to 10.39 pF)
     - 0 (electrical 37 of 37)
   * - host bus output slack, slow corner (ns)
     - 2.453
     - 3.125
   * - setup slack, worst mode and corner (ns)
     - 0.262
     - 0.218 (func and mbist, slow corner, ulpi_data[6])
   * - hold slack, worst mode and corner (ns)
     - 0.093
     - 0.064 (fast corner, BIST address into the RX FIFO SRAM)
   * - rtl check
     - 2,006 of 14,751 points on random cycles, five units under ``[[retimed]]``, 2,084 s
     - every point proved, no ``[[retimed]]`` entry, 1,082 s
   * - BIST fail bits judged with faults planted
     - none (only the clean march)
     - 13 of 13 in four marches, cycle count unchanged
   * - post-route repair
     - none
     - stage in the flow, nothing to repair on this layout
   * - gate simulation
     - 20 of 20
     - 20 of 20, the fault marches included
   * - mutants, all modules and control logic
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20, the three survivors caught by unit benches
   * - coverage, lines and branches
     - 97.5% and 95.9%
     - 97.5% and 96.1%, without the BIST compare exclusion
   * - logic cells, after routing
     - 44,201, 61,179 placed
     - 44,781, 61,934 placed
   * - power, workload, typical corner
     - 81.98 mW
     - 81.98 mW
   * - static IR drop, VDD and VSS
     - 0.40% and 0.36%
     - 0.40% and 0.36%
   * - DRC, LVS
     - 0 violations, 29 of 29
     - 0 violations, 29 of 29
   * - die area
     - 7,398,400 um2
     - 7,398,400 um2 (goal met)

Our own checks, which make signoff ran after the sign-off command:

::

   pass scan-shift: every chain shifts what it was given
   pass scan-capture: 9136 registers in 8 chains took their D on a pulse of their own clock and
        held on the others (hb_clk, core_clk, ulpi_clk), 1704 of them changing and 352 held by
        closed clock gates
   pass xcheck: no control output unknown over 10 us after reset
   pass ir-share: sign-off's drop of 0.40% on the workload is 0.50% at 1.25 times the higher
        load, against 2%
   pass tm2-spacing: every TopMetal2 line keeps 5 um from a wide line over long runs
   pass hold-area: 2.56% is under 10%
   pass utilization: 52.1% within 2.0 points of 52.0%
   pass routing-layers: signal wires on Metal1 to Metal5 only (5 layers used)
   pass outline, pad-sides, macros, halos, chains (lengths 1142 each)
   N/A  clock-slew: the constraints set no clock-path slew limit (every mode and corner)
   equivalence: PASS (core and top proved)
   pass unit benches: 18 runs (TAP, BIST, SRAM wrappers, reset synchronizer, issue unit)
   checks failed: none

The hand-off views were built by the same ``make signoff`` (``make views``) from this layout.
``make checks-selftest`` ran after this run in a build of the same commit whose routed DEF is
byte for byte this run's, and every own check failed on its bad inputs and on a missing input.
``make model`` was not run. Not checked: equivalence covers functional mode
only; the capture run reads the D pins themselves and holds the SRAM outputs and the pins fixed;
the coherence run's write-buffer coincidence is not visible at the pins, so its new assertions
check the order of INs it needs, not the coincidence itself. The bench runs took 118 s in all,
over the 40 s aim.

After this run, ``d63fc54`` moved the fault logic of the three SRAM models into one module
(``tb/sram_fault_port.sv``) with the same behaviour. ``signoff run --only design,bench,macros`` passed
on it, with the mbist run's output line for line as in this run, and ``--only gatesim`` on this
run's synthesis and final netlists passed 20 of 20 (1,360 s).
