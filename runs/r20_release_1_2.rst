Runs r18 to r20: release 1.2, spare cells and the clock halves
===============================================================

Release 1.1 (run r17, 36fe84b) closed setup at slow with +0.356 ns, had no spare cells, and its two
clock tree halves were out of balance. This record gives the cause of the imbalance and the fixes,
the spare cells, and runs r18 to r20 with two trials. r19 and r20 ran ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder and an empty ``HOME``; r18 and
the trials ran the stage scripts from the working tree, as said for each.

Why the halves differ
---------------------

We timed r17's databases one corner a session at slow (``make stage-timing``, now with a mean per
half) and walked every register's clock pin up to its half's root buffer. At the clock tree stage the
north half's registers came 0.129 ns after the south half's (placement estimates); on the final
database 0.053 ns (north 2.149 ns over 4,607 registers, south 2.096 ns over 5,431), with the
register arrivals spread over 0.800 ns. Four causes add up:

* The tree builder balances each clock net's tree on its own: each half's register tree
  (``clkbuf_regs_0_`` north, ``clkbuf_regs_1_`` south) and each of the 108 clock gates' trees below
  the gate. The north register tree came out one buffer level deeper than the south one (9 against
  8 buffers from register to half root), so on the final database its 3,827 ungated registers
  averaged 2.148 ns against 2.063 ns for the south's 3,519.
* The gated trees are one to three levels deep. The line stores' byte gates with eight registers
  each had a single level and arrived at 1.87 to 1.96 ns, the stored-word gates with 32 registers
  three levels and up to 2.55 ns: the two ends of the spread.
* The sparse-leaf buffers that the tree step adds after the builder (sinks over 150 um from their
  leaf driver) hung behind the leaf driver and added a stage: their 635 registers came 0.27 ns after
  the others at slow, the top of the spread (up to 2.666 ns).
* The spine's wire to the two half roots is not among them: the half roots' inputs arrive within
  4 ps of each other (0.635 and 0.631 ns).

Balancing before routing does not work here: per unit (a gate's registers, or a half's ungated
registers), the clock tree stage's estimates missed the final arrivals by -0.21 to -0.01 ns, and the
global route's estimates by -0.13 to +0.25 ns (standard deviation 0.08 ns over 110 units). A clock
wire resistance taken from r17's routed clock layers (1.81 in place of 2.49 ohm per um) moved the
estimates by 16 ps, so the wire model is not the cause.

Fixes
-----

1. Sparse leaves (``flow/cts.tcl``): the group's buffer takes its input from the net that feeds the
   leaf driver, as a second leaf of the same level, where that net has room under the fanout limit;
   a tree buffer left without a load by that is removed, up the tree.
2. Clock balance on the routed database (``flow/clock_balance.tcl``, in the ECO): each unit gets its
   mean arrival at slow on the extraction; a unit earlier than the later half's register tree gets
   ``sg13g2_buf_2`` buffers in front of its root pin (one per 0.15 ns) and its first tree buffer the
   size that brings it nearest; the second ECO round sizes again on its own extraction.
3. The targets are written into ``make stage-timing`` (mean per half, their difference, the spread).

Trial A: the clock balance on r17's routed database
---------------------------------------------------

ECO of the present flow on a copy of r17's ``5_route.odb`` and its extraction, 4 threads. The first
round found 110 units, target 2.132 ns (the north register tree), inserted 64 buffers and resized 67
first buffers; with the new wires not yet extracted the timer gave the halves 2.148 and 2.150 ns. On
that round's extraction they read 2.152 and 2.208 ns. In a first version of the step, with buffers
alone, the one buffer in front of the south register tree had added 0.159 ns on the routed
extraction, where the timer without its wires said 0.086 ns; hence the second round. It resized 32
first buffers (predicted 2.181 and 2.212 ns). Setup +0.366 ns at slow after both rounds, hold
+0.168 ns at slow and +0.047 ns at fast.

Run r18: the first layout of release 1.2
-----------------------------------------

Working tree from 92b2885 (spares, synthesis with six reset release registers, sparse leaves) with
the global route split of c16eb1c, 8 threads; its ECO's first round had the clock balance of ceb9fe0.
It showed four things.

* Global route stopped in ``remove_buffers`` with a segmentation fault, also after a whole global
  route just before it:

  .. code-block:: text

     rebuffer chains: 62 cells
     Signal 11 received
      2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
      3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
      4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
      5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

  The stage now runs in two sessions (c16eb1c): the chains are removed in a session that read the
  database afresh, with no router in memory.
* Setup at slow was -0.946 ns at global route, -0.750 ns routed and -0.494 ns after the ECO, on
  ``u_resampler.first_2`` to ``phase_advanced_3[32]``. Its cells lie on both sides of the middle
  macro row and the path crosses the row four times (y 1,353 um south of the row and 1,716 to
  1,856 um north of it), each crossing a pair of buffered wires of 0.33 to 0.36 ns. r17's worst path
  (``error_3[1]`` to ``ring_4[89]``, +0.356 ns) crosses it twice in the same place. Global placement
  had put 87 of the resampler's 1,402 registers south of the row's north edge. Fix (ceb9fe0): the
  resampler's registers that global placement puts there are moved just north of that edge and
  fixed, and global placement runs again round them.
* The second ECO round's setup repair stopped with RSZ-0074 on a net of that same path:

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_46942_/Y' and net '_06699_'
     at grid (1105200, 1882800): found route to 1 pins, expected 3

  64f74e1 makes that repair skip new buffers, and it stopped so again (pin ``_46830_/Y``), so r18's
  second round was finished without it, from a copy of the script outside the repository.
* ``make check-loads`` on its final database found four tree buffers that drove nothing, left so
  by the raised sparse-leaf buffers; cf9fc37 removes them in the clock tree step.

The clock balance itself did what it should: at slow the spread went from 0.719 ns routed to
0.420 ns after the ECO, and the halves from -0.033 to -0.030 ns (north 2.374, south 2.404 ns). The
sign-off's ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``constrained``,
``clocks``, ``electrical`` and ``placement`` passed on its final database (``signoff run ... --only``,
9 of 9), with the 94 spare groups in it and no entry for them in the configuration. Its table is
``runs/r18_stage_timing.txt`` (slow only).

Trial B: r18's netlist with the resampler's registers north
-----------------------------------------------------------

Global placement to global route of ceb9fe0's flow on r18's synthesis, 6 threads: all 1,402 resampler
registers north of the middle row after placement (r18: 87 south), and at global route setup
+0.057 ns at slow (r18 -0.946 ns, r17 -0.228 ns), hold +0.192 ns; the worst path is still
``first_2`` to ``phase_advanced_3[32]``, now on one side of the row.

Run r19
-------

Clean checkout at 64f74e1, 12 threads; stopped by us in detailed routing once r18 showed the idle
tree buffers, which r19's flow would have left as well.

Run r20: release 1.2
--------------------

Result: ``SIGNOFF PASS`` for ``ahlen_vdec`` (29 passed; ``frozen``, ``rebuilt``, ``levels``, ``faults``
and ``record`` had nothing to judge), the setup goal met with +0.435 ns, and every own check passed:
scan shift (8 chains, 10,965 flops), four-state reset on both netlists, BIST (and each stuck macro
on its own bit), trunk, layers, clock routes (worst detour 151.1 um), spares (farthest register
188.8 um), loads, chroma, whole field, pinout, EM (43.9% of the derated limit, ``runs/r20_em.txt``),
IR (0.42% at 1.25 times, ``runs/r20_ir.txt``, maps ``runs/r20_VDD_drop.png`` and
``runs/r20_VSS_drop.png``), views (10 read-back checks) and pad current. The whole run took 1 h 55 min
on 13 threads, the sign-off 40 min of it.

``NUM_CORES=13 make signoff RUN_NAME=r20 SIGNOFF_FLAGS=--record`` in a clean clone of cf9fc37, with an
empty build folder and ``HOME``. Stage times (``runtime.txt``): synthesis 60 s, placement 101 + 92 s,
clock tree 96 s, lanes 142 + 32 s, global route 135 + 160 s (9 extra overflow rounds, r17 10),
detailed route 1,288 s, ECO 23 + 34 + 987 + 378 s, final 58 s, GDS 640 s.

The flow's own lines for what is new:

.. code-block:: text

   spare cells: 94 groups of 16 cells in 10 free areas, 24048 um2, farthest free point 187.8 um from a group
   module sides: 87 registers moved north of the middle macro row
   sparse leaves: 55 buffers, 37 of them beside their leaf driver, 3 tree buffers left without a load removed
   rebuffer chains: 9 cells
   clock routes: PASS worst detour 113.0 um among 2418 nets, bound 400 um
   eco before slow: setup WNS 0.371 ns, hold WNS 0.157 ns
   clock balance: 110 units, target 2.345 ns at slow (the later half's register tree)
   clock balance: north half, 5031 registers, mean 2.307 ns before, 2.344 ns after (new wires not extracted)
   clock balance: south half, 5012 registers, mean 2.259 ns before, 2.342 ns after (new wires not extracted)
   clock balance: 189 buffers, 96 first buffers resized
   eco after slow: setup WNS 0.435 ns, hold WNS 0.082 ns
   clock balance: 110 units, target 2.360 ns at slow (the later half's register tree)
   clock balance: 0 buffers, 63 first buffers resized
   eco hold: 0 endpoints miss hold after the first round:
   eco after slow: setup WNS 0.435 ns, hold WNS 0.117 ns
   eco after fast: setup WNS 5.684 ns, hold WNS 0.032 ns

(The clock balance counts registers by the half whose root their clock reaches, spare flops and
registers behind a clock gate of the other half aside; ``make stage-timing`` counts every register
clock pin of each half, 5,125 north and 5,106 south with the spare flops.)

Before and after, at slow
~~~~~~~~~~~~~~~~~~~~~~~~~

One corner a session, ``make stage-timing`` (``runs/r17_stage_timing.txt`` without the half columns,
``runs/r20_stage_timing.txt`` with them, every corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup r17
     - Setup r20
     - Hold r17
     - Hold r20
     - Spread r17
     - Spread r20
     - Skew r17 / r20 (report)
     - North - south r17
     - North - south r20
   * - clock tree (``4_1_cts``)
     - +0.100
     - +0.114
     - +0.190
     - +0.171
     - 0.654
     - 0.759
     - 1.587 / 1.839
     - +0.129
     - +0.107
   * - global route (``5_1_grt``)
     - -0.228
     - -0.026
     - +0.153
     - +0.207
     - 0.765
     - 0.777
     - 1.611 / 1.785
     - +0.194
     - +0.129
   * - routed (``5_route``)
     - +0.338
     - +0.371
     - +0.147
     - +0.157
     - 0.802
     - 0.767
     - 1.666 / 2.036
     - \-
     - +0.047
   * - ECO, first round (``5_2_1_eco``)
     - +0.356
     - +0.435
     - +0.147
     - +0.082
     - 0.800
     - 0.513
     - 1.663 / 2.055
     - \-
     - -0.024
   * - final (``6_final``)
     - +0.356
     - +0.435
     - +0.147
     - +0.117
     - 0.800
     - 0.517
     - 1.663 / 2.055
     - +0.053
     - -0.008

r17's half means come from the hand probe that ``make stage-timing`` now makes (clock tree stage,
global route and final database; the routed and ECO stages were not timed per half).
r20's final means are 2.381 ns north and 2.389 ns south (targets: within 0.050 ns, met; spread at
most 0.65 ns, met with 0.517). Hold at typical and fast on the final database: +0.081 and +0.032 ns
(r17 +0.072 and +0.047). The skew that ``report_clock_skew`` gives counts the macros, which are clocked
about 1.1 ns ahead of the registers by design; it rose with the registers' mean arrival (2.120 ns in
r17, 2.385 ns in r20), since the balance pulls every unit to the later register tree. Delay cells: 846
(r17 582).

Ten worst setup paths at slow, final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

    1   0.435   0  0.000  u_core.u_chroma_demod.u_burst.g0_select[1]$_DFF_PN0_/Q -> u_core.u_chroma_demod.u_burst.g1_step_three_halves[23]$_DFF_PN0_/D
    2   0.475   0  0.000  u_core.u_chroma_demod.u_burst.g0_select[1]$_DFF_PN0_/Q -> u_core.u_chroma_demod.u_burst.g1_step_three_halves[22]$_DFF_PN0_/D
    3   0.679   8  5.119  u_core.g_out_lane[2].u_out_lane.even_held[2]$_DFF_NN0_/Q -> lane2_d[2]
    4   0.689   0  0.000  u_core.u_chroma_demod.u_burst.g0_select[1]$_DFF_PN0_/Q -> u_core.u_chroma_demod.u_burst.g1_step_three_halves[21]$_DFF_PN0_/D
    5   0.740   0  0.000  u_core.u_chroma_demod.u_burst.g1_select[2]$_DFF_PN0_/Q -> u_core.u_chroma_demod.u_burst.g_channel[4].increment_entry[19]$_DFF_PN0_/D
    6   0.747   0  0.000  u_core.u_resampler.first_2$_DFF_P_/Q -> u_core.u_resampler.phase_advanced_3[32]$_DFF_P_/D
    7   0.751   0  0.000  u_core.u_chroma_demod.u_burst.g1_select[2]$_DFF_PN0_/Q -> u_core.u_chroma_demod.u_burst.g_channel[1].increment_entry[19]$_DFF_PN0_/D
    8   0.758   0  0.000  u_core.u_chroma_demod.u_burst.g1_select[2]$_DFF_PN0_/Q -> u_core.u_chroma_demod.u_burst.g_channel[2].increment_entry[19]$_DFF_PN0_/D
    9   0.766   0  0.000  u_core.u_resampler.first_2$_DFF_P_/Q -> u_core.u_resampler.phase_advanced_3[31]$_DFF_P_/D
   10   0.789   0  0.000  u_core.u_chroma_demod.u_burst.g1_select[2]$_DFF_PN0_/Q -> u_core.u_chroma_demod.u_burst.g_channel[5].increment_entry[19]$_DFF_PN0_/D

The resampler's adder (``first_2`` to ``phase_advanced_3[32]``), r18's worst at -0.494 ns, is now
sixth at +0.747 ns. Lane 2's output (``lane2_d[2]``, +0.679 ns through its eight delay cells) is
third: the ECO gave lane 2's forwarded clock multiplexer a stronger cell (its pad input had 2.195 ns
of slew at slow), which moved that lane's clock earlier, as in r12 and r14.

Spare groups
~~~~~~~~~~~~

``make check-spares`` on r20's final database:

.. code-block:: text

   spares: 94 groups in /var/cache/ahlen_vdec/r20build/ahlen_vdec/6_final.odb
     master                cells   area um2
     sg13g2_a21oi_1           94      852.8
     sg13g2_buf_4             94     1364.4
     sg13g2_inv_2            188     1364.4
     sg13g2_mux2_1            94     1705.5
     sg13g2_nand2_1          188     1364.4
     sg13g2_nor2_1           188     1364.4
     sg13g2_sdfrbpq_1        188    11938.8
     sg13g2_tielo            376     2728.9
     sg13g2_xor2_1            94     1364.4
     total                  1504    24048.1
     spare area 24048.1 um2 is 1.93% of 1244633.0 um2 of standard cells (CORE class with the spares)
     fill and decap cells left out of the standard-cell area: sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8
     spare flops on core_clk nets: 188 clknet_7_64__leaf_core_clk_south_regs, clknet_leaf_0_core_clk_north_regs, clknet_leaf_0_core_clk_south_regs, clknet_leaf_105_core_clk_north_regs, ...
     tie nets: 376, largest fanout 8
     registers: 10965 of sg13g2_sdfrbpq_1 10204, sg13g2_sdfrbpq_2 761
     farthest register u_core.u_chroma_demod.u_burst.g3_sample\[0\]$_DFF_PN0_, 188.8 um from the centre of spare_g024, reach 200 um
   spares: PASS 94 groups, 24048.1 um2 (1.93%), farthest register 188.8 um from a group

Without the spares the standard cells take 1,220,585 um2 on the final database, so the spares are
1.97% of them (1.93% of all with them). Utilization (cells and macros over the core,
``scripts/check_floorplan.tcl``): 57.5% at placement without the spares and 58.0% with them, 59.1% and
59.5% on the final database. The check fails on r17's final database, which has none:

.. code-block:: text

   spares: FAIL no spare groups (spare_gNNN_* instances) in .../r17build/ahlen_vdec/6_final.odb

and on copies of a placed database with one spare input taken off its tie net (``inputs: 1 failed``)
and one spare set to PLACED (``placement: 1 failed``). No check of the sign-off reports a spare cell:
``structure``, ``equiv``, ``rtl``, ``constrained``, ``clocks`` and ``electrical`` pass on r18's and r20's
final databases with the 94 groups in them and no entry for them in ``signoff/ahlen_vdec.toml``. The
flow's own ``check_setup`` of unconstrained endpoints (``make ci-place``) passes with them too. ``make
check-loads`` counts the 1,128 spare gates and flops whose outputs are open and the tree builder's
497 dummy loads, and finds no other cell that drives nothing; it fails on r14's final database with
its four idle inverters.

Attempts at the clock targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes, each measured on the final database at slow:

.. list-table::
   :header-rows: 1

   * - Layout
     - What it had
     - North - south (ns)
     - Spread (ns)
   * - r17
     - neither
     - +0.053
     - 0.800
   * - trial A
     - r17's tree and route, the clock balance (both rounds)
     - about -0.03 (first round's extraction -0.056, second round's sizing predicted -0.031)
     - \-
   * - r18
     - raised sparse leaves, clock balance (both rounds)
     - -0.030
     - 0.420
   * - r20
     - raised sparse leaves without idle buffers, clock balance, resampler north
     - -0.008
     - 0.517

Review findings
~~~~~~~~~~~~~~~

* ``store_held``: the reason of 4e311f7 (a release register beside each unit, over a short net)
  holds for the line stores, which stand in all three macro rows, so synthesis now keeps the six
  registers apart (bcf4f8e): r20's netlist has ``store_held[0]`` to ``[5]``, 10,965 flops in all.
* Detours of signal nets: ``make net-detours`` on r17 (``runs/r17_net_detours.txt``) and r20
  (``runs/r20_net_detours.txt``). In both, the ten largest detours are buffered long wires with pins
  on both sides of the middle macro row, and none is on a path within 0.5 ns of the worst: in r20 the
  closest has 3.13 ns of slack on the final database (worst +0.435 ns) and 3.59 ns at global route
  (worst -0.026 ns). No fix was made. Global routing needed 9 extra overflow rounds (r17 10).
* The supply current table's caption names the run: ``make signoff`` needs ``RUN_NAME`` and writes
  "run r20 (layout of cf9fc37)".

Release run
~~~~~~~~~~~

``signoff run signoff/ahlen_vdec.toml --release --out build/signoff_release`` in r20's clone at
3257a6e (which adds r20's ``runs/signoff.csv``), on r20's build, 39 minutes:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ahlen_vdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 is signed off on r20: flow at cf9fc37, figures at 3257a6e.
