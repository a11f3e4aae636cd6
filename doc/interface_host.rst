=====================================
Host bus, registers and resets (host)
=====================================

The host bus unit has a pin side on hb_clk and a core side on core_clk, joined by a four-entry
request FIFO and a response FIFO. The core side serves one request at a time, in bus order,
against the buffer memory, the frame list or the registers. Writes are posted, so the bus moves
on as soon as a write is queued, and a read waits for its data.

Bus timing
==========

Edges are counted from edge 0, the first rising edge of hb_clk that samples hb_cs_n low. The
chip ignores the samples taken at the two edges that follow its hb_ready cycle, so the next
access is sampled at the edge after the one at which the microcontroller saw hb_ready.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - access
     - hb_ready is sampled high at
   * - write, request FIFO not full
     - edge 2
   * - write, request FIFO full
     - edge 2 after the first edge that finds a free entry
   * - read, high half answered from the read copy (below)
     - edge 6
   * - read of a register
     - edge 7
   * - read of the buffer memory
     - edge 9
   * - read of the frame list
     - edge 7 plus the walker's frame-list latency in core cycles

The read figures were measured with the synchronizers in one phase. Another phase of hb_clk
against core_clk can add one cycle. Back-to-back writes take three cycles each (edge 0, edge 3,
edge 6, and so on), so the bus posts at most 16.7 million writes a second. The core side takes a
write in three core cycles, so the request FIFO fills only behind reads or a busy buffer memory.

An access cannot be withdrawn. Once hb_cs_n is sampled low the chip completes the access, even if
hb_cs_n rises before hb_ready.

Byte enables
============

A write changes only the bytes whose hb_be_n bit is low. A read returns both bytes whatever
hb_be_n is. A write with both byte enables high is still a write for the staging rule below, but
changes no byte.

Half-dword staging
==================

The unit holds at most one staged low half: a dword address and up to two bytes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - access to dword D
     - action
   * - write to the low half, nothing staged
     - the bytes are staged, nothing is written
   * - write to the low half, D staged
     - the new bytes replace the staged ones, nothing is written
   * - write to the low half, another dword E staged
     - E's staged bytes are written alone, then D's bytes are staged
   * - write to the high half, D staged
     - one write of D with the staged and the new bytes (up to four byte strobes)
   * - write to the high half, nothing or E staged
     - E's staged bytes (if any) are written alone, then D's high half alone
   * - read of either half, D staged
     - D's staged bytes are written alone, then D is read
   * - read, nothing or E staged
     - D is read, and E stays staged

"Written" means one write with byte strobes to the buffer memory bank, the frame-list entry or
the register. Until then the schedule engine and the DMA see the old dword, and the snoop of a
memory write happens in the cycle the buffer memory accepts the combined write.

A register write to the low half alone therefore takes effect only when the next write to another
dword, or a read of the same dword, arrives. Software writes every 32-bit register low half first
and high half second. For example, starting the schedule with the default threshold is a write of
0x0001 to 0x6020 followed by 0x0008 to 0x6022. A low-half write that is followed only by reads of
other addresses stays staged. The staged half is lost on rst_n and kept through HCRESET.

Read copy
=========

A read of the low half of a dword keeps the whole dword. If the very next bus access is a read of
the high half of the same dword, it returns bits 31:16 of that copy and does not read again. Any
other access in between drops the copy. Software that reads low half first gets a consistent
dword even when the controller changes it between the two reads (counters, FRINDEX, qTD tokens).

Ordering
========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests that meet
     - outcome
   * - two bus accesses
     - served in bus order, one at a time
   * - a memory write and the doorbell
     - USBCMD.IAAD is a register write, so it is served after every earlier memory write was
       accepted by the buffer memory; the doorbell pulse follows in the next core cycle
   * - a host write and a later read by the engine or the DMA
     - a write accepted by the buffer memory in cycle t is seen by every read accepted after t
   * - two writes to one word from different buffer memory ports
     - the order is not defined while both wait for the bank
   * - a bus write to an operational register during HCRESET
     - dropped

Registers
=========

Access types: RO read only, RW read and write, RW1C write 1 to clear, RW1S write 1 to set (cleared
by the controller), WO write only (reads 0). Reserved bits read 0 and ignore writes. Registers
honour byte enables through the staged byte strobes. Reads of the byte addresses 0x6000 to 0x60FF
that name no register, and of 0x4400 to 0x5FFF and 0x6100 to 0x7FFF, return 0.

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
     - interrupt threshold in microframes (0 acts as 1)
   * - 6
     - IAAD
     - RW1S
     - 0
     - doorbell; a write of 1 while IAAD is 0 and HCRESET is written 0 sends one doorbell pulse;
       cleared when the engine reports the advance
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
     - 256 entries
   * - 1
     - HCRESET
     - RW1S
     - 0
     - reads 1 for the 32 core cycles of the reset
   * - 0
     - RS
     - RW
     - 0
     - run; cleared by the controller on a Host System Error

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
     - RS is 0 and the engine reports idle; cleared one core cycle after RS is set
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
(or since RS was set) reaches ITC, and are posted at once while RS is 0. hb_irq_n goes low three
to four hb_clk cycles after (USBSTS and USBINTR) has a bit of 5:0 set, and high as long after it
has none.

.. list-table:: Other registers
   :header-rows: 1
   :widths: 10 20 10 14 12 34

   * - address
     - register
     - bits
     - access
     - reset
     - notes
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
     - writes while HCH is 0 are ignored
   * - 0x6030
     - CTRLDSSEGMENT
     - 31:0
     - RO
     - 0
     -
   * - 0x6034
     - PERIODICLISTBASE
     - 31:0
     - RO
     - 0x0000_4000
     -
   * - 0x6038
     - ASYNCLISTADDR
     - 31:5
     - RW
     - 0
     - bits 4:0 read 0
   * - 0x6060
     - CONFIGFLAG
     - 0
     - RW
     - 0
     - level to the root port
   * - 0x6064
     - PORTSC1
     - 31:0
     - root port
     - root port
     - passed through with its byte strobes
   * - 0x6080
     - CHIPCTL
     - 0
     - RW
     - 0
     - PHY_RESET; reset by rst_n only
   * - 0x6084
     - PERFCTL
     - 0
     - WO
     - 0
     - 1 clears the performance counters
   * - 0x6088
     - PERF_QH_FETCHES
     - 31:0
     - RO
     - 0
     -
   * - 0x608C
     - PERF_WALK_CYCLES
     - 31:0
     - RO
     - 0
     -
   * - 0x6090
     - PERF_HIT_LATENCY
     - 3:0
     - RO
     - 0
     -

The capability registers read 0x0100_0020 (0x6000), 0x0000_0011 (0x6004), 0x0000_0022 (0x6008)
and 0 (0x600C).

Microframe timer
================

The timer runs on core_clk while RS is 1. The first microframe starts in the second core cycle
after the write that sets RS, at the FRINDEX that software left, and every later microframe starts
17,125 core cycles after the one before with FRINDEX one higher. At each start the engine gets
uf_start with uf_cycle at 0, and the packet DMA gets a SOF request for frame FRINDEX[13:3] if the
port is enabled and not suspended. When RS is cleared the timer stops and FRINDEX keeps its value.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 32 30

   * - reset
     - length
     - clears
     - keeps
   * - rst_n
     - low for at least 40 ns; every domain asserts at once and releases 2 edges of its own clock
       after rst_n rises
     - everything but the TAP, including the staged half and CHIPCTL; phy_rst_n is low and stays
       low 1,024 core cycles after release
     - memory contents
   * - HCRESET
     - 32 core cycles (234 ns) from the core cycle after the commit of the write
     - USBCMD, USBSTS, USBINTR, FRINDEX, ASYNCLISTADDR, CONFIGFLAG, pending interrupts and the
       timer; engine, DMA, root port and ULPI link
     - bus FIFOs, staged half, read copy, CHIPCTL, buffer memory, frame list
   * - PHY reset
     - while CHIPCTL.PHY_RESET is 1, plus 1,024 core cycles (7.5 us) after it is cleared
     - ULPI side, and the engine and DMA until the ULPI side runs again
     - registers, root port, host bus
   * - BIST hold
     - the march
     - engine, DMA, root port, ULPI link
     - host bus unit and registers; host memory accesses during the march are lost, and the
       memory contents are undefined after it

While hb_clk's domain is in reset, hb_ready is low, hb_data is not driven and hb_irq_n is high.
The pin side takes no access until the core side has left reset; an access that is already
waiting (hb_cs_n low) is then served normally, so the first access after rst_n only takes longer.
An access in progress when rst_n is asserted is sampled again after reset and completed then, and
a posted write that was acknowledged but not yet written is lost. No host access waits on the
ULPI domain: registers, memory and CHIPCTL answer while ulpi_clk is stopped or the PHY is in
reset. The engine's units, the DMA and the ULPI side of the link are released from HCRESET or the
PHY reset only when the ULPI side is out of reset and its clock runs, but USBCMD.HCRESET reads 0
after 32 core cycles regardless.
