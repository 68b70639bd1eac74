Interface
=========

``gather_engine`` is one string gather engine of the query accelerator. It
takes batches of row IDs, reads each row's offset pair and string bytes from
an Arrow string column with 32-bit offsets, and returns one 16-byte Arrow
string view per row, in arrival order. Strings of up to 12 bytes are inlined
in the view. Longer strings are packed into the batch's data buffer, which
leaves on the same output stream under TDEST 1.

This document states what is seen at the ports and registers. It is the
reference from which the testbench and the reference model are written.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.067 GHz (0.937 ns). Every port but ``csr_*`` is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released
       synchronously inside the block.
   * - ``ctrl_clk``
     - in
     - Control clock, 533 MHz (1.874 ns), from the same PLL as ``clk``. Each
       rising edge of ``ctrl_clk`` coincides with every other rising edge
       of ``clk``.
   * - ``ctrl_rst_n``
     - in
     - Control reset, active low, for the ``csr_*`` port and its registers.

The two clocks are synchronous, so signals pass between them without
synchronizers. Each reset has its own two-stage synchronizer followed by two
plain register stages, so that both the assertion and the release reach the
logic on one clock edge.

Row IDs (``rid_``)
------------------

AXI4-Stream slave on ``clk``, west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rid_tvalid``
     - 1
     - in
     - Beat valid
   * - ``rid_tready``
     - 1
     - out
     - Beat accepted on a clock edge where both are 1
   * - ``rid_tdata``
     - 256
     - in
     - Eight 32-bit row IDs, lane ``k`` in bits ``32k+31:32k``
   * - ``rid_tkeep``
     - 32
     - in
     - Byte enables. Lanes are used in whole: lane ``k`` holds a row ID
       when ``rid_tkeep[4k]`` is 1
   * - ``rid_tlast``
     - 1
     - in
     - Last beat of a batch

A batch is the row IDs from the beat after a TLAST (or after reset) up to and
including the next beat with TLAST. Row IDs are unsigned. The valid lanes of a
beat must be contiguous from lane 0. Only ``rid_tkeep[4k]`` is read. A beat
with no valid lane is legal: with TLAST it ends the batch, and without it the
beat is ignored.

The arrival position of a row is its index in the batch, counting from 0 in
the order of lanes and beats. A batch holds at most 1,024 row IDs. When the
1,024th row ID of a batch is accepted on a beat that has no TLAST or that
carries further row IDs, the batch ends there, the rest of that beat is
dropped, and ``STATUS.FRAME_ERROR`` is set. The next beat starts a new batch.
A batch whose TLAST never comes is never processed.

Row IDs may repeat within a batch. Each copy gets its own view, and every
copy of a long string points at the same bytes of the data buffer.

The engine accepts beats at up to one beat every two cycles. ``rid_tready``
is 0 while ``CONTROL.ENABLE`` is 0, while the core is in reset, and while the
previous batch has not yet been sorted and handed on. A sorted batch is
handed on only while fewer than four earlier batches have yet to send their
last view beat. Until then it waits in the sorter.

Fabric read port (``rd_``)
--------------------------

AXI4 read master on ``clk``, north edge. Only the AR and R channels exist.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rd_arvalid``
     - 1
     - out
     - Read address valid
   * - ``rd_arready``
     - 1
     - in
     - Read address accepted
   * - ``rd_araddr``
     - 40
     - out
     - Byte address of a 64-byte line, bits 5:0 always 0
   * - ``rd_arid``
     - 7
     - out
     - Read tag, below ``NUM_TAGS``
   * - ``rd_arlen``
     - 8
     - out
     - Always 0 (one beat)
   * - ``rd_arsize``
     - 3
     - out
     - Always 6 (64 bytes)
   * - ``rd_arburst``
     - 2
     - out
     - Always 1 (INCR)
   * - ``rd_rvalid``
     - 1
     - in
     - Read data valid
   * - ``rd_rready``
     - 1
     - out
     - Read data accepted
   * - ``rd_rdata``
     - 512
     - in
     - One 64-byte line, byte ``k`` in bits ``8k+7:8k``
   * - ``rd_rid``
     - 7
     - in
     - Tag of the returned line
   * - ``rd_rresp``
     - 2
     - in
     - 0 or 1 is a good response, 2 or 3 an error
   * - ``rd_rlast``
     - 1
     - in
     - Not read; every burst has one beat

Every read is one 64-byte line. A tag is not reused until its line has been
returned, so at most ``NUM_TAGS`` reads are outstanding, and lines may return
in any order. The fabric must return every read with the tag that it was
issued with.

``rd_rready`` is 1 whenever the core is out of reset. Every read is issued
only after a line-buffer slot has been reserved for its data, so the engine
never stalls the R channel.

The engine reads two kinds of line. An offset line holds sixteen 32-bit
offsets, read at ``OFFSET_BASE + 64 * (row >> 4)``. A byte line holds string
bytes, read at ``DATA_BASE`` plus a multiple of 64. Offset lines may hold at
most ``NUM_TAGS / 4`` tags at once. When an offset line and a byte line are
both ready to issue, the offset line goes first.

Every batch reads its own offset lines. It issues one read for each run of
its sorted rows that lie in one offset line, and for a run that ends at row
``16k + 15`` one more read of the next line, so a line can be read twice in
one batch. No byte line is read for a string of length 0 or for a row whose
view has length 0 because of an error.

Output (``out_``)
-----------------

AXI4-Stream master on ``clk``, east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``out_tvalid``
     - 1
     - out
     - Beat valid
   * - ``out_tready``
     - 1
     - in
     - Beat accepted
   * - ``out_tdata``
     - 512
     - out
     - Four views (TDEST 0) or 64 bytes of the data buffer (TDEST 1)
   * - ``out_tkeep``
     - 64
     - out
     - Valid bytes, contiguous from byte 0
   * - ``out_tlast``
     - 1
     - out
     - Last beat of a batch, only on TDEST 0
   * - ``out_tdest``
     - 1
     - out
     - 0 for views, 1 for the data buffer

View beats carry the views of consecutive arrival positions, four to a beat:
view ``k`` of the beat is in bytes ``16k+15:16k`` and belongs to position
``4b+k``, where ``b`` is the beat's index in the batch. The last view beat of
a batch carries TLAST, and its TKEEP covers only the views that exist. A
batch with no row ID returns exactly one view beat with TKEEP 0 and TLAST 1.

Data beats carry the batch's data buffer in order, 64 bytes a beat. Only the
last data beat of a batch may be partial. A batch's data beats all come before
its last view beat, and no beat of a batch comes before the last view beat of
the batch before it. Data beats between two view TLASTs therefore belong to
the later batch. View and data beats of one batch may interleave in any other
order. A batch with no long string has no data beat.

Every view follows the Arrow string view layout, little-endian:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Length at most 12
     - Length over 12
   * - 3:0
     - length
     - length
   * - 15:4
     - the string's bytes, then zeros
     - 7:4 the first four bytes, 11:8 buffer index 0, 15:12 offset in the
       batch's data buffer

A long string is stored once in the data buffer for each distinct row ID of
the batch. The buffer holds these strings with no gap and nothing else. Their
order in the buffer is free. Every copy of a repeated row ID gets the same
view. Two different row IDs whose offsets describe the same bytes are two
strings and are stored twice.

``out_tvalid`` stays 1 and the beat stays unchanged until it is accepted.

Control port (``csr_``)
-----------------------

AXI4-Lite slave on ``ctrl_clk``, west edge, 32-bit data, 12-bit byte
address.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``csr_awvalid``, ``csr_awready``
     - 1
     - in, out
   * - ``csr_awaddr``
     - 12
     - in
   * - ``csr_wvalid``, ``csr_wready``
     - 1
     - in, out
   * - ``csr_wdata``
     - 32
     - in
   * - ``csr_wstrb``
     - 4
     - in
   * - ``csr_bvalid``, ``csr_bready``
     - 1
     - out, in
   * - ``csr_bresp``
     - 2
     - out
   * - ``csr_arvalid``, ``csr_arready``
     - 1
     - in, out
   * - ``csr_araddr``
     - 12
     - in
   * - ``csr_rvalid``, ``csr_rready``
     - 1
     - out, in
   * - ``csr_rdata``
     - 32
     - out
   * - ``csr_rresp``
     - 2
     - out
   * - ``csr_irq``
     - 1
     - out

A write takes its address and data together: ``csr_awready`` and
``csr_wready`` rise in the same cycle, once both valids are 1 and no write
response is waiting. ``csr_bvalid`` rises at the ``ctrl_clk`` edge at which
the write is taken. Every response, read or write, is OKAY. Byte strobes are
honoured on writable fields. A read answers in the cycle after its address is
accepted, and a new read address is accepted only after the previous data has
been taken. Addresses that name no register read as 0 and ignore writes, and
reserved bits and ``COMMIT`` read as 0. When a read and a write arrive in the
same cycle, the write is done first, so the read returns the written value.
A ``STATUS`` read that arrives with a write of 1s to ``STATUS`` returns the
bits after the clear. Bits 1:0 of both addresses are ignored.

``csr_irq`` is a level: it is 1 while any of ``STATUS`` bits 4:1 is 1 and
enabled in ``IRQ_ENABLE``. After a write to ``IRQ_ENABLE`` it follows the new
enables from the ``ctrl_clk`` edge after the one at which the write's
``csr_bvalid`` rises.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - see fields
     - 31:8 block (0x474501), 7:0 revision (2, see Revisions)
   * - 0x004
     - ``CAPABILITY``
     - RO
     - see fields
     - 7:0 ``NUM_TAGS``, 15:8 line-buffer lines (128), 27:16 largest
       batch (1024)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - 0 ``ENABLE``: accept row IDs
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 1
     - 0 ``IDLE`` (RO), 1 ``READ_ERROR``, 2 ``OFFSET_ERROR``,
       3 ``FRAME_ERROR``, 4 ``BATCH_DONE`` (all W1C)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4:1 enable the matching ``STATUS`` bits
   * - 0x014
     - ``OFFSET_BASE_LO``
     - RW
     - 0
     - 31:6 address bits 31:6 of the offsets buffer; 5:0 read as 0
   * - 0x018
     - ``OFFSET_BASE_HI``
     - RW
     - 0
     - 7:0 address bits 39:32
   * - 0x01C
     - ``DATA_BASE_LO``
     - RW
     - 0
     - 31:6 address bits 31:6 of the data buffer; 5:0 read as 0
   * - 0x020
     - ``DATA_BASE_HI``
     - RW
     - 0
     - 7:0 address bits 39:32
   * - 0x024
     - ``COMMIT``
     - WO
     - 0
     - writing 1 to bit 0 makes the four base registers the column of the
       batches that start after it
   * - 0x028
     - ``BATCHES``
     - RO
     - 0
     - batches whose last view beat has been accepted, modulo 2^32
   * - 0x02C
     - ``ROWS``
     - RO
     - 0
     - row IDs taken into batches, modulo 2^32. Row IDs dropped at a cut
       are not counted.

Both buffers must be 64-byte aligned. Writes to the four base registers
change only the pending column. A write of 1 to ``COMMIT`` makes the pending
column the current one, in one step for all four registers. A batch takes the
current column at its first beat that carries a row ID or TLAST, and keeps it
until its last view beat has left, so later writes and commits never change a
batch in flight. A commit applies to a batch whose first such beat is
accepted from the second ``clk`` edge after the ``ctrl_clk`` edge at which
the write's ``csr_bvalid`` rises. A batch whose first such beat is accepted at
the first edge keeps the old column. A write to ``CONTROL.ENABLE`` acts on
``rid_`` from the same second edge.

The current column is a core register. A core reset clears it to 0, so
batches use a zero column until a commit takes effect, and software must
write ``COMMIT`` again after a core reset, or during it, before it sends
batches. A commit whose ``csr_bvalid`` rises from the first ``clk`` edge
after ``rst_n`` falls until the core leaves reset is answered OKAY as usual
and takes effect when the core leaves reset, before the first row ID beat can
be accepted. It loads the pending column as it stands then, so a base
register written after the ``COMMIT`` but before the core leaves reset is
included. The first batch after the reset reads that column. A commit whose
``csr_bvalid`` rose earlier is cleared with the current column.

Every read returns the register as it stood before the ``ctrl_clk`` edge at
which its address is accepted. ``BATCHES`` counts a batch at the edge at
which its ``BATCH_DONE`` sets, and ``ROWS`` counts the row IDs of a beat at
the second ``clk`` edge after the beat is accepted.

``STATUS.IDLE`` is 0 while any batch, an empty one included, has not had its
last view beat accepted. It falls at the first ``clk`` edge after a beat is
accepted on ``rid_``, and with no other batch left it rises at the second
edge after the last view beat is accepted. It also reads 0 in two cycles with
no batch in the engine: a read taken at the second ``clk`` edge after an
ignored empty beat, and a read taken at the sixth ``clk`` edge after
``rst_n`` rises.

``READ_ERROR`` is set by a read response of 2 or 3. ``OFFSET_ERROR`` is set by
a row whose end offset is below its start offset. ``FRAME_ERROR`` is set by a
batch cut at 1,024 row IDs. ``BATCH_DONE`` is set when a batch's last view
beat is accepted. Each bit is set at a fixed ``clk`` edge after its cause:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set at
   * - ``READ_ERROR``
     - the first edge after the one at which the read response of 2 or 3 is
       accepted, for offset and byte lines alike
   * - ``OFFSET_ERROR``
     - the seventh edge after the one at which the offset line that
       completes the row is accepted, when that line meets no contention.
       For a row whose offsets lie in two lines this is the later of the
       two. Under contention it is later, but no later than the edge at
       which the batch's ``BATCH_DONE`` sets.
   * - ``FRAME_ERROR``
     - the second edge after the one at which the beat that is cut is
       accepted
   * - ``BATCH_DONE``
     - the first edge after the one at which the batch's last view beat is
       accepted

A 1 written to one of these bits clears it at exactly one rising edge of
``clk``: the first after the ``ctrl_clk`` edge at which the write's
``csr_bvalid`` rises, that is, one ``clk`` cycle after ``csr_bvalid`` goes to 1.
An event that sets its bit at that same edge wins, so the bit reads 1 after
it. An event at any other edge sets its bit, so no event is lost. A write is
taken at the earliest one ``ctrl_clk`` cycle after both valids are seen, and
not while a response waits, so two writes complete at least three
``ctrl_clk`` cycles apart and two clears never meet. ``csr_irq`` takes the
bits' new value at the first rising edge of ``ctrl_clk`` after the ``clk``
edge at which they change.

Scan (``scan_``)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable; 0 in functional mode
   * - ``scan_in``
     - 24
     - in
     - Chain inputs
   * - ``scan_out``
     - 24
     - out
     - Chain outputs; 0 in the RTL, driven by the chains after scan
       insertion

Both clocks run at 10 ns in the ``shift`` mode. While ``scan_en`` is 1 the
chains shift and the clock gates pass the clock. The chains are added to the
netlist after synthesis.

Function
--------

For each row ``r`` of a batch, the engine reads offsets ``o0 = offsets[r]``
and ``o1 = offsets[r + 1]`` as signed 32-bit numbers. The row's string is the
``o1 - o0`` bytes at ``DATA_BASE + o0``, with ``o0`` taken as unsigned. A
string of length 0 gives a view of all zeros.

Error behaviour:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``o1 < o0``, or ``o1 - o0`` above 2^31 - 1
     - The view has length 0 and no bytes. ``OFFSET_ERROR`` is set.
   * - An offset line returns with an error response
     - Every row with an offset in that line gets a view of length 0.
       ``READ_ERROR`` is set, and these rows do not set ``OFFSET_ERROR``.
   * - A byte line returns with an error response
     - The bytes are used as returned. ``READ_ERROR`` is set.
   * - A beat that brings a batch to 1,024 row IDs without TLAST, or past
       1,024
     - The batch is cut after 1,024 and the rest of the beat is dropped.
       ``FRAME_ERROR`` is set.
   * - A batch without TLAST
     - It waits for TLAST and holds back every later batch.

Strings may be of any length up to 2^31 - 1 bytes. A string longer than the
128-line buffer streams through it. A view's buffer offset is Arrow's signed
32-bit field, so the long strings of one batch must add up to less than 2^31
bytes, which every valid column with 32-bit offsets meets. Beyond that the
view offsets are undefined.

Ordering and contention
-----------------------

Where requests meet on one resource, the outcome is fixed as below.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - AR channel
     - an offset line and a byte line, both ready
     - the offset line goes first, within its quota of ``NUM_TAGS / 4``
       tags
   * - Read tags
     - two reads at once
     - the lowest tag free at the edge at which a read is issued goes to
       that read, which enters the AR register or, while ``rd_arvalid``
       waits for ``rd_arready``, a one-entry register behind it. A tag is
       free again from the second edge after its R handshake. Only one read
       is issued a cycle.
   * - Line-buffer slots
     - a line arriving when one bank is full
     - it is written to the other bank; a slot is always reserved before
       the read is issued
   * - Line-buffer banks
     - the line being written, the extractor's read and the compactor's read
     - the write takes a bank with a free slot; where both have one, the
       bank that the extractor does not read, else the one that the
       compactor does not read, else bank 0; the extractor reads unless the
       write took its bank; the compactor reads only from a bank left free,
       else it waits a cycle
   * - Line-buffer slot readers
     - two strings whose bytes lie in one line
     - each string reads its own copy of the line; a slot has one reader
   * - View store
     - a view written at a position and a drain read
     - the drain read goes first, the write waits one cycle
   * - View store position
     - a view of the next batch at a position whose view has not left
     - the view waits until that position has been sent
   * - ``out_``
     - a data beat and a view beat, both ready
     - the data beat goes first, unless it belongs to the next batch
   * - Repeated row IDs
     - copies of a row in one batch
     - the row is read once; every copy gets the same view
   * - Column registers
     - a write or commit while a batch is in flight
     - the batch keeps the column that it started with
   * - ``csr_`` port
     - a read and a write in the same cycle
     - the write is done first

Latency
-------

An offset line is uncontended when its byte-line requests meet no full tag
pool, no full slot pool, no offset quota and no AR stall, when no byte line of
an earlier row is still waiting to issue, and when the extractor is not busy
with another record. An uncontended offset line reaches the first byte-line
request for its rows within 8 ``clk`` cycles of its R handshake. The cycle of the R
handshake is cycle 0, and ``rd_arvalid`` for that byte line is 1 in cycle 8
at the latest. A row whose offsets straddle two lines is counted from the
later of the two.

The batch sorter merges at four entries a cycle. For a batch of 1,024 row IDs
that finds the engine idle, the first offset-line read is issued within 2,100
cycles of the batch's last accepted beat, plus one cycle for each row ID
beyond the first in the batch's lowest offset line. The offset fetcher groups
rows by offset line, one row a cycle, before it issues the group's read.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every batch, read tag, view and data beat in flight is dropped. The
       current column is cleared to 0, and the ``STATUS`` error and done
       bits, ``BATCHES`` and ``ROWS`` are cleared. The pending column,
       ``CONTROL`` and ``IRQ_ENABLE`` are kept. A commit taken during the
       reset takes effect as the core leaves it (section Registers).
   * - ``ctrl_rst_n``
     - 8 ``ctrl_clk`` cycles
     - ``CONTROL``, ``IRQ_ENABLE`` and the pending column are cleared, so
       ``rid_tready`` falls. A transfer under way on ``csr_`` is dropped.
       A ``COMMIT`` whose write was taken before the reset reaches the
       control logic still takes effect, and only its response is dropped,
       but one held through a core reset is dropped: the current column
       stays 0 until the next ``COMMIT``. Batches in flight finish with the
       column that they started with.

Each reset reaches the logic on the third rising edge of its clock after it
falls, and the logic leaves reset after the fourth rising edge after it rises.
In between, the core or the control logic is in reset. ``rid_tready``,
``rd_rready``, ``rd_arvalid`` and ``out_tvalid`` fall at the second ``clk``
edge after ``rst_n`` falls, so the last transfer on those ports completes at
that edge. ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``,
``csr_rvalid`` and ``csr_irq`` fall at the third ``ctrl_clk`` edge after
``ctrl_rst_n`` falls. These outputs stay 0 until their logic leaves reset.
On both clocks the first transfer after a reset completes at the sixth rising
edge after the reset rises, and later ones are taken as in normal operation.
Transfers completed before the reset reaches the logic are dropped with the
rest of its state. Status read on ``csr_`` while the core is in reset reads
as after the reset.

The minimum length covers the assertion through the two plain register
stages (2 cycles), the clock gates' enable register and latch (2 cycles) and
the one-cycle reset of every register, with margin. Because ``rst_n`` drops
every outstanding read, it may be asserted with the fabric running only after
software has cleared ``CONTROL.ENABLE`` and read ``STATUS.IDLE`` as 1, or
together with the fabric's own reset.

Revisions
---------

The revision reads in ``ID`` bits 7:0. Both grades are revision 2, which is
the design that this document specifies. Each revision differs from the one
before it only as listed.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - For software
     - Built as (sign-off level)
   * - 0
     - 0x47450100
     - A ``STATUS`` clear acts at two ``clk`` edges, and an event at the
       first is lost.
     - ``gather_engine`` and ``gather_engine_eco`` (1.067 GHz, release 1.0),
       ``gather_engine_9600`` (1.2 GHz, release 1.1)
   * - 1
     - 0x47450101
     - A ``STATUS`` clear acts at one ``clk`` edge, and no event is lost.
     - ``gather_engine_rev1`` (1.067 GHz, release 1.2)
   * - 2
     - 0x47450102
     - A commit during a core reset takes effect when the core leaves it.
       A sorted batch waits in the sorter while four batches have yet to
       send their last view beat, and every batch is processed once.
     - ``gather_engine_rev2`` (1.067 GHz), ``gather_engine_9600`` (1.2 GHz)

Parameter
---------

``NUM_TAGS`` sets the number of read tags, from 48 to 96. The ``rd_arid``
width stays 7 bits over the whole range. ``CAPABILITY`` reports the value.
