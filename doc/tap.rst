================
TAP register map
================

The test access port is an IEEE 1149.1 controller on tck with its own asynchronous reset,
trst_n. It has a 4-bit instruction register and three data registers: BYPASS, IDCODE and MBIST.
There is no boundary-scan register, so EXTEST, SAMPLE and PRELOAD are not implemented and their
opcodes select BYPASS. The register layout follows the test register architecture of 1149.1
(Mixed-Signal Testing & DfT Techniques, section "IEEE Standard for a Mixed-Signal Test Bus").

Every register shifts in from tdi and out to tdo least significant bit first. TDO changes on the
falling edge of tck and is driven only in Shift-IR and Shift-DR. The pad is in high impedance in
every other state. The TAP is not scanned and is reset by trst_n alone, never by rst_n.

Instructions
============

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - instruction
     - opcode
     - register
     - use
   * - IDCODE
     - 0001
     - 32 bits
     - device identification, selected after a TAP reset
   * - MBIST
     - 1000
     - 32 bits
     - starts the memory BIST and reads its result
   * - BYPASS
     - every other opcode, 1111 among them
     - 1 bit
     - bypass

The instruction register captures 0001 in Capture-IR. A TAP reset, by trst_n or by five tck
cycles with tms high, selects IDCODE.

IDCODE
======

The IDCODE register reads 0x1554_8001.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 44

   * - bits
     - field
     - value
     - note
   * - 31:28
     - version
     - 0x1
     -
   * - 27:12
     - part number
     - 0x5548
     -
   * - 11:1
     - manufacturer identity
     - 0x000
     - not an assigned JEDEC code, set when the code is assigned
   * - 0
     - marker
     - 1
     - required by 1149.1

MBIST register
==============

The MBIST register is 32 bits. Capture-DR loads the result of the last BIST start. Update-DR
starts a march when bit 0 of the shifted value is 1, and every other bit shifted in is ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning on capture
   * - 0
     - running
     - a march is in progress (on update, 1 starts a march)
   * - 1
     - done
     - the last accepted march has finished, and bits 31:16 and 15:3 hold its result
   * - 2
     - refused
     - a start arrived that was not accepted since the last accepted start
   * - 15:3
     - fail
     - one bit for each memory, set when a read of the march returned other data than was written
       (see `Fail bits`_)
   * - 31:16
     - cycles
     - core cycles of the last march, from its acceptance to the release of the hold

A start is accepted only while USBSTS.HCHalted is 1, the port is disabled and no march is
running. An accepted start clears done, refused, fail and cycles. Any other start sets refused
and leaves a running march alone, so a register with both done and refused set tells of a finished
march and a later start that was refused.

During the march the core and ULPI logic are held in reset. Software must not access the buffer
memory or the frame list until the march has finished. The march is March C- over 256 words with a
solid and a checkerboard background. It runs the single-port memories and port A of the two FIFOs
first, then port B of the FIFOs, and takes about 10,300 core cycles (75 us at 137 MHz). Memory
contents are undefined afterwards.

rst_n aborts a march and clears the whole register to 0, while trst_n leaves a running march
alone. The status is held still from Select-DR to Capture-DR, so a capture never shows a result
that is half updated.

Fail bits
---------

Each of the 13 SRAM macros has its own fail bit, set by the compare in its wrapper. The table
names the macros by their instance under the chip top, which is the same in the RTL and in the
netlists.

.. list-table::
   :header-rows: 1
   :widths: 10 22 44 24

   * - bit
     - memory
     - instance
     - macro
   * - 3 + n
     - buffer memory bank n (0 to 7)
     - ``u_core.u_bufmem.u_bank[n].u_sram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 11
     - cache SRAM 0
     - ``u_core.u_qcache.u_cache[0].u_sram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 12
     - cache SRAM 1
     - ``u_core.u_qcache.u_cache[1].u_sram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 13
     - frame list
     - ``u_core.u_walker.u_frame_list.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 14
     - TX FIFO
     - ``u_core.u_tx_fifo.u_sram.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
   * - 15
     - RX FIFO
     - ``u_core.u_rx_fifo.u_sram.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist

In every wrapper the registers that take the BIST read data and compare it are reset by
``core_rst_n``, which the BIST hold leaves alone. The cache SRAM wrappers were first reset with the rest of the cache by
``engine_rst_n``, which the hold asserts, so bits 11 and 12 never rose and a chip with a bad
cache SRAM passed the BIST. The fault marches below found this.

The testbench checks the order with four marches on memory models that carry planted faults.
Memory m (bank n is memory n, cache SRAM 0 is memory 8, and so on up to memory 12 for the RX
FIFO) is faulted in march k when bit k of m + 1 is set, so every memory fails in at least one
march and passes in another, and no two memories share a pattern. The faults are stuck-at-0 and
stuck-at-1 bits and bridges between neighbouring data bits. A bridge is a wired AND of the two
bits, so it is found only by the checkerboard background. A fault changes no cycle count. The
mbist run judges all 13 fail bits.

Running the BIST
----------------

#. Halt the controller (USBCMD.RS = 0, then wait for USBSTS.HCHalted) and disable the port.
#. Load the instruction 1000 and shift a 32-bit value with bit 0 set. Update-DR starts the march.
#. Wait at least 11,000 core cycles, or poll the register until running is 0.
#. Read the register. A good chip shows done 1, refused 0, bits 15:3 all 0, and about 10,300 in
   bits 31:16.
