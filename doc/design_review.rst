Design review
=============

The plan was reviewed by readers who had only the requirements and the plan.
Each finding below is a case that fails on the plan as first written, with
the change that the plan took and the test or run that covers it. Findings
R1 to R11 come from the first review of the plan, C1 to C4 from a second one.
The findings on the 1.2 GHz grade are listed in section The 1.2 GHz grade,
and those on revision 1 in section Revision 1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rows extracted in sorted order wait for the slowest offset line: line
       L+1 returns at cycle 91 and L at 140, so L+1's rows wait 49 cycles
       and the 8-cycle bound fails in normal traffic.
     - high
     - Rows are kept by offset-line record and extracted as soon as the
       record's own lines have landed.
     - Bench assertion of the 8-cycle bound (run ``latency``); protocol
       model of out-of-order release.
   * - R2
     - A two-cycle merge of the kept half takes a block every other cycle,
       so 1,024 rows need over 3,500 cycles (0.25 to 0.29 rows a cycle).
     - high
     - Run select and the kept-half update are both single-cycle loops;
       only the output side is pipelined.
     - Placed and sign-off timing of both loops at SS; bench run
       ``latency``, whose full batch that finds the engine idle must see its
       first offset read within 2,100 cycles of its last beat.
   * - R3
     - A byte line shared by two strings is freed after the first string
       and read for the second after it has been reused.
     - high
     - A slot has exactly one reader: every string reads its own copy of
       a line that it shares with a neighbour.
     - Protocol model of tags and slots; directed bench case of two
       strings in one line with a late offset line.
   * - R4
     - A per-unit gate closes the sort buffers while the offset fetcher
       still reads them, and the line buffer while the compactor is idle.
     - high
     - Each coarse gate is enabled by every unit that uses its state.
     - Bench runs with idle gaps between batches (``idle``, ``workload``);
       gated-flop check (``make check-gated-flops``).
   * - R5
     - At 96 tags the sorter and a bank fixed at issue give 0.41 to 0.44
       rows a cycle, below the scaled 0.45.
     - medium
     - Runs of eight formed at input (seven passes); line-buffer bank
       chosen at write.
     - Workload run figures and the throughput goal in sign-off.
   * - R6
     - Gates enabled by busy alone never see the reset edge, so control
       outputs stay unknown and stale tag bits deadlock the AR channel.
     - high
     - Every gate enable includes the synchronized reset; the minimum reset
       length covers the gate latency.
     - Four-state reset script (``make check-reset``): each reset alone and
       both, at minimum length from an unknown state, on the RTL and the
       synthesized netlist; bench runs ``reset_core``, ``reset_ctrl``,
       ``reset_both`` and ``reset_min``.
   * - R7
     - A short-string batch in descending order drains last, and the next
       batch's first data beat leaves before it.
     - high
     - No beat of a batch before the previous batch's last view beat.
     - Directed bench case; the bench frames batches by view TLAST.
   * - R8
     - 1,024 copies of a 4 MiB string put copy 512 beyond the view's signed
       32-bit offset.
     - medium
     - Repeated rows share one copy in the data buffer.
     - Directed bench case with repeated row IDs, checked by dereference.
   * - R9
     - Four line-buffer macros stacked around one channel need 197.6 um of a
       193.5 um core.
     - high
     - One row of two mirrored pairs, each with its own channel.
     - Floorplan check (``make check-floorplan``), the layout picture, and
       sign-off placement and macros.
   * - R10
     - Wide AOI and OAI cells allowed in the base cost the ECO at least two
       changed instances each, near its 4% budget before timing repair.
     - high
     - Banned classes on the don't-use list from the first synthesis; base
       aims at 40 ps of setup slack.
     - Banned-cell count at each synthesis and on each layout
       (``make check-banned-cells``); the ECO record's change count and
       slack.
   * - R11
     - Two gate levels on a 300 ps tree give 370 to 385 ps of insertion
       against the 350 ps cap.
     - medium
     - Coarse gates as the first level after the root buffer, fine gates
       at the leaves, base tree aimed at 320 ps.
     - Own clock-tree check (``make check-clock-tree``) at SS, TT and FF on
       the base and ECO layouts, at register and macro clock pins; sign-off
       clocks.
   * - C1
     - Column bases written for the next batch redirect the fetches of a
       batch still in flight, and a read between the two halves of a 40-bit
       base uses a mixed address.
     - high
     - Base writes change only a pending column; a ``COMMIT`` write makes
       it current in one step, and each batch takes the current column at
       its first beat and carries it through both fetchers.
     - Bench run ``column``.
   * - C2
     - A clock tree shorter than the fabric's 350 ps leaves the R path with
       less time than sign-off assumes, by the difference.
     - medium
     - Once the tree is built, the difference between 350 ps and the
       tree's insertion is added to the ``rd_`` input delay and to the
       output hold requirement.
     - Constraints after the tree; sign-off timing of ``rd_``.
   * - C3
     - The synchronizer's output falls asynchronously into synchronous reset
       logic, so registers leave normal operation on different edges.
     - high
     - Two plain register stages follow each synchronizer, so assertion is
       also synchronous; the minimum reset length counts them.
     - Bench reset runs in mid-traffic; crossings check of the reset.
   * - C4
     - An empty batch has no defined end on the output, so a consumer that
       counts one TLAST per batch loses step.
     - high
     - An empty batch returns exactly one view beat with TKEEP 0 and
       TLAST 1.
     - Directed bench case in run ``directed``; reference model.

The 1.2 GHz grade
-----------------

Findings G1 to G4 are those on the plan of the 1.2 GHz grade
(*Implementation plan*, section The 1.2 GHz grade). Each case takes the
base or ECO layout of the 1.067 GHz grade to the shorter period.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Switching power rises with the clock by 0.937/0.833 = 1.125, and the
       SRAM figures for IR become 52.9 mW, so the ECO layout's 105.8 mW
       becomes about 118.7 mW and its worst rail about 2.64% against 2.5%.
       The 1.067 GHz grade's grid holds the limit only up to about
       112.5 mW.
     - high
     - The grade's grid is strengthened by settings of the grade, so that
       the 1.067 GHz grade still rebuilds line for line: M5 straps at half
       the pitch over the cell rows and over the SRAMs, and M8 straps 2.0 um
       wide at a 6.0 um pitch. The grid stays within the outline, the bump
       feed points and the layer rule, and aims at about 2.3%.
     - Sign-off IR drop (``ir``) of the grade's configuration: 2.64% on
       ``VSS`` at the view bank's east SRAM with the M5 change alone (run 7),
       1.21% with the whole change (run 8).
   * - G2
     - Idle and workload standard-cell power become about 2.10 and
       22.72 mW, so the 14% limit leaves about 1.25 mW for the leakage that
       faster cells add. At 45 to 90 nW a cell from RVT to SLVT, the limit
       is reached at 14,000 to 28,000 swapped cells, while the 28% share
       allows about 21,900.
     - medium
     - LVT before SLVT, with the added leakage budgeted against 1.25 mW and
       the leakage and Vt mix recorded with each run.
     - Own idle-power check and SLVT share check on the grade's final
       layout.
   * - G3
     - The base layout's worst FF hold path (+8.0 ps,
       ``u_sorter.ahead[1][33]`` to ``u_offset.quad_rows[1][97]/SI``) is a
       bare wire between two RVT scan flops. An LVT launching flop leaves
       about +1.5 ps, and LVT at both ends about -0.6 ps.
     - high
     - Hold is timed at FF after each Vt step, and hold repair of the shift
       paths is a normal step of the grade's flow.
     - Sign-off hold at FF, with the worst hold paths in the grade's run
       record (*Runs*, runs 7 and 8).
   * - G4
     - The own idle-power check ran the bench without ``+period_ns``, so
       its activity had a 0.937 ns clock against constraints of 0.833 ns,
       and the check would stop on the period warning.
     - medium
     - Every simulation of the bench in the project's checks takes the
       grade's period from make.
     - Own idle-power check on the grade's final layout.

Revision 1
----------

Findings V1 to V6 are those on the first plan of revision 1, which added a
``CONTROL`` bit to stop the engine on an error besides the new ``ID`` and the
spare cells. Three findings showed that the stop bit could not serve its
purpose, so it was dropped. A fourth showed a defect of the released RTL,
which revision 1 now fixes instead (*Implementation plan*, section
Revision 1).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A write of 1s to ``STATUS`` loses an event. ``status_clear`` is a
       ``ctrl_clk`` register, so ``engine_control`` applies it at two
       ``clk`` edges. An error R beat at e0 sets ``READ_ERROR`` at e1, and
       the clear still present at e2 clears it. ``STATUS`` reads 0,
       ``csr_irq`` falls with no bit behind it, and a driver that clears
       ``BATCH_DONE`` as the next batch finishes waits for ever. Both
       released grades have it. The bench clears ``STATUS`` only when idle.
     - high
     - Revision 1 applies each clear at exactly one ``clk`` edge, so an
       event at that edge wins and no event is lost. The README lists the
       defect for revision 0.
     - Bench run ``status_clear`` of revision 1 on the patched RTL and on
       the final netlist (sign-off ``bench`` and ``gatesim``); the same run
       on revision 0's RTL fails, and its failing lines are kept in the
       run record (*Runs*, run 9).
   * - V2
     - A stop in mid-batch leaves accepted rows unfinished. With 300 rows
       of batch N+1 accepted and no TLAST when N's error sets, ``rid_tready``
       falls, TLAST never arrives, the rows make no views, ``STATUS.IDLE``
       never reads 1, and the reset that needs IDLE is blocked.
     - high
     - The stop bit is dropped from revision 1.
     - None: no stop logic is built.
   * - V3
     - ``OFFSET_ERROR`` has no fixed bound from its R beat: the extractor
       stalls on tags or ``rd_arready``, so a stop could come about 100
       cycles late, or never while AR is held.
     - high
     - As V2.
     - None.
   * - V4
     - The failing batch cannot be found: a byte-line error carries no
       batch, and batches N and N+1 both finish before the driver reacts.
     - high
     - As V2.
     - None.
   * - V5
     - Spare flops fail the own checks: the gated-flop check stops on a flop
       with no clock from ``clk`` or ``ctrl_clk``, and the scan check fails on
       scan flops that no chain reaches, so ``make signoff`` would fail on
       revision 1.
     - high
     - Spare cells carry the prefix ``spare_``. The checks that count flops
       report spare flops as their own figure and still fail on an
       unclocked or off-chain flop without the prefix.
     - ``make check-scripts-fail``: each changed check fails on a planted
       flop without the prefix and passes with it. Their figures on layout
       runs 5, 6 and 8 are unchanged, with 0 spare flops.
   * - V6
     - CI already took 2,083 s against its 20-minute aim before the
       revision's function checks were added.
     - medium
     - The revision's parts run beside the others.
     - ``.ci/run`` with an empty HOME in a clean clone, its time in the
       README.
