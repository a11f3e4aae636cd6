19: Release 1.2 signed again at its commit
==========================================

``make signoff SIGNOFF_OPTIONS=--record CPUS=4-7`` ran on a clean checkout of commit ``eed9ab6``,
release 1.2, which differs from run 18's ``7289fd6`` by documents and by the post-route stage
clearing its dont-touch marks before it writes a database. It took 109 minutes, with CI running
beside it.

::

   SIGNOFF OPEN andong_uhc (not signed off): 30 passed; open: routing;
   not applicable: rebuilt, levels, record

   PASS  frozen       7 of 7 items passed
   PASS  faults       2 of 2 items passed, 543 s
   OPEN  routing      5 of 6 items passed        (the top-layer 'tool:' item, as in run 18)
   checks failed: none

Every sign-off figure equals run 18's, and ``--record`` wrote ``runs/signoff.csv`` unchanged. The
one figure that moved is the bench's run time, 164 s against 140 s, from the machine's load. The
routed DEF, netlist and SPEF are run 18's byte for byte, so the layout pictures, the tables and
the hand-off views of `run 18 <18_release.rst>`_ stand for this run.
