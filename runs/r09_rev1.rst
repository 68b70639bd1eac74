Run 9: revision 1 as a functional ECO
=====================================

Revision 1 fixes the ``STATUS`` clear of the released RTL so that a write of
1s clears at one ``clk`` edge and never loses an event, and reads ``ID``
0x47450101 (*Implementation plan*, section Revision 1). It is made on a copy
of run 6's routed database by ``make rev1``, with the RTL, model and bench
changes as patches in ``eco/rev1``. The start database is the one that
``make signoff`` rebuilt byte for byte (SHA-1 of ``build/synth`` netlist
0cbfd500, run 5 DEF cd65070d, run 6 DEF 8e53f6d2, as in the project folder).

Patch
-----

The patched RTL was synthesized with the base's script and don't-use list at
0.937 ns (61,844 cells, 0 banned). Synthesis builds unchanged logic
differently from one run to the next: of the 18,394 registers, 12,333 had a
next state of another structure than in run 5's synthesis, though the RTL of
five of the seven units had not changed. The patch therefore takes only the
registers that ``eco/rev1/registers.txt`` names, and ``scripts/eco_patch.py``
found six to change: ``status_events[4:1]`` and ``csr_rdata[0]`` with a new
next state, and ``clear_applied`` as a new register. It copied 20 gates, 4 of
them inverters where the database carries only the complement of a value,
and the layout stage swept 7 gates of the old next-state logic.

A first placement put each copied gate at the mean place of the cells it
connects to and took the first net of the database that carried each value.
Some of those nets were buffered copies far from the registers, and setup
came out at -747.4 ps (``u_csr.status_clear[3]`` to
``u_control.status_events[3]``, 280 to 330 ps a gate). Each gate now starts
beside the register whose next state it computes, and each input takes the
net whose driver stands nearest. Setup then came out at +28.2 ps in the
stage's own report, as on run 6.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Share of run 6's 78,066
   * - added: INVx1 4, AO32x1 3, AND2x2 2, NAND2x1 2, OA21x2 2, AOI21x1 2,
       OR4x1, AND3x1, AO21x1, AO221x1, AO332x1, and SDFHx1 (the new register)
     - 21
     - 0.027%
   * - removed: AO32x1 5, AO221x1, AO332x1
     - 7
     - 0.009%
   * - resized, moved
     - 0
     - 0%
   * - functional change (limit 0.1%, counted by the layout stage)
     - 28
     - 0.036%
   * - spare cells
     - 312
     - 0.400%
   * - whole change (goal 0.6%)
     - 340
     - 0.436%

The new register is SDFHx1_ASAP7_75t_R on ``clknet_leaf_11_clk``, the leaf of
``status_events[1]``, and joins scan chain 0 right after that register, which
makes chain 0 795 flops long and inverting (longest 795, mean 766.3, 3.75%
over the mean as before). No cell of run 6 moved. The stage stops where the
functional change passes 0.1%: with a planted list that also names every
read-data, row and batch register, it copied 509 cells (0.652%) and stopped
(``make check-rev1-change-fails``).

Spare cells
-----------

The grid of 6 x 4 clusters left the farthest point of the standard-cell area
37.4 um from a cluster, within the 40 um aimed at, so no finer grid was
needed. Each cluster holds 13 cells (a TIELOx1, two INVx1, two BUFx2, two
NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1 and two SDFHx1), 312 in all with
48 spare flops. ``views/rev1/spare_cells.txt`` lists them with type and
place. The gated-flop and scan checks count the 48 flops as spare flops.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (before)
     - Run 9 (after)
     - Source
   * - Setup at SS
     - +41.8 ps
     - +41.0 ps
     - sign-off slack
   * - Hold at FF
     - +8.2 ps
     - +8.2 ps
     - sign-off slack
   * - Setup at SS, own report
     - +29.1 ps
     - +28.2 ps
     - layout stage's extraction (no via resistance)
   * - Hold at FF, own report
     - +9.3 ps
     - +9.3 ps
     - same

Worst paths through the revision's cells in the layout stage's report:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Slack
   * - ``csr_araddr[5]`` to ``u_csr.csr_rdata[0]`` through ``rev1_gate_15``
     - hold, FF
     - +27.0 ps
   * - ``u_csr.status_clear[1]`` to ``u_control.clear_applied`` through
       ``rev1_inv_3``, ``rev1_gate_2``, ``rev1_gate_1``
     - hold, FF
     - +40.4 ps
   * - ``u_csr.status_clear[4]`` to ``u_control.status_events[4]``
     - hold, FF
     - +62.2 ps
   * - ``u_core_reset.hold_n_q`` to ``u_control.status_events[3]``
     - setup, SS
     - +337.5 ps
   * - ``csr_araddr[8]`` to ``u_csr.csr_rdata[0]``
     - setup, SS
     - +498.7 ps
   * - ``u_control.clear_applied`` to ``u_control.status_events[2]``
     - setup, SS
     - +585.8 ps

The revision's logic is far from the worst paths of the block, which stay
those of run 6.

The new bench run on revision 0
-------------------------------

The bench's twelfth run, ``status_clear``, places each of the four events in
each ``clk`` cycle from two before to two after a clear's edge. On revision
0's RTL, with the patched bench and model, it fails on the lost event at the
clear's edge for every bit, and on the ``ID`` (sign-off's build and compile
commands, ``rtl/`` in place of the patched RTL):

.. code-block:: text

   BENCH FAIL: ID: register 000 reads 47450100, expected 47450101 under mask ffffffff (cycle 31, 28.809 ns)
   BENCH FAIL: csr_irq 0, expected 1 (STATUS bits 4:1 0001) (cycle 7776, 7293.419 ns)
   BENCH FAIL: READ_ERROR at offset 0: STATUS 00000000, expected bits 4:1 0001 (cycle 7781, 7298.309 ns)
   BENCH FAIL: OFFSET_ERROR at offset 0: STATUS 00000000, expected bits 4:1 0010 (cycle 7843, 7356.465 ns)
   BENCH FAIL: FRAME_ERROR at offset 0: STATUS 00000000, expected bits 4:1 0100 (cycle 8133, 7628.485 ns)
   BENCH FAIL: csr_irq 0, expected 1 (STATUS bits 4:1 1000) (cycle 11534, 10818.423 ns)
   BENCH FAIL: BATCH_DONE at offset 0: STATUS 00000001, expected bits 4:1 1000 (cycle 11539, 10823.313 ns)
   BENCH FAIL: 18 errors

Only the cases at the clear's own edge (offset 0) fail. On the patched RTL
all twelve runs pass in the sign-off command's Verilator build (4.6 s
together, ``status_clear`` 19,254 cycles) and in the four-state simulator.
Coverage on the patched RTL is 100% of 1,387 lines and 696 branches, and the
mutants 30 of 30 and 20 of 20, with none left. No mutant was drawn in the new
logic, so two were tried by hand: ``clear_applied`` stuck at 1 fails four
runs, and the clear moved to the second edge fails ``status_clear``.

Not checked here
----------------

- The bench asserts that two write responses never start in consecutive
  ``ctrl_clk`` cycles. The RTL keeps them at least three cycles apart, as
  *Interface* states, but the assertion checks only the weaker property.
- The edge-by-edge ``STATUS`` check runs in ``status_clear`` only; the other
  runs keep the coarser check at idle points.
- The sign-off bench runs one Verilator seed; seeds 2 to 4 of the new run
  passed in a separate build only.
