15: Full sign-off of the final commit, compared with the record
===============================================================

``make signoff`` ran without ``--record`` on a clean checkout of commit ``85c2bd0``: the frozen
RTL, the flow of run 14 with the stage sums that leave paths out, the testbench with the
cases that catch five more mutants, and the new own check of scan capture. The record check
compared every figure with ``runs/signoff.csv`` from run 14. The run took 86 minutes from
synthesis to the last own check, while ``make ci`` ran beside it on the same commit.

The routed DEF has run 14's checksum, so the layout is run 14's (picture in `run 14
<14_signoff.rst>`__).

::

   SIGNOFF OPEN andong_uhc (not signed off): 28 passed; open: routing, electrical;
   not applicable: frozen, rebuilt, levels, faults

   PASS  record       20 of 20 items passed
   PASS  mutants      2 of 2 items passed (28 of 30 over all modules, 19 of 20 in control
                      logic)
   PASS  coverage     12 of 12 items passed (97.5% of lines, 95.9% of branches)
   PASS  gatesim      20 of 20 items passed, 2,063 s
   PASS  drc          3 of 3 items passed, 3,768 s (0 violations)
   OPEN  electrical   25 of 37 items passed  (pad capacitance, pending)
   OPEN  routing      5 of 6 items passed    (top layer, pending)

Every other check passed as in run 14: setup +0.262 ns and hold +0.093 ns, power 81.98 mW, IR
drop 0.40%, LVS 29 of 29. The bench note read "the runs took 163 s in all", against 115 s in run
14 with a quieter machine.

Our own checks, which make signoff ran after the sign-off command, all passed, the capture
simulation among them, and none of them ran a layout stage again:

::

   pass scan-shift: every chain shifts what it was given
   pass scan-capture: 9136 registers in 8 chains took their D on a pulse of their own clock and
        held on the others (hb_clk, core_clk, ulpi_clk), 1494 of them changing and 544 held by
        closed clock gates
   pass xcheck: no control output unknown over 10 us after reset
   pass ir-share: sign-off's drop of 0.40% on the workload is 0.50% at 1.25 times the higher
        load, against 2%
   pass tm2-spacing, hold-area (3.00%), utilization (52.0%), outline, pad-sides, macros, halos,
        routing-layers, chains
   N/A  clock-slew: the constraints set no clock-path slew limit (every mode and corner)
   equivalence: PASS (core and top proved)
   checks failed: none

``make ci`` on the same commit: 5 passed, 0 failed, in 13 minutes.

Not checked here: equivalence covers functional mode only, the capture run reads the D pins
themselves and holds the SRAM outputs and the pins fixed, and the sign-off command's rtl check
rests 2,006 of 14,751 compare points on random cycles.
