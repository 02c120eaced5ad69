Run r38: release 1.5
====================

Release 1.5 is a full-mask revision of release 1.4 on the same die, pads, pinout, macro placement,
RTL and bench. Each half's ``core_clk`` register tree is built to the plan that the specification
derives (Clock tree plan), the routed balance works on smaller units, the sign-off runs the kit's
extra DRC rules, the metal fill keeps the deck's filler space, synthesis keeps every kept register
whole, and the BIST simulation starts from random values. The before and after tables against
release 1.4 (run r37) are in ``runs/r38_release_1_5_tables.rst``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Run
     - Commit
     - Result
   * - r37x
     - 240427b
     - The sign-off's ``drc`` alone (``--only drc``) with the extra rules on r37's GDS, in a clone
       whose configuration left out ``extra_rules = false``: 863 rules in 5,418 s, and four rules
       fired, all on the metal fill (see The DRC deck). Not a release run.
   * - t38
     - 3ae9b85 less its last edits
     - A trial of the tree plan and the balance on r37's placement (r37's synthesis and placement
       copied into the working build, the flow run from the tree step to GDS on 10 threads), and
       the sign-off's ``power`` alone on it. Its build was later overwritten in part, so only the
       figures below stand: 14.83 mW of clock power and 110.56 mW in all on the workload, setup
       +0.433 ns and hold +0.254 ns at slow and +0.057 ns at fast (the flow's report), an arrival
       spread of 0.301 ns at slow (``make check-spread``), 59.0% utilization.
   * - r38
     - 3ae9b85
     - GDS and ``SIGNOFF PASS`` (29 passed, goals 5 of 5: 111.06 mW, clock 15.13 mW, setup +0.554 ns), the extra DRC rules run (863 rules); every own check passed but ``check-bist``, whose seed-1 normal run failed to build beside ``check-bist-planted`` in a shared folder (see BIST), and which passed 39 of 39 when run again alone; release run ``SIGNOFF PASS``, 30 checks passed, ``record`` 16 of 16 against r38's figures

r38 was ``make signoff RUN_NAME=r38 SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder and ``HOME``, on the Makefile's 13 threads.

What changed from release 1.4
-----------------------------

- **Register trees by plan** (3ae9b85). The tree step keeps the tree builder's leaves and rebuilds
  each half's register tree above them to the specification's plan: levels of at most 5, 5, 8, 8 and
  8 loads from the leaves up, of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and three ``sg13g2_buf_16``, each
  buffer at the centre of its group. Clock gates join the level at which their registers come as
  deep as the ungated ones (level 3), registers on the tree builder's branches join the nearest leaf
  with room, and every dummy load of the core's register and gated trees goes. The ``afe_clk`` and
  ``out_clk`` trees are built by the same call with the same settings and are not touched.
- **Balance units** (3ae9b85). The ECO's clock balance works on each level-1 subtree of the plan
  (about 40 registers) and each clock gate's registers, no longer on a half's ungated registers as
  one unit.
- **Metal fill** (c105f39). A fill square closer than 0.42 um to another goes (see The DRC deck),
  and the sign-off runs the kit's extra rules.
- **Synthesis** (a477e7c). ``wreduce`` leaves kept registers whole (see RTL compare points).
- **BIST and checks** (636aa35). Random starting values with traced release flops,
  ``check-spread`` and its planted case, and no FAIL text from a passing check.
- **Goals.** ``clock_power_mw`` at most 15.8 and ``power_mw`` at most 112.0.

The tree against its plan
-------------------------

The tree step's report, before routing, gives six buffers from each half's root to most of its
registers, as the plan derives, in both halves (r38's ``cts.log``)::

  register tree north: 497 leaves, 15 registers from branches among them, buffers by level from the
    leaves up 497 100 20 14 3 1, 84 dummy loads removed, 94 clock gates among them by the depth of
    their own trees
  register tree south: 370 leaves, 10 registers from branches among them, buffers by level from the
    leaves up 370 74 15 18 3 1, 96 dummy loads removed, 128 clock gates among them by the depth of
    their own trees
  gated trees: 280 dummy loads removed
  clock tree levels: north register tree, most registers (3644) behind 6 buffers
  clock tree levels: south register tree, most registers (2600) behind 6 buffers
  clock gates by depth: 0 gates moved in their half's tree, 0 given a delay element, 222 already at
    their depth

.. list-table:: The plan's levels against r38's tree step (plan: the specification's Clock tree plan
   on r37's leaves; built: the tree step's report)
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Plan, north and south
     - Built in r38, north and south
   * - 5, below the root
     - 1 and 1 ``sg13g2_buf_16``
     - 1 and 1
   * - 4
     - 3 and 3 ``sg13g2_buf_16``
     - 3 and 3
   * - 3, with the clock gates
     - 14 and 18 ``sg13g2_buf_16``
     - 14 and 18, over 94 and 128 gates
   * - 2
     - 21 and 16 ``sg13g2_buf_8``
     - 20 and 15
   * - 1
     - 101 and 76 ``sg13g2_buf_4``
     - 100 and 74
   * - leaves
     - 503 and 379 ``sg13g2_buf_2``
     - 497 and 370

On the final database 4,750 of the north half's 5,042 register clock pins and 4,327 of the south
half's 5,013 sit six cells below the root, and the rest seven, behind the 118 delay elements that
the balance put in front of early units. The balance also sized 280 first buffers in the first ECO
round and 129 in the second; most level-1 buffers so became ``buf_2`` or ``buf_8`` instead of the
plan's ``buf_4``. The level-by-level cell counts, arrivals and dummy loads of both runs are in the
tables file, from ``scripts/clock_tree_report.py``.

The plan expected a register mean of about 1.9 ns at slow in the routed layout and a lead of about
0.85 ns for the macros. r38's sign-off extraction gives a register mean of 1.965 ns (release 1.4:
2.563 ns), the halves 1.969 ns north and 1.961 ns south (9 ps apart), the macros at 1.072 ns and so
0.893 ns ahead, and an arrival spread of 0.221 ns (1.862 to 2.082 ns over the 10,055 registers that
the balance owns; ``make check-spread`` on the final database gave the same figure). No
``sg13g2_dlygate`` drives a macro pin (r37 and r38 alike), and hold at the macro pins is met in
every mode and corner (sign-off ``slack``).

Clock power
-----------

The specification estimated 15.9 mW from r37's 17.55 mW before the tree was built, 1.6 mW below:
the plan's nets and buffers above the leaves against r37's 330 branch buffers (5.19 mW) and dummy
loads (0.42 mW), with the leaves, gates and gated trees unchanged. The trial t38 gave 14.83 mW and
r38 gives 15.13 mW on the workload at typical, 2.4 mW below r37. By the split of
``scripts/clock_tree_report.py`` (the clock cells' internal power from the sign-off's instance
powers, and each clock net's switching shared between wire and pins by capacitance, an estimate):

.. list-table:: Clock power at typical on the workload, mW (r37 and r38)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - r37
     - r38
     - Change
   * - Register trees' buffers, internal
     - 4.923
     - 3.955
     - -0.968
   * - Gated trees' buffers, internal
     - 0.910
     - 0.993
     - +0.083
   * - Clock gates, internal
     - 0.460
     - 0.461
     - +0.001
   * - Delay cells in clock nets, internal
     - 0.620
     - 0.273
     - -0.347
   * - Dummy loads, internal
     - 0.417
     - 0.023
     - -0.394
   * - Switching of clock wires
     - 4.642
     - 4.264
     - -0.379
   * - Switching of register clock pins
     - 3.205
     - 3.210
     - +0.005
   * - Switching of tree cells' input pins
     - 1.636
     - 1.204
     - -0.432
   * - Macro, port and other trees and pins
     - 0.548
     - 0.560
     - +0.012
   * - Sum, the clock cells of the instance list
     - 17.361
     - 14.943
     - -2.417

The sign-off's clock group holds 0.19 mW more than the clock cells of its instance list in both runs
(clock pads and multiplexer select pins on clock nets among it). The estimate missed the wires: it
left out the shorter nets of the plan against the binary tree's and counted on none of the 0.35 mW
that the balance no longer spends on delay cells.

The DRC deck
------------

r37x ran the sign-off's ``drc`` with the kit's extra rules on r37's GDS. Four rules fired, all on
the metal fill that ``flow/gds.py`` draws::

  fail rule/M2Fil.b: 84 of 'Min. Metal2:filler space = 0.42' at (1834.00, 917.29) ... and 81 more
  fail rule/M3Fil.b: 82 of 'Min. Metal3:filler space = 0.42' at (935.05, 2059.61) ... and 79 more
  fail rule/M4Fil.b: 19 of 'Min. Metal4:filler space = 0.42' at (1512.10, 1358.54) ... and 16 more
  fail rule/M5Fil.b: 10 of 'Min. Metal5:filler space = 0.42' at (1344.91, 1344.12) ... and 7 more

The fill fills each part of the free region from the part's own corner, so squares of two parts that
meet at a corner or a narrow gap, and squares of different sizes placed one pass after the other, can
stand closer than 0.42 um. The fix (c105f39) finds every pair of squares closer than that after the
fill and removes both. A scratch rebuild of r37's GDS with the fix removed 148, 134, 32 and 16
squares on Metal2 to Metal5, and a scratch KLayout space check of the fill layers, which counted
84, 82, 19 and 10 pairs on r37's GDS, counted none on the rebuild (not the kit's deck). In r38 the
fill removed 138, 124, 38 and 6 squares, and the sign-off's deck with the extra rules found no
marker. The drc item's notes of the two runs on r38's build:

From ``make signoff`` (r38), ``drc`` passed, 3 of 3 items, 5857 s::

  gds/wires: 0 shapes of the database are missing from the GDS
  gds/cells: 0 cells differ between the GDS and the database
  deck: ran 863 KLayout rules, density; markers in build/signoff/full/drc
  note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, sg13g2_Filler200, sg13g2_Filler2000, sg13g2_Filler400, sg13g2_Filler4000, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadOut4mA, sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
  note: not counted: 1035 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

From the release run on r38's build, ``drc`` passed, 3 of 3 items, 2553 s::

  gds/wires: 0 shapes of the database are missing from the GDS
  gds/cells: 0 cells differ between the GDS and the database
  deck: ran 591 KLayout rules, density; markers in build/signoff_release/drc
  note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, sg13g2_Filler200, sg13g2_Filler2000, sg13g2_Filler400, sg13g2_Filler4000, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadOut4mA, sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: not counted: 1035 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The rule count shows the extra rules in the ``make signoff`` run and their absence from the release
run, which leaves them out on a design of over 10,000 cells. r37x took 5,418 s for its ``drc`` check;
r38's took 5,857 s.

BIST
----

The BIST simulation now starts from random values at seeds 1, 2 and 3, except for the flops whose
outputs reach a register's clear or preset pin, which start released. ``scripts/reset_release.py``
traces them in the netlist and found 26 on r37's netlists and on r38's: the eight synchronizers'
``held`` stages, the units' release registers (``front_held``, ``resample_held``,
``store_held[5:0]``, ``comb_held``, ``demod_held``, ``pack_held``, ``regs_held``, ``bist_held``)
and the register block's four soft reset bits. ``front_held`` reaches ``bist_held`` only through
its scan input, and each drives its own reset gate. Each run checks that every register with a clear
holds its reset value when ``rst_n`` rises (5,213 of 5,213).

- r37's final and synthesized netlists: normal and twelve stuck runs pass at all three seeds (39 of
  39 each, 883 s and 579 s), each stuck macro on its own bit alone.
- r38's synthesized netlist (``make check-bist-synth``): 39 of 39.
- r38's final netlist, in ``make signoff``: normal and twelve stuck runs at three seeds, of which the seed-1 normal run failed before simulating: its Verilator build exited with 2 while ``check-bist-planted``, run beside it, built in the same folder (fixed in f156788, each now builds in a folder of its own; the first build's log was overwritten by the second, so the cause is read from the timing and the shared folder). The other 38 runs passed. ``make check-bist`` at f156788 on r38's final netlist then passed all 39 (each stuck macro on its own bit alone, every normal run 20,506 cycles with no fail bit and no reserved byte).
- The planted case (``make check-bist-planted``): seeds 4 to 6 start ``regs_held`` at 1 and plant
  nothing; at seed 7 it starts at 0, and the run fails with channels 0, 1, 4 and 5 at 1,440 active
  bytes a line, lane 0 among them (r37's and r38's final netlists). The review expected lane 0 alone;
  ``regs_held`` clears the standard registers of every channel, so which channels stay at 720H
  follows their random start, and no seed of 1 to 60 gave lane 0 alone on r37's netlist. At 10 of
  those 60 seeds the planted run stops before BIST, since the interrupt enables keep random values
  too.

RTL compare points
------------------

Release 1.4's ``rtl`` check left 14 of 34,851 compare points on 20,000 random cycles: bits 4 to 9
of ``u_core.u_chroma_demod.u_burst.g4_u`` and bits 3 to 10 of ``g4_v``, the middle columns (product
bits 6 to 13) of the two burst mixer products ``(g3_sample * g3_sine + 4) >>> 3`` and the same with
``g3_cosine``. ``g3_sine`` and ``g3_cosine`` are 8-bit registers loaded with 7-bit signed values, so
bit 7 copies bit 6. Synthesis's ``wreduce`` trimmed that bit although the register is kept
(``Removed top 1 bits (of 8) from FF cell ... g3_sine``), and built 8 x 7 products where the RTL has
8 x 8. The two arrays share almost no internal nodes in the middle columns, so each bit fell to one
SAT call, which needed 5,521 to 33,758 conflicts against the check's 3,000. In scratch proofs of the
burst unit, the RTL against r37's netlist left 12 bits open after 10.3 s of fraiging, and against a
netlist that keeps the bit none (0.08 s); Booth coding, retiming and sharing play no part. Synthesis
now leaves kept registers whole (a477e7c), at 150 more cells and 11 more flops (``g3_sine[7]``,
``g3_cosine[7]``, ``g4_u[15:13]``, ``g4_v[15:13]`` and three filter bits). r38's ``rtl`` check:
every compare point proved, with no point left on random cycles: 29 of 29 outputs, 10,984 of 10,984 registers' next states and 1,896 of 1,896 macro inputs (902 s).

Hold at fast
------------

The worst hold path of r38 at fast is +0.0545 ns (release 1.4: +0.035 ns), from
``u_core.g_channel[4].u_line_store.read_stage[2]`` to
``u_core.u_chroma_demod.u_burst.g_accumulator[5].second_entry[24]``. It launches at 0.776 ns (an
ungated register on a south leaf) and captures at 0.964 ns, behind the clock gate
``g_accumulator[5].u_second_gate``, its root buffer and leaf: the capture comes 0.188 ns later, less
0.045 ns of common path pessimism. The balance brings each gate's registers to the mean at slow,
where the gate's three cells and the ungated registers' three plan levels take the same time, but
at fast the gated path runs relatively slower, so gated registers capture late there. The next four
worst paths also end in the burst accumulators' gated registers (+0.057 to +0.073 ns). This skew is
the tree's, and it is not fixed in this release: balancing the gated units at fast as well would
take a change of the balance and another full run. Delay cells (``sg13g2_dlygate``): 193 added by hold
repair at the tree step and 586 in the final database, 47 of them in the clock nets (release 1.4: 350,
and 743 with 148 in the clock nets). Which of the data path delay cells cover the gated registers' late capture at fast was not traced.

Sign-off of r38
---------------

``make signoff`` gave ``SIGNOFF PASS``: 29 checks passed, goals 5 of 5 (power 111.06 mW against
112.0, clock power 15.13 mW against 15.8, setup +0.554 ns at slow against 0.185 ns), and
``record`` wrote 14 figures to ``runs/signoff.csv``. Hold is +0.246 / +0.150 / +0.055 ns at slow,
typical and fast, port register skew 0.423 ns, clock slew 112.3 ps at typical. The own checks beside
it: scan shift (8 chains, 10,977 flops), the four-state reset on both netlists, trunk, layers, clock
routes (134.2 um at global routing, 102.3 um routed), spares, loads (62 dummy loads, all on the port
trees), spread (0.221 ns), the planted BIST case, chroma, field and pinout passed, and after the
command EM (53.1% at 1.25 times, a VSS Metal1 rail at (1973.3, 1353.2) um; 32.4% in r37), IR
(0.35%), the views (10 read-back checks) and the pad current passed. ``check-bist`` failed on its
seed-1 normal run (see BIST), so ``make signoff`` ended with an error. The release bars,
``signoff run signoff/ahlen_vdec.toml --release`` on r38's build: ``SIGNOFF PASS``, 30 checks passed, ``record`` 16 of 16 against r38's figures.
``releases/release_1_5.fingerprint`` is written from r38's build. Stage timing of r38's databases
(``make stage-timing``) is in ``runs/r38_stage_timing.txt``, and the EM and IR excerpts in
``runs/r38_em.txt`` and ``runs/r38_ir.txt``.

Before and after
----------------

``runs/r38_release_1_5_tables.rst`` holds the tables of ``scripts/release_compare.py`` (power by
group and unit, registers and gates, the tree per half, slack and worst paths, the gates' enable
paths, scan, DRC rules and time, cells, wire length, utilization, IR, EM and run times) and of
``scripts/clock_tree_report.py`` (the tree level by level, buffers and dummy loads per tree, the
clock power split), r37 against r38. The first script's spread, 0.314 ns, counts the 188 unused spare
flops as release 1.4's figure did; ``make check-spread`` leaves them out and gives 0.221 ns.
Against r37: 2.25 mW less in all and 2.42 mW less in the clock group, the other groups within
0.12 mW; 150 more cells in synthesis but 712 fewer placed cells; 39,317 um less wire; the whole run
took longer, mostly in detailed routing, the ECO and the extra DRC rules.

Tried and dropped
-----------------

Each trial ran the tree step alone on r37's placement and was judged on placement estimates at slow
(``estimate_parasitics -placement``, default activities for the power), against r37's tree step on
the same estimates: 16.3 mW of clock power, register mean 2.923 ns, spread 0.633 ns.

- The tree builder's own multi-level clustering (``-sink_clustering_levels 2``, and 3, which gave the
  same tree): a second clustering of three leaves each cut the north half's binary tree by two
  levels, but left the south half as it was, and the halves 0.23 ns apart; 15.2 mW. The tree builder
  offers no fanout for that second level, so the plan's levels could not be set through it.
- All clock gates hung on each half's root first and then moved by the release 1.4 step: only 52 of
  222 found a net with room within reach, 182 took a delay element, and the arrivals spread over
  1.2 ns.
- Fanouts of 5, 5, 5, 5 and 1 from the leaves up: the gates, joining level 3, made 22 groups of five
  there, and the last level became six single-load buffers on the root.
- Registers from the tree builder's branches grouped under leaf buffers of their own by count alone:
  one group spanned 1,639 um, and its registers came 0.8 ns after the others. They now join the
  nearest leaf with room.
- Balance units of a half's whole ungated tree, as in release 1.4: not tried on the routed layout;
  the trial t38 went straight to level-1 units, since the estimates put most of the spread between
  the level-1 subtrees.

What is open
------------

- Hold at fast is +0.0545 ns, set by the gated registers' late capture at fast (see Hold at fast).
- The balance leaves most level-1 buffers at ``buf_2`` or ``buf_8`` and adds 118 delay elements,
  so the built tree differs from the plan's cells below level 2; the plan's levels and counts hold.
- The macros lead the register mean by 0.893 ns at slow, against 1.506 ns in release 1.4. Hold at
  their pins is met without delay cells; on the sign-off's slow extraction with the flow's
  constraints, the read path from ``A_DOUT`` keeps 1.62 ns of setup slack at slow (r37: 2.21 ns) and
  the macros' address and data pins 0.51 ns of hold (r37: 1.17 ns).
- The planted BIST case fails on channels 0, 1, 4 and 5, not on lane 0 alone as the review expected.

