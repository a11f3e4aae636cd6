==========================
Root port and ULPI link
==========================

The root port runs through an external ULPI 1.1 PHY in clock-output mode. The packet DMA takes
one transaction at a time from the issue unit, writes a command block into the TX FIFO and, for
OUT and SETUP, the payload from buffer memory. The ULPI link on ulpi_clk runs the transaction on
the bus and returns IN data and one status word through the RX FIFO, and the packet DMA writes the
data into buffer memory and hands the result to the write-back unit. The root port on core_clk
keeps PORTSC and drives the PHY through register writes and line signalling that the link carries
out. It keeps working while the PHY has stopped ulpi_clk.

Electrical and timing rules
===========================

Every ULPI output comes from a flop clocked by ulpi_clk, and every ULPI input enters a flop. The
output enable of ulpi_data[7:0] is ulpi_dir sampled at the last rising edge, inverted, so the
link drives the data pins exactly in the cycles after an edge at which ulpi_dir was sampled low.
It lets go of the bus in the turnaround cycle after the PHY raises ulpi_dir. ULPI wants the next
byte in the cycle after nxt, so ulpi_nxt and ulpi_dir also pass one multiplexer level into the
ulpi_data and ulpi_stp output flops. The ULPI input and output budgets of 10.8 ns each, with 5 pF
of board load on each ULPI output, cover that level.

While the link is in reset, ulpi_stp is high and ulpi_data is not driven. While the link owns the
bus and has nothing to send, it drives 00h (NOOP).

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - pin
     - direction
     - behaviour
   * - ulpi_data[7:0]
     - inout
     - TX CMD, packet and register bytes from the link. RX CMD, receive data and register data
       from the PHY. Linestate on [1:0] in low-power mode
   * - ulpi_dir
     - in
     - PHY owns the bus while high
   * - ulpi_nxt
     - in
     - PHY takes the byte on the bus at this edge (link owns the bus), or receive data (PHY owns it)
   * - ulpi_stp
     - out
     - one cycle high after the last byte of a transmit or register write, and held high to wake
       the PHY from low-power mode and while the link is in reset
   * - port_pwr
     - out
     - PORTSC.PP, high switches port power on
   * - port_ovc_n
     - in
     - over-current from the port power switch, active low, asynchronous

Cycle counts below are rising edges of ulpi_clk unless they are given in core cycles.

Transmit
========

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
===============

A register write is TX CMD 80h + address, then the data byte, then ulpi_stp for one cycle. A
register read is TX CMD C0h + address. After the PHY takes it, the link expects ulpi_dir high for
a turnaround cycle and the register value in the next cycle with ulpi_nxt low. If ulpi_nxt is high
in that turnaround (a receive takes the bus) or no value arrives within 8 cycles after the TX CMD
was taken, the read is repeated. Only the immediate register addresses are used.

Register accesses are made between transactions, never inside one.

Receive
=======

The link decodes the PHY's cycles as ULPI defines them. The first cycle after ulpi_dir rises is a
turnaround. If ulpi_nxt is high in it, a packet has started (RxActive). After that, a cycle with
ulpi_nxt high carries a packet byte and a cycle with ulpi_nxt low an RX CMD. The link uses these
RX CMD fields: LineState ([1:0]), and RxEvent ([5:4]: 01 RxActive, 11 RxActive with RxError,
10 HostDisconnect, 00 none). A packet ends with an RX CMD that clears RxActive or with ulpi_dir
falling. VbusState, ID and alt_int are ignored.

Bus timing
==========

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - interval
     - cycles
     - parameter of ulpi_link
   * - from the edge that samples ulpi_stp high to the first edge that samples the next TX CMD of
       the same transaction (split token to token, token to data), or of the next command
     - 20, at least 20 before the next command
     - GAP_AFTER_TX = 16
   * - from the end of a received data packet to the first edge that samples the ACK's TX CMD.
       The end is the edge that samples the RX CMD clearing RxActive, or the first edge that
       samples ulpi_dir low, whichever is earlier
     - 12
     - GAP_AFTER_RX = 6
   * - response timeout: the last edge after the one that samples ulpi_stp high at which
       ulpi_dir and ulpi_nxt may first be sampled high together for the response to be taken
       (104 if the response starts with an RX CMD carrying RxActive)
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
high-speed host. The link has no end-of-microframe guard: the issue unit must not start a
transaction that cannot finish before the next SOF.

Transactions
============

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
       more than one byte, a data packet where a handshake was due, the ERR handshake, or the PHY
       raised ulpi_dir during a packet of the host
   * - BABBLE
     - a data packet with more payload bytes than length (no ACK is sent)
   * - BUFFER
     - TX FIFO underrun during an OUT data packet, or the RX FIFO full during an IN data packet
   * - ISO
     - isochronous data received (high speed or complete-split), or an isochronous OUT sent
   * - DATA
     - data with a good CRC16 received, and for a non-split, non-isochronous IN the ACK sent

The bytes field is the OUT length after ACK, after NYET of a transaction that is not a
complete-split and after an OUT that has no handshake, and 0 after any other OUT outcome. For an
IN it is the number of payload bytes that went to the RX FIFO, which for BABBLE is length. The
data PID field is the received PID after a data packet, and otherwise the transaction's own.

IN payload reaches the RX FIFO while the packet arrives, so an IN that ends as ERROR may already
have written up to length bytes into its buffer. No byte beyond length is ever written.

PHY settings
============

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
     - idle at full speed: after OTG Control, at the end of a reset without a chirp, when the port
       is disabled and when it is suspended
   * - Function Control
     - 04h
     - 50h
     - bus reset (high-speed transceiver and terminations, OpMode 10): the line is SE0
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
==============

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
=========

PORTSC
------

.. list-table:: PORTSC (0x6064), reset value 0000_0000h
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
     - RWC
     - 0
     - CCS has changed
   * - 2
     - PE
     - RW
     - 0
     - port enabled. Writing 0 disables the port, writing 1 has no effect
   * - 3
     - PEDC
     - RWC
     - 0
     - set when an over-current disables an enabled port
   * - 4
     - OCA
     - RO
     - 0
     - port_ovc_n is low (after its filter)
   * - 5
     - OCC
     - RWC
     - 0
     - OCA has changed
   * - 6
     - FPR
     - RW
     - 0
     - force port resume, set by software while the port is enabled and suspended, or by a
       remote wake. Reads 1 until the port is back in high-speed operation
   * - 7
     - SUSP
     - RW
     - 0
     - writing 1 suspends an enabled port, writing 0 has no effect. Reads 1 until a resume has
       finished
   * - 8
     - PR
     - RW
     - 0
     - port reset. Writing 1 while PP = 1 starts a bus reset and clears PE, writing 0 ends it.
       Reads 1 until the reset has finished
   * - 9
     - reserved
     - RO
     - 0
     -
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
     - port power, drives port_pwr. Cleared by over-current, and cannot be set during it
   * - 13
     - PO
     - RO
     - 0
     - port owner (no companion controller)
   * - 19:14
     - PIC, PTC
     - RO
     - 0
     - no port indicators, no test modes
   * - 22:20
     - WKCNNT_E, WKDSCNNT_E, WKOC_E
     - RW
     - 0
     - stored and read back. The chip has no wake signal, so they have no other effect
   * - 31:23
     - reserved
     - RO
     - 0
     -

Writes act on the bytes whose strobes are set. Every event that sets CSC, PEDC or OCC, and a
remote wake that sets FPR, gives USBSTS Port Change Detect one pulse. CONFIGFLAG has no effect on the
port.

Port states
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - state
     - PORTSC
     - behaviour
   * - powered off
     - PP = 0
     - port_pwr low. A write of PP = 1 sets up the PHY (see PHY settings), then detached
   * - detached
     - CCS = 0
     - the line state away from SE0 for FILTER_CYCLES sets CCS and CSC
   * - attached
     - CCS = 1, PE = 0
     - SE0 for FILTER_CYCLES clears CCS and sets CSC. PR = 1 starts a bus reset
   * - reset
     - PR = 1
     - Function Control 50h. Chirp K from the device for FILTER_CYCLES, then the end of that K,
       starts the host chirp (K first) until software writes PR = 0. Then the chirp ends, the line
       stays SE0 for CHIRP_END_CYCLES, Function Control becomes 40h, PE is set and PR clears. If
       software ends the reset before a device chirp, Function Control goes back to 45h and the
       port stays attached but disabled, which is what a full- or low-speed device gets
   * - enabled
     - PE = 1
     - SOFs and transactions run. A HostDisconnect RX CMD clears PE and CCS and sets CSC
   * - suspending
     - SUSP = 1
     - after the packet DMA and the link have been idle for QUIET_CYCLES, Function Control 45h,
       then REVERT_CYCLES for the device to show its full-speed J. SE0 then counts as a detach
   * - suspended
     - SUSP = 1
     - Function Control 05h, PHY in low-power mode. K on the line for FILTER_CYCLES is a remote
       wake (FPR set), and SE0 for FILTER_CYCLES a detach. FPR, PR, PE = 0, PP = 0 and
       over-current also wake the PHY
   * - resuming
     - SUSP = 1, FPR = 1
     - Function Control 55h and a NOPID transmit of 00h (K) for at least RESUME_CYCLES and until
       software writes FPR = 0, then Function Control 40h. SUSP and FPR clear and the port is
       enabled again

Writing PE = 0 to an enabled port sets Function Control 45h, waits REVERT_CYCLES and leaves the
port attached (or detached, if the line is then SE0). Writing PP = 0, an over-current or a PHY
reset ends every state: CCS and PE clear (CSC set if CCS was 1), and a sleeping PHY is woken
first. An over-current also clears PP and sets PEDC if the port was enabled. After a PHY reset
the port sets the PHY up again and looks for the device as after power-on.

Timing constants
----------------

The root port counts core cycles of 7.299 ns. The constants are parameters of port_ctrl with the
values of USB 2.0, and nothing shortens them.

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
     - device's return to full speed after the host stops high-speed traffic (TWTREV 3.125 ms
       at most), and the PHY start-up wait
   * - QUIET_CYCLES
     - 274
     - 2 us
     - idle time of the packet DMA and the link before suspend
   * - OVERCURRENT_CYCLES
     - 137
     - 1 us
     - port_ovc_n must hold a new level one cycle longer than this

FIFO word formats
=================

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

Packet DMA
==========

The packet DMA accepts a transaction only while no SOF is waiting, so a SOF requested before or in
the same cycle as a transaction goes on the bus first. A SOF requested while a transaction runs is
written after that transaction's command block and goes out when the transaction has finished.
The next transaction is accepted after the write-back unit has taken the result. The result is
handed over only after every IN data write has been accepted by the buffer memory.

OUT payload and IN data follow buf_addr byte by byte. When the address crosses a 4 KB boundary it
continues at {next_page, 000h}. IN data is written with byte strobes, so no byte outside the
received payload changes.

On the DMA port of the buffer memory the packet DMA's own requests go first. A write-back request
is taken in a cycle in which the packet DMA has none, and the responses of both come back in the
order their reads were accepted.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect on the link side
   * - rst_n
     - everything is reset: PORTSC reads 0 and port_pwr is low, both FIFOs are empty, the link
       holds ulpi_stp high and does not drive ulpi_data
   * - HCRESET
     - as rst_n for the packet DMA, both FIFOs, the link and the root port, so the port is powered
       off. A PHY left in low-power mode sees ulpi_stp high and wakes
   * - PHY reset
     - the link and both FIFOs are held in reset while phy_rst_n is low and until ulpi_clk runs
       again, and the engine and the packet DMA with them. A transaction in progress is dropped
       without a result, a packet on the bus is cut, and a partly written IN buffer stays as it
       is. The root port is not reset: it loses the device as described under port states and
       sets the PHY up again when the link is back
   * - BIST hold
     - as HCRESET for the length of the march

Each FIFO is reset as one unit: a reset of either side clears both pointers, and each side leaves
reset two of its own clock edges after both reset inputs are released. The request, acknowledge
and line-state crossings between the root port and the link are reset the same way, so a PHY
register request in flight when the link is reset is dropped and the root port starts over.
