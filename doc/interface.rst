Mehsana-L2P interface
=====================

Mehsana-L2P takes resolved 4 KiB writes on its update port, keeps the map from
LBA to chunk ID, and reports every change of a chunk's reference count on its
delta port. The map lives in DRAM and is cached in four slices. Lines are read
and written through one AXI4 master, and software reaches the registers
through APB. This document gives everything that can be seen at the ports of
``mehsana_l2p``, so that a testbench and a reference model can be written from
it. How the block works inside is described in the *Mehsana-L2P specification*.

Ports
-----

Every port is given with the clock it is timed to and its value while the
logic behind it is in reset. "Core reset" is the reset of the ``clk`` domain,
which has several sources (see Resets). Payload outputs (``dlt_data``,
``m_axi_*addr``, ``m_axi_wdata``, ``apb_prdata`` outside a read) have no
defined value while their valid is low.

The control outputs of the core (``upd_ready``, ``dlt_valid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_rready`` and
``m_axi_bready``) are forced to 0 by the core reset as soon as it is asserted,
in the same way as ``rst_out_n``. They are therefore 0 from power-up, before
the core clock runs, and stay 0 at least until ``rst_out_n`` rises.
``apb_pready`` and ``irq`` are forced to 0 by the APB reset in the same way.

Update ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 12 8 42

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Edge
     - Description
   * - ``upd_valid``
     - in
     - 1
     - ``clk``
     - ignored
     - north
     - An update is offered
   * - ``upd_ready``
     - out
     - 1
     - ``clk``
     - 0 (core)
     - north
     - The block takes the offered update at this edge
   * - ``upd_data``
     - in
     - 80
     - ``clk``
     - ignored
     - north
     - Update word (see Data formats)

Delta ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 12 8 42

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Edge
     - Description
   * - ``dlt_valid``
     - out
     - 2
     - ``clk``
     - 0 (core)
     - north
     - Bit *n* high sends one delta on lane *n*
   * - ``dlt_data``
     - out
     - 96
     - ``clk``
     - undefined
     - north
     - Lane 0 in bits 47:0, lane 1 in bits 95:48
   * - ``dlt_credit``
     - in
     - 2
     - ``clk``
     - ignored
     - north
     - Each high bit returns one credit

AXI4 master ports
~~~~~~~~~~~~~~~~~

All AXI4 ports are timed to ``clk`` and leave the south edge. The write
channels sit west of the PLL and the read channels east of it.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Width
     - In reset
     - Value or use
   * - ``m_axi_awvalid``
     - out
     - 1
     - 0 (core)
     - Write address valid
   * - ``m_axi_awready``
     - in
     - 1
     - ignored
     -
   * - ``m_axi_awid``
     - out
     - 4
     - undefined
     - {slice[1:0], 0, buffer}
   * - ``m_axi_awaddr``
     - out
     - 40
     - undefined
     - MAP_BASE + 32 x line address
   * - ``m_axi_awlen``
     - out
     - 8
     - 0
     - Always 0 (one beat)
   * - ``m_axi_awsize``
     - out
     - 3
     - 5
     - Always 5 (32 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - 1
     - Always 1 (INCR)
   * - ``m_axi_wvalid``
     - out
     - 1
     - 0 (core)
     - Write data valid
   * - ``m_axi_wready``
     - in
     - 1
     - ignored
     -
   * - ``m_axi_wdata``
     - out
     - 256
     - undefined
     - One map line
   * - ``m_axi_wstrb``
     - out
     - 32
     - all ones
     - Always all ones
   * - ``m_axi_wlast``
     - out
     - 1
     - 1
     - Always 1
   * - ``m_axi_bvalid``
     - in
     - 1
     - ignored
     -
   * - ``m_axi_bready``
     - out
     - 1
     - 0 (core)
     - High in every cycle out of core reset
   * - ``m_axi_bid``
     - in
     - 4
     - ignored
     -
   * - ``m_axi_bresp``
     - in
     - 2
     - ignored
     - Bit 1 set (SLVERR, DECERR) is an error
   * - ``m_axi_arvalid``
     - out
     - 1
     - 0 (core)
     - Read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - ignored
     -
   * - ``m_axi_arid``
     - out
     - 4
     - undefined
     - {slice[1:0], 0, buffer}
   * - ``m_axi_araddr``
     - out
     - 40
     - undefined
     - MAP_BASE + 32 x line address
   * - ``m_axi_arlen``
     - out
     - 8
     - 0
     - Always 0
   * - ``m_axi_arsize``
     - out
     - 3
     - 5
     - Always 5
   * - ``m_axi_arburst``
     - out
     - 2
     - 1
     - Always 1
   * - ``m_axi_rvalid``
     - in
     - 1
     - ignored
     -
   * - ``m_axi_rready``
     - out
     - 1
     - 0 (core)
     - High in every cycle out of core reset
   * - ``m_axi_rid``
     - in
     - 4
     - ignored
     -
   * - ``m_axi_rdata``
     - in
     - 256
     - ignored
     - One map line
   * - ``m_axi_rresp``
     - in
     - 2
     - ignored
     - Bit 1 set is an error
   * - ``m_axi_rlast``
     - in
     - 1
     - ignored
     - Not used (every read is one beat)

APB ports
~~~~~~~~~

All APB ports are timed to ``pclk`` and leave the west edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 14 54

   * - Port
     - Dir
     - Width
     - In reset
     - Use
   * - ``apb_psel``
     - in
     - 1
     - ignored
     -
   * - ``apb_penable``
     - in
     - 1
     - ignored
     -
   * - ``apb_pwrite``
     - in
     - 1
     - ignored
     -
   * - ``apb_paddr``
     - in
     - 12
     - ignored
     - Byte address (bits 1:0 are ignored)
   * - ``apb_pwdata``
     - in
     - 32
     - ignored
     -
   * - ``apb_prdata``
     - out
     - 32
     - undefined
     - Read data in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - 0 (APB)
     - High in every access phase out of reset
   * - ``apb_pslverr``
     - out
     - 1
     - 0 (APB)
     - Valid in the cycle that ``apb_pready`` completes an access

Clocks, resets and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 16 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``ref_clk``
     - in
     - 1
     - (100 MHz)
     - south
     - Pad reference of the PLL, and the core clock in bypass and scan shift
   * - ``pclk``
     - in
     - 1
     - (100 MHz)
     - west
     - APB clock, asynchronous to ``ref_clk`` and ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - south
     - PLL control reset, active low
   * - ``clk_out``
     - out
     - 1
     - ``clk``
     - south
     - The core clock, for the DRAM controller and flash datapath
   * - ``rst_out_n``
     - out
     - 1
     - ``clk``
     - south
     - Core reset as released, low while the core is in reset
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - west
     - Interrupt, active high level, 0 in APB reset

The core clock ``clk`` is not a port. It is the PLL output (1 GHz after lock)
or ``ref_clk`` when the PLL is bypassed. The ports timed to ``clk`` are timed
to the core clock as it leaves on ``clk_out``.

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 72

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - 1 in scan. Forces the PLL bypass, bypasses the reset synchronizers and
       enables every clock gate. Held at 0 in functional use.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held at 0 in functional use
   * - ``scan_in``
     - in
     - 22
     - Chain inputs, held at 0 in functional use
   * - ``scan_out``
     - out
     - 22
     - Chain outputs (0 in RTL, chains are stitched after synthesis)

Chains never cross a clock domain. Bits 15:0 belong to the slices (slice *k*
uses bits 4k+3:4k), bits 19:16 to the spine's ``clk`` logic, bit 20 to the
``pclk`` logic and bit 21 to the ``ref_clk`` logic. In shift mode every chain
runs at 100 MHz. The test ports have no fixed edge.

Data formats
------------

Update word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - LBA
     - Logical block address of one 4 KiB block
   * - 75:40
     - CHUNK
     - New chunk ID (ignored for UNMAP)
   * - 79:76
     - OPCODE
     - 1 = MAP, 2 = UNMAP, every other value is rejected

The line address of an update is LBA[39:2] and its entry within the line is
LBA[1:0]. The slice is LBA[3:2] XOR F, where F is the XOR of the eighteen
two-bit fields LBA[5:4], LBA[7:6] up to LBA[39:38]. Within a slice the set is
LBA[11:4] and the tag is LBA[39:12]. A testbench needs the slice and set only
to predict evictions and per-slice counters.

Map entry
~~~~~~~~~

A map entry is one 64-bit word. It holds 57 data bits under a SEC-DED code.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 35:0
     - CHUNK
     - Chunk ID
   * - 36
     - MAPPED
     - 1 when the LBA is mapped
   * - 56:37
     - (zero)
     - Written as 0 and ignored on read
   * - 62:57
     - CHECK
     - Hamming check bits
   * - 63
     - PARITY
     - Overall parity

An unmapped entry is written with data 0, which encodes to the all-zero word.
A zeroed DRAM region therefore reads as unmapped LBAs.

The code is built as follows. The 63 codeword positions 1 to 63 are split into
the six powers of two, which carry the check bits, and the other 57, which carry
the data. Data bit *i* sits at the *i*-th position that is not a power of two,
so data bit 0 is at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9,
and bit 56 at 63. Check bit *b* (word bit 57 + *b*, for *b* = 0 to 5) is the
XOR of the data bits whose position has bit *b* set. Word bit 63 is the XOR of
word bits 62:0, so the whole word has even parity.

On read the decoder forms the syndrome *s* (the six check bits recomputed from
the data, XOR the stored ones) and the parity *p* of all 64 bits:

* *p* = 0 and *s* = 0: no error.
* *p* = 1: a single error, which is corrected. If *s* is the position of a data
  bit, that bit is inverted. Otherwise the error was in a check bit or the
  parity bit, and the data is used as stored.
* *p* = 0 and *s* not 0: an uncorrectable error.

Examples of encoded words:

.. list-table::
   :header-rows: 1

   * - Chunk
     - MAPPED
     - Word
   * - 0
     - 0
     - 0x0000000000000000
   * - 0x000000001
     - 1
     - 0x5000001000000001
   * - 0x123456789
     - 1
     - 0xF000001123456789
   * - 0xFFFFFFFFF
     - 1
     - 0xFE00001FFFFFFFFF

Tag word
~~~~~~~~

Each set of a slice has one tag word in the same code: bits 27:0 hold way 0's
tag, bits 55:28 way 1's tag, bit 56 is 0, and bits 63:57 are check and parity
bits as in a map entry. Tag words are internal. They are named here because
error injection targets them.

Delta word
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 35:0
     - CHUNK
     - Chunk ID
   * - 47:36
     - COUNT
     - Change of the chunk's reference count, two's complement, never 0

Map line in DRAM
~~~~~~~~~~~~~~~~

A map line holds the entries of four consecutive LBAs. Entry *k* of a line
(*k* = LBA[1:0]) is at bits 64k+63:64k of the 256-bit line, so with
little-endian byte order it sits at byte offset 8k. The line with line address
*A* is at DRAM byte address MAP_BASE + 32 x *A*, taken modulo 2\ :sup:`40`.
For example, with MAP_BASE = 0x10_0000_0000, LBA 0x1237 has line address
0x48D and entry 3, so it is bits 255:192 of the line at 0x10_0000_91A0.

Bring-up
--------

After power-up, with all three resets released, the core is held in reset by
CTRL.CORE_RESET and the PLL is powered down. Software brings the block up in
this order:

#. Write PLL_DIV if another setting is wanted, and write PLL_CTRL.PD = 0.
#. Wait until PLL_STATUS.LOCK reads 1 and PLL_STATUS.PENDING reads 0.
#. Write MAP_BASE, MAP_LINES and, if wanted, COAL_HOLD, COAL_CTRL and RETRY.
#. Write CTRL = 0x2, which clears CORE_RESET and sets ENABLE.
#. Wait until STATUS.CORE_IN_RESET reads 0 and STATUS.CFG_VALID reads 1.

``rst_out_n`` rises during the last step, and the credit receiver returns its
credits after that.

A core reset clears the map cache, so dirty lines that were not written back
are lost, while their old chunks have already been decremented. Before a
planned core reset, for example to change the PLL setting, software must
therefore write CTRL.ENABLE = 0, then write COAL_CTRL.FLUSH = 1 and wait until
STATUS.FLUSH_BUSY reads 0, and only then write CTRL.CORE_RESET = 1. The same
flush gives the point at which the map in DRAM is complete, for a journal trim
or a save at shutdown.

Update port
-----------

A transfer takes place at every rising edge of ``clk`` at which ``upd_valid``
and ``upd_ready`` are both high. ``upd_ready`` is a register output and does not
depend on ``upd_valid``. The sender may raise, drop or change ``upd_valid`` and
``upd_data`` in any cycle, and only transfers count. ``upd_ready`` is low while
any of these holds:

* the core is in reset,
* the core has not yet received its configuration since it left reset
  (STATUS.CFG_VALID can show this),
* CTRL.ENABLE is 0 in the core's copy of the configuration,
* a slice has too little free space for the updates that may still reach it.

Every transferred update is either rejected by the spine or passed to its
slice. There it is applied, unless a fill error drops it (see Errors) or a
core reset comes first.

Outcome of an update
--------------------

Rejection
~~~~~~~~~

An update is rejected when its opcode is neither MAP nor UNMAP, or when its
line address LBA[39:2] is not below MAP_LINES. A rejected update is still
transferred. It increments REJECT_COUNT, sets IRQ_STATUS bit 5, changes no map
entry, makes no DRAM access and produces no delta. With MAP_LINES at its reset
value of 0, every update is rejected.

MAP and UNMAP
~~~~~~~~~~~~~

Let O be the entry of LBA L before the update. An update is applied as follows:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Update
     - New entry of L
     - Deltas
   * - MAP L to C
     - C, MAPPED = 1
     - -1 for O's chunk if O is mapped and not uncorrectable, and +1 for C.
       If O is mapped to C the two cancel and nothing is sent.
   * - UNMAP L
     - unmapped (all-zero word)
     - -1 for O's chunk if O is mapped and not uncorrectable

A corrected O counts with its corrected chunk. An uncorrectable O gives no
decrement, and the new entry is written over it.

Updates to one LBA take effect in the order in which they were transferred at
the update port, and each sees the entry left by the one before it. Updates to
different LBAs are independent, and the order in which their effects appear
is free.

A line that is not cached is read from DRAM before its first update is
applied. Every applied update marks its line dirty. A dirty line is written
back to DRAM when a fill evicts it or a flush writes it back, and clean lines
are dropped without a write. Between those events the DRAM image of a line can
be older than the map. The map cache of a
slice has two ways per set with LRU replacement, so a line stays cached at
least until two other lines of its set and slice have been used after its
last use, and no fill of another line of the set is pending at that use. A
held update uses its line when it replays. A write-back carries the four
words as they are stored, without correction.

Deltas
~~~~~~

Each slice merges deltas of one chunk before it sends them, so a chunk's
changes can reach the delta port as fewer deltas with larger counts, and
changes that sum to zero within a slice may send nothing. Deltas of one chunk
from different slices are not merged. The order of deltas is free, within a
cycle and between cycles, and it need not follow the order of the updates.

Because of that, a running sum of one chunk's deltas can pass through zero,
or below it, while the chunk is still in use. For example, chunk X has a count
of 1 from LBA A. Update 1 maps LBA B to X and misses, so its +1 for X waits for
the fill. Update 2 maps A to Y and hits, and its -1 for X leaves at once. The
receiver sees X at 0, and only later at 1. A count of zero is therefore final
only after a flush (see Flush) that was written after the count reached zero
has completed. At that point every update taken before the flush has sent its
deltas, so the refcount engine may free a chunk whose count is still zero.

What is fixed is the net count. Take any interval that starts at a core reset
and ends when a flush completes. For every chunk, the sum of the COUNT fields
sent in that interval equals the sum of the changes in the table above over
the updates applied in it.

A slice sends a held delta when any of these holds:

* its count has reached the limit of the field (+2047 or -2048), in which
  case the limit value is sent and later changes of the chunk are held anew,
* the slice's coalescer holds more than COAL_CTRL.HIGH_WATER deltas. One
  held delta is then sent, or two with more than HIGH_WATER + 1 held, and
  which one is free. HIGH_WATER is never above ``COALESCE_DEPTH`` - 10, so
  this can send a delta well before COAL_HOLD, for example during a burst
  into one slice,
* it has been held for more than COAL_HOLD core cycles (0 sends it at once).
  The age is counted in steps of about COAL_HOLD / 8, so the delta is ready
  to leave within COAL_HOLD + ceil(COAL_HOLD / 8) + 7 cycles,
* a flush is in progress.

A delta that is ready to leave is sent as credits and the slice's lanes
allow, and the spine serves the lanes of a slice that is short of coalescer
entries first. The bound above is therefore the time until the delta is
ready, and the delta can wait longer at the port while credits are withheld
or while another slice takes a stream of updates.

The testbench should not depend on which of these sends a given delta.

Delta port
----------

The delta port uses credits. The block keeps a count of free slots in the
receiver, which is 0 after every core reset. Each high bit of ``dlt_credit``
in a cycle adds one credit, and each high bit of ``dlt_valid`` spends one. The
receiver has at most 16 slots, so the block never holds more than 16 credits.
Credits returned while the core is in reset are ignored, and the receiver must
return its credits after ``rst_out_n`` rises. A credit returned in one cycle
can be spent in a later cycle.

``dlt_valid[1]`` is only high when ``dlt_valid[0]`` is high in the same cycle.
The block never sends more deltas than it has credits. Each delta is sent
once. There is no ready signal, and the receiver must take every delta sent.

AXI4 master
-----------

Map lines move as single-beat 256-bit bursts (length 0, size 5, INCR, all
strobes set, WLAST high). A fill of a line is one read, and a write-back is
one write. The ID of a transfer is {slice[1:0], 0, buffer}, where buffer is
the slice's fill buffer (reads) or write-back buffer (writes), 0 or 1. At most
one transaction of each ID is outstanding, so a slave may return responses
of different IDs in any order. A valid stays high with a stable payload until
its ready is seen. W beats follow the order of their AW, and the order of AW
and W of one write is free. ``m_axi_rready`` and ``m_axi_bready`` are high in
every cycle in which the core is out of reset.

A response reaches its slice two cycles after its transfer at the pins,
because it is registered at the pins and again at the die's centre line, next
to the slices. The slice's fill and write-back response ports are driven from
that second register. At the ports the delay shows only in the time from a
response to a request that waits for it, such as a retry or a read behind an
acknowledged write-back.

At most one transaction per map line is outstanding at any time. A miss on a
line whose write-back has not yet been acknowledged waits for the write
response before its read is issued, so the slave never has to order a read
behind a write.

A response with bit 1 of RRESP or BRESP set (SLVERR or DECERR) is an error.
OKAY and EXOKAY are taken as success. Error handling is under Errors.

At a core reset every outstanding transaction is abandoned. The DRAM
controller is reset by ``rst_out_n`` at the same time and must drop them too,
and responses that arrive while the core is in reset are ignored.

APB
---

APB accesses complete with zero wait states. ``apb_pready`` is high in every
access phase while the APB domain is out of reset. An access that starts while
the domain is still in reset (up to three ``pclk`` cycles after ``presetn``
rises) is held with ``apb_pready`` low until the domain leaves reset, and then
completes normally. No access waits for another clock domain.

``apb_pslverr`` is high when an access completes in these cases, and low
otherwise:

* the address is not in the register map (reads return 0, writes are
  ignored),
* a write to PLL_CTRL or PLL_DIV while CTRL.CORE_RESET is 0 (the register
  keeps its value).

Writes to read-only registers are ignored without an error. Reads of the
write-only ERR_INJECT return 0 without an error. Bits that are not listed as
fields read 0 and ignore writes.

Registers
---------

Offsets are byte addresses. Access types are RW (read and write), RO (read
only), WO (write only) and W1C (write 1 to clear).

.. list-table::
   :header-rows: 1
   :widths: 12 18 7 13 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C325001
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - [0] CORE_RESET, [1] ENABLE
   * - 0x008
     - STATUS
     - RO
     - see text
     - [0] PLL_LOCK, [1] CORE_IN_RESET, [2] CFG_VALID, [3] IDLE,
       [4] FLUSH_BUSY
   * - 0x010
     - MAP_BASE_LO
     - RW
     - 0
     - [31:5] base address bits 31:5
   * - 0x014
     - MAP_BASE_HI
     - RW
     - 0
     - [7:0] base address bits 39:32
   * - 0x018
     - MAP_LINES_LO
     - RW
     - 0
     - [31:0] number of map lines, bits 31:0
   * - 0x01C
     - MAP_LINES_HI
     - RW
     - 0
     - [5:0] number of map lines, bits 37:32
   * - 0x020
     - COAL_HOLD
     - RW
     - 0x00000100
     - [15:0] hold time in core cycles
   * - 0x024
     - COAL_CTRL
     - RW
     - ``COALESCE_DEPTH`` - 10 (0x00000006 at depth 16)
     - [5:0] HIGH_WATER, [8] FLUSH (reads 0)
   * - 0x028
     - RETRY
     - RW
     - 0x00000003
     - [3:0] retry limit
   * - 0x02C
     - ERR_INJECT
     - WO
     - none
     - [0] SINGLE, [1] DOUBLE, [2] TAG, [5:4] SLICE
   * - 0x030
     - IRQ_STATUS
     - W1C
     - 0
     - [6:0] event bits (see below)
   * - 0x034
     - IRQ_ENABLE
     - RW
     - 0
     - [6:0] one enable per IRQ_STATUS bit
   * - 0x038
     - ERR_LOG_INFO
     - RO
     - 0
     - [0] VALID, [3:1] CODE, [5:4] SLICE, [31:16] LOST
   * - 0x03C
     - ERR_LOG_ADDR_LO
     - RO
     - 0
     - [31:0] address bits 31:0
   * - 0x040
     - ERR_LOG_ADDR_HI
     - RO
     - 0
     - [7:0] address bits 39:32, reading it pops the record
   * - 0x044
     - REJECT_COUNT
     - RO
     - 0
     - [31:0] rejected updates
   * - 0x080
     - PLL_CTRL
     - RW
     - 0x00000001
     - [0] PD, [1] BYPASS
   * - 0x084
     - PLL_DIV
     - RW
     - 0x00080501
     - [5:0] REFDIV, [17:6] FBDIV, [20:18] POSTDIV
   * - 0x088
     - PLL_STATUS
     - RO
     - see text
     - [0] LOCK, [1] PENDING
   * - 0x100 + 0x20 s
     - HITS_s
     - RO
     - 0
     - [31:0] updates that found their line cached in slice s
   * - 0x104 + 0x20 s
     - MISSES_s
     - RO
     - 0
     - [31:0] other updates that reached slice s
   * - 0x108 + 0x20 s
     - CORRECTED_s
     - RO
     - 0
     - [31:0] corrected entry and tag words
   * - 0x10C + 0x20 s
     - UNCORRECTABLE_s
     - RO
     - 0
     - [31:0] uncorrectable entry and tag words
   * - 0x110 + 0x20 s
     - DROPPED_s
     - RO
     - 0
     - [31:0] dropped updates and lost dirty lines

Slice *s* runs from 0 to 3, so the counters occupy 0x100 to 0x170. Every other
offset is unmapped.

Control and status
~~~~~~~~~~~~~~~~~~

CTRL.CORE_RESET holds the core in reset while it is 1. It resets to 1, so the
core stays in reset after power-up until software clears it. CTRL.ENABLE lets
updates in. Clearing ENABLE stops new transfers at the update port, and updates
already taken are still completed.

STATUS.PLL_LOCK is the PLL's lock output synchronized into ``pclk``.
STATUS.CORE_IN_RESET is 1 while the core is in reset (``rst_out_n`` low),
seen through a synchronizer. STATUS.CFG_VALID is 1 when the core is out of
reset and holds the values of every configuration register. It falls when a
configuration register or ERR_INJECT is written and rises again when the core
has taken the new values. STATUS.IDLE is 1 when the spine holds no update or
delta and every slice is idle, which means no update in its pipeline or held, no
pending miss, an empty delta queue and coalescer, no delta at its output and
all line buffers free. IDLE also reads 1 while the core is in reset. It is
sampled through a synchronizer, so it should be read no earlier than three
``pclk`` periods after the last update transfer. STATUS.FLUSH_BUSY is 1 from a
write of COAL_CTRL.FLUSH until that flush completes (see Flush).

Configuration
~~~~~~~~~~~~~

The configuration registers are CTRL.ENABLE, MAP_BASE, MAP_LINES, COAL_HOLD,
COAL_CTRL.HIGH_WATER and RETRY. The core keeps its own copy, which is sent
from ``pclk`` by a handshake after each write and again in full each time the
core leaves reset. Updates taken between a write and the rise of CFG_VALID
may see either the old or the new value. CFG_VALID rises within 12 ``pclk``
periods plus 16 core cycles of the end of the write, or of ``rst_out_n``
rising.

The 40-bit MAP_BASE and 38-bit MAP_LINES are each written as two registers.
Software must change them only while ENABLE is 0 and the block is idle,
because cached lines are written back to the address that is current at
eviction. The map cache keeps its lines across the change. Moving the map
therefore needs the DRAM image copied while the block is idle, and switching
to another map needs a flush and a core reset first. MAP_BASE is 32-byte
aligned (bits 4:0 read 0). The line address MAP_BASE + 32 x line is taken
modulo 2\ :sup:`40`, so MAP_LINES must not exceed 2\ :sup:`35`.

COAL_HOLD sets how many core cycles a delta may wait in a coalescer for
others of its chunk. COAL_CTRL.HIGH_WATER is a count of coalescer entries in
each slice. Each slice has ``COALESCE_DEPTH`` entries (16), and HIGH_WATER
follows that depth. Its reset value is ``COALESCE_DEPTH`` - 10 (6), and a
write of a larger value stores ``COALESCE_DEPTH`` - 10, which a read then
returns. Writing 1 to COAL_CTRL.FLUSH starts a flush, described below.
RETRY sets how many times a failed fill or write-back is repeated (0 means no
retry).

Flush
~~~~~

A flush brings the DRAM image and the delta port up to date with every update
taken before it. Writing 1 to COAL_CTRL.FLUSH sets STATUS.FLUSH_BUSY, and the
request reaches the core with the next configuration handshake. The core then
works through these steps:

#. The update port stops taking transfers (``upd_ready`` falls).
#. Every update already taken is completed, including held updates and the
   fills they wait for.
#. Every slice writes back each dirty line of its map cache. The line stays
   cached and becomes clean.
#. Every slice sends every held delta, and the spine sends them on the delta
   port, which needs credits.
#. Once every write-back is acknowledged and no delta is held anywhere, the
   flush is complete. STATUS.FLUSH_BUSY falls, and the update port takes
   transfers again if CTRL.ENABLE is 1.

When FLUSH_BUSY falls, the DRAM image holds every entry written by an update
taken before the flush, and every delta of those updates has left the delta
port. A write-back that fails after its last retry is handled as under
Errors, so its line is lost and counted, and the flush still completes. A
write of COAL_CTRL.FLUSH while FLUSH_BUSY is 1 starts no second flush. A core
reset ends a flush, and FLUSH_BUSY falls while STATUS.CORE_IN_RESET reads 1,
with the lines that were not yet written back lost. A flush written while the
core is in reset therefore completes at once.

The update port can take transfers again before FLUSH_BUSY falls, because the
completion reaches ``pclk`` with the next event handshake from the core. That
handshake may first wait for one already on its way, whose request and
acknowledge take up to 4 ``pclk`` periods and 4 core cycles, and its own
request then takes up to 4 ``pclk`` periods. Read data is registered at the
start of the access phase, so a STATUS read that completes more than 9
``pclk`` periods plus 4 core cycles after the first transfer taken after the
flush reads FLUSH_BUSY = 0.

Errors and interrupts
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - IRQ_STATUS event
   * - 0
     - Uncorrectable map entry
   * - 1
     - Uncorrectable tag word
   * - 2
     - Fill failed after its last retry
   * - 3
     - Write-back failed after its last retry
   * - 4
     - Update dropped
   * - 5
     - Update rejected
   * - 6
     - PLL lock lost (the synchronized lock fell from 1 to 0)

``irq`` is the OR over the bits of IRQ_STATUS AND IRQ_ENABLE. A bit set by an
event in the same cycle as a write of 1 to clear it stays set. IRQ_STATUS,
IRQ_ENABLE and the error log are cleared by the APB reset only.

The error log is a queue of four records in arrival order.
ERR_LOG_INFO.VALID is 1 while the queue holds a record, and CODE, SLICE,
ERR_LOG_ADDR_LO and ERR_LOG_ADDR_HI show the oldest one. Reading
ERR_LOG_ADDR_HI pops it, and has no effect when VALID is 0. A record is lost
when it arrives while the queue is full, or while earlier records are still
on their way from the core. LOST counts the records lost since the APB reset
and stops at 0xFFFF, so records kept plus LOST equals records raised while
LOST is below that limit, apart from records cleared by a core reset (below).
When several records arise in one cycle, their order is free. A record that
arrives in the cycle of a pop that frees space is kept.

A core reset clears the records that are still on their way from the core,
together with the IRQ_STATUS events and the LOST increments that travel with
them. Cleared records are not counted in LOST. A transfer that is already
crossing to ``pclk`` when the reset is asserted may still be logged. Records
already in the log are kept, because only the APB reset clears it.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Code
     - Record
     - Address
   * - 1
     - Uncorrectable map entry
     - LBA
   * - 2
     - Uncorrectable tag word
     - Set index (bits 7:0)
   * - 3
     - Fill failed
     - Line address
   * - 4
     - Write-back failed
     - Line address
   * - 5
     - Update dropped
     - LBA

ERR_INJECT arms a one-shot error in slice SLICE. With TAG = 0 the next map
write of an update in that slice stores its new entry with an error, and with
TAG = 1 the next tag word written by a fill in that slice is stored with an
error. SINGLE inverts word bit 0, and DOUBLE inverts bits 0 and 1 (DOUBLE wins
when both are set). A new command replaces one that has not been used yet,
and a write with neither SINGLE nor DOUBLE set arms nothing. Entry writes of
fills are never corrupted. A core reset clears a command already sent to the
core, and a command written while the core is in reset is armed when the
core leaves reset.

PLL control
~~~~~~~~~~~

PLL_CTRL.PD powers the PLL down, and it resets to 1. PLL_CTRL.BYPASS makes
the core clock ``ref_clk``. The PLL output is ``ref_clk`` x FBDIV / (REFDIV x
POSTDIV), and the reset value of PLL_DIV gives 100 MHz x 20 / (1 x 2) =
1 GHz, the only setting at which the core is timed. Writes to PLL_CTRL and
PLL_DIV take effect only while CTRL.CORE_RESET is 1, and otherwise end with
PSLVERR.

The PLL control registers themselves sit in the ``ref_clk`` domain. They are
loaded by a handshake after each accepted write, and again each time the APB
domain or the PLL control domain leaves reset. PLL_STATUS.PENDING is 1 from
the write until the ``ref_clk`` side holds the values. PLL_STATUS.LOCK is the
same bit as STATUS.PLL_LOCK. In bypass the core clock is ``ref_clk`` and
LOCK reads 1, whatever PD is, so the core does not wait for lock.

The core is held in reset from every accepted PLL write, and from the
assertion of ``ref_rst_n``, until the ``ref_clk`` side has loaded the values
from the register file, 16 further ``ref_clk`` cycles have passed, and LOCK is
high. This holds even when CTRL.CORE_RESET is cleared in between. The 16
cycles let the PLL drop a LOCK that still shows the old setting, because the
PLL may take up to 8 reference cycles to drop LOCK after its configuration
pins change. PLL_STATUS.PENDING stays 1 until the 16 cycles have passed.

Counters
~~~~~~~~

REJECT_COUNT and the per-slice counters are kept in the core clock domain and
wrap at 2\ :sup:`32`. They are copied to the ``pclk`` side continuously, so a
read never waits. They are copied one at a time in turn, so a value read
reflects every event that happened at least 22 x (4 ``pclk`` periods + 4 core
cycles) before the read, which is under 1 us at 1 GHz and under 1.8 us in
bypass. The counters reset with
the core reset. While the core is in reset a read returns either 0 or the
last value copied.

The counters count as follows:

* HITS_s counts updates that found their line in the map cache of slice *s*
  when they arrived.
* MISSES_s counts the other updates that reached slice *s*, those that
  started a fill and those held behind a pending miss. HITS_s + MISSES_s is
  the number of updates that reached the slice, and replays after a fill are
  not counted again.
* CORRECTED_s counts old entries with a single error, and tag words with a
  single error at each read by a lookup, a replay or a fill, but not by a
  flush walk. A corrected tag word is not rewritten, so it counts again at
  each such read until a fill writes the set's tag word.
* UNCORRECTABLE_s counts old entries and tag words with an uncorrectable
  error.
* DROPPED_s counts dropped updates, plus one for every dirty line that is
  lost, either to an uncorrectable tag word or to a write-back that fails
  its last retry. A lost line counts once, however many of its entries were
  changed.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Outcome
   * - Single error in O
     - O is corrected and used. CORRECTED_s + 1.
   * - Uncorrectable O
     - No decrement, the new entry is written. UNCORRECTABLE_s + 1, IRQ bit 0,
       log code 1 with the LBA.
   * - Single error in a tag word
     - Corrected before the lookup uses it. CORRECTED_s + 1 for each read.
   * - Uncorrectable tag word
     - Both ways of the set are invalidated, and the update that read it
       continues as a miss. The replay of a held update reads the tag word as
       a lookup does, so an uncorrectable word found by a replay invalidates
       the set in the same way, and the replay continues as a miss.
       UNCORRECTABLE_s + 1, IRQ bit 1, log code 2 with the set. Each dirty
       line of the set is lost (DROPPED_s + 1 each) and its DRAM image stays
       as it was.
   * - Fill error
     - Nothing is installed and the read is repeated, up to RETRY times.
       After the last failure, log code 3 with the line address and IRQ bit
       2. Then every update waiting for that line is dropped, in arrival
       order, each with DROPPED_s + 1, IRQ bit 4 and log code 5 with its
       LBA. The line stays uncached, and a later update to it starts a new
       fill.
   * - Write-back error
     - The buffer keeps the line and the write is repeated, up to RETRY
       times. After the last failure, log code 4 with the line address and
       IRQ bit 3, and the buffer is freed. The line is lost (DROPPED_s + 1)
       and DRAM keeps the older image, which is the line's content from then
       on. Updates waiting for a fill of that line are dropped as after a
       fill error (DROPPED_s + 1, IRQ bit 4 and log code 5 for each). A later
       update to the line starts a new fill, which reads the DRAM image.
       When the write-back came from a flush, the line is still cached, so it
       is invalidated as well.
   * - Tag word read by a flush
     - A single error is corrected and not counted. An uncorrectable word is
       handled as on a lookup: the set is invalidated, its dirty lines are
       lost, and the word is counted and logged with the set.

A dropped update changes no map entry and produces no delta. A read that
succeeds on a retry is not an error and leaves no trace except the extra
transaction.

Resets
------

The block has three reset inputs. Each is asserted asynchronously and
released through a synchronizer in its own clock domain. The core is in reset
while any of these holds: ``rst_n`` is low, CTRL.CORE_RESET is 1, the PLL
control domain is in reset, or the PLL is not locked (except in bypass). The
APB reset sets CTRL.CORE_RESET, so it resets the core too.

.. list-table::
   :header-rows: 1
   :widths: 14 40 34 12

   * - Reset
     - Clears
     - Seen at the ports
     - Minimum
   * - ``rst_n``
     - Core: map cache, tracker, coalescers, line buffers, counters,
       credit count, dispatch and AXI logic
     - ``rst_out_n`` low, ``upd_ready``, ``dlt_valid``, AXI valids and readies
       low
     - 30 ns
   * - ``presetn``
     - Register file, IRQ and log, and then the core and PLL by the reset
       values of CTRL and PLL_CTRL
     - ``apb_pready`` and ``irq`` low, and then as for ``rst_n``
     - 30 ns
   * - ``ref_rst_n``
     - PLL control registers, which are then loaded again from the register
       file, and the core until they are loaded and the PLL is locked
     - As for ``rst_n``
     - 30 ns

Each minimum is three periods of the 100 MHz ``pclk`` or ``ref_clk``. Both
clocks must run while any reset is asserted and after it, and the core clock
runs only once the PLL is locked or bypassed. The *Mehsana-L2P specification* gives the
derivation and what each reset alone loses. After a core reset the map cache
contents, held deltas and counters are gone. The DRAM image holds only what
was written back, so software must reload or rebuild the map state it needs.

A core reset releases after its last source clears. ``rst_out_n`` then rises,
and ``upd_ready`` can rise once the configuration has been sent again
(CFG_VALID). An update offered in the first cycle after a reset ends waits
until ``upd_ready`` rises.

Performance
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Update rate, warm hit-only stream
     - One update per core cycle (1,000 per 1,000 cycles)
   * - Hit latency inside a slice
     - Deltas merged, allocated or queued in the slice's delta queue within 8
       cycles of the slice's handshake
   * - Delta latency at the ports (no other traffic, credits at hand)
     - At most 32 + COAL_HOLD + ceil(COAL_HOLD / 8) core cycles from the
       update's transfer to its deltas
   * - Outstanding AXI transactions
     - At most 2 reads and 2 writes per slice

The update rate holds for a stream in which every update hits, no miss is
pending, credits are returned in the cycle after each delta, and the deltas
left after coalescing average no more than two per cycle, which is what the
delta port carries. It
holds also when every update goes to one slice, because the journal replay at
mount can direct a long run of updates to one slice, and it does so at every
``COALESCE_DEPTH`` from 16 to 48. The workload run of the testbench measures
it as ``FIGURE hit_updates_per_kcycle`` over at least 2,000 steady cycles,
and a second run with every update in one slice as ``FIGURE
one_slice_hit_updates_per_kcycle``. A pending miss lowers the rate of the hits
into its slice, and three pending misses in one slice stop the update port
until the oldest has filled and replayed. The *Mehsana-L2P specification*
gives the figures under Reservation and the update port.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two updates to one LBA
     - Applied in transfer order. The second sees the first's entry as O.
   * - Updates to different LBAs, lines, sets or slices
     - Independent. The order of their deltas is free.
   * - Update to a line with a pending fill
     - Held and applied after the fill, in transfer order with the other
       updates to that line.
   * - Several updates changing one chunk
     - May be merged into fewer deltas within a slice. Only the net count is
       fixed.
   * - Update of the line that a pending fill of its set will evict
     - It hits and leaves with the fill's write-back, or it misses after the
       fill and waits for a fill of its own. Either is allowed.
   * - Update of a line transferred just after the last failed read
       response for that line
     - It is dropped with the failure, or it starts a new fill. Either is
       allowed up to *n* core cycles after the response at the pins, where
       *n* is the number of updates held for the line (1 when only the
       update that missed is held, at most 16). The window is longer while
       the slice's error log cannot take a record. An update transferred
       after the window starts a new fill. An update that the spine still
       holds for its slice when the response arrives (``upd_ready`` low from
       its transfer until then) is likewise dropped with the failure or
       starts a new fill.
   * - Fill of a line whose write-back is outstanding
     - The read waits for the write response.
   * - Two slices requesting the AXI master
     - Served in turn. The order is free.
   * - More than 2,047 updates adding to one chunk, credits withheld
     - A count that reaches the limit (+2047 or -2048) waits for a credit,
       and later changes are held anew. No change is lost or wrapped.
   * - Credit returned in the cycle a delta is sent
     - Both count.
   * - Configuration write during traffic
     - Updates taken before CFG_VALID rises may see either value.
   * - W1C write and an event on one IRQ bit
     - The bit stays set.
   * - Error log pop and a new record
     - The new record is kept if the pop makes room for it.
   * - Flush written while updates are arriving
     - Updates taken before the request reaches the core are part of the
       flush. The port then takes nothing until the flush completes.
   * - Decrement of a chunk ahead of an earlier increment
     - Allowed. A count of zero is final only after a later flush completes.
   * - PLL register write and a change of CTRL.CORE_RESET
     - The write is judged on CTRL.CORE_RESET as it stands when the write
       completes.
