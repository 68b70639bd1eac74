Protocol models
===============

The read path of ``gather_engine`` is a protocol of its own: read tags, the
offset quota, line-buffer slots reserved before a read is issued, lines that
return in any order, records that complete in any order, the landing table,
the bank choice at write, and the batch framing on ``out_``. Two Murphi models
check it at the smallest size at which these requests collide. They are run
by ``make model`` with the rumur model checker, outside CI, and each run must
finish within 300 seconds.

Both models check the same four properties:

- ownership: a tag or a slot never has two owners, a slot is never written
  while allocated and never read while free;
- data: each string reads the lines that were issued for it, and each row is
  extracted from its own offset lines;
- order: views leave in arrival order, a batch's data beats all leave before
  its last view beat, and no beat of a batch leaves before the last view beat
  of the batch before it;
- progress: from every reachable state the run can still finish (a liveness
  property), and no state other than the final one is without a successor.

Every message that arrives in a state that does not expect it is an error.
Idle fields are undefined so that equal states merge. Cover points name the
collisions that each model is meant to reach, and a cover point that is never
hit fails the run.

Message model
-------------

``models/read_protocol.m`` models the units as processes that exchange
messages in any interleaving: the offset fetcher and its extractor, the byte
fetcher with its tag table and reservation count, the fabric, the line
buffer, the compactor with its landing table, the reorder buffer, and a
checker on ``out_`` that frames batches by the view TLAST alone. Two batches
run back to back, so the reorder buffer's positions and the output framing
meet a batch in flight.

The column has three row IDs. Row 0 is a short string in offset line 0 that
crosses a byte-line boundary (two byte lines). Row 1 straddles offset lines 0
and 1 (the ``16k + 15`` case) and is a long string of two byte lines. Row 2
is a long string of one byte line in offset line 1. Each batch is one of four
shapes, so 16 pairs of batches are checked:

.. list-table::
   :header-rows: 1

   * - Shape
     - Rows in sorted order (arrival position)
     - Collision
   * - 0
     - 0 (1), 2 (0)
     - two records, arrival order against sorted order
   * - 1
     - 0 (0), 1 (2), 2 (1)
     - a two-line record, offset line 1 read by two records
   * - 2
     - 1 (1), 1 (0)
     - repeated long row, stored once in the data buffer
   * - 3
     - 0 (1), 0 (0)
     - repeated short row, batch without a data beat

Timing, the AR arbiter's priority and the bank ports are abstracted: a
returned line may be written into any bank with a free entry, which covers
every choice that the bank rule can make.

Pipeline model
--------------

``models/line_buffer_pipeline.m`` advances the read path one ``clk`` cycle
per step, with the registers and tables that read the protocol's state in one
cycle and write it in a later one. In each cycle the fabric may return any one
accepted read and may or may not accept the presented AR request. The stages
are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - AR load
     - arbitration (offset line first, within the quota), lowest free tag,
       reservation count, tag-table write
   * - AR handshake
     - the read becomes outstanding at the fabric
   * - R handshake
     - the line is captured and its tag returns to the free pool
   * - next cycle
     - tag-table read, bank choice, line write, ``offset_landed`` or the
       landing-table write
   * - extractor grant
     - macro read, record freed, ``extract_data`` in the next cycle
   * - compactor grant
     - macro read on the bank left free, landing-table entry cleared
   * - cycle after a grant
     - ``slot_freed`` pulse, free-list push, reservation count decremented

It runs one batch of two to four rows, every sorted combination of the three
row IDs (31 batches). Views, the reorder buffer and ``out_`` are left to the
message model.

Size and results
----------------

.. list-table::
   :header-rows: 1

   * - Model
     - Tags (offset quota)
     - Records
     - Slots
     - Batches
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - Message
     - 3 (1)
     - 2
     - 2 banks of 2
     - 2, of 2 or 3 rows
     - 614,454
     - 2,691,986
     - 24 s
     - no error, every cover hit
   * - Pipeline
     - 4 (2)
     - 2
     - 2 banks of 2
     - 1, of 2 to 4 rows
     - 32,120
     - 116,521
     - 2 s
     - no error, every cover hit

The quota cannot be a quarter of so few tags. It is one tag in the message
model and two in the pipeline model. With a single offset line outstanding,
offset lines return in issue order and records never complete out of order,
which is why the pipeline model needs two.

Rules decided by the models
---------------------------

The specification left the following open. Each is now a rule of the design,
and the models check the design with it.

1. A record is freed when the extractor has been granted the read of its last
   line. The extractor keeps the line data in its own register while it walks
   the rows, so the record entry can take the next group in the following
   cycle.
2. A granted read of a slot, by the extractor or the compactor, pushes the
   slot back onto its bank's free list and pulses ``slot_freed`` in the cycle
   after the grant. The reservation count falls at the same edge.
3. A returned line is written into a bank that has a free entry. Only when
   both banks have one does it take the bank that the extractor does not read,
   else the one that the compactor does not read, else bank 0. When the line
   must go into the extractor's bank, the extractor is not granted in that
   cycle and asks again.
4. The tag-table entry is read as the line is taken at the R handshake, and
   the tag returns to the free pool at the next edge. A read can take the
   tag from the second edge after the handshake, so a new read never
   overwrites an entry before it is read.
5. The AR request is held in an output register until ``rd_arready``, and
   while ``rd_arvalid`` waits, the next read is issued into a one-entry
   register behind it. The lowest tag free at the edge at which a read is
   issued, into either register, goes to that read. Its slot and the
   arbiter's choice (offset line first, within the quota) are also made
   there.
6. The offset quota counts offset-line tags from the issue of the read until
   its tag returns to the free pool.
7. The byte fetcher takes a row only when it has issued every line of the
   previous row and the string queue has room. It passes the string to the
   compactor when it takes the row, before the first line is issued, so that
   a string longer than the line buffer can stream through it.
8. Issue sequence numbers count modulo 128. They are unique among landed and
   outstanding byte lines because every such line holds one of the 128 slots.
9. The compactor reads the landing table as registered. A line written in a
   cycle is seen by the compactor from the next cycle.
10. A string marked ``dup`` carries no line read and takes the previous view.
    Copies of a row are adjacent in sorted order and share an offset line, so
    they are always in one record and leave the extractor one after another.
11. A data beat of batch N+1 waits at the output merge until the last view
    beat of batch N has been accepted. That last view beat waits until the
    compactor has passed batch N's ``last`` row and no data beat of batch N
    is left in the compactor.
12. Offset lines never hold more than ``2 * NUM_TAGS / 4`` slots (48 at 96
    tags), fewer than the 128 slots. The extractor frees a record's slots
    before it hands on the record's rows, so a byte line always finds a slot
    once the compactor has consumed the lines already issued.

What the models leave out
-------------------------

- Full size: 48 to 96 tags, 128 slots, up to ``NUM_TAGS / 4`` records and
  batches of 1,024 rows. The offset quota is scaled to one or two tags.
- Rule 12 at its limit. In the model column a batch has at most three offset
  lines, so offset lines hold at most three of the four slots. The rule rests
  on the argument above and is not reached by either model.
- Error responses (``line_error``), ``OFFSET_ERROR``, strings of length 0,
  the batch with no row ID, and the cut at 1,024 rows.
- The batch sorter, the sort buffers, the offset extractor's arithmetic, the
  control port, the clock gates and the resets.
- The pack register. In the models a long string fills exactly one data beat,
  and a view beat holds two views instead of four.
- The view store's port conflict between a write and the drain read, and the
  output merge's priority of a data beat over a view beat. The message model
  allows both orders.
- Timing and throughput, including the 8-cycle bound from an offset-line
  return to its first byte-line request.
- The tag timing of rules 4 and 5. The pipeline model returns a tag to the
  pool at its R handshake, one edge earlier than the design, reads the
  tag-table entry in the next cycle, and loads a read only into an empty or
  accepted AR register, with no register behind it.

Counterexamples and the tests they need
---------------------------------------

Each counterexample below was found with the design rule removed, and is kept
as a patch in ``tests/faults/`` whose first line says that it is a deliberate
test bug. Applied with ``patch -p1``, it makes ``make model`` fail.

.. list-table::
   :header-rows: 1

   * - Patch
     - Failure and trace
     - Bench case needed
   * - ``model_data_beat_ahead_of_batch``
     - Rule 11 removed from the output merge. In one trace batch N has only a repeated
       short row (shape 3) and batch N+1 a repeated long row (shape 2). Batch
       N+1's strings are consumed while batch N's views are still in the view
       store, and its data beat leaves before batch N's last view beat:
       "data beat ahead of the previous batch's last view beat".
     - A batch of short strings in descending row order (its views drain
       last) followed by a batch with a long string, with ``out_tready`` held
       low for a while after the second batch starts. The testbench frames
       batches by view TLAST and checks that every data beat belongs to the
       batch being framed.
   * - ``model_write_into_full_bank``
     - Rule 3 replaced by the bank rule as first written, which always avoids
       the extractor's bank. Rows 0, 1 and 2 in one batch: row 0's two byte
       lines fill bank 0 while the compactor reads one of them, record 1's
       offset line lands in bank 1 and the extractor asks for it, and in that
       cycle a byte line returns. The write is sent to bank 0, which has no
       free entry because the slot just read is pushed a cycle later: "no
       free entry".
     - A string of more than 64 lines whose first line the fabric returns
       last, so that its lines fill one bank, with a second batch row whose
       offset line completes its record while that bank is full. The
       testbench checks every view and data byte and that ``rd_rready``
       never falls.
   * - ``model_tag_reused_on_return``
     - Rule 4 removed: the allocator may hand out the tag whose line is
       returning in the same cycle. The new read overwrites the tag-table
       entry, and the line written in the next cycle takes the new read's
       record or sequence number (the run stops on the undefined entry that
       this leaves).
     - A fabric that returns lines while every lower tag is still
       outstanding and a read is waiting with ``rd_arready`` at 1, so that
       the returned tag is issued again as soon as it is free, over a batch
       of mixed offset and byte lines. The testbench checks every view and
       data byte.
