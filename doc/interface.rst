====================
Andong-UHC interface
====================

Andong-UHC has three interfaces that carry traffic. A microcontroller reaches the buffer memory,
the frame list and the registers over a 16-bit synchronous host bus on hb_clk. The root port runs
through an external ULPI 1.1 PHY in clock-output mode on ulpi_clk. A tester reaches the TAP on
tck. Scan and memory BIST reuse the host data pins and the TAP. This page gives what each pin,
register and memory location does, how requests that meet on one address or resource are
ordered, and what every reset clears. The schedule engine's rules for descriptors are in
`Schedule engine <schedule.rst>`_ and the TAP registers in `TAP register map <tap.rst>`_.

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
     - ULPI clock from the PHY, 60 MHz, may stop in low-power mode and during PHY reset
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
     - TX CMD, packet and register bytes from the link, and RX CMD, receive data and register
       data from the PHY. Line state on [1:0] in low-power mode.
   * - ulpi_dir
     - in
     - ulpi_clk
     - the PHY owns the bus while high
   * - ulpi_nxt
     - in
     - ulpi_clk
     - the PHY takes the byte on the bus at this edge (link owns the bus), or marks receive data
       (PHY owns the bus)
   * - ulpi_stp
     - out
     - ulpi_clk
     - one cycle high after the last byte of a transmit or register write. Held high to wake the
       PHY from low-power mode and while the link is in reset.
   * - phy_rst_n
     - out
     - async
     - PHY reset, active low
   * - port_pwr
     - out
     - async
     - PORTSC.PP, high switches port power on
   * - port_ovc_n
     - in
     - async
     - over-current from the port power switch, active low

Every input of the host bus and ULPI goes into a flop on its clock, and every output, including
the output enable of each bidirectional pin, comes straight from a flop on its clock. The timing
budgets, pad cells and pad order are in `the plan <plan.rst>`_, and the board loads in
`Integration <integration.rst>`_.

Host bus
========

The host bus unit has a pin side on hb_clk and a core side on core_clk, joined by a four-entry
request FIFO and a response FIFO. The core side serves one request at a time, in bus order,
against the buffer memory, the frame list or the registers.

Protocol
--------

The chip samples every input on the rising edge of hb_clk and changes its outputs just after a
rising edge. Edges are counted from edge 0, the first edge that samples hb_cs_n low. The
microcontroller then holds hb_addr, hb_we_n, hb_be_n and, for a write, hb_data until it samples
hb_ready high. hb_ready is high for exactly one cycle per access. For a read, the chip drives
hb_data only in the cycle in which hb_ready is high, and the data is valid at the edge that
samples hb_ready. The chip ignores the samples taken at the edge that samples hb_ready high and
at the edge before it, so the microcontroller either takes hb_cs_n high for at least one cycle
or starts the next access at the edge after the one at which it saw hb_ready.

An access cannot be withdrawn. Once hb_cs_n is sampled low the chip completes the access, even if
hb_cs_n rises before hb_ready.

Writes are posted. A write is acknowledged as soon as it is queued, and a read waits for its data.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - hb_ready is sampled high at
   * - write, request FIFO not full
     - edge 2
   * - write, request FIFO full
     - edge 2 after the first edge that finds a free entry
   * - read of a high half answered from the read copy
     - edge 6
   * - read of a register
     - edge 7
   * - read of the buffer memory
     - edge 9
   * - read of the frame list
     - edge 7 plus the walker's frame-list latency in core cycles

The read figures hold for one phase of hb_clk against core_clk, and another phase can add one
cycle. Back-to-back writes take three cycles each (edge 0, edge 3, edge 6 and so on), so the bus
posts at most 16.7 million writes a second. The core side takes a write in three core cycles, so
the request FIFO fills only behind reads or a busy buffer memory.

In the example below, edge 0 samples a write of 0xBEEF to byte address 0x0100, and edge 3 starts
a read of the buffer memory at 0x0102. Each column gives the values sampled at that edge.

.. list-table:: Write followed by a read
   :header-rows: 1
   :stub-columns: 1

   * - edge
     - 0
     - 1
     - 2
     - 3
     - 4 to 11
     - 12
     - 13
   * - hb_cs_n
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
     - x
   * - hb_addr
     - 0x080
     - 0x080
     - 0x080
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
     - read data
     - z
   * - hb_ready
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0

Byte enables
------------

A write changes only the bytes whose hb_be_n bit is low. A read returns both bytes whatever
hb_be_n is. A write with both byte enables high is still a write for the staging rule below, but
changes no byte. Writes to the buffer memory and the frame list use the SRAM bit masks, and
registers honour the byte strobes too.

Half-dword staging
------------------

Descriptor dwords and registers are 32 bits wide, and software writes them in two 16-bit halves.
So that the engine never sees a dword with one half new and one half old, the host bus unit holds
at most one staged low half, which is a dword address and up to two bytes.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - access to dword D
     - action
   * - write to the low half, nothing staged
     - the bytes are staged and nothing is written
   * - write to the low half, D staged
     - the new bytes replace the staged bytes in their lanes, a staged byte that the write does
       not strobe stays staged, and nothing is written
   * - write to the low half, another dword E staged
     - E's staged bytes are written alone, then D's bytes are staged
   * - write to the high half, D staged
     - one write of D with the staged and the new bytes (up to four byte strobes)
   * - write to the high half, nothing or E staged
     - E's staged bytes (if any) are written alone, then D's high half alone
   * - read of either half, D staged
     - D is read as if the staged bytes had been written, but nothing is written and D stays
       staged
   * - read, nothing or E staged
     - D is read and E stays staged

"Written" means one write with byte strobes to the buffer memory bank, the frame-list entry or
the register. Until then the engine and the DMA see the old dword, and the snoop of a memory write
happens in the cycle in which the buffer memory accepts the combined write.

Software therefore writes every dword low half first and high half second. It may read the dword
between the two halves, because the read writes nothing and the engine still sees the old dword.
Note that a register read takes from the staged half only the bits that read back as written
(USBCMD bits 5:4 and 0, USBINTR bits 5:0, FRINDEX bits 13:0 while halted, ASYNCLISTADDR bits 15:5,
and bit 0 of CONFIGFLAG and CHIPCTL). Status, read-only and reserved bits show their current value,
and a reserved address reads 0. A register write to the low half alone takes effect only when the
next write to another dword arrives. For example, starting the schedule with the default threshold
is a write of 0x0001 to 0x6020 followed by 0x0008 to 0x6022. The staged half is lost on rst_n and
kept through HCRESET.

Read copy
---------

A read of the low half of a dword keeps the whole dword. If the very next bus access is a read of
the high half of the same dword, it returns bits 31:16 of that copy without reading again. Any
other access in between drops the copy. Software that reads the low half first therefore gets a
consistent dword even when the controller changes it between the two reads (counters, FRINDEX,
qTD tokens).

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
the controller must follow is a Host System Error. USBSTS.HSE is then set, USBCMD.RS is cleared
and the controller halts.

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
     - CAPLENGTH, HCIVERSION
     - 0x0100_0020
     - CAPLENGTH 0x20 in bits 7:0, HCIVERSION 1.00 in bits 31:16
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

USBCMD (0x6020), reset value 0x0008_0008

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
     - interrupt threshold in microframes (0 posts at once)
   * - 11, 9:8, 7
     - park mode, LHCR
     - RO
     - 0
     - asynchronous park mode and light host controller reset are not implemented
   * - 6
     - IAAD
     - RW1S
     - 0
     - Doorbell. Writing 1 while IAAD is 0 and the engine is out of reset, with HCRESET written
       0, sends one doorbell pulse to the engine. Cleared when the engine reports the advance, or
       without IAA when an engine reset drops the request (see Resets).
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
     - host controller reset, reads 1 for the 32 core cycles of the reset
   * - 0
     - RS
     - RW
     - 0
     - Run. The controller clears it on a Host System Error.

USBSTS (0x6024), reset value 0x0000_1000

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - bits
     - field
     - access
     - reset
     - set when
   * - 15
     - ASS
     - RO
     - 0
     - the engine reports the asynchronous schedule active
   * - 14
     - PSS
     - RO
     - 0
     - the engine reports the periodic schedule active
   * - 13
     - RECL
     - RO
     - 0
     - never (reads 0)
   * - 12
     - HCH
     - RO
     - 1
     - RS is 0 and the engine reports idle. Cleared one core cycle after RS is set.
   * - 5
     - IAA
     - RW1C
     - 0
     - the engine reports the asynchronous advance
   * - 4
     - HSE
     - RW1C
     - 0
     - the engine reports a Host System Error (RS is cleared in the same cycle)
   * - 3
     - FLR
     - RW1C
     - 0
     - FRINDEX[10:0] wraps from 0x7FF to 0
   * - 2
     - PCD
     - RW1C
     - 0
     - the root port reports a change
   * - 1
     - USBERRINT
     - RW1C
     - 0
     - an error interrupt is reported and the threshold is reached
   * - 0
     - USBINT
     - RW1C
     - 0
     - an interrupt is reported and the threshold is reached

A bit that is set and written 1 in the same core cycle stays set. USBINT and USBERRINT requests
are held until a microframe start at which the count of microframe starts since the last posting
(or since RS was set) reaches ITC, and they are posted at once while RS is 0.

hb_irq_n is low while (USBSTS and USBINTR) has any of bits 5:0 set. It falls three to four hb_clk
cycles after such a bit is set and rises as long after the last one clears.

.. list-table:: Other operational registers
   :header-rows: 1
   :widths: 10 20 10 14 12 34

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
     - enables for USBSTS bits 5:0
   * - 0x602C
     - FRINDEX
     - 13:0
     - RW while HCH is 1
     - 0
     - microframe index, frame list entry = FRINDEX[10:3]. Writes while HCH is 0 are ignored.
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
     - next asynchronous QH, bits 4:0 read 0
   * - 0x6060
     - CONFIGFLAG
     - 0
     - RW
     - 0
     - stored and read back, no effect on the port
   * - 0x6064
     - PORTSC1
     - 31:0
     -
     -
     - port status and control, under `Root port`_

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
     - 0
     - PHY_RESET. 1 drives phy_rst_n low and holds the ULPI side in reset. Reset by rst_n only.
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

The engine's counters behind the three performance registers, and what they count exactly, are
given in `Schedule engine <schedule.rst>`_.

Microframe timer
================

The timer runs on core_clk while RS is 1. The first microframe starts in the second core cycle
after the write that sets RS, at the FRINDEX that software left. Every later microframe starts
17,125 core cycles after the one before, with FRINDEX one higher. At each start the engine gets
``uf_start`` with ``uf_cycle`` at 0, and the packet DMA gets an SOF request for frame
FRINDEX[13:3] if the port is enabled and not suspended. When RS is cleared the timer stops and
FRINDEX keeps its value.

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
   :widths: 34 66

   * - requests that meet
     - outcome
   * - two bus accesses
     - served in bus order, one at a time
   * - two ports on one bank in one cycle
     - The bank takes the walker first, then the DMA port, then the host. The others wait, and
       no request is lost.
   * - packet DMA and write-back on the DMA port
     - The packet DMA's own requests go first. A write-back request is taken in a cycle in which
       the packet DMA has none. Responses come back in the order the reads were accepted.
   * - a write and a later read of the same word
     - A write accepted by the buffer memory in cycle t is seen by every read accepted after t,
       from any port.
   * - two writes to one word from different ports
     - The order is free while both wait for the bank.
   * - host write to a cached QH or qTD, or to one being filled
     - The write is snooped in the cycle the buffer memory accepts it and invalidates the slot or
       the fill in flight. The engine's rules are in `Schedule engine <schedule.rst>`_.
   * - host write and write-back to the same qTD
     - The order is free. Software must not write a qTD or an overlay that the controller owns
       (Active set), as EHCI requires.
   * - a memory write and the doorbell
     - USBCMD.IAAD is a register write, so it is served after every earlier memory write has
       been accepted by the buffer memory. The doorbell pulse follows in the next core cycle.
   * - host write to the frame-list entry of a prefetched microframe
     - The engine drops that microframe's set and walks it again
       (`Schedule engine <schedule.rst>`_).
   * - cache SRAM reads and writes, budget checks and debits
     - inside the engine, given in `Schedule engine <schedule.rst>`_
   * - a status bit set by the controller and cleared by software in one cycle
     - the bit stays set
   * - a bus write to an operational register during HCRESET
     - dropped
   * - an SOF request and a transaction
     - A SOF requested before or in the same cycle as a transaction goes on the bus first. A SOF
       requested while a transaction runs goes out when the transaction has finished.

Root port and ULPI link
=======================

The packet DMA takes one transaction at a time from the issue unit, writes a command block into
the TX FIFO and, for OUT and SETUP, the payload from buffer memory. The ULPI link on ulpi_clk runs
the transaction on the bus and returns IN data and one status word through the RX FIFO. The packet
DMA writes the data into buffer memory and hands the result to the write-back unit. The root port
on core_clk keeps PORTSC and drives the PHY through register writes and line signalling that the
link carries out, and it keeps working while the PHY has stopped ulpi_clk.

ULPI pins
---------

The output enable of ulpi_data[7:0] is ulpi_dir sampled at the last rising edge, inverted, so the
link drives the data pins exactly in the cycles after an edge at which ulpi_dir was sampled low.
It lets go of the bus in the turnaround cycle after the PHY raises ulpi_dir. ULPI wants the next
byte in the cycle after nxt, so ulpi_nxt and ulpi_dir also pass one multiplexer level into the
ulpi_data and ulpi_stp output flops. The ULPI budgets of 10.8 ns each way, with 5 pF of board load
on each ULPI output, cover that level.

While the link is in reset, ulpi_stp is high and ulpi_data is not driven. While the link owns the
bus and has nothing to send, it drives 00h (NOOP). Cycle counts below are rising edges of ulpi_clk
unless they are given in core cycles.

Transmit
--------

A transmit starts with a TX CMD byte on ulpi_data. The link holds the TX CMD until it samples
ulpi_nxt high with ulpi_dir low. If the PHY raises ulpi_dir before that, the link keeps the same
TX CMD and offers it again once ulpi_dir has been sampled low. After the TX CMD is taken, the link
puts the next byte on the bus at every edge at which it samples ulpi_nxt high. At the edge that
takes the last byte, it raises ulpi_stp for one cycle and drives 00h.

If the PHY takes a byte that the link does not have yet (a TX FIFO underrun), the link raises
ulpi_stp with FFh on the data pins, which the PHY turns into a bit-stuff error. If the PHY raises
ulpi_dir after it has taken the TX CMD of a packet, the packet is lost and the transaction ends as
ERROR. A register write cut off this way is repeated from its TX CMD.

.. list-table:: Packets sent by the link
   :header-rows: 1
   :widths: 16 14 70

   * - packet
     - TX CMD
     - bytes after the TX CMD
   * - SOF
     - 45h
     - frame[7:0], {CRC5, frame[10:8]}
   * - OUT, IN, SETUP, PING
     - 41h, 49h, 4Dh, 44h
     - {endpoint[0], address[6:0]}, {CRC5, endpoint[3:1]}
   * - SPLIT
     - 48h
     - {SC, hub address}, {S, hub port}, {CRC5, ET[1:0], E}
   * - DATA0, DATA1, DATA2, MDATA
     - 43h, 4Bh, 47h, 4Fh
     - payload, CRC16 low byte, CRC16 high byte
   * - ACK
     - 42h
     - none
   * - chirp, resume K
     - 40h (NOPID)
     - 00h for K and FFh for J, for as long as the root port asks

CRC5 and CRC16 are the USB ones, with the field's bit 0 sent first. A SETUP token to address 0,
endpoint 0 therefore goes out as 4Dh, 00h, 10h, and a zero-length data packet as its TX CMD
followed by 00h, 00h.

In the split token, SC is 0 for a start-split and 1 for a complete-split, and ET is the endpoint
type of the transaction (00 control, 01 isochronous, 10 bulk, 11 interrupt).

.. list-table:: S and E bits of the split token
   :header-rows: 1
   :widths: 50 25 25

   * - transaction
     - S
     - E
   * - isochronous OUT start-split
     - split_position[1]
     - split_position[0]
   * - other isochronous split
     - 0
     - 0
   * - control, bulk or interrupt split
     - low_speed
     - 0

Register access
---------------

A register write is TX CMD 80h + address, then the data byte, then ulpi_stp for one cycle. A
register read is TX CMD C0h + address. After the PHY takes it, the link expects ulpi_dir high for
a turnaround cycle and the register value in the next cycle with ulpi_nxt low. If ulpi_nxt is high
in that turnaround (a receive takes the bus), or no value arrives within 8 cycles after the TX CMD
was taken, the read is repeated. Only the immediate register addresses are used. Register
accesses are made between transactions, never inside one.

Receive
-------

The link decodes the PHY's cycles as ULPI defines them. The first cycle after ulpi_dir rises is a
turnaround. If ulpi_nxt is high in it, a packet has started (RxActive). After that, a cycle with
ulpi_nxt high carries a packet byte and a cycle with ulpi_nxt low an RX CMD. The link uses the RX
CMD fields LineState ([1:0]) and RxEvent ([5:4], with 01 RxActive, 11 RxActive with RxError,
10 HostDisconnect and 00 none). A packet ends with an RX CMD that clears RxActive or with ulpi_dir
falling. VbusState, ID and alt_int are ignored.

Bus timing
----------

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - interval
     - cycles
     - parameter of ulpi_link
   * - from the edge that samples ulpi_stp high to the first edge that samples the next TX CMD of
       the same transaction (split token to token, token to data), or of the next command.
       PHY register accesses are not commands here and may follow sooner.
     - 20, at least 20 before the next command
     - GAP_AFTER_TX = 16
   * - from the end of a received data packet to the first edge that samples the ACK's TX CMD.
       The end is the edge that samples the RX CMD clearing RxActive, or the first edge that
       samples ulpi_dir low, whichever is earlier.
     - 12
     - GAP_AFTER_RX = 6
   * - response timeout, the last edge after the one that samples ulpi_stp high at which
       RxActive may first be sampled for the response to be taken, either ulpi_dir and ulpi_nxt
       high together in the turnaround or the RX CMD carrying RxActive right after a turnaround
       with ulpi_nxt low
     - 105
     - RESPONSE_TIMEOUT = 106
   * - one chirp K or chirp J
     - 3000 bytes
     - CHIRP_BYTES
   * - OUT payload words in the TX FIFO before the first token of the transaction is sent
     - all, or 128
     - START_WORDS

The 105 cycles are 840 bit times at the link. Less the PHY's transmit-end and receive-start
delays, that places the timeout at the port inside the 736 to 816 bit times that USB 2.0 gives a
high-speed host. The link has no end-of-microframe guard, so the issue unit must not start a
transaction that cannot finish before the next SOF.

Transactions
------------

The link runs every TX FIFO command to its end before it takes the next one. A SOF command sends
one SOF token and produces no status word. A transaction command sends the packets below and
always ends with exactly one status word in the RX FIFO.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - transaction
     - packets from the host
     - then
   * - OUT or SETUP
     - token, DATA
     - handshake
   * - IN
     - token
     - DATA or handshake, and ACK from the host after good data
   * - PING
     - token
     - handshake
   * - high-speed isochronous OUT (split = 0, split_type = 01)
     - token, DATA
     - nothing
   * - high-speed isochronous IN
     - token
     - DATA, no ACK
   * - start-split OUT or SETUP, control or bulk
     - SPLIT, token, DATA
     - handshake
   * - start-split OUT, interrupt or isochronous
     - SPLIT, token, DATA
     - nothing
   * - start-split IN, control or bulk
     - SPLIT, token
     - handshake
   * - start-split IN, interrupt or isochronous
     - SPLIT, token
     - nothing
   * - complete-split OUT or SETUP
     - SPLIT, token
     - handshake
   * - complete-split IN
     - SPLIT, token
     - DATA or handshake, no ACK

.. list-table:: Outcome in the status word
   :header-rows: 1
   :widths: 20 80

   * - outcome
     - when
   * - ACK
     - ACK received, or a start-split OUT or IN of an interrupt endpoint was sent (no handshake)
   * - NAK, STALL, NYET
     - that handshake received
   * - ERROR
     - no response within the timeout, a bad PID check, RxError, a bad CRC16, a handshake with
       more than one byte, a data packet where a handshake was due, the ERR handshake to anything
       but a complete-split, or the PHY raised ulpi_dir during a packet of the host
   * - BABBLE
     - a data packet with more payload bytes than length, and no ACK is sent
   * - BUFFER
     - TX FIFO underrun during an OUT data packet, or the RX FIFO full during an IN data packet
   * - ISO
     - isochronous data received (high speed or complete-split), or an isochronous OUT sent
   * - DATA
     - data with a good CRC16 received, and for a non-split, non-isochronous IN the link has
       sent ACK
   * - ERR
     - the ERR handshake to a complete-split, by which the translator reports that the full- or
       low-speed transaction failed

The bytes field is the OUT length after ACK, after NYET of a transaction that is not a
complete-split and after an OUT that has no handshake, and 0 after any other OUT outcome. For an
IN it is the number of payload bytes that went to the RX FIFO, which for BABBLE is length. The
data PID field is the received PID after a data packet, and otherwise the transaction's own.

IN payload reaches the RX FIFO while the packet arrives, so an IN that ends as ERROR may already
have written up to length bytes into its buffer. No byte beyond length is ever written.

Packet DMA
----------

The packet DMA accepts a transaction only while no SOF is waiting. A SOF requested while a
transaction runs is written after that transaction's command block. The next transaction is
accepted after the write-back unit has taken the result, and the result is handed over only after
every IN data write has been accepted by the buffer memory.

OUT payload and IN data follow buf_addr byte by byte. When the address crosses a 4 KB boundary it
continues at {next_page, 000h}. IN data is written with byte strobes, so no byte outside the
received payload changes.

PHY settings
------------

The root port writes these registers. Every other PHY register keeps its reset value, and the
PHY is expected to come out of reset with Function Control at 41h.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - register
     - address
     - value
     - when
   * - OTG Control
     - 0Ah
     - 06h
     - after power-on of the port and after every PHY reset (DpPulldown and DmPulldown)
   * - Function Control
     - 04h
     - 45h
     - idle at full speed, after OTG Control, at the end of a reset without a chirp, and when the
       port is disabled or suspended
   * - Function Control
     - 04h
     - 50h
     - bus reset with the high-speed transceiver and terminations and OpMode 10, which drives SE0
   * - Function Control
     - 04h
     - 40h
     - high-speed operation, after the chirp and after resume
   * - Function Control
     - 04h
     - 55h
     - resume K (full speed, OpMode 10), before the NOPID transmit of 00h bytes
   * - Function Control
     - 04h
     - 05h
     - enter low-power mode (SuspendM = 0)

After the first 45h the root port reads Function Control back and repeats OTG Control and
Function Control until it reads 45h. It then watches the line for an attach.

Low-power mode
--------------

The PHY enters low-power mode at the end of the write of 05h. From then on the link ignores the
bus until the PHY lowers ulpi_dir again. The root port reads the line state from ulpi_data[1:0]
through synchronizers on core_clk, so the PHY may stop ulpi_clk. ulpi_data[3] (the PHY's
interrupt) is not used.

To wake the PHY, the root port raises ulpi_stp through an asynchronous set of the stp flop, which
works with ulpi_clk stopped. ulpi_stp stays high until the root port has seen ulpi_dir low
through its synchronizer, and falls on a ulpi_clk edge less than 400 ns after ulpi_dir falls.
The PHY is expected to set SuspendM again by itself. A PHY that still holds ulpi_dir high 4 ms
after the port is powered is taken to be asleep and woken the same way.

Root port
---------

.. list-table:: PORTSC1 (0x6064), reset value 0x0000_0000
   :header-rows: 1
   :widths: 10 12 8 8 62

   * - bits
     - name
     - access
     - reset
     - function
   * - 0
     - CCS
     - RO
     - 0
     - a device is attached
   * - 1
     - CSC
     - RW1C
     - 0
     - CCS has changed
   * - 2
     - PE
     - RW
     - 0
     - port enabled, writing 0 disables it and writing 1 has no effect
   * - 3
     - PEDC
     - RW1C
     - 0
     - set when an over-current disables an enabled port
   * - 4
     - OCA
     - RO
     - 0
     - port_ovc_n is low (after its filter)
   * - 5
     - OCC
     - RW1C
     - 0
     - OCA has changed
   * - 6
     - FPR
     - RW
     - 0
     - Force port resume. Set by software while the port is enabled and suspended, or by a
       remote wake. Reads 1 until the port is back in high-speed operation.
   * - 7
     - SUSP
     - RW
     - 0
     - Writing 1 suspends an enabled port, and writing 0 has no effect. Reads 1 until a resume
       has finished.
   * - 8
     - PR
     - RW
     - 0
     - Port reset. Writing 1 while PP = 1 starts a bus reset and clears PE, and writing 0 ends
       it. Reads 1 until the reset has finished.
   * - 11:10
     - LS
     - RO
     - 0
     - line status, bit 11 D+ and bit 10 D- (10b J, 01b K, 00b SE0), from the last RX CMD, or
       from the pins in low-power mode
   * - 12
     - PP
     - RW
     - 0
     - port power, drives port_pwr. Cleared by over-current, and cannot be set during it.
   * - 13
     - PO
     - RO
     - 0
     - port owner, always 0 since there is no companion controller
   * - 19:14
     - PIC, PTC
     - RO
     - 0
     - no port indicators, no test modes
   * - 22:20
     - WKCNNT_E, WKDSCNNT_E, WKOC_E
     - RW
     - 0
     - stored and read back, with no other effect since the chip has no wake signal

Bits 9 and 31:23 are reserved. Writes act on the bytes whose strobes are set. Every event that sets
CSC, PEDC or OCC, and a remote wake that sets FPR, gives USBSTS.PCD one pulse.

.. list-table:: Port states
   :header-rows: 1
   :widths: 16 20 64

   * - state
     - PORTSC
     - behaviour
   * - powered off
     - PP = 0
     - port_pwr is low. A write of PP = 1 sets up the PHY (see PHY settings), then the port is
       detached.
   * - detached
     - CCS = 0
     - The line state away from SE0 for FILTER_CYCLES sets CCS and CSC.
   * - attached
     - CCS = 1, PE = 0
     - SE0 for FILTER_CYCLES clears CCS and sets CSC. PR = 1 starts a bus reset.
   * - reset
     - PR = 1
     - Function Control 50h. Chirp K from the device for FILTER_CYCLES, then the end of that K,
       starts the host chirp (K first) until software writes PR = 0. Then the chirp ends, the line
       stays SE0 for CHIRP_END_CYCLES, Function Control becomes 40h, PE is set and PR clears. If
       software ends the reset before a device chirp, Function Control goes back to 45h and the
       port stays attached but disabled, which is what a full- or low-speed device gets. The line
       filter then starts over, so the SE0 of the reset itself never counts as a detach.
   * - enabled
     - PE = 1
     - SOFs and transactions run. A HostDisconnect RX CMD clears PE and CCS and sets CSC.
   * - suspending
     - SUSP = 1
     - After the packet DMA and the link have been idle for QUIET_CYCLES, Function Control 45h,
       then REVERT_CYCLES for the device to show its full-speed J. SE0 then counts as a detach.
   * - suspended
     - SUSP = 1
     - Function Control 05h, PHY in low-power mode. K on the line for FILTER_CYCLES is a remote
       wake (FPR set), and SE0 for FILTER_CYCLES a detach. FPR, PR, PE = 0, PP = 0 and
       over-current also wake the PHY.
   * - resuming
     - SUSP = 1, FPR = 1
     - Function Control 55h and a NOPID transmit of 00h (K) for at least RESUME_CYCLES and until
       software writes FPR = 0, then Function Control 40h. SUSP and FPR clear and the port is
       enabled again.

Writing PE = 0 to an enabled port sets Function Control 45h, waits REVERT_CYCLES and leaves the
port attached (or detached, if the line is then SE0). Writing PP = 0, an over-current or a PHY
reset ends every state. CCS and PE clear (CSC is set if CCS was 1), and a sleeping PHY is woken
first. An over-current also clears PP and sets PEDC if the port was enabled. After a PHY reset
the port sets the PHY up again and looks for the device as after power-on.

The root port counts core cycles of 7.299 ns. The constants below are parameters of port_ctrl
with the values of USB 2.0, and nothing shortens them.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 50

   * - parameter
     - core cycles
     - time
     - use
   * - FILTER_CYCLES
     - 343
     - 2.5 us
     - attach, detach, device chirp K and remote-wake K must hold this long (TDCNN, TFILT)
   * - CHIRP_END_CYCLES
     - 27,401
     - 200 us
     - SE0 between the end of the host chirp and high-speed operation (TDCHSE0)
   * - RESUME_CYCLES
     - 2,740,102
     - 20 ms
     - shortest resume K (TDRSMDN)
   * - REVERT_CYCLES
     - 548,021
     - 4 ms
     - the device's return to full speed after the host stops high-speed traffic (TWTREV,
       3.125 ms at most), and the PHY start-up wait
   * - QUIET_CYCLES
     - 274
     - 2 us
     - idle time of the packet DMA and the link before suspend
   * - OVERCURRENT_CYCLES
     - 137
     - 1 us
     - port_ovc_n must hold a new level one cycle longer than this

FIFO word formats
-----------------

Both FIFOs hold 256 words of 32 bits. Payload bytes are packed with the first byte in bits 7:0.

.. list-table:: TX FIFO (packet DMA to link)
   :header-rows: 1
   :widths: 20 10 70

   * - word
     - bits
     - field
   * - SOF
     - 31:28
     - 1h
   * -
     - 10:0
     - frame number (FRINDEX[13:3])
   * - command 0
     - 31:28
     - 2h
   * -
     - 27:26
     - token (0 OUT, 1 IN, 2 SETUP, 3 PING)
   * -
     - 25:24
     - data PID (0 DATA0, 1 DATA1, 2 DATA2, 3 MDATA)
   * -
     - 22:16
     - device address
   * -
     - 15:12
     - endpoint
   * -
     - 10:0
     - length
   * - command 1
     - 31
     - split
   * -
     - 30
     - complete_split
   * -
     - 29
     - low_speed
   * -
     - 28:27
     - split_type
   * -
     - 26:25
     - split_position
   * -
     - 22:16
     - hub address
   * -
     - 14:8
     - hub port
   * - payload
     - 31:0
     - ceil(length / 4) words after command 1, for OUT and SETUP unless complete_split is set

Unlisted bits are 0. A word with another kind in 31:28 where a SOF or command 0 is expected is
read and dropped.

.. list-table:: RX FIFO (link to packet DMA)
   :header-rows: 1
   :widths: 20 10 70

   * - word
     - bits
     - field
   * - group header
     - 31:28
     - 3h
   * -
     - 6:0
     - payload bytes in the group, 1 to 64, followed by ceil(bytes / 4) data words
   * - status
     - 31:28
     - 4h
   * -
     - 27:24
     - outcome (result_t encoding)
   * -
     - 23:22
     - data PID
   * -
     - 10:0
     - bytes

IN payload comes in groups of at most 64 bytes. The link reserves the header slot when a group
starts and fills it when the group closes, and the reader never sees the words behind a header
before the header itself. The status word is always the last word of a transaction.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - reset
     - length
     - clears
     - keeps
   * - rst_n
     - Low for at least 40 ns. Every domain asserts at once and is released two edges of its own
       clock after rst_n rises.
     - Everything but the TAP, including the staged half, CHIPCTL, PORTSC (port_pwr low) and
       both ULPI FIFOs. Aborts a BIST march. phy_rst_n is low and stays low for 1,024 core cycles
       after the release.
     - memory contents
   * - trst_n
     - Low for at least 50 ns, so that the BIST controller sees the TAP inactive before the
       start request changes.
     - the TAP, which selects IDCODE
     - everything else, including a running BIST march
   * - HCRESET
     - 32 core cycles (234 ns) from the core cycle after the write is committed
     - USBCMD, USBSTS, USBINTR, FRINDEX, ASYNCLISTADDR, CONFIGFLAG, pending interrupts and the
       timer. The engine, the packet DMA, both FIFOs, the link and the root port (the port is
       powered off, and a PHY in low-power mode sees ulpi_stp high and wakes).
     - bus FIFOs, staged half, read copy, CHIPCTL, buffer memory, frame list
   * - PHY reset
     - While CHIPCTL.PHY_RESET is 1, plus 1,024 core cycles (7.5 us) after it is cleared, and
       until ulpi_clk runs again.
     - The link and both FIFOs, and with them the engine and the packet DMA. A transaction in
       progress is dropped without a result, a packet on the bus is cut, and a partly written
       IN buffer stays as it is. USBINT and USBERRINT requests that the threshold still holds
       are lost.
     - registers, host bus, and the root port, which loses the device as under port states and
       sets the PHY up again when the link is back
   * - BIST hold
     - the march, about 10,300 core cycles
     - as HCRESET for the engine, the packet DMA, both FIFOs, the link and the root port
     - host bus unit and registers. Host memory accesses during the march are lost, and memory
       contents are undefined after it.

HCRESET reads 0 after its 32 core cycles even while the engine, the DMA and the ULPI side are still
held, since they are released from HCRESET or the PHY reset only when the ULPI side is out of reset
and its clock runs. No host access waits on the ULPI domain or the engine, so registers, buffer
memory, the frame list and CHIPCTL answer while ulpi_clk is stopped, the PHY is in reset or HCRESET
holds the engine. The frame list's port is reset by rst_n alone for that reason.

Unlike the levels of USBCMD, the doorbell is a single request to the engine, so it is not taken
while the engine is held (PHY reset, BIST hold, or HCRESET until the ULPI side is back), and IAAD
stays 0. A doorbell that the engine has not answered when its reset starts is dropped in the same
cycle. IAAD then clears and no IAA follows. Either way the next doorbell after the reset is
answered as usual.

Each crossing is reset as one unit. A reset of either side clears both sides' pointers and edge
detectors, and each side of a FIFO leaves reset two of its own clock edges after both reset
inputs are released. The request, acknowledge and line-state crossings between the root port and
the link are reset the same way, so a PHY register request in flight when the link is reset is
dropped and the root port starts over. In test mode the reset synchronizers are bypassed and
rst_n acts directly.

.. list-table:: Pins while the logic behind them is in reset
   :header-rows: 1
   :widths: 24 76

   * - pins
     - behaviour
   * - hb_ready, hb_data, hb_irq_n
     - While the hb_clk domain is in reset, hb_ready is low, hb_data is not driven and hb_irq_n
       is high. The pin side takes no access until the core side has left reset. An access that
       is already waiting (hb_cs_n low) is then served normally, so the first access after rst_n
       only takes longer. An access in progress when rst_n is asserted is sampled again after
       reset and completed then, and a posted write that was acknowledged but not yet written is
       lost.
   * - ulpi_data, ulpi_stp
     - While the link is in reset, ulpi_stp is high and ulpi_data is not driven.
   * - phy_rst_n
     - low during rst_n and while CHIPCTL.PHY_RESET is 1, and for 1,024 core cycles after either
   * - port_pwr
     - low while the root port is in reset (rst_n, HCRESET, BIST hold)
   * - tdo
     - not driven while trst_n is low
   * - hb_data in test mode
     - pad directions follow test_mode alone, inputs on [7:0] and outputs on [15:8]
