Implementation plan
===================

``gather_engine`` is one string gather engine of the query accelerator,
hardened flat in ASAP7 as a single level with 14 SRAM macros. It is built in
two grades from the same RTL: at 1.067 GHz (0.937 ns) for LPDDR5X-8533, and
at 1.2 GHz (0.833 ns) for LPDDR5X-9600. Figures in this plan are those of the
1.067 GHz grade, except in section The 1.2 GHz grade. The engine takes a
batch of up to 1,024 row IDs, sorts them so that reads of the offsets buffer
coalesce, fetches each row's offset pair and string
bytes over a 512-bit AXI4 read port, and returns one 16-byte Arrow string view
per row in arrival order. Short strings (up to 12 bytes) are inlined in the
view, and longer ones are packed into the batch's data buffer, which leaves on
the same output stream under TDEST 1. The ports and registers are specified
in *Interface*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Main state
   * - ``batch_sorter``
     - Accepts row IDs, sorts each beat into a run of eight, merges runs with
       a streaming bitonic merger at four entries a cycle
     - Three pairs of sort buffers, run heads, kept half, pass control
   * - ``offset_fetcher``
     - Walks the sorted batch, issues one read for each group of its rows
       in one offset line and one of the next line for a group that ends at
       row ``16k + 15``, extracts start and length of each row when its
       lines return
     - Offset-line records, extractor
   * - ``byte_fetcher``
     - Splits each string into 64-byte line reads, owns the read tags,
       arbitrates the AR channel, captures R
     - Tag table (``NUM_TAGS`` entries), slot reservation count
   * - ``compactor``
     - Owns the line buffer, reads each string's lines in issue order,
       rotates the bytes, builds the view, packs long strings
     - Line buffer, slot free lists, landing table, byte rotator, pack
       register
   * - ``reorder_buffer``
     - Holds views by arrival position, drains them in order four a beat,
       merges views and data onto ``out_``
     - View store, 1,024 valid bits, batch sizes
   * - ``csr_block``
     - AXI4-Lite registers on ``ctrl_clk``
     - Control, pending column, status
   * - ``engine_control``
     - Current column, counters, error and status bits, clock-gate enables,
       on the free ``clk``
     - Column, counters

Small wrappers stand between the units and the kit: ``sram_256x128`` and
``sram_64x256`` for the macros, ``clock_gate`` for the ICG cell and
``reset_sync`` for each reset. ``gather_pkg`` holds the shared types.

Data flow
---------

A sort entry is a 32-bit row ID, its 10-bit arrival position and a pad flag,
stored in a 64-bit half of a 128-bit macro word. A pair of 256x128 macros
forms one sort buffer of 256 addresses by four entries: address ``a`` holds
entries ``4a`` to ``4a+3``, with entries ``4a`` and ``4a+1`` in the low macro.
Entries compare on ``{pad, row}``, so pads sort after every row.

Accepted IDs are packed in arrival order into groups of eight, whatever the
size of each beat, and each group is sorted into a run of eight by a
pipelined sorting network and written to the fill pair in two cycles. Only the
last group of a batch can be short, and its empty slots become pads, so a
batch of ``n`` rows fills ``8 * ceil(n / 8)`` entries. Merge passes then double the run length from 8 until one run is left:
``ceil(log2(ceil(n / 8)))`` passes, seven for a full batch. Each pass reads
the source pair and writes the destination pair at four entries a cycle, so a
full batch takes 7 x 256 cycles after a fill of 256 cycles, and the sorter
alone sustains 0.5 rows a cycle.

The merger holds, for each of the two runs being merged, the run's next block
of four entries in a head register and the block after it prefetched. Each
cycle it compares the two head registers' first entries, takes the block with
the smaller one, moves that run's prefetched block into its head, and reads
the run's following block. This compare steers the sort-buffer address in the
same cycle (the run-select loop), from registers to the macro pins with no
macro read in the loop. Each pass starts with four priming reads, two cycles
more than a plain read-ahead. The taken block
is merged with the four largest entries taken so far (the kept half): the
lower four of the eight leave and the upper four are kept. The merge compares
every kept entry with every taken entry at once, 16 compares from registers,
and places each entry by two of those results, so the kept-half update, the
second single-cycle loop, has one comparator in it where a bitonic half-cleaner
followed by two compare-exchange levels has three. The lower four leave
already sorted, through an output register, to the destination pair. The first block
of a merge only fills the kept half, and the last output of a merge is the
kept half itself. Because every entry taken so far is no larger than either
run's next entry, the four that leave are never larger than any entry still
to come.

The three pairs rotate. One holds the sorted batch that the offset fetcher
reads, and the other two take the next batch's fill and merge passes. A
sorted batch is handed to the offset fetcher once it has released its pair.
The next batch's fill starts once the sorter has handed its batch on.

The offset fetcher walks the sorted entries and groups consecutive rows by
offset line (``row >> 4``). Each group becomes a record of one line, or two
where the group's last row is ``16k + 15``, whose end offset lies in the next
line. Records hold the sort-buffer range of their rows, so repeated row IDs
cost nothing. At most ``NUM_TAGS / 4`` records exist, each line read under its
own tag. When a record's lines have all been written into the line buffer,
the extractor reads them back, frees their slots, walks the record's rows
through the sort buffer again, and emits one row each cycle with its byte
address, length and arrival position. Records complete in any order, so an
offset line that returns ahead of an earlier one does not wait for it. After
the batch's last row, a marker row with ``last`` set follows.

The byte fetcher splits each row into line reads. Every read needs a free tag
and a reserved line-buffer slot. Offset-line requests win the AR arbiter over
byte-line requests. The returned line is captured with its tag, the tag is
freed, and the line is written into the line buffer with the record (offset
line) or the issue sequence number (byte line) that the tag held.

The compactor chooses the bank of each line as it is written, records byte
lines in a landing table indexed by issue sequence number, and consumes
strings in issue order. A short string's bytes are gathered into the view. A
long string's first four bytes go into the view and all of its bytes are
rotated into the 64-byte pack register, which leaves as a data beat when full.
A string marked ``dup`` repeats the previous view at its own position.

The reorder buffer writes each view into the view store at its arrival
position and drains complete groups of four in order. The last view beat of a
batch waits until the compactor has sent the batch's last data beat.

Internal interfaces
-------------------

Every interface is a valid and ready handshake unless it is called a pulse.
A transfer happens on a clock edge where both are 1. All units run on
``clk`` and reset synchronously on ``rst``, active high.

Sorter to offset fetcher
~~~~~~~~~~~~~~~~~~~~~~~~

``batch_valid`` and ``batch_ready`` hand over a sorted batch with
``batch_count`` rows (0 to 1,024) and the batch's column as line addresses
(``batch_offset_line``, ``batch_data_line``: byte address bits 39:6). From the
handover until the offset fetcher pulses ``pair_release``, the offset fetcher
may read the fetch pair through ``fetch_read`` and ``fetch_address``.
``fetch_data`` carries the four entries of that address in the next cycle. The
sorter never writes the fetch pair.

Offset fetcher and byte fetcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``offset_request_*`` asks for one offset line, naming the record (0 to
``NUM_TAGS / 4 - 1``) and whether it is the record's second line. The byte
fetcher accepts it only when a tag, a slot and the offset quota allow.

``row_valid``, ``row_ready`` and ``row`` (``row_t``) carry extracted rows:
``pos``, ``len`` (0 to 2^31 - 1), byte ``addr`` (40 bits) and ``dup`` (same
row ID as the row before it in the batch). A row with ``last`` set carries
nothing else and ends the batch.

Byte fetcher to compactor
~~~~~~~~~~~~~~~~~~~~~~~~~

``line_valid`` is a pulse with one returned line, ``line_offset`` telling an
offset line from a byte line, ``line_error`` for an error response, and
``line_index``: ``{record, second}`` for an
offset line, the issue sequence number (0 to 127, counting every byte line
issued) for a byte line. The compactor always takes it.

``string_valid``, ``string_ready`` and ``string_row`` carry rows in the order
in which their byte lines were issued, with only bits 5:0 of the address, the
string's offset in its first line. The byte fetcher queues up to 64 strings
ahead of the compactor, enough for every tag to hold a line at about 1.8 lines
a string. The compactor finds a string's lines as
the next ``ceil((addr[5:0] + len) / 64)`` sequence numbers (none for length
0 or ``dup``).

``slot_freed`` carries up to two pulses a cycle, one for each slot freed by a
read. The byte fetcher counts reserved slots against 128. Offset lines hold at
most ``NUM_TAGS / 4`` tags, and landed offset lines wait for extraction in at
most ``NUM_TAGS / 4`` records of two lines, so they hold at most
``NUM_TAGS / 2`` slots (48 at 96 tags) and at least 80 slots always remain for
byte lines.

Compactor and offset fetcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``offset_landed`` is a pulse naming the record, line and slot (``{bank,
index}``) of an offset line just written. ``extract_read`` and
``extract_slot`` ask to read a slot, ``extract_grant`` answers in the same
cycle, and ``extract_data`` carries the line in the next cycle. A granted
read frees the slot.

Compactor to reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``view_*`` carries one view and its arrival position. ``data_*`` carries one
data beat with its batch parity. ``batch_done`` pulses once a batch's last
view has been accepted and its last data beat taken. The sorter's batch
handover also pushes ``batch_count`` into the reorder buffer's size queue,
which holds four batches until their last view beat has left. While it is
full, the next sorted batch waits in the sorter and is not handed over. The
offset fetcher's batch valid is qualified as the sorter's ready is, so the
sorter, the offset fetcher and the size queue take a batch at one edge.

The reorder buffer takes a data beat only while its parity equals that of the
batch being drained and that batch's ``batch_done`` has not yet arrived. One
parity bit cannot tell a batch from the one two batches later, so the
compactor must pulse ``batch_done`` for a batch before it offers a data beat
two batches on. Its pipeline keeps strings and batch markers in order, so
this holds by construction.

Clock gating
------------

Two coarse clock gates sit at the first level of the tree after the root
buffer. The sort gate clocks the sorter and its six macros, and is enabled by
the core reset, a valid beat at ``rid_``, and the sorter or the offset fetcher
being busy. The engine gate clocks the offset fetcher, byte fetcher,
compactor, reorder buffer and their eight macros, and is enabled by the core
reset, a batch waiting at the sorter's output, and any of these four units
being busy. Each enable is registered in ``engine_control`` on the free
clock, and every handshake into a gated unit is qualified by that register,
so no transfer happens on an edge that the unit does not see. Synthesis adds
fine gates from register enables below them.

Each unit's ``busy`` output is 1 in every cycle after which its registers
would change with no new input transfer, and every pulse output is 0 while
``busy`` is 0. Stopping the clock while ``busy`` is 0 is then invisible.

Clock tree
----------

Skew and insertion delay are measured at the clock pins of registers and
macros, for each clock alone, and between the launching and capturing
registers of every path between ``clk`` and ``ctrl_clk``. A clock gate's own
clock pin is an inner node of the tree and is judged by the gating checks of
sign-off, not as a sink. Each latency is the rising-edge arrival midway
between the early and late arrival, so that the OCV derates cancel, with the
parasitics extracted from the routed layout, via resistance included.

The tree is built of LVT buffers, with the two coarse gates as ICGx5 in LVT.
The SRAMs' clock pins get branches of their own, delayed until they see the
clock no more than 15 ps before the registers' mean arrival, and ``ctrl_clk``
is delayed at its root until its mean arrival is within 15 ps of ``clk``'s. In
revision 0 the tree's buffers go up to BUFx16f and the fine gates are ICGx3
in RVT, which the repairs may size. In revision 2, laid out on the kit
update's RC, the buffers go up to BUFx24 and the fine gates are ICGx3 in LVT,
and every gate keeps the size that the tree builder gave it, so that the
sort gate's branch, the longest from the ``clk`` pin, stays within the
350 ps of insertion at SS (*Runs*, runs 12 and 13).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Arrangement
   * - Sort buffers
     - fakeram_256x128
     - 6
     - 16.72 x 84.0
     - three pairs, 256 x 256 bits each, one batch of 1,024 entries a pair
   * - View store
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - one bank per arrival position modulo 4; one address gives a beat
   * - Line buffer
     - fakeram7_64x256
     - 4
     - 33.25 x 46.8
     - two banks of two macros, 64 lines of 512 bits a bank, 128 lines

Every macro is single-ported with one cycle of read latency and sits behind
a wrapper. The kit ships no simulation model for fakeram7_64x256, and its
fakeram_256x128 model ORs each write into the old word, so the project keeps
its own models (``sim/``), in which read data is defined only in the cycle
after a read. Both macros have a typical timing view only. Figures that rest
on them are estimates, and the constraints derate them by 10%. For IR
analysis at 1.067 GHz each fakeram_256x128 dissipates 3.5 mW and each
fakeram7_64x256 3.0 mW, 47.0 mW in all.

Floorplan
---------

The macros cover 10 x 1,404.5 + 4 x 1,556.1 = 20,270 um2. With about
7,000 um2 of standard cells at the first estimate, a starting utilization of
52% needs a core of 52,440 um2, which at 1.4:1 is 271 x 193.5 um. The die is
set from the synthesized area in the floorplan script by the same rule. The
1.2 GHz grade keeps the 1.067 GHz grade's die as it stands.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South edge, west
     - Six sort buffers in three pairs, each pair with its pin edges facing
       a shared channel of 14 um: 3 x 47.4 = 142.3 um
   * - South edge, east
     - Four view-store macros in two pairs arranged the same way: 94.9 um
   * - Under the north edge, centre
     - Line buffer in one row, each bank a mirrored pair around its own
       20 um channel: 2 x 86.5 = 173 x 46.8 um, with a 20 um strip above it
       for the R capture and AR registers
   * - Middle band
     - Offset fetcher and extractor under the line buffer, byte rotator and
       packer towards the east edge
   * - West
     - Row-ID input, run forming and merger beside the sort buffers, CSR
       block near its pins

The south row takes 237 of 271 um. The line-buffer row and its strip take
66.8 um of the 193.5 um core height and the south row 84 um, which leaves a
middle band of 42.7 um. Macros keep R0 or MY (pins on one side edge, M4),
lie on the manufacturing grid with halos, and let signals pass over them on
M5 to M7. The R data pins on the north edge are ordered by bit to match the
line-buffer columns.

Port budgets
------------

Every budget counts from the mean clock arrival at the port registers, so
the time left inside the block is the period less the outside delay and the
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - ``rd_``
     - north
     - ``clk``
     - 420
     - 489
   * - ``rid_``
     - west
     - ``clk``
     - 330
     - 579
   * - ``out_``
     - east
     - ``clk``
     - 375
     - 534
   * - ``csr_``
     - west
     - ``ctrl_clk``
     - 940
     - 906

The fabric launches R data at its own insertion delay of 350 ps. When the
engine's tree is shorter, the fabric's data arrive later than the budget
assumes by the difference, so once the tree is built the constraints add
``350 - insertion`` to the ``rd_`` input delay and to the hold requirement
of the ``rd_`` outputs.

Clocks, resets and modes
------------------------

``clk`` and ``ctrl_clk`` come from one PLL, and every ``ctrl_clk`` edge
coincides with every other ``clk`` edge at the root. Paths between them are
timed as synchronous. A signal from ``clk`` to ``ctrl_clk`` is a level or is
held for two ``clk`` cycles, so that exactly one ``ctrl_clk`` edge sees it.
The ``COMMIT`` and ``STATUS`` clear pulses last one ``ctrl_clk`` cycle, two
``clk`` cycles. A commit acts the same at both edges, and a clear acts only
at the first (section The fix). ``csr_block`` holds the ``COMMIT`` pulse
while the core's synchronized reset is asserted (a level of the ``clk``
domain, read directly since the clocks are synchronous), so a ``COMMIT``
taken while the core is in reset takes effect at the first ``clk`` edge after
the core leaves reset, before the first row ID beat can be accepted. A
control reset clears a held pulse.

Each reset is asserted asynchronously and released by a two-stage
synchronizer in its own domain, followed by two plain register stages so that
assertion also reaches the logic on one edge. All other registers reset
synchronously, because no ASAP7 scan flop has an asynchronous reset.

In the ``shift`` mode both clocks run at 10 ns. ``scan_en`` is an input of
that mode with 40% of the period outside the block, like every other port,
and is timed for setup and hold at SS and FF on every level. In the
functional mode it is held at 0. The chains are kept within one clock domain
and shared between the domains by flop count. Shift time is set by the
longest chain, so the chains count as balanced when the longest holds at
most 5% more flops than the mean over all 24 (scan flops divided by 24).
Every flop is scanned except the synchronizer stages, whose asynchronous
reset no scan flop has.

Throughput
----------

At 25% selectivity the selected rows lie on average four rows apart, so one
16-offset line serves about four rows, or 0.27 offset lines a row with
straddles. A string of 8 to 64 bytes (mean 36) at a random offset spans on
average 1.55 lines, and neighbours rarely share a line at a mean gap of 108
bytes, which each string then reads for itself. That is about 1.8 lines a
row. A tag is held for the 100-cycle round trip plus about 6 cycles of issue
and capture, so 64 tags return about 0.60 lines a cycle and the engine
reaches about 0.33 rows a cycle, 10% over the 0.3 that the workload needs.
The sorter sustains 0.5 rows a cycle. The target scales with the tags as
0.3 x ``NUM_TAGS`` / 64, and the bench prints both figures for the goal
``bench_rows_per_kcycle * 64 / bench_read_tags >= 300``.

Size
----

The first synthesis of the whole design at 64 tags counted 58,942 cells, and
one at 48 tags 58,264, so a tag costs about 42 cells and no setting of
``NUM_TAGS`` within 48 to 96 comes near 50,000. ``NUM_TAGS`` is set to 48,
the nearest, and the planned size is corrected to the count below rather than
cutting function. The estimate of 50,000 stood for the units as first
planned. The sorter grew with its prefetched run heads and replicated
selects, the compactor with its line queue and 128-entry landing table, and
the reorder buffer with its input stage, output queue and the 1,024 valid bits
behind a 256-way drain select.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned (cells)
     - Synthesized at 48 tags
   * - ``batch_sorter``
     - 11,000
     - 15,639
   * - ``offset_fetcher``
     - 7,000
     - 5,668
   * - ``byte_fetcher``
     - 10,000
     - 4,241
   * - ``compactor``
     - 12,000
     - 17,661
   * - ``reorder_buffer``
     - 5,000
     - 13,964
   * - ``csr_block``, ``engine_control``, top
     - 5,000
     - 1,091
   * - total
     - 50,000
     - 58,264

The counts are from synthesis at commit-time RTL with the 40 ps wire margin,
before scan, clock tree and repair buffers. The specification's size bar is
1.5 times its planned 100,000 cells, which this leaves far below.

RTL freeze
----------

The RTL is frozen at commit 5ab380f, the last change to ``rtl/``. From here an
RTL change needs a reason from a report, a review or a failing test. The die
is 291.11 x 209.25 um (60,915 um2, 1.39:1), sized by the floorplan script for
52% starting utilization of the synthesized cells and the macros, and the
outline belongs in the specification's limits from this point.

The 1.2 GHz grade
-----------------

The accelerator is also offered with LPDDR5X-9600 memory, whose fabric clock
at 1:8 is 1.2 GHz. The grade ``gather_engine_9600`` builds the same RTL for
that clock: ``clk`` has a period of 0.833 ns and ``ctrl_clk`` of 1.666 ns
(600 MHz), still synchronous at 1:2, and scan shift stays at 10 ns. It has
its own synthesis and layout on the kit as the late kit update left it. The
1.067 GHz grade, base and ECO, stays as released.

Every other target stands as for the 1.067 GHz grade. Setup is timed at SS
(0.63 V, 100 C) with 28 ps of uncertainty and 5% OCV, and hold at SS and FF
with 8 ps. Skew stays within 80 ps and insertion delay within 350 ps at SS,
at most 28% of instances are SLVT, and idle standard-cell power stays at
most 14% of the workload's, with at least 95% of flops behind clock gates.
The die is the 1.067 GHz grade's, 291.11 x 209.25 um, with every pin where
that grade has it, so that either grade fits the same place on the chip.
Signals use M1 to M7 and power M8 and M9, and the static IR drop stays within
2.5% per rail. The flops are scanned in 24 balanced chains. The run select
stays a single-cycle path from registers to the sort-buffer pins, an
uncontended offset line reaches its byte-line request within 8 cycles, and
the workload reaches 0.3 rows a cycle at 64 tags.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port keeps the share of its cycle that the 1.067 GHz grade gives the
other side, because the blocks across each interface close at the same
faster clock. The outside delays are therefore scaled by 833/937 and rounded
up to the picosecond. The scan ports keep 40% of the period, as in the shift
mode. Inside budgets are counted as in section Port budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside at 1.067 GHz (ps)
     - Outside (ps)
     - Inside (ps)
   * - ``rd_``
     - ``clk``
     - 420 of 937
     - 374 of 833
     - 431
   * - ``rid_``
     - ``clk``
     - 330 of 937
     - 294 of 833
     - 511
   * - ``out_``
     - ``clk``
     - 375 of 937
     - 334 of 833
     - 471
   * - ``csr_``
     - ``ctrl_clk``
     - 940 of 1,874
     - 836 of 1,666
     - 802
   * - ``scan_``
     - ``clk``
     - 375 of 937
     - 334 of 833
     - 471

The fabric lag (350 ps less the insertion delay of the grade's tree at
the ``rd_`` port registers) is added to the ``rd_`` input delay and to the
hold requirement of the ``rd_`` outputs, as in the 1.067 GHz grade. The
constraint text is shared by both grades and holds each grade's periods and
outside delays once, in a table selected by the grade. The port paths had the
most room on the 1.067 GHz grade. The tightest of them, at ``rd_rready``,
loses 58 ps of it, since the ``rd_`` inside budget falls from 489 to 431 ps.

Kit basis
~~~~~~~~~

The grade is built on the kit as the late kit update left it. Every cell that
the update bans (AOI and OAI cells of five or more inputs, and SLVT
flip-flops, latches and clock gates) was already on the 1.067 GHz grade's
don't-use list, so the grade has no banned instance from its first synthesis
and needs no ECO. Every sign-off corner is extracted with the derived rules,
in which wire capacitance is 12% higher on M1 to M4 and 6% higher on M5 to
M7. The flow's layer RC is raised the same way, so that placement, clock
tree and routing see the wire capacitance that sign-off times. Both are
derived from the installed kit by ``make kit-update``.

Timing budget
~~~~~~~~~~~~~

The period is 104 ps shorter. The ECO layout of the 1.067 GHz grade has
+41.8 ps of setup slack at SS with the new RC, so about 62 ps must be found.
The base layout's worst paths, which lead on the ECO layout too, show where.
Its ten worst paths lie within 60 ps of the limit and all of them are cell-dominated: the 30 logic levels from
``u_offset.row`` to ``u_byte.head``, the loops of the sorting network and the
merger, and the steer key to the sort-buffer address. The worst path's
launching flop hangs 53 ps further down the tree than its capturing flop, and
SLVT cells are 2.95% of instances against an allowance of 28%. Only these ten
paths are on record, so the number of endpoints within 104 ps of the limit is
known only from the grade's first placement.

.. list-table::
   :header-rows: 1

   * - Lever
     - What it gives
     - Cost
   * - Synthesis at 0.833 ns
     - Deep cones restructured and sized for the period
     - Cells, area and leakage, and a netlist of the grade with its scan
       chains and equivalence proof
   * - Vt
     - LVT, then SLVT, on the worst paths
     - Leakage against the idle limit, and hold at FF (sections Leakage
       budget and Hold)
   * - Sizing
     - Stage delay on paths with under 2 ps of wire a stage
     - Area, leakage and load on the stage before
   * - Placement
     - Short wires under the raised layer RC, though little on
       cell-dominated paths
     - Congestion where the return bus fans out from the north edge
   * - Clock tree
     - ``u_offset.row`` on an earlier leaf takes back part of the 53 ps, of
       which reconvergence pessimism removal returns 24.6 ps
     - Skew (43.1 of 80 ps on the ECO layout), greatest insertion (341.5 of
       350 ps), and hold on the paths that the earlier flops launch

The grade closes by implementation first, in the order of the table, and
each step is judged at placement and global route. The grades share the RTL,
so an RTL change reaches both and is made only with a reason from a placed
timing report of this grade. The candidates that the 1.067 GHz grade's
paths show are a split of the head sum, the compactor's walk carry computed a
cycle ahead, and a steer key replicated for each sort buffer, which keeps the
run select in one cycle. None was needed: synthesis at the period and the
flow of the 1.067 GHz grade closed the grade, with +27.8 ps of setup at SS
on layout run 8 (*Runs*, runs 7 and 8).

IR budget
~~~~~~~~~

Switching power rises with the clock by 0.937/0.833 = 1.125. The SRAM
figures for IR are scaled the same way, to 3.94 mW for each fakeram_256x128
and 3.38 mW for each fakeram7_64x256. The estimate below scales the ECO
layout's figures and keeps its grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO layout, 1.067 GHz
     - 1.2 GHz, same grid (estimate)
   * - SRAM figures for IR, 14 macros
     - 47.0 mW
     - 52.9 mW
   * - Block on the workload
     - 105.8 mW
     - about 118.7 mW
   * - Worst rail
     - 2.35% (14.8 mV, ``VSS``)
     - about 2.64% (16.6 mV)

The present grid holds the 2.5% limit up to about 112.5 mW, so the grade's
grid is strengthened, as settings of the grade, so that the 1.067 GHz grade
still rebuilds line for line. The M9 straps, and with them the supply pins
and the bump feed points, are unchanged, and the grid stays within the
outline and on its layers. The aim is about 2.3%.

.. list-table::
   :header-rows: 1

   * - Straps
     - 1.067 GHz grade
     - 1.2 GHz grade
   * - M5 over the cell rows (pitch)
     - 10.8 um
     - 5.4 um
   * - M5 over the SRAMs (pitch)
     - 5.4 um
     - 2.7 um
   * - M8 (width, pitch)
     - 1.6 um, 10.8 um
     - 2.0 um, 6.0 um
   * - M9 (width, pitch)
     - 1.6 um, 10.8 um
     - 1.6 um, 10.8 um

The core's M5 straps take about 6% of the M5 layer instead of 3%. M8 carries
no signal, and 2.0 um is the rules' widest M8 strap.

On the ECO layout the worst drops lie at the north edge, in the ``rd_`` port
cells and capture flops (about 12 mV on both rails), and at the east SRAM of
the view bank (14.8 mV on ``VSS``). The denser core straps shorten the run of
each cell rail to a strap. With them alone, the grade's first layout (run 7)
read 7.7 mV at the north edge but 2.64% (16.6 mV) at the east SRAM, which
lies 28 um from the nearest ``VSS`` feed point, so the SRAMs' straps and the
M8 straps, which carry the current across to the M9 feed points, were
strengthened too. Run 8 reads 0.93% on ``VDD`` and 1.21% on ``VSS``.

Leakage budget
~~~~~~~~~~~~~~

Scaled by 1.125, the ECO layout's idle and workload standard-cell power
become about 2.10 and 22.72 mW. Leakage added by faster cells counts in
both, so it must stay below about 1.25 mW for the 14% limit. An RVT cell made
SLVT adds about 45 to 90 nW at SS and 100 C, so the budget covers 14,000 to
28,000 such cells, while a 28% share of the base layout's 78,063 instances
would be about 21,900. The idle limit, not the share, caps the faster cells.
LVT is used before SLVT, the added leakage is budgeted against the 1.25 mW,
and every run of the grade records its leakage and Vt mix.

Hold
~~~~

The worst FF hold path of the base layout, +8.0 ps from
``u_sorter.ahead[1][33]`` to ``u_offset.quad_rows[1][97]/SI``, is a bare wire
between two RVT scan flops. An LVT launching flop leaves about +1.5 ps of it,
and LVT at both ends about -0.6 ps. Hold is therefore timed at FF after every
Vt step. Hold repair of the shift paths is a normal step of the grade's flow,
for which the constraints leave ``scan_en`` free during the flow. The run
record lists the worst hold paths.

Build
~~~~~

The make variable ``GRADE`` selects the grade and ``REVISION`` the sources,
and both are exported to every tool. ``GRADE`` is 1067 when unset, and
``REVISION`` is 0 for the 1.067 GHz grade unless set and always 2 for the
1.2 GHz grade. Revision 0 is the frozen design of the base and the kit
update's ECO. Revision 2 is built from a copy of the sources with the
revisions' patches and laid out on the kit update from the start. A target
with ``-rev2`` or ``-9600`` appended builds revision 2 in the 1.067 GHz or
the 1.2 GHz grade, so ``make gds-rev2`` is ``make REVISION=2 gds`` and
``make gds-9600`` is ``make GRADE=9600 gds``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base and ECO (revision 0)
     - 1.067 GHz grade, revision 2
     - 1.2 GHz grade, revision 2
   * - Make variables
     - none (``GRADE`` 1067, ``REVISION`` 0)
     - ``REVISION=2``
     - ``GRADE=9600``
   * - Sources
     - ``rtl/``, ``tb/``, ``model/``
     - ``build/source_rev2`` (``make rev2-source``)
     - ``build/source_rev2``
   * - Build folder
     - ``build/``, ECO in ``build/eco``
     - ``build/rev2/``
     - ``build/9600/``
   * - Flow settings (layer RC, extraction rules, die, M5 strap pitch)
     - ``flow/grade_1067.tcl``
     - ``flow/grade_1067.tcl`` with the kit update's RC and rules, the
       base's die, and the 1.2 GHz grade's grid
     - ``flow/grade_9600.tcl``
   * - Constraints
     - ``constraints/func.sdc``
     - ``constraints/func.sdc``
     - ``constraints/func.sdc``
   * - Design file of sign-off
     - ``design.json``
     - ``designs/gather_engine_rev2.json``
     - ``designs/gather_engine_9600.json``
   * - Sign-off configuration and limits
     - ``signoff/gather_engine.toml``, ``signoff/gather_engine_eco.toml``,
       ``signoff/gather_engine.limits.toml``
     - ``signoff/gather_engine_rev2.toml``,
       ``signoff/gather_engine.limits.toml``
     - ``signoff/gather_engine_9600.toml``,
       ``signoff/gather_engine_9600.limits.toml``
   * - Hand-off views
     - ``build/handoff``, ``views/``
     - ``build/rev2/handoff``, ``views/rev2/``
     - ``build/9600/handoff``, ``views/9600/``

Each revision 2 configuration sets ``GRADE`` and its layout folder through
the modes' variables, so that the constraints take
the grade's numbers and the fabric lag of its layout. Its design file runs
the same bench runs with clocks of 0.833 and 1.666 ns. Every simulation of
the bench in the project's checks takes the grade's period from make.

Revision 1
----------

Revision 1 fixed one defect of the released RTL in the 1.067 GHz grade. It
was built as the sign-off level ``gather_engine_rev1`` and released as 1.2.
Both grades are now revision 2 (*Interface*, section Revisions).

.. list-table::
   :header-rows: 1

   * - Release
     - Level (sign-off configuration)
     - Revision
     - Build
   * - 1.0
     - ``gather_engine``, ``gather_engine_eco``
     - 0
     - the 1.067 GHz base, and the late kit update as an ECO on its routed
       database (layout runs 5 and 6)
   * - 1.1
     - ``gather_engine_9600``
     - 0
     - the same RTL at 1.2 GHz on the updated kit (layout run 8)
   * - 1.2
     - ``gather_engine_rev1``
     - 1
     - a functional ECO on the routed database of layout run 6, with spare
       cells (layout run 9)

The defect
~~~~~~~~~~

``csr_block`` registers the ``STATUS`` clear on ``ctrl_clk``, so
``status_clear`` stands for two ``clk`` cycles, and revision 0 of
``engine_control`` applies it at both ``clk`` edges. An event that sets its
bit at the first edge is cleared again at the second. With an R beat of
response 2 taken at edge e0, ``READ_ERROR`` sets at e1, and a clear still
present at e2 clears it: ``STATUS`` reads 0 and ``csr_irq`` falls with no bit
behind it. A driver that clears ``BATCH_DONE`` of batch N in the cycle in
which batch N+1 finishes then waits for an interrupt that never comes. The
bench of revision 0 clears ``STATUS`` only with the engine idle, so none of
its runs meets the case.

The fix
~~~~~~~

``engine_control`` gets one ``clk`` register, ``clear_applied``, which holds
whether a clear was present at the previous edge, and the clear reaches
``status_events`` only while it is 0. A clear thus takes effect at the first
``clk`` edge after the ``ctrl_clk`` edge that raises ``csr_bvalid``. Two
clears never come in consecutive ``ctrl_clk`` cycles, because two writes
complete at least three cycles apart, so the register never hides a clear.
``ID`` reads 0x47450101, the revision in bits 7:0. Nothing else changes at the
ports or registers (*Interface*, sections Registers and Revisions).

The ECO
~~~~~~~

Release 1.0 is frozen: its RTL, bench, model and scripts stay as they are, so
that make still rebuilds layout runs 5 and 6, and the locked bench and model
stay equal to their locked copies. The RTL, model and bench changes are
patches in ``eco/rev1/``, which ``make rev1-source`` applies to a copy in
``build/rev1/source``. The patched RTL is synthesized with the base's script,
constraints and don't-use list at 0.937 ns. That list already holds every cell
that the kit update bans, so the new logic needs no replacement.

Synthesis builds unchanged logic differently from run to run, so the patch
takes only the registers whose next state the RTL change touches
(``eco/rev1/registers.txt``): ``status_events``, ``clear_applied`` and bit 0
of ``csr_rdata``. ``scripts/eco_patch.py`` gives every net of the patched
netlist and of the database a structural value (registers, ports and
constants as leaves, buffers passed through, inverters as a parity, every
other gate as its function over sorted like inputs). From each listed
register's D pin it copies the gates of the patched netlist backwards and
stops at every net whose value the database already carries, with an
inverter where it carries only the complement. The layout stage
(``flow/rev1_patch.tcl``) then works on a copy of run 6's database:

#. The new register becomes the scan twin of its synthesized flop, on the
   clock leaf and scan enable of a changed register on the same clock, and
   joins that register's chain right after it.
#. The copied gates are created beside the register that they feed, each
   input on the nearest net that carries its value. A changed register takes
   its new next state at the head of the buffers ahead of its D pin, so that
   the hold buffers stay in the path.
#. Gates that then drive nothing are swept, from the old next-state nets
   backwards.
#. The spare cells are added, every other cell is locked, and the
   detailed placer places the new cells. Only the nets whose pins changed are
   routed again, by the incremental global router and the detailed router.
#. A last stage fills the rows, extracts with the kit update's rules and
   writes the database, DEF, SPEF and, by KLayout, the GDS.

The functional change may add, remove, resize or move at most 0.1% of the
instances, counted by the layout stage, which stops above it, and the whole
change, spare cells included, at most 0.6%, a goal of the sign-off
configuration. The new register keeps full scan, and one more flop on a
chain of 766 keeps the chains within their balance (longest 795 against a
mean of about 766).

Spare cells
~~~~~~~~~~~

Because the revision changes base layers anyway, it places spare cells for
later metal-only changes. Each cluster holds two INVx1, two BUFx2, two
NAND2x1, two NOR2x1, one AOI21x1, one OAI21x1 and two SDFHx1, all RVT and
allowed by the kit update, and one TIELOx1 that ties every input and the
flops' clock, data, scan-in and scan-enable pins low. The clusters stand on a
grid over the core, moved off the macros to the nearest free point, and the
grid is made finer until every point of the standard-cell area lies within
40 um of a cluster. Every spare instance is named ``spare_``, is dont_touch
and lies on no scan chain. The own checks that count flops report spare flops
as a figure of their own and still fail on a flop without the prefix that
no clock or chain reaches. The hand-off lists every spare cell with its type
and place.

On layout run 9 the first grid of 6 x 4 sufficed: 24 clusters of 13 cells,
312 cells with 48 spare flops (0.40% of the start's 78,066 instances), and
the farthest point of the standard-cell area 37.4 um from a cluster. The
functional change was 21 cells added and 7 swept (0.036%), and the whole
change 0.436% (*Runs*, run 9).

Revision 2
----------

Revision 2 changes the batch handover (section Compactor to reorder
buffer) and holds a ``COMMIT`` through a core reset (section Clocks, resets
and modes). ``ID`` reads 0x47450102. What software must know of each
revision is in the *Interface*, section Revisions. Both grades are laid out
anew from revision 2.

The build
~~~~~~~~~

Release 1.0 stays frozen, so that make still rebuilds layout runs 5 and 6.
The RTL, model and bench changes of revision 2 are patches in ``eco/rev2/``,
which ``make rev2-source`` applies after those of revision 1 to a copy of
the sources in ``build/source_rev2``. Both grades are synthesized from that
copy with don't-use lists that hold every cell that the kit update bans, and
laid out on the kit update from the start in the base's die, with every pin
where the base has it. Both grades take the 1.2 GHz grade's grid inside the
block, with the base's M9 straps, supply pins and feed points, because the
1.067 GHz layout with the base's grid drew 2.67% on ``VSS`` in the flow's
analysis. Both take revision 2's clock-tree settings (section Clock tree).
Each grade takes the ECO stage's last repairs on its routed database.
The sign-off configurations hold ports, pins and outline to the base's
layout.

Revision 1's functional ECO and its spare cells are not carried over. Its
scripts (``eco/rev1/rev1.mk``, ``flow/rev1_start.tcl``,
``flow/rev1_patch.tcl``, ``flow/rev1_finish.tcl``, ``scripts/eco_patch.py``)
and its sign-off configuration stay in the tree outside the build, and run at
commit 1dadfd2, the last of release 1.2.
