20: Register clock gating, from placement to the routed layout
===============================================================

Release 1.3 gates the clocks of register groups that hold under a load enable, and lays the chip
out anew from RTL on release 1.2's outline, pads, pin order and macro placement. These trials
took each step of the RTL from synthesis to a routed layout (``make route``, ``LAYOUT=flow``), with
the power estimate on the workload's activity (``make power-estimate``, on the tree stage's
database) and the gate enables after the tree (``make gate-enables``), before the full sign-off
run of `run 21 <21_release.rst>`_. Each trial took about six minutes to route and seven more for
the estimate, on four threads.

The estimate reads well below sign-off's figure (56.40 mW against 83.40 mW for release 1.2's
RTL): the layout tool prices the scan flop's clock pin by its state-dependent power groups alone,
about two thirds of what sign-off books, and the floating host data bus toggles in sign-off's
activity but not in the simulator's. It repeats byte for byte, so it serves to compare RTL
versions and layouts, and a saving in sequential power shows at sign-off about 1.5 times larger.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 12 12 12

   * - trial
     - cells
     - setup (ns)
     - hold (ns)
     - hold cells (um2)
     - estimate (mW)
     - clock, sequential (mW)
   * - release 1.2's RTL, this flow (SRAM wrapper gates only)
     - 61,765
     - 0.285
     - 0.062
     - 31,592
     - 56.40
     - 22.64, 23.13
   * - every unit's first gating, not committed
     - 54,732
     - 0.237
     - 0.090
     - 46,871
     - 25.06
     - 9.08, 5.42
   * - cache, issue unit and walker gated
     - n/a
     - 0.338
     - 0.075
     - n/a
     - 40.80
     - n/a
   * - and the write-back unit, packet DMA, host bus unit and port responses (``2c5f1ed``)
     - 57,187
     - 0.321
     - 0.011
     - 45,955
     - 32.32
     - 12.01, 9.72
   * - and the bank channel registers, post-route hold floor (``99bfc38``)
     - 57,583
     - 0.286
     - 0.053
     - 46,608
     - 29.48
     - 11.09, 7.80

Setup and hold are the flow's post-route figures on extracted wires, at the slow and fast
corners of the worst mode.

The proof against release 1.2
-----------------------------

Every unit's first gating passed its unit benches and the chip bench, and ``make equiv-release``
(release 1.3's RTL against release 1.2's, register for register, each gate read as its group's
enable) then failed on it. The root port timer's gate and the BIST status gates were not
equivalent from reset::

   diagnosis: points that differ, with registers paired by name or behaviour (107): u_port.timer[0]:data, ...
   Verdict: NOT-EQUIVALENT (exit 1)

and those of the write-back unit, packet DMA, FIFOs and host bus registers ended undecided
(``u_wback.result``, ``u_pdma.sof_number``, ``u_tx_fifo.head``, ``u_hbu.u_regs.async_list_addr``),
each tried alone on release 1.2's RTL. Every undecided one but the FIFOs' had ``!rst_n`` as a term
of its enable. That term changes nothing, since the registers' reset is asynchronous, and without
it the proofs of the write-back unit, the packet DMA and the host bus unit pass in under 20 s. The
root port, the BIST controller and the ULPI FIFOs keep their ungated RTL in release 1.3.

Synthesis had also named 257 of the issue queue's flops after generate-block wires that copy
another entry (``g_entry[0].moved_entry``). The next values are now multiplexer outputs, and the
flops carry their registers' names again.

The mutant check
----------------

A CI run of the function checks on ``99bfc38`` (the last trial's RTL) failed on the mutants::

   FAIL  mutants      1 of 2 items passed, 2270 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model

The prover's model stopped on the host bus FIFOs' storage::

   Not mapping memory \u_core.u_hbu.u_request_fifo.storage in module \proof (write clock 1 is incompatible with other clocks).

With a gate for each entry each storage array is written on four clocks. Among the survivors were
a gate enable stuck at 1 in the cache and one in the buffer memory, which only clock the
registers more often and which the prover would have set aside. The FIFO storage went back to
its ungated RTL (``c8056da``, 196 flops, about 0.5 mW by run 19's figures), and the full sign-off
of that commit is `run 21 <21_release.rst>`_.

Gate enables
------------

Before the tree each gate's clock pin takes the planned insertion delay less its planned subtree
(0.3 ns for the gate and 0.15 ns a buffer level). After the tree, the worst enables of the last
trial at the slow corner (the same in func and mbist)::

   slack  sinks     lead  gate                                                   start
   1.240     85    0.739  u_core.u_bufmem.u_bank[0].u_channel_clock_gate.u_cell  u_core.u_bufmem.g_port[0].u_port.head_match[1]$_DFFE_PN0P_/Q
   1.252     10    0.442  u_core.u_qcache.g_slot[6].u_state_clock_gate.u_cell    u_core.u_qcache.snoop_block[1]$_DFF_PN0_/Q
   1.338     90    0.716  u_core.u_issue.g_periodic[0].g_entry[0].u_periodic_entry_clock_gate.u_cell  u_core.u_issue.last_debit_translator[1]$_DFFE_PN0P_/Q

The bank channel registers, the review's case for a long enable, keep 1.24 ns with their gate
0.74 ns ahead of the flops, so no group was dropped for timing.

Clock trees
-----------

The tree builder's log gives the reason for the small trunk buffer of release 1.1's tree::

   [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to
   the families of sg13g2_buf_1. -buf_list names other cells.

Left to itself it picks from the whole buffer family, sg13g2_buf_1 included. The tree stage now
names buf_2 to buf_16 and bounds the skew that the builder may spend (``-max_skew 0.3``). On
release 1.2's RTL, with estimated wires, core_clk's flops then spread 0.27 ns after the tree
against 0.35 ns before. The builder gives each clock gate one buffer of its own within 33 um; the
stage moves a buffer that lies farther than 20 um onto its gate (18 in the last trial).

Post-route hold
---------------

The post-route stage repaired only ends under zero, and the fourth trial left the frame-list
SRAM's data pins at 0.011 ns, closer than the flow's usual distance from sign-off's hold. Ends
under ``ECO_HOLD_FLOOR`` (0.02 ns) now count as failing and get delay cells up to
``ECO_HOLD_MARGIN`` (0.03 ns). The last trial's layout had no end under the floor.
