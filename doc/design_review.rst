=============
Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it: area and pin counts against the floorplan, port and SRAM budgets across corners,
clocks, power, and the hazards of the schedule engine. Each fault that could be shown is listed
below with the case that fails, its severity, the fix now in the plan and the run that covers it.
Later changes to the architecture were reviewed the same way and are listed from DR-18 on, and
release 1.3's register clock gating from CG-1 on.

Testbench runs are named by their ``+test`` argument, and the schedule scenarios are numbered as
in `Schedule engine <schedule.rst>`_. A run or check marked "not built yet" is planned but not yet
in the repository, and one marked "not run yet" exists but has not been run. One marked "fails,
listed as open" exists and fails at present, so its case is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A ULPI output into 10 pF. The 30 mA pad takes 4.2 ns at the slow corner, and clock pad,
       branch, clock to output and pad come to 5.57 ns with OCV against 5.37 ns.
     - serious
     - The ULPI outputs are specified for 5 pF (a PHY pin on a short trace). Their flops sit
       beside the pads on a short branch from the ulpi_clk pad, and the budgets count from the
       clock pad.
     - Slow-corner timing of every ULPI output in func and mbist. A later placement of the
       committed RTL by the flow of `run 10 <../runs/10_core_side.rst>`_ (``make place``, same
       outline) keeps 0.206 ns on them. At sign-off they passed on the routed layout of
       `run 09 <../runs/09_full_route.rst>`_ (1,870 um core), and in the full sign-off of
       `run 13 <../runs/13_signoff.rst>`_ at RTL freeze, whose clocks check also keeps the ULPI port
       registers within the port skew limit.
   * - DR-02
     - A 2.4 mm die. Pad (180 um) and bond pad (70 um) use all 250 um of each side, leaving
       nothing for seal ring or core ring, and a 1,760 um pad row cannot hold 23 pads (1,840 um).
     - serious
     - Each side of the die adds a 35 um gap, 180 um of pad, a 70 um bond pad and 70 um of seal
       ring to the core. The plan derives die and pad rows from these figures.
     - Floorplan check (``make check-floorplan``), which measures the pad margins, and the outline
       derived again from the committed RTL in `run 10 <../runs/10_core_side.rst>`_.
   * - DR-03
     - A bank row of the 200 um west strip and two banks with 40 um halos all round is 1,929 um,
       more than the 1,870 um core of the first estimate.
     - serious
     - Halos are 20 um on the pinless short edges and 40 um between bank columns, so the row is
       1,849 um.
     - Floorplan check (``make check-floorplan``): macros inside the core, halos kept, no overlap.
   * - DR-04
     - A 100 um bank channel less two 40 um halos leaves 20 um of rows for 588 scan flops
       (37,300 um2) and about 450 tracks of three requestor paths.
     - serious
     - Halos are 10 um on pin edges, and each channel is sized for its registers at about 60%
       density and for its tracks (135 um of rows).
     - Global-route congestion of the channels in runs `02 <../runs/02_first_placement.rst>`_,
       `05 <../runs/05_full_placement.rst>`_ and `10 <../runs/10_core_side.rst>`_, which still
       overflow along the bank channels, and detailed routing without violations in
       `run 09 <../runs/09_full_route.rst>`_ (1,870 um core). Channel density is not reported.
   * - DR-05
     - The picker chooses a slot at cycle t-1 and reads cache0 at t while a fill word or a
       write-back token also writes cache0 at t. The hit takes six cycles or a word is lost.
     - serious
     - The issue read has fixed priority on both cache SRAMs. Fill and write-back words wait in a
       write buffer per SRAM, and a read that hits a buffered word is served from it.
     - Assertion of at most 5 cycles on every pick (``hit_to_queue`` in the issue unit), and
       testbench run ``workload``, whose figure ``hit_latency_cycles`` also checks schedule
       scenario 9 with NAKing bulk queues in a ring of nine QHs.
   * - DR-06
     - Ring H, A, B. Software unlinks B and rings the doorbell while the walker holds A.link = B,
       or while B's fill, transaction or write-back is in flight. IAA is set after the slot flush
       alone, software reuses B, and the controller then reads or writes B's old words.
     - serious
     - The doorbell acts after every earlier host write has landed. It stops asynchronous fetches
       and picks, lets fills, transactions and write-backs finish, drops the walker's
       asynchronous position and flushes the slots before IAA is set.
     - Murphi coherence model and its SKIP_DRAIN variant (``make model``), and schedule scenario 4
       in testbench run ``coherence``.
   * - DR-07
     - A full-speed interrupt IN split with S-mask uF0 and C-mask uF2 to uF4. The uF3 copy of the
       QH is read before the uF2 complete-split result is written back, so it repeats a finished
       complete-split, counts C_ERR down and overwrites the overlay.
     - serious
     - The periodic walk looks each QH address up in the slot tags first. A resident slot is
       marked for the next microframe instead of refilled, and its pick waits for the current
       microframe's write-back.
     - Murphi pipeline model and its REFILL_ON_HIT variant (``make model``), and testbench run
       ``periodic`` (schedule scenarios 7 and 8, with toggle, C_ERR and overlay checked against the
       model).
   * - DR-08
     - A start-split is checked against microframe N in N's last cycle and debited one cycle
       later against N+1's table, which wraps or over-commits the translator.
     - serious
     - Check and debit are one read-modify-write in one cycle against the table chosen by the
       pick's microframe tag, with bypass on translator and table and saturation at zero.
       Unstarted entries of the old microframe are credited back at the boundary, and periodic
       entries go ahead of asynchronous ones.
     - Murphi pipeline model with boundaries at any cycle and its NO_BUDGET_BYPASS and
       RELATIVE_TABLE variants (``make model``), and testbench run ``periodic`` with schedule
       scenario 5. Scenario 6, a pick in the last cycles of a microframe,
       is not built yet.
   * - DR-09
     - A PHY reset in mid-packet resets only the ULPI side of the TX FIFO. Its Gray pointer jumps
       by four bits, stale words go out with a good CRC, and the RX FIFO reads an occupancy of
       392.
     - serious
     - Each crossing is reset as one unit, and the core side stays held until ``link_ready``
       says the ULPI side is out of reset with its clock running. No asynchronous transaction
       waits for a port that has lost its device after the PHY reset: it is dropped with its slot
       released, so the ring stops when ASE is cleared and no stale transaction goes out later.
     - Testbench run ``resets``, with rst_n swept across a crossing and PHY reset alone and with
       rst_n. Run ``resets_traffic`` with a PHY reset after 3, 130, 261 and 398 bytes of an OUT
       packet and HCRESET and rst_n in mid-traffic, each followed by a clean OUT and IN (passes
       since the issue unit drops asynchronous entries while the port is not enabled), and run
       ``mbist`` with trst_n during a march. A PHY reset in the middle of an IN packet is not
       built yet.
   * - DR-10
     - The port is suspended and the PHY has stopped ulpi_clk. A remote wake, a Force Port Resume
       or an over-current is lost, and a host access that waits on the ULPI domain never gets
       hb_ready.
     - serious
     - Root port state, power, over-current and low-power entry and exit run on core_clk, as do
       the microframe timer and FRINDEX. No host access or HCRESET completion waits on the ULPI
       domain.
     - Testbench run ``port`` with ulpi_clk stopped in suspend: remote wake, over-current while
       resuming, and host accesses that are answered at once. The forced resume, with at least
       20 ms of K, is run ``port_resume``.
   * - DR-11
     - A BIST start over JTAG during a bulk OUT. BIST enable switches the macro clock between
       unrelated clocks, host writes during the march are lost, and the walker then follows
       march data.
     - serious
     - A start is accepted only with HCHalted set and the port disabled, and is reported as
       refused otherwise. Core and ULPI logic are held in reset during the march, ``rst_n``
       aborts it, BIST enable changes only with the macro clocks gated, and contents are
       undefined afterwards.
     - Testbench run ``mbist``: refused start while running, start after halt, rst_n abort,
       trst_n during a march, and a pass on all 13 memories. The unit bench
       (``tests/unit/run.sh``) adds a stuck cell in five of the memories and checks that each one
       alone reports the fail.
   * - DR-12
     - Walker and write-back share one bank port. Six QH words and two write-back words fill
       every eight cycles, so a QH that needs a new qTD takes ten.
     - serious
     - Write-back moves to the DMA port. The walker's port carries six QH words and two qTD
       prefetch words in every eight cycles.
     - Figure ``qh_fetch_cycles`` of testbench run ``workload``, at most 8.
   * - DR-13
     - Software unlinks a QH, or writes the frame-list entry of the next microframe, after the
       walker has prefetched that microframe, and the stale set is issued.
     - minor
     - A write to that frame-list entry or a snoop hit in the set drops the set, and the walker
       walks it again. HCCPARAMS advertises an isochronous scheduling threshold of two
       microframes, which covers the prefetch.
     - Testbench run ``periodic`` (schedule scenario 12, a frame-list write and a link write inside
       the prefetch window).
   * - DR-14
     - HCRESET leaves the operational registers alone, so USBINTR, the list addresses and
       CONFIGFLAG survive it.
     - minor
     - HCRESET resets the operational registers, but not the bus interface or its FIFOs.
     - Testbench run ``resets``, which reads every register default after rst_n and after
       HCRESET.
   * - DR-15
     - A 2.2 um TopMetal2 strap running 1.9 mm beside a 10 um ring at 3 um meets a loose wording
       of the spacing rule but breaks TM2.bR.
     - minor
     - The plan uses the kit's wording: 5 um wherever at least one line is wider than 5 um and
       they run side by side for over 50 um.
     - Own TopMetal2 spacing check on the final GDS (``make check-tm2``), seen to fail on bad inputs
       by ``make checks-selftest``.
   * - DR-16
     - SRAM data and mask pins need about 1 ns of hold at the slow corner. Fixing 1,590 pins with
       delay cells costs about 5% of cell area.
     - minor
     - The SRAM clock pins are planned to arrive about 0.5 ns ahead of their registers.
     - Hold-buffer area check after the clock tree (``make check-hold-area``), under 10%, seen to
       fail on a bad input by ``make checks-selftest``.
   * - DR-17
     - TDO launched on the falling edge of TCK and sampled on the next rising edge has 2.5 ns at a
       45% budget, less than the output pad's own delay.
     - serious
     - TDO changes on the falling edge and the tester samples it on the next falling edge. The
       constraints state that edge and the reason.
     - Testbench run ``jtag``, which counts TDO changes away from a falling edge, and sign-off
       timing of tdo, which passed on the routed layout of `run 09 <../runs/09_full_route.rst>`_
       (1,870 um core) and in the full sign-off of `run 13 <../runs/13_signoff.rst>`_.
   * - DR-18
     - Software writes a qTD token as two 16-bit halves, low half first. Between the two writes
       the bank holds Active set with the old byte count, and the walker can fetch and run the
       half-written token.
     - serious
     - The host bus unit holds a low half and commits both halves of the dword in one bank write
       when the high half arrives. A write to another dword first commits a held low half alone.
       Reads between the two halves see the staged bytes and write nothing.
     - Testbench run ``resets`` with the staging rules and byte enables,
       and in run ``coherence`` a dummy qTD whose token is written in two halves while the walker
       runs, schedule scenario 15.
   * - DR-19
     - A host write invalidates a slot while its write-back is still in flight. The walker
       refetches the QH, still with the old token, fills it again and reissues the transaction.
     - serious
     - The invalidated slot keeps its tag busy until its write-back has landed, so the walker
       cannot fill that QH again before then.
     - Murphi coherence model and its STALE_RELEASE variant (``make model``), and schedule scenarios
       1 and 15 in testbench run ``coherence``.
   * - DR-20
     - After the asynchronous doorbell the walker resumes from the QH it last held, which
       software has just removed, and follows its stale link.
     - serious
     - Before IAA is set the walker finds a resume position on the ring that is still linked.
     - Murphi coherence model and its RESUME_RULE variants (``make model``), and schedule scenarios
       2 and 3 in testbench run ``coherence``.
   * - DR-21
     - A QH whose overlay is inactive needs its six words and the four words of the next qTD,
       ten reads, so the walk misses 8 cycles per QH.
     - serious
     - The walker reads the QH's six words and only the two qTD words that hold the pointers,
       the token and buffer pointer 0, in the same eight cycles. The qTD's other buffer pointers
       are fetched when the transfer reaches their pages.
     - Figure ``qh_fetch_cycles`` of testbench run ``workload``, and schedule scenario 10 (a ring of
       fresh QHs with inactive overlays).
   * - DR-22
     - The three functional clocks pulse together in capture, so every path between domains
       relies on the tester's skew between three clock pads.
     - serious
     - Exactly one of core_clk, ulpi_clk and hb_clk pulses in each capture cycle and the other
       two are held, as stated in the mode table, the capture constraints and the chain
       description.
     - Capture-mode timing. A later placement of the committed RTL by the flow of
       `run 10 <../runs/10_core_side.rst>`_ (same outline) meets setup on every clock in every
       mode, and capture passed at sign-off on the routed layout of
       `run 09 <../runs/09_full_route.rst>`_ (1,870 um core), and again in the full sign-off of
       `run 13 <../runs/13_signoff.rst>`_. ``make check-scan-capture`` loads the chains of the
       routed netlist, pulses each clock alone once and checks that only that clock's registers
       take their data.
   * - DR-23
     - The bidirectional and three-state pads (hb_data, tdo) see the 10 pF board load plus their
       own pin capacitance, 10.25 to 10.39 pF, past the 10 pF end of every table the kit gives
       for those cells.
     - serious
     - The board may add 9.6 pF, which is 10 pF less the largest pad pin capacitance over the
       three corners (0.37 pF), rounded down. The constraints, the sign-off configuration and the
       board rules give that one figure.
     - Sign-off electrical and slack checks of `run 16 <../runs/16_closing.rst>`_. The host bus
       outputs keep about 3 ns of their 8 ns budget at the slow corner.
   * - DR-24
     - The sign-off command's top-layer item counts the 61 bond-pad ports, which the kit's
       bondpad cell draws on TopMetal2, as signal nets above Metal5.
     - moderate
     - A fault of the command, listed in ``signoff/pending`` with a reason that starts with
       'tool:'. The ports stay on their bond pads.
     - The routing-layers item of ``make check-floorplan``, which reads every signal wire of the
       routed database and passes only on Metal1 to Metal5. Its selftest adds a TopMetal1 wire
       to a routed database, which fails the item.
   * - DR-25
     - The mbist run only checked that all 13 fail bits stay clear, so a compare that always
       passes, fail bits wired to the wrong memory or a lost background would pass. Marches with
       planted faults then showed that the cache SRAMs never reported one: their wrappers took
       ``engine_rst_n``, which the BIST hold asserts.
     - serious
     - The cache SRAM wrappers take ``core_rst_n``, as the frame list's do. The SRAMs simulate
       with models of our own that wrap the kit's functional core and fault its read data when
       the testbench's fault package asks.
     - Testbench run ``mbist``: four marches, memory m faulted in march k when bit k of m + 1 is
       set, with stuck-at-0, stuck-at-1 and a neighbour bridge that only the checkerboard finds.
       Every march must give exactly the planted fail bits and the clean march's cycle count.
       Sign-off gatesim repeats it on both netlists in `run 16 <../runs/16_closing.rst>`_.
   * - DR-26
     - The rtl check paired no register of the unpacked arrays, since synthesis named them by
       element and bit and the checker's reading counts over the whole array. Five units were
       listed under ``[[retimed]]`` and 2,006 of 14,751 compare points rested on random cycles.
     - serious
     - Synthesis names array bits as the checker reads them. The ``[[retimed]]`` entry is gone.
     - Sign-off rtl check in `run 16 <../runs/16_closing.rst>`_, with every compare point proved.
   * - DR-27
     - Repair ended inside global routing, and the flow had no stage to mend what the routed
       parasitics show.
     - moderate
     - A post-route repair stage (``flow/eco.tcl``) times the extracted route in every mode at
       both corners and repairs, legalizes and routes incrementally only where an end misses
       or a limit is broken. With nothing to repair it passes the database on unchanged.
     - ``make route`` in `run 16 <../runs/16_closing.rst>`_ (no violations, database unchanged),
       and by hand on three broken inputs (a 6.55 ns core clock, a hold miss and a 0.9 ns slew
       limit), each repaired with no router marker or antenna violation.
   * - DR-28
     - Two testbench cases passed only by timing coincidence: the TX FIFO fill behind the held
       PHY bus needed the SOF first after HCRESET, and the cache write-buffer case a one-cycle
       meeting of a buffered write and an issue read.
     - moderate
     - Each case asserts what it rests on, as far as the pins and the testbench models show it.
     - Testbench runs ``errors`` (the SOF alone ahead of the hold, the hold over two microframe
       starts, and more words waiting than the FIFO holds) and ``coherence`` (the order of the
       INs that the coincidence needs; the one-cycle meeting itself is not visible at the pins).
   * - DR-29
     - Three mutants survived the sign-off mutant check: the link's port-reset synchronizer
       first stage stuck at 1, the bank 3 read-data clock gate's test enable inverted, and the
       issue unit's next-table class register without its reset. None shows at the pins.
     - minor
     - Unit benches of the reset synchronizer, the SRAM wrapper and the issue unit.
     - ``make check-unit`` (in CI), and ``make selftest-unit``, which fails each bench on an RTL
       copy with its mutation.
   * - DR-30
     - The 41 ULPI port flops hang on their own branch from the ulpi_clk pad, 0.62 ns ahead of
       the mean of the ulpi_clk tree once that tree came out 0.18 ns later, past the clocks
       check's 0.5 ns for port registers.
     - minor
     - They are listed as clocked apart for pin timing, since the ULPI budgets count from the
       clock pad.
     - Sign-off clocks check in `run 16 <../runs/16_closing.rst>`_.
   * - DR-31
     - The flow timed its repairs on the platform's RC settings, whose vias have a tenth of the
       technology LEF's resistance (2 ohms a cut on Via1 to Via4 against 20), at one
       capacitance for every corner, and extracted the port nets that sign-off leaves out. The
       post-route stage read slacks 0.1 to 0.15 ns away from sign-off's, about 2% of the core
       period.
     - serious
     - ``flow/rc.tcl`` gives every stage the platform's wire values, the LEF's cut resistances
       and sign-off's capacitance scale of each corner (1.12 slow, 0.88 fast), and extracts the
       routed wires with sign-off's rule file and without the port nets.
     - ``make check-correlation``, which sets the post-route stage's worst end of every mode and
       corner beside sign-off's and fails beyond 1% of the core period, with its selftest. The
       correlation table of `run 17 <../runs/17_release.rst>`_.
   * - DR-32
     - Once hold repair ran in the post-route stage it padded every end under the tree stage's
       margin of 0.15 ns, which most ends of the routed design sit under: a two-end hold miss
       brought 8,710 hold cells.
     - moderate
     - The stage repairs only the ends that fail, each with the smallest delay cell that lifts
       it to 0.03 ns, and reports ends repaired against cells added.
     - The broken-input trial in `run 17 <../runs/17_release.rst>`_ (0.15 ns more hold
       uncertainty on core_clk: nine failing ends, nine cells).
   * - DR-33
     - The hand-off LVS netlist left out the pad corners and fillers, whose kit netlists hold
       two substrate resistors each, so a receiving LVS failed without a hand edit.
     - moderate
     - The netlist keeps every cell whose kit subcircuit has a device, with its supply pins.
     - ``make views`` compares the netlist with the GDS cell by cell, and its selftest fails on a
       netlist without one pad corner. In `run 17 <../runs/17_release.rst>`_ the kit's deck was
       not run to the end on the whole chip. On the pad ring its substrate resistors match.
   * - DR-34
     - The run records gave slacks but no figure of the clock trees.
     - minor
     - ``make clock-tree`` measures each functional clock at each corner on the routed database
       with sign-off's parasitics. The planned figures stand in the plan's clock tree section.
     - The clock tree table of `run 17 <../runs/17_release.rst>`_.
   * - DR-35
     - The SRAM placement stage printed a warning and went on when one of the 13 SRAMs was not
       in the netlist.
     - minor
     - The stage stops and names the missing SRAM.
     - Shown once in `run 17 <../runs/17_release.rst>`_ on a floorplan database without the RX
       FIFO's SRAM.
   * - DR-36
     - A sign-off run of a later commit counted mutant 109 (the write-back unit's COMPUTE match
       stuck at 1 for ``finished_q``) as a survivor, where run 16 had counted it equivalent.
     - minor
     - No bench change was behind it. The command proves 109 equivalent in about 12 s of a 27 s
       CPU limit, and on a machine half as fast the proof ends undecided. A unit bench of the
       write-back unit asserts that ``finished_q`` changes only when a transfer item is
       computed.
     - ``make check-unit`` (in CI) and ``make selftest-unit``, which fails the bench on an RTL
       copy with the mutation. The mutant check of `run 17 <../runs/17_release.rst>`_.
   * - DR-37
     - The write-back unit took the cache's read answers in WAIT alone, which it enters when its
       second read is granted. The cache answers a read three cycles after taking it and holds
       write-back reads off while the issue unit picks, so two picks in the two cycles after the
       first grant bring the first word while the unit is still in READ. The word was dropped,
       the unit waited in WAIT for good, every slot behind it stayed BUSY and the schedule
       stopped with no Host System Error. Found by a release review of release 1.1; the unit
       bench then held ready low for one cycle at most, around the fault.
     - serious
     - The unit takes each answer when it comes, in READ as in WAIT. The schedule engine
       document's write-back section states what the cache guarantees and what the unit accepts.
     - Unit bench ``wback_token``, whose cache holds ready low for any number of cycles and stops
       a run whose unit stays in WAIT longer than the answer and one cycle: on release 1.1's RTL
       seed 1 returns word 0 of slot 39 at cycle 177 in READ and the unit stops in WAIT. Chip
       run ``wback_race``: the walker marks a slot for the next microframe in the grant cycle
       while the packet DMA frees a queue entry, so two picks follow the grant; on release 1.1's
       RTL slot 0 stops in WAIT at engine cycle 96,538. Both pass on release 1.2's RTL, and
       ``make selftest-unit`` fails both on release 1.1's write-back unit. The run record of
       `run 18 <../runs/18_release.rst>`_ gives both cases.
   * - DR-38
     - The packet DMA cut an OUT payload into 32-bit TX words from a window of two 64-bit words
       and popped one window word per last TX word. A last word that spans both window words
       left the second one behind: the next OUT sent stale bytes first, left PAYLOAD with a read
       outstanding, whose answer came back uncounted in IDLE, and a later OUT waited in PAYLOAD
       for good. Found by the handshake review below; chip runs did not reach it, since their
       buffers start on 64-byte boundaries.
     - serious
     - The window empties on the last TX word of a payload, when every read of the payload has
       been answered.
     - Unit bench ``pdma_payload`` (random alignment, lengths, page crossings and port timing;
       every TX byte checked against memory): on release 1.1's RTL seed 1 sends a stale word at
       cycle 1098 and stops in PAYLOAD at cycle 4765; it passes on release 1.2's RTL with about
       240 spanning last words a seed. ``make selftest-unit`` fails it on release 1.1's packet
       DMA.
   * - DR-39
     - The same class elsewhere: a response accepted only in a state that the requester may not
       have reached yet when it comes, or counted in one state only.
     - moderate
     - Every request and response handshake of the RTL was read for it; the table below lists
       each one and its outcome. Two faults (DR-37, DR-38) were found and fixed, and the doorbell
       over an engine reset has been mended since; the cases that are left stand in the table
       with their reasons.
     - The table below, and the tests of DR-37 and DR-38.
   * - DR-40
     - A functional fix after sign-off, made as a new layout from RTL, would move every cell
       and throw away release 1.1's signed-off placement, clock trees and routing.
     - moderate
     - Release 1.2's layout is an engineering change on release 1.1's routed layout, archived in
       ``releases/1.1`` with its sums. ``scripts/eco_cones.py`` finds the ends whose logic
       changed by simulation and by proof, copies their cones from the new synthesis down to
       nets the layout already has (each proved equal), and sweeps the gates left without a
       load; ``flow/eco_patch.tcl`` places the new cells beside their loads with every other
       cell locked and routes only the touched nets. The post-route repair then runs as in the
       flow, with the start's cells kept from resizing.
     - Sign-off's frozen check against release 1.1's layout, and its equiv and rtl checks on the
       patched netlist, in `run 18 <../runs/18_release.rst>`_; ``make equiv-final``.
   * - DR-41
     - Run 17's clock tree table gave core_clk's skew among all sinks (1.584 ns at slow), which
       mixes the SRAM clock pins, planned 0.5 ns early, with the scan lockup latches.
     - minor
     - ``make clock-tree`` also gives the skew among the flip-flops alone, which register to
       register paths see, and the plan's clock tree section plans it (core_clk at most 0.5 ns
       at slow).
     - The clock tree table of `run 18 <../runs/18_release.rst>`_. core_clk's flip-flop skew is
       1.029 ns at slow in run 17, over the plan: 38 flops of the host bus response FIFO sit
       about 0.8 ns after the rest behind a small trunk buffer. Release 1.2 keeps release 1.1's
       clock trees, so it stays open for the next layout.
   * - CG-1
     - Release 1.3 gates register clocks. An enable is checked at its gate's clock pin, which
       the gate (about 0.3 ns at slow) and the buffer after it put 0.6 to 0.8 ns ahead of the
       flops, against 0.241 ns of slack in release 1.2. Placement timed every clock pin with one
       estimated latency, so a gated group would see no lead and pass there, then fail after
       the tree.
     - serious
     - Before the tree each gate's clock pin takes the planned insertion delay less its planned
       subtree (``flow/clock_estimate.tcl``). Groups are kept or dropped on propagated timing
       after the tree.
     - The ten worst gate enables in func and mbist at the slow corner with their clock lead,
       placed and after the tree (``make gate-enables``), in `run 20 <../runs/20_gating.rst>`_,
       and sign-off's slack check in `run 21 <../runs/21_release.rst>`_.
   * - CG-2
     - The only gate cell has drive 1. Straight into eight scan flops and their wire (about
       36 fF) it gives about 155 ps of slew at typical, over the 150 ps clock-pin limit, and
       about 0.3 ns more delay than a leaf buffer. A tree built without balancing behind the
       gates would leave the gated flops late and fail the 0.5 ns flip-flop skew.
     - serious
     - Each gate drives one buffer beside it, which the builder sizes for the subtree; the
       tree stage moves a buffer onto its gate where the builder left it farther than 20 um.
       The builder balances the branches behind gates against the rest, takes buf_2 to buf_16
       only and bounds skew.
     - ``make clock-tree`` (flip-flop skew per clock and corner) and ``make check-clock-slew``,
       sign-off's clocks check and ``make check-hold-area`` in `run 21 <../runs/21_release.rst>`_.
   * - CG-3
     - The host bus output registers (``hb_data_out``, ``hb_data_oe``) load only on a bus read
       and its acknowledge, so a gating rule by duty alone would gate them. One drive-1 gate
       over 16 pads along 1.8 mm of the south edge takes about 0.9 ns at slow, past the 0.6 ns
       port register window around hb_clk's mean arrival.
     - serious
     - No register on a timed port path is gated (the ULPI port flops, the 69 hb_clk port
       registers and the JTAG port registers), nor a synchronizer, the TAP or a lockup latch.
     - Sign-off's clocks check (port registers within their window) and the clock tree table's
       port register skew in `run 21 <../runs/21_release.rst>`_.
   * - CG-4
     - A gate's enable that misses one term passes every netlist-to-RTL check, because the
       netlist equals the faulty RTL. For example a budget table entry of the issue unit changes
       on a debit, at the microframe boundary, on a re-walk and when the schedule stops; an
       enable without the re-walk keeps a dropped walk's debits, and valid splits are refused.
     - serious
     - Release 1.3's RTL is proved equal to release 1.2's register for register, each gate read
       as its group's load enable (``make equiv-release``).
     - ``make equiv-release`` passes, and ``make selftest-equiv-release`` sees it fail on the
       budget table gate without its re-walk term. On the first gating it found the root port
       timer's and the BIST status gates not equivalent, which every bench had passed, and those
       groups stay ungated (`run 20 <../runs/20_gating.rst>`_).
   * - CG-5
     - Gates low in the tree stop only their own leaf nets. About 1,500 of core_clk's tree cells
       sit above the leaves and keep switching, so a fixed 40% cut of the clock figure is out
       of reach, and one figure for clock power cannot show where the saving comes from.
     - serious
     - The plan's Power section splits release 1.2's clock figure into the leaf nets of the
       candidate groups and the rest (``make power-split``) and sets the clock aim from that
       before any RTL change; the 15% total is carried mostly by sequential power.
     - The split in the plan from run 19's sign-off power, and the before and after table by
       group and unit in `run 21 <../runs/21_release.rst>`_.
   * - CG-6
     - The plan said that release 1.2 clocks every flop in every cycle, but the SRAM read-data
       flops already sit behind the wrappers' 34 gates (800 flops in the netlist). It expected scan shift to become the
       higher IR load, while run 13 measured 40.70 mW in shift against 64.79 mW on the
       workload's core rail. Its choice rule weighed a group's full clock power, not (1 - duty)
       of it.
     - minor
     - Wording corrected. The IR share follows whichever load is higher, and the choice rule
       uses (1 - duty).
     - The plan's gating table, and ``make check-ir-share`` in `run 21 <../runs/21_release.rst>`_.

Request and response handshakes
===============================

Each handshake of the RTL in which a unit asks another for data, an acknowledge or a
completion, read for DR-39. A handshake is safe where the requester can take the answer in
every state it can be in when the answer comes, or where the answer is a held valid that waits
for a ready.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - handshake
     - what the responder guarantees, and where the requester takes it
     - outcome
   * - walker reads of buffer memory
     - In request order per port, five cycles after the accept at the earliest, no upper bound.
       The walker routes each answer through its order queue in every state.
     - safe
   * - packet DMA reads of buffer memory (OUT payload)
     - In request order, five cycles at the earliest. The payload counters counted answers in
       every state but IDLE.
     - fault, DR-38
   * - host bus reads of buffer memory
     - As above. ACCESS_READ waits for the answer, one read at a time.
     - safe
   * - issue unit's cache read
     - Fixed priority, words exactly three cycles after the pick; taken by pipeline stage 3,
       which is a shift register.
     - safe
   * - write-back unit's cache reads
     - Three cycles after each grant; ready low for any number of cycles while the issue unit
       picks. Taken in WAIT alone.
     - fault, DR-37
   * - cache writes of the write-back unit and the walker
     - Held valid until ready.
     - safe
   * - write-back done, fill, mark and page commands to the cache
     - Applied in the cycle they come; the walker samples the combinational answers in the
       same cycle.
     - safe
   * - cache look-up and allocation
     - Registered answer one cycle after the tag; the launch waits until the registered address
       is its own.
     - safe
   * - page request, write-back unit to walker
     - Held valid until ready.
     - safe
   * - transaction, issue unit to packet DMA; result, packet DMA to write-back unit
     - Held valid until ready; the accepting edge captures the fields.
     - safe
   * - result taken, write-back unit to issue unit
     - One-cycle pulse, taken in any state; a take in the same cycle belongs to the next
       transaction.
     - safe
   * - write-back memory writes through the packet DMA
     - Held valid until ready; writes have no answer.
     - safe
   * - doorbell, registers to walker
     - The walker answers with IAA once the asynchronous side has drained; the request clears
       on IAA in any state.
     - safe
   * - frame list reads, host bus unit and walker
     - Ready always high, data exactly three cycles later; each requester waits in a state that
       only the answer ends.
     - safe
   * - TX FIFO, packet DMA and sequencer
     - Valid and ready. The sequencer starts a packet once enough words are in and counts on the
       DMA keeping ahead; an underrun ends the packet with an error that the schedule retries.
     - safe (a rate assumption, reported when broken)
   * - RX FIFO, sequencer to packet DMA
     - One status word per transaction on every path; the DMA reads groups in COLLECT.
     - safe
   * - pin stage pulses, sequencer to link
     - One-cycle pulses, the earliest two cycles after the last byte; SENT is entered the cycle
       after it.
     - safe
   * - PHY register read and USB response
     - Answer windows with time-outs; a late answer repeats the access or counts as a time-out
       as USB's rules say.
     - safe
   * - PHY register request, root port to link
     - Toggle handshake. Each requesting state moves on at the acknowledge whether or not it
       has sent its own request, so after a power-off with a request in flight INIT_OTG takes
       the old acknowledge and INIT_FUNCTION's write is lost.
     - latent, left: INIT_CHECK reads the register back and retries from INIT_OTG on a wrong
       value, so the port ends as intended
   * - line state snapshot, link to root port; link ready to reset controller
     - Toggle handshake and synchronised flag, taken in every state.
     - safe
   * - ULPI FIFO read-ahead
     - SRAM data three read-clock cycles after the issue, in step with the stage register.
     - safe
   * - host bus access, pin side to core side
     - One response per read, in order; BUS_READ waits for it, one read at a time.
     - safe
   * - register read
     - Data registered one cycle after the read, taken on the same delayed strobe.
     - safe
   * - memory BIST compare and start, status hold
     - Compare delayed by the read pipeline; start taken by toggle in every state; the status
       stops within three core cycles, read two TCK cycles after the hold.
     - safe
   * - reads in flight over an engine reset
     - Reads to buffer memory come back after the engine enters reset; the shortest engine
       reset, HCRESET's 32 cycles, outlasts them. The packet DMA's assertions are disabled in
       reset, since such an answer pops its emptied order queue.
     - safe by that margin
   * - doorbell over an engine reset
     - The walker forgets a doorbell when the engine is reset. The registers see the engine's
       reset as a level from the same flop, take no doorbell while it is asserted and drop an
       unanswered request in the cycle it asserts, so USBCMD.IAAD clears with no IAA and the
       next doorbell is answered. The ``doorbell_irq`` part of testbench run ``resets`` rings
       during the BIST hold, before a PHY reset and at three points within one.
     - safe
