Runs 7 and 8: the 1.2 GHz grade
================================

The grade builds the same RTL at a ``clk`` period of 0.833 ns on the late kit
update (*Implementation plan*, section The 1.2 GHz grade). Both runs take
synthesis at the new period, the update's layer RC in every estimate of the
flow and its extraction rules in the final report, and the 1.067 GHz grade's
die and pins. Nothing in the RTL changed.

Run 7: synthesis at the period
------------------------------

Synthesis at 0.833 ns, with the same 40 ps of extra setup uncertainty as the
1.067 GHz grade, gave 62,966 standard cells against 62,044 (62,980 and
62,058 with the 14 macros, as the synthesis log counts) and moved the Vt mix
towards the faster flavours by itself. At placement 673 endpoints lay within
60 ps of the limit, and only 19 missed it. The clock tree then took every
setup endpoint to positive slack, so no step beyond the flow of the 1.067 GHz
grade was needed for timing.

.. list-table:: Worst setup endpoints at placement by unit, run 7 (SS, ps)
   :header-rows: 1

   * - From, to
     - Endpoints within 60 ps
     - Worst
     - Worst path
   * - port, ``u_reorder``
     - 42
     - -48.9
     - ``out_tready`` to ``out_tdata[94]``
   * - ``u_offset``, ``u_offset``
     - 97
     - -32.1
     - ``compute_start[12]`` to ``row[36]``
   * - port, ``u_byte``
     - 8
     - -7.1
     - ``rd_rid[1]`` to ``capture_index[6]``
   * - ``u_compactor``, ``u_compactor``
     - 65
     - +21.9
     - ``sequence_number[1]`` to ``head_slot[6]``
   * - ``u_sorter``, ``u_sorter``
     - 374
     - +25.7
     - ``group_rows[163]`` to ``u_network.run_1[333]``
   * - ``u_offset``, ``u_byte``
     - 6
     - +33.0
     - ``row[6]`` to ``head[59]``

A whole sign-off run on run 7 was stopped once IR had been read, since its
grid had to change. Up to that point it passed timing at every corner, with
+32.3 ps of setup at SS and +7.5 ps of hold at FF, and failed two checks:

- ``ir``: ``VSS`` at 2.64% (16.6 mV) against 2.5%, at the east SRAM of the
  view bank, and ``VDD`` at 1.78%, for 119 mW on the workload. The core's M5
  straps at 5.4 um had taken the north edge's cells from 12.4 to 7.7 mV, but
  the SRAMs' supply pins led: the east view bank's is 28 um from the nearest
  ``VSS`` feed point, and the other SRAMs of the south row read 10 to 13 mV.
- ``electrical``: ``scan_en_2_1_buffer/A`` at 390 ps of slew against 320 ps
  (the flow read 369 ps), the same pin as in the 1.067 GHz grade's ECO, and
  ``ctrl_rst_n`` meeting its synchronizer flops with no buffer, because
  setup repair after the clock tree had removed the buffer that repair had
  put there at placement.

Run 8: grid and ECO stage
-------------------------

Two changes, both settings of the grade or steps that do nothing on the
1.067 GHz grade:

- The grid. The SRAMs' own M5 straps run at 2.7 um instead of 5.4 um, and the
  M8 straps, which carry the current across to the M9 feed points, are 2.0 um
  wide (the rules' most) at a 6.0 um pitch instead of 1.6 um at 10.8 um. The
  M9 straps, the supply pins and the feed points are unchanged, as
  ``make feed-points-9600`` shows.
- The ECO stage (``flow/eco.tcl``) runs on the grade's routed database as on
  the base's. It now also buffers any input that meets logic directly, and
  it fixes a hold miss with a delay buffer ahead of the pin, timed on the
  extracted wires. The router's hold repair, tried first, re-estimated every
  net from placement and added 797 buffers and 267 resizes for a single end
  at +2.9 ps, and left a hold buffer at 330 ps of slew. The stage on run 8
  added three cells: the delay buffer at
  ``u_compactor.g_bank[0].u_low.u_macro/wd_in[241]`` (+2.9 ps, 517.7 ps of
  setup), a repeater for ``scan_en_2_1_buffer/A`` (309.5 ps in the flow) and
  a buffer at ``ctrl_rst_n``. On the 1.067 GHz grade the stage still adds its
  three scan-enable repeaters and nothing else, with the same DEF.

The placement of run 8 differs from run 7's only through the grid.

.. list-table:: Worst setup endpoints by unit, run 8 (SS, ps)
   :header-rows: 1

   * - From, to
     - At placement, within 60 ps
     - Worst at placement
     - At the end, within 60 ps
     - Worst at the end
   * - ``u_sorter``, ``u_sorter``
     - 282
     - +21.3
     - 699
     - +21.3
   * - ``u_reorder``, ``u_reorder``
     - 99
     - +32.8
     - 307
     - +36.7
   * - ``u_offset``, ``u_offset``
     - 27
     - -6.9
     - 22
     - +30.3
   * - ``u_offset``, ``u_byte``
     - 7
     - +20.6
     - 12
     - +31.3
   * - ``u_byte``, ``u_byte``
     - 5
     - +28.4
     - 35
     - +33.4
   * - port, ``u_reorder``
     - 83
     - -7.3
     - 0
     -
   * - port, ``u_byte``
     - 8
     - -5.3
     - 8
     - +43.9
   * - ``u_compactor``, ``u_compactor``
     - 59
     - +28.3
     - 8
     - +52.5

The end figures are the flow's own timing of the ECO's database with the
kit update's rules (``build/9600/eco/gather_engine.log``). The sorter's
merger and counters lead at the end, as on the 1.067 GHz grade, and the
30-level path from ``u_offset.row`` to ``u_byte.head`` has +31.3 ps.

.. list-table:: Timing, Vt mix and leakage
   :header-rows: 1

   * - Figure
     - 1.067 GHz base (run 5)
     - Run 7
     - Run 8
   * - Setup WNS at SS, placement, own
     - -19.5 ps
     - -48.9 ps
     - -51.7 ps (a ``scan_out`` port, before port buffers)
   * - Setup WNS at SS, final, own
     - +36.7 ps
     - +23.6 ps
     - +21.3 ps
   * - Hold WNS at FF, final, own
     - +8.6 ps
     - +9.8 ps
     - +2.9 ps, +6.6 ps after the ECO
   * - Setup slack at SS, sign-off
     - +48.0 ps
     - +32.3 ps
     - +27.8 ps
   * - Hold slack at FF, sign-off
     - +8.0 ps
     - +7.5 ps
     - +3.6 ps
   * - Cells, fill and taps left out
     - 78,063
     - 79,244
     - 78,801
   * - SLVT, LVT, RVT share
     - 2.95%, 8.22%, 88.82%
     - 7.47%, 11.73%, 80.78%
     - 5.24%, 11.89%, 82.85%
   * - Standard-cell leakage at SS
     - 0.351 mW
     - n/a
     - 0.500 mW
   * - Worst rail, sign-off IR
     - 2.34% (``VSS``)
     - 2.64% (``VSS``), 1.78% (``VDD``)
     - 1.21% (``VSS``), 0.93% (``VDD``)

Leakage is the timer's at SS and 100 C on each final database, and the
1.2 GHz grade adds 0.149 mW of the 1.25 mW that the idle limit leaves
(*Implementation plan*, section Leakage budget). By the flow's timing, the
worst FF hold ends of run 8 after the ECO are SRAM data pins fed straight from ``u_byte``'s
capture registers (+6.6 and +8.0 ps), then ``rid_tdata`` inputs into
``u_sorter.beat_rows`` (+8.3 to +9.3 ps). The base's worst hold path, a bare
wire between two RVT scan flops, is not among them.

Sign-off of run 8
-----------------

A first whole run on run 8 was ended by the machine's memory limit, with six
sign-off runs at once, after every check up to ``mutants`` had passed. The
whole run at commit 7638d6f (``runs/signoff_9600.txt``) gave SIGNOFF PASS,
29 checks passed, with its figures recorded in ``runs/signoff.csv``. Setup is +27.8 ps at SS, 6.5 ps better than the flow's
own extraction reads, and hold +3.6 ps at FF, 3 ps worse than the flow reads.
The worst setup ends are the sorter's counters and merger
(``u_sorter.beat_keep[1]`` to ``u_sorter.count[10]``, +27.8 ps). The worst
hold ends at FF are the SRAM data pins and ``rid_tdata`` inputs named above
(+3.6 to +5.2 ps). IR drop is 1.21% on ``VSS`` and 0.93% on ``VDD`` for
119 mW, DRC is clean with the wider M8 straps, and the electrical check
passes with the ECO stage's repeater and port buffer. The own checks pass on
the same layout (``runs/checks_9600.txt``): idle standard-cell power 1.996 mW
against 23.096 mW on the workload (8.64%), SLVT 5.24%, 98.92% of flops
gated, 0 banned cells, 24 scan chains with the shift simulation, the reset
from an unknown state on the RTL and the grade's netlist, and the outline
and all 1,619 pins where the base has them.

Not done
--------

No RTL change was needed, so none was made and no design review of one was
held. The timing views of the grade, written without the board's driving
cell, show a hold requirement at ``out_tready`` of 4.3 ps at SS and 5.8 ps at
FF beyond a driver of no delay (*Integration notes*, section The 1.2 GHz
grade). The flow's final report extracts without via resistance, as for the
1.067 GHz grade.
