Runs r26 to r33: release 1.4
============================

Release 1.4 is a full-mask revision of release 1.3 that recovers power on the same die, pads,
pinout and macro placement. The RTL takes release 1.3's interrupt polarity patch, synthesis gates
the clocks of ``core_clk`` registers that share a load enable, the tree step builds the two half
trees to the same depth and hangs each clock gate at its registers' depth, a power recovery
session sizes cells down, and the routed balance aims at the mean of the halves with one delay
element a unit. The baseline of every lever is ``runs/r24_power_baseline.rst``.

Runs
----

Every run was ``make signoff RUN_NAME=rNN SIGNOFF_FLAGS=--record`` in a clean clone with an empty
build folder and ``HOME``, on 13 threads.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Run
     - Commit
     - Result
   * - r26 (first start)
     - b10c098
     - Stopped in the lane step: after the power recovery, ``lane2_d[3]`` had 0.640 ns of hold at its
       pin after the 14 delay cells allowed. The recovery now holds the lane and AFE paths.
   * - r26
     - 4a1dce0
     - Stopped by us after the tree step: moving the gates left 20 tree buffers without a load, and
       the recovery had turned about 570 repair buffers into ``dlygate4sd3_1``. Both fixed in
       7e3d4c8, with gate banks from two registers.
   * - r27
     - 7e3d4c8
     - The clock route check stopped global routing: ``core_clk_macro`` 570.1 um over its tree. The
       core had also shrunk by 19 um with the smaller netlist, moving every macro row; from bf7e8d8
       the core keeps release 1.3's 617 rows.
   * - r28 to r32
     - bf7e8d8 to 535c762
     - The clock route check stopped global routing in each, with ``core_clk_macro`` 561 to 1,452
       um over its tree (see Clock routes below).
   * - r33
     - 71eb076
     - ``make signoff ... CLOCK_ROUTES_STOP=0``: the clock route check failed as in r30
       (``core_clk_macro`` 582.4 um over its tree), and the flow went on to the sign-off.

Synthesis and the tree step in r33
----------------------------------

* Synthesis gated 1,311 ``core_clk`` registers behind 114 new ``sg13g2_slgcp_1`` in banks of 2 to
  120, and every one of the 222 gates (108 from the RTL) has its ``SCE`` on ``test_mode_core``
  (``synth_clock_gates.txt``). 72 enabled ``core_clk`` registers have an enable of their own and
  keep their multiplexers. No ``afe_clk`` or ``out_clk`` register is gated.
* The tree step read 11 levels north and 10 south, and gave the south half a level buffer. On the
  tree stage's estimates the level buffer's best cell was a ``dlygate4sd1_1`` (north less south
  -0.088 ns); on the routed extraction the south register tree came 0.279 ns after the north one
  (2.858 against 2.579 ns), and the routed balance sized the level buffer down to ``buf_2``.
* 82 gates moved down their half's tree, 187 got one delay element, and 19 tree buffers left
  without a load were removed. Hold repair at the tree step added 136 delay cells (542 in r24).
* Power recovery sized down 1,608 cells and held the 240 cells of the lane and AFE paths.
* The routed balance, aimed at the halves' mean (2.719 ns), added 67 delay elements and resized
  141 first buffers; the second round resized 68 and repaired one hold miss. The first round left
  the halves at 2.818 ns north and 2.676 ns south on its own extraction.

Clock routes
------------

From r27 on, every global route led ``core_clk_macro`` far round the middle macro row, and the
clock route check stopped the flow until r33 went on past it:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change tried
     - ``core_clk_macro`` over its tree, and other nets over 400 um
   * - r24
     - release 1.3's flow
     - 39.9 um (the net crosses the row in the centre channel)
   * - r27
     - release 1.4's first layout, core 19 um shorter
     - 570.1 um
   * - r28
     - release 1.3's rows kept
     - 575.2 um
   * - r29
     - the south level buffer among its loads, not at the channel's mouth
     - 560.8 um
   * - r30
     - the power recovery's slew reserve restored (914 slew violations at global route in r29, 193
       here)
     - 582.4 um
   * - r31
     - the macro row buffers 30 um off their row's edge
     - 1,451.6 um
   * - r32
     - the macro buffers north of the row behind a buffer at the channel's north end
     - that buffer's net 1,255.5 um, ``core_clk_macro`` 447.5 um, ``core_clk_north`` 443.0 um
   * - trial on r31's tree
     - the south level buffer taken out again, global route only
     - 1,494.8 um

In r30 the net crossed the row through the 40 um gap of the west macro pair after a Metal1 run of
540 um along the row's south edge, and in r31 by the core's west margin, where r24's crossed in the
centre channel. Cells near the channel's mouths are as dense as in r24 (1,567 and 1,721 cells
against 1,460 and 1,728), fewer nets cross the channel (262 against 297), and global routing has no
overflow. The two-pin net from the south half's root to its level buffer went 276 to 281 um round
in every run, in the column south of the spine that r24's nets also avoided. We did not find the
cause. r33 is the r30 layout taken through the ECO and the sign-off with ``CLOCK_ROUTES_STOP=0``,
so its detailed routes and figures are known, and the miss stays open.

Second ECO round (RSZ-0074)
---------------------------

Release 1.2's record has the second round's setup repair stopping twice with RSZ-0074 on r18's
layout. A repair that stops fails the stage, as the scripts catch no error. On r24's first-round
database we found 62 pins whose nets' guides miss them (EST-0026 in ``estimate_parasitics
-global_routing``), 9 nets of them a routing cell or more away, all of first tree buffers that the
clock balance had resized. The second round on that database ran in full with release 1.3's script.
Two fixes were tried on it and dropped: a whole new global route before the incremental one (the
repair then stopped with RSZ-0074 on ``clknet_leaf_6_out_clk_rise``), and marking the stale nets for
the incremental router (the 62 warnings stayed). In r33 both rounds ran in full.

Sign-off of r33
---------------

The sign-off of r33 was still running (the DRC deck) when this record was written; its first 24
checks gave these verdicts:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result
   * - lock, design, size, placement, bench, antenna, grid, coverage, macros, corners, constrained,
       exceptions, sdc
     - pass (bench 15 of 15 runs with the ``irq_polarity`` case among the regular ones)
   * - rtl, structure, equiv, crossings, power, ir, gatesim (final netlist)
     - error: Yosys stops reading the final netlist, since ``insert_buffer`` named both the delay
       element ahead of a gate and its net ``clock_gate_delayN`` (``Cannot add cell
       \clock_gate_delay14495 because a signal with the same name was already created``). Power is
       therefore not measured, and neither goal is judged.
   * - parasitics
     - fail: the same 150 nets carry no parasitics in the SPEF at any corner
   * - slack
     - pass (54 of 54), but with those 150 clock nets unextracted the figures are not sign-off
       figures
   * - electrical
     - fail: ``clkbuf_0__40541_/X`` drives 32 branch buffers below ``clock_gate_1`` (the 120
       registers of ``hold_word0`` and ``hold_word1``), against the fanout limit of 8, in every mode
       and corner
   * - clocks
     - fail: 6 of 11,154 register clock pins see up to 155.5 ps of slew at typical against 150 ps
       (``u_core.g_channel[2].u_line_store.presenting[1]``), behind ``buf_2`` leaves

The project's own checks in the same ``make signoff``: the four-state reset on the synthesized
netlist, the trunk (59.9 um, 0.0052 mA against 0.480 mA), the layers, the spares (94 groups,
1.96%, farthest register 188.8 um), the pinout, the loads (528 dummy loads and 1,128 unused spares
drive nothing, every other cell a load), the chroma-in-luma and the whole-field bench run pass.
Scan shift, the reset on the final netlist and BIST fail to build on the same name clash
(Verilator and Icarus refuse an instance named like a net). The clock route check on the final
database fails with ``core_clk_macro`` 569.2 um over its tree.

Since r33, ``flow/cts.tcl`` names the delay elements' nets ``clock_gate_delay_netN`` and splits any
tree buffer with more than 8 loads into buffers of at most 8 by position. On r33's netlist the
tree step so built (6 threads, not a release build) has no clock net over 8 loads (32 in r33) and no
net named like an instance (186 in r33); neither fix has been through a whole run. The leaf slew is not yet mended: the ECO grows a clock net's driver where a register
clock pin passes 0.25 ns at slow, and these pins stay under that.

What is open
------------

* No release 1.4 layout is signed off, so there is no release 1.4 fingerprint, release run or
  hand-off view set, and the README's targets table stays release 1.3's.
* The power goals (114.6 mW, 18.4 mW of clock) are not measured on any layout. The levers'
  estimates from the baseline are 5.35 mW for gating in banks of 8 or more (banks of 2 or more are
  built, about 0.4 mW more), 0.61 mW for the balance padding and 0.51 mW for sizing; the leaves of
  ``buf_2`` were not estimated apart (release 1.3's ``buf_4`` leaves took 4.4 mW of internal power).
* The clock route check fails on every release 1.4 layout (see Clock routes).
* The halves came out 142 ps apart after the first ECO round on its own extraction (2.818 ns north,
  2.676 ns south), against 50 ps; the second round's resizing was estimated to leave 67 ps. The
  routed figures of r33 are not sign-off figures (see above).
