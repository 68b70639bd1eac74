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
``make rev1-source`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/rev1/source`` and applies ``eco/rev1/*.patch`` there in name order.
These patches lie outside ``eco/*.patch``, so the kit update's ECO and its
database stay as they were. Unlike the kit update, the RTL patch is
synthesized (``make rev1-synth``), and ``scripts/eco_patch.py`` derives
from that netlist the gates that ``flow/rev1_patch.tcl`` copies into the
database (*Implementation plan*, section Revision 1).
