11: First full sign-off run on the routed layout
================================================

The sign-off command was started in full (``signoff run signoff/andong_uhc.toml -j 6``) on the
routed, sealed and filled layout of run 09 (2,010 um core, placement of the committed RTL). It did
not finish. It was stopped while the gate-level simulation of the testbench on the final netlist
was still compiling after 25 minutes, and DRC, LVS, power, IR drop and timing had not reported.
What it reported before then:

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   ERROR rtl          yosys exited with 1: final.v: ERROR: Cannot add cell `\ulpi_port_clock_0'
                      because a signal with the same name was already created
   ERROR structure    (the same)
   ERROR crossings    (the same)
   ERROR equiv        (the same)
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed

The four netlist checks could not read the final netlist, because the clock-tree stage named the
buffers of the ULPI port branch after the nets they drive. ``flow/cts.tcl`` now names them apart
(``ulpi_port_clock_buffer_N``). The layout was routed again from the same placement with that
fix, and ``--only structure,crossings`` on it gives:

::

   PASS  structure    7 of 7 items passed, 20 s
           note: latches that are listed: 20
   FAIL  crossings    3 of 6 items passed, 31 s
           fail unlisted/func: 4947 crossings with no [[crossing]] entry: port_ovc_n
                (asynchronous) to u_core.u_port.u_overcurrent_sync.first_stage (core_clk), ...

The crossings check needs a ``[[crossing]]`` entry with its scheme and reason for each
synchronizer, reset synchronizer, Gray-coded FIFO pointer and held status word. The check's own
drafts list them, with two of unknown scheme: the two-port SRAM's BIST read of port A data into a
core_clk register, and the BIST status words read by the TAP under its status hold. Those entries
are the next work, and the row stays in ``signoff/pending``.

Not run to the end: rtl, equiv, bench on netlists (gatesim), coverage, mutants, power, IR drop,
routing, DRC, LVS, timing at every corner in every mode. The routed timing from
``--only slack,electrical`` is in run 09.
