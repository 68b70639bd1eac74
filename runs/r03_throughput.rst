Run 3: workload throughput and the string queue
===============================================

The first workload runs of the top-level bench returned a batch of 1,024
rows in about 17,700 cycles, 0.06 rows a cycle, while the sorter handed over a
batch every 2,000 cycles. The byte fetcher passes each string to the
compactor when it issues the string's first line, and it kept at most four
strings queued. The compactor consumes strings in order, so only the lines of
about six strings could be outstanding, some 11 of the 48 tags, or 0.1 lines a
cycle at a 106-cycle round trip.

.. list-table::
   :header-rows: 1

   * - String queue
     - Tags
     - rows_per_kcycle
     - Scaled to 64 tags
   * - 4
     - 64
     - 0 in the steady window (58 over the run)
     - below 300
   * - 32
     - 64
     - 242
     - 242
   * - 64
     - 64
     - 314
     - 314
   * - 64
     - 48
     - 243
     - 324

The queue now holds 64 strings of 49 bits (the address's line offset only).
The figures come from the four-state simulator with seed 1; sign-off's run
of the same bench prints its own. ``NUM_TAGS`` was set to 48 in the same step,
because its cell count lies nearest the planned 50,000 (see the plan's size
section), and the goal scales with the tags. The layout of this RTL met
timing after extraction (+30.6 ps setup, +8.8 ps hold).
