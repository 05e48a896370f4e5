Galax-HARQ interface
====================

Galax-HARQ is one slice of the hybrid-ARQ soft-combining buffer. Each cycle it
takes 16 six-bit LLRs from the rate dematcher, adds them to the soft bits that
are stored for the same codeblock, sends the sums to the decoder and writes them
back, compressed to four bits for each pair of LLRs. This document gives what
you see at the ports and in the ring registers. It is written so that you can
verify the block from it alone.

All times are given in cycles of the clock named. Bit vectors are numbered from
0 at the least significant bit. An LLR is a six-bit two's-complement number.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 888.9 ps, or 800 ps in the ``1g25`` grade
   * - ``clk_ring``
     - in
     - 1
     -
     - Control ring clock, 4 ns, asynchronous to ``clk``
   * - ``clk_sns``
     - in
     - 1
     -
     - Sensor reference clock, 10 ns, asynchronous to both
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``rst_sns_n``
     - in
     - 1
     - async
     - Sensor reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - Ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - Ingress ready, driven from a register
   * - ``in_llr``
     - in
     - 96
     - clk
     - 16 LLRs, lane *i* in bits 6 *i* + 5 to 6 *i*
   * - ``in_sop``
     - in
     - 1
     - clk
     - First beat of a codeblock; ``in_hdr`` is valid with it
   * - ``in_hdr``
     - in
     - 64
     - clk
     - Codeblock header
   * - ``out_valid``
     - out
     - 1
     - clk
     - Egress beat valid
   * - ``out_llr``
     - out
     - 96
     - clk
     - 16 combined LLRs, same lane order as ``in_llr``
   * - ``out_sop``
     - out
     - 1
     - clk
     - First word of a codeblock
   * - ``out_eop``
     - out
     - 1
     - clk
     - Last word of a codeblock
   * - ``out_id``
     - out
     - 6
     - clk
     - Codeblock ID of the beat
   * - ``out_active``
     - out
     - 1
     - clk
     - High while the core is out of reset
   * - ``out_credit``
     - in
     - 1
     - clk
     - One credit returned in each cycle in which it is high
   * - ``ring_in``
     - in
     - 8
     - clk_ring
     - Ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - Frame in progress on ``ring_in``
   * - ``ring_out``
     - out
     - 8
     - clk_ring
     - Ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - Frame in progress on ``ring_out``
   * - ``sns_alarm``
     - out
     - 1
     - clk_sns
     - Over-temperature alarm of the sensor, retimed
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: the reset synchronizers are bypassed
   * - ``scan_in``
     - in
     - 18
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 18
     -
     - Scan chain outputs, low in the RTL until the chains are stitched

In functional use ``scan_en`` and ``scan_mode`` must be held low.

Speed grades
~~~~~~~~~~~~

The block comes in two speed grades, which differ in the period of ``clk``
alone.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
   * - base
     - 888.9 ps (1.125 GHz)
   * - ``1g25``
     - 800 ps (1.25 GHz)

Both grades have the same function, ports and pins, and every port budget
keeps its value in ps. ``clk_ring``, ``clk_sns`` and scan shift keep their
periods. Every cycle count in this document holds for both grades. The
Galax-HARQ integration guide gives the insertion delay and the supply current
of each grade.

Derivatives
~~~~~~~~~~~

The square-slot derivative ``sq`` has the base grade's function, ports,
timing and port budgets in a square outline of 355.860 x 355.860 um, for a
slot of 356.0 x 356.0 um. Every port keeps its edge and layer. The pins are
spread as the table gives, with the die's lower-left corner at the origin.

.. list-table:: Pin map of ``sq``
   :header-rows: 1

   * - Edge and layer
     - Ports
     - Span (um)
   * - west, M4
     - ``in_llr``
     - y 120.300 to 187.884
   * - west, M4
     - ``in_valid``, ``in_sop``, ``in_ready``
     - y 188.604 to 190.044
   * - west, M4
     - ``in_hdr``
     - y 190.716 to 235.548
   * - east, M4
     - ``out_llr``
     - y 191.820 to 332.652
   * - east, M4
     - ``out_sop``, ``out_eop``, ``out_id``, ``out_valid``, ``out_active``,
       ``out_credit``
     - y 334.140 to 348.972
   * - north, M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 111.036 to 244.812
   * - north, M5
     - ``scan_mode``, ``scan_en``, ``clk``, ``rst_n``
     - x 176.028 to 178.908
   * - north, M5
     - ``ring_in``, ``ring_in_valid``, ``clk_ring``, ``rst_ring_n``,
       ``scan_in[16]``, ``scan_out[16]``, ``ring_out_valid``, ``ring_out``
     - x 208.236 to 219.276
   * - north, M5
     - ``scan_in[17]``, ``rst_sns_n``, ``clk_sns``, ``sns_alarm``,
       ``scan_out[17]``
     - x 247.164 to 251.004

The Galax-HARQ integration guide gives the derivative's insertion delay,
supply current and IR share, and what differs for the chip from release 1.4.

Low-power version
~~~~~~~~~~~~~~~~~

The low-power version ``lp`` has release 1.4's function, ports, pins,
timing and port budgets in release 1.4's outline of 488.484 x 259.200 um.
Inside, each SRAM macro is clocked through a clock gate of its own, which
stands in the macro's wrapper (``bank_sram`` for a bank, ``table_sram`` for the
table) at the macro's clock pin. The gate's enable is the macro's chip enable
or the core's synchronized reset, and its test enable is ``scan_en``, as on
every clock gate.

.. list-table:: SRAM clock of ``lp``
   :header-rows: 1

   * - State
     - Macro clocked
   * - function
     - only in a cycle that accesses it
   * - core in reset (``rst_n``)
     - in every cycle, with no access
   * - shift (``scan_en`` high)
     - in every cycle

A macro that is not clocked holds its contents and its read data, so what you
see at the ports is the base's in every cycle. Note that a bank model in your
testbench that counts its own clock edges sees edges in ``lp`` only in
accesses, in core reset and in shift. A bound in cycles must therefore count
``clk``.

Ingress
-------

A beat is accepted at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` never depends on ``in_valid`` in the
same cycle. A beat with ``in_sop`` high always starts a new codeblock and
carries its header.

.. list-table:: Header (``in_hdr``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 5:0
     - ``id``
     - Codeblock ID, 0 to 63
   * - 7:6
     - ``rv``
     - Redundancy version. It is not used by the block, since ``new_data``
       and the stored state decide the combining.
   * - 8
     - ``new_data``
     - 1: the stored soft bits are ignored and the LLRs are taken alone
   * - 24:9
     - ``length``
     - Length in LLRs, 1 to 65,535
   * - 32:25
     - ``magnitude``
     - Mean LLR magnitude of this version, unsigned, three fraction bits
   * - 63:33
     - reserved
     - Must be zero

A codeblock has *W* = ceil(``length`` / 16) words, carried by *W* beats, the
first of which has ``in_sop``. Lane *j* of word *k* holds LLR 16 *k* + *j*.
Lanes at or past ``length`` in the last word are ignored and taken as zero.
Their sums are set to zero before compression.

Framing rules:

* A beat with ``in_sop`` while a codeblock is still open closes that codeblock
  early. Its missing words are issued with zero input LLRs, while
  ``in_ready`` is held low, and are stored and sent like any other word. The new
  codeblock then starts with this beat.
* A beat without ``in_sop`` while no codeblock is open is accepted and dropped.
* An early ``in_sop`` in a codeblock whose header was refused ends the dropping
  of its beats, and nothing is issued for it.
* A codeblock that is closed early keeps the length of its header, in the table
  and in ``LENGTH[id]``.
* A header is checked in the order of the table below. The first failing check
  sets its error bit, and the header and its *W* beats are accepted and dropped.
  Nothing is stored or sent for it, and the table is not changed.

.. list-table:: Header checks
   :header-rows: 1

   * - Order
     - Condition
     - Error bit
   * - 1
     - ``length`` is 0 (the codeblock has no beats)
     - ``LENGTH_ZERO``
   * - 2
     - a reserved bit is set
     - ``RESERVED``
   * - 3
     - the entry of ``id`` is not allocated
     - ``UNALLOCATED``
   * - 4
     - ceil(*W* / 16) is more than the allocated stripes
     - ``OVER_ALLOCATION``
   * - 5
     - ``new_data`` is 0 and the entry holds no stored codeblock
     - ``NO_STORED_DATA``
   * - 6
     - ``new_data`` is 0 and ``length`` differs from the stored length
     - ``LENGTH_MISMATCH``

Check 6 is there because the table keeps one codebook for the whole codeblock.
A version of another length would leave some stored words encoded with another
codebook, or combine with words of an earlier codeblock. To change the length
of an ID, send a version with ``new_data`` set.

Combining
---------

For each accepted word the block reads the stored word of the same address,
corrects it, decompresses it through the codeblock's old codebook and adds the
input LLRs lane by lane. For ``new_data`` the stored word is not read and the
old LLRs are zero. The sum of an LLR pair saturates to the range -31 to +31.
The combined word is sent to the decoder, compressed through the codeblock's new
codebook and written back to the same address.

Soft-bit word
~~~~~~~~~~~~~

A stored word holds eight four-bit indices and seven check bits (39 bits).
Index *p* (bits 4 *p* + 3 to 4 *p*) encodes lanes 2 *p* and 2 *p* + 1. Bits 38
to 32 hold the check bits.

The check bits form a (39,32) Hsiao code. Data bit *j* belongs to the 7-bit
column *h* (*j*), which is the *j*-th value, counting from 0 in ascending
order, of all 7-bit values with exactly three bits set (7, 11, 13, 14, 19, ...).
Check bit *c* is the exclusive OR of every data bit *j* whose column has bit *c*
set. On a read the syndrome is the exclusive OR of the stored and the recomputed
check bits:

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Action
     - Error bit
   * - zero
     - none
     -
   * - equal to the column of data bit *j*
     - data bit *j* is inverted
     - ``ECC_CORRECTED``
   * - one bit set
     - none (a check bit was wrong)
     - ``ECC_CORRECTED``
   * - any other value
     - the word is erased (release 1.2); release 1.1 uses the data bits as read
     - ``ECC_UNCORRECTABLE``

The error bits come only from stored words whose data is used. A read whose
data is replaced by forwarding, and the words of a ``new_data`` codeblock,
which are not read, set no error bit.

Erasure of uncorrectable words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 a stored word with an uncorrectable syndrome is taken as an
erasure. Its eight pairs decompress to zero, so the combined word is the input
LLRs alone, with the usual saturation and lane masking. That word is sent to the
decoder and written back through the new codebook with fresh check bits, which
also scrubs the faulty word. ``ECC_UNCORRECTABLE`` is still set. Two or more bit
errors decode to wrong indices, up to 31 away in each lane, and adding them
would give the decoder confident wrong soft bits. Zero is the neutral LLR, so
for those 16 LLRs the decoder sees the new transmission only.

Release 1.1 adds the uncorrected indices instead. Nothing else changes between
the two releases: ports, timing, throughput, the ring map, the stored magnitude,
the codebook select and the reference counts are the same.

.. list-table:: Outcome of one word, release 1.2
   :header-rows: 1

   * - Stored word
     - Old LLRs
     - Error bit
     - Written back
   * - clean
     - decompressed as stored
     -
     - combined word, new check bits
   * - one data bit wrong
     - decompressed after correction
     - ``ECC_CORRECTED``
     - combined word, new check bits
   * - one check bit wrong
     - decompressed as stored
     - ``ECC_CORRECTED``
     - combined word, new check bits
   * - uncorrectable syndrome
     - zero (erased)
     - ``ECC_UNCORRECTABLE``
     - input LLRs alone, new check bits
   * - three bits wrong, syndrome equal to a data bit's column or with one
       bit set
     - decompressed after a wrong correction, or as stored
     - ``ECC_CORRECTED``
     - combined word, new check bits
   * - read replaced by forwarding (any fault in the bank)
     - the forwarded write-back, never erased
     -
     - combined word, new check bits
   * - ``new_data`` version (the bank is not read)
     - zero
     -
     - input LLRs alone, new check bits

A three-bit error whose syndrome equals a data bit's column or has one bit set
cannot be told from a single error, so it is taken for one and not erased. A read whose
data forwarding replaces is not used, so a fault in it neither erases the word
nor sets an error bit.

Codebooks
~~~~~~~~~

The block holds ``NUM_CODEBOOKS`` codebooks (8 in this release). A codebook has
16 points. Point *i* is 12 bits: bits 5:0 are the LLR of the even lane and bits
11:6 that of the odd lane. Decompression replaces index *i* of pair *p* by point
*i*.

Compression picks, for each pair (*x0*, *x1*), the index *i* with the least
L1 distance \|\ *x0* - *a*\ :sub:`i`\ \| + \|\ *x1* - *b*\ :sub:`i`\ \|, where
(*a*\ :sub:`i`, *b*\ :sub:`i`) is point *i* of the new codebook. Of equal
distances the lower index wins.

Codebook select
~~~~~~~~~~~~~~~

Each accepted header chooses the codeblock's new codebook from the stored and
the incoming mean magnitudes.

#. The sum *s* is 4 × stored magnitude + ``magnitude``, in eighths, at full
   width. For ``new_data`` it is ``magnitude`` alone.
#. The sum is rounded to halves with ties upward, *r* = floor((*s* + 2) / 4).
#. The result saturates at 63 (31.5).
#. The new codebook is the largest *c* from 1 to ``NUM_CODEBOOKS`` - 1 with
   *r* ≥ ``THRESHOLD[c]``, or 0 where there is none.

The value *r* is written to the table as the stored magnitude. A version that
follows its predecessor with no gap uses exactly this value, so it chooses the
codebook that it would choose after a long gap.

The old codebook of a codeblock is the one in the table entry when its header is
accepted. For ``new_data`` no old codebook is used.

Addresses
~~~~~~~~~

The 16 banks hold 2048 rows each. A stripe is one row in all 16 banks. Word *k*
of a codeblock is in bank *k* mod 16, at row ``base`` + floor(*k* / 16). Every
codeblock starts in bank 0.

Egress
------

Words leave in the order in which their beats were accepted, with the padding
words of an early close in their place. A beat is sent in each cycle in which
``out_valid`` is high, which happens only while the credit counter is above zero.
Each beat sent takes one credit.

The credit counter is 0 after a core reset, and ``out_active`` rises in the
first cycle after the core leaves reset. The decoder then returns one credit for
each free entry of its buffer (eight), by holding ``out_credit`` high for one
cycle per credit. ``out_credit`` passes through an input register, and the
counter uses that register directly. For full rate a credit must be in that
register by edge *t* + 7, where *t* is the edge that launches the beat, after
which ``out_valid`` and ``out_llr`` carry it. The block never holds more than
eight credits. A credit that would make nine is ignored.

``out_sop`` marks word 0 and ``out_eop`` the last word of a codeblock (both
for a codeblock of one word). ``out_id`` gives the codeblock's ID with every
beat. Lanes past ``length`` are sent as zero.

Throughput
----------

The block accepts 16 LLRs in every cycle while the decoder returns credits at
the rate above, for codeblocks of 256 LLRs or more, back to back, including
versions of the same ID that follow each other with no gap. Shorter codeblocks
may cost stall cycles on ``in_ready``:

* Two words of the same address issue at least four cycles apart, ``new_data``
  words included.
* Words of ``new_data`` codeblocks do not read their bank, so the bank conflict
  rules below apply only to words that read.
* A read that would make a bank write wait for a second time is stalled, and so
  is a read that would make a write wait while another write to that bank
  follows in the next cycle.
* A header of an ID whose previous header has not written the table yet takes
  its old codebook and magnitude from the header pipeline.
* The table takes one header's read or one header's write in a cycle, and a
  header writes it three cycles after its read, so codeblocks of one word take
  2.5 cycles each and codeblocks of three words four cycles each. A header of
  the same ID as the header in its lookup cycle waits one cycle.
* An early ``in_sop`` holds ``in_ready`` low from the cycle after the padding
  words start until they have issued.

The outcome never depends on these stalls. A version that follows its
predecessor with no gap gives the same egress data and the same stored words as
one that arrives after a long gap.

Control ring
------------

Each slice is one node of an 8-bit ring on ``clk_ring``. Every byte received in
a cycle with ``ring_in_valid`` high is sent on ``ring_out`` in the next cycle
with ``ring_out_valid`` high. A frame is a run of consecutive cycles with
``ring_in_valid`` high:

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - Hop count. Each node decrements it (modulo 256) on its way through. The
       node that receives it as 0 takes the frame. From release 1.4 every
       node that receives a count in 0x80 to 0xBF takes the frame too
       (broadcast, below).
   * - 1
     - Command
   * - 2, 3
     - Register address, high byte first
   * - 4 and on
     - Data, most significant byte first

.. list-table:: Commands
   :header-rows: 1

   * - Code
     - Command
     - Bytes
     - Action at the node that takes it
   * - 0x01
     - ``WRITE``
     - 4 + width of the register
     - Writes the register when the frame ends
   * - 0x02
     - ``READ``
     - 4
     - Posts a read of the register when the frame ends
   * - 0x03
     - ``COLLECT``
     - 10
     - Replaces bytes 4 to 9 on their way through with ``STATUS0``,
       ``STATUS1`` and the read register (bits 31:24 first). Its address bytes
       are ignored.

A frame that ends before the bytes that its command needs, or that has an
unknown command, is discarded and sets ``FRAME_ERROR``. A ``COLLECT`` that ends
early still has the bytes that passed replaced. Bytes past those needed are
ignored. Every frame, taken or not, is passed on. After a ring reset the node
takes and passes on nothing until ``ring_in_valid`` has been low for one cycle,
so that the tail of a cut frame is never read as a new frame.

Broadcast
~~~~~~~~~

Release 1.4 adds a broadcast, so that the host can load the same codebooks,
thresholds and stage points into every slice of a ring, and start every
sensor, with one frame. A frame whose hop count lies in 0x80 to 0xBF (bits 7:6
are 10) is taken by every node that receives it, and it is passed on with the
count decremented, as every frame is. A count of 0 is still taken, and every
other count is passed on without being taken. The host sends a broadcast with
count 0xBF, which stays in the range across up to 64 nodes.

A unicast frame leaves the node that takes it with count 0xFF and runs down
through 0xC0 before it could reach 0xBF, so no later node of a ring of up to 64
nodes takes it. This is why the range ends at 0xBF: a range that included 0xFF
would turn every unicast frame into a broadcast after its target.

.. list-table:: Hop count at a node
   :header-rows: 1

   * - Count received
     - Taken
     - Count passed on
   * - 0x00
     - yes
     - 0xFF
   * - 0x01 to 0x7F
     - no
     - count - 1
   * - 0x80 to 0xBF
     - yes, from release 1.4
     - count - 1
   * - 0xC0 to 0xFF
     - no
     - count - 1

Any command may be broadcast. A ``WRITE`` or ``READ`` acts in every node. A
``COLLECT`` is answered by each node in turn, since each replaces bytes 4 to 9
on their way through, so the host receives the last node's reply only. A
broadcast frame that ends early, or that has an unknown command, sets
``FRAME_ERROR`` in every node.

The last node's reply cannot pace a broadcast, because another node may still
have writes queued or a codebook commit pending. The host paces a broadcast by
every node:

#. Read each node's ``STATUS0`` by unicast ``COLLECT``.
#. Send at most 4 - *d* broadcast writes and reads of core registers, where *d*
   is the largest queue depth that any node reported.
#. Before broadcasting ``STAGE`` writes, wait until no node reports a codebook
   commit pending (``STATUS0`` bit 7).
#. After the broadcast, check every node's sticky bits (``OVERFLOW``,
   ``CORE_RESET`` and ``FRAME_ERROR`` in ``STATUS0``, and ``ERROR``) by unicast
   frames.

Write queue and reads
~~~~~~~~~~~~~~~~~~~~~

Writes to registers of the core (kind *core* below) and reads of them enter a
four-entry queue and are carried out in order on ``clk``. A write or read that
finds the queue full is dropped and sets ``OVERFLOW``. The result of a read goes
to the read register, sets ``READ_VALID`` and increments ``READ_SEQ``. A read of
the sensor does not enter the queue. While a sensor read is pending, a second
one is dropped and sets ``OVERFLOW``.

Pacing rule: after a ``COLLECT`` reports a queue depth of *d*, the host sends at
most 4 - *d* writes and reads of core registers before the next ``COLLECT``. The
depth counts the command that is being carried out. A ``COMMIT`` stays in the
queue, counted in the depth, until the commit is done or refused, and the
commands behind it wait.

``READ_VALID`` clears when a read is posted and sets when its result lands. If
both happen in one cycle, the posting wins. A dropped read is not posted and
changes neither ``READ_VALID`` nor ``READ_SEQ``. Sensor reads do not pass
through the queue, so a sensor result can land before or after the result of a
core read posted earlier. ``READ_SEQ`` tells which result the read register
holds. If a core result and a sensor result land in one cycle, the core result
lands first and the sensor result one cycle later. A result that lands while a
``COLLECT`` is passing is held until bytes 5 to 9 have gone, so one reply never
mixes two results. A result that lands while byte 4 passes shows in bytes 5 to
9, so ``STATUS0`` of that reply may still count its read as pending.

.. list-table:: Ring registers
   :header-rows: 1

   * - Address
     - Name
     - Kind
     - Access
     - Bytes
     - Contents
   * - 0x0000
     - ``STATUS``
     - ring
     - write 1 to clear
     - 1
     - Bits 3, 5 and 6 of ``STATUS0``
   * - 0x0001
     - ``ERROR``
     - core
     - read, write 1 to clear
     - 2
     - Sticky error bits, table below
   * - 0x0100 + *id*
     - ``TABLE[id]``
     - core
     - read, write
     - 3
     - Write: bit 23 allocates (1) or frees (0); bits 18:11 stripes minus one;
       bits 10:0 base row. Read: bits 27:0 the table word, bit 28 allocated,
       bit 29 holds a stored codeblock.
   * - 0x0140 + *id*
     - ``LENGTH[id]``
     - core
     - read
     -
     - Bits 15:0 the stored length
   * - 0x0200 + *e*
     - ``STAGE[e]``
     - ring
     - write
     - 2
     - Point *e* (0 to 15) of the staged codebook, bits 11:0
   * - 0x0280
     - ``COMMIT``
     - core
     - write
     - 1
     - Bits 2:0: the codebook that receives the staged points
   * - 0x0300 + 16 *c* + *e*
     - ``CODEBOOK[c][e]``
     - core
     - read
     -
     - Point *e* of codebook *c*, bits 11:0
   * - 0x0380 + *c*
     - ``THRESHOLD[c]``
     - core
     - read, write
     - 1
     - Bits 5:0, in halves, for *c* from 1 to ``NUM_CODEBOOKS`` - 1.
       ``THRESHOLD[0]`` reads 0.
   * - 0x0390 + *c*
     - ``REFCOUNT[c]``
     - core
     - read
     -
     - Bits 6:0: allocated entries with a stored codeblock that use codebook *c*
   * - 0x0400 + *s*
     - ``SENSOR[s]``
     - sensor
     - read
     -
     - A read starts a conversion with select *s* (0 to 3). Bits 11:0 of the
       read register receive the result.

A write to an address that the map does not name, a write to a register that
can only be read (``LENGTH``, ``CODEBOOK``, ``REFCOUNT``, ``SENSOR``), a write
to ``THRESHOLD[0]``, and a read of a register that cannot be read are discarded
and set ``FRAME_ERROR``. A read returns zero in the bits that the register does
not define. ``COMMIT`` uses bits 2:0 only. In ``ERROR`` a new error wins over a
clear in the same cycle. Reference counts saturate at 0 and 127.

.. list-table:: ``STATUS0`` and ``STATUS1``
   :header-rows: 1

   * - Bit
     - ``STATUS0``
     - ``STATUS1``
   * - 0
     - queue depth, bit 0
     - ``READ_VALID``
   * - 1
     - queue depth, bit 1
     - ``READ_SEQ`` bit 0
   * - 2
     - queue depth, bit 2
     - ``READ_SEQ`` bit 1
   * - 3
     - ``OVERFLOW`` (sticky)
     - ``READ_SEQ`` bit 2
   * - 4
     - a core read is pending
     - a sensor read is pending
   * - 5
     - ``CORE_RESET`` (sticky)
     - 0
   * - 6
     - ``FRAME_ERROR`` (sticky)
     - 0
   * - 7
     - a codebook commit is pending
     - 0

.. list-table:: ``ERROR`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``LENGTH_ZERO``
     - header check 1 fails
   * - 1
     - ``RESERVED``
     - header check 2 fails
   * - 2
     - ``UNALLOCATED``
     - header check 3 fails
   * - 3
     - ``OVER_ALLOCATION``
     - header check 4 fails
   * - 4
     - ``NO_STORED_DATA``
     - header check 5 fails
   * - 5
     - ``LENGTH_MISMATCH``
     - header check 6 fails
   * - 6
     - ``ALLOC_REFUSED``
     - an allocation's base plus its stripes passes row 2048
   * - 7
     - ``CB_REFUSED``
     - a codebook commit is refused
   * - 8
     - ``ECC_CORRECTED``
     - a stored word had a single-bit error
   * - 9
     - ``ECC_UNCORRECTABLE``
     - a stored word had an error that could not be corrected

Table entries
~~~~~~~~~~~~~

The table word of an entry holds the base row (bits 10:0), the allocated
stripes minus one (bits 18:11), the codebook (bits 21:19) and the stored
magnitude in halves (bits 27:22). An allocation writes base and stripes and
clears codebook, magnitude and the stored flag. An allocation whose base plus
stripes is more than 2048 is refused, sets ``ALLOC_REFUSED`` and leaves the
entry as it was. A free clears the allocated and stored flags and leaves the table word as it
is. Freeing or allocating again an entry that holds a stored codeblock lowers
the reference count of its codebook. Overlapping
allocations are not checked: the host keeps them apart.

A ring write to an entry waits while a header of the same ID is between its
table read and its table write, and takes effect after that header. Ring
accesses use the cycles in which no header uses the table. One that has waited
64 cycles stops the admission of new headers until it is done. ``in_ready``
then falls once the beats of the open codeblock have been taken, because the
waiting header may still need them. An allocation also clears the stored
length, and ``LENGTH[id]`` reads 0 while the entry holds no stored codeblock.

Codebook writes
~~~~~~~~~~~~~~~

You write a codebook in two steps. Write its 16 points to ``STAGE``, then write
the codebook number to ``COMMIT``. From the ``COMMIT`` until the commit is
done or refused, ``STATUS0`` bit 7 is high and writes to ``STAGE`` are
discarded and set ``FRAME_ERROR``.

A codebook is referenced from the moment a header selects it until its entry
selects another codebook, is freed, or is cleared by a core reset. The reference
count of the old codebook falls, and that of the new one rises, in the cycle of
the select.

#. A commit to a codebook whose reference count is not zero, or whose number is
   ``NUM_CODEBOOKS`` or more, is refused and sets ``CB_REFUSED``.
#. Otherwise headers that would select it are held, and the commit waits until
   no word in flight uses the codebook, as its old or its new codebook. A word
   is in flight from the select of its codeblock's header until its write-back,
   so the commit also waits for the words of an open codeblock that have not
   arrived yet. Ring commands queued behind the commit wait for them too, so
   the dematcher must not hold back such a codeblock's beats for a ring reply.
#. In the cycle of the commit the count is checked again. If it is not zero the
   commit is refused and sets ``CB_REFUSED``. Otherwise the 16 points are copied
   and the held headers go on.

Sensor
------

A read of ``SENSOR[s]`` starts the sensor with select *s*. The sensor controller
launches ``start`` and ``sel`` on the falling edge of ``clk_sns`` and captures
the 12-bit result when the sensor raises ``valid``. The result then crosses to
the ring's read register. The sensor's alarm is retimed by two ``clk_sns``
flip-flops onto ``sns_alarm``.

Resets
------

Each reset port is asynchronous and active low. Inside, each is synchronized to
its own clock by two flip-flops, so that every domain leaves reset on its own
clock edge. In scan mode the synchronizers are bypassed. Every reset must be
held low for at least **100 ns** (ten ``clk_sns`` cycles) with its clock
running. That covers the synchronizer, the two-flop crossing of the reset state
to the neighbouring domains, and the clearing of both sides of every handshake.

A domain enters reset at the second or third rising edge of its clock after its
reset port falls, which is the delay of the synchronizer, and leaves it at the
second or third edge after the port rises. Transfers in the cycles before the
domain enters reset are taken as usual and then lost with the rest of the
domain's state. While a domain is in reset its ports accept nothing:
``in_ready``, ``out_valid`` and ``out_active`` are low for the core,
``ring_out_valid`` is low for the ring and ``sns_alarm`` is low for the sensor
domain. A testbench can therefore judge the ports from the fourth edge after a
reset port falls.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every stored codeblock is lost: allocated and stored flags, reference
       counts, error bits and credits are cleared, the pipeline and egress FIFO
       are emptied, and codeblocks in flight must be sent again as new data.
       Codebooks, thresholds, table words (``TABLE[id]`` bits 27:0) and bank
       contents keep their values. The ring side empties its queue, cancels a
       pending core read and sets ``CORE_RESET``. Writes and reads of core
       registers that arrive while the core is in reset are dropped.
   * - ``rst_ring_n``
     - The ring node, the queue, ``STATUS0`` and ``STATUS1`` (``READ_VALID``
       and ``READ_SEQ`` included), the staged codebook and the read register
       are cleared. A core command that has not been carried out is
       abandoned, and a pending codebook commit is abandoned. A pending sensor
       read is cancelled. Datapath traffic goes on.
   * - ``rst_sns_n``
     - The sensor controller is cleared and ``sns_alarm`` is low. A pending
       sensor read is cancelled.

A crossing is cleared on both sides when either of its domains is in reset, and
takes no new request until both sides are out of reset. No write is created or
repeated by a reset. A command that had already crossed when the ring domain
was reset may still be carried out once, so after a ring reset the host reads
back what it needs to know. A command carried out whose acknowledge is lost to a
core reset counts as done, its read result is not delivered, and ``CORE_RESET``
is set. A core register access that arrives while the core is seen in reset,
and a sensor read that arrives while the sensor domain is seen in reset, are
dropped without an error bit. A core reset that begins during a ring reset, or
has not ended when the ring domain leaves reset, is not reported in
``CORE_RESET``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two versions of one word in flight
     - The second reads the first's result, by forwarding or by a stall.
       Both are combined in arrival order.
   * - Two headers of one ID
     - The second sees the first's codebook, magnitude and stored flag.
   * - Ring write and header on one entry
     - The ring write takes effect after every header that has read the entry,
       and before every header that has not.
   * - Ring access and header on the table port
     - The header goes first. The ring access takes a free cycle and, after 64
       cycles, holds ingress.
   * - Codebook commit and codeblocks that use the codebook
     - Refused while any entry references it, else committed after the last
       word in flight that uses it. Headers that would select it wait.
   * - Codebook commit and later ring commands
     - The later commands wait in the queue until the commit is done or
       refused.
   * - Credits and beats in one cycle
     - The credit in the input register counts in the same cycle as the beat
       that spends one.
   * - Two ring frames
     - Carried out in the order in which they end at this node.
