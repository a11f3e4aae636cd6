04: Early sign-off of the constraints on the placed design
==========================================================

The sign-off command's early run reads each mode's constraints on a placed DEF (``make
early-def``) with ideal clocks. It ran on the partial RTL with a configuration kept in build/
(the four modes and their SDC files, the three SRAMs, the pad Liberty of each corner, the pad
pins under ``[[timing.macro_pin]]``), since the project's configuration did not exist yet.

The first run failed in three checks. Without the pads' Liberty no clock passed its pad, so
4,707 clock pins had no clock and 24 of 44 exceptions matched no path. The other findings were
about the specification's limits rather than the constraints:

::

   fail driver/func: core_clk, hb_addr[0], hb_addr[10] and 26 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
   fail load/func: hb_data[0], hb_data[10], hb_data[11] and 18 more: no [[timing.port]] gives load_ff (the SDC has 10000)
   fail input_delay/shift: hb_addr[0], hb_addr[10], hb_addr[11] and 31 more: no [[timing.port]] gives input_ns

The check takes an input slew in place of a driving cell at a pad, so every input now has a
1 ns edge. The configuration then gave the board loads (``load_ff`` 5000 on the ULPI outputs,
10000 on the others) and the same port budgets in shift and capture as in func. The second run:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  33 of 33 items passed, 57 s
   PASS  sdc          41 of 41 items passed, 57 s
   PASS  exceptions   3 of 3 items passed, 57 s
   SIGNOFF PARTIAL andong_uhc (not signed off): 4 passed; not applicable: placement; ...

The early run judges no slack, so the scan input into a chain head on core_clk (run 02) is not
seen here.
