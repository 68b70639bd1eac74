Run 2: clock branches for the SRAMs, sized gates and a synthesis margin
=======================================================================

Run 1 left setup at -80.7 ps and hold at -99.5 ps after extraction, with
the sort macros of pairs 1 and 2 clocked 470 to 640 ps late through a net
with 383 ps of slew. Run 2 took the same flow with three changes.

The SRAM clock pins now leave the tree before it is built, and each coarse
gate's trunk gets one head buffer, a driver for each mirrored pair, a repeater
beyond 80 um and a leaf buffer. Delay buffers are added until the macros
arrive within 15 ps ahead of the register mean. With x1 gates the insertion
was 364 to 372 ps, over the 350 ps cap, so the two coarse gates became ICGx5
and the fine gates ICGx3, which brought the extracted mean to 328 ps.

Synthesis had claimed the clock met with 5 ps to spare while placement of its
netlist missed by 113 ps, and it had chosen ripple adders. One netlist was
synthesized and placed four ways:

.. list-table::
   :header-rows: 1

   * - Synthesis setting
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - as before
     - -184.4
     - -17,134
   * - 100 ps more setup uncertainty
     - -205.3
     - -22,871
   * - 40 ps more, adders rebuilt, no FAx1
     - -153.3
     - -6,527
   * - no margin, adders rebuilt, no FAx1
     - -122.5
     - -65,564

The third row was kept for its TNS. A placement varies enough from one
netlist to the next that these figures are a rough guide only.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement
     - -78.4
     - -220.4
     - -1.8
   * - after the tree and repair
     - +31.5
     - 0
     - +15.0
   * - global route, after repair
     - +19.8
     - 0
     - +10.2
   * - final, extracted at SS and FF
     - +26.4
     - 0
     - +10.2

The router finished with no violation and no overflow. The extracted clk
mean insertion was 328 ps at SS, with registers from 298.8 to 350.7 ps and
the macros from 298.9 to 336.5 ps. Not run here: the sign-off command and
KLayout DRC.
