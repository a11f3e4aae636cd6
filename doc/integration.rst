======================
Integration on a board
======================

Andong-UHC sits on a board between a microcontroller, which reaches it over a 16-bit synchronous
bus, and a ULPI PHY that drives one USB 2.0 root port. The board supplies four clocks, a reset,
the JTAG port, the core and pad supplies and a port power switch. This page lists what the board
must provide and what is handed over with the design. Pin functions, registers and resets are
specified in `Interface <interface.rst>`_, and the pad order is in `the plan <plan.rst>`_.

Sign-off status
===============

Release 1.3 was laid out anew from its RTL, with register clock gating, on release 1.2's die,
pad ring, pin order and macro placement, which sign-off's frozen check confirms against release
1.1's archived layout. Its sign-off is run 21 in the run records; releases 1.0 to 1.2 passed every
check of the command in every mode and at every corner but one (runs 16 to 19). That item asks that no signal net run above Metal5, and the
command counts the chip's ports as nets: the 61 signal ports sit on their bond pads, which the
kit's bondpad cell draws on TopMetal2. No signal wire of the layout runs above Metal5. The
floorplan check of the project (``make check-floorplan``) reads every signal wire of the routed
database and stands in for that item. Everything on this page that the timing assumes, the
board loads and input edges in particular, is what was signed off.

Pads and supplies
=================

The die is square and carries 77 pads, each with a 70 um bond pad outside it. Its size is derived
under Sizes and margins in `the plan <plan.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - supply
     - pads
     - voltage
     - sides
   * - VDD (core)
     - 5
     - 1.2 V
     - north, east, south, two on the west
   * - VSS (core)
     - 5
     - 0 V
     - north, east, west, two on the south
   * - IOVDD (pads)
     - 3
     - 3.3 V
     - north, west, south
   * - IOVSS (pads)
     - 3
     - 0 V
     - east, west, south

Every supply pad must be bonded. The pad supply rails run through every pad and corner cell, so
the east edge, which has no IOVDD pad, and the north edge, which has no IOVSS pad, take that
supply from their neighbours.

Signal pads by side:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - side
     - signals
   * - north
     - core_clk, ulpi_clk, hb_clk, rst_n, test_mode, scan_en, tck, tms, tdi, tdo, trst_n
   * - east
     - ulpi_data[7:0], ulpi_dir, ulpi_nxt, ulpi_stp (north end), phy_rst_n, port_pwr,
       port_ovc_n
   * - south
     - hb_data[15:0], hb_ready, hb_irq_n
   * - west
     - hb_addr[13:0], hb_cs_n, hb_we_n, hb_be_n[1:0]

Board loads
===========

The chip's timing is constrained for these loads at its pins:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - outputs
     - load
     - note
   * - ulpi_data[7:0], ulpi_stp
     - 5 pF
     - one PHY pin on a short point-to-point trace, no stub or test load
   * - hb_data[15:0], hb_ready, hb_irq_n, tdo, phy_rst_n, port_pwr
     - 9.6 pF
     - the most the board may add: the pads are characterized up to 10 pF on the pad pin, which
       carries up to 0.37 pF of its own

The ULPI outputs meet the PHY's setup at 5 pF and miss it at 10 pF (the budget is under ULPI
output path in the plan), so the PHY must sit close to the east edge with nothing else on those
nets. A load above 9.6 pF on the other outputs lies past the end of the pads' delay tables: the
output delay there is not characterized and not signed off, and a board that needs more must
buffer the signal.

Every input is timed with a 1 ns edge at its pad. A slower edge adds input pad delay that the
timing does not cover, which matters most on the ULPI inputs, whose setup margin is about 0.3 ns.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - frequency
     - source
   * - core_clk
     - 137 MHz
     - an oscillator on the board
   * - ulpi_clk
     - 60 MHz
     - the PHY in clock-output mode
   * - hb_clk
     - 50 MHz
     - the microcontroller's bus clock, also used by the microcontroller to launch and sample
       the bus
   * - tck
     - up to 20 MHz
     - the JTAG header or tester

The four clocks need no frequency or phase relation. core_clk must run whenever the chip is out of
reset, because the microframe timer, the root port and every host register access run on it.
ulpi_clk may stop while the PHY is in low-power mode or in reset.

Interface timing at the chip's pins, counted from the clock edge at the chip's clock pin:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - interface
     - what the board and its parts may use
   * - ULPI
     - 10.8 ns of the 16.667 ns period in each direction: the PHY's clock to output plus flight,
       and the PHY's setup plus flight
   * - host bus inputs
     - valid at most 9 ns after the rising edge of hb_clk and held at least 2 ns after it
   * - host bus outputs
     - the microcontroller's setup plus flight within 8 ns before the next rising edge
   * - JTAG
     - 45% of the TCK period each way, with TDO sampled on the falling edge of TCK that follows
       the one that launched it

PHY and port power
==================

The PHY runs in ULPI clock-output mode and must come out of reset with Function Control at 41h.
phy_rst_n drives its reset input. port_pwr switches the port's power switch on when high, and
port_ovc_n takes the switch's over-current output, active low. The chip has no companion
controller, so a full- or low-speed device attached straight to the root port stays disabled.
Such devices are served behind a high-speed hub with a transaction translator.

Reset sequence
==============

#. Hold rst_n low while the supplies ramp and until core_clk and hb_clk run, and then for at least
   the minimum length given in the reset table of `Interface <interface.rst>`_. phy_rst_n is low
   throughout.
#. Release rst_n. The chip keeps phy_rst_n low for the stretch given in the same table and then
   releases the PHY. The PHY starts ulpi_clk, and the ULPI side leaves reset on its own.
#. The microcontroller may access the chip from the first hb_clk cycle after the host bus domain
   leaves reset. USBSTS.HCHalted reads 1 until software sets USBCMD.RS.

trst_n resets the TAP alone. trst_n must be low from power-up until the TAP is used: tie it low
on a board without JTAG access, or pull it down where a JTAG header drives it.

Scan and BIST access
====================

On a board, test_mode and scan_en are tied low. Scan is for the tester. Memory BIST runs over
JTAG on the board or on the tester. It needs core_clk at speed, USBSTS.HCHalted at 1 and the port
disabled, or the start is refused. During the march the core and ULPI logic are held in reset and
host accesses to memory are not served. Memory contents are undefined afterwards, so software
rebuilds its schedule. The instructions and the BIST register are in `TAP register map
<tap.rst>`_.

Tester sequences
================

Scan
----

With test_mode at 1, hb_data[7:0] are the scan inputs and hb_data[15:8] the scan outputs of the
eight chains, and the pad directions follow test_mode alone. In test mode the reset
synchronizers are bypassed, so rst_n reaches every register straight. The tester holds rst_n
high through shift and capture, and may pulse it low with the clocks stopped to reset the
registers. The chain description of the hand-off views lists each chain's cells in shift order,
the clock of each cell and the lockup latches.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - step
     - test_mode
     - scan_en
     - clocks and data
   * - load
     - 1
     - 1
     - core_clk, ulpi_clk and hb_clk at 25 MHz in phase, 1,142 cycles. Scan-in data on
       hb_data[7:0] is set up as for the host bus inputs, against the rising edge of hb_clk.
   * - capture
     - 1
     - 0
     - exactly one of core_clk, ulpi_clk and hb_clk pulses once while the other two are held
       low. A pattern that captures in two domains uses two capture cycles.
   * - unload
     - 1
     - 1
     - as load. The last cell of chain i drives hb_data[8 + i] before the first shift edge, and
       the unload of one pattern overlaps the load of the next.

The tester changes scan_en between 5 ns and 20 ns after a rising edge of the clocks, so it is set
up at least 20 ns before the capture edge and before the first shift edge after it, and held for
5 ns after the edge before the change. The capture mode's constraints time scan_en from its pad
through its buffer tree to the scan flops and the clock gates' test enables against these figures
at every corner. The routed chip needs scan_en settled 6.8 ns before the edge at the slow corner,
13.2 ns inside the tester's 20 ns (sign-off run 26).

The TAP's registers are on no chain, so tck and trst_n play no part in a scan test.

Memory BIST
-----------

The march is started and read through the TAP. Instruction and data registers shift least
significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - step
     - action and expected value
   * - 1
     - rst_n high, test_mode and scan_en low, core_clk at 137 MHz. After power-up or rst_n the
       controller is halted and the port disabled, so a start is accepted.
   * - 2
     - Reset the TAP (trst_n low, or five tck cycles with tms high). A Shift-DR now reads the
       IDCODE 0x1554_8001.
   * - 3
     - Shift the instruction 1000 (MBIST) into the instruction register.
   * - 4
     - Shift 32 bits into the MBIST register with bit 0 at 1. Update-DR starts the march. An
       accepted start clears done, refused, fail and cycles.
   * - 5
     - Wait at least 11,000 core cycles (80 us at 137 MHz), or poll: each Capture-DR and Shift-DR
       of the MBIST register returns the status, and bit 0 (running) falls to 0 at the end.
   * - 6
     - Read the register. A good chip returns done (bit 1) at 1, refused (bit 2) at 0, the fail
       bits 15:3 at 0 and the march length in core cycles in bits 31:16 (10,320 on the final
       netlist in the testbench). A fail bit at 1 names the memory as in the fail-bit table of
       `TAP register map <tap.rst>`_.

The march takes the same number of cycles whatever it finds, so the length is a check of the
clock as well. A start that comes while the controller runs, or while the port is enabled, sets
refused and starts nothing.

Hand-off views
==============

``make views`` builds the hand-off views into ``build/views/`` from the routed, sealed and filled
layout of ``make route gds`` and from the chain description that the scan stitching writes. For
release 1.3 the chains are stitched anew by placement, and their description is archived in
``releases/1.3`` with the routed DEF. The views only read the final database, so building them never changes the layout. Each view also has
a target of its own. ``make views VIEW_DB=... VIEW_GDS=... VIEW_CHAINS=...`` reads the layout of
another build as it is, without running the route stages again.

.. list-table::
   :header-rows: 1
   :widths: 20 16 46 18

   * - view
     - make target
     - file
     - run that made it
   * - GDS, sealed and filled
     - ``views-gds``
     - ``andong_uhc.gds``
     - run 21
   * - LEF abstract
     - ``views-lef``
     - ``andong_uhc.lef``
     - run 21
   * - Liberty, by corner
     - ``views-liberty``
     - ``andong_uhc_slow.lib``, ``andong_uhc_typ.lib``, ``andong_uhc_fast.lib``
     - run 21
   * - SDC, by mode
     - ``views-sdc``
     - ``andong_uhc_func.sdc``, ``andong_uhc_shift.sdc``, ``andong_uhc_capture.sdc``,
       ``andong_uhc_mbist.sdc``
     - run 21
   * - routed netlist
     - ``views-netlist``
     - ``andong_uhc.v``
     - run 21
   * - netlist with power pins, for LVS
     - ``views-netlist``
     - ``andong_uhc_lvs.v``
     - run 21
   * - SPEF, by sign-off corner
     - ``views-spef``
     - ``andong_uhc_slow_1p08V_125C.spef``, ``andong_uhc_typ_1p20V_25C.spef``,
       ``andong_uhc_fast_1p32V_m40C.spef``
     - run 21
   * - chain description
     - ``views-chains``
     - ``andong_uhc_chains.json``, ``andong_uhc_chains.txt``
     - run 21
   * - bond-pad list
     - ``views-bondpads``
     - ``andong_uhc_bondpads.txt``
     - run 21
   * - TAP register map
     - ``views-tap``
     - ``andong_uhc_tap.rst``, a copy of `TAP register map <tap.rst>`_
     - run 21

Each Liberty view is written by a run of the layout tool that loads only its own corner's
libraries and reads its own corner's SPEF. The functional constraints are read without the
board's driving cell, which the model would otherwise count into every arc.

The SPEF views follow the way sign-off times its three corners. The kit's extraction rule file
holds a single process corner (model 0), so the final database is extracted once with it and
with the via resistance of the technology LEF (20 ohms a cut on Via1 to Via4), as sign-off and
every routed stage of the flow extract. Unlike the flow's own extraction, the views keep the
nets of the ports, whose pad pin shapes carry about 1.5 pF each. The typical view is this
extraction as written. The slow and fast views are copies
in which every ground and coupling capacitance is multiplied by 1.12 and 0.88. Resistance is
left as extracted, and the unit stays 1 pF, so a reader that ignores C_UNIT still gets the
corner's values.

``andong_uhc.v`` holds the routed logic with the scan chains, the lockup latches, the clock tree
and the pads. The cells without a function (bond pads, pad corners and fillers, fill and decap
cells) are left out of it.

``andong_uhc_lvs.v`` is the netlist for LVS against the kit's CDL. It has the supply pins of
every cell and the supply ports IOVDD, IOVSS, VDD and VSS. It contains every cell of the layout
whose subcircuit in the kit's CDL has a device. Besides the logic and the pads these are the pad
corners and pad fillers (sg13g2_Corner and sg13g2_Filler200 to sg13g2_Filler10000) with two
ptap1 substrate resistors each, and any decap cells. The pins iovdd, iovss, vdd and vss of the
corners and fillers are on the supplies of the same names. Only cells without devices are left
out: the fill cells sg13g2_fill_1 to sg13g2_fill_8, whose subcircuits are empty, and the bond
pads, which are metal only and have no subcircuit. The receiving LVS needs no cells added by
hand. ``make views`` checks that the netlist has as many instances of each cell with devices as
the GDS, and that none of them has an input or supply pin open.

Note that the kit's KLayout LVS deck cannot read the kit's pad-cell CDL as shipped. It needs a
value on each resistor, ptap1 written as a resistor line and ``.GLOBAL sub!``, and even then it
extracts fewer rppd resistors and high-voltage nMOS from the kit's pad cells than their CDL
holds. A receiving LVS with that deck therefore has to treat the pad cells as black boxes, as the
sign-off command does. The full-chip run of that deck was not taken to the end here.

``andong_uhc_chains.json`` is the stitching's chain description with the clock of every register
and lockup latch traced through the clock tree and clock gates of the routed netlist, and with
the test_mode and scan_en settings of the shift and capture constraints. Every field of the
stitching's file is kept unchanged, and the clocks are added beside them.
``andong_uhc_chains.txt`` gives the same content as one table per chain, in shift order with the
lockup latches in place. The view is refused when a clock in the netlist differs from the
stitching's, and ``make views-selftest`` shows this on a description with two registers swapped.

``andong_uhc_bondpads.txt`` lists each bond pad with its pad instance, signal or supply, side,
pad cell and centre in um from the lower left corner of the die, as placed in the final
database. The sides run in the order of the plan, north and south from west to east and east and
west from north to south.
