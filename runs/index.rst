Runs
====

Each row is one run of the layout flow on the full design, at 0.937 ns up to
run 6 and at 0.833 ns (the 1.2 GHz grade, on the kit update's RC) from run 7.
Slacks are at SS for setup and at FF for hold, in ps. Area is the
standard-cell and macro area in um2. A run with a record of its own is named
in the last column. Run 9 is revision 1, a functional ECO on run 6's routed database, timed
with the kit update's extraction rules. Runs 10 and 11 are revision 2, new layouts on the kit
update at 0.937 ns and 0.833 ns, and runs 12 and 13 the same with revision 2's clock-tree
settings, the delivered layouts. Run 5 rebuilt from an empty build folder at commit b46ea06 matched
its DEF line for line, and is the base of the ECO. Run 6 is timed with the kit update's
extraction rules (wire capacitance raised by 12% on M1 to M4 and 6% on M5 to M7). With the
grades' shared constraint text and flow settings (commit 5a255dd), run 5 again rebuilt to the
same synthesized netlist and DEF byte for byte, and run 6 to the same DEF. ``make signoff`` in
clean clones of commits 8408558 and 8d32a48, each from an empty build folder, rebuilt runs 5, 6
and 8 to the same synthesized netlists and DEFs byte for byte (SHA-1 compared with the project
folder's builds), and in a clean clone of commit 50ed801 runs 5, 6, 8 and 9 likewise.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 91dc136, units of 00:28
     - placement
     - -113.5
     - -73.7
     - -2.6
     - n/a
     - n/a
     - 31,221
     - ``r01_first_pass.rst``
   * - 1
     - same
     - final, extracted
     - -80.7
     - -10.9
     - -99.5
     - 0
     - 0
     - n/a
     - ``r01_first_pass.rst``
   * - 2
     - 68a037e
     - final, extracted
     - +26.4
     - 0
     - +10.2
     - 0
     - 0
     - 32,287
     - ``r02_clock_and_margin.rst``
   * - 3
     - 5ab380f (48 tags, string queue of 64)
     - final, extracted
     - +30.6
     - 0
     - +8.8
     - 0
     - 0
     - n/a
     - ``r03_throughput.rst``
   * - 4
     - f5b15a1
     - final, extracted
     - +55.2
     - 0
     - +8.2
     - 0
     - 0
     - n/a
     - ``r04_signoff.rst``
   * - 5
     - 52c1148
     - final, extracted
     - +36.7
     - 0
     - +8.6
     - 0
     - 0
     - n/a
     - ``r04_signoff.rst``, ``r06_base_closure.rst``
   * - 6 (ECO of run 5)
     - 52c1148, ECO at d245e0d
     - ECO, extracted with the kit update's rules
     - +29.1
     - 0
     - +9.3
     - 0
     - 0
     - n/a
     - ``r07_eco.rst``
   * - 7 (1.2 GHz grade)
     - 5ab380f, flow at 04a06bf
     - placement
     - -48.9
     - -0.3
     - +2.1
     - n/a
     - n/a
     - 32,755
     - ``r08_grade_9600.rst``
   * - 7 (1.2 GHz grade)
     - same
     - final, extracted with the kit update's rules
     - +23.6
     - 0
     - +9.8
     - 0
     - 0
     - n/a
     - ``r08_grade_9600.rst``
   * - 8 (1.2 GHz grade)
     - 5ab380f, flow at 0b89ddf
     - placement
     - -51.7
     - -0.1
     - +1.4
     - n/a
     - n/a
     - 32,757
     - ``r08_grade_9600.rst``
   * - 8 (1.2 GHz grade)
     - same
     - ECO, extracted with the kit update's rules
     - +21.3
     - 0
     - +6.6
     - 0
     - 0
     - n/a
     - ``r08_grade_9600.rst``
   * - 9 (revision 1, ECO of run 6)
     - 52c1148 with ``eco/rev1`` patches, flow at 4d12bd2
     - functional ECO, extracted with the kit update's rules
     - +28.2
     - 0
     - +9.3
     - 0
     - 0
     - n/a
     - ``r09_rev1.rst``
   * - 10 (revision 2, 1.067 GHz)
     - 5ab380f with ``eco/rev1`` and ``eco/rev2`` patches (37e9d2a), flow at
       4b0e534
     - placement
     - -45.0
     - -1.06
     - +1.3
     - n/a
     - n/a
     - 32,665
     - ``r10_rev2.rst``
   * - 10 (revision 2, 1.067 GHz)
     - same
     - ECO stage, extracted with the kit update's rules
     - +30.2
     - 0
     - +7.4
     - 0
     - 0
     - n/a
     - ``r10_rev2.rst``
   * - 11 (revision 2, 1.2 GHz)
     - same
     - placement
     - -24.3
     - -0.05
     - -0.5
     - n/a
     - n/a
     - 32,772
     - ``r10_rev2.rst``
   * - 11 (revision 2, 1.2 GHz)
     - same
     - ECO stage, extracted with the kit update's rules
     - +28.3
     - 0
     - +6.0
     - 0
     - 0
     - n/a
     - ``r10_rev2.rst``
   * - 12 (revision 2, 1.067 GHz)
     - as run 10, flow at e410a3f (run 10's placement)
     - ECO stage, extracted with the kit update's rules
     - +15.2
     - 0
     - +7.7
     - 0
     - 0
     - n/a
     - ``r12_clock.rst``
   * - 13 (revision 2, 1.2 GHz)
     - as run 11, flow at a295d59 (run 11's placement)
     - ECO stage, extracted with the kit update's rules
     - +28.4
     - 0
     - +7.3
     - 0
     - 0
     - n/a
     - ``r12_clock.rst``
