13: Full sign-off at RTL freeze
===============================

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of commit ``233679c``, the RTL
freeze: synthesis, placement, the clock trees with the SRAM clock gates held within 400 um of
their drivers, routing, the GDS with the new metal fill, the hand-off views, then the sign-off
command in full (four modes, three corners) and our own checks. The committed run record
``runs/signoff.csv`` comes from `run 14 <14_signoff.rst>`__, which repeated this layout.

.. image:: 13_signoff_routed.png
   :width: 420

The layout, drawn from the routed DEF by ``flow/picture.tcl``: the eight buffer-memory banks in
two columns in the south half, the cache SRAMs and the frame list along the north edge, the ULPI
FIFOs to the east, and the engine's logic between them.

What the full run reported, in the order the checks ended:

::

   PASS  lock, design, size, placement, structure, antenna, grid, equiv, parasitics
   OPEN  electrical   25 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 17 pins over; worst u_pad_hb_data_0/pad
                1.039e+04 fF (at most 1e+04) [open]
   PASS  slack        78 of 78 items passed
   PASS  crossings    22 of 22 items passed
   PASS  corners, clocks (47 of 47), constrained, sdc, exceptions, macros
   ERROR coverage     1 of 2 items passed
           error run: make had not finished after 60 minutes
   OPEN  routing      5 of 6 items passed
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 1286.000 2615.000 um [open]
   OPEN  mutants      0 of 1 items passed (stopped, see below)
   PASS  bench        16 of 16 items passed
   PASS  lvs          29 of 29 items passed
   FAIL  gatesim      16 of 20 items passed (runs stopped by hand, see below)
   PASS  rtl          7 of 7 items passed
   ERROR power        0 of 1 items passed
           error run: make had not finished after 60 minutes (the workload's activity build)
   ERROR ir           (the same)
   PASS  drc          3 of 3 items passed, 8,659 s
           deck: ran 863 KLayout rules, density (0 violations)
           note: not counted: 981 markers inside black boxes, where a bond pad meets its I/O
                 cell (Pad.fR_M2 to Pad.fR_TM2)

The run ended with::

   SIGNOFF FAIL andong_uhc (not signed off): 22 passed; failed: coverage, gatesim, power, ir;
   open: mutants, routing, electrical

and wrote the run record ``runs/signoff.csv`` in its checkout, where it was left uncommitted.

Sign-off's timing on the routed layout: setup +0.262 ns (func and mbist, slow corner), hold
+0.093 ns (fast corner, every mode). The clock-tree, crossing and port checks pass in all four
modes, the ULPI port registers within the port skew limit.

The testbench of ``233679c`` still had every run in one process, and its C++ took about 45
minutes to compile, so the coverage build ran out of the check's hour and the mutants build was
stopped to free the machine for DRC. Commit ``1a02879`` gave each run a process of its own, and
the bench now compiles in about 3 minutes. The power and IR-drop checks take their activity from
a build of the same testbench, which ran out of its hour as well. Three gate-simulation runs of this testbench
(periodic and coherence on the routed netlist, port_resume on the synthesis netlist) were
stopped by hand along with the mutants build, and ended with -15; the later testbench's gate
simulation below stands in for them.

Compared with run 12:

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - logic cells after synthesis
     - 44,016
     - 44,266
   * - cells after routing
     - 61,639
     - 61,170
   * - setup slack, worst mode and corner (ns)
     - 0.250
     - 0.262
   * - hold slack, worst mode and corner (ns)
     - 0.076
     - 0.093
   * - hold buffers, share of cell area
     - 2.4%
     - 3.0%
   * - DRC
     - 10 rules failing (metal fill)
     - 0 violations (863 rules and density)
   * - core utilization
     - 51.9%
     - 52.0%

The testbench in this run is that of commit ``233679c``. Its later cases, which brought coverage
to 97.5% of lines and 95.8% of branches and the mutants to 26 of 30 and 16 of 20, were run on a
clean checkout of commit ``83691d6`` (the same RTL) with ``--only bench,coverage,mutants,gatesim``
against this run's synthesis and routed netlists:

::

   PASS  bench        16 of 16 items passed (the runs took 131 s in all)
   PASS  coverage     12 of 12 items passed (97.5% of lines, 95.8% of branches)
   PASS  mutants      2 of 2 items passed (26 of 30 over all modules, 16 of 20 in control logic)
   FAIL  gatesim      19 of 20 items passed
           fail final/test=port_resume: fails from seed1, seed2, seed3, ones: no verdict after
                20 minutes

Every run passes on the synthesis netlist from three random starts and from all ones, and every
run but port_resume on the routed netlist, the mbist run among them (10,320 core cycles, under the
20,000 of the specification). port_resume simulates the root port's 20 ms resume at its USB
length, and on the routed netlist, with DRC and the mutants sharing the machine, it found no
verdict within the check's 20 minutes. It is listed in ``signoff/pending``.

Not checked here: capture mode has no simulation, equivalence covers functional mode only, and
the sign-off command's rtl check rests the registers of unpacked arrays on random cycles.

Our own checks (``make -k checks``), which make signoff ran on this layout after the sign-off command:

::

   pass scan-shift: every chain shifts what it was given
   pass xcheck: no control output unknown over 10 us after reset
   FAIL: no workload power, neither an activity nor a sign-off report with power_mw  (ir-share)
   pass tm2-spacing: every TopMetal2 line keeps 5 um from a wide line over long runs
   pass hold-area: 3.00% is under 10%
   pass utilization: 52.0% within 2.0 points of 52.0%
   pass outline, pad-sides, macros, halos, routing-layers, chains (lengths 1142 each)
   N/A  clock-slew: the constraints set no clock-path slew limit (every mode and corner)
   equivalence: PASS (core and top proved)                         (equiv-final)

The IR-drop share needs sign-off's power figures. Power and IR drop were run again on this
layout with the current testbench (``--only power,ir`` on a clean checkout of ``83691d6``):

::

   PASS  power        5 of 5 items passed (81.98 mW on the workload, typical corner)
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.40317 % (at most 1.6), 4.84 mV
           drop/VSS: 0.35692 % (at most 1.6), 4.28 mV
   pass ir-share: sign-off's drop of 0.40% on the workload is 0.50% at 1.25 times the higher
        load, against 2% (scan shift 40.70 mW, workload 64.79 mW on the core rail)

