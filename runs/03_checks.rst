03: Placement checks and equivalence, seen to pass and to fail
==============================================================

``make ci-place`` runs the flow through global placement and the scan chains, then reads each
mode's constraints on the stitched database and checks the layout. On the partial RTL every check
but the SRAM count passed (10 of 13 SRAMs were in the RTL):

::

   PASS  constraints name existing objects
   PASS  every exception matches a path in some mode
   PASS  no endpoint is unconstrained in every mode
   PASS  every port has a delay, a bound or a constant
   FAIL  SRAMs placed legally
           10 SRAMs placed, 13 expected
   PASS  supplies connected
   PASS  placement legal
   6 passed, 1 failed

An endpoint that only a ``set_max_delay`` reaches (the over-current synchronizer) was first
reported as unconstrained. The sign-off check counts it as timed, so the check now does too.

Bad inputs
----------

Each check was run once on a broken input: a mode file with a port that does not exist, a
``set_max_delay`` between two clocks that share no path and ``ulpi_stp`` without an output
delay, and a database with one SRAM turned R90 into the west strip, another moved onto a third,
and one cell's VDD pin disconnected. Every check failed:

::

   FAIL  constraints name existing objects
           zbad: get_ports no_such_port
   FAIL  every exception matches a path in some mode
           zbad.sdc set_false_path -from [get_ports no_such_port]
           zbad.sdc set_max_delay 3.0 -from [get_clocks tck] -to [get_clocks ulpi_clk]
   FAIL  no endpoint is unconstrained in every mode
           ulpi_stp
   FAIL  every port has a delay, a bound or a constant
           zbad: output_delay ulpi_stp
   FAIL  SRAMs placed legally
           u_core.u_bufmem.u_bank\[0\].u_sram.u_macro orientation R90
           u_core.u_bufmem.u_bank\[0\].u_sram.u_macro in the west strip
           u_core.u_bufmem.u_bank\[1\].u_sram.u_macro overlaps u_core.u_bufmem.u_bank\[2\].u_sram.u_macro
   FAIL  supplies connected
           _17397_/VDD
   FAIL  placement legal
           DPL-0033
   0 passed, 7 failed

Equivalence
-----------

``make equiv`` proves the netlist written after the scan chains equal to the RTL, with scan_en
and test_mode held at 0 and the registers free from a reset. The first tries failed for the pads:
the reference writer refused an inout pin of a pad cell, black boxes cut the held test inputs
off, and a pad module that drives its inout port counted as a second driver. The pads are now
plain logic on both sides. The synthesized netlist and the stitched one passed, in 4 s and 18 s;
the stitched one with one NAND turned into a NOR failed:

::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, test_mode=0
   Verdict: NOT-EQUIVALENT (exit 1)

Glitches and crossings are not judged there (four clocks need the control rule off).
