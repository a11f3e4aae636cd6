====================
Andong-UHC interface
====================

Andong-UHC has three interfaces that carry traffic. A microcontroller reaches the buffer memory,
the frame list and the registers over a 16-bit synchronous host bus on hb_clk. The root port runs
through an external ULPI PHY on ulpi_clk. A tester reaches the TAP on tck. Scan and memory BIST
reuse the host data pins and the TAP. This page gives what each pin, register and memory location
does, how requests that meet on one address or resource are ordered, and what every reset clears.
The schedule engine's rules for descriptors are in `Schedule engine <schedule.rst>`_ and the TAP
registers in `TAP register map <tap.rst>`_.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - pin
     - direction
     - clock
     - function
   * - core_clk
     - in
     -
     - core clock, 137 MHz in func and mbist, 25 MHz in shift and capture
   * - ulpi_clk
     - in
     -
     - ULPI clock from the PHY, 60 MHz, may stop in suspend and during PHY reset
   * - hb_clk
     - in
     -
     - host bus clock, 50 MHz
   * - rst_n
     - in
     - async
     - chip reset, active low, everything except the TAP
   * - test_mode
     - in
     - static
     - 1 selects scan (shift or capture)
   * - scan_en
     - in
     - static
     - 1 shifts the scan chains while test_mode is 1
   * - tck, tms, tdi, trst_n
     - in
     - tck
     - IEEE 1149.1 test access port, trst_n active low and asynchronous
   * - tdo
     - out
     - tck
     - driven only in Shift-DR and Shift-IR, changes on the falling edge of tck
   * - hb_addr[13:0]
     - in
     - hb_clk
     - host word address (byte address = {hb_addr, 0})
   * - hb_cs_n, hb_we_n
     - in
     - hb_clk
     - chip select and write, active low
   * - hb_be_n[1:0]
     - in
     - hb_clk
     - byte enables, active low, [0] for hb_data[7:0]
   * - hb_data[15:0]
     - inout
     - hb_clk
     - host data, scan inputs [7:0] and scan outputs [15:8] while test_mode is 1
   * - hb_ready
     - out
     - hb_clk
     - high for exactly one cycle per access
   * - hb_irq_n
     - out
     - hb_clk
     - interrupt, active low level
   * - ulpi_data[7:0]
     - inout
     - ulpi_clk
     - ULPI data
   * - ulpi_dir, ulpi_nxt
     - in
     - ulpi_clk
     - ULPI direction and next
   * - ulpi_stp
     - out
     - ulpi_clk
     - ULPI stop
   * - phy_rst_n
     - out
     - async
     - PHY reset, active low
   * - port_pwr
     - out
     - async
     - port power switch enable (PORTSC.PP)
   * - port_ovc_n
     - in
     - async
     - port over-current, active low

Every input of the host bus and ULPI goes straight into a flop on its clock, and every output,
including the output enable of each bidirectional pin, comes straight from a flop on its clock.
The timing budgets, pad cells and pad order are in `the plan <plan.rst>`_, and the board loads in
`Integration <integration.rst>`_.

Host bus
========

Protocol
--------

The host bus is synchronous to hb_clk. The chip samples every input on the rising edge and
changes its outputs just after a rising edge. An access starts on the first edge at which
hb_cs_n is sampled low. The microcontroller then holds hb_addr, hb_we_n, hb_be_n and, for a write,
hb_data until it samples hb_ready high. hb_ready is high for exactly one cycle per access. For a
read, the chip drives hb_data only in the cycle in which hb_ready is high, and the data is valid
at the edge that samples hb_ready. After hb_ready the microcontroller either takes hb_cs_n high
for at least one cycle or starts the next access in the next cycle.

Writes are posted. While the request FIFO has room, hb_ready is high in the second cycle after the
access starts. Reads wait for the core and take a few cycles more.

In the example below, edge 0 samples a write of 0xBEEF to byte address 0x0100 and edge 3 a read of
0x0102. A row gives the value that the edge of its column samples.

.. list-table:: Write followed by a read
   :header-rows: 1
   :stub-columns: 1

   * - edge
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - hb_cs_n
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
   * - hb_we_n
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - x
   * - hb_addr
     - 0x080
     - 0x080
     - 0x080
     - 0x081
     - 0x081
     - 0x081
     - 0x081
     - 0x081
     - 0x081
     - x
   * - hb_data
     - 0xBEEF
     - 0xBEEF
     - 0xBEEF
     - z
     - z
     - z
     - z
     - z
     - data
     - z
   * - hb_ready
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0

Byte enables
------------

hb_be_n selects the bytes of a write. A read returns both bytes whatever hb_be_n says. Writes to
the buffer memory and the frame list use the SRAM bit masks, so a byte write changes only its byte.

Half-dword staging
------------------

Descriptor dwords and registers are 32 bits wide, and software writes them in two 16-bit halves.
So that the engine never sees a dword with one half new and one half old, the host bus unit stages
the low half:

* A write to the low half of a dword (byte address bit 1 = 0) is held in the host bus unit and
  does not reach the memory or register yet.
* A write to the high half of the same dword commits both halves in one cycle, as one write to the
  bank, the frame list or the register.
* A write to any other dword first commits a held low half on its own, then proceeds.
* A read of the dword sees the held half as if it had landed.

Address map
===========

The host byte address is {hb_addr, 0}, so the bus reaches 32 KB.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - byte address
     - contents
   * - 0x0000 to 0x3FFF
     - buffer memory, 16 KB (bank = address [5:3], row = address [13:6])
   * - 0x4000 to 0x43FF
     - periodic frame list, 256 entries of 32 bits (entry = address [9:2])
   * - 0x6000 to 0x601F
     - EHCI capability registers
   * - 0x6020 to 0x6067
     - EHCI operational registers
   * - 0x6080
     - CHIPCTL
   * - 0x6084 to 0x6093
     - performance registers
   * - any other
     - reserved, reads 0 and ignores writes

Descriptor pointers are EHCI 32-bit physical addresses, and the buffer memory is the range
0x0000_0000 to 0x0000_3FFF of the controller's address space. A pointer at or above 0x4000 that
the controller must follow is a Host System Error: USBSTS.HSE is set, USBCMD.RS is cleared and the
controller halts.

Registers
=========

Access types are RO (read only), RW (read and write), RW1C (write 1 to clear), RW1S (write 1 to
set, cleared by the controller) and WO (write only, reads 0). Reserved bits read 0 and ignore
writes.

Capability registers
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - address
     - register
     - value
     - fields
   * - 0x6000
     - CAPLENGTH
     - 0x20
     - offset of the operational registers (8 bits)
   * - 0x6002
     - HCIVERSION
     - 0x0100
     - EHCI 1.0 (16 bits)
   * - 0x6004
     - HCSPARAMS
     - 0x0000_0011
     - N_PORTS = 1, PPC = 1 (port power switched by port_pwr), no companion controllers, no
       port indicators, no debug port
   * - 0x6008
     - HCCPARAMS
     - 0x0000_0022
     - 64-bit addressing 0, programmable frame list 1, asynchronous park 0, isochronous
       scheduling threshold 2 microframes, no extended capabilities
   * - 0x600C
     - HCSP-PORTROUTE
     - 0
     - unused (no companion controllers)

Operational registers
---------------------

USBCMD (0x6020)

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - bits
     - field
     - access
     - reset
     - function
   * - 23:16
     - ITC
     - RW
     - 0x08
     - interrupt threshold in microframes, passed to the engine
   * - 11, 9:8
     - park mode
     - RO
     - 0
     - asynchronous park mode is not implemented
   * - 7
     - LHCR
     - RO
     - 0
     - light host controller reset is not implemented
   * - 6
     - IAAD
     - RW1S
     - 0
     - interrupt on async advance doorbell, cleared when USBSTS.IAA is set
   * - 5
     - ASE
     - RW
     - 0
     - asynchronous schedule enable
   * - 4
     - PSE
     - RW
     - 0
     - periodic schedule enable
   * - 3:2
     - FLS
     - RO
     - 10b
     - frame list size, 256 entries
   * - 1
     - HCRESET
     - RW1S
     - 0
     - host controller reset, reads 1 until the reset is complete
   * - 0
     - RS
     - RW
     - 0
     - run

USBSTS (0x6024)

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - bits
     - field
     - access
     - reset
     - function
   * - 15
     - ASS
     - RO
     - 0
     - asynchronous schedule status
   * - 14
     - PSS
     - RO
     - 0
     - periodic schedule status
   * - 13
     - RECL
     - RO
     - 0
     - reclamation
   * - 12
     - HCH
     - RO
     - 1
     - HCHalted
   * - 5
     - IAA
     - RW1C
     - 0
     - interrupt on async advance
   * - 4
     - HSE
     - RW1C
     - 0
     - host system error
   * - 3
     - FLR
     - RW1C
     - 0
     - frame list rollover, set when FRINDEX[11] toggles
   * - 2
     - PCD
     - RW1C
     - 0
     - port change detect
   * - 1
     - USBERRINT
     - RW1C
     - 0
     - USB error interrupt
   * - 0
     - USBINT
     - RW1C
     - 0
     - USB interrupt

hb_irq_n is low while (USBSTS and USBINTR) has any of bits 5:0 set.

.. list-table:: Other operational registers
   :header-rows: 1
   :widths: 10 20 10 10 14 36

   * - address
     - register
     - bits
     - access
     - reset
     - function
   * - 0x6028
     - USBINTR
     - 5:0
     - RW
     - 0
     - interrupt enables, one for each of USBSTS bits 5:0
   * - 0x602C
     - FRINDEX
     - 13:0
     - RW while halted
     - 0
     - microframe index, counted on core_clk, frame list entry = FRINDEX[10:3]
   * - 0x6030
     - CTRLDSSEGMENT
     - 31:0
     - RO
     - 0
     - unused (no 64-bit addressing)
   * - 0x6034
     - PERIODICLISTBASE
     - 31:0
     - RO
     - 0x0000_4000
     - the frame list is on chip at 0x4000
   * - 0x6038
     - ASYNCLISTADDR
     - 31:5
     - RW
     - 0
     - next asynchronous QH
   * - 0x6060
     - CONFIGFLAG
     - 0
     - RW
     - 0
     - configure flag
   * - 0x6064
     - PORTSC1
     - 31:0
     -
     -
     - port status and control, below

Chip registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 10 10 38

   * - address
     - register
     - bits
     - access
     - reset
     - function
   * - 0x6080
     - CHIPCTL
     - 0
     - RW
     -
     - PHY_RESET: 1 drives phy_rst_n low and holds the ULPI domain in reset
   * - 0x6084
     - PERFCTL
     - 0
     - WO
     - 0
     - writing 1 clears the three performance counters
   * - 0x6088
     - PERF_QH_FETCHES
     - 31:0
     - RO
     - 0
     - queue heads fetched on the asynchronous walk
   * - 0x608C
     - PERF_WALK_CYCLES
     - 31:0
     - RO
     - 0
     - core cycles the walker spent on those fetches
   * - 0x6090
     - PERF_HIT_LATENCY
     - 3:0
     - RO
     - 0
     - worst cache-hit-to-issue-queue latency seen, in core cycles

Buffer memory
=============

The buffer memory is eight banks of 256 x 64 bits, interleaved by 64-bit word. The word address
is the byte address [13:3], the bank is its low three bits (byte address [5:3]) and the row the
rest (byte address [13:6]). Three requestors reach it through ports of their own: the host bus
unit, the walker, and the DMA port, which the packet DMA shares with the write-back unit.

Ordering and collisions
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - two requestors on one bank in one cycle
     - The bank takes the walker first, then the DMA port, then the host. The others wait, and
       no request is lost.
   * - a write and a later read of the same word
     - A write accepted in cycle t is seen by every read accepted after t, from any port.
   * - responses of one port
     - Read data returns in the order that port's requests were accepted.
   * - host write to a cached QH or qTD, or to one being filled
     - The write is snooped in its accept cycle and invalidates the slot or the fill in flight.
   * - host write and the async advance doorbell
     - The doorbell reaches the engine only after every earlier host memory write has been
       accepted by the buffer memory.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - reset
     - asserted by
     - clears
     - keeps
   * - rst_n
     - pin, active low
     - every domain except the TAP, and aborts a BIST march
     - TAP state, memory contents
   * - trst_n
     - pin, active low
     - the TAP
     - everything else
   * - HCRESET
     - USBCMD bit 1
     - operational registers, engine, DMA, root port state, ULPI link
     - host bus pins and FIFOs, capability and chip registers, memory contents
   * - PHY reset
     - CHIPCTL.PHY_RESET or rst_n
     - ULPI domain, while phy_rst_n is low
     - the core side, which waits for ``link_ready``
   * - BIST hold
     - a BIST march
     - core and ULPI logic for the length of the march
     - host bus pins and FIFOs, memory BIST, TAP

Each crossing is reset as one unit, so a reset of either side also clears the other side's
pointers and edge detectors. In test mode the reset synchronizers are bypassed and rst_n acts
directly.
