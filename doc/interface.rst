Subotica-WDB interface
======================

Subotica-WDB takes 16 eight-bit samples a cycle from the ADC capture block,
tests each record of 4,096 samples against a per-column envelope mask, keeps
the records that fail, and adds their samples to a density image of 256
columns by 64 rows. The display processor reads the image and the per-column
extrema out over a 64-bit stream, and software sets masks and mode through a
request/acknowledge register port on its own clock. This document gives what
is seen at the ports and registers, and is the reference for the testbench and
the reference model.

Clocks and cycles
-----------------

``core_clk`` runs at 115 MHz (8.695 ns) and ``reg_clk`` at 50 MHz (20 ns).
The two are asynchronous. Cycle numbers in this document count ``core_clk``
rising edges: an input is "on the bus in cycle T" when it is sampled at the
edge that ends cycle T, and an output is "high in cycle T" when it changes
just after the edge that starts cycle T.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low.
   * - ``sample_valid``
     - in
     - core_clk
     - ``sample_data`` carries a word this cycle.
   * - ``sample_data[127:0]``
     - in
     - core_clk
     - 16 unsigned samples. Sample 0 is the oldest and sits in bits [7:0],
       sample i in bits [8i+7:8i].
   * - ``record_start``
     - in
     - core_clk
     - The word on the bus starts a record. Read only when ``sample_valid``
       is high.
   * - ``capture_flag``
     - out
     - core_clk
     - One-cycle pulse: a record was kept and stored.
   * - ``rd_valid``, ``rd_last``, ``rd_data[63:0]``
     - out
     - core_clk
     - Readout stream. ``rd_last`` marks the final word of a frame.
   * - ``rd_ready``
     - in
     - core_clk
     - The display processor takes the word.
   * - ``reg_clk``
     - in
     -
     - Register-port clock.
   * - ``reg_rst_n``
     - in
     - async
     - Register-port reset, active low.
   * - ``reg_req``, ``reg_we``
     - in
     - reg_clk
     - Request and its direction (1 for a write).
   * - ``reg_addr[8:0]``, ``reg_wdata[31:0]``
     - in
     - reg_clk
     - Word address and write data.
   * - ``reg_ack``
     - out
     - reg_clk
     - One-cycle acknowledge.
   * - ``reg_rdata[31:0]``
     - out
     - reg_clk
     - Read data while ``reg_ack`` is high after a read, 0 otherwise (also
       in a write's acknowledge).
   * - ``test_mode``
     - in
     - static
     - 0 in operation. 1 bypasses the reset synchronizers for scan.
   * - ``scan_en``
     - in
     - both
     - 0 in operation. 1 shifts the scan chains and opens every clock gate.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - both
     - Scan chains 0 to 6 on ``core_clk``, chain 7 on ``reg_clk``.

Capture
-------

Records
~~~~~~~

A record is 256 accepted words, one for each display column. A word is
accepted when ``sample_valid`` is high, the control bit ``run`` is set,
initialization has ended, and either ``record_start`` is high (the word is
column 0 of a new record) or a record is open and its last accepted word was
column j < 255 (the word is column j + 1). Cycles without ``sample_valid``
stretch a record. Words after column 255 with no new ``record_start`` are
ignored, and so is every word while no record is open.

A record is abandoned, and counted as short, when a word with
``record_start`` arrives before its column 255, or when ``run`` is cleared
before its column 255. After ``run`` is set again, words are ignored until one
carries ``record_start``. An abandoned record is never kept and never enters
the image.

Envelope compare
~~~~~~~~~~~~~~~~

Each column c has a 32-bit mask word in the mask table (register
``MASK[c]``): outer minimum in bits [7:0], outer maximum in [15:8], inner low
in [23:16] and inner high in [31:24]. A sample s of column c fails when

- s < outer minimum, or
- s > outer maximum, or
- inner low <= s <= inner high.

An inner band whose low is above its high is empty and fails nothing. An
outer minimum above the outer maximum makes every sample of the column fail. A record fails
when any of its 4,096 samples fails. It is kept when it fails or when the
control bit ``keep_all`` is set, as read when its column 255 is compared.

Fail tolerance
~~~~~~~~~~~~~~

The ECO revision lets a record fail a few samples and still pass. Each record
keeps a count of its failing samples, and the record is kept when the count
exceeds the 4-bit ``tolerance`` field of ``CONTROL``, or when ``keep_all`` is
set as above. This rule replaces "kept when it fails" of the base revision.
A record that took a tolerance of 0 is kept exactly when the base revision
would keep it. While every record takes a tolerance of 0, the ECO revision
behaves exactly as the base, cycle for cycle, at every port and register
(``CONTROL`` reads back bits 11:8 as written, and reads 0 there after 0 was
written). The
base revision has no tolerance and reads bits 11:8 of ``CONTROL`` as 0.

A sample counts when it fails as in Envelope compare, so one word adds 0 to
16 to the count. The count is 5 bits wide and saturates at 16, which exceeds
every tolerance. For example, with a tolerance of 3 a record with two failing
samples in column 10 and two in column 200 has a count of 4 and is kept, and a
record with three failing samples anywhere is not. With a tolerance of 15 a
record needs 16 failing samples, which a single word can supply.

A record takes its tolerance once, from ``CONTROL`` as it stands in cycle
S + 3, in which its column 0 is compared, where S is the cycle in which that
word is on the bus. A later write to ``tolerance`` leaves the open
record's outcome as it is and applies from the next record. Seen from the
register port, a ``CONTROL`` write that was acknowledged before a record's
column 0 is on the bus applies to that record, and one whose ``reg_req`` rises
after that column is on the bus applies from the following record. For a write
between the two, either record may be the first to use it.

Abandoned records are never kept, whatever their count. The tolerance changes
neither the buffer rules, the counters nor any latency below. A record with a
count at or below its tolerance is passed like a record without failures in
the base revision, and its buffer is free again for the next record's choice.

Record buffers
~~~~~~~~~~~~~~

Two record buffers, A and B, each hold one record. A buffer is free, filling,
full or accumulating. At a record start the capture control takes a free
buffer for the new record. When both are free it takes the one that did not
receive the last stored kept record (A after a core reset). A record that
finds no free buffer is still compared, but nothing of it is stored. The
buffer of a record that ends without being kept, or is abandoned, is free
again for the next record's choice. A record that is still open when the bus
stops is counted in no counter. A full or accumulating buffer is never written.

When a kept record's column 255 has been compared, its buffer turns full and
``capture_flag`` is high for exactly one cycle. A kept record that found no
buffer is dropped: the ``DROPPED`` counter counts it and no flag is raised.

Capture timing
~~~~~~~~~~~~~~

These latencies are exact and are part of the port behaviour.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Cycle
   * - Column 255 of a record on the bus
     - L
   * - ``capture_flag`` high (one cycle) for a kept, stored record
     - L + 4
   * - ``STATUS`` shows the record's buffer full, or free if the record is
       not kept
     - from L + 4
   * - Word with ``record_start`` on the bus
     - S
   * - Buffer states that the record's buffer choice sees
     - as they stand in cycle S + 2, with the previous record's outcome
       already applied
   * - ``STATUS`` shows the record's buffer filling, also for a record that
       the next word abandons
     - from S + 3
   * - First cycle in which ``run`` reads clear, abandoning the open record
     - A
   * - ``STATUS`` shows that record's buffer free
     - from A + 4
   * - Word with ``record_start`` on the bus that abandons the open record
     - A
   * - ``STATUS`` shows that record's buffer free, unless the new record
       takes it
     - from A + 3
   * - ``tolerance`` that the record uses (ECO revision)
     - as ``CONTROL`` holds it in cycle S + 3

Drop flag
~~~~~~~~~

The metal-only revision adds a sticky drop flag in bit 11 of ``STATUS``, so
that software sees that records were lost without keeping an earlier reading
of ``DROPPED``. The flag is set by the event that counts a record in
``DROPPED``. A kept record with its column 255 on the bus in cycle L that
found no buffer is registered as dropped in cycle L + 4, the cycle in which a
stored record would raise ``capture_flag``, and from cycle L + 5 on
``STATUS`` shows the flag and ``DROPPED`` the new count. The flag is set
whether or not an access is open, and it stays set until software clears it.

A ``STATUS`` write with bit 11 set clears the flag. The write is performed in
one core cycle W of its access, the cycle in which a read raised at the same
``reg_clk`` edge would take its value. If W is not the cycle of a drop, the
flag reads 0 from cycle W + 1, and a write performed in the cycle of a drop
leaves the flag set. A write with bit 11 clear leaves the flag as it is,
``reg_rst_n`` alone leaves it too, and a core reset clears it.

For example, with failing records back to back from cycle 0 and both buffers
free, the third record has its column 255 in cycle 767 and finds no buffer, so
its drop is registered in cycle 771. A clearing write performed in cycle 770
comes before the drop and one in cycle 771 meets it, and after either the flag
reads 1 from cycle 772. One performed in cycle 772 clears it from cycle 773,
until the fourth record's drop sets it again from cycle 1028.

The base and the ECO revision have no drop flag and read bit 11 as 0. In
every other respect the metal-only revision behaves as the base, cycle for
cycle, at every port and register.

Accumulation
------------

The accumulator works on one full buffer at a time. It takes a full buffer in
any cycle in which it is idle, initialization has ended, no frame is pending,
no frame holds it (from S to G(63) + 8, see Readout timing), and a buffer is
full, so at the earliest in cycle L + 4, the buffer's first full cycle. With
both full it takes the one that turned full first. A buffer taken in cycle t is
accumulating until it is free again in cycle t + 1024, and the accumulator is
idle from that cycle, so a waiting full buffer follows with no gap. Under
sustained failures one record in four is therefore kept, one every 1,024
cycles, and the rest are dropped.

For every sample s of the record, the image cell at its column and row
``s >> 2`` is incremented. Cells are 8-bit counts that saturate at 255. The
extrema tracker keeps, for every column, the minimum and the maximum of all
accumulated samples since the column was last cleared. An empty column reads
minimum 255 and maximum 0.

Readout
-------

A frame is requested by a write to ``COMMAND`` (see below). The request is
pending until the accumulator is idle, and the frame starts in the first cycle
in which both hold, called S below. A request that waits for a buffer taken in
cycle t starts its frame in cycle S = t + 1024. A request made while the
accumulator is idle starts it in a cycle within the ``COMMAND`` write access.
From S the accumulator takes no buffer until cycle G(63) + 9 (Readout timing).
The frame's first bank read is in cycle S + 16, which is after the last bank
and extrema writes of the previous buffer. Capture goes on during a frame, so
buffers fill, and kept records that find none are dropped.

A frame is 2,112 words on the readout stream, in this order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Contents
   * - 8c + g, for column c = 0..255 and group g = 0..7
     - Image rows 8g to 8g + 7 of column c, row 8g + i in bits [8i+7:8i].
   * - 2048 + j, for j = 0..63
     - Extrema of columns 4j to 4j + 3. Column 4j + k has its minimum in bits
       [16k+7:16k] and its maximum in bits [16k+15:16k+8].

A word moves when ``rd_valid`` and ``rd_ready`` are both high. While
``rd_valid`` is high and ``rd_ready`` low, ``rd_data`` and ``rd_last`` hold.
``rd_last`` is high with word 2111 only, and ``rd_data`` and ``rd_last`` are 0
while ``rd_valid`` is low. Every word is cleared after it is
read: image cells to 0, extrema to the empty column.

Readout timing
~~~~~~~~~~~~~~

The word timing is exact and is part of the port behaviour. With ``rd_ready``
held high, a frame runs as in the table below. The image streams at one word
a cycle, ``rd_valid`` is low for 3 cycles between words 2047 and 2048, and
for 7 cycles between two extrema words.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Cycle
   * - Frame starts
     - S
   * - Image word k valid and taken, k = 0..2047
     - S + 19 + k
   * - Extrema word 2048 + j valid and taken, j = 0..63
     - S + 2070 + 8j
   * - Word 2111, with ``rd_last``, taken
     - S + 2574

Stalls follow from how the readout fetches words. It fetches ahead of the
stream and holds at most six words that it has fetched and the display
processor has not taken. Below, T(k) is the cycle in which word k is taken
(``rd_valid`` and ``rd_ready`` high). A fetch that brings in word k is made no
earlier than cycle T(k - 6) + 1, and the fetches are made in these cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fetch
     - Cycle
   * - Image words 0 and 1
     - F(0) = S + 15
   * - Image words 2i and 2i + 1, i = 1..1023
     - F(i) = the later of F(i - 1) + 2 and, for i >= 3, T(2i - 5) + 1
   * - Extrema word 2048
     - G(0) = the later of F(1023) + 2 and T(2042) + 1
   * - Extrema word 2048 + j, j = 1..63
     - G(j) = the later of G(j - 1) + 8 and T(2042 + j) + 1

A fetched word can be valid 4 cycles after its fetch as the first word of a
pair, 5 cycles after as the second, and 7 cycles after as an extrema word.
``rd_valid`` rises with the word in that cycle, or in the cycle after the
previous word is taken if that is later, and stays high until the word is
taken. ``rd_ready`` has no effect while ``rd_valid`` is low.

From cycle G(63) + 9, the cycle after the frame's last clear is written, the
accumulator may take a buffer again, even while fetched words are still held.
The frame is free from the later of G(63) + 9 and T(2111) + 1: until then
``STATUS`` shows it busy, and a ``COMMAND`` write performed before that cycle
is no new request. With ``rd_ready`` held high, word 2111 is taken in S + 2574
and the frame is free from S + 2576.

Two consequences help when reading a trace. In the image, ``rd_valid`` is
never low between words: after a stall of any length, word k is valid in
cycle T(k - 1) + 1. In the extrema, fetches go on during a stall until six
words are held, so up to five words follow the stalled one at one a cycle
before the spacing of 8 cycles returns. For example, with word 2060 valid in
cycle c and ``rd_ready`` low from c to c + 23, words 2060 to 2065 are taken
in cycles c + 24, c + 25, c + 26, c + 27, c + 32 and c + 40. A stall late in
the image shortens the step into the extrema: with word 2047 held for 8
cycles, word 2048 is valid in the cycle after it is taken.

Register port
-------------

Handshake
~~~~~~~~~

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
``reg_wdata``, and holds all of them until it sees ``reg_ack`` high, for one
``reg_clk`` cycle. ``reg_rdata`` carries the read data in that cycle. The
master then drops ``reg_req`` for at least one cycle before the next request.
The registers live in the core clock domain. Outside resets and
initialization, ``reg_ack`` is high in the sixth to eighth ``reg_clk`` cycle
of an access, counting the cycle in which ``reg_req`` rises as the first, for
register and mask accesses alike. No access is acknowledged while the core
logic is in reset or initializing (Resets gives the exact window): a request
that is held through a core reset is performed, and acknowledged, after
initialization.

Every access leaves the same state when it is repeated. A master whose access
was cut by a reset may therefore perform it again, with the same outcome.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``reg_addr``. Unlisted addresses read 0 and
ignore writes. Unlisted bits read 0 and ignore writes. Every register is
cleared by a core reset, except the mask table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CONTROL``
     - rw
     - bit 0 ``run``, bit 1 ``keep_all``, bits 11:8 ``tolerance`` (ECO
       revision only, see Fail tolerance). The base revision ignores writes
       to bits 11:8 and reads them as 0.
   * - 0x001
     - ``COMMAND``
     - w
     - bit 0 ``frame``, bit 1 ``tag``. Reads 0. See Frame requests.
   * - 0x002
     - ``STATUS``
     - r, w1c
     - bit 0 frame busy (pending or running), bit 1 initialization busy, bits
       3:2 buffer A state and bits 5:4 buffer B state (0 free, 1 filling,
       2 full, 3 accumulating), bit 8 sticky mask error (write 1 to clear),
       bit 9 last accepted frame tag, bit 10 a frame tag has been accepted
       since the core reset, bit 11 sticky drop flag (metal-only revision
       only, write 1 to clear, see Drop flag).
   * - 0x004
     - ``RECORDS``
     - r
     - Records that reached column 255.
   * - 0x005
     - ``KEPT``
     - r
     - Kept records that were stored (one for each ``capture_flag``).
   * - 0x006
     - ``DROPPED``
     - r
     - Kept records that found no buffer.
   * - 0x007
     - ``SHORT``
     - r
     - Abandoned records.
   * - 0x100 + c
     - ``MASK[c]``
     - rw
     - Mask word of column c = 0..255, as in Envelope compare.

The counters are 32 bits wide, wrap at 2^32 and are cleared only by a core
reset.

Frame requests
~~~~~~~~~~~~~~

A write to ``COMMAND`` with ``frame`` set starts a frame only when no frame
is pending or running, and its ``tag`` differs from the last accepted tag.
After a core reset no tag has been accepted, and either value starts a frame.
Software gives each new frame the other tag, so a repeated write, whether a
retry after a reset or a duplicate, never starts a second frame. A write with
``frame`` clear changes nothing.

Mask access
~~~~~~~~~~~

The capture pipeline reads the single-port mask table every cycle, so mask
accesses are refused while ``run`` is set: a read returns 0, a write is
dropped, and either sets the sticky mask error. With ``run`` clear they are
performed. The mask table has no reset, and a core reset, at any time, leaves
every mask word as it was. After power-up the table must be written before
``run`` is set.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Mask access while ``run`` is set
     - Refused as above. The order against a ``CONTROL`` write is the order
       of the accesses, since the port serves one access at a time.
   * - ``CONTROL`` write clearing ``run`` in mid-record
     - The record is abandoned at once and counted in ``SHORT``.
   * - ``CONTROL`` write changing ``tolerance`` in mid-record (ECO revision)
     - The open record keeps the tolerance that it took in cycle S + 3. The
       new value applies from the next record, as in Fail tolerance.
   * - ``STATUS`` write clearing the drop flag in the cycle of a drop
       (metal-only revision)
     - The flag stays set, as in Drop flag.
   * - Frame request while a frame is pending or running
     - Ignored. ``STATUS`` shows frame busy.
   * - Frame request while a buffer is accumulating
     - Pending until the accumulator is idle.
   * - Read of ``STATUS`` or a counter while capture runs
     - Returns the value at one core cycle of the access. Which cycle, within
       the access, is free.
   * - Sample words during initialization or reset
     - Ignored.

Resets
------

Both resets are asserted asynchronously and released through synchronizers.
Each must be held low for at least 8 ``reg_clk`` cycles (160 ns) with both
clocks running. This covers the two-stage synchronizers of both domains, the
acknowledge block and the mask-table quiet cycle below.

``core_rst_n`` resets the core. Let it fall in cycle F. Its fall is first seen
by the core's SRAM pin registers, which load disabled enables at the fourth
``core_clk`` edge after the fall, the edge that starts cycle F + 4, so the
last SRAM access is at that edge, and by the register port, which stops
acknowledging. ``reg_ack`` can still rise at the first three ``reg_clk`` edges
after the fall, for an access that the core completed before its reset, and
never rises at a later edge until initialization has ended. Only then, within
4 ``reg_clk`` plus 8 ``core_clk`` cycles of the fall, does the core logic
enter reset, so no acknowledge and no mask write can be corrupted by it. From
cycle F + 3 until initialization ends no sample word is accepted, and the open
record is abandoned. ``rd_valid`` is 0 from cycle F + 4 and ``capture_flag``
from cycle F + 7, both until initialization ends. So with ``rd_ready`` high a
word is still taken in F + 3, and a kept record whose column 255 was on the
bus in a cycle L up to F + 2 still raises ``capture_flag`` in L + 4. Its words
on the bus from cycle F + 1 on are not written, and the reset frees both
buffers, so the record is lost.

After the release the core clears the image and the extrema, which takes 512
cycles (``STATUS`` initialization busy) and ends in cycle R + 515, where
``core_rst_n`` rises in cycle R. From that cycle the core accepts samples and
accesses. Either edge of ``core_rst_n`` close to the ``core_clk`` edge that
ends its cycle may be taken at the next edge instead, which moves these cycles
one later. A transfer on the readout stream that is cut by the reset is lost,
and the next frame starts from word 0.

``reg_rst_n`` resets only the register port's ``reg_clk`` side, and capture,
accumulation and readout go on. ``reg_ack`` is 0 during the reset. An access
that the core has begun is completed in the core before ``reg_rst_n`` rises,
and the master may repeat it. The held address, data and direction of an
access never change while the core may read them, so a reset cut never turns
an access into another.

With both resets low together the effects of each apply.

Scan
----

With ``test_mode`` high the reset synchronizers are bypassed, so
``core_rst_n`` and ``reg_rst_n`` reach their flops directly. With
``scan_en`` high every flop shifts from its chain's ``scan_in`` towards its
``scan_out`` and every clock gate is open. Chains 0 to 6 hold ``core_clk``
flops and chain 7 ``reg_clk`` flops. In operation both inputs are 0.
