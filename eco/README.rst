ECO patches
===========

The late kit update is made on the signed-off layout by the ECO stage
(``flow/eco.tcl``, run by ``make eco``), which changes cells and wires only.
Where an ECO also needs a change to the RTL, the constraints or the flow
scripts, that change is kept here as a patch, so that the frozen sources stay
as they are and ``make`` still rebuilds the base from them.

Each ``eco/*.patch`` is a unified diff against the root of the checkout, as
``git diff`` writes it, applied with ``patch -p1``. ``make eco`` copies
``rtl/``, ``constraints/`` and ``flow/`` to ``build/eco/source``, applies the
patches there in name order, and runs the stage with the constraints and flow
settings of that copy. A patch that does not apply stops the build.

A patch to ``rtl/`` is not synthesized by the stage. Its logic must be
brought into the database by the ECO script itself.

The kit update needs no patch, so the folder holds none at its top.

Revision 1
----------

``eco/rev1/`` holds the changes of revision 1, the fix of the ``STATUS``
clear: ``rtl.patch``, ``model.patch`` and ``tb.patch``, and
``registers.txt``, the registers whose next state the RTL change touches.
Revision 1 was a functional ECO on the kit update's routed database, built by
``eco/rev1/rev1.mk`` with ``scripts/eco_patch.py`` and ``flow/rev1_*.tcl``
(*Implementation plan*, section Revision 1). Revision 2 is laid out anew and
needs none of these scripts, so ``rev1.mk`` lies outside ``mk/`` and the
build. They run at commit 1dadfd2, the last of release 1.2, with
``signoff/gather_engine_rev1.toml``. The three patches stay in use, since
revision 2 builds on them.

Revision 2
----------

``eco/rev2/`` holds the changes of revision 2: ``rtl.patch`` (the batch
handover and the commit held through a core reset, and ``ID`` 0x47450102),
``model.patch`` (the model's ``ID``) and ``tb.patch`` (the bench's read and
data checks, and the ``handover`` and ``commit_reset`` sequences, which run
after the ``backpressure`` and ``reset_core`` runs). ``make rev2-source``
copies ``rtl/``, ``tb/`` and ``model/`` to ``build/source_rev2`` and applies
``eco/rev1/*.patch`` and then ``eco/rev2/*.patch`` there, each in name
order. Both grades of revision 2 are synthesized and laid out from that copy
(*Implementation plan*, section Revision 2).
