===============
Schedule engine
===============

The schedule engine is four units on core_clk: the walker reads the schedule from buffer memory,
the qTD cache (``qcache``) holds what the walker found, the issue unit turns cached slots into
transactions for the packet DMA, and the write-back unit (``wback``) applies each result to the
descriptors in buffer memory and to the cache. The cache is write-through. Every change that the
controller makes to a descriptor is written to buffer memory by the write-back unit before the
slot can be picked again, so a slot that is idle can be dropped at any time and loaded again
from memory without losing anything.

A microframe N runs as follows. At ``uf_start`` of N the walker reads the frame-list entry of
microframe N+1 and walks its periodic list (iTD, siTD, interrupt QH). Each element with work in
N+1 is loaded into a slot, or found already resident, and marked for N+1. The walker then walks
the asynchronous ring for the rest of N and loads QHs that have work. Meanwhile the issue unit
serves the periodic slots marked for N, then picks the marked slots of N+1 ahead of time (they
wait in their own queue for the boundary), and fills the gaps with asynchronous slots. One
transaction is on the bus at a time. Its result goes to the write-back unit, which writes the
descriptors, updates the slot and releases it.

Slots
=====

``QH_SLOTS`` slots (24 to 36, default 32) each hold one schedule element: an asynchronous QH, an
interrupt QH, an siTD, or one microframe's transaction of an iTD. A QH slot holds its current
transfer (the overlay) and, when the walker had time, the next qTD. The walker packs what the
issue and write-back units need into four 64-bit words, so the issue unit gets a whole token
from one read of both cache SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - word
     - SRAM, row
     - contents
   * - endpoint
     - cache0, 2s
     - device address, endpoint, speed, maximum packet size, DTC, control flag, hub address and
       port, S-mask, C-mask, element kind, isochronous direction, translator index
   * - address
     - cache0, 2s+1
     - addresses of the current and next qTD, the next and alternate pointers of both, iTD
       transaction index, overlay-written flag
   * - transfer
     - cache1, 2s
     - current token (toggle, bytes left, IOC, C_Page, C_ERR, PID code, status), current
       offset, the five page numbers with a known bit each, C-prog-mask, frame tag
   * - next transfer
     - cache1, 2s+1
     - token, offset and first page of the prefetched next qTD, with a valid bit

Page numbers are two bits, since every buffer pointer that a transfer uses must lie below 0x4000.
Tags and scheduling state stay in flops: the tag (element address [13:5]), the slot state, the kind,
a ready bit, the split state, and a start mark and a complete mark for the current and for the next
microframe. The marks shift from next to current at the microframe boundary.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - meaning
   * - FREE
     - no tag, no snoop match
   * - FILL
     - the walker is reading the element. The tag is armed in the cycle in which the first read
       is presented to buffer memory
   * - IDLE
     - resident and up to date. It can be picked when it is ready (Active set, not halted, and
       the pages of its next packet known)
   * - BUSY
     - picked. It stays busy through the issue pipeline, the queue, the bus and the write-back
       until the write-back has updated the slot
   * - STALE
     - a BUSY or FILL slot hit by a snoop. The tag stays valid so that the walker cannot load
       the same element into another slot, but the slot is never picked. It becomes FREE when
       its fill ends or its write-back has landed

Walker
======

Microframe plan
---------------

At ``uf_start`` the walker starts the periodic walk of the next microframe if
``cmd_periodic_en`` is set. It reads frame-list entry (FRINDEX+1)[10:3] from ``u_frame_list``
and follows the links. Elements that have no work in microframe u = (FRINDEX+1)[2:0] are only
passed: an iTD whose transaction u is inactive, a QH or siTD whose S-mask and C-mask both miss
u. The walk ends at a terminate bit. An FSTN ends the walk too, because FSTNs are not supported.
After the periodic walk the walker turns to the asynchronous ring while ``cmd_async_en`` is set,
and stays there until the next ``uf_start``. The asynchronous walk pauses when no slot can be had
and when it has passed the QH with the H bit twice without loading any slot (empty ring). It
starts again at the next ``uf_start`` or when a slot is released.

The periodic walk looks every QH and siTD address up in the tags first. On a hit it sets the
slot's mark for N+1 and loads nothing, whatever the slot's state (the copy in the slot is newer
than memory while a write-back is pending). On a miss it takes a FREE slot, or else evicts an
IDLE asynchronous slot, loads the element and marks it. iTDs are loaded into a slot of their own
for each microframe and freed after their write-back, because each microframe uses a different
transaction dword. If no slot can be had, the element is skipped in N+1.

Read pattern
------------

The walker port reads one 64-bit word a cycle, and a read accepted in cycle t answers in t+5, so
the words of a QH arrive well after the walker has to choose its next reads. Three contexts
therefore overlap. When a QH is launched, its six words (link and characteristics, capabilities
and current qTD pointer, next and alternate pointers, token and buffer pointer 0, buffer
pointers 1 to 4) are read in consecutive cycles, the first in the launch cycle. As soon as its
first four words are back, its two qTD words are read ahead of the words of the QH launched
after it. The next QH is launched when its link is back and the cache has answered the tag
look-up for it, which is eight cycles after the previous launch. In the steady state every
window of eight cycles carries the six words of one QH and the two qTD words of the QH before
it.

The two qTD words are chosen from the QH's overlay:

* inactive overlay (Active and Halted clear) with a next qTD: words 0 and 1 of that qTD (next
  and alternate pointers, token and buffer pointer 0). This is the overlay load. Words 4 and 5 of
  the QH were read but are not used, and the qTD's buffer pointers 1 to 4 are fetched only when
  the transfer reaches those pages (below);
* active overlay with a next pointer: words 0 and 1 of the next qTD, as the prefetched next
  transfer. It is kept only if it is active and its transfer stays in its first page. An active
  overlay is met when a QH is loaded again after an eviction or a snoop, so this is where the
  second qTD of a slot comes from;
* otherwise the two cycles go to a pending page fetch, or stay unused.

Six QH words and two qTD words every eight cycles is the throughput target for fresh QHs and for
resident ones alike (a resident QH is read for its link, and its slot is left alone). Bank conflicts with the DMA and host ports only delay the walker when two
ports meet on a bank, since the walker has the highest bank priority. iTDs take eight reads
(their whole 64 bytes) and siTDs four.

Pages on demand
---------------

A slot knows the page of buffer pointer 0 after an overlay load or the read of an active
overlay, and takes pages 1 to 4 from the current qTD when a packet needs them. A slot is ready
only when the page of its next packet is known: the page C_Page, and the page C_Page+1 if the
packet (the smaller of bytes left and the maximum packet size) crosses the end of the page. A
packet of no bytes uses no page. When a load or a write-back leaves a slot waiting for a page,
a page request (slot, qTD address, word 2 or 3, and the pages that the packet uses) goes to the
walker. The walker reads that qTD word in the next free read cycle, checks the pointers of the
used pages and writes the two page numbers into the transfer word with a bit mask. Only the used
pages are marked known, since the other pointer of the word was not checked. A 16 KB bulk
transfer from a page-aligned buffer therefore costs three single-word fetches.

Buffer pointers that a transfer does not reach may hold any value. A driver that fills all five
pointers with consecutive pages puts 0x4000 or above into the unused ones of a buffer in the top
8 KB, and such a transfer runs normally. The same holds for pointer 0 of a zero-length packet
that a driver points at the end of a buffer ending at 0x4000, and of a qTD that starts at a
C_Page above 0.

Host System Error
-----------------

The walker checks every pointer before it follows it: frame-list entries, horizontal links,
current, next and alternate qTD pointers, and every buffer pointer that a transfer uses. A
pointer with a bit at or above 0x4000 (bits 31:14 not zero), and not marked terminate, pulses
``sts_hse`` once. The walker then stops fetching, and the engine stops when ``cmd_run`` falls.

A slot keeps qTD pointers as bits 13:5 only, so the write-back unit could not tell a bad next or
alternate pointer from a good one when it advances the queue. The walker therefore checks the
next and alternate pointers of a qTD when it loads the qTD into a slot, before its first
transaction, and the alternate pointer of an active overlay when it reads the QH. The alternate
pointer is checked even if no short packet comes to take it. A prefetched next qTD with such a
pointer is not kept, so it is checked when it is loaded as the current qTD. A buffer pointer is
checked when the page fetch for a packet that uses its page reads it. Pointer 0 arrives with the
token. It is checked at the overlay load and at the read of an active overlay, and a prefetched
next qTD with a bad one is not kept, but only where the next packet uses page 0 (C_Page 0 and
bytes left). C_Page never falls within a qTD, so a pointer 0 that the next packet does not use
is never used. An siTD's pointer 0 is checked when it has bytes to move, and its pointer 1 when
the bytes run past the end of page 0. An iTD's pointers are checked when the walker decides the
microframe's transaction: an active transaction with bytes checks the pointer that its PG field
names, and the next one when offset plus length passes 4096. A bad one drops the transaction, so
no data moves, and it stays active.

Issue unit
==========

Hit path
--------

A cache hit reaches an issue queue exactly five cycles after the pick:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - action
   * - 0
     - The picker chooses a slot from the slot flops and tags it with its microframe parity. The
       slot becomes BUSY. The cache read address for row 2s of both SRAMs is registered.
   * - 1
     - Both cache SRAMs see the read (the issue read has fixed priority over the write buffers).
       No buffer entry is chosen to drain in this cycle.
   * - 2
     - The SRAM data reach the DOUT flops in the wrappers. The write buffers are searched for
       row 2s and a hit is registered with its data and byte strobes.
   * - 3
     - Buffered bytes replace SRAM bytes by mask. The token builder forms the transaction
       (token, PID, length, buffer address, next page, split fields) and reads the budget of the
       pick's translator in the pick's table.
   * - 4
     - Budget check and debit, then the entry is written into its queue.

The picker reserves queue room when it picks (a counter per queue), so the pipeline never
stalls. The RTL asserts the five cycles with a concurrent assertion on every pick that is not
dropped on the way (at a boundary, a re-walk, a stop of the schedule, or for an asynchronous pick
a root port that stops carrying transactions), and PERF_HIT_LATENCY holds the worst value seen
(always 5).

Picker
------

Priority is fixed: periodic slots marked for the current microframe, then periodic slots marked
for the next microframe, then asynchronous slots in round-robin order. The class is chosen from
whether each class had an eligible slot in the previous cycle, so a class that has just emptied
costs one cycle without a pick. Within the periodic classes the lowest slot number goes first.
A periodic slot is eligible when it is IDLE and ready and its mark for that table has the start
bit (and the slot is in the do-start split state, or the endpoint is high speed) or the complete
bit (and the slot is in the do-complete state). A pick clears the slot's mark for its table. A
next-microframe pick of a slot whose current transaction is still on its way therefore waits
until that write-back has released the slot. A slot that is still marked for the current
microframe is not eligible for the next one, also while the current periodic queue is full, so
that its current transaction is never passed over.

Transactions
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - element
     - transaction
   * - QH, high speed
     - PID code OUT, IN or SETUP. OUT in the ping state (status bit 0 set, bulk and control OUT)
       becomes PING. Length is the smaller of bytes left and the maximum packet size. The data
       PID is the overlay toggle
   * - QH, full or low speed
     - as above, with ``split`` set, ``hub_addr`` and ``hub_port`` from the capabilities, and a
       start-split in the do-start state or a complete-split in the do-complete state.
       ``split_type`` is 11 for interrupt QHs, 00 with the control flag, else 10
   * - iTD
     - high-speed isochronous, ``split_type`` 01, one packet of the transaction's length, DATA0
   * - siTD
     - split isochronous, ``split_type`` 01, start-split with ``split_position`` 11 (all), or
       complete-split for IN

``context_id`` carries [7] complete-split, [6] the microframe parity of the pick, [5:4] the kind
(00 asynchronous QH, 01 interrupt QH, 10 iTD, 11 siTD) and [3:0] a count of transactions in the
order in which the packet DMA takes them. The write-back unit checks the count against its own
count of results and reports a mismatch as a Host System Error.

End of the microframe
---------------------

The link has no end-of-microframe guard, so a transaction is handed to the packet DMA only if the
link can send the next SOF on time after it. The issue unit takes the transaction's need as 3 core
cycles for each byte of ``length`` plus 1,100 cycles, and the need must fit in the cycles left in
the microframe. An entry that does not fit waits. A periodic one is then dropped at the boundary,
an asynchronous one goes after the SOF. For example, a 512-byte OUT needs 2,636 cycles, so none
starts in the last 15% of a microframe.

The bound comes from the longest transaction, a start-split OUT or SETUP of a control or bulk
endpoint whose handshake starts at the last edge of the response timeout, counted from the
hand-over to the point where the link could take the SOF. A ULPI cycle is 2.28 core cycles. A
payload of ones has a stuffed bit after every six bits, so each byte takes 7/6 of a ULPI cycle on
the line, or 2.66 core cycles, which we round up to 3. The rest does not depend on the length,
assuming a PHY that takes each TX CMD within two cycles:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - part
     - ULPI cycles
     - core cycles
   * - DMA start: the two command words and the whole payload or 128 words in the TX FIFO, seen by
       the sequencer across the crossing, and the first TX CMD at the pins
     -
     - 600
   * - split token: the PHY's wait for the TX CMD, three bytes, ulpi_stp and the 20 cycles to the
       token's TX CMD
     - 26
     - 59
   * - token, up to the data packet's TX CMD
     - 25
     - 57
   * - data packet less its payload: the wait for the TX CMD, the CRC16 with its stuffed bits and
       ulpi_stp
     - 7
     - 16
   * - response timeout
     - 105
     - 240
   * - handshake, the 6 cycles after it and the status word, until the sequencer is idle
     - 10
     - 23
   * - sum
     -
     - 995

The DMA start is the largest part and the only one that depends on load. The packet DMA keeps
two memory words in flight, so an OUT buffer that starts inside a memory word, whose TX words
mostly need two memory words, is the slow case: a 512-byte OUT from a buffer 5 bytes into a
word, with the walker and the host bus busy, measured 602 to 608 cycles from the hand-over to
its token (the ``uframe_guard`` part of testbench run ``traffic``). We round the sum up to
1,100, which leaves about 100 cycles for a slower DMA start. The same OUTs, which have no split token, measured 2,296 to 2,309
cycles until the sequencer could take the SOF, against a need of 2,636. An IN has only its
command words to move before the token and needs about 430 cycles besides its payload, including
the ACK and the gap after it (1,724 to 1,791 cycles for 512 bytes in the same run).

Translator budget
-----------------

Each periodic start-split is charged against the translator that serves it. The translator index
is the hub address [2:0], found at load time and kept in the endpoint word, so hubs whose
addresses agree in those bits share one budget. There are two tables of eight 8-bit budgets,
one for the current and one for the next microframe, selected by a pointer bit. Each budget
starts at 188 bytes. A start-split costs its length (OUT and SETUP) or the maximum packet size
(IN). Complete-splits, high-speed transactions and asynchronous splits cost nothing.

Check and debit are one read-modify-write in cycle 4 against the table that the pick's parity
names, not the table that is current at that time. The value read in cycle 3 is bypassed from the
previous cycle's debit when translator and table match, so back-to-back start-splits to one
translator see each other's debit. A split that does not fit is not queued. Its slot goes back to
IDLE with the mark for that table cleared, so it waits for its next scheduled microframe.
Budgets never go below zero.

Microframe boundary
-------------------

The boundary edge is the end of the last cycle of a microframe, which the engine knows one cycle
ahead from ``uf_cycle``. At that edge:

* the pointer bit flips, so the next table becomes current;
* every entry tagged with the old parity that has not started is dropped, in the pipeline and in
  the old periodic queue, and its slot is released with its mark cleared;
* the old table is set to 188 for every translator. This is exactly the credit-back of the
  dropped entries, because a table only holds debits of its own microframe (the pipeline model
  checks that the credits add up to this);
* all marks of the old table are cleared.

The periodic queue has two halves of two entries, one for each parity. The bus takes the head of
the current half first and the asynchronous queue (one entry) only when that half is empty.
Entries of the next half wait for the boundary. A transaction already on the bus is never
stopped.

While the root port is not enabled, or is suspended, no asynchronous slot is picked, and an
asynchronous entry in the pipeline or the queue is dropped with its slot released, as when the
schedule stops. Its qTD is left as it was, so the walk takes it up again once the port is
enabled. Without this, the entry would wait for the port, and the walker could neither stop the
ring when ASE is cleared nor answer the doorbell (the resets_traffic run clears ASE after a PHY
reset, while the port has lost its device).

Write-back unit
===============

The write-back unit takes one result at a time. It reads the slot's four words from the cache
(at lower priority than the issue read), computes the new transfer, writes buffer memory through
the DMA port, writes the cache through the write buffers, and then releases the slot: BUSY goes
to IDLE, STALE goes to FREE. The cache write and the release happen in the same cycle.

Cache reads
-----------

The unit reads the slot's two rows in turn, word 0 (endpoint and transfer) and then word 1
(addresses and next transfer), and holds each request until the cache takes it. What each side
may rely on:

- The cache takes a write-back read only in a cycle without an issue pick, so ready can stay low
  for any number of cycles, before the first read and between the two.
- The cache answers each read it has taken exactly three cycles after taking it, in the order
  taken, with both 64-bit halves of the row in one cycle. It answers nothing else, and an answer
  can't be held off.
- The unit takes each answer in the cycle it comes, whether it is still asking for word 1 (READ)
  or waiting (WAIT), and leaves WAIT in the cycle after the second answer. So WAIT lasts at most
  four cycles, which the unit bench checks on every read.

Token update for QHs
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - outcome
     - update
   * - ACK (OUT, SETUP)
     - bytes left and offset advance by the length sent, toggle flips, C_ERR reloads to 3.
       A NYET to a high-speed OUT does the same and sets the ping state
   * - ACK (PING)
     - the ping state clears and nothing else changes. The OUT follows, also when bytes left
       are zero, since a zero-length OUT still has its packet to send
   * - DATA (IN)
     - bytes advance by the bytes received and the toggle flips, C_ERR is left alone. If the
       received PID is not the expected toggle the data is ignored (no advance) but
       acknowledged. A short packet ends the qTD. A packet is short when it carries fewer
       bytes than the transaction asked for (the smaller of bytes left and the maximum packet
       size)
   * - NAK
     - nothing changes and the overlay is not written, except that a complete-split goes back to
       the do-start state
   * - STALL
     - Halted set, Active cleared
   * - ERROR, ERR, BUFFER
     - Transaction Error (ERROR, ERR) or Data Buffer Error (BUFFER) is set. C_ERR decrements,
       and at zero Halted is set and Active cleared
   * - BABBLE
     - Babble and Halted set, Active cleared
   * - start-split ACK
     - do-complete state, frame tag = FRINDEX[7:3] (interrupt QH). An asynchronous IN or OUT
       reloads C_ERR to 3
   * - complete-split NYET
     - stays in do-complete, unless this was the last C-mask microframe, then Missed Micro-Frame
       is set and the state goes back to do-start. An asynchronous IN or OUT reloads C_ERR to 3
   * - complete-split DATA, ACK
     - as DATA or ACK above, state back to do-start
   * - complete-split ERROR
     - as ERROR above, and the state stays do-complete, because the translator still holds the
       result. An interrupt QH asks again in the same microframe. The write-back sets the slot's
       complete mark for the current microframe again when the result belongs to that
       microframe and the repeat still fits in it by the issue unit's bound. Without that room
       an IN halts and an OUT goes back to do-start
   * - complete-split ERR
     - as ERROR above, state back to do-start, so the whole split runs again

A C_ERR of 0 is never reloaded or counted down, so a qTD programmed with C_ERR 0 is retried
without limit.

A qTD ends when bytes left reach zero, on a short packet, or on a halt. The write-back unit then
writes the qTD's token (Active cleared). After a halt the slot is freed. After a normal end the
queue advances: if the slot holds a valid next transfer, it becomes current (toggle from the qTD
when DTC is set) and the overlay in memory is rewritten. Otherwise the overlay is written
inactive with the qTD to load next in its next-qTD dword, and the slot is freed, so the walker
loads that qTD on its next visit. After a short packet the alternate pointer is taken when it
is valid.

A repeated interrupt complete-split that the issue unit still can't start before the boundary is
dropped there like any other periodic entry. The QH then stays in do-complete and asks in its next
C-mask microframe.

An siTD has no C_ERR and is never retried. A complete-split without a valid answer sets
Transaction Error, the ERR handshake sets ERR (status bit 6), and either one ends the siTD with
Active cleared.

The controller never writes buffer pointers 1 to 4 of the overlay. It takes page numbers from
the current qTD itself (pages on demand), so the overlay's copies are never read.

Memory writes
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - when
     - words written
   * - every result but NAK
     - QH word 3 (token, and buffer pointer 0 with offset; bits 31:14 of the pointer are written 0)
   * - split results of an interrupt QH
     - QH word 4, bytes 0 and 4 (C-prog-mask and frame tag)
   * - first write after an overlay load, an advance or a qTD end
     - QH word 1 bytes 4 to 7 (current qTD pointer), word 2 (next and alternate pointers)
   * - end of a qTD
     - the qTD's word 1 bytes 0 to 3 (token)
   * - iTD
     - its transaction dword (status and length)
   * - siTD
     - word 1 bytes 4 to 7 (transfer state)

Interrupts
----------

A qTD or iTD/siTD that ends with IOC set, or a short packet, raises USBINT. An end with an error
(halt, Babble, Data Buffer Error, Transaction Error, ERR) raises USBERRINT. The write-back unit holds
both and pulses them (``sts_usbint``, ``sts_usberrint``) at the first ``uf_start`` at which the
count of microframe starts since the last pulse, or since ``cmd_run`` rose, reaches
``irq_threshold``. With a threshold of 0, and while ``cmd_run`` is low and no microframe starts
come, it pulses them at once. The registers set USBSTS from the pulses as they come, so this is
the only hold. For example, with ITC 8 a qTD that ends in the first microframe after RS sets
USBINT at the start of the eighth microframe, when FRINDEX is seven above its value at RS.

Ownership and snoop
===================

The controller owns a qTD and an overlay while Active is set, and software must not write them
then. Software may write everything else at any time: links, endpoint fields of QHs, new qTDs,
and the token of an inactive qTD that it activates (the usual way to append a transfer).

Every host write to buffer memory is snooped in the cycle in which bufmem accepts it and matched
one cycle later against every slot tag: a write hits a slot when its word address [10:2] equals
the tag, that is when it falls in the first 32 bytes of the element. Those bytes hold everything
that software may change while the element is cached: the link, the endpoint fields, the
current, next and alternate pointers and the overlay token of a QH, and the link, endpoint and
state words of an siTD. The second half of a QH holds only controller-owned overlay words. The
current qTD and a prefetched next qTD are active, so the controller owns them and they are not
snooped (a prefetch only keeps an active qTD). Software appends to a queue through an inactive
qTD, which is never prefetched. The match acts by state:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - slot state
     - on a snoop hit
   * - IDLE
     - FREE at once
   * - FILL
     - STALE; the fill completes into FREE
   * - BUSY
     - STALE; the write-back still writes buffer memory, then the slot goes to FREE without
       updating the cache
   * - periodic and marked for the next microframe, filling, or busy
     - as above, and the walker re-walks the next microframe's set (a busy slot may hold a pick
       for the next microframe, whose mark is already gone)

The tag is armed in the cycle in which the first read of a fill is presented, and a snoop is
compared one cycle after bufmem accepted the write, so a host write accepted before a fill read is
seen by that read, and one accepted with or after it is snooped. A write-back writes memory before it
releases the slot, so a refill that follows a snoop always reads the written-back token. A
STALE slot keeps its tag until then, which is what keeps the walker from loading a second copy
of the same QH and issuing it with the old toggle.

Frame-list writes arrive on the frame-list port. A write to entry (FRINDEX+1)[10:3] while the
walker is prefetching or holds the set of microframe N+1 drops that set and walks it again: the
marks of the next table are cleared, the next half of the periodic queue and every next-tagged
entry in the pipeline are dropped, their slots are released, and the next table is set back to
188 for every translator (the credit-back of the dropped entries).

Asynchronous advance doorbell
=============================

The doorbell pulse comes after every earlier host memory write was accepted, and so after their
snoops. The engine then runs this sequence:

#. The walker stops loading asynchronous QHs and the issue unit stops picking asynchronous slots.
   Periodic work goes on.
#. The engine waits until the walker has no asynchronous fill or page fetch in flight, and no
   asynchronous transaction is in the pipeline, a queue, on the bus or in write-back.
#. The walker searches the resume position. It starts at its asynchronous position (the next QH
   it would have visited) and follows horizontal links in buffer memory, one word read per QH,
   until it reads a QH with the H bit set, or returns to the QH it started from. That QH is the
   resume position. If neither happens within 512 links, or a link is at or above 0x4000, it is
   a Host System Error.
#. Every asynchronous slot is freed.
#. USBSTS.IAA is set (``sts_iaa``), and the asynchronous walk resumes at the resume position.

A QH that software removed before the doorbell is therefore never read or written after IAA.
The walker's own position may point to the removed QH, and so may ASYNCLISTADDR (EHCI lets
software remove the QH that ASYNCLISTADDR names), so neither is a safe place to resume. The links
of the removed QH still lead back into the ring until IAA, as EHCI requires of software, and the
QH with the H bit is the one software never removes while the ring runs.

With ``cmd_async_en`` clear the sequence skips the search, and the walk starts at
ASYNCLISTADDR when the ring is enabled again. ``async_active`` follows ``cmd_async_en`` once the
asynchronous work has drained.

Performance counters
====================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - output
     - counts
   * - ``perf_qh_fetches``
     - QHs whose six words the asynchronous walk read
   * - ``perf_walk_cycles``
     - core cycles in which the asynchronous walk had a read outstanding or waiting, from the
       first word of a QH to its last qTD word; page fetches and the resume search are not
       counted
   * - ``perf_hit_latency``
     - the largest pick-to-queue latency seen, in core cycles

``perf_clear`` clears all three. The bench figure qh_fetch_cycles is PERF_WALK_CYCLES divided
by PERF_QH_FETCHES. The counters include the start of each walk, so a short walk that pauses
reads above 8 (up to about 8.8 on a ring of one or two QHs); the target holds over the
workload's walk.

Limits
======

The engine does not support FSTNs, high-bandwidth iTDs (Mult above 1 is served as Mult 1), siTD
back pointers and OUT start-splits above 188 bytes (an siTD OUT is sent as one start-split with
position "all"), the NAK counter reload (every QH behaves as RL 0) or S-bytes. Asynchronous
park mode is not advertised. An iTD whose buffer pointers change while it is cached for a
microframe is not snooped, since they lie in its second 32 bytes; EHCI's isochronous scheduling
threshold already forbids that change. A write to the frame-list entry or to the set within the
last cycles of a microframe, once the set has become the current one, is not walked again.

Models
======

Two Murphi models in ``models/`` were checked with rumur before the RTL was written. ``make
model`` runs both (under four minutes together on four threads) and then runs each known-bad
variant below, which must end with a counterexample.

``coherence.m`` has three QHs in a ring H, A, B (H bit on H, ASYNCLISTADDR = A) and two slots.
Software removes A or B, rings the doorbell, and after IAA takes the removed QH back and
overwrites it. It may also rewrite one link in place at any time. Host write and snoop, walker
visit and fill, pick, transaction, write-back to memory and to the slot, and each step of the
doorbell sequence are separate rules, so every order is tried. It checks that the controller
never reads or writes a QH that software took back, that no slot keeps one, that a transaction
always uses the endpoint's current toggle, that every fill end and write-back finds its slot in
the state it expects, and that IAA always comes (liveness). It leaves out the periodic walk, qTD
words and pages, several transactions in flight, and timing.

``pipeline.m`` runs the issue and write-back path one rule per core cycle, with the five pipeline
stages, both budget tables with the pointer bit, the bypass, the two periodic queue halves and
the asynchronous queue, one cache SRAM port with a two-entry write buffer (the model searches the
buffer in the read cycle; the RTL searches it one cycle later and keeps every entry in the buffer
for that cycle, which gives the same result), the walker's periodic
marks and fills (with their latency from memory read to buffer), set re-walks, the bus and the
write-back, and boundaries at any cycle. Two periodic slots start splits of two units to one
translator whose budget is three, and one slot is asynchronous. It checks that the issue read
always returns the slot body after its last write-back, that budget plus the debits of queued and
started entries equals the full budget in both tables, that the credit-back at a boundary or a
re-walk restores the full budget, that a queue always has room at enqueue, and that the engine
can always drain (liveness). It leaves out the second SRAM (it behaves like the first), snoops
(covered by the other model), the token contents, more than one translator and the walker's read
pattern.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - variant
     - what it changes
     - what the model reports
   * - STALE_RELEASE
     - a snoop hit frees a busy slot at once
     - data toggle out of date
   * - RESUME_RULE 1
     - resume at the walker's position
     - read of a QH that software owns
   * - RESUME_RULE 2
     - resume at ASYNCLISTADDR
     - read of a QH that software owns
   * - SKIP_DRAIN
     - IAA without waiting for fills and write-backs
     - slot keeps a QH that software owns
   * - NO_BUDGET_BYPASS
     - debit from the value read a cycle earlier
     - budget does not balance
   * - RELATIVE_TABLE
     - table chosen as current or next at debit time
     - credit-back above the full budget
   * - EARLY_RELEASE
     - slot released when its result arrives
     - issue read returns a stale body
   * - REFILL_ON_HIT
     - the periodic walk reloads a resident slot
     - issue read returns a stale body
   * - NO_WBUF_BYPASS
     - issue read ignores the write buffer
     - issue read returns a stale body

Test scenarios
==============

Each counterexample above, and each rule that the models leave to the RTL, is a testbench case.
Addresses are byte addresses in buffer memory. "Ring H, A, B" means QHs at 0x0100 (H bit set),
0x0140 and 0x0180 linked in that order and back to H, each a high-speed bulk IN endpoint with its
own device address, and ASYNCLISTADDR = 0x0140 unless stated.

#. **Toggle kept across a snoop of a busy QH.** Ring H, A, B. A has a qTD of 1024 bytes IN with
   maximum packet 512 and toggle 0. The device sends DATA0 then DATA1 with a NAK-free delay that
   keeps the first transaction on the bus for at least 2 us. While the first IN is on the bus,
   software writes A's horizontal link with the value it already holds. Expected: the second IN
   expects DATA1, A's overlay token in memory shows toggle 0 and bytes left 0 at the end, and no
   transaction for A goes out between the first result and its write-back.
#. **Resume after removing the QH at the walker's position.** Ring H, A, B with inactive qTDs
   everywhere (the walk runs but issues nothing). Software removes A (H's link to B), rings the
   doorbell, waits for IAA, then fills A's 48 bytes with 0xFF. Expected: IAA is set, no walker read
   of 0x0140 to 0x016F after IAA (monitor on the walker port), no Host System Error.
#. **Resume after removing the QH that ASYNCLISTADDR names.** As 2, with ASYNCLISTADDR = 0x0140
   left unchanged after the removal, and a new active qTD on B after IAA. Expected: as 2, and B's
   transfer completes.
#. **Doorbell while a fill of the removed QH is in flight.** Ring H, A, B, B with an active qTD.
   Software removes B in the cycle window in which the walker reads B's words, then rings the
   doorbell. Expected: IAA only after the fill and any transaction and write-back of B have
   finished; after IAA no read or write of 0x0180 to 0x01AF, and B's reuse by software is not
   disturbed.
#. **Back-to-back start-splits to one translator.** Two full-speed interrupt OUT QHs behind one
   hub (same hub address), each with a 100-byte qTD, S-mask uF1, in the same frame-list entry.
   Expected: in uF1 one start-split goes out, the other waits for its next scheduled microframe
   (188-byte budget), and neither overlay is changed by the skipped split.
#. **Start-split picked in the last cycles of a microframe.** One full-speed interrupt IN QH with
   S-mask covering two consecutive microframes is made ready (qTD activated) so that its pick
   falls within the last five cycles before ``uf_start``. Expected: the split goes out in the
   microframe it was charged to, or not at all, and a second QH on the same translator in the new
   microframe still gets its full 188 bytes.
#. **Complete-split result before the next microframe's pick.** Full-speed interrupt IN, S-mask
   uF0, C-mask uF2 to uF4, device answers the complete-split in uF3 (NYET in uF2). Expected: one
   start-split, complete-splits in uF2 and uF3 only, C_ERR unchanged, toggle flipped once, and the
   overlay in memory shows do-start, bytes left reduced by the data received.
#. **Periodic walk hits a resident slot with a pending write-back.** High-speed interrupt IN with
   S-mask 0xFF (every microframe), maximum packet 8, a 64-byte qTD, device answers every IN.
   Expected: eight INs in eight consecutive microframes with toggles 0, 1, 0, ... and bytes left
   stepping by 8; no microframe repeats a toggle.
#. **Issue read of a slot whose write-back is still buffered.** Bulk IN QH that the device NAKs
   once, then answers twice in a row with DATA0 and DATA1, while the walker keeps loading other
   QHs (ring of eight QHs). Expected: the second IN expects DATA1 and PERF_HIT_LATENCY reads 5.
#. **Fresh QH read pattern.** Ring of 32 QHs whose overlays are inactive, each with one active
   qTD of 64 bytes OUT in its first page. Expected: PERF_WALK_CYCLES / PERF_QH_FETCHES at most 8
   over the walk.
#. **Transfer across pages.** Bulk OUT qTD of 12,288 bytes from 0x0000_1000 with buffer pointers
   0x1000, 0x2000, 0x3000. Expected: all 24 packets of 512 bytes go out with the right
   ``buf_addr`` and ``next_page``, the qTD ends with bytes left 0.
#. **Frame-list write inside the prefetch window.** An interrupt QH is linked from frame-list
   entry F. Software points entry F at a different QH while the walker holds the set of
   microframe (F, 0). Expected: microframe (F, 0) serves the new QH, not the old one.
#. **Pointer at or above 0x4000.** A horizontal link of 0x0000_4002 in the asynchronous ring.
   Expected: USBSTS.HSE set, RS cleared, HCHalted set, no write to buffer memory by the engine
   after the error.
#. **Interrupt QH in every microframe behind a full current queue.** As scenario 8, with four
   other periodic endpoints (splits and an iTD) picked ahead for the same microframe, so that the
   current periodic queue is full when the microframe starts. Expected: the interrupt IN still
   sees a token in every microframe.
#. **Append through an inactive qTD.** Bulk OUT QH with an active qTD and an inactive next qTD
   (the dummy). Software fills the dummy and sets its Active bit while the first qTD is on the
   bus. Expected: the second qTD is sent after the first completes, with the toggle that follows
   the first qTD's last packet.
#. **Complete-split without an answer, and ERR.** Full-speed bulk IN and OUT QHs, each behind a
   hub of its own whose first complete-split gets no answer, and a bulk IN whose device times
   out, so that its translator answers ERR. Full-speed interrupt IN and OUT QHs with S-mask uF0
   and C-mask uF2 to uF4 whose first complete-split gets no answer, and an siTD IN whose
   complete-split gets ERR. Expected: one start-split for each unanswered complete-split and two
   for the ERR, both interrupt complete-splits in uF2, every packet delivered once, each qTD
   token as after one transaction error and the packet (Transaction Error set), and the siTD
   status 40h (ERR, not active).
