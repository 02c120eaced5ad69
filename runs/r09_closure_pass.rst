Closure pass: macro pins, sparse clock leaves and held clock nets
=================================================================

This run carried the fixes that the sign-off of `r08_eco_pass <r08_eco_pass.html>`__ called for. It
started as ``make signoff`` with ``NUM_CORES=10`` and an empty HOME in a fresh clone at 10efef1.
While detailed routing ran, the clone was moved forward along a branch of its own, and each move
touched only stages that had not started: e3d4a78 and 233df37 (the ECO), cd04ea8 (the reports),
ed1dbae (the shift SDC) and b3d51e0 and 87684d4 (the GDS step). The content hashes kept every
earlier stage. The clone never took d9a0006, the BIST fail bit fix in the RTL, which came after
synthesis had run, so this layout still maps the fail bits in pairs.

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
synthesis               82        45,653 logic cells, 853,615 um2 before the flow
floorplan, grid         26        die 2,847 x 3,074 um, core 2,106.72 x 2,332.26 um
global placement        178
placement               217       384 read data registers at their pins, 582 macro input
                                  buffers; 5,845 and 1,694 repair buffers in two steps
clock tree              276       59 buffers on sparse leaves; mean register arrival at
                                  slow 2.345 ns, macros 1.246 ns
lanes, inputs at slow   350
global routing          723       setup WNS -1.809 ns at slow on global-route parasitics
                                  (r08: -2.538 ns)
detailed routing        5,650     ``Number of violations = 0`` after two antenna rounds
                                  (41 and 6 diodes)
ECO                     see below extraction 58 s, scan inputs 50 s
======================= ========= =========================================================

Placement
---------

With repair to the kit's limits first and to the flow's 0.6 ns after, placement took 217 s on ten
threads, where r08 took 1,313 s. The placement check gives 57.5% utilization, within two points of
the planned 56%.

ECO
---

The extraction gave setup WNS +0.598 ns at slow and hold WNS -0.022 ns at fast before the repair,
with the lane outputs and AFE inputs left out. ``eco_scan`` put 12 delay cells on three
``core_clk`` chains (worst -1.652 ns at slow in shift before, +0.443 ns after). The scan ports of
the ``afe_clk`` and ``out_clk`` chains, timed against their own clocks for the first time, held
with 2.171 and 2.086 ns at slow and needed none. Repair added 56 buffers, resized 62 cells and
added 274 hold buffers, and 821 nets went back to the router. The eleven clock nets with a
non-default rule were held as special wiring.

The router did not converge. From the 16th of its 64 rounds to the last it kept two Metal2 spacing
violations, each between a macro's ``A_MEN`` net and the held clock net of the same macro pair:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:macro_pin7038 net:core_clk_macro_south_west
       bbox = (1108.4100, 707.1800) - (1108.6000, 707.3800) on Layer Metal2
   violation type: Metal Spacing
       srcs: net:macro_pin6938 net:core_clk_macro_middle_east
       bbox = (2181.7000, 1367.8400) - (2181.8800, 1368.0400) on Layer Metal2

The macros' clock pins sit among their signal pins, and the router cannot move a held wire. The
two ``A_MEN`` nets were routed again beside the held wires and never found the legal path that
the first detailed route had given them. After the 64th round the router crashed while writing its
result back, and the ECO stage ended without a database:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool)
   make: *** [Makefile:132: build/ahlen_vdec/5_2_eco.odb] Error 139

The run stopped there, after 3 h 20 min. Holding nets as special wiring in the session that read
the routed database is what crashed. The ECO at 3b954e4 routes the clock nets as in r08 again, so
their partial parasitics stay open until the nets are held in a session of their own that reads the
DEF, with the routed nets spliced back.

Trial ECOs
----------

Both trials ran ``flow/eco.tcl`` on a routed database of an earlier run, on four threads.

* On the r08 layout, the first version stopped in the router with DRT-0218 (a guide of a special
  net), so the held nets' guides are now cleared. The second ended its first route with five
  Metal2 spacing violations that stayed through 30 rounds, which led to the placement blockages
  over the held nets' Metal1, Metal2 and Via1 while the ECO legalizes its cells.
* On this run's routed database, holding every net at a macro signal pin as well (1,769 nets) was
  worse: twelve Metal2 violations remained after eight rounds, between held macro nets and the
  nets routed again beside them. Keeping the macro nets out of timing repair did not change the
  repair (342 cells added, 821 nets to route again, as here). Neither change was kept.

Sign-off of the routed database before the ECO
----------------------------------------------

To judge the placement and clock tree fixes without the ECO, the final stage ran on this run's
``5_route.odb`` in place of ``5_2_eco.odb`` (``flow/final.tcl`` at 87684d4), and the sign-off's
layout and timing checks ran on that database with ``signoff run --only`` into a folder of its own.
That database lacks the ECO's hold and scan input repairs, so hold and shift figures from it do not
stand for a layout to release. The verdict was SIGNOFF FAIL with 8 checks passed (placement,
crossings, macros, corners, exceptions, constrained, sdc, routing). ``parasitics``, ``electrical``
and ``clocks`` failed only on their own pending rows, since nothing failed under them, and
``slack`` stayed open on the hold items that the ECO repairs:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.021975 ns (at least 0), u_core.u_resampler.vsync_2$_DFF_P_/Q
        to u_core.u_resampler.grid_x[3]$_SDFF_PP0_/SCD; 7 of 23014 endpoints miss
   fail hold/shift/slow_1p08V_125C: -1.6712 ns (at least 0), afe_ch0_d[2]
        to u_core.u_chroma_demod.u_burst.g_channel[3].line_entry[12]$_DFF_PN0_/SCD; 3 of 22964 endpoints miss

=====================================  ========================  ==================================
Item                                   r08 (after its ECO)       r09 before the ECO
=====================================  ========================  ==================================
Macro input slew, slow                 27 pins over, worst        0 pins over at every corner
                                       1.143 ns against 0.595
Macro output load                      72 fF against 64 fF        none over
Clock slew at typical                  289 ps against 150         66.9 ps
Port skew, slow                        passes                     afe_clk 0.442 ns, out_clk 0.095 ns
                                                                  (at most 0.833)
Parasitics                             6 clock nets partial       complete
core_clk setup WNS, slow, func         +0.496 ns (register)       +0.598 ns
core_clk setup WNS, slow, bist         \-                         +0.598 ns
AFE scan branch, func                  -2.244 ns (9.259 bound)    met under the 27.777 ns bound
Lane pins, bist                        -2.49 ns (9.259 bound)     +16.035 ns under the 27.777 ns bound
=====================================  ========================  ==================================

The pins that the two SDC bounds cover are timed in the modes where they carry data. In shift the
scan inputs meet setup with at least 11.331 ns at slow, and their hold is what the ECO's scan delay
cells repair (``afe_ch0_d[0]`` itself held with 0.914 ns at slow before any cell). In func the lane
outputs meet setup with 1.428, 3.697 and 4.941 ns at slow, typical and fast, and hold with 1.767,
0.879 and 0.459 ns. The AFE inputs meet setup with 3.593, 5.061 and 5.903 ns and hold with 1.362,
0.799 and 0.528 ns.

ECO with smaller margins
------------------------

The ECO of 3b954e4, which routes the clock nets as before, then ran on this run's routed
database with ``ECO_ELECTRICAL_MARGIN=0`` and ``ECO_HOLD_MARGIN=0.02`` in place of 15 and 0.1,
followed by the final stage and the same sign-off checks. It took 2,053 s on ten threads. Repair
added 11 buffers, 8 hold buffers and the 12 scan delay cells and resized 18 cells, and 92 nets went
back to the router, which ended with no violation after one antenna round of 2 diodes. The
extraction then gave setup WNS +0.597 ns at slow and hold WNS +0.103 ns (slow) and +0.023 ns
(fast).

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Mode, corner           Setup       Hold        Recovery    Removal     Out setup   Out hold
=====================  ==========  ==========  ==========  ==========  ==========  ==========
func, slow             +0.597      +0.103      +3.804      +0.873      +1.425      +1.768
func, typical          +3.898      +0.056      +5.852      +0.496      +3.696      +0.880
func, fast             +5.674      +0.023      +7.023      +0.289      +4.940      +0.459
bist, slow             +0.597      +0.103      +3.804      +0.873      \-          \-
shift, slow            +11.328     +0.103      \-          \-          +29.173     +7.742
shift, fast            +13.301     +0.023      \-          \-          +35.343     +2.970
=====================  ==========  ==========  ==========  ==========  ==========  ==========

Every slack item passed (54 of 54, the 55th being the stale pending row), and so did electrical,
clocks, placement, crossings, antenna, macros, corners, exceptions, constrained and sdc. The misses
are in the clock nets with the non-default rule, although only 92 nets were routed again. The
router rewired all eight of them and left them open:

.. code-block:: text

   fail opens: 8 of 64593 signal nets open: core_clk_macro_middle_west (u_clock_macro_middle_west/X
        on Metal1 at 881.220 1718.005 um does not reach u_core.g_channel[2].u_line_store.u_memory0.u_macro/A_CLK), ...
   fail rules/Min_Area/Metal1: 7, Metal2: 11, Metal3: 18, all on core_clk_macro and its row nets

``parasitics`` reads the same nets as partial. These opens are real breaks in the macro clock tree,
so an ECO that routes these nets again cannot be released as it stands. On this database
``make check-scan``, ``check-reset-final``, ``check-trunk``, ``check-layers`` and ``pinout``
passed. ``make views`` wrote and read back the abstract LEF (2,847 x 3,074 um, 72 pins) and both
netlists (65,290 and 219,491 instances), and failed on the sign-off's SPEF, where the drivers of the
same clock nets are partially annotated, so no timing model was written. The settings are the flow's defaults since 7ceb6e2.

ECO that routes the macro clock nets again
------------------------------------------

Two more trials ran on this run's routed database with the same margins, each on five threads,
followed by the final stage and ``signoff run --only parasitics,routing,slack,electrical,clocks,antenna``
into a folder of its own.

* With only the non-default rule taken off the eleven ruled nets before the router (not kept):
  2 of them stayed open, ``core_clk_root`` and ``core_clk_macro``, with 4 minimum-area shapes on
  Metal2, where the router joined new minimum-width wires to kept wide ones and left vias out.
* beebb78, the ECO as it stands: the rule and every wire come off those nets before the
  incremental global route, so they are routed from end to end like any other net. The ECO took
  2,890 s (repair 31 cells, 103 nets routed again, no violation after the first route and one
  antenna round). ``routing`` and ``parasitics`` then passed, failing only on their own stale
  pending rows, and ``slack`` (54 of 54), ``electrical`` (28 of 28), ``clocks`` (21 of 21) and
  ``antenna`` passed.

==========================  ===============  ===============
Figure                      3b954e4 trial    beebb78 trial
==========================  ===============  ===============
Open nets                   8                0
Minimum-area shapes         36               0
Router violations           0                0
Setup WNS, slow, func       +0.597 ns        +0.597 ns
Hold WNS, fast              +0.023 ns        +0.023 ns
Hold WNS, typical           +0.056 ns        +0.056 ns
Port skew, slow             0.442 ns         0.442 ns
Clock slew, typical         66.9 ps          66.3 ps
==========================  ===============  ===============

Decks on the trial layouts
--------------------------

``signoff run --only drc,lvs`` ran on GDS streamed from the two trial databases, each in a folder of
its own.

=================================  ============================  ============================
Item                               3b954e4 ECO, fill of 87684d4  beebb78 ECO, fill of 1636482
=================================  ============================  ============================
Metal2 density, window (800, 800)  24.84% (MFil.h, fail)         passes
Metal2 density, (1200, 800)        24.85% (MFil.h, fail)         passes
Other DRC rules                    pass                          pass
LVS                                8 opens (the clock nets)      24 of 24 items pass
=================================  ============================  ============================

With the 2 um fill squares the drc check failed only on its own stale pending row, as nothing
failed under it. The GDS step took 5,467 s with the layers filled one after another.

Not run
-------

No power, IR, gate simulation or BIST check ran on the layouts of these ECOs, and no ``make signoff``
completed.
