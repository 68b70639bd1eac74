Runs 4 and 5: the first whole sign-off run, and the grid's via stacks
=====================================================================

Run 4 (commit ffb7fbc) was the first layout to go through a whole run of the
sign-off command (``build/signoff/full3``). Two earlier attempts stopped at
the netlist reader: the scan-enable tree and then the SRAM clock branches had
cells that shared their names with nets, which stopped the equivalence, rtl,
structure, crossings, parasitics and power checks. The buffers were renamed,
and the finishing stage now stops on any such clash.

.. list-table::
   :header-rows: 1

   * - Check
     - Result in full3
   * - lock, design, bench (11 runs), coverage, mutants, gatesim
     - pass
   * - size, equiv, rtl, crossings
     - pass
   * - structure
     - fail: 4 constant outputs and 30 unread inputs not listed
   * - placement, macros, grid, routing, parasitics, power, ir, lvs
     - pass
   * - corners, slack (42 items), electrical
     - pass
   * - drc
     - fail: M6.W.2 (242 markers), V7.M7.EN.1 (34)

The structure items are the AXI responses, which are always OKAY, and the
byte enables, address bits and response bits that the design never reads.
They are now listed with their reasons in the configuration.

Both DRC rules came from the power grid's via stacks from the M5 straps to
the M8 straps. Each stack had 20 rows of cuts under the 1.6 um M8 strap, so
its M6 landing was 1.54 um long against a 0.64 um limit, and its M7 landing
enclosed the top cut by 4 nm on one side against 11 nm. The stacks were cut
to four rows, as the macro grid's stacks already were, which gives 0.29 um
landings with 11 and 13 nm enclosure. Run 5 (commit 52c1148) is that layout:
+36.7 ps setup and +8.6 ps hold after extraction, against +55.2 ps and
+8.2 ps for run 4. The sign-off checks affected by the change were run again
on it (``build/signoff/check6``); see the README for their result.

Two mutants survived in full3 (the bar allows it): bit 29 of a sorted row ID
stuck at 0 in the sorting network's output, and the second-line flag of the
extractor inverted on a granted read. The first needs row IDs of 2^29 and
above in the bench; the second needs a straddling row whose second line
lands before its first. Both are listed as weaknesses of the bench.
