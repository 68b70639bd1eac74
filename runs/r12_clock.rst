Runs 12 and 13: revision 2's clock trees within 350 ps
=======================================================

Runs 10 and 11 laid out revision 2 with the base's clock settings, and the own
clock-tree check read 363.2 ps (1.067 GHz) and 362.6 ps (1.2 GHz) of greatest
``clk`` insertion at SS against 350 ps. Runs 12 (1.067 GHz, ``make gds-rev2``,
``make eco-rev2``) and 13 (1.2 GHz, ``make gds-9600``, ``make eco-9600``) take
the same synthesized netlists and placements and change only the clock-tree
stage (commit a295d59): BUFx24 among the tree's buffers, fine gates as ICGx3
in LVT, and every clock gate kept at the size that the tree builder gave it
through the repairs. The base keeps its settings and rebuilt to run 5's DEF
(cd65070d) and the ECO to run 6's (8e53f6d2).

The cause
---------

The tree balances every register to the latest branch, so the insertion
delay is that branch's. On both placements the latest was the sort gate's.
The gate sits at the centroid of its 3,485 sinks, at the west edge, 234 um
from the ``clk`` pin at the middle of the north edge, while the engine gate
sits under the pin, about 85 um from it. Clock arrival at SS on the
placement estimates of the clock-tree stage, base settings:

.. list-table::
   :header-rows: 1

   * - Layout
     - Sort gate, CLK and GCLK
     - Engine gate, CLK and GCLK
     - Fine gates (3,062): mean delay
   * - 1.067 GHz, base settings
     - 148.8 and 177.9 ps
     - 76.5 and 103.1 ps
     - 37.9 ps (ICGx3 in RVT)
   * - 1.2 GHz, base settings
     - 160.0 and 192.0 ps
     - 84.1 and 110.8 ps
     - 37.6 ps
   * - run 12
     - 131.7 and 166.3 ps
     - 82.6 and 106.4 ps
     - 29.5 ps (ICGx3 in LVT)
   * - run 13
     - 121.2 and 155.2 ps
     - 78.2 and 102.3 ps
     - 29.1 ps

A register behind the sort gate saw ten stages of 27 to 35 ps each: the root
buffer, three trunk buffers, the gate, four buffers and a fine gate. The
base's trees had the same sort trunk with one buffer fewer below the gate.
Counted by stages from the pin (b a buffer, G a clock gate), the largest
populations were:

.. list-table::
   :header-rows: 1

   * - Layout
     - Engine branch
     - Sort branch
   * - run 5 (base)
     - bbGbbbbbG, 11,685 registers
     - bbbbGbbbG, 3,099
   * - 1.067 GHz, base settings
     - bbGbbbbbG, 12,699
     - bbbbGbbbbG, 2,899
   * - 1.2 GHz, base settings
     - bbGbbbbbG, 12,674
     - bbbbGbbbbG, 2,985
   * - run 12
     - bbGbbbbG, 12,846
     - bbbGbbbG, 3,143
   * - run 13
     - bbGbbbbG, 12,721
     - bbbGbbbbG, 3,038

Trials
------

Each trial ran the clock-tree stage (``flow/cts.tcl`` with one setting
changed) on the placement of the grade, four threads. The figures are the
registers' and macros' ``clk`` arrival at SS on placement estimates, taken
midway between early and late as the own check takes them: after the tree
builder, and at the end of the stage (SRAM branches, the ``ctrl_clk`` delay,
setup and hold repair), with the stage's last setup slack. The own check on
the routed and extracted layouts has read 8 to 18 ps above the stage's end.

.. list-table:: 1.067 GHz placement (ps)
   :header-rows: 1

   * - Setting
     - Depth
     - Tree: mean, greatest
     - End of stage: mean, greatest
     - Setup
   * - base settings
     - 9 - 10
     - 324.4, 341.9
     - 326.5, 344.9
     - +25.7
   * - ``-distance_between_buffers 100``
     - 9 - 11
     - 335.2, 355.4
     - 337.1, 360.2
     - +37.0
   * - coarse gates fixed at the die centre before the tree
     - 9 - 11
     - 327.3, 346.9
     - 328.9, 348.3
     - +7.8
   * - ``-sink_clustering_size 32``
     - 9 - 11
     - 335.2, 354.6
     - 337.0, 362.7
     - +4.5
   * - ``-sink_clustering_size 48``
     - 9 - 11
     - 337.6, 356.3
     - 339.7, 358.2
     - +14.2
   * - BUFx24 among the tree's buffers
     - 8 - 10
     - 311.2, 328.2
     - 313.3, 330.5
     - +19.3
   * - fine gates ICGx3 in LVT, gates kept through repair
     - 9 - 11
     - 314.8, 334.7
     - 317.1, 337.3
     - +9.9
   * - BUFx24, fine gates ICGx3 in LVT, gates kept through repair (run 12)
     - 7 - 9
     - 302.7, 323.6
     - 305.1, 326.0
     - +28.3
   * - as above, fine gates kept before the tree too
     - 9 - 11
     - 323.1, 339.1
     - 325.0, 346.7
     - +29.0

.. list-table:: 1.2 GHz placement (ps)
   :header-rows: 1

   * - Setting
     - Depth
     - Tree: mean, greatest
     - End of stage: mean, greatest
     - Setup
   * - base settings
     - 9 - 10
     - 334.8, 349.3
     - 337.0, 355.3
     - +28.6
   * - ``-distance_between_buffers 100``
     - 8 - 10
     - 312.9, 331.3
     - 315.2, 333.8
     - +26.2
   * - ``-distance_between_buffers 150``
     - 9 - 10
     - 334.8, 349.3
     - 337.0, 355.3
     - +28.6
   * - ``-sink_clustering_size 32``
     - 8 - 10
     - 312.7, 329.4
     - 315.2, 331.9
     - +25.5
   * - both of the above at 100 and 32
     - 9 - 11
     - 329.7, 344.5
     - 331.9, 353.8
     - +27.5
   * - BUFx24 among the tree's buffers
     - 8 - 10
     - 328.7, 340.8
     - 331.2, 344.0
     - +30.1
   * - fine gates ICGx3 in LVT, gates kept through repair
     - 8 - 9
     - 299.3, 318.3
     - 301.7, 323.6
     - +31.0
   * - BUFx24, fine gates ICGx3 in LVT, gates kept through repair (run 13)
     - 7 - 9
     - 291.5, 309.8
     - 294.0, 312.6
     - +22.1
   * - as above, fine gates kept before the tree too
     - 8 - 10
     - 315.7, 330.1
     - 318.0, 332.4
     - +7.6

The tree builder's clustering and buffer distance moved the mean after the
tree by -22 to +13 ps, with opposite signs on the two placements, so neither
is used. The sort gate fixed 34 um or 64 um nearer the pin read 326.1 and
320.3 ps of mean after the tree on the 1.067 GHz placement, and the stage
then stopped at its placement check, because the fixed gate overlapped a
cell. Two settings acted on both placements: BUFx24 for the long trunks and
the upper levels, and fine gates in LVT, whose delay is 8 ps shorter on each
of the 3,062 branches. Together they took the trees to 7 to 9 stages. With
the fine gates held before the tree, every one stayed ICGx3 and the tree took
42% more clock wire on the 1.067 GHz placement (55,761 against 39,139 um). Kept
from the repairs only, the tree builder's sizes stand (2,876 and 2,996 gates
of ICGx3 in LVT, 207 and 87 of ICGx1 in RVT), and setup repair no longer
sizes gates down to delay their registers, which had put run 10's latest
register 45.2 ps behind such a gate.

Final layouts
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12, 1.067 GHz
     - Run 13, 1.2 GHz
   * - Clock buffers, path depth
     - 508, 7 to 9
     - 556, 7 to 9
   * - ``rd_`` port registers' insertion, fabric lag
     - 301.6 ps, 48.4 ps
     - 285.5 ps, 64.5 ps
   * - Flow's final report: setup, hold (no via resistance)
     - +15.2 ps, +3.4 ps
     - +28.4 ps, +7.3 ps
   * - ECO stage
     - a repeater for ``scan_en_root_buffer`` and 64 delay buffers at ends
       under 12 ps of hold (65 instances, 0.08%); +15.2 ps, +7.7 ps
     - a repeater for ``scan_en_root_buffer``; +28.4 ps, +7.3 ps
   * - Flow IR, ``VDD`` and ``VSS``
     - 1.26%, 0.88%
     - 1.45%, 0.99%
   * - Router's DRC violations
     - 0
     - 0

Hold at sign-off
----------------

The first layout of run 12 took the ECO stage with its margin of 5 ps, as
the other levels do, and the stage read +4.8 ps of hold after adding two
delay buffers. Sign-off's slack check (``--only slack,electrical``) failed it
at FF on four ends, in both modes:

.. code-block:: text

   fail hold/func/FF: -0.001902 ns (at least 0), u_reorder.stored[574]$_SDFFE_PP0P_/QN to u_offset.line_register[28]$_DFFE_PP_/SI; 4 of 42034 endpoints miss, by 0.004472 ns in all

The stage read these ends at +7.0 ps (``u_offset.line_register[28]/SI``),
+4.8 and +6.0 ps (``u_byte.capture_tag[3]`` and ``[2]`` from ``rd_rid``).
Launch and capture hang on different branches of the engine gate's tree,
and sign-off's clock arrivals there differ from the stage's by up to 8.9 ps.
Giving the cut layers their via resistance before the stage's extraction, as
the own clock-tree check does, changed none of the three figures. The ECO
stage's margin is therefore the grade's setting (commit e410a3f): 12 ps on
revision 2 at 1.067 GHz, where 68 ends lay under it, every one with 132 ps
of setup or more, and 5 ps elsewhere. The 1.2 GHz grade's slack check passed
with 5 ps, and its stage had 19 ends under 12 ps. Rebuilt with the new
margin, run 12 took 64 delay buffers, and sign-off's slack and electrical
checks passed, +23.1 ps of setup at SS and +3.4 ps of hold at FF.

Own checks
----------

``make checks-rev2`` and ``make checks-9600`` on the ECO stage's databases
(``runs/checks_rev2.txt``, ``runs/checks_9600_rev2.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Run 12
     - Run 13
   * - ``clk`` insertion: least, mean, greatest
     - 296.8, 314.7, 333.9 ps
     - 279.3, 303.7, 322.8 ps
   * - ``clk`` skew; ``ctrl_clk`` skew; crossing paths
     - 37.2; 3.5; 15.1 ps
     - 43.5; 2.8; 15.8 ps
   * - SLVT share
     - 1.99%
     - 11.91%
   * - Idle against workload standard-cell power
     - 8.50% (1.720 against 20.243 mW)
     - 10.59% (2.563 against 24.188 mW)
   * - Gated flops
     - 98.74%
     - 98.74%

Both pass every own check, the clock tree's in both modes, with the 24 scan
chains of runs 10 and 11 (their placements are unchanged) and the shift
simulation passing. The SLVT share of run 13 is 11.91% against 7.75% on
run 11, within the 28% allowed; where the repairs put the new SLVT cells was
not examined.

Sign-off
--------

The whole sign-off runs with their figures recorded went from clean clones
on the build folder, six jobs each: run 13 at commit 0929c78
(``runs/signoff_9600_rev2.txt``) and run 12, after its hold fix, at commit
dd79fd7 (``runs/signoff_rev2.txt``), partly side by side. Both gave SIGNOFF
PASS with 30 checks passed, ``frozen`` holding ports, pins, pin order and
outline to run 5, and ``rebuilt`` the committed views. With the flow of
dd79fd7 the 1.2 GHz grade rebuilt to the DEF that its run read (SHA-1
d0a707cb), and the base and the ECO to runs 5 and 6 (cd65070d, 8e53f6d2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12, 1.067 GHz
     - Run 13, 1.2 GHz
   * - Setup at SS, hold at FF
     - +23.1 ps, +3.4 ps
     - +39.1 ps, +5.6 ps
   * - Clock skew, mean ``clk`` arrival at SS
     - 41.7 ps, 318.7 ps
     - 34.0 ps, 305.8 ps
   * - IR drop, worse rail
     - 1.08% (6.8 mV, ``VSS``)
     - 1.21% (7.6 mV, ``VSS``)
   * - Power on the workload at SS
     - 105.8 mW
     - 120.2 mW
   * - Timed endpoints
     - 106,934
     - 106,934
   * - Mutants, all and control
     - 100%, 100%
     - 100%, 100%

Run 12's setup fell from +40.7 ps on run 10 to +23.1 ps. Its worst path is
the 30-level path from ``u_offset.row[40]`` to ``u_byte.head[23]``, whose
launching register sits behind a fine gate that the tree builder left as
ICGx1 in RVT and sees the clock at 354.9 ps (late, derated) against
291.7 ps (early, derated) at the capturing one. The next worst is
``u_sorter.rows_accepted[0]`` to ``u_control.rows[31]`` at +26.8 ps.
