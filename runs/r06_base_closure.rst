Base closure: the whole sign-off run on run 5, own checks and the margin for the kit update
===========================================================================================

The base layout is run 5, unchanged. ``make gds`` from an empty build folder
at commit b46ea06 rebuilt it in about nine minutes, and the DEF of every stage
matched run 5's line for line. The whole sign-off run on that rebuild
(``signoff run signoff/gather_engine.toml -j 6 --record``, excerpt in
``runs/signoff_base.txt``) passed 27 checks and failed only ``record``,
under a pending row that asked for the figures to be recorded. The figures
now stand in ``runs/signoff.csv``. The run was made in a fresh clone, where
``lock`` had no locked folder to compare; ``lock`` passed when run again in
the project folder. Bench, coverage, mutants and gate simulation were run
again with the bench of commit 8fea643 and later, and recorded.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, whole run on run 5)
     - Value
   * - Setup slack at SS, func
     - +48.0 ps
   * - Hold slack at FF, func
     - +8.0 ps
   * - Clock skew at the registers, SS
     - 39.7 ps
   * - Mean clock latency, SS (clk, ctrl_clk)
     - 318.4 ps, 319.2 ps
   * - Clock slew
     - 29.1 ps
   * - Static IR drop (VSS)
     - 2.34%
   * - DRC violations (stock markers excluded)
     - 0
   * - Power on the workload, SS
     - 105.4 mW (87.2 mW of it macros)
   * - Throughput at 48 tags, scaled to 64
     - 242, 322.7 rows per 1,000 cycles

Clock tree
----------

The own check read 85.6 ps of skew on clk against sign-off's 39.7 ps. Its
earliest sink was ``u_compactor.offset_landed_error/CLK`` at 195.2 ps, behind
the engine gate and the fine gate ``u_compactor.clockgate$_483``, and its
latest ``u_byte.string_queue[24][39]/CLK`` at 280.9 ps, behind the fine gate
``u_byte.clockgate$_396`` and a BUFx24 below it. Both are register pins, so
the clock gates' own pins did not set the figure. The check had two faults.
It extracted parasitics but never read them back, so the timer saw pin loads
only and every latency came out 70 to 90 ps low, and it set the earliest
arrival under the early derate against the latest under the late derate,
which added about 40 ps of skew. This is also why its greatest insertion of
280.9 ps lay below sign-off's mean of 321 ps.

The check now measures at register and macro clock pins only, takes each
arrival midway between early and late, and reads back the parasitics that it
extracts, with the cut layers' resistance set as sign-off sets it. It also
gives the skew between launch and capture registers of the 214 register pairs
that cross between clk and ctrl_clk. On run 5 it reads:

.. list-table::
   :header-rows: 1

   * - At SS, func
     - Least
     - Mean
     - Greatest
     - Skew
   * - clk
     - 296.9
     - 318.4
     - 342.1
     - 45.2
   * - ctrl_clk
     - 316.9
     - 319.2
     - 322.2
     - 5.3
   * - crossing paths
     -
     -
     -
     - 9.9

The mean and greatest agree with sign-off's to the tenth of a picosecond. The
skew is 5.5 ps above sign-off's because the check counts the view-store macro
``u_reorder.g_bank[1].u_view.u_macro``, the earliest clk sink, which sign-off
leaves out. The latest sink, ``u_reorder.hold_pos[9]/CLK`` at 342.1 ps, is
7.9 ps under the 350 ps limit. The flow's own final SPEF has no via
resistance and reads 2 to 5 ps lower.

Idle power
----------

On the final netlist with the flow's SPEF at SS, idle standard-cell power is
1.859 mW and the workload's 19.896 mW, 9.34% against the 14% limit. The idle
window is 2,996 cycles after both coarse gates have closed, ending at the
bench's next CSR request, and the dump bench checks every cycle that neither
gate opens and nothing moves on any port. More than half of idle power is the
fabric model driving random data on ``rd_rdata`` while ``rd_rvalid`` is low,
through 513 input buffers and 1,861 hold buffers. With that bus held steady
in a one-off run, idle fell to 3.9%. The clock tree above the coarse gates
is 11% of idle power and the ungated flops (mostly ``u_control``) 4.9%.

Four-state reset and the bench
------------------------------

The ``reset_ctrl`` run hung in the four-state simulator because the bench's
STATUS poller could end a read on the reset's own edge, 100 ps before
``ctrl_rst_n`` fell, so it never stopped and starved every later read. The
two-state simulator runs the two processes in the other order. A watcher on
every control output and handshake saw no unknown in this or any other reset
run, so the design was not at fault. The poller now stops on the reset's
epoch, and all 11 runs pass in both simulators. The four-state reset script
holds each reset at its minimum of eight cycles, core first, control first
and both together, on the RTL and the synthesized netlist.

The two surviving mutants of the last draw now fail: row IDs cover the whole
32-bit range in run ``directed`` (bit 29 of a sorted row ID stuck at 0), and
a new phase of run ``backpressure`` fills the line buffer so that the
extractor waits for a grant (its second-line flag inverted). A straddling row
whose second line returns first was added too, but does not catch that
mutant, since the flag only changes while the extractor waits. The draw gives
30 of 30 and 20 of 20 in control logic. A draw of another seed, run once,
leaves six survivors (86.7% and 90%), each needing a test that is not yet
written: merged run heads differing first at row bit 18, a sorter stall that
relies on a sort buffer holding its read data, ``rd_arid`` while
``rd_arvalid`` is low (which the specification leaves free), two finished
batches waiting at the output, and core resets at many cycles while a row is
held at the offset fetcher's output (two mutants).

Four bench tests were then added for that draw. Every run now checks that
the read port's outputs hold their reset values from a core reset until the
first read, run ``directed`` sends rows on both sides of odd multiples of
2^18, run ``backpressure`` holds two finished batches at a stalled output
while the data beats of a third wait, and run ``reset_core`` resets the core
at eight spread times while a stalled output holds rows inside the engine,
checking the traffic after each reset against the model. The eleven runs
together take under 3 s, and coverage stays at 100% of lines and branches.
The counts below come from the sign-off command's mutants check, run with
``--seed 2`` and with the default seed on the bench of commit d6db4ec.

.. list-table::
   :header-rows: 1

   * - Mutant draw
     - Before the tests
     - After the tests
   * - Seed 2, all modules
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
   * - Seed 2, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Default seed, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The three new catches are mutants 10 (bit 18 of the merger's compare),
15 (the reset value of ``rd_arid``) and 23 (bit 1 of the reorder buffer's
count of finished batches). Three survive, and no test is known that
reaches them. Mutant 14 makes the low sort buffer of pair 1 read in every
cycle, but its read data is used only in the cycle after a read, and the
simulation model returns unknown data in every other cycle without a
failure. Mutants 93 and 98 remove the core reset from ``walk_arrive`` and
``row_valid`` in the offset fetcher. Both registers clear within the two
engine-clock edges that every core reset lasts, and the reset sweep does not
catch them. This is a reading of the RTL, not a proof, and the sign-off
command's equivalence analysis did not finish on these three.

Scan
----

The balance rule compares the longest chain with the mean over all 24: 795
flops against 766.2, 3.75% over, inside 5%. The shift simulation through
every chain is unchanged.

Margin for the kit update
-------------------------

The base final layout was timed with the installed extraction rules and with
the rules derived for the kit update (wire capacitance times 1.12 on M1 to
M4 and 1.06 on M5 to M7), by ``make base-old-rc`` and ``make base-new-rc``.

.. list-table::
   :header-rows: 1

   * - Own timing, run 5
     - Installed rules
     - Kit update rules
   * - Setup WNS at SS
     - +36.7 ps
     - +29.2 ps
   * - Hold WNS at FF
     - +8.6 ps
     - +9.3 ps
   * - Failing endpoints, setup and hold
     - 0, 0
     - 0, 0

No endpoint fails with the new RC and the base has no banned instance, so the
repair needs no changed instance and fits the ECO's 4% with room. The base
was not changed for margin. This timing has no clock reconvergence pessimism
removal, which is why it reads 11 ps below sign-off's +48.0 ps.

Worst paths
-----------

Sign-off's setup report lists the five worst paths of each clock at SS. All
five on clk are cell-dominated: the worst has 30 logic levels in
``u_byte``'s head computation, with under 2 ps of wire delay on any stage.
Its clock costs it too. The launching flop hangs 344.9 ps down the tree,
behind a fine gate and two buffers, and the capturing flop 291.9 ps, directly
on its fine gate, so the path loses 53 ps, of which reconvergence pessimism
removal returns 24.6 ps.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Slack
     - Next step
   * - ``u_offset.row[41]``
     - ``u_byte.head[23]``
     - byte fetcher
     - +48.0
     - hang ``u_offset.row`` on an earlier leaf, then split the head sum
   * - ``u_offset.row[43]``
     - ``u_byte.head[24]``
     - byte fetcher
     - +50.0
     - as above
   * - ``u_compactor.walk[124]``
     - ``u_compactor.walk[149]``
     - compactor
     - +51.2
     - precompute the walk carry one cycle ahead
   * - ``u_sorter.steer_key[0][0][1]``
     - ``u_sorter.g_pair[0].u_high.u_macro`` address
     - batch sorter
     - +54.5
     - replicate the steer key for each sort buffer
   * - ``u_offset.row[43]``
     - ``u_byte.head[25]``
     - byte fetcher
     - +55.3
     - as the first

The own timing of the same layout (``build/kit/base_old_rc.log``, no CRPR)
lists the next five: ``u_offset.row[41]`` to ``u_byte.head_valid`` (+44.5),
``u_sorter.u_network.run_1[275]`` to ``run_2[226]`` (+45.0), the sort buffer
address of ``u_low`` (+48.5), ``u_sorter.u_merger.kept[130]`` to
``kept[105]`` (+46.6) and ``u_sorter.u_network.run_2[132]`` to
``out_entry[291]`` (+49.0). The sorting network and merger paths are the
single-cycle loops of the plan's sorter, so they are cell-dominated too;
sizing would be tried there first, since their structure is fixed.

The five worst hold paths at FF all end on scan inputs, where the shift path
runs from one flop's output to the next flop's SI: ``u_sorter.ahead[1][33]``
to ``u_offset.quad_rows[1][97]/SI`` (+8.0 in sign-off, +8.6 own),
``u_sorter.source_select[3]`` to ``u_offset.quad_rows[1][73]/SI`` (+10.8),
``u_offset.line_register[188]`` to ``u_reorder.size_used[2]/SI`` (+10.9),
``u_reorder.spare[1][7]`` to ``spare[1][18]/SI`` (+11.2), and one data path,
``u_byte.capture_data[146]`` to the line buffer's ``wd_in[146]`` (+10.9).
The scan paths are clock-dominated: both flops hang on different fine gates
and the capture clock arrives later. Re-stitching chains by clock leaf would
be tried next; the line-buffer input already has the hold buffers that the
macro pins need.

Not run
-------

The release run of the sign-off command was not made on the base alone,
since the release needs both levels. The own checks' whole set was run on the
final layout as ``make checks`` only after the ECO; the figures above come
from each check's run on run 5 as named.
