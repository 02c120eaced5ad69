Runs r15 and r16: clock tree by halves
======================================

Release 1.0 (run r14) closed setup at slow by 9 ps. Its worst path, channel 1's line store from
``clear`` to ``data[2]``, carried five ``sg13g2_dlygate4sd3_1`` cells (3.49 ns) that the hold
repair at global route had put there while some clock leaves looked up to 1.7 ns late. This record
gives the cause of those late leaves and the fix, run r15 on the fix (15c120f), which ended with a
setup miss of a new kind, and run r16 (622125e). Both ran ``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone with an empty build folder and an empty ``HOME``.

Cause
-----

We read r14's ``5_1_grt.odb`` and routed its ``4_cts.odb`` globally again with the stage's own
settings, writing the router's congestion report after every round. The first route overflowed and
needed 17 extra rounds:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 1/50
   ...
   [INFO GRT-0102] Start extra iteration 17/50

Every overflowed gcell lay in the middle macro row. In the first rounds most of them sat over the
macros, where pattern routes had gone straight across, but from the sixth round on the misses were
in the centre channel beside the row, in Metal2 and Metal4, where the capacity is not zero:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:clknet_2_0_1_core_clk_spine_regs net:clknet_5_5_0_core_clk_spine_regs
   	      net:clknet_8_38_0_core_clk_spine_regs ... (16 nets)
   	comment: capacity:14 usage:16 overflow:2
   	bbox = (1339.2000, 1447.2000) - (1346.4000, 1454.4000) on Layer -

In round 11, 150 of the remaining gcells (179 tracks of overflow) were in that channel and none
elsewhere. The channel held 2,934 cells in the height of the middle row, the comb arithmetic placed
between the line stores of both bands. Of the 377 nets whose global routes crossed the row's centre
line inside the channel, 363 had a pin in that stretch of the channel and 14 only passed through.
The channel's vertical tracks thus went mostly to its own logic, and the rip-up rounds pushed nets
that only had to cross the row out of it.

The clock tree put many nets in that position. One tree grew from the core centre over the whole
core, and where a branch point fell on a macro of the middle row, the tree builder legalized its
buffer to the row's nearer edge, often the one away from its sinks. Of the ten ``core_clk`` nets with
the largest detour in r14's global route (``make check-clock-routes`` and ``make clock-picture`` on
``5_1_grt.odb``), eight have their driver just above the middle row and their sinks below it, and
the other two have their driver in the centre channel beside the row. Nine of the ten, and 11 of the
18 nets over the check's 400 um, were led round the east end of the row through the 80 um side
margin:

.. image:: r14_clock_routes.png
   :width: 600

.. code-block:: text

   clock routes: FAIL 18 nets with a detour over 400 um; worst detour 1658.8 um, bound 400 um
   clknet_leaf_11_core_clk_spine       fanout 4  route 2692.8  tree 1034.0  detour 1658.8
   clknet_8_203_0_core_clk_spine_regs  fanout 5  route 2167.2  tree  661.7  detour 1505.5
   clknet_8_200_0_core_clk_spine_regs  fanout 5  route 2174.4  tree  737.5  detour 1436.9

Routed alone, without the signal nets, the same clock nets cross the row in the centre channel or
the east pair gap, and the worst detour is 343 um. So neither the layers nor the non-default rule
lead them round (r10 had ruled those out), but the channel's own wiring does. Behind
``clknet_8_200_0`` the leaf buffers' outputs came 0.72 to 0.74 ns after their driver in r14's
extracted slow corner, against 0.30 ns for nets of the same level without a detour. The hold repair
at global route timed those late leaves, and with setup violations allowed it put delay cells on
paths that had setup to spare only at the early clocks, among them the line store path of channel 1.

Fix
---

All in 15c120f, on the RTL of release 1.0:

* The spine buffer stands just south of the middle row, and feeds a ``sg13g2_buf_16`` at each end of
  the centre channel beside the row. Each takes the register and clock gate pins of its half of the
  core, and the tree builder grows a tree from each. No net below the spine crosses the row.
* The macro clock tree gives each of the middle row's pairs, which face opposite bands, a row buffer
  on its own side, so that only ``core_clk_macro`` crosses the row.
* A hard placement blockage keeps the centre channel beside the middle row free of cells, so the
  spine and the macro clock root cross the row on free tracks. The comb arithmetic moves to the
  channel above and below the row.
* The hold repair after the tree and at global route puts a delay cell only on a path that keeps
  0.2 ns of setup slack (``HOLD_SETUP_MARGIN``). What it leaves, the ECO repairs on extracted wires.
* ``make check-clock-routes`` runs at the end of the global route stage and in ``make signoff``.
* Also in this release: two cuts on every via level of the ``core_clk`` trunk, shift-mode timing of
  every scan port against its chain's clock, synthesis without the four inverters that drove nothing,
  a GDS step without git's fatal line, and the supply current split by pad from the run.

A trial build of the same flow files to global route (eight threads) gave 10 extra overflow rounds
instead of 17, a worst clock detour of 256 um (``core_clk_macro_middle_south``), 561 delay cells
instead of 1,297 and a global route stage of 295 s instead of 920 s.

Run r15
-------

Run r15 (15c120f, ``NUM_CORES=11``) repeated the trial to global route exactly: 10 extra overflow
rounds, ``clock routes: PASS worst detour 255.9 um among 2238 nets``, 242 delay cells after the tree
and 50 at global route. Detailed routing ended with no violation. The ECO then started from
extracted wires with one endpoint under its 0.2 ns margin and ended worse than it began:

.. code-block:: text

   eco before slow: setup WNS -1.001 ns, hold WNS 0.135 ns
   eco after slow: setup WNS -0.642 ns, hold WNS 0.135 ns
   eco after fast: setup WNS 5.04 ns, hold WNS 0.031 ns

The endpoint is ``phase_advanced_3[14]`` of the resampler. Its path from ``second_2`` runs through
the phase adder and then through 31 ``rebuffer`` cells in a row (``rebuffer15716`` to
``rebuffer15685``, 4.03 ns), all within 60 um of each other, before the last two gates:

.. code-block:: text

   3    0.020    0.314    0.338    7.169 v _44470_/Y (sg13g2_nand3_1)
   1    0.014    0.063    0.253    7.422 v rebuffer15716/X (sg13g2_buf_2)
   ...
   1    0.012    0.050    0.132   11.198 v rebuffer15685/X (sg13g2_buf_2)
   1    0.009    0.075    0.062   11.260 ^ _67776_/Y (sg13g2_nand2_2)
                                    -0.641   slack (VIOLATED)

The chain first appears in ``5_1_grt.def``: the setup repair at global route had isolated this side
load of ``_44470_`` behind one more buffer in each of its passes, to speed the adder's other loads,
until the side path was the slow one. The ECO's repair resized 42 gates on it and estimated +0.036
ns, but routing the 143 nets it touched took that back.

r15 went on through the GDS and the sign-off (1 h 45 min in all) and gave ``SIGNOFF FAIL`` with 26
checks passed and three failed:

.. code-block:: text

   FAIL  slack        52 of 54 items passed
        fail setup/func/slow_1p08V_125C: -0.64127 ns (at least 0), u_core.u_resampler.second_2$_DFF_P_/Q
             to u_core.u_resampler.phase_advanced_3[14]$_DFF_P_/D; 1 of 23094 endpoints miss
   FAIL  routing      5 of 6 items passed
        fail rules/Minimum_Cut/Metal5: 16 in .../routing/violations.txt: core_clk_core at 1419.555 322.080 um, ...
   FAIL  goals        2 of 3 items passed
        fail setup_slack_ns: -0.64153 (at least 0.185)

The routing failure is the new trunk: the two by two TopVia1 arrays had 1.46 um of Metal5, and the
kit's LEF asks two cuts of each via that meets Metal5 of 1.4 um or more. The check flagged each of
the 16 cuts of the Via4 and TopVia1 arrays under those shapes. Every other check passed, among them
DRC (591 rules and density), LVS (24 of 24), hold, clocks, electrical, IR and power (118.4 mW), and
every own check: the clock route check on the final database (worst detour 237 um), the trunk check
(two to four cuts on every level), scan, reset, BIST and the supply current by pad.

Fixes after r15
---------------

622125e removes, after the setup repair at global route, every ``rebuffer`` cell that drives or is
driven by another, and repairs setup once more without new buffers. It also places the middle row's
two macro row buffers beside their pairs, since a trial route of the same database led one of those
530 um nets 515 um round along the row's edge. A trial to global route on r15's placement removed
146 chained cells and gave setup WNS -0.228 ns at slow on global-route parasitics instead of
-1.130 ns, with a worst clock detour of 248 um.

36fe84b gives TopVia1 one row of two cuts at both ends of the trunk, so that its Metal5 is 0.62 um
wide. Run r16, a clean run of 622125e, was stopped in detailed routing when r15's sign-off showed the
trunk's minimum cut failure, and run r17 started from a clean clone of 36fe84b.

Run r17
-------

Run r17 ran ``NUM_CORES=14 make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 36fe84b with an
empty build folder and an empty ``HOME``, from 23:07:39 to 00:31:36 UTC (1 h 24 min, against 2 h 31
min for r14). It gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record
had nothing to judge), with ``goals 3 of 3 items passed``, and every own check passed.

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
synthesis               39
floorplan, grid         11
global placement        33
placement               87        setup WNS +0.031 ns at slow, utilization 58%
clock tree              85        276 delay cells
lanes, inputs at slow   161       269 delay cells
global routing          262       10 extra rounds; 146 chained rebuffer cells removed;
                                  no delay cell added; clock routes pass (248 um)
detailed routing        1,015     ``Number of violations = 0``
ECO, all steps          551       21 cells, 75 nets routed again; setup WNS +0.356 ns at slow,
                                  hold WNS +0.047 ns at fast; the second round had nothing to do
final                   53
GDS                     649       seal ring and fill, no ``fatal`` line in the log
sign-off                1,860     from the file times; beside it the layout checks, after it
                                  EM, IR, views and the supply current by pad
======================= ========= =========================================================

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS ahlen_vdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   trunk cuts, pad end: Via3 4, Via4 4, TopVia1 2
   trunk cuts, buffer end: Via1 2, Via2 4, Via3 4, Via4 4, TopVia1 2
   clock routes: PASS worst detour 233.8 um among 2238 nets, bound 400 um
   EM: PASS worst at 36.2% of the derated limit
   IR: PASS 0.39% at 1.25 x the workload's power (0.31% at the workload), limit 2%

Global routing again needed 10 extra rounds and removed
146 chained rebuffer cells, and its clock route check passed:

.. code-block:: text

   rebuffer chains: 146 cells
   clock routes: PASS worst detour 248.0 um among 2238 nets, bound 400 um
   eco before slow: setup WNS 0.338 ns, hold WNS 0.147 ns
   eco before fast: setup WNS 5.536 ns, hold WNS 0.047 ns
   eco: 21 cells added, 75 nets to route again
   eco after slow: setup WNS 0.356 ns, hold WNS 0.147 ns
   eco hold: 0 endpoints miss hold after the first round:

The hold repair at global route found 27 endpoints under its margin and put no delay cell in, since
none of them kept 0.2 ns of setup; the ECO mended them on the extracted wires.

Before and after
----------------

``make stage-timing`` on each stage's database, ``func``, one corner a session, core_clk paths between
registers and macros (``runs/r14_stage_timing.txt``, ``runs/r17_stage_timing.txt``). Setup is at
slow, hold at fast, in ns. Placement and the tree use placement estimates, global route its own
parasitics, the later stages extraction.

=============================  ==================  ==================  ============  ============
Stage                          Setup WNS / TNS,    Setup WNS / TNS,    Hold WNS,     Hold WNS,
                               r14                 r17                 r14           r17
=============================  ==================  ==================  ============  ============
placement                      +0.088 / 0          +0.031 / 0          -0.136        -0.134
clock tree, with lanes         +0.096 / 0          +0.100 / 0          +0.050        +0.048
global route                   -1.389 / -12.97     -0.228 / -0.23      -0.630        -0.162
detailed route                 -1.143 / -10.47     +0.338 / 0          -0.014        +0.047
ECO, first round               +0.009 / 0          +0.356 / 0          -0.063        +0.047
ECO, second round              +0.009 / 0          +0.356 / 0          +0.021        +0.047
=============================  ==================  ==================  ============  ============

=============================  ================  ==========
Delay cells added              r14               r17
=============================  ================  ==========
clock tree                     395               276
lanes and inputs               274               269
global route                   628               26
ECO, both rounds               29, 17 removed    11
final netlist                  1,309             582
=============================  ================  ==========

==========================================  ======================  ======================
core_clk at slow, final database            r14                     r17
==========================================  ======================  ======================
register clock arrival, min / mean / max    2.204 / 2.594 / 3.783   1.865 / 2.120 / 2.666
arrival spread (register skew)              1.579                   0.800
``report_clock_skew`` setup skew            2.898                   1.663
worst core_clk detour (clock routes)        1,612 um                233.8 um
==========================================  ======================  ======================

The ten worst setup paths at slow on the final database carry no delay cell in r17. In r14 the worst,
fourth and sixth (channel 1's line store, ``clear`` to ``data[2]``, ``data[8]`` and ``data[11]``) carried
five each and the eighth and ninth one each.

The final netlist has no cell that drives nothing besides the 388 dummy loads of the clock tree
builder (r14: 793 and the four inverters behind ``ch_clear_resample[1..4]``), counted on
``6_final.odb`` with fill, tie, antenna and pad cells left out. The supply current by pad is in the
integration notes, from this run's grid currents.

Release run
-----------

``runs/signoff.csv`` from r17 is committed in 9e93b62, and ``signoff run signoff/ahlen_vdec.toml
--release --out build/signoff_release`` then ran in r17's clone at 9e93b62 on r17's build, from
00:32:06 to 01:06:31 UTC:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ahlen_vdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 rests on r17 and this run.

Not run or not checked
----------------------

* The kit's extra DRC rules were not run (over 10,000 cells, as the release bars allow), and 1,035
  deck markers inside the kit's black boxes, where each bond pad meets its I/O cell, were not
  counted, as in r14.
* The RTL equivalence check rests 15 of its 34,869 compare points on 20,000 random cycles rather than a proof
  (the sign-off's note lists them).
* The extraction gives the trunk's generated via arrays about 1 ohm a level where the kit's figure is
  20 ohm a cut, so the SPEF understates the trunk's resistance by about 30 ohm, about 1 ps on the
  common clock path.
