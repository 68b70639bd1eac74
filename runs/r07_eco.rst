Run 6: the late kit update by ECO
=================================

The kit update bans every SLVT flip-flop, latch and clock gate and every AOI
or OAI cell of five or more inputs, and raises wire capacitance per unit
length by 12% on M1 to M4 and by 6% on M5 to M7. ``make kit-update`` derives
both from the installed kit: 130 banned cells (48 AOI, 40 OAI, 26 SLVT
flip-flops, 6 SLVT latches, 10 SLVT clock gates) found by their Liberty groups
and output functions, and extraction rules with the capacitance of 2,005 table
rows scaled. ``make eco`` then works on a copy of the base's routed database
(run 5) with ``flow/eco.tcl``.

The base carried no banned instance, since the same classes were on the
don't-use list from the first synthesis, so the stage replaced nothing. It
was seen to replace a planted SLVT flop with its LVT twin
(``make check-eco-replaces``), and to stop on a planted five-input AOI, which
has no allowed equivalent (``make check-eco-replaces-fails``). No endpoint
missed the stage's margins of 10 ps for setup and 5 ps for hold under the new
RC, so neither repair ran.

A first sign-off run on the unchanged layout failed ``electrical`` on one
pin: ``scan_en_2_1_buffer/A`` at 321.2 ps of slew against 320 ps at SS, in
both modes, where the router read 300.9 ps. Sizing the driver up did not
serve, since the net's new route read 325 ps. The stage now gives every load
of a held scan-enable net that comes within 7% of the slew limit a repeater
halfway from its driver. That margin rests on this one pin's gap between the
router and sign-off. Three buffers were added, and the five touched nets were
routed again in 6 s with no router violation.

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
     - Share of the base's 78,063
   * - added (scan_en repeaters, BUFx16f twice and BUFx10)
     - 3
     - 0.004%
   * - removed, resized, moved
     - 0
     - 0%
   * - banned instances, before and after
     - 0, 0
     -

Timing and clock tree
---------------------

Own timing is ``flow/rc_timing.tcl`` (no reconvergence pessimism removal);
sign-off timing is the whole run of each configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, installed RC
     - Base, new RC (before)
     - ECO, new RC (after)
   * - Setup WNS at SS, own
     - +36.7 ps
     - +29.2 ps
     - +29.1 ps
   * - Setup TNS at SS, own
     - 0
     - 0
     - 0
   * - Hold WNS at FF, own
     - +8.6 ps
     - +9.3 ps
     - +9.3 ps
   * - Hold WNS at SS, own
     - +21.9 ps
     - +23.3 ps
     - +23.3 ps
   * - Setup slack at SS, sign-off
     - +48.0 ps
     - n/a
     - +41.8 ps
   * - Hold slack at FF, sign-off
     - +8.0 ps
     - n/a
     - +8.2 ps
   * - Clock skew at the registers, SS, sign-off
     - 39.7 ps
     - n/a
     - 40.2 ps
   * - Mean clock latency, SS, sign-off
     - 319.2 ps
     - n/a
     - 323.0 ps
   * - clk insertion at SS, least, mean, greatest, own check
     - 296.9, 318.4, 342.1 ps
     - n/a
     - 298.4, 320.7, 341.5 ps
   * - clk skew at SS (registers and macros), own check
     - 45.2 ps
     - n/a
     - 43.1 ps

The whole sign-off run of the ECO configuration (``runs/signoff_eco.txt``)
passed every check with the derived rules at SS, TT and FF, among them frozen
(ports, pins, pin order, outline, logic and clock tree kept; 3 cells added,
6 nets routed again), the changed-share goal (0.0038% against 4%), IR drop
(2.35%) and DRC (0 violations). The own checks pass on the ECO layout too
(``runs/checks_eco.txt``), with 0 macros moved from the base's places.

The base at the new RC was timed only by the own script, since the ECO is the
layout that sign-off judges at the new RC. TNS is 0 at every point because no
endpoint fails.

Worst paths after the ECO
-------------------------

The ten worst setup endpoints at SS and the five worst hold endpoints at FF,
by the own timing with the new RC (``build/eco/new_rc.log``), in ps:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_offset.row[41]``
     - ``u_byte.head[23]``
     - +29.1
   * - ``u_offset.row[41]``
     - ``u_byte.head[24]``
     - +32.6
   * - ``u_offset.row[41]``
     - ``u_byte.head_valid``
     - +36.2
   * - ``u_sorter.u_network.run_1[232]``
     - ``u_sorter.u_network.run_2[226]``
     - +37.0
   * - ``u_sorter.steer_key[0][0][1]``
     - ``u_sorter.g_pair[0].u_high.u_macro/addr_in[5]``
     - +37.1
   * - ``u_offset.row[41]``
     - ``u_byte.head[25]``
     - +37.9
   * - ``u_sorter.steer_key[0][0][1]``
     - ``u_sorter.g_pair[0].u_low.u_macro/addr_in[5]``
     - +39.5
   * - ``u_sorter.u_merger.kept[130]``
     - ``u_sorter.u_merger.kept[105]``
     - +39.6
   * - ``u_compactor.walk[124]``
     - ``u_compactor.walk[149]``
     - +41.1
   * - ``u_sorter.u_network.run_2[132]``
     - ``u_sorter.u_network.out_entry[291]``
     - +41.5
   * - ``u_sorter.ahead[1][33]`` (hold)
     - ``u_offset.quad_rows[1][97]/SI``
     - +9.3
   * - ``u_sorter.source_select[3]`` (hold)
     - ``u_offset.quad_rows[1][73]/SI``
     - +11.0
   * - ``u_offset.line_register[188]`` (hold)
     - ``u_reorder.size_used[2]/SI``
     - +11.2
   * - ``u_reorder.spare[1][7]`` (hold)
     - ``u_reorder.spare[1][18]/SI``
     - +11.5
   * - ``u_sorter.batch_data_line[32]`` (hold)
     - ``u_offset.data_line_base[32]``
     - +11.7

The same paths lead as on the base, 4 to 9 ps slower at SS.

Limits of the stage
-------------------

The hold repair of the router sizes and buffers in one pass, so the stage
cannot keep it to sizing first; it runs only where an end misses the margin,
and here none did. The repeater margin of 7% comes from one pin. A patch in
``eco/`` is applied to a copy of the sources by ``make eco``, but no patch
was needed and none has been applied for real.
