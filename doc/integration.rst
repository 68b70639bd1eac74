Integration notes
=================

``gather_engine`` is delivered as one hard block of 291.11 x 209.25 um in
ASAP7. It holds about 78,000 standard cells besides fill and taps and the
engine's 14 SRAM macros, runs on ``clk`` at 1.067 GHz and on ``ctrl_clk`` at
half that rate, and occupies every metal layer from M1 to M9 over its whole
area. Its function, ports and registers are specified in *Interface*, and
its floorplan, clocking and port budgets in *Implementation plan*. A second
grade of the same RTL, ``gather_engine_9600``, runs ``clk`` at 1.2 GHz for
LPDDR5X-9600 in the same outline with the same pins. These notes describe
the 1.067 GHz grade, and section The 1.2 GHz grade gives what differs. Both
grades are revision 2 (section Revision 2).

Figures name the run that made them. Layout run 5 is the base layout of
revision 0, and run 6 is the ECO of the late kit update on it. ``base`` is
the whole sign-off run on run 5 (*Runs*, base closure), ``eco`` the whole
sign-off run of the ECO configuration with the kit update's extraction
rules, ``full3`` the earlier whole run on layout run 4, and ``check6`` the
sign-off checks repeated on run 5 after its power grid change. Runs 10 and
11 are revision 2 at 1.067 and 1.2 GHz, and ``rev2`` and ``rev2_9600`` their
whole sign-off runs. Port budgets, resets, programming and the hand-off
files are the same on every layout. Figures that rest on the SRAMs'
typical-only timing and power views are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mean insertion at SS (``base``)
     - Mean insertion at SS (``eco``)
   * - ``clk``
     - north edge, M5
     - 937 ps
     - 318.4 ps
     - 323.0 ps
   * - ``ctrl_clk``
     - west edge, M4
     - 1,874 ps
     - 319.2 ps
     - 321.0 ps

Both clocks come from one PLL, and every rising edge of ``ctrl_clk`` must
coincide with every other rising edge of ``clk`` at the block's pins
(*Interface*, section Clocks and resets). Paths between the two domains
carry no synchronizer and are timed as synchronous. They were closed with
the two pins aligned, so skew that the chip adds between the pins must be
timed at the top with the models.

``clk`` shares its root with the fabric's side of the read port, whose
insertion delay is 350 ps. The block's tree is shorter. On run 5 the 684
registers of the ``rd_`` port see ``clk`` 304.5 ps after the pin, so the
fabric launches R data 45.5 ps later than a budget counted from those
registers assumes, and samples AR 45.5 ps later too. The constraints add
this fabric lag to the maximum delay of the ``rd_`` inputs and take it off
the minimum delay of the ``rd_`` outputs (*Implementation plan*, section
Port budgets).

The budgets take the block's ``clk`` pin as the point from which the
fabric's 350 ps count. Latency that the chip adds ahead of the block's pin
and not ahead of the fabric moves the ``rd_`` margins by the same amount.
Setup on the R inputs and hold on the AR outputs gain it, and hold on the R
inputs and setup on the AR outputs lose it. The timing models carry the
block's clock tree delay, so the top can time this directly.

Port timing
-----------

Every port delay counts from the mean clock arrival at the block's
registers. In the written constraints it refers to the clock pin of the
register nearest that mean. The constraints drive every input with a
BUFx2_ASAP7_75t_R and load every output with 5 fF. The outside shares are
those of *Implementation plan*, section Port budgets. With run 5's fabric
lag, the constraints of the hand-off read as follows (ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``rd_``
     - north, M5
     - ``clk``
     - 465.5 and 0
     - 420 and -45.5
   * - ``rid_``
     - west, M4
     - ``clk``
     - 330 and 0
     - 330 and 0
   * - ``out_``
     - east, M4
     - ``clk``
     - 375 and 0
     - 375 and 0
   * - ``csr_``
     - west, M4
     - ``ctrl_clk``
     - 940 and 0
     - 940 and 0
   * - ``scan_in``, ``scan_out``
     - south, M5
     - ``clk``
     - 375 and 0
     - 375 and 0

In the functional mode ``scan_en`` is held at 0. The resets are asynchronous
and have no budget. Inside the block each reset pin reaches its
synchronizer within 937 ps, and no hold check applies to it.

The port registers of ``clk`` lie within 18.4 ps of their mean arrival at
SS, and those of ``ctrl_clk`` within 3.7 ps (``full3``). The tightest port
paths of run 5 (``check6``) are listed below. They rest partly on the SRAM
timing views and are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Slack (ps)
     - Path
   * - Output setup
     - SS
     - 140.8
     - ``u_core_reset`` to ``rd_rready``
   * - Input hold
     - SS
     - 35.0
     - ``rd_rid[1]`` to the R capture register
   * - Output hold
     - FF
     - 32.5
     - AR address register to ``rd_araddr[38]``

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Clock
     - Minimum length
   * - ``rst_n``
     - north edge, M5
     - ``clk``
     - 8 cycles (7.5 ns)
   * - ``ctrl_rst_n``
     - west edge, M4
     - ``ctrl_clk``
     - 8 cycles (15.0 ns)

Both resets are active low and asynchronous at the pins, and each acts only
while its clock runs. Each reaches the logic on the third rising edge of its
clock after it falls and releases it after the fourth rising edge after it
rises. The first transfer completes at the sixth edge after the reset rises
(*Interface*, section Resets). At power-up both are asserted together and
released in either order once each has lasted its minimum length.

``rst_n`` drops every read in flight. With the fabric running it may be
asserted only after software has written 0 to ``CONTROL.ENABLE`` and read
``STATUS.IDLE`` as 1, or together with the fabric's own reset. ``rst_n``
alone clears the current column to 0 and keeps the pending column and
``CONTROL.ENABLE``. A ``COMMIT`` that reaches the core during the reset takes
effect as the core leaves it. ``ctrl_rst_n`` alone clears ``CONTROL``,
``IRQ_ENABLE`` and the pending column, and batches in flight finish.

Programming
-----------

The registers are listed in *Interface*, section Registers. Software
programs the engine as follows.

#. Read ``ID``, whose bits 31:8 read 0x474501 and bits 7:0 the revision
   (2), and ``CAPABILITY`` (48 tags, 128 line-buffer lines, batches of up to
   1,024 row IDs).
#. Write the 64-byte aligned bases of the offsets buffer and the data buffer
   to ``OFFSET_BASE_LO``, ``OFFSET_BASE_HI``, ``DATA_BASE_LO`` and
   ``DATA_BASE_HI``, then write 1 to ``COMMIT``. The column applies to a
   batch whose first beat is accepted from the second ``clk`` edge after the
   ``ctrl_clk`` edge at which the commit's ``csr_bvalid`` rises. This step
   can be taken while ``rst_n`` is still low, and ``COMMIT`` must be written
   again after every core reset before batches are sent.
#. Set the wanted bits of ``IRQ_ENABLE``, then write 1 to
   ``CONTROL.ENABLE``.
#. Send batches on ``rid_`` and take views and data on ``out_``. Each batch
   sets ``STATUS.BATCH_DONE`` when its last view beat is accepted. Writing 1
   clears it.
#. A new column can be written and committed at any time. Each batch keeps
   the column that it started with.
#. To stop, end the last batch with TLAST, write 0 to ``CONTROL.ENABLE``
   and wait for ``STATUS.IDLE``. A batch without TLAST never leaves the
   engine.

``READ_ERROR``, ``OFFSET_ERROR`` and ``FRAME_ERROR`` report faults of the
fabric, the column and the row-ID stream, with the outcomes given in
*Interface*, section Function.

Scan
----

In the shift mode both clocks run at 10 ns with aligned edges. ``scan_en``
is an input of that mode with 40% of the period outside the block, like the
other ports, and is timed for setup and hold at SS and FF. While it is 1 the
chains shift and the clock gates pass the clock. Every flop is on a chain
except the synchronizer stages. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]`` and stays in one clock domain. Each scan flop passes its
inverted output to the next, so a chain of odd length returns the complement
of what was shifted in. The lengths below are the chain trace of the
floorplan check on run 12, revision 2 at 1.067 GHz, and the scan shift
simulation passed a pattern through every chain of it. Each layout's chains
are stitched on its own netlist, so the other layouts differ in which chains
hold 794 flops (*Runs*).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` gives
   * - 0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20
     - ``clk``
     - 794
     - the input
   * - 1, 3, 5, 7, 9, 11, 13, 15, 17, 19, 21, 22
     - ``clk``
     - 795
     - the complement
   * - 23
     - ``ctrl_clk``
     - 117
     - the complement

The chains hold 18,391 flops. A full load takes 795 shift cycles, 7.95 us
at 10 ns.

Supplies and power
------------------

The supply pins are the grid's M9 straps, 27 for ``VDD`` and 27 for
``VSS``, each 1.6 um wide and running from y = 2.151 um to 207.099 um.
``VSS`` straps start at x = 3.36 um and ``VDD`` straps at x = 5.96 um, each
net at a pitch of 10.8 um. The grid has no other pins and no ring.

The static IR-drop analysis feeds the grid from the chip's bumps, each a 16
um pad over the block, on a 50 um pitch for each rail. ``VDD`` bumps stand
at (25 + 50i, 25 + 50j) um and ``VSS`` bumps at (50i, 50j) um from the
block's lower left corner, which gives 24 ``VDD`` and 30 ``VSS`` bumps. Each
bump feeds every strap of its net under its pad at three points, at the
pad's centre and at its lower and upper edges. ``make feed-points`` prints
the 120 ``VDD`` and 108 ``VSS`` points, which the sign-off configuration
lists as its power sources. The chip must place its bumps the same way, or
the drop below no longer holds.

.. list-table::
   :header-rows: 1

   * - Run
     - ``VDD``
     - ``VSS``
     - Limit
   * - ``full3`` (run 4)
     - 1.52%
     - 1.87%
     - 2.5%
   * - ``check6`` (run 5, via stacks of four rows)
     - 1.84%
     - 2.34% (14.8 mV)
     - 2.5%
   * - ``eco`` (run 6, the kit update's RC)
     - 1.86%
     - 2.35% (14.8 mV)
     - 2.5%
   * - ``rev2`` (run 12, the 1.2 GHz grade's grid), worse rail
     - 1.08% (6.8 mV)
     -
     - 2.5%

The drop is taken with ideal supplies at the bump points and rests on the
SRAM power figures, so it is an estimate. The drop of the chip's own
network to the bumps adds to it. On run 5 only 0.16% of the 2.5% is left
for that, and on run 12 1.42%.

For the IR analysis each fakeram_256x128 dissipates 3.5 mW and each
fakeram7_64x256 3.0 mW, 47.0 mW for the 14 macros, as the specification's
limits state. The power check of ``full3`` computed each macro's power from
its typical-only Liberty view, with the activity of the bench's sustained
workload at SS in the functional mode. These figures are estimates.

.. list-table::
   :header-rows: 1

   * - Macros
     - Cell
     - Count
     - Stated for IR, each (mW)
     - Workload, each (mW)
   * - Sort buffers
     - fakeram_256x128
     - 6
     - 3.5
     - 2.95 to 2.97
   * - View store
     - fakeram_256x128
     - 4
     - 3.5
     - 2.73 to 2.74
   * - Line buffer
     - fakeram7_64x256
     - 4
     - 3.0
     - 2.77 to 2.99
   * - All
     -
     - 14
     - 47.0 in all
     - 40.2 in all

Of each workload figure, 0.13 mW is leakage. The block's total on the
workload is 105.4 mW (``full3`` and ``base``) and 105.8 mW on the ECO
(``eco``). The standard cells take 18.1 mW of it
(clock 8.0, sequential 4.9, combinational 5.2, leakage included). The
macros are counted at 87.2 mW, the stated 47.0 mW added to the 40.2 mW of
their Liberty power.

Views
-----

``make handoff-rev2`` builds revision 2's views at 1.067 GHz into
``build/rev2/handoff`` from its ECO stage's database (``build/rev2/eco``),
and ``make views-rev2`` copies the abstract and the three timing models into
``views/rev2/``. ``make handoff`` and ``make views`` do the same for the
kit update's ECO build of revision 0 (``build/eco``, ``views/``). The make variable ``HANDOFF_DB`` names another
database, and ``HANDOFF_RULES`` other extraction rules. The committed views
are compared with a fresh build by the sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``gather_engine.gds``
     - Layout, kit cells merged
     - The ECO stage's GDS, copied
   * - ``gather_engine.v``
     - Netlist without supplies, taps, fill and decaps
     - The layout tool's netlist writer
   * - ``gather_engine_pg.v``
     - Netlist of every cell, supply pins connected
     - The same, with supplies
   * - ``gather_engine.lef``
     - Abstract: outline, signal pins, ``VDD`` and ``VSS`` on the M9 straps,
       every layer from M1 to M9 blocked over the die
     - The layout tool's abstract writer
   * - ``gather_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
     - One layout session a corner, the functional mode
   * - ``gather_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Extracted parasitics
     - Extraction in each model's session
   * - ``gather_engine.sdc``, ``gather_engine_shift.sdc``
     - Constraints of the functional and the shift mode, every figure a
       number
     - The timer's constraint writer

Each timing model is written in a session with one corner loaded. With
several loaded, every model would take the slow corner's clock-to-output.
Each session extracts the layout with the extraction rules of the late kit
update and the flow's via resistance, reads the result back, and applies the
functional constraints with ``scan_en`` held at 0. The board's driving cell
is left out of these constraints, so that no arc counts a driver that the
chip does not have. With the present layout tool the models come out the
same either way. The kit has one set of extraction rules, so the three
parasitic files hold the same wire model and differ only in the last digit
of a few coupling values. Two builds from one database give identical
files.

The written constraints are those of the two sign-off modes, driving cell
included. Each port delay refers to a register clock pin of the netlist, so
they are read together with ``gather_engine.v`` and a parasitic file. They
need none of the project's scripts.

The 1.2 GHz grade
-----------------

``gather_engine_9600`` is the same RTL built for the fabric clock of
LPDDR5X-9600, with its own synthesis and layout on the kit as the late kit
update left it (revision 2, layout run 13). Its last repairs are made by the
ECO stage on its routed database, and its views come from that database. The outline, the pins with their edges and
layers, the supply pins, the bump feed points, the resets, the registers and
the programming sequence are those of the 1.067 GHz grade. ``ID`` and
``CAPABILITY`` read the same in both grades, so software cannot tell them
apart by their registers.

Clocks and ports
~~~~~~~~~~~~~~~~

``clk`` has a period of 833 ps and ``ctrl_clk`` of 1,666 ps, still from one
PLL with every ``ctrl_clk`` edge on every other ``clk`` edge. Scan shift
stays at 10 ns. The fabric's side of the read port keeps its insertion delay
of 350 ps, and the constraints add the lag of the grade's tree to the
``rd_`` ports as in the 1.067 GHz grade.

On run 13 the mean insertion at SS is 303.7 ps for ``clk`` and 301.4 ps for
``ctrl_clk``, and the greatest 322.8 ps for ``clk`` (own clock-tree check on
the ECO stage's database). The 682 registers of the ``rd_`` port see ``clk``
285.5 ps after the pin in the flow's estimate, so the fabric lag is 64.5 ps,
and the written constraints carry 438.5 ps on the ``rd_`` inputs.

Each port keeps the share of its cycle that the 1.067 GHz grade gives the
block across the interface (*Implementation plan*, section Port budgets of
the grade). The written constraints read as follows (ps), where ``lag`` is
350 ps less the mean insertion at the ``rd_`` port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``rd_``
     - ``clk``
     - 374 + ``lag`` and 0
     - 374 and -``lag``
   * - ``rid_``
     - ``clk``
     - 294 and 0
     - 294 and 0
   * - ``out_``
     - ``clk``
     - 334 and 0
     - 334 and 0
   * - ``csr_``
     - ``ctrl_clk``
     - 836 and 0
     - 836 and 0
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 334 and 0
     - 334 and 0

Each reset pin is constrained to reach its synchronizer within 833 ps. The minimum reset
length stays eight cycles of each clock, 6.7 ns for ``rst_n`` and 13.3 ns
for ``ctrl_rst_n``. The grade's 24 scan chains are stitched on its netlist,
so their lengths come from the chain trace of its layout.

Supplies and power
~~~~~~~~~~~~~~~~~~

The M9 straps, and with them the supply pins and the bump feed points, are
those of the 1.067 GHz grade, and the chip must place its bumps as for that
grade. Inside the block the grid is stronger, because the faster clock raises
the drop: the core's M5 straps run at a pitch of 5.4 um instead of 10.8 um,
the SRAMs' M5 straps at 2.7 um instead of 5.4 um, and the M8 straps are
2.0 um wide at a 6.0 um pitch instead of 1.6 um at 10.8 um.

For the IR analysis each fakeram_256x128 dissipates 3.94 mW and each
fakeram7_64x256 3.38 mW, 52.9 mW for the 14 macros, which are the
1.067 GHz figures scaled with the clock. Scaled from the ECO layout in the
same way, the block is estimated at about 118.7 mW on the workload
(*Implementation plan*, section IR budget). These are estimates, and the analysis takes
ideal supplies at the bump points as in the 1.067 GHz grade.

On run 13 the whole sign-off run of the grade reads 1.21% (7.6 mV) on the
worse rail for 120.2 mW, which leaves 1.29% of the 2.5% for the chip's own
network to the bumps. With the 1.067 GHz grade's
grid, run 7 had read 1.78% and 2.64%, the worst at the east SRAM of the view
bank (*Runs*, runs 7 and 8).

On run 13 the block takes 120.2 mW on the workload at SS (sign-off power,
with the stated SRAM figures). Its standard cells take 24.2 mW on the
workload and 2.6 mW idle (10.59%, own idle-power check).

Views
~~~~~

``make handoff-9600`` builds the grade's views into ``build/9600/handoff``
from its ECO stage's database (``build/9600/eco``), with the extraction rules of
the late kit update, and ``make views-9600`` copies the abstract and the
three timing models into ``views/9600/``. The files and their contents are
those listed in section Views. The written constraints carry the grade's
periods, port delays and fabric lag, and the timing models hold the grade's
clock tree delay.

Revision 2
----------

Both grades are delivered as revision 2: layout run 12 at 1.067 GHz
(``gather_engine_rev2``, views in ``views/rev2/``) and layout run 13 at
1.2 GHz (``gather_engine_9600``, views in ``views/9600/``). Each has the
outline, pins, supply pins and bump feed points of the base, so that either
drops into the same place on the chip. For software revision 2 differs from
revision 0 as follows (*Interface*, sections Registers, Resets and
Revisions):

- ``ID`` reads 0x47450102.
- A write of 1s to ``STATUS`` bits 4:1 clears them at one ``clk`` edge, one
  cycle after ``csr_bvalid`` rises, and an event at that edge or any other
  sets its bit. A driver may clear ``BATCH_DONE`` while batches run.
- A ``COMMIT`` whose ``csr_bvalid`` rises from the first ``clk`` edge after
  ``rst_n`` falls until the core leaves reset takes effect as the core leaves
  reset, and a control reset drops such a held ``COMMIT`` (*Interface*,
  sections Registers and Resets). A core reset still clears the current
  column, so ``COMMIT`` must be written again after every core reset, during
  it or after it, before batches are sent.
- Every batch is processed once. Revision 0 and revision 1 could take a
  sorted batch twice while four earlier batches waited at the output, and
  then read lines that no batch held.

Both layouts have the 1.2 GHz grade's grid inside the block (section The
1.2 GHz grade, Supplies and power). They carry no spare cells. Their clock
trees stay within the 350 ps of insertion at SS that the fabric's side of the
root is matched to. Their scan chains are stitched on their own netlists, so
the lengths come from the chain trace of each layout (*Runs*, runs 12 and
13).

Known limits
------------

- The SRAMs have typical timing and power views only. Every figure and model
  arc through a macro rests on them and is an estimate, with the macros'
  delays derated by 10% in every mode.
- The kit has no drawn layout for the SRAMs. The GDS holds each macro as its
  LEF outline and pins.
- The timing models are of the functional mode alone. Shift-mode timing at
  the top needs the netlist, a parasitic file and
  ``gather_engine_shift.sdc``.
- The abstract blocks every layer over the die, so the chip routes nothing
  across the block and reaches its supplies only from above M9.
- On run 5 the block's IR drop leaves 0.16% of the rail's 2.5% for the
  chip's own network.
- Idle standard-cell power is 9.34% of the workload's on run 5 (own
  check, SS). More than half of it is the ``rd_rdata`` input buffers
  following the fabric's R data while ``rd_rvalid`` is low, so a fabric that
  holds R data steady between beats lowers it.
