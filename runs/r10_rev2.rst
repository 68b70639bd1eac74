Runs 10 and 11: revision 2 in both grades
=========================================

Revision 2 repairs two faults that revision 1 and the 1.2 GHz grade's
revision 0 share, and reads ``ID`` 0x47450102 (*Implementation plan*,
section Revision 2). Both grades are laid out anew from the patched sources
on the late kit update, in the base's die with the base's pins: run 10 at
1.067 GHz (``make gds-rev2``, ``make eco-rev2``) and run 11 at 1.2 GHz
(``make gds-9600``, ``make eco-9600``). The same change times ``scan_en`` in
the shift mode of every level.

The faults on revision 1
------------------------

The bench's new sequences run after the ``backpressure`` and ``reset_core``
runs, since sign-off allows twelve runs. With revision 1's RTL and model and
revision 2's bench (``--only bench``), both runs fail on the faults:

.. code-block:: text

   fail run/test=backpressure: BENCH FAIL: read of line 5119411b80, which no batch in flight needs (cycle 10259, 9622.473 ns)
   fail run/test=reset_core: BENCH FAIL: read of line 0000000180, which no batch in flight needs (cycle 13291, 12466.489 ns)

The first is the fifth batch taken twice behind a full size queue, the
second a batch read from the zero column after a ``COMMIT`` written while the
core alone was in reset. On revision 2's sources the twelve runs pass
(``handover`` 29,534 cycles and ``commit_reset`` 22,944 cycles when run
alone), and so do coverage (3 of 3 items) and mutants (2 of 2) in the
sign-off command.

Shift mode on the frozen levels
-------------------------------

With ``scan_en`` timed as an input of the shift mode, sign-off's timing group
was run again on runs 5 and 6 (``--only timing``, commit aa109e4,
``runs/signoff_timing_shift.txt``). All eight checks passed on both. The
timed endpoints rose from 85,496 to 106,993, the scan enables and the
registers behind clock gates, which the mode had left out. Shift-mode hold at
FF is +8.0 ps on run 5 and +8.2 ps on run 6, the functional mode's worst
path, and the flow's own report on run 5 reads the worst ``scan_en`` path to
a scan enable at +136.9 ps of hold. Both layouts rebuilt byte for byte with
the final flow settings (DEF SHA-1 cd65070d and 8e53f6d2).

Grid of the 1.067 GHz grade
---------------------------

The first layout of run 10 took the base's grid. Its final report read
+16.7 ps of setup and +4.9 ps of hold, and the flow's IR analysis 21.9 mV on
``VDD`` (3.47%) and 16.8 mV on ``VSS`` (2.67%) for 82.1 mW. On the base the
flow's ``VSS`` figure (14.8 mV) had matched sign-off's (2.34%), so the layout
was expected to miss the 2.5% bar. Revision 2 at 1.067 GHz therefore takes
the 1.2 GHz grade's grid inside the block (M5 straps at 5.4 um, SRAM M5
straps at 2.7 um, M8 straps 2.0 um wide at 6.0 um), with the same M9 straps,
supply pins and feed points. The flow then read 1.19% and 0.86%.

Clock tree
----------

With the base's clock settings both grades miss the 350 ps insertion target
in the own clock-tree check. Three other settings were tried, each read at SS
on the ECO stage's database:

.. list-table::
   :header-rows: 1

   * - Clock settings
     - 1.067 GHz, mean and greatest
     - 1.2 GHz, mean and greatest
     - Flow setup and hold, 1.067 / 1.2 GHz
   * - the base's: LVT tree buffers, fine gates ICGx3 RVT, repair free to
       size gates
     - 337.0 and 363.2 ps
     - 348.8 and 362.6 ps
     - +30.2 / +7.4, +28.3 / +6.0
   * - SLVT tree buffers, every gate kept at its size
     - 335.7 and 354.7 ps
     - 335.9 and 351.9 ps
     - +19.2 / +4.4, +13.4 / +2.7
   * - as above, fine gates ICGx5 LVT
     - 305.9 and 323.7 ps
     - 323.1 and 337.3 ps
     - +37.3 / +8.3, +10.9 / +9.3
   * - LVT tree buffers, fine gates ICGx5 LVT kept at their size
     - 338.1 and 361.0 ps
     - 346.5 and 365.8 ps
     - +11.1 / +6.1, +10.4 / +11.3

With the base's settings the trees come out one level deeper than the
base's (path depth 9 to 10 against 8 to 10), and setup repair sizes about 250
fine gates back from ICGx3 to x1 to delay the registers behind them. The
latest register at 1.067 GHz, ``u_compactor.landing_slot[41][3]``, sits
behind such a gate at 45.2 ps. Only the SLVT tree buffers brought the greatest
insertion within 350 ps, and the own Vt check failed on them (652 SLVT
registers, gates or clock buffers), because the specification keeps clock
buffers off SLVT. With LVT buffers the larger fine gates gave nothing and
cost setup. The layouts therefore keep the base's clock settings, and the
target stays open in ``signoff/pending`` with the figures of the first row.
A tree with fewer levels, from the tree builder's clustering or the coarse
gates' place, was not tried here. Runs 12 and 13 take these placements with
revision 2's clock-tree settings, which meet the target
(``runs/r12_clock.rst``).

The ECO stage met two faults of its own on these layouts, both fixed in
``flow/eco.tcl``: an output port among the hold ends (``rd_araddr[5]`` at
+5.0 ps) stopped it, since the delay buffer was placed at an instance pin,
and a repeater could not be inserted ahead of a load held at its size. The
base's ECO, which meets neither case, rebuilt to run 6's DEF.

Final layouts
-------------

Both layouts keep the base's clock settings. Rebuilt from the committed files
after the trials, they gave the figures of the first row above again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10, 1.067 GHz
     - Run 11, 1.2 GHz
   * - Synthesized cells
     - 62,227
     - 63,533
   * - Placement: setup, TNS, hold
     - -45.0 ps, -1.06 ns, +1.3 ps
     - -24.3 ps, -0.05 ns, -0.5 ps
   * - Clock buffers, path depth
     - 666, 9 to 10
     - 702, 9 to 10
   * - ``rd_`` port registers' insertion, fabric lag
     - 322.9 ps, 27.1 ps
     - 328.5 ps, 21.5 ps
   * - ECO stage's report: setup, hold (no via resistance)
     - +30.2 ps, +7.4 ps
     - +28.3 ps, +6.0 ps
   * - Shift mode in the flow: hold
     - +7.4 ps
     - +6.0 ps
   * - Flow IR, ``VDD`` and ``VSS``
     - 1.19%, 0.86%
     - 1.30%, 0.84%
   * - ECO stage
     - one repeater at ``scan_en_2_1_buffer/A`` (360.5 ps of slew)
     - no change

Sign-off
--------

The whole sign-off runs of both configurations, with their figures recorded,
went on the layouts of commit 64a9880, six jobs each, side by side
(``runs/signoff_rev2.txt``, ``runs/signoff_9600_rev2.txt``). Both gave
SIGNOFF PASS with 30 checks passed, ``frozen`` holding ports, pins and
outline to run 5, and ``rebuilt`` the committed views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10, 1.067 GHz
     - Run 11, 1.2 GHz
   * - Setup at SS, hold at FF
     - +40.7 ps, +6.9 ps
     - +33.6 ps, +7.0 ps
   * - Clock skew, mean ``clk`` arrival at SS
     - 46.0 ps, 340.7 ps
     - 29.5 ps, 351.0 ps
   * - IR drop, worse rail
     - 1.08% (6.8 mV)
     - 1.21% (7.6 mV)
   * - Power on the workload at SS
     - 106.0 mW
     - 119.5 mW
   * - Timed endpoints
     - 106,934
     - 106,934
   * - Mutants, all and control
     - 100%, 100%
     - 100%, 100%

The own checks (``runs/checks_rev2.txt``, ``runs/checks_9600_rev2.txt``)
pass on both but the clock tree's insertion bar: idle power 9.26% and 10.24%
of the workload's, SLVT 3.74% and 7.75%, gated flops 98.74%, 24 chains with
the longest 3.75% over the mean and shift simulation passing, and the
four-state reset passing on revision 2's RTL and each netlist.
