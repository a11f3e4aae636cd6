14: Full sign-off, open only on the pads
========================================

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of commit ``50114cb``: the RTL
frozen at ``233679c``, the flow of run 13, the testbench with every run in its own process, and
every time-out of the sign-off command four times its default (``patience = 4``). The routed DEF,
netlist and parasitics are byte for byte those of run 13, and the GDS differs only in its
timestamps. The run took 92 minutes from synthesis to the last own check, and wrote the run
record ``runs/signoff.csv``.

.. image:: 14_signoff_routed.png
   :width: 420

The routed layout, drawn from its DEF by ``flow/picture.tcl`` (Metal5 and above hidden).

::

   SIGNOFF OPEN andong_uhc (not signed off): 27 passed; open: routing, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   PASS  lock, design, size, placement, structure, antenna, grid, crossings (22 of 22), equiv,
         parasitics, slack (78 of 78), corners, bench, clocks (47 of 47), constrained, sdc,
         exceptions, macros, coverage, power, ir, lvs (29 of 29), gatesim (20 of 20), rtl,
         mutants, drc, goals
   OPEN  electrical   25 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 17 pins over; worst u_pad_hb_data_0/pad
                1.039e+04 fF (at most 1e+04) [open]  (the same in every mode and corner)
   OPEN  routing      5 of 6 items passed
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 1286.000 2615.000 um
                [open]
   PASS  drc          3 of 3 items passed, 4,128 s
           deck: ran 863 KLayout rules, density (0 violations)

Both open items stand in ``signoff/pending`` with their reasons. The bidirectional and
three-state pads see the 10 pF board load plus their own pin capacitance, past the 10 pF end of
the kit's tables for those cells. The top-layer check counts the bond-pad ports on TopMetal2,
while no signal wire runs above Metal5.

The change from run 13 that decided this run is the time-out. port_resume simulates the root
port's 20 ms resume at its USB length, four to six times slower on the routed netlist (about
105,000 cells with the tree and the repair buffers) than on the synthesis netlist, where it
takes five to six minutes. With four times the default it passed from all four starts, so its
pending row went. Coverage, power and IR drop, which ran out of time in run 13 on the old
testbench's 45-minute build, passed as well.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - verdict
     - FAIL (coverage, gatesim, power, ir)
     - OPEN (electrical, routing, both pending)
   * - setup slack, worst mode and corner (ns)
     - 0.262
     - 0.262 (func and mbist, slow corner, ULPI output)
   * - hold slack, worst mode and corner (ns)
     - 0.093
     - 0.093 (fast corner)
   * - gate simulation
     - 16 of 20 (runs stopped)
     - 20 of 20
   * - power, workload, typical corner
     - not run
     - 81.98 mW
   * - static IR drop, VDD and VSS
     - not run
     - 0.40% and 0.36% (at most 1.6%)
   * - coverage, lines and branches
     - not run
     - 97.5% and 95.8%
   * - mutants, all modules and control logic
     - stopped
     - 26 of 30 and 16 of 20
   * - DRC
     - 0 violations
     - 0 violations
   * - LVS
     - 29 of 29
     - 29 of 29

Our own checks, which make signoff ran after the sign-off command, all passed:

::

   pass scan-shift: every chain shifts what it was given
   pass xcheck: no control output unknown over 10 us after reset
   pass ir-share: sign-off's drop of 0.40% on the workload is 0.50% at 1.25 times the higher
        load, against 2%
   pass tm2-spacing: every TopMetal2 line keeps 5 um from a wide line over long runs
   pass hold-area: 3.00% is under 10%
   pass utilization: 52.0% within 2.0 points of 52.0%
   pass outline, pad-sides, macros, halos, routing-layers, chains (lengths 1142 each)
   N/A  clock-slew: the constraints set no clock-path slew limit (every mode and corner)
   equivalence: PASS (core and top proved)
   checks failed: none

Before the own checks, ``equiv-final`` ran placement to routing again. A layout picture drawn
from outside make signoff, with the build folder named by another path, had stored the stage
sums with those paths. The stages came out the same (the routed DEF's checksum is unchanged),
and since commit ``19569c8`` the sums leave the paths out.

Later commits, on this run's layout:

- The testbench cases of ``81cdd6b`` to ``9f7c8d3`` catch five more mutants. On a clean checkout
  of ``4e3283a``, ``make ci`` gave 28 of 30 over all modules and 19 of 20 in control logic,
  coverage 97.5% of lines and 95.9% of branches, and the bench's runs 117 s in all. Gate
  simulation of the testbench of ``79fe0a1`` on this run's two netlists passed 20 of 20
  (``--only gatesim``).
- ``make check-scan-capture`` (``13984d2``, ``4e3283a``) on this run's routed netlist::

     pass scan-capture: 9136 registers in 8 chains took their D on a pulse of their own clock
          and held on the others (hb_clk, core_clk, ulpi_clk), 1494 of them changing and 544
          held by closed clock gates

- ``make checks-selftest`` on this run's layout: every own check failed on its bad inputs and
  on a missing input, and the capture check passed its good netlist.

Not checked here: equivalence covers functional mode only, the capture run reads the D pins
themselves and holds the SRAM outputs and the pins fixed, and the sign-off command's rtl check
rests 2,006 of 14,751 compare points on random cycles.
