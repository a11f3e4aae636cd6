18: Release 1.2, an engineering change on release 1.1's layout
==============================================================

``make signoff SIGNOFF_OPTIONS=--record CPUS=4-7`` ran on a clean checkout of commit ``7289fd6``,
the last commit that changes the RTL, the testbench, the flow or the sign-off configuration. It
synthesised the new RTL, laid it out through placement as CI does, and built the layout as an
engineering change on release 1.1's routed layout: the patch stage, the post-route repair, the
final stage, the sealed and filled GDS and the hand-off views. Then it ran the sign-off command
and our own checks, and renewed ``runs/signoff.csv``. It took 98 minutes. This run signs
release 1.2's design; release 1.2 is commit ``eed9ab6``, which clears the post-route stage's
dont-touch marks from the saved database and rebuilds this run's layout byte for byte (Own checks,
below).

.. image:: 18_release_routed.png
   :width: 420

The routed layout, drawn from its DEF by ``flow/picture.tcl`` (Metal5 and above hidden). It looks
as release 1.1's: the change lies in a few hundred cells, shown below.

::

   SIGNOFF OPEN andong_uhc (not signed off): 30 passed; open: routing;
   not applicable: rebuilt, levels, record

   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       35 of 35 items passed
           note: 41 listed registers are not held to the mean arrival
   PASS  bench        18 of 18 items passed, 269 s
           note: the runs took 140 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       7 of 7 items passed, 282 s
           note: placement: frozen.except allows 543 changes
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  rtl          6 of 6 items passed, 1337 s
   PASS  gatesim      24 of 24 items passed, 1743 s
   PASS  mutants      2 of 2 items passed, 1824 s
           note: survivor 27 (all), survivor 28 (all), survivor 95 (control)
           note: control: set aside by rule, without proof, and redrawn: 96, 109
   PASS  lvs          29 of 29 items passed, 1782 s
   PASS  drc          3 of 3 items passed, 3651 s
   PASS  goals        4 of 4 items passed
   PASS  faults       2 of 2 items passed, 474 s
           wback_read_wait: caught by bench:run/test=wback_race (transfers still active after 2 ms)
           pdma_window_pop: caught by bench:run/test=traffic (device 2 ep 1 OUT: byte 192 is 27, expected 09)
   OPEN  routing      5 of 6 items passed
           fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 1286.000 2615.000 um,
                hb_addr[0] on TopMetal2 at 105.000 817.000 um ... [open: tool: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The one open item is the same as in runs 16 and 17: ``signoff/pending`` lists it with a reason
that starts with 'tool:'. This version of the command (1.6d) still counts the 61 bond-pad ports
as nets on TopMetal2, and the routing-layers item of ``make check-floorplan`` passes in its place.

The two faults
--------------

Both faults can leave the schedule engine waiting for good, and no run of release 1.1 reached
either. Each now has a test that fails on release 1.1's RTL and passes on release 1.2's, and
each is also a sign-off fault (``tests/faults``): a copy of the project with release 1.1's line
put back must fail the chip bench, and both do.

The write-back unit (DR-37). The unit bench ``wback_token`` now lets the cache hold ready low for
any number of cycles, as the schedule engine document allows, and stops a run whose unit stays
in WAIT longer than the cache's three-cycle answer and one cycle. On release 1.1's write-back
unit::

   ERROR the unit waits in WAIT for 5 cycles with 1 of 2 words, longer than the cache's 3-cycle answer and one
     word 0 of slot 39 returned at cycle 177 in state READ
     word 1 of slot 39 returned at cycle 180 in state WAIT
     stopped at cycle 182 in state WAIT, slot 39
   FIGURE reads 1 with two or more cycles between their grants, 28 runs of ready low, seed 1

(seed 2 stops the same way at cycle 318). On release 1.2's unit both seeds run their million
cycles, each with about 6,300 reads whose grants lie two or more cycles apart. The chip run
``wback_race`` reaches the case from the pins: six high-speed interrupt INs in the even
microframes keep the periodic queue full, and the walk of the next microframe marks two odd QHs
about 190 cycles after the microframe starts, when the first even result comes. The packet DMA
then frees a queue entry one cycle after the write-back unit's first cache grant, and the
walker's mark makes an odd QH eligible a cycle later, so two picks follow the grant. In the unit
build of the chip bench with the write-back monitor bound in (``make check-unit``), release 1.1's
unit stops::

   write-back read of slot 0 held: first grant at engine cycle 96530, second 3 cycles later
   write-back unit of slot 0 still in WAIT at engine cycle 96538, 5 cycles after its second cache read was granted, with 1 of 2 words counted

Seeds 1 to 8 all stop within the first two even microframes. In the sign-off bench, which has
no monitor, the same run fails with ``wback_race: transfers still active`` (the sign-off fault
``wback_read_wait``). On release 1.2 it retires its 48 qTDs with two such reads.

The packet DMA (DR-38), found by reading every handshake of the RTL for the same class. The unit
bench ``pdma_payload`` checks every TX payload byte against memory with random alignment,
lengths, page crossings and port timing. On release 1.1's packet DMA, seed 1::

   cycle 1098 ERROR back in IDLE after a transaction from 3fe9, 16 bytes, with 1 payload words left over and 0 reads outstanding
   cycle 1116 ERROR payload byte 0 of a transaction from 1a48, 24 bytes: 8a, memory holds c0
   ...
   cycle 9765 ERROR no progress for 5000 cycles in state PAYLOAD, 1 payload words held, 1 reads counted outstanding, 0 reads at the memory, 4 of 12 bytes sent

On release 1.2 both seeds pass, with 248 and 229 payloads whose last word spans two memory
words. The chip run ``traffic`` now starts its bulk OUT buffers at byte offsets 5, 2, 7 and 3,
so that 10 of its 16 OUT packets end in such a word; on release 1.1's packet DMA it fails with
``device 2 ep 1 OUT: byte 192 is 27, expected 09`` (the sign-off fault ``pdma_window_pop``).

The engineering change
----------------------

The start is release 1.1's routed DEF, unpacked from ``releases/1.1`` and checked against its
sum, which is the one that run 17's sign-off report gives for its layout. A changed archive and a
changed file each stopped the unpacking (``FAIL: release files differ from their sums``).

The patch stage (``reports/eco_cones.txt`` and ``reports/eco_patch.txt``)::

   ends compared: 31336, changed: 220, of which 2 found by the proof alone, with equal signatures
   layout nets proved equal to the new synthesis's and taken: 382 (31510 proofs)
   cells added 526, removed 543; nets removed 543
   nets touched 1167, wires removed and routed again 439
   legalization moved new cells by 4.1 um on average, 22.9 um at most
   router markers 0, antenna violations 0

The 220 ends are 218 data inputs of the write-back unit's read registers (``endpoint``,
``transfer``, ``address``, ``next_transfer`` and ``read_received``) and the two bits of the packet
DMA's ``window_count``. The simulation missed the second pair, whose new term needs a last TX word
in PAYLOAD with the TX FIFO ready, and the z3 proof found them. The copied cones are the
registers' load multiplexers and their enables (111 ``a22oi``, 113 ``o21ai``, 132 ``inv_1``, 98
``nand2`` and the rest), and the swept gates are the old ones with their repair buffers.

.. image:: 18_release_eco_cells.png
   :width: 420

``make eco-picture``: the patch's cells red, the post-route repair's orange and the removed cells
blue, over the start's cells in grey and the SRAMs in dark grey, in the window that holds them
(the cache SRAMs on the right).

The post-route repair found the copied enables with their synthesis fanout (-5.6 ns at the slow
corner, 147 ends) and mended them in one round, with 96 buffers and inverters and 22 of the
patch's cells resized. The start's cells are kept from resizing in this stage: in a first trial
four start cells that the repair widened were moved by legalization, and the frozen check failed
on them.

Sign-off's frozen check against release 1.1's layout (ports, pins, pin order, outline, clock
trees and placement, with the 543 swept cells under except)::

   cells_added 622, cells_removed 543, cells_resized 0, cells_moved 0, nets_rerouted 1937

Of the 1,937 nets, 622 are new, 543 went with the swept cells and 443 had their pins changed.
The other 330 kept their pins, and the router moved their wires (23 of them clock nets, where new
routes crossed): the patch stage removed only the wires of the touched nets, but the detailed
router rips up neighbours to clear its markers. A trial with no global-route adjustment moved 283
in place of 313 in the patch stage, so the global router's overflow is not the main cause.

The change adds no register, so no cell joins a scan chain and the chain description is release
1.1's, unpacked with the layout. ``make check-scan-shift`` and ``make check-scan-capture`` shift
and capture through the eight chains of 1,142 registers on the patched netlist.

Before and after
----------------

Sign-off's figures of run 17 (release 1.1) and this run, and the own checks' (ns, mW, um):

::

   figure                                 run 17     run 18     change
   func slow setup                         0.241      0.241     +0.000
   func slow hold                          0.249      0.246     -0.004
   func typ setup                          2.201      2.201     +0.000
   func typ hold                           0.131      0.128     -0.003
   func fast setup                         3.101      3.101     +0.000
   func fast hold                          0.065      0.063     -0.001
   shift slow setup                        1.531      1.531     +0.000
   shift slow hold                         0.249      0.246     -0.004
   shift typ setup                         3.796      3.796     +0.000
   shift typ hold                          0.131      0.128     -0.003
   shift fast setup                        4.881      4.881     +0.000
   shift fast hold                         0.065      0.063     -0.001
   capture slow setup                      1.531      1.531     +0.000
   capture slow hold                       0.249      0.246     -0.004
   capture typ setup                       3.796      3.796     +0.000
   capture typ hold                        0.131      0.128     -0.003
   capture fast setup                      4.881      4.881     +0.000
   capture fast hold                       0.065      0.063     -0.001
   mbist slow setup                        0.241      0.241     +0.000
   mbist slow hold                         0.249      0.246     -0.004
   mbist typ setup                         2.201      2.201     +0.000
   mbist typ hold                          0.131      0.128     -0.003
   mbist fast setup                        3.101      3.101     +0.000
   mbist fast hold                         0.065      0.063     -0.001
   power, workload (typ)                   83.37      83.40      +0.03
   clock power                             20.65      20.68      +0.03
   wire length                           5977035    6064334     +87300
   vias                                   527029     530767      +3738
   placed cells                            63256      63335        +79
   cell area                             1095555    1096297       +742
   IR drop VDD, %                          0.408      0.412     +0.004
   hold-cell area, %                        2.91       2.91      +0.00

Setup is unchanged in every scene: the worst ends are the ULPI outputs and the SRAM read paths,
which the change does not touch. Hold lost up to 4 ps; the worst end at the fast corner is now the
frame list SRAM's address input A_ADDR[6] (0.063 ns, 0.065 in run 17), which the change does not
touch either. The router moved the wires of 23 clock nets (above), and core_clk's mean arrival
moved by 3 ps at the slow corner (clock trees below), which is of that size. The hold-cell area is
the same: the repair ran design and setup repair only and added no hold cell. The wire length grew
by 87 mm (1.5%): each new cell goes to the mean of all the cells it connects to, the copied
enables' many loads included, so the cones sit west of the gates they replace (picture above).

Correlation
-----------

The post-route stage's worst end of each scene on the final database beside sign-off's, from
``make check-correlation`` after the sign-off command (ns). The table holds within 1% of the period
after the patch and its repair, as it did for run 17:

::

   mode     corner check     flow sign-off    diff  verdict
   --------------------------------------------------------
   func     slow   setup    0.252    0.241  +0.011  agrees
   func     slow   hold     0.251    0.246  +0.005  agrees
   func     typ    setup    2.222    2.201  +0.021  agrees
   func     typ    hold     0.131    0.128  +0.003  agrees
   func     fast   setup    3.091    3.101  -0.009  agrees
   func     fast   hold     0.063    0.063  -0.000  agrees
   shift    slow   setup    1.525    1.531  -0.006  agrees
   shift    slow   hold     0.251    0.246  +0.005  agrees
   shift    typ    setup    3.794    3.796  -0.002  agrees
   shift    typ    hold     0.131    0.128  +0.003  agrees
   shift    fast   setup    4.871    4.881  -0.011  agrees
   shift    fast   hold     0.063    0.063  -0.000  agrees
   capture  slow   setup    1.525    1.531  -0.006  agrees
   capture  slow   hold     0.251    0.246  +0.005  agrees
   capture  typ    setup    3.794    3.796  -0.002  agrees
   capture  typ    hold     0.131    0.128  +0.003  agrees
   capture  fast   setup    4.871    4.881  -0.011  agrees
   capture  fast   hold     0.063    0.063  -0.000  agrees
   mbist    slow   setup    0.252    0.241  +0.011  agrees
   mbist    slow   hold     0.251    0.246  +0.005  agrees
   mbist    typ    setup    2.222    2.201  +0.021  agrees
   mbist    typ    hold     0.131    0.128  +0.003  agrees
   mbist    fast   setup    3.091    3.101  -0.009  agrees

   pass correlation: every scene's worst end within 0.073 ns of sign-off's

Clock trees
-----------

``make clock-tree`` on the final database with this run's parasitics. The trees are release
1.1's; the arrivals moved by a few ps where the router moved trunk wires.

::

   clock     corner           sinks  macro  buffers  inverters  gates  least   mean   most   skew  port regs  port skew  limit  slew ps
   core_clk  slow_1p08V_125C   8163     13     2238        312     30  1.525  2.012  3.112  1.587          0          -  0.500    109.5
   core_clk  typ_1p20V_25C     8163     13     2238        312     30  0.999  1.289  2.286  1.287          0          -  0.500     68.9
   core_clk  fast_1p32V_m40C   8163     13     2238        312     30  0.697  0.877  1.780  1.083          0          -  0.500     43.8
   ulpi_clk  slow_1p08V_125C    768      2      166         10      4  0.549  0.932  2.002  1.453          0          -  0.500     86.3
   ulpi_clk  typ_1p20V_25C      768      2      166         10      4  0.359  0.600  1.555  1.197          0          -  0.500     54.2
   ulpi_clk  fast_1p32V_m40C    768      2      166         10      4  0.243  0.410  1.269  1.026          0          -  0.500     36.2
   hb_clk    slow_1p08V_125C    240      0        6         86      0  1.058  1.134  2.209  1.151         69      0.076  0.600     70.1
   hb_clk    typ_1p20V_25C      240      0        6         86      0  0.699  0.764  1.696  0.997         69      0.065  0.600     45.5
   hb_clk    fast_1p32V_m40C    240      0        6         86      0  0.489  0.544  1.374  0.886         69      0.056  0.600     29.8
   tck       slow_1p08V_125C     50      0        4         15      0  0.771  0.824  1.851  1.080         10      1.027  1.500     52.0
   tck       typ_1p20V_25C       50      0        4         15      0  0.517  0.559  1.469  0.952         10      0.909  1.500     33.7
   tck       fast_1p32V_m40C     50      0        4         15      0  0.369  0.407  1.222  0.853         10      0.815  1.500     22.8

   Insertion delay in ns at each sink's active edge, midway between early and late arrival.
   least, most and skew take every register and macro clock pin; mean takes the registers alone,
   as sign-off does, and port skew is the farthest port register from that mean.
   Slew is the largest at any sink, in ps.

   Flip-flops alone

   clock     corner           flops  latches  least   most   skew  all sinks
   core_clk  slow_1p08V_125C   8140       10  1.858  2.886  1.029      1.587
   core_clk  typ_1p20V_25C     8140       10  1.200  1.789  0.588      1.287
   core_clk  fast_1p32V_m40C   8140       10  0.829  1.156  0.327      1.083
   ulpi_clk  slow_1p08V_125C    764        2  0.549  1.016  0.467      1.453
   ulpi_clk  typ_1p20V_25C      764        2  0.359  0.658  0.300      1.197
   ulpi_clk  fast_1p32V_m40C    764        2  0.243  0.460  0.217      1.026
   hb_clk    slow_1p08V_125C    232        8  1.058  1.159  0.101      1.151
   hb_clk    typ_1p20V_25C      232        8  0.699  0.766  0.067      0.997
   hb_clk    fast_1p32V_m40C    232        8  0.489  0.531  0.042      0.886
   tck       slow_1p08V_125C     50        0  0.771  1.851  1.080      1.080
   tck       typ_1p20V_25C       50        0  0.517  1.469  0.952      0.952
   tck       fast_1p32V_m40C     50        0  0.369  1.222  0.853      0.853

   least, most and skew take the flip-flop clock pins alone, which register-to-register setup and
   hold see. The SRAM clock pins and the latches (scan lockups) are left out, and all sinks repeats
   the skew above.

The planned flip-flop skew at the slow corner (`the plan <../doc/plan.rst>`_, Clock trees) holds
for ulpi_clk (0.467 ns against about 0.6) and hb_clk (0.101 against 0.4), and tck has no budget.
core_clk misses it: 1.029 ns against 0.5. Its flip-flops lie between 1.86 and 2.3 ns but for 38 of
the host bus response FIFO and its synchronisers, which sit about 0.8 ns later behind a
``sg13g2_buf_1`` in the trunk that drives a ``buf_16``. Release 1.2 keeps release 1.1's trees, so
this stays open for the next layout.

Own checks
----------

``make checks`` after the sign-off command, on this run's build: every check passes
(``checks failed: none``)::

   pass scan-shift: every chain shifts what it was given (2300 bits through 8 chains of 1142)
   pass scan-capture: 9136 registers in 8 chains took their D on a pulse of their own clock and held on the others
   pass xcheck: no control output unknown over 10 us after reset
   pass ir-share: sign-off's drop of 0.41% on the workload is 0.52% at 1.25 times the higher load, against 2%
   pass tm2-spacing: every TopMetal2 line keeps 5 um from a wide line over long runs
   pass hold-area: 2.91% is under 10%
   pass utilization: 51.7% within 2.0 points of 52.0%
   pass chains: chain lengths within 2% (1142 1142 1142 1142 1142 1142 1142 1142)
   pass routing-layers: signal wires on Metal1 to Metal5 only (5 layers used)
   equivalence: PASS (core and top proved)
   pass wback_race (chip bench with the write-back monitor)  FIGURE wback_held_reads 2
   pass correlation: every scene's worst end within 0.073 ns of sign-off's

The utilization and floorplan checks read the flow's placement of the new RTL, which make signoff
still builds (51.7%); the layout itself keeps release 1.1's placement, whose utilisation sign-off
gives as 56.3% with the repair buffers.

``make checks-selftest`` on the same build: 39 cases failed their bad inputs as they should, and
``selftest-clock-tree`` stopped before its first case. Its bad input cuts a pad's clock net in a
copy of the final database, and the post-route stage had left its dont-touch marks on every start
cell there (``ODB-0370 Attempt to disconnect term p2c of dont_touch instance u_pad_tck``). Commit
``eed9ab6`` clears the marks before each database is written. On it the post-route and final
stages rebuilt this run's routed DEF, netlist, SPEF and worst-end table byte for byte, ``make
checks`` passed again (``checks failed: none``), and ``make checks-selftest`` failed all 43 cases
on their bad inputs (``selftests failed: none``).

Hand-off views
--------------

``make views`` rebuilt every view from the patched layout (`integration notes
<../doc/integration.rst>`_): the GDS, the LEF abstract, Liberty by corner, SDC by mode, the
routed and LVS netlists, SPEF by corner, the chain description (release 1.1's) and the bond-pad
list.
