17: Release 1.1, the flow timed on sign-off's parasitics
=========================================================

``make signoff SIGNOFF_OPTIONS=--record CPUS=4-7`` ran on a clean checkout of commit ``197e02b``,
the last commit that changes the flow, the testbench or the views. The RTL is that of release 1.0.
The run rebuilt everything from synthesis to the sealed and filled GDS and the hand-off views,
ran the sign-off command and then our own checks, and renewed ``runs/signoff.csv``. It took
88 minutes. This run signs release 1.1.

.. image:: 17_release_routed.png
   :width: 420

The routed layout, drawn from its DEF by ``flow/picture.tcl`` (Metal5 and above hidden).

::

   SIGNOFF OPEN andong_uhc (not signed off): 28 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record

   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       35 of 35 items passed
           note: 41 listed registers are not held to the mean arrival
   PASS  bench        17 of 17 items passed, 287 s
           note: the runs took 136 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          6 of 6 items passed, 1307 s
   PASS  gatesim      22 of 22 items passed, 1718 s
   PASS  mutants      2 of 2 items passed, 1751 s
           note: survivor 27 (all), survivor 28 (all), survivor 95 (control)
   PASS  lvs          29 of 29 items passed, 2150 s
   PASS  drc          3 of 3 items passed, 3890 s
           ran 863 KLayout rules, density
   PASS  goals        4 of 4 items passed
           7.25 (at most 8), 5 (at most 5), 10320 (at most 19999),
           7.3984e+06 (at most 7.3984e+06)
   OPEN  routing      5 of 6 items passed
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 1286.000 2615.000 um,
                hb_addr[0] on TopMetal2 at 105.000 817.000 um ... and 56 more [open: tool: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The one open item stands in ``signoff/pending`` with a reason that starts with 'tool:', as in
run 16. We ran the routing check again with this version of the command (1.6d) on this layout,
and it still counts the 61 bond-pad ports as nets on TopMetal2. The routing-layers item of ``make
check-floorplan`` passes in its place.

What changed since run 16
-------------------------

Parasitics. Every stage now sources ``flow/rc.tcl`` in place of the platform's RC script. It keeps
the platform's wire values per layer, takes the cut resistances from the technology LEF (20 ohms
on Via1 to Via4, where the platform's script set 2) and scales capacitance by corner as sign-off
does, 1.12 at the slow corner and 0.88 at the fast one. The routed stages extract with sign-off's
rule file and leave out the 61 port nets, as sign-off's extraction does. The ports' nets had cost
the flow most of its error: the extraction found 1.5 pF on each pad's own pin shapes, which made
the ULPI outputs 0.38 ns late in the flow's timing and nowhere else. The flow now sees 12% more
capacitance at the slow corner and 12% less at the fast one than before, so the tree and global
route stages added more hold cells (hold-cell area 2.91% against 2.56%).

Correlation. The post-route stage's worst end of every mode and corner lies within 0.021 ns of
sign-off's, against a bar of 0.073 ns (1% of the core period). Before, on run 16's layout, the
stage read 0.093 ns of setup slack where sign-off read 0.218.

Post-route hold repair. The stage repairs only the ends that fail, each with the smallest delay
cell that lifts it to 0.03 ns while setup holds. On this run's routed database with 0.15 ns more
hold uncertainty on core_clk (the broken input of the trial that
once brought 8,710 cells), nine ends failed at the fast
corner, by up to 0.037 ns. The stage added nine ``sg13g2_dlygate4sd1_1``, one for each end, routed
them with no router marker or antenna violation, and the final stage found no wiring fault. The
old stage had added 8,710 cells for a two-end miss on an earlier layout.

::

   round 1: hold repair to a margin of 0.03 ns
     u_core.u_bufmem.u_bank[6].u_sram.u_macro/A_DIN[13]           hold  -0.037 to   0.036 with 1 cells
     u_core.u_walker.u_frame_list.u_macro/A_ADDR[6]               hold  -0.034 to   0.037 with 1 cells
     ...
   hold ends repaired 9 of 9, cells added 9
   round 1: router markers 0, antenna violations 0
   after round 1: func_fast hold 0.002, no violations left

SRAM placement. The stage stops and names the SRAM when one of the 13 is missing. On a floorplan
database without the RX FIFO's SRAM it stopped with ``SRAMs not in the netlist: rx_fifo``.

LVS netlist. The hand-off LVS netlist now holds every cell whose subcircuit in the kit's CDL has
a device: the 4 pad corners and 199 pad fillers join it with their supplies, and only the fill
cells (empty subcircuits) and the bond pads (metal only) stay out. ``make views`` checks the
netlist against the GDS cell by cell (``pass lvs cells: every cell of the GDS with devices is in
the netlist with its pins connected``), and the views selftest fails that check on a netlist
without one corner, on one with a filler's vss open and on a missing one. A receiving LVS with
the kit's KLayout deck could not be shown to pass here. On the whole chip it had not finished
after 79 minutes at 29 GB and was stopped. On the pad ring alone it ends with netlists that do
not match, with or without the new cells, because of the kit's own pad cells: the deck cannot
read their CDL as shipped, and it extracts fewer rppd resistors and HV nMOS from them than the
CDL holds. The substrate resistors that the new cells carry match there: the combined ptap1 from
IOVSS and from VSS to the substrate lie within 0.2% and 1.7% of the layout's, where run 16's
netlist lacked 34% and 29% of them. The deck ran on run 16's layout, whose pad ring is that of
this run.

Mutant 109. A sign-off run of commit ``771ec62`` had counted mutant 109 (the write-back unit's
COMPUTE match stuck at 1 for ``finished_q``) as a survivor, where run 16 counted it proved
equivalent. No bench change was behind it: the mutant check on ``8987b46`` and on ``771ec62``
gave byte for byte the same table on this machine, with 109 proved equivalent, and no mutant
on either commit was caught by a time-out. The command's proof of 109 takes 11 to 15 s of its
27 s CPU limit (every other proof under 0.3 s), so on a machine about half as fast it ends
undecided. The new unit bench ``wback_token`` asserts that ``finished_q`` changes only when a
transfer item is computed and holds through the writes that read it, and it fails on an RTL copy
with the mutation (``make selftest-unit``). In this run 109 was proved equivalent again. The
SRAM model change ``d63fc54`` made the bench about 6% faster, not slower: the 331 s of that run
was the bench check's time on a slower machine, where run 16's 118 s was its runs alone.

Bench. A new run, ``traffic``, mixes asynchronous bulk queues, high-speed interrupt queues polled
in every microframe and twelve split interrupt INs on two translators, and checks every qTD and
budget against the specification. It was written to look for a stall of the write-back unit that
a unit bench found (below), and passes.

Correlation
-----------

The post-route stage's worst end of each scene on the final database (``reports/eco_ends.tsv``)
beside sign-off's, from ``make check-correlation`` after the sign-off command (ns):

::

   mode     corner check     flow sign-off    diff  verdict
   func     slow   setup    0.252    0.241  +0.011  agrees
   func     slow   hold     0.255    0.249  +0.005  agrees
   func     typ    setup    2.222    2.201  +0.021  agrees
   func     typ    hold     0.133    0.131  +0.003  agrees
   func     fast   setup    3.091    3.101  -0.009  agrees
   func     fast   hold     0.063    0.065  -0.002  agrees
   shift    slow   setup    1.525    1.531  -0.006  agrees
   shift    slow   hold     0.255    0.249  +0.005  agrees
   shift    typ    setup    3.794    3.796  -0.002  agrees
   shift    typ    hold     0.133    0.131  +0.003  agrees
   shift    fast   setup    4.871    4.881  -0.011  agrees
   shift    fast   hold     0.063    0.065  -0.002  agrees
   capture  (as shift in every corner)
   mbist    (as func in every corner)

   10 worst setup ends of func_slow                                       flow sign-off    diff
   ulpi_data[6]                                                          0.252    0.241  +0.011
   ulpi_data[4]                                                          0.310    0.304  +0.006
   ulpi_data[7]                                                          0.320    0.306  +0.014
   ulpi_data[5]                                                          0.337    0.331  +0.006
   ulpi_data[3]                                                          0.352    0.344  +0.008
   ulpi_data[2]                                                          0.370    0.373  -0.003
   ulpi_data[1]                                                          0.371    0.372  -0.000
   ulpi_data[0]                                                          0.390    0.406  -0.016
   u_core.u_bufmem.u_bank[4].u_sram.rdata[63]$_DFF_P_/D                  0.500    0.501  -0.001
   u_core.u_bufmem.u_bank[4].u_sram.rdata[52]$_DFF_P_/D                  0.515    0.511  +0.004

   10 worst hold ends of func_fast                                        flow sign-off    diff
   u_core.u_bufmem.u_bank[6].u_sram.u_macro/A_DIN[13]                    0.063    0.065  -0.002
   u_core.u_walker.u_frame_list.u_macro/A_ADDR[6]                        0.066    0.065  +0.001
   u_core.u_walker.u_frame_list.u_macro/A_DIN[17]                        0.072    0.071  +0.001
   u_core.u_walker.u_frame_list.u_macro/A_DIN[3]                         0.078    0.075  +0.003
   u_core.u_walker.u_frame_list.u_macro/A_DIN[2]                         0.080    0.078  +0.002
   u_core.u_walker.u_frame_list.u_macro/A_DIN[0]                         0.085    0.083  +0.002
   u_core.u_walker.u_frame_list.u_macro/A_DIN[19]                        0.091    0.092  -0.001
   u_core.u_walker.u_frame_list.u_macro/A_DIN[22]                        0.093    0.093  +0.000
   u_core.u_qcache.u_cache[1].u_sram.u_macro/A_DIN[59]                   0.095    0.087  +0.007
   u_core.u_walker.u_frame_list.u_macro/A_ADDR[1]                        0.102    0.103  -0.001

   pass correlation: every scene's worst end within 0.073 ns of sign-off's

What still differs is the extraction itself. The flow's extractor, run with sign-off's rule
file, finds about 2% more capacitance over the chip than sign-off's (6% more on the median net,
from a comparison of the two SPEF files of run 16's layout), and gives the same resistance within
1%. With sign-off's own SPEF files the flow's timer gives sign-off's slacks to the picosecond,
so the timer adds nothing. Below the worst ends the flow reads core paths up to 0.1 ns more
pessimistic than sign-off at the slow corner (0.057 ns on average over the 400 worst setup ends
of run 16's layout), which errs to the safe side.

Clock trees
-----------

``make clock-tree`` on the final database with this run's parasitics, one session for each
corner. Insertion delay in ns, midway between early and late arrival, with the mean over the
registers alone as sign-off takes it; slew is the largest at any clock pin, in ps. The planned
figures stand in `the plan <../doc/plan.rst>`_, Clock trees.

::

   clock     corner  sinks  macro  buffers  inverters  gates  least   mean   most   skew  port regs  port skew  limit  slew
   core_clk  slow     8163     13     2238        312     30  1.524  2.009  3.108  1.584          0          -  0.500  109.5
   core_clk  typ      8163     13     2238        312     30  0.998  1.287  2.284  1.286          0          -  0.500   68.9
   core_clk  fast     8163     13     2238        312     30  0.697  0.876  1.779  1.082          0          -  0.500   43.8
   ulpi_clk  slow      768      2      166         10      4  0.549  0.932  2.002  1.453          0          -  0.500   86.3
   ulpi_clk  typ       768      2      166         10      4  0.359  0.600  1.555  1.197          0          -  0.500   54.2
   ulpi_clk  fast      768      2      166         10      4  0.243  0.410  1.269  1.026          0          -  0.500   36.2
   hb_clk    slow      240      0        6         86      0  1.058  1.134  2.209  1.151         69      0.076  0.600   70.1
   hb_clk    typ       240      0        6         86      0  0.699  0.764  1.696  0.997         69      0.065  0.600   45.5
   hb_clk    fast      240      0        6         86      0  0.489  0.544  1.374  0.886         69      0.056  0.600   29.8
   tck       slow       50      0        4         15      0  0.771  0.824  1.851  1.080         10      1.027  1.500   52.0
   tck       typ        50      0        4         15      0  0.517  0.559  1.469  0.952         10      0.909  1.500   33.7
   tck       fast       50      0        4         15      0  0.369  0.407  1.222  0.853         10      0.815  1.500   22.8

The skew among all sinks is large by design: the SRAM clock pins are the earliest sinks (about
0.5 ns ahead of their registers) and the scan lockup latches the latest. The port registers of
hb_clk lie within 0.08 ns of their mean, and those of tck within 1.03 ns of 1.5 ns. core_clk has
no port registers in the functional mode, and the 41 ULPI port flops are clocked apart. The tree
builder now builds with inverter pairs in places (312 on core_clk), where run 16's trees had
buffers only.

Before and after
----------------

Slack of every mode and corner (ns):

::

   mode     corner  setup 16  setup 17   hold 16  hold 17
   func     slow      0.218     0.241     0.264    0.249
   func     typ       2.154     2.201     0.153    0.131
   func     fast      3.026     3.101     0.064    0.065
   shift    slow      1.422     1.531     0.264    0.249
   shift    typ       3.721     3.796     0.154    0.131
   shift    fast      4.832     4.881     0.064    0.065
   capture  slow      1.422     1.531     0.264    0.249
   capture  typ       3.721     3.796     0.153    0.131
   capture  fast      4.832     4.881     0.064    0.065
   mbist    slow      0.218     0.241     0.264    0.249
   mbist    typ       2.154     2.201     0.153    0.131
   mbist    fast      3.026     3.101     0.064    0.065

Cells after each stage, counted in the stage's DEF without fill, pad fillers, corners and bond
pads (synthesis gave 47,499 in both runs):

.. list-table::
   :header-rows: 1

   * - stage
     - run 16
     - run 17
   * - global placement and its repair
     - 58,280 (+10,781)
     - 59,037 (+11,538)
   * - scan chains
     - 57,930 (-350)
     - 58,674 (-363)
   * - detailed placement and setup repair
     - 56,719 (-1,211)
     - 57,103 (-1,571)
   * - clock trees and their repair
     - 60,279 (+3,560)
     - 61,705 (+4,602)
   * - global routing, its repair and antenna cells
     - 62,024 (+1,745)
     - 63,346 (+1,641)
   * - detailed routing, post-route repair, final
     - 62,024 (+0)
     - 63,346 (+0)

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - verdict
     - OPEN (routing, a 'tool:' row)
     - OPEN (routing, a 'tool:' row)
   * - setup slack, worst mode and corner (ns)
     - 0.218 (ulpi_data[6])
     - 0.241 (ulpi_data[6])
   * - hold slack, worst mode and corner (ns)
     - 0.064
     - 0.065
   * - post-route stage against sign-off, worst end of any scene
     - 0.125 ns apart (setup, func_slow)
     - 0.021 ns apart or less
   * - hold-cell area
     - 27,809 um2, 2.56% of cell area
     - 31,872 um2, 2.91%
   * - cell area, placed cells
     - 1,085,866 um2, 61,934
     - 1,095,555 um2, 63,256
   * - power, workload, typical corner
     - 81.98 mW (clock 19.31 mW)
     - 83.37 mW (clock 20.65 mW)
   * - wire length, vias
     - 5,972,300 um, 526,516
     - 5,977,035 um, 527,029
   * - static IR drop, VDD
     - 0.40%
     - 0.41%
   * - bench runs
     - 10, 118 s of runs
     - 11, 136 s of runs
   * - gate simulation
     - 20 of 20
     - 22 of 22
   * - mutants, all modules and control logic
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - coverage, lines and branches
     - 97.5% and 96.1%
     - 97.5% and 96.1%
   * - DRC, LVS
     - 0 violations, 29 of 29
     - 0 violations, 29 of 29
   * - die area
     - 7,398,400 um2
     - 7,398,400 um2 (goal met)

Power rose by 1.4 mW, most of it in the clock trees (1.3 mW), which came out with more cells
now that the flow times the tree's wires at the slow corner's capacitance. The sign-off record
check had compared run 16's figures with a run of ``90e65ef`` and failed one: the endpoints
under timing exceptions rose from 24,628 to 24,636. Both that run and this one are on the same
RTL and exceptions, and the scan chains, stitched by placement, end on other registers. This run
renewed ``runs/signoff.csv``.

Our own checks
--------------

``make signoff`` ran our own checks after the sign-off command:

::

   pass scan-shift: every chain shifts what it was given
   pass scan-capture: 9136 registers in 8 chains took their D on a pulse of their own clock and
        held on the others (hb_clk, core_clk, ulpi_clk), 1378 of them changing and 256 held by
        closed clock gates
   pass xcheck: no control output unknown over 10 us after reset
   pass ir-share: sign-off's drop of 0.41% on the workload is 0.51% at 1.25 times the higher
        load, against 2%
   pass tm2-spacing: every TopMetal2 line keeps 5 um from a wide line over long runs
   pass hold-area: 2.91% is under 10%
   pass utilization: 52.1% within 2.0 points of 52.0%
   pass routing-layers: signal wires on Metal1 to Metal5 only (5 layers used)
   pass outline, pad-sides, macros, halos, chains (lengths 1142 each)
   N/A  clock-slew: the constraints set no clock-path slew limit (every mode and corner)
   equivalence: PASS (core and top proved)
   pass unit benches: 20 runs (TAP, BIST, SRAM wrappers, reset synchronizer, issue unit,
        write-back unit)
   pass correlation: every scene's worst end within 0.073 ns of sign-off's
   checks failed: none

``make checks-selftest`` ran after this run in its build folder, and every own check failed on
its bad inputs and on a missing input, 39 cases in all, the new ones among them: the clock-tree
measurement on a clock cut from its tree, on parasitics cut short and on a missing database, the
correlation on one end read 0.1 ns late and on a missing file, the LVS cell check on three bad
netlists and the write-back unit bench on the RTL copy with mutant 109. ``make clock-tree`` ran
on this run's database and parasitics.

Not checked, or left
--------------------

``make model`` was not run. Equivalence covers the functional mode only. The receiving LVS of the
hand-off GDS with the kit's deck did not run to the end, as above. The bench runs took 136 s in
all, over the 40 s aim.

The SRAM placement stop was shown by hand on a copy of run 16's floorplan database, not by a
selftest. The hold repair trial above ran by hand on a copy of this run's routed database with
changed constraints.

A unit bench of the write-back unit showed that the unit drops the first of its two cache
words if the cache grants the second read three or more cycles after the first, and then waits
for ever. In the chip the cache holds the write-back read off only while the issue unit picks,
so it takes a pick in each of the two cycles after the first grant. A monitor bound into every
bench run counted no such pair, nor did the new ``traffic`` run, built to make it likely: in the
chip a pick there follows only from the packet DMA freeing one queue entry. No test fails, so
the RTL is unchanged, and the case is listed as open in the README.
