09: Equivalence of the stitched netlist in two proofs
=====================================================

The last netlist of the CI flow, the scan-stitched placement netlist
(``7_scan_chains.v``), is now proved equal to the RTL by ``make equiv`` in about half a minute.
In run 07 every job on the whole chip ran out of its budget after 13 to 21 minutes.

Cause
-----

Synthesis of ``andong_uhc`` writes no stage netlists, because logic drives the inout pins of
the pads, and without them the equivalence checker finds no relation for about 1,500
registers. ``uhc_core`` has no pads, and synthesized alone it writes its stages (46,695 cells,
9,185 registers, 12 s on four threads).

Fix
---

The proof is split at the core boundary. The flat layout netlist cannot be cut there, since its
combinational cells and the boundary nets lost their hierarchical names, so the core synthesis
takes the place of the cut:

.. list-table::
   :header-rows: 1

   * - proof
     - golden
     - candidate
   * - core
     - RTL of ``uhc_core``
     - the core synthesis, guided by its stages
   * - top
     - RTL of the top (pads, test-mode multiplexers) with the core synthesis as ``uhc_core``
     - the stitched layout netlist

Both netlists of the top proof come from the same synthesis script with the register names
kept, so the checker relates them without a search. Together the two proofs cover the layout
netlist against the RTL. Both are held to scan off and ``test_mode`` 0, as before, with the
registers free from a reset on ``rst_n`` and ``trst_n``. Only a pass of both passes the target,
and each proof has a budget of 240 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - job
     - time
     - verdict
   * - whole chip, registers free (run 07)
     - 13 to 21 min
     - inconclusive
   * - whole-chip synthesis with stages
     - 11 s
     - no stages written (the pads drive inout pins)
   * - core proof
     - 10 to 13 s
     - equivalent
   * - top proof
     - 3 to 6 s
     - equivalent
   * - top proof with registers paired one to one
     - 17 s
     - refused, the FIFO read clock gates and the scan lockup latches have no partner
   * - ``make equiv`` in a clean clone, flow through scan chains included
     - 73 s (31 s of it equivalence)
     - pass

::

   core synthesis: 13 s
   core: exit 0 after 12 s
   top: exit 0 after 6 s
   equivalence: PASS (core and top proved)

Bad netlist
-----------

One gate was changed in a copy of the stitched netlist, and the top proof was run on it:

.. list-table::
   :header-rows: 1

   * - changed gate
     - time
     - verdict
   * - NAND2 before the ``hb_ready`` register made NOR2 (``make equiv-bad``)
     - 4 s
     - not equivalent, the ``hb_ready`` register named as the suspect
   * - AND2 between ``hb_data_out[12]`` and its pad made OR2
     - 26 s
     - not equivalent at ``hb_data[12]``
   * - AND2 on the link's queue head made OR2
     - 132 s
     - inconclusive at its 150 s budget
   * - AND2 on a bank port's skid register made OR2
     - 12.7 min
     - inconclusive at its 900 s budget

The core proof was also run on the core synthesis with the same NAND2 (before ``hb_ready``)
made NOR2. It found the difference in 2 min 55 s on four threads, inside its 240 s budget.

``make equiv-bad`` runs the first case from ``tests/cases/equiv_gate.py`` and passes only when
the top proof reports a difference (35 s in all). A wrong gate deep in the core can end without
an answer rather than with a difference. That still fails ``make equiv``, but the target cannot
then say where the fault is.

Left open
---------

Scan shift and capture, and ``hb_data[15:8]`` in test mode, are not covered, because both
proofs hold ``scan_en`` and ``test_mode`` at 0. Glitches and clock-domain crossings are not
judged (``control_rule: off`` with four clocks). The core proof with a changed gate is not kept
in a make target, and it takes three of the four minutes of its budget.
