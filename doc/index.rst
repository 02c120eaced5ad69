Ahlen-VDEC documents
====================

Ahlen-VDEC is a six-channel 960H and 720H composite video decoder in IHP SG13G2. Its documents are:

* `Ahlen-VDEC specification <spec.html>`__: the design, its clocks, pipeline, units, memories, resets,
  floorplan and budgets
* `Ahlen-VDEC interface <interface.html>`__: what is seen at the pins and registers
* `Design review <design_review.html>`__: the failing cases found in the plan and their fixes
* `Verification <verification.html>`__: the testbench and its runs
* `Implementation flow <flow.html>`__: synthesis to GDS and sign-off
* `Integration notes <integration.html>`__: board clocks, reset, bring-up and known limits
* `Own checks <checks.html>`__: the checks that the sign-off command does not make
* `Runs <../runs/index.html>`__: the run table and the records of the runs that decided something
