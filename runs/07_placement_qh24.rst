07: Placement of the committed design with 24 slots, checks, early sign-off and equivalence
===========================================================================================

The committed RTL with QH_SLOTS at 24 was placed from a clean copy of the repository through
``make place`` (67 s) and checked with ``make ci-place`` (11 s more).

.. image:: 07_placement.png

Figures
-------

Synthesis: 47,835 cells, 45,244 logic cells as sign-off counts them, 9,519 registers, 34 clock
gates. After detailed placement the 1,870 um core is 64.0% full.

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - worst setup
     - TNS
     - hold
     - ULPI out
     - host out
   * - func
     - 1.535
     - -3.655
     - -10.678
     - -0.668
     - 0.073
     - 0.760
   * - shift
     - 12.825
     - 1.129
     - 0
     - -0.669
     - 22.706
     - 22.735
   * - capture
     - 12.825
     - 1.129
     - 0
     - -0.668
     - 22.706
     - 26.144
   * - mbist
     - 1.535
     - -3.655
     - -10.678
     - -0.668
     - 0.073
     - 0.760

Every clock meets setup at placement in every mode. The misses in func and mbist are the scan
inputs hb_data[4], hb_data[5] and hb_data[7], whose chains start on buffer-memory registers on
core_clk (the other five start on host bus registers). The hold misses are the SRAM data pins
and the TAP inputs against the planned, not yet built, clock tree.

.. image:: 07_congestion.png

Global routing overflows by 25,595 tracks over the adjusted capacity, with 1.7% of the die above
what detailed routing can fill, in the same places as in run 05.

Checks
------

::

   PASS  constraints name existing objects
   PASS  every exception matches a path in some mode
   PASS  no endpoint is unconstrained in every mode
   PASS  every port has a delay, a bound or a constant
   PASS  SRAMs placed legally
   PASS  supplies connected
   PASS  placement legal
   7 passed, 0 failed

The early sign-off run with the project's configuration passes ``constrained`` and
``exceptions`` and fails ``sdc`` on two things that belong in the configuration, not in the
constraints: no ``[[timing.port]]`` gives the board loads (``load_ff``), and no entry gives the
port budgets in shift and capture, where the constraints keep the functional ones.

::

   fail load/func: hb_data[0], hb_data[10], hb_data[11] and 18 more: no [[timing.port]] gives load_ff (the SDC has 10000)
   fail input_delay/shift: hb_addr[0], hb_addr[10], hb_addr[11] and 31 more: no [[timing.port]] gives input_ns

With those entries added in a copy of the configuration (run 04) the same check passed.

Equivalence
-----------

The stitched netlist was not proved equal to the whole RTL. Every job ran out of its budget:

.. list-table::
   :header-rows: 1

   * - job
     - time
     - verdict
   * - registers free from a reset, golden x free
     - 21 min
     - inconclusive, no relation between the registers found
   * - the same, unset registers chosen after reset
     - 17 min
     - inconclusive
   * - synthesized netlist instead of the stitched one
     - 13 min
     - inconclusive
   * - registers free without a reset (settled)
     - 3 min
     - inconclusive
   * - registers paired by name
     - 1.5 min
     - 339 registers without a partner (unread or constant ones that synthesis removed)
   * - registers free from a reset, golden x as don't care
     - 21 min
     - inconclusive, no run in which the designs part
   * - the same, unset registers chosen after reset
     - 20 min
     - inconclusive, no run in which the designs part
   * - the don't-care job with arrays named bit by bit in the reference
     - 13 min
     - inconclusive, 3,888 registers without a partner

The reference reports values that the walker's RTL leaves open (x), which is why the don't-care
job is now the one that ``make equiv`` writes. Synthesis cannot write its stage hints for this
design (the pads drive inout pins), and without them the checker finds no relation for about
1,500 registers in its budget. On the partial RTL of run 03 the same recipe proved the stitched
netlist in 18 s.
