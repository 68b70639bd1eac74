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

The kit update needs no patch, so the folder holds none at present.
