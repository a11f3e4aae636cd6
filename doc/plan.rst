==========
Andong-UHC
==========

Andong-UHC is a single-port USB 2.0 EHCI host controller chip in IHP SG13G2. It replaces an
older host controller on industrial control boards. A microcontroller writes queue heads (QH),
transfer descriptors (qTD), the periodic frame list and payload into the chip's own 16 KB buffer
memory over a 16-bit synchronous bus, and programs the EHCI registers. Each microframe the
controller walks that schedule, issues the transactions and split transactions through an
external ULPI PHY to one root port, and writes the results back into the descriptors. The root
port fans out through high-speed hubs whose transaction translators serve full- and low-speed
devices.

The core runs at 137 MHz (7.299 ns). The chip is one flat layout level, ``andong_uhc``, with 77
pads, the seal ring and fill. The core logic is ``uhc_core``. Everything the microcontroller and
the PHY see at the pins is specified in `Interface <interface.rst>`_, and the schedule engine's
rules (walker, cache, issue and write-back) are in `Schedule engine <schedule.rst>`_.

Operation
=========

Software builds its schedule in buffer memory exactly as EHCI describes it for system memory,
with descriptor pointers that are byte addresses below 0x4000. The periodic frame list has 256
entries and lives in a memory of its own, which software writes at 0x4000. Once USBCMD.RS is
set, the controller starts a microframe every 17,125 core cycles (125 us). In each microframe
the walker reads the frame-list entry of the next microframe, walks its isochronous and
interrupt entries and then the asynchronous ring, and loads queue heads with their current qTDs
into the qTD cache. The issue unit picks cached slots, builds tokens and sends one transaction
at a time to the packet DMA, which moves the payload between buffer memory and the ULPI FIFOs.
The link runs the bus transaction and reports its outcome, and the write-back unit updates the
qTD token in buffer memory and in the cache, advances the queue and raises the EHCI interrupts.

A typical bulk OUT runs as follows. Software writes 512 bytes of payload at 0x1000, a qTD at
0x0200 that points to it, and links a QH at 0x0100 into the asynchronous ring. The walker reaches
the QH, finds its overlay inactive, reads the qTD that its next-qTD pointer names and fills a
slot. The issue unit picks the slot and hands an OUT token with ``buf_addr`` 0x1000 and
``length`` 512 to the DMA. The DMA streams the payload into the TX FIFO, the link sends token and
data and receives the ACK, and the write-back unit clears Active and sets the remaining byte
count to 0 in the qTD at 0x0200.

Throughput and latency targets
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - target
     - value
     - measured as
   * - QH fetch with its current qTD, over the workload's ring walk with bank conflicts
     - at most 8 core cycles
     - bench figure ``qh_fetch_cycles``
   * - cache hit to the issue queue
     - at most 5 core cycles
     - bench figure ``hit_latency_cycles``, and a concurrent assertion in the RTL
   * - budget check and debit of a split
     - 1 core cycle
     - back-to-back splits to one translator see each other's debit
   * - memory BIST march, both backgrounds, all 13 memories
     - under 20,000 core cycles
     - bench figure ``mbist_cycles`` on the final netlist

The performance registers at 0x6084 to 0x6090 count QH fetches, the core cycles spent on them and
the worst hit latency seen. They let the first two figures be read the same way on the RTL, on
the netlist and on the chip.

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 52

   * - unit
     - module
     - clocks
     - function
   * - reset control
     - ``reset_ctrl``
     - all
     - reset synchronizers, reset of each crossing as one unit, PHY reset stretch
   * - host bus unit
     - ``hbu``
     - hb_clk, core_clk
     - bus protocol at the pins, request and response FIFOs, half-dword staging, EHCI and chip
       registers, microframe timer and FRINDEX, interrupt, snoop of host memory writes
   * - buffer memory
     - ``bufmem``
     - core_clk
     - eight banks interleaved by 64-bit word, a fixed-priority arbiter per bank (walker, then
       DMA, then host), three 64-bit requestor ports
   * - schedule walker
     - ``walker``
     - core_clk
     - frame-list memory, periodic walk (iTD, siTD, interrupt QH), asynchronous ring, cache fill
   * - qTD cache
     - ``qcache``
     - core_clk
     - ``QH_SLOTS`` slots, each one schedule element with its current and next transfer, tags
       and state in flops, bodies in two SRAMs with a write buffer each
   * - issue unit
     - ``issue``
     - core_clk
     - slot picker, token builder, split scheduler with the translator budget table, periodic and
       asynchronous issue queues
   * - packet DMA
     - ``pdma``
     - core_clk
     - payload between buffer memory and the FIFOs, arbitration of the DMA port with write-back
   * - write-back unit
     - ``wback``
     - core_clk
     - token update (bytes left, C_ERR, status, toggle), queue advance, interrupts
   * - ULPI FIFOs
     - ``ulpi_fifo``
     - core_clk, ulpi_clk
     - ``u_tx_fifo`` and ``u_rx_fifo``, 256 x 32 each, Gray-coded pointers
   * - ULPI link
     - ``ulpi_link``
     - ulpi_clk
     - ULPI bus, TX and RX commands, PHY register access, transaction sequencer with bus
       timeouts, CRC16, SOF transmission
   * - root port
     - ``port_ctrl``
     - core_clk
     - PORTSC, connect, reset and chirp, enable, suspend and resume, port power and
       over-current, wake detection while ulpi_clk is stopped
   * - test access port
     - ``tap``
     - tck
     - IEEE 1149.1 TAP with BYPASS, IDCODE and the memory BIST register
   * - memory BIST
     - ``mbist``
     - core_clk
     - March C- with two data backgrounds on all 13 SRAMs through their BIST ports

Data moves from west to east. The host bus unit sits by the host pads on the west and south
edges. The buffer memory sits in the middle of the core, because all three of its requestors use
it: the host port from the west, the walker port from the centre, and the DMA port from the
east. The walker, cache and issue unit are placed in the centre and north. The DMA, the FIFOs and
the link are placed east, beside the ULPI pads.

The walker has a bank port of its own and reads one 64-bit word a cycle from consecutive banks. A QH
with an active overlay takes six words, which leaves two cycles of every eight for the qTD prefetch.
How a QH with an inactive overlay stays within the same eight cycles is given with the walker. The
write-back unit shares the DMA port with the DMA, because payload at the full high-speed rate uses
only about 6% of that port. The ownership rules, the snoop of host writes, the doorbell sequence,
the cache write buffers, the issue pipeline and the frame boundary are specified with the engine in
`Schedule engine <schedule.rst>`_, together with what the Murphi models of these protocols check and
leave out.

``QH_SLOTS`` is a parameter of ``uhc_core`` between 24 and 36. The walker packs what the issue
and write-back units need of an element into four 64-bit words, two rows in each cache SRAM, so
the SRAMs hold far more slots than the range allows, and the slot count is set by the tags and
state kept in flops. It was planned at 32 and is set to 24, the count nearest 31,000 cells after
the first synthesis. Each slot costs about 280 logic cells, so even 24 slots give about 44,900
(`run 05 <../runs/05_full_placement.rst>`_). The number of periodic queue heads served per
microframe follows from the slot count.

Microframe timer
----------------

The microframe timer and FRINDEX are kept on core_clk in the core side of the host bus unit,
because core_clk always runs while the PHY may stop ulpi_clk in suspend and during its reset. At
each microframe start the host bus unit pulses ``uf_start`` to the engine and, while the port is
enabled and not suspended, queues an SOF with FRINDEX[13:3] of the new microframe to the DMA. The
link only sends the SOF that the core queued, so the link has no timer of its own.

Address space
-------------

The host bus reaches 32 KB. The buffer memory takes the low 16 KB, the frame list 1 KB at
0x4000 and the registers start at 0x6000. The map is in `Interface <interface.rst>`_.
PERIODICLISTBASE is fixed at 0x0000_4000, because the frame list is an on-chip memory that the
walker reads without taking a bank cycle. The controller's descriptor address space is the
buffer memory itself, so a pointer at or above 0x4000 that it must follow is a Host System
Error.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 34 20 24

   * - instance
     - macro
     - clocks
     - users
   * - ``u_bufmem.u_bank[0..7].u_sram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - core_clk
     - host, walker, DMA and write-back, bank = word address [2:0]
   * - ``u_qcache.u_cache[0..1].u_sram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - core_clk
     - walker fill, issue read, write-back update
   * - ``u_walker.u_frame_list``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - core_clk
     - host write, walker read, entry = FRINDEX[10:3]
   * - ``u_tx_fifo.u_sram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - B core_clk, A ulpi_clk
     - DMA writes, link reads
   * - ``u_rx_fifo.u_sram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A ulpi_clk, B core_clk
     - link writes, DMA reads

Every SRAM is instantiated through a wrapper (``sram_1p_256x64``, ``sram_1p_256x32`` or
``sram_2p_256x32``) whose macro instance is ``u_macro``. The wrapper registers the read data in a
flop beside the macro, so read data is valid from the end of the cycle after the request. Its
``*_DLY`` pins are tied to 1. Byte and half-word writes use the bit masks, so host writes need no
read-modify-write. The wrapper also holds the BIST compare of its memory. Each macro has its
pins on one long edge in Metal2.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 40 25 10 25

   * - macro
     - size (um)
     - count
     - area (um2)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 10
     - 931,805
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 1
     - 49,488
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 2
     - 192,533
   * - total
     -
     - 13
     - 1,173,827 (1.174 mm2)

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - clock
     - source and pad
     - func and mbist
     - shift and capture
     - uncertainty (setup, hold)
   * - core_clk
     - board oscillator, north centre
     - 7.299 ns (137 MHz)
     - 40 ns
     - 0.219 ns, 0.05 ns
   * - ulpi_clk
     - PHY clock output, north east end
     - 16.667 ns (60 MHz)
     - 40 ns
     - 0.5 ns, 0.05 ns
   * - hb_clk
     - microcontroller bus clock, north west end
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns, 0.05 ns
   * - tck
     - tester or board JTAG, north
     - 50 ns (20 MHz)
     - 50 ns
     - 1.5 ns, 0.05 ns

Setup uncertainty is 3% of each period. All four clocks are mutually asynchronous in func and
mbist. Setup is met at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and
fast corners.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - mode
     - test_mode
     - scan_en
     - clocks and use
   * - func
     - 0
     - 0
     - all four clocks free-running and asynchronous
   * - shift
     - 1
     - 1
     - core_clk, ulpi_clk and hb_clk driven in phase at 25 MHz, the eight chains load and unload
   * - capture
     - 1
     - 0
     - exactly one of core_clk, ulpi_clk and hb_clk pulses in each capture cycle at 25 MHz, and
       the other two are held low
   * - mbist
     - 0
     - 0
     - BIST enable set from the TAP, march at 137 MHz on core_clk

In capture we pulse one functional clock at a time so that no capture depends on the skew
between two clock pads on the tester. A path from one of these clocks to another therefore never
launches and captures on the same edge. The capture constraints bound such paths to one test
period and drop their hold check.

Clock crossings
---------------

Every crossing goes through a wrapper: ``sync_bit`` (two flops) for levels and toggles, and Gray
pointers through ``sync_bit`` in the two ULPI FIFOs and the host bus FIFOs. The crossings are:

* hb_clk and core_clk, in the host bus unit (request and response FIFOs, the core-ready flag and
  the interrupt level).
* core_clk and ulpi_clk, in the TX and RX FIFOs, in the PHY register requests and acknowledges
  between the root port and the link, and in the line state that the root port samples from the
  ULPI pins while ulpi_clk may be stopped.
* tck and core_clk, in the memory BIST controller (start request, TAP active flag, and the status
  that is held still while the TAP captures it).
* core_clk into the ulpi_clk domain of ``reset_ctrl`` and back (``link_ready``).

Clock gates are ``clock_gate`` wrappers around sg13g2_slgcp_1 with scan_en on the test pin.

Clock trees
-----------

Each clock is buffered from its pad by the tree builder with its own choice of buffers and
spacing, apart from the ULPI port branch, and no tree net drives more than 8 pins. The table gives the figures that the plan and
the flow settings fix in advance. ``make clock-tree`` measures the same figures on a routed
database with sign-off's parasitics, for each corner, and its results go into the run records.

.. list-table:: Planned clock trees
   :header-rows: 1
   :widths: 11 9 9 9 22 16 12 12

   * - clock
     - macro clock pins
     - inverters
     - clock gates
     - insertion delay, slow corner
     - port registers, limit from the mean
     - flip-flop skew, slow corner
     - clock-pin slew, typical
   * - core_clk
     - 13
     - no count
     - 181
     - SRAM clock pins about 0.5 ns ahead of their registers
     - none in func (0.5 ns)
     - at most 0.5 ns
     - at most 150 ps
   * - ulpi_clk
     - 2
     - no count
     - 4
     - about 0.6 ns at the ULPI port flops
     - none, the port flops are clocked apart (0.5 ns)
     - about 0.6 ns, the lead of the port branch
     - at most 150 ps
   * - hb_clk
     - 0
     - no count
     - 0
     - about 1.1 ns at the host bus registers, with a tree of 1.5 ns at most
     - 0.6 ns
     - at most 0.4 ns
     - at most 150 ps
   * - tck
     - 0
     - at least 1
     - 0
     - no budget
     - 1.5 ns
     - no budget
     - at most 150 ps

The macro clock pins follow from the memory table. Eleven single-port macros and the core side
of both FIFOs are on core_clk, and the link side of both FIFOs is on ulpi_clk.

Every SRAM wrapper port gates the clock of its macro and of its read data flops, and each two-port
wrapper has two more gates for BIST on core_clk. That gives 11 x 2 + 2 x 4 = 30 gates on core_clk
and 2 x 2 = 4 on ulpi_clk. The register gates of release 1.3 add 151 on core_clk, listed under
Power. Each gate drives one buffer
beside it, which the tree builder sizes for the subtree, and the builder balances the flops
behind the gates against the ungated ones.

The tree builder chooses between buffers and pairs of inverters, so the plan fixes no count of
either. TCK has at least one inverter, which synthesis puts in front of the TDO flops because
they take the falling edge of TCK and the cell library has rising-edge flops only.

The SRAM clock pins are planned 0.5 ns ahead of their registers (SRAM read path). After the tree
is built, each SRAM clock gate moves up its tree one level at a time until its macro pin is at
least 0.4 ns ahead of the mean of the macro's input registers, or until no tree net nearby has
room for one more load. The ULPI port flops see the clock after the pad (0.3 ns) and their branch
(0.3 ns), as in the ULPI output path. The host bus output budget counts 0.3 ns for the hb_clk pad
and about 0.8 ns for the tree, and the 2 ns input hold covers a tree of up to 1.5 ns (host bus
paths). Nothing bounds the tree of tck, whose JTAG paths have 26 ns.

The tree builder runs with a skew bound of 0.3 ns and the design is timed on the propagated
clocks, so the skew among all sinks has no budget of its own. The setup uncertainty of 3% of the
period and the hold uncertainty of 0.05 ns are margins on top of it.

Register-to-register setup and hold see the skew among the flip-flops alone. It leaves out the
SRAM clock pins, which run early on purpose, and the scan lockup latches, which take the skew
between the trees in shift. Clock gates are cells of the tree, not sinks. Every core_clk flop
hangs on the one balanced tree, and the early SRAM clocks move only the gates in front of the
macros, not those of the read data flops. The plan allows 0.5 ns among them at the slow corner,
about 7% of the period and a quarter of the tree's insertion delay; nothing in the flow bounds it
but the tree builder's balance, so the figure is a target that ``make clock-tree`` measures, not
a setting. On ulpi_clk the port branch runs about 0.6 ns ahead of the tree
on purpose, and that lead is the planned skew. The hb_clk registers see about 1.1 ns and the tree
is 1.5 ns at most, which leaves at most 0.4 ns between them. ``make clock-tree`` gives this skew
next to the skew among all sinks.

Sign-off holds every register on a timed port path within 3% of the period or 500 ps of the
clock's mean arrival at its registers, whichever is larger, at every corner. It takes 3% and 500 ps
because the chip has macros, and 2% and 300 ps would apply without them. That is 0.5 ns for
core_clk and ulpi_clk, 0.6 ns for hb_clk and 1.5 ns for tck. In func every path between a
core_clk register and a port is bounded by set_max_delay as asynchronous, so core_clk has no
port registers. The ULPI port flops are listed in the sign-off configuration as clocked apart,
because their branch runs ahead of the ulpi_clk tree on purpose.

Sign-off limits the slew at every register clock pin to 150 ps at the typical corner.

Resets
======

``rst_n`` resets every domain except the TAP. Each domain has its own ``sync_reset``, which
asserts asynchronously and releases after two edges of that domain's clock. ``trst_n`` resets the
TAP alone. USBCMD.HCRESET resets the operational registers, the engine (walker, cache, issue,
write-back), the DMA, the root port state and the ULPI link, but not the host bus pins or the
host bus FIFOs, so the access that sets HCRESET completes normally. CHIPCTL.PHY_RESET drives
``phy_rst_n`` low, and the ULPI domain is held in reset while ``phy_rst_n`` is low. During a BIST
march the core and ULPI logic are held in reset, and ``rst_n`` aborts the march. In test mode the
synchronizers are bypassed, so the tester drives every reset straight from ``rst_n``.

Each crossing is reset as one unit. A reset of either side also resets the other side's pointers
and edge detectors, and the core side of the ULPI crossing stays held until ``link_ready`` says
that the ULPI side is out of reset and its clock runs. No host access and no HCRESET completion
waits on the ULPI domain.

.. list-table:: Reset control outputs
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - domain
     - asserted by
   * - ``hb_rst_n``
     - hb_clk
     - ``rst_n``
   * - ``core_rst_n``
     - core_clk
     - ``rst_n`` (host bus FIFOs, buffer memory, memory BIST, the BIST compare registers of
       every SRAM wrapper, and the read registers of the frame list and cache SRAMs)
   * - ``engine_rst_n``
     - core_clk
     - ``rst_n``, HCRESET, BIST hold, or the ULPI side not ready (walker, cache, issue,
       write-back, DMA)
   * - ``port_rst_n``
     - core_clk
     - ``rst_n``, HCRESET or BIST hold (root port, which must run while ulpi_clk is stopped)
   * - ``ulpi_rst_n``
     - ulpi_clk
     - ``rst_n``, HCRESET, PHY reset or BIST hold, asserted asynchronously
   * - ``phy_rst_n``
     - pin
     - ``rst_n`` or CHIPCTL.PHY_RESET, stretched to a minimum width

What each reset clears, its minimum length and what every port does during it are given in
`Interface <interface.rst>`_.

Ports and pads
==============

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 26 22

   * - port
     - direction
     - side
     - pad cell
     - budget (func and mbist)
   * - core_clk, ulpi_clk, hb_clk, tck
     - in
     - north
     - sg13g2_IOPadIn
     - clock
   * - rst_n, test_mode, scan_en, trst_n
     - in
     - north
     - sg13g2_IOPadIn
     - asynchronous or static
   * - tms, tdi
     - in
     - north
     - sg13g2_IOPadIn
     - 45% of the TCK period
   * - tdo
     - out, tri-state
     - north
     - sg13g2_IOPadTriOut16mA
     - 45% of the TCK period
   * - ulpi_data[7:0]
     - inout
     - east
     - sg13g2_IOPadInOut30mA
     - 10.8 ns in and out
   * - ulpi_dir, ulpi_nxt
     - in
     - east
     - sg13g2_IOPadIn
     - 10.8 ns
   * - ulpi_stp
     - out
     - east
     - sg13g2_IOPadOut30mA
     - 10.8 ns
   * - phy_rst_n, port_pwr
     - out
     - east
     - sg13g2_IOPadOut16mA
     - asynchronous
   * - port_ovc_n
     - in
     - east
     - sg13g2_IOPadIn
     - asynchronous
   * - hb_addr[13:0], hb_cs_n, hb_we_n, hb_be_n[1:0]
     - in
     - west
     - sg13g2_IOPadIn
     - 9 ns, hold 2 ns
   * - hb_data[15:0]
     - inout
     - south
     - sg13g2_IOPadInOut30mA
     - 9 ns in (hold 2 ns), 8 ns out
   * - hb_ready, hb_irq_n
     - out
     - south
     - sg13g2_IOPadOut16mA
     - 8 ns

The JTAG budget holds in every mode. The port budgets count from the clock at its pad, so the
clock pad and the clock tree are inside them.

There are 77 pads: 61 signal pads, five core VDD (sg13g2_IOPadVdd), five core VSS
(sg13g2_IOPadVss), three IOVDD (sg13g2_IOPadIOVdd) and three IOVSS (sg13g2_IOPadIOVss). Pad
instances are named ``u_pad_<port>``, or ``u_pad_<port>_<bit>`` for a bus bit, and supply pads
``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``, ``u_pad_iovdd_<side>`` and
``u_pad_iovss_<side>``. North and south are listed from west to east, east and west from north
to south. Each pad has a bondpad_70x70 outside it, and the flow adds the corner and filler
cells.

.. list-table:: Pad order
   :header-rows: 1
   :widths: 12 10 78

   * - side
     - pads
     - order
   * - north
     - 14
     - hb_clk, rst_n, test_mode, scan_en, iovdd_n, vdd_n1, core_clk, vss_n1, trst_n, tck, tms,
       tdi, tdo, ulpi_clk (west to east)
   * - east
     - 17
     - ulpi_dir, ulpi_nxt, ulpi_stp, ulpi_data_0 to ulpi_data_3, iovss_e, ulpi_data_4 to
       ulpi_data_7, vdd_e1, vss_e1, phy_rst_n, port_pwr, port_ovc_n (north to south)
   * - south
     - 23
     - hb_ready, hb_irq_n, hb_data_0 to hb_data_3, iovss_s, hb_data_4 to hb_data_7, vss_s1,
       vdd_s1, vss_s2, hb_data_8 to hb_data_11, iovdd_s, hb_data_12 to hb_data_15 (west to east)
   * - west
     - 23
     - hb_addr_13, hb_addr_12, vdd_w1, hb_addr_11 to hb_addr_9, iovdd_w, hb_addr_8 to hb_addr_6,
       vss_w1, hb_addr_5 to hb_addr_3, iovss_w, hb_addr_2 to hb_addr_0, vdd_w2, hb_be_n_1,
       hb_be_n_0, hb_we_n, hb_cs_n (north to south)

The ulpi_clk pad sits at the east end of the north edge and the ULPI pads start at the north end of
the east edge, so the ULPI port flops and their clock branch stay in the north-east corner. core_clk
enters at the centre of the north edge between a VDD and a VSS pad. On the east and south edges an
IO supply pad sits among every four to eight of the 30 mA drivers. The host control inputs sit at
the south end of the west edge, next to the data pads, and the scan inputs (hb_data[7:0]) lie west
of the scan outputs (hb_data[15:8]).

In test mode, hb_data[7:0] are the scan inputs and hb_data[15:8] the scan outputs. Their pad
output enables depend on ``test_mode`` alone.

Test
====

Scan
----

Full scan covers every flop except those of the TAP. Flops are replaced by scan flops after the
floorplan and stitched by placement into eight chains whose lengths agree within 2%. Chain *i*
shifts in from the pad of hb_data[*i*] and out through the pad of hb_data[8 + *i*]. Every chain
starts on the hb_clk register nearest its scan-in pad and ends on the hb_clk register nearest its
scan-out pad, and neither end may be a synchronizer's first stage. The scan-in pads are timed on
hb_clk with the host input delay, so a chain head on core_clk would have to take that delay
within one core period. The stitcher takes these sixteen ends by the south pads first and cuts
the remaining registers into eight stripes from west to east. A run of ulpi_clk registers turns
inside a run of core_clk registers, so every domain change lies between core_clk and one other
clock, and each one gets a lockup latch (sg13g2_dllrq_1). The scan-out multiplexers sit by
their pads.

In RTL the scan outputs of ``uhc_core`` are tied to 0, and the stitching drives those nets from
the chain tails. The chain description lists each chain's cells in shift order and carries the
capture rule of the mode table in its field ``capture``, which the tester's pattern generator
reads. It is written with the netlist and handed over with it.

The ULPI port flops sit beside their pads in the north-east corner and must share chains with
core flops across the die, so hold in shift is one of the hardest paths. Shift runs at 25 MHz
with the three functional clocks in phase, and the lockup latches take the skew between their
trees.

Equivalence
-----------

The stitched placement netlist is proved equal to the RTL by ``make equiv`` in two proofs that
meet at the ``uhc_core`` boundary. The first proves the RTL of ``uhc_core`` against a synthesis
of the core alone. The second proves the pads and test-mode multiplexers of the top, with that
core netlist inside, against the stitched netlist. We split the proof there because the checker
needs the intermediate netlists of synthesis to pair the registers, and synthesis of the whole
chip writes none, since its pads drive inout pins (`run 09 <../runs/09_equivalence.rst>`_).
Both proofs hold ``scan_en`` and ``test_mode`` at 0. Scan shift, capture and the scan outputs on
hb_data[15:8] are therefore not covered by equivalence. Two simulations of the routed netlist
stand in for them. ``make check-scan-shift`` shifts a random stream through every chain, and
``make check-scan-capture`` loads the chains, pulses one functional clock once and unloads. Each
register on that clock must hold what its D pin had before the edge (or its old value behind a
closed clock gate), and every other register its loaded value. The capture run reads the D pins
themselves, so the logic in front of them is left to equivalence, and it holds the SRAM outputs
and the pins at fixed values.

TAP and memory BIST
-------------------

The TAP has a 4-bit instruction register, BYPASS, IDCODE and a memory BIST data register. There
is no boundary-scan register. The instructions, opcodes, IDCODE fields and the register's bits
are listed in `TAP register map <tap.rst>`_. TDO changes on the falling edge of TCK and is driven
only in Shift-DR and Shift-IR.

A BIST start is accepted only while USBSTS.HCHalted is 1 and the port is disabled. Otherwise the
register reports the start as refused, so a tester can tell a refused start from a run that never
finished. During the march the core and ULPI logic are held in reset, and ``rst_n`` aborts the
march. The wrappers switch a macro's BIST enable only while its clocks are gated off, because the
macro switches its clock pin with that enable. Memory contents are undefined after BIST. The
register also returns the march length in core cycles, which is how the simulation on the final
netlist measures ``mbist_cycles``.

March C- has 10 operations per word. On 256 words with two data backgrounds (solid and checkerboard)
that is 10 x 256 x 2 = 5,120 cycles for one port. The eleven single-port memories run in parallel
with port A of the two FIFOs, and port B of the FIFOs follows, 10,240 cycles in all. With the start
handshake, the background change and the clock gating around each BIST enable change, the whole
march takes about 10,300 core cycles, about half of the 20,000-cycle bound.

Power
=====

The core supply is 1.2 V (1.08 V at the slow corner) and the pad supply 3.3 V. Five VDD and five
VSS core pads feed a core ring on TopMetal1 and TopMetal2. TopMetal1 straps run north to south
and TopMetal2 straps east to west across the core, Metal1 rails follow the rows, and Metal5
straps cross the SRAMs to reach their Metal4 supply pins (VDD, VDDARRAY and VSS). Signals route on
Metal1 to Metal5. Wherever two TopMetal2 lines run side by side for more than 50 um and at least one
of them is wider than 5 um, they are kept 5 um apart, in straps and in the ring (the kit's rule
TM2.bR). We check that rule with our own script on the final GDS (``make check-tm2``).

Static IR drop must stay within 2% per rail at 1.25 times the higher of two loads: the sustained
bulk-streaming workload and scan shift. The chip is one level, so the whole 2% belongs to its
grid. Since drop scales with current, 2% at 1.25 times the load is 2 / 1.25 = 1.6% at the load
itself, and sign-off holds the workload's drop to 1.6% (19 mV on 1.2 V). Scan-shift power is
compared with the workload's from the same activity flow (``make check-ir-share``). If shift
draws more, the 1.6% is scaled down by the ratio of the two.

Workload power and register clock gating
----------------------------------------

Release 1.2 drew 83.40 mW on the workload at the typical corner (sign-off's power check of
`run 19 <../runs/19_release_repeat.rst>`_). Most of it is the clock reaching flop clock pins. A
core_clk flop costs about 5.5 uW from its clock pin alone, whatever its data does, and release
1.2 clocked every flop in every cycle apart from the 800 SRAM read-data flops behind the
wrappers' 34 gates. ``make power-split`` splits that run's figure as follows.

.. list-table:: Release 1.2's workload power (run 19, typical corner)
   :header-rows: 1
   :widths: 50 16 16

   * - part
     - mW
     - share
   * - flops and latches (sequential), internal power mostly from their clock pins
     - 42.92
     - 51.5%
   * - clock tree cells
     - 20.68
     - 24.8%
   * - pads
     - 17.05
     - 20.4%
   * - SRAM macros
     - 2.27
     - 2.7%
   * - other logic (combinational)
     - 0.49
     - 0.6%
   * - total (internal 63.96, switching 19.43, leakage 0.02)
     - 83.40
     -

By unit, the buffer memory takes 9.80 mW, the walker 8.52, the cache 7.47, the issue unit 4.72,
the host bus unit 3.60, the packet DMA 3.10 and the write-back unit 2.72; the link, the FIFOs,
the root port and the BIST controller take under 1.4 mW each.

A gate low in the tree stops only the leaf nets below it. The clock figure splits by what each
leaf cell drives, a leaf cell's power shared among its pins by count.

.. list-table:: Release 1.2's clock tree power by what it drives (run 19)
   :header-rows: 1
   :widths: 60 16 16

   * - part
     - mW
     - share
   * - leaf nets of the 435 register groups with a load enable (7,102 flops)
     - 10.90
     - 52.7%
   * - leaf nets of the other flops and latches
     - 1.97
     - 9.5%
   * - leaf nets of the SRAM clock pins
     - 0.05
     - 0.2%
   * - the 677 root and trunk cells above the leaves
     - 7.76
     - 37.5%
   * - clock tree figure
     - 20.68
     -

The specification asks for at most 70.9 mW on the same workload, 15% below 83.40 mW, so 12.5 mW
must go. The groups with a load enable hold 36.27 mW of flop power and 10.90 mW of leaf power. A
group gated at duty d saves (flop power + leaf share) x (1 - d), less the gate's own power, which
it draws in every cycle: 9.1 uW for a gate and the buffer beside it, from the mean of release
1.2's gates and leaf cells. The trunk above the leaves keeps switching, so the clock figure can
fall by at most the gated groups' leaf share, and most of the saving comes through sequential
power. The aims are therefore:

- total workload power at most 70.9 mW, which gating the largest groups at low duty reaches
  with room (gating all 435 groups at duty 0 would give 40.2 mW);
- clock tree figure at most 15 mW: about three quarters of the groups' 10.90 mW of leaf
  share stops at low duty, the 7.76 mW of trunk stays, and the gates and their buffers add
  about 1.5 mW;
- sequential power at most 25 mW, from gating about three quarters of the groups' 36.27 mW.

Which groups are gated follows one rule: a group is gated where its flops' power and leaf share
times (1 - duty) clearly exceed the gate's own power, in practice groups of four flops or more
whose enable is high in well under half of the cycles. Registers on a timed port path are
never gated (the ULPI port flops on their branch, the 69 hb_clk port registers and the JTAG
port registers), because one gate over pads along the die edge moves their clock out of the
port register window. Synchronizer and reset-synchronizer flops, the TAP and the scan lockup
latches are not gated either. The gated groups with their duty and saving are listed below.

.. list-table:: Gated register groups by unit (duties from the gate duty run of the workload, power
   before the gates from run 19, ``make gate-groups``)
   :header-rows: 1
   :widths: 16 10 10 40 12 12

   * - unit
     - gates
     - flops
     - largest groups (duty)
     - mW before
     - mW saved
   * - walker
     - 42
     - 1,241
     - the three contexts' words ``ctx_n``, ``ctx_e``, ``ctx_t``, ``ctx_a`` (0.003 to 0.006),
       ``ctx_item`` and page fields, read order entries (0.025), performance counters
     - 6.99
     - 6.57
   * - cache
     - 56
     - 1,228
     - write buffer entries (0.001), slot tags and states (0.0001 to 0.0004), drain data and
       mask (0.0006), stage 3 bypass
     - 6.83
     - 6.32
   * - buffer memory
     - 11
     - 864
     - bank channel registers, 85 flops a bank (0.008), port response registers (0.015)
     - 4.41
     - 4.26
   * - issue unit
     - 8
     - 602
     - periodic and asynchronous queue entries (below 0.001), translator budget tables (0.19)
     - 3.50
     - 3.28
   * - host bus unit
     - 14
     - 439
     - access sequencer request and staging (0.048), operational registers and read data
       (below 0.001), FRINDEX
     - 2.39
     - 2.19
   * - write-back unit
     - 8
     - 469
     - slot words, COMPUTE outputs and sums, finished token (0.0003)
     - 2.61
     - 2.53
   * - packet DMA
     - 12
     - 482
     - payload window (0.020), transaction fields, IN stage (0.61), read and span counts
     - 2.54
     - 1.61
   * - total
     - 151
     - 5,325
     -
     - 29.28
     - 26.77

The saving is the flops' own power times (1 - duty), less each gate's share of 9.1 uW. The
leaf cells behind the gates stop as well, about a quarter more by run 19's split. The packet
DMA's IN stage and span counts open in about 61% of the cycles of a bulk-streaming workload and
save least, and a few one-bit fields that share a gate with larger groups cost a little more than
they save.

.. list-table:: Register groups left ungated, and why
   :header-rows: 1
   :widths: 40 60

   * - registers
     - reason
   * - ULPI port flops (``u_link``'s port registers on their branch), the 69 hb_clk port
       registers of ``hbu_pins``, the JTAG port registers and the TAP
     - on a timed port path; a gate moves their clock out of the port register window
   * - synchronizers, reset synchronizers (``sync_bit``, ``sync_reset``, ``reset_ctrl``) and the
       scan lockup latches
     - never gated
   * - root port timer (``port_ctrl``) and the BIST controller's status and march registers
     - gated first; the proof against release 1.2 found the gates not equal to the load enables
       (not equivalent from reset), so the release keeps the ungated RTL
   * - ULPI FIFOs (``ulpi_fifo``: write address and data, read address, output buffer)
     - gated first; the proof against release 1.2 ended undecided on ``u_tx_fifo.head``, so the
       release keeps the ungated RTL
   * - host bus FIFO storage (``u_request_fifo``, ``u_response_fifo``)
     - gated first, one gate an entry; an array written on four clocks is one that the mutant
       check's prover cannot map to flops, so it proved no survivor equivalent
   * - buffer memory port request and skid registers (``g_port[*].u_port.head``, ``skid``)
     - not gated in release 1.3 (about 2.6 mW by run 19's figures)
   * - issue unit stage 4, slot allocation and release, cache look-up and mark registers, the
       walker's frame-list write data
     - load in every cycle, so a gate saves nothing
   * - the walker's ``ctx_issued`` and ``order_count``, the cache's SRAM port address, the issue
       unit's last debit
     - small groups whose enable comes late (through ``issue_fire`` or the pick), for a gain of
       under 0.1 mW each

Each gate's enable holds every condition under which the group changes, load enables and
synchronous clears alike (HCRESET, doorbell flushes, re-walks, the BIST hold), and the group's D
is its new value. The enable is timed at the gate's clock pin, which the gate and its buffer put
about 0.5 ns ahead of the flops, so before the tree every gate's clock pin takes the planned
insertion delay less its planned subtree (0.3 ns for the gate and 0.15 ns a buffer level). A
missing enable term is invisible to every netlist-to-RTL proof, so ``make equiv-release`` proves
the RTL equal to release 1.2's register for register, each gate read as its group's enable.

Floorplan
=========

::

    N  hb_clk  rst_n test_mode scan_en  core_clk  trst_n tck tms tdi tdo  ulpi_clk
      +-------------------------------------------------------------------------+
      |        | frame list (R0)   cache0 (R0)                 | ULPI link,     |
      |        |                   cache channel               | root port      |
    W | host   | walker            cache1 (MX)                 +----------------+ E
      | bus    |                                               | tx_fifo (R0)   | ULPI
      | unit   |    issue, write-back, issue queues    TAP     | FIFO channel,  |
    h |        |                                       MBIST   | DMA            |
    o | strip  |                                               | rx_fifo (MX)   | PHY,
    s |        |   bank6 (R0)                  bank7 (R0)                       | port
    t |        |   bank channel: ports of banks 4 to 7, requestor paths         | power
      |        |   bank4 (MX)                  bank5 (MX)                       |
    a |        |   bank2 (R0)                  bank3 (R0)                       |
    d |        |   bank channel: ports of banks 0 to 3, requestor paths         |
    d |        |   bank0 (MX)                  bank1 (MX)                       |
    r +-------------------------------------------------------------------------+
    S  hb_ready hb_irq_n  hb_data[7:0] (scan in)   hb_data[15:8] (scan out)

Macros stay in R0 or MX. In R0 a macro's pins are on its south edge, so an R0 macro above a
channel and an MX macro below it face each other across the channel. Each pair of bank rows shares
one channel, which holds the bank port registers (address, write data, mask and control in, read
data out) and carries the three requestor paths along its length. The SRAMs block Metal1 to
Metal4, so wires running north to south pass only between macros and through the west strip. A
strip about 200 um wide along the west edge stays free of macros for the host bus unit and its
wires to the south pads. Wide 64-bit paths are registered at both ends, at the bank channel and
at the requestor, with a repeater stage on any route longer than about 1 mm.

The floorplan, the pin and pad placement and the macro placement are scripts that find their
objects by query, using the instance names in the memory table.

Sizes and margins
=================

Core and die
------------

The core area follows from 52% utilization over the core, counting standard cells with scan flops
and the macros. Each side of the die adds 35 um between core and pads for the core ring, 180 um of
pad, a 70 um bond pad outside the pad and 70 um of seal ring, 355 um in all.

Our first estimate, made before any synthesis, was 0.65 mm2 of standard cells (about 31,000 cells,
scan flops of 63.5 um2 included). It gave a core of (0.65 + 1.174) / 0.52 = 3.51 mm2 and a side of
1,870 um, and so a die of 1,870 + 2 x 355 = 2,580 um. The synthesized design is much larger. Even
with 24 slots the committed RTL has about 44,500 logic cells, and it filled the 1,870 um core to
64.0% (`run 07 <../runs/07_placement_qh24.rst>`_). Its standard cells with scan flops take about
0.90 to 0.92 mm2. With the 0.923 mm2 measured in `run 10 <../runs/10_core_side.rst>`_ the same
rule asks for (0.923 + 1.174) / 0.52 = 4.03 mm2, a side of 2,008 um. We round the core side to
2,010 um, at which placement measures 52.0%.

.. list-table:: Outline
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - basis
     - standard cells
     - core side
     - die side
     - utilization
   * - first estimate
     - 0.65 mm2
     - 1,870 um
     - 2,580 um
     - 52.2%
   * - committed RTL (run 10)
     - 0.923 mm2
     - 2,010 um
     - 2,720 um
     - 52.0%
   * - RTL freeze, commit 233679c (run 13)
     - 0.924 mm2
     - 2,010 um
     - 2,720 um
     - 52.0%

At RTL freeze the routed standard cells, fill aside, take 923,715 um2 and the 13 SRAMs
1,173,827 um2. The rule gives (0.924 + 1.174) / 0.52 = 4.034 mm2 of core, a side of 2,008 um,
which stays rounded to 2,010 um (4,040,100 um2 drawn, of which the core rows cover 4,033,950 um2,
at 52.0%). The die is therefore 2,010 + 2 x 355 = 2,720 um square, 7,398,400 um2 (7.40 mm2).
The core side is ``CORE_SIDE`` in ``mk/flow.mk``, a setting of the floorplan script, so outline
trials rebuild from the same scripts.
The width over the first estimate goes into the gap between the bank columns.

Pad rows
--------

Between the 180 um corner cells a pad row is 2,720 - 2 x (70 + 70 + 180) = 2,080 um long. The
west and south rows hold 23 pads of 80 um, 1,840 um, which leaves 240 um of filler and a pad
pitch of about 90 um. The north row (14 pads) and the east row (17 pads) are spread evenly over
the same length.

Halos and bank rows
-------------------

Halos are 10 um on the pin edges, 20 um on the short edges and 40 um between bank columns. The
long pinless edges also keep 10 um, so two banks back to back are 20 um apart. A bank row then
needs 200 (west strip) + 20 + 784.48 + 40 + 784.48 + 20 = 1,849 um of the 2,010 um core width,
which leaves 161 um.

The first placement showed that wires between the two bank channels and the north cross the bank
block only beside the banks and between the two columns. The columns are therefore pushed
against the west strip (which is free of macros, so the west side halo falls inside it) and
against the 20 um halo at the east edge of the core. That opens the gap between the columns to
2,010 - 200 - 2 x 784.48 - 20 = 221 um, and a soft placement blockage keeps it for wires.

Channels
--------

A bank channel serves four banks. Each bank has 147 port flops (64 read data, 64 write data,
8 address, 8 byte strobes that fan out to the 64 mask pins, 3 control), 588 in the channel, or
588 x 63.5 = 37,340 um2 of scan flops. At about 60% density they need 62,200 um2 of rows. Along a
channel about 1,790 um long (two banks and the gap between them) that is 35 um of rows.

The three requestor paths run along the channel. Each carries about 150 wires (64 write data,
64 read data, 11 address, 8 strobes, tag and handshake), 450 in all. The horizontal layers
Metal3 and Metal5 have a 0.42 um pitch, so 450 tracks take 450 x 0.42 / 2 = 95 um over both
layers. With about 70% of the tracks free for through routes after local wiring, the channel needs
95 / 0.7 = 135 um. The tracks, not the registers, set the width. A bank channel is 135 um of rows
between its halos and 155 um between macro edges.

The cache channel between cache0 and cache1 holds 294 port flops (about 31,000 um2 of rows at
60%, 40 um over 784 um) and about 200 wires of the fill, issue and write-back paths, which take
200 x 0.42 / 2 / 0.7 = 60 um. It is 60 um of rows and 80 um between the two macros. The FIFO
channel between tx_fifo and rx_fifo is sized the same way at 60 um of rows.

The lowest bank row sits 40 um above the south edge of the core, which keeps rows there for the
host data wires and registers along the south pads. From south to north the bank rows then use
40 + 4 x 118.78 + 2 x 155 + 20 = 845 um and the cache rows with their channel
10 + 2 x 118.78 + 80 = 328 um. That leaves about 820 um, after halos, for the band that holds the
issue unit, the write-back unit, the TAP, the memory BIST and the FIFO column
(2 x 136.97 + 80 = 354 um high). The FIFO column keeps a 100 um strip along the east edge of the
core for the ULPI port registers beside their pads. The macro placement script derives every
row and channel from these figures, and the floorplan check confirms the macro spacing and halos
on every placement.

ULPI output path
----------------

The ULPI output path is the tightest port path. The PHY takes 10.8 ns of the 16.667 ns period,
which leaves 5.867 ns, and setup uncertainty takes 0.5 ns of that.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step, slow corner
     - 5 pF
     - 10 pF
   * - ulpi_clk pad (sg13g2_IOPadIn)
     - 0.3 ns
     - 0.3 ns
   * - clock branch to the port flops
     - 0.3 ns
     - 0.3 ns
   * - clock to output of the port flop
     - 0.5 ns
     - 0.5 ns
   * - sg13g2_IOPadInOut30mA into the board load
     - 3.6 ns
     - 4.2 ns
   * - sum
     - 4.7 ns
     - 5.3 ns
   * - with 5% OCV
     - 4.94 ns
     - 5.57 ns
   * - available (5.867 - 0.5)
     - 5.37 ns
     - 5.37 ns
   * - margin
     - 0.43 ns
     - -0.20 ns

The board load on the ULPI outputs is therefore 5 pF, one PHY pin on a short point-to-point
trace. Every other output is planned for 9.6 pF, the most that the pads are characterized for.
The kit's bidirectional and three-state pads (sg13g2_IOPadInOut30mA on hb_data,
sg13g2_IOPadTriOut16mA on tdo) have delay tables that end at 10 pF on the pad pin, and that pin
carries its own capacitance of up to 0.37 pF (sg13g2_IOPadInOut30mA at the slow corner, 0.35 pF
at the typical and 0.34 pF at the fast one). The board may add 10 - 0.37 = 9.63 pF, rounded down
to 9.6 pF. The same figure serves the plain output pads, whose tables reach 15 pF. Both loads lie
inside the pads' delay tables but above their Liberty capacitance limit, so those pad pins are
listed as macro pins in the electrical checks. Every ULPI output comes straight from a flop on ulpi_clk beside its pad, and
the output enable of ulpi_data is registered the same way. The port flops hang on a short branch
of their own from the ulpi_clk pad.

The ULPI inputs have plenty of setup margin (about 5 ns) but no hold margin, since the PHY's data
may change at the clock edge at the pin while the flops see that edge about 0.6 ns later. The
router adds delay cells to those ten inputs, and their setup margin leaves room for them. The same
margin covers the one multiplexer level through which ulpi_dir and ulpi_nxt also reach the
ulpi_data and ulpi_stp output flops, since ULPI wants the next byte in the cycle after nxt.

Host bus and JTAG paths
-----------------------

The host bus outputs have 20 - 8 - 0.6 = 11.4 ns. The hb_clk pad, a tree of about 0.8 ns to the
south pads, 0.5 ns clock to output and 4.2 ns of pad at the 9.6 pF board load (10 pF on the pad
pin with its own capacitance) come to 5.8 ns, 6.1 ns with OCV.
The inputs have 20 - 9 - 0.6 = 10.4 ns for pad and setup. The 2 ns input hold covers a clock tree
of up to about 1.5 ns, so the host inputs need no delay cells.

TMS and TDI are sampled on the rising edge of TCK and have 50 - 22.5 - 1.5 = 26 ns. TDO changes
on the falling edge, as IEEE 1149.1 requires, and the tester samples it on the next falling edge,
so the output delay of 22.5 ns is set against that edge and TDO also has 26 ns. Sampled on the
next rising edge it would have 25 - 22.5 = 2.5 ns, less than the output pad's own delay. The
constraints state that edge with this reason.

SRAM read path
--------------

The read path runs from the macro's clock pin through DOUT to the read data flop. At the slow
corner the 256 x 64 macro's access time is 5.15 to 5.35 ns over its slew and load range of the
7.299 ns period (the two-port macro is about 0.1 ns slower). With 5% OCV, 0.05 ns of wire to a
flop within 100 um, its setup and 0.219 ns of uncertainty, the path uses about 6.1 ns and keeps
about 1.2 ns, too little for logic. So the address is registered at the macro and DOUT goes
straight into a flop.

The data and mask pins need about 1 ns of hold at the slow corner. The SRAM clock pins are
therefore planned to arrive about 0.5 ns ahead of their registers, which halves that hold and
gives the DOUT path another 0.5 ns.

Hold buffers
------------

Hold buffers must stay under 10% of the cell area, about 92,000 um2 at the 0.92 mm2 of the
committed RTL. The SRAM inputs are the largest share. About 1,590 data, mask and address pins at
one delay cell (16.3 um2) each take about 26,000 um2, under 3%, once the SRAM clocks run early. The rest covers the ten ULPI inputs
and hold in scan shift. The figure is measured after the clock tree and after routing
(``make check-hold-area``).
