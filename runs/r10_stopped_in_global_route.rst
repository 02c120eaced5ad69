First pass of d9a0006, stopped in global route
===============================================

This run was to be the release candidate: ``make signoff`` with ``NUM_CORES=10`` and an empty HOME
in a fresh clone at c8bfeb5, the first layout with the BIST fail bit fix of d9a0006. While it ran,
the clone took beebb78 (the ECO that routes the macro clock nets again) and d7e747d (documents),
which touched no stage that had started. The global route stage had not ended after 92 minutes
(r09 took 12), and the run was stopped there, 1 h 48 min after it began.

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
synthesis               94        57,229 cells before the flow (r09: 57,339)
floorplan, grid         28        as r09
global placement        178
placement               227       384 read data registers at their pins, 586 macro input
                                  buffers; 5,821 and 1,702 repair buffers in two steps
clock tree              219       52 buffers on sparse leaves; mean register arrival at
                                  slow 2.345 ns, macros 1.246 ns, as in r09
lanes, inputs at slow   289
global routing          stopped   after 91 min, in the incremental route after hold repair
======================= ========= =========================================================

What the global route stage did
-------------------------------

The first global route ended with no overflow after 17 extra rounds (r09: 15). Repair then went as
follows, against r09 in the same stage:

=======================================  ======================  ======================
Step                                     r09                     r10
=======================================  ======================  ======================
Slew, capacitance, fanout                164 buffers             221 buffers
Setup before repair, slow                -0.629 ns, 54 ends      -1.445 ns, 92 ends
Hold before repair, fast                 -0.260 ns, 421 ends     -1.524 ns, 1,644 ends
Hold repair, area                        +0.1%                   +2.0%
Cells after legalizing                   64,863                  68,105
Mean displacement                        0.1 um                  2.1 um
=======================================  ======================  ======================

The route that followed was incremental, for the nets of moved cells. With every cell moved it ran
in the maze router (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``, read
from the running process) and had not ended 60 minutes later.

Cause
-----

The hold misses are on clock leaves that the global route led around the middle macro row. A
probe routed this run's ``4_cts.odb`` globally with the stage's settings and timed it on the
global-route parasitics. Its worst hold path at fast (removal at
``u_core.g_channel[0].u_line_store.clear``, -1.370 ns) has 1.682 ns of wire delay in front of
``clkbuf_leaf_401_core_clk_spine_regs``. The net that feeds it, ``clknet_8_62_0_core_clk_spine_regs``,
has its driver at (1257, 1735) um just above the middle macro row and this leaf at (1350, 1595) um
in the centre channel beside it. Its global route runs west along the top of the row to the core's
left edge, down past the row and back east under it, and up the centre channel, about 2.7 mm for
292 um of bounding box. ``clknet_2_0_0_core_clk_spine_regs`` (340 um) takes the same way round.
The same probe gave 1,713 hold misses at fast on this run's database (worst -1.978 ns) and 619 on
r09's ``4_cts.odb`` (worst -0.740 ns).

The congestion report of a global route with no extra rounds on the same database put 60% of the
first overflow (23,649 of 39,001) on two clock nets with the non-default rule,
``core_clk_macro_middle_east`` and ``core_clk_macro_middle_west``: the router counted 200 tracks for
each in gcells with 3. With the rule taken off those nets the first route needed 7 extra rounds
instead of 17, but the detours of the leaf nets stayed, so the rule is not their whole cause.

Three probes that did not help, each on the same ``4_cts.odb``: clock nets limited to Metal3 to
Metal5 (1,052 hold misses) or Metal2 to Metal5 (1,320), and a routing-resource adjustment of 0.3 or
0.15 on Metal2 in the vertical channels beside the middle macro row (20 and 22 extra rounds, 2,165
hold misses with 0.15). Marking the detoured clock nets for an incremental route again left their
routes as they were.

Changes
-------

8371120 puts the non-default rule on the pad's trunk alone, as the ECO already takes it off the
spine and macro clock nets, and routes the whole design globally again after each repair at global
route instead of only the nets of moved cells. The detours of the clock leaves around the middle
macro row remain; the repair at global route sees them, since it times the global routes.

Not run
-------

No detailed routing, ECO, GDS, deck or own check ran on this layout.
