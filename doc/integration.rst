======================
Integration on a board
======================

Andong-UHC sits on a board between a microcontroller, which reaches it over a 16-bit synchronous
bus, and a ULPI PHY that drives one USB 2.0 root port. The board supplies four clocks, a reset,
the JTAG port, the core and pad supplies and a port power switch. This page lists what the board
must provide and what is handed over with the design. Pin functions, registers and resets are
specified in `Interface <interface.rst>`_, and the pad order is in `the plan <plan.rst>`_.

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

trst_n resets the TAP alone. It may be tied low on a board without JTAG access, or pulled up where
the TAP is reset by five TCK cycles with TMS high.

Scan and BIST access
====================

On a board, test_mode and scan_en are tied low. Scan is for the tester. With test_mode at 1,
hb_data[7:0] are the inputs and hb_data[15:8] the outputs of the eight scan chains, and the tester
drives core_clk, ulpi_clk and hb_clk at 25 MHz. During shift the three clocks run in phase.
During capture exactly one of them pulses in each capture cycle while the other two are held low,
because the tester's channels are not aligned closely enough to time the functional paths between
domains. The chain description lists the cells of each chain in shift order, and its ``capture``
field gives the pattern generator this rule.

Memory BIST runs over JTAG on the board or on the tester. It needs core_clk at speed,
USBSTS.HCHalted at 1 and the port disabled, or the start is refused. During the march the core
and ULPI logic are held in reset and host accesses to memory are not served. Memory contents are
undefined afterwards, so software rebuilds its schedule. The instructions and the BIST register
are in `TAP register map <tap.rst>`_.

Hand-off views
==============

``make views`` builds every view below into ``build/views/`` from the routed, sealed and filled
layout. The chain description is written by the scan stitching in ``make place``.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - view
     - file
     - contents
   * - GDS
     - ``andong_uhc.gds``
     - the sealed and filled layout (``make gds`` builds it alone)
   * - LEF
     - ``andong_uhc.lef``
     - the abstract of the die with its pads and bond pads
   * - Liberty
     - ``andong_uhc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing of the chip at its pins, one file per corner
   * - netlist
     - ``andong_uhc.v``
     - the routed Verilog netlist with scan chains and pads
   * - SPEF
     - ``andong_uhc.spef``
     - parasitics of the routed layout
   * - SDC
     - ``andong_uhc_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_mbist.sdc``
     - the constraints of each mode
   * - chain description
     - ``build/flow/db/chains.json``
     - the eight chains, their scan pins and their cells in shift order
   * - TAP register map
     - `TAP register map <tap.rst>`_
     - instructions, IDCODE and the memory BIST register
