Run 1: first pass from synthesis to GDS
========================================

The first run took the full netlist (56,265 cells, 14,971 registers, 14
macros) through every stage of the flow at 0.937 ns, with the unit RTL as it
stood while the fetchers were still being written. Its purpose was to see
every stage work on the real size, so its figures judge the flow and the RTL,
not the final layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - placement, before repair
     - -113.5
     - -73.7
     - -2.6
     - 55% utilization on a 52% start
   * - clock tree
     - -283.9
     - -966
     - 1.4
     - clk insertion 324 to 354 ps
   * - global route, after repair
     - -191.6
     - -143
     - 5.5
     - no overflow
   * - final, extracted
     - -80.7
     - -10.9
     - -99.5
     - 0 router violations, 10 slew violations

Two causes were found. The six sort macros' clock pins were reconnected to the
nearest net of the register tree after the tree was built, which for pairs 1
and 2 lay 53 to 117 um away: those macros were clocked at 470 to 640 ps with
383 ps of slew, which made most of the hold miss and the setup skew. The fix
gives the macros their own buffered branches from their gate's trunk.

The RTL's deepest paths were read on a placement of the same netlist, before
timing repair, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Failing endpoints
   * - ``u_sorter``
     - -263.5
     - 1,126 of 2,937
   * - ``u_offset``
     - -234.5
     - 200 of 2,310
   * - ``u_compactor``
     - -138.9
     - 26 of 5,115
   * - ``u_byte``
     - -82.7
     - 6 of 1,723
   * - ``u_reorder``
     - 8.4
     - 0 of 3,205

The sorter's run-select loop went from a macro's read data through the
compare to the address pins of three pairs (1,097 ps against 859 ps), and its
pass control started at pair-role registers with a fanout of 43 and passed
about 28 cells. The fetch-pair select drove 768 mux inputs through a 500 ps
buffer tree before the offset fetcher saw the data. The sorter was
restructured so that both run heads are always in registers when compared,
and high-fanout selects are replicated. The compactor's and byte fetcher's
misses were ripple adders and a 24-level carry chain, which synthesis chose
because its own estimate of the layout said the clock was met with 5 ps to
spare. Synthesis now works to a margin for wires.

Not checked in this run: KLayout DRC and LVS, shift-mode timing, and the
sign-off command beyond its early checks.
