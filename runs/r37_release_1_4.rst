Runs r34 to r37: release 1.4 signed off
=======================================

Release 1.4 is a full-mask revision of release 1.3 that recovers power on the same die, pads,
pinout and macro placement. The RTL takes release 1.3's interrupt polarity patch, synthesis gates
the clocks of ``core_clk`` registers that share a load enable, the tree step builds the two half
trees to the same depth and hangs each clock gate at its registers' depth, a power recovery
session sizes cells down, and the routed balance brings every unit to the mean of the two halves.
The baseline of every lever is ``runs/r24_power_baseline.rst``; runs r26 to r33 are in
``runs/r33_release_1_4.rst``.

Runs
----

Every run was ``make signoff RUN_NAME=rNN SIGNOFF_FLAGS=--record`` in a clean clone with an empty
build folder and ``HOME``, on the Makefile's 13 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Run
     - Commit
     - Result
   * - r34
     - ab777aa
     - Stopped by the clock route check at global routing: ``core_clk_north`` 443.0 um and
       ``core_clk_spine`` 413.3 um over their trees. The two macro nets, now apart, went 157.0 and
       96.3 um round.
   * - r35
     - 8304f2a
     - GDS and ``SIGNOFF PASS`` (29 checks passed, goals 5 of 5); every own check passed but
       ``check-bist``, whose normal run failed on the synthesized and final netlists (see BIST below).
   * - r36
     - ac60039
     - GDS, and every own check that ran passed, ``check-bist`` among them (normal run and the twelve
       stuck macros). The machine stopped during the sign-off's DRC and LVS, after its power, gate
       simulation and mutant checks had passed, so r36 has no sign-off verdict, and its build was
       lost with the machine. Before that, its fingerprint was compared with r35's build and found
       equal.
   * - r37
     - 354b3ab
     - GDS and ``SIGNOFF PASS`` with every own check passing; the release run passed on its build.
       The figures below are r37's. Against 8304f2a, ac60039 changes only the BIST check and the docs
       and 354b3ab only the clock tree picture's label, so r37 ran r35's flow.

What changed after r33
----------------------

r33 reached GDS past a failed clock route check, and its sign-off failed on a name clash of the
gates' delay elements, a tree buffer with 32 loads and six clock pins at 155.5 ps of slew. The name
clash and the fanout were mended in e9c8d58. These changes followed, each tried on a saved database
before a whole run:

* **Macro clock roots.** From r27 on, global routing led ``core_clk_macro``, which drove the four
  macro row buffers from the channel's south mouth, 561 to 1,495 um round the middle macro row. The
  macro tree now has two roots, ``u_clock_macro`` for the row buffers south of the middle row's centre
  line and ``u_clock_macro_upper``, on the spine, for those north of it, so no macro net crosses the
  row. In a trial global route on r33's placement the two nets still went 567 and 276 um round while
  their roots stood at the channel's mouths; with the roots 120 um farther out, no macro net went more
  than 85 um round. In r34 the macro nets were fine, but the spine and the north half's root, which
  also start at the mouths, went 413 and 443 um round.
* **Channel mouths.** About 2,700 cells stood round the two mouths (37,000 um2 of cells in each 350
  by 156 um window). A partial placement blockage of 50% over each mouth, 75 um wider than the channel
  on each side and 156 um deep, made soft after global placement, since the detailed placer takes any
  blockage as full (it moved cells up to 495 um and left 90 spare cells off its rows in a trial).
  Global placement of the same netlist then put 19,400 um2 in each window, and the global route's
  worst ``core_clk`` detour was 146.7 um (r35, r36 and r37), 135.3 um on the final database.
* **Routed balance.** In r33 the balance took each unit's offset from the means read before any
  change, so units hung in a register tree that had just been padded got a delay element of their
  own on top, and the halves ended 142 ps apart after the first round. The balance now first sizes
  the two register trees' first buffers (the south half's level buffer and the north half's first
  buffer) so that the trees meet, aims at their mean, and measures each unit on the netlist as it
  stands, register trees first. Run on r33's routed database, it left the halves 5 ps apart with 14
  delay elements where r33's had 67.
* **Leaf slew.** The ECO grows a clock net's driver where a register clock pin passes
  ``ECO_CLOCK_SLEW_NS`` at slow, now 0.22 ns: r33's six pins read 0.2535 ns at slow and 155.5 ps at
  typical in the sign-off, above the 0.25 ns trigger of the time. In r37 no pin passed 0.22 ns in
  the first round, and the sign-off's worst register clock slew at typical is 115.9 ps.

Synthesis and the tree step
---------------------------

* Synthesis gated 1,311 ``core_clk`` registers behind 114 new ``sg13g2_slgcp_1`` in banks of 2 to
  120 (29 banks under 8 registers, 70 of 8 to 15, 8 of 16 to 31, 6 of 32 to 63 and one of 120), every
  one of the 222 gates' ``SCE`` on ``test_mode_core``. 73 ``core_clk`` registers keep their own enable
  and multiplexer. No ``afe_clk`` or ``out_clk`` register is gated. The netlist has 53,847 cells, 43,272
  of them logic cells, where release 1.3's synthesis had 57,077 and 45,404.
* The tree step read 11 register levels north and 10 south, and gave the south half a level buffer
  (``dlygate4sd1_1`` on the tree stage's estimates, north less south -0.018 ns). Eight buffers split
  tree buffers with more than 8 loads, 51 sparse-leaf buffers joined nearer leaves, 81 gates moved
  down their half's tree, 184 got one delay element, and 23 tree buffers left without a load were
  removed. On the tree stage's estimates the registers' mean arrival at slow was 2.921 ns and the
  macros' 1.384 ns (1.538 ns early). Hold repair added 202 delay cells at the tree step and 83 at
  global routing (285 in all, the data path delay cells of the tables).
* Power recovery sized down 1,614 cells and held the 247 cells of the lane and AFE paths.
* Global routing ended with no overflow, and its clock route check passed (worst 146.7 um).

ECO rounds
----------

Both rounds ran in full: each repair reported no setup or hold violation left, and no repair stopped
with RSZ-0074. The first round's balance found the register trees at 2.476 ns north and 2.818 ns
south at slow, sized both first buffers to ``buf_4`` (2.511 and 2.512 ns), aimed at 2.511 ns, added 3
delay elements and resized 107 first buffers: halves 2.540 and 2.541 ns before the new wires were
extracted. The second round, on its own extraction, gave the north tree's first buffer a ``buf_2`` and
resized 44 first buffers (halves 2.549 and 2.551 ns). No clock net's driver grew for slew. The first
round routed 321 nets again and the second 90.

BIST
----

r35's ``check-bist`` failed its normal run on the final netlist: lane 0 sent 1,440 active bytes a
line on channels 0 and 1, the count of 720H, where the reset standard is NTSC 960H. The sign-off's gate
simulation of the same synthesized and final netlists passed every bench case, the bist case among
them. The same failure came on r35's synthesized netlist, and not on a synthesis of the same RTL
without the new gates, so it came with the gating. A probe on the synthesized netlist showed that
channel 0's standard registers, behind the gate ``clock_gate_51`` that opens only on a write to
that channel's control register, never left their random starting value: the cells' models take an
asynchronous reset at a falling edge of ``RESET_B`` or at a clock edge while it is low, and with
random starting values their reset net started low and never fell. The silicon takes the reset at
the level. Since ac60039 the BIST simulation starts every signal at one, so that the fall of
``rst_n`` at time zero reaches every reset pin as an edge; on r35's final netlist the normal run then
passed in 20,506 cycles, and a run with macro 5 stuck failed on ``BIST_FAIL0`` bit 5 alone. Registers
without a reset now start at one in every BIST run rather than at random values (check notes, BIST).

Sign-off of r37
---------------

``make signoff RUN_NAME=r37 SIGNOFF_FLAGS=--record`` in a clean clone of 354b3ab: ``SIGNOFF PASS``,
29 checks passed, goals 5 of 5 (``setup_slack_ns`` 0.531 against 0.185, ``power_mw`` 113.31 against
114.6, ``clock_power_mw`` 17.55 against 18.4, throughput 216.01 MSa/s and the die area). Own checks on the final database:
scan shift (8 chains, 10,966 flops, 366 to 1,674 bits), the four-state reset on the synthesized and
final netlists, BIST (normal run and the twelve stuck macros), the trunk (59.9 um, 0.0052 mA against
0.480 mA), the layers, the clock routes (worst 135.3 um), the spares (94 groups, 1.96%, farthest
register 188.8 um), the loads, the pinout, chroma in luma, the whole-field bench run, EM (worst
32.4% of the derated limit) and IR (0.37% at 1.25 times the workload's power) all pass, and the
hand-off views were written and read back. The release run, ``signoff run signoff/ahlen_vdec.toml
--release`` on r37's build, gave ``SIGNOFF PASS`` (30 checks passed, ``record`` comparing 16 figures
with r37's in ``runs/signoff.csv``). Release 1.4's fingerprint, ``releases/release_1_4.fingerprint``,
was written from r37's build.

Stage timing of r37's databases (``make stage-timing``, one corner a session) is in
``runs/r37_stage_timing.txt``: setup +0.531 / +3.402 / +4.715 ns and hold +0.162 / +0.079 / +0.035 ns
at slow / typical / fast, 743 delay cells, the registers' clock arrival at slow 2.241 to 2.866 ns
(spread 0.626 ns), halves 2.558 ns north and 2.566 ns south (8 ps). None of the ten worst setup
paths carries a delay cell.

Before and after
----------------

The tables in ``runs/r37_release_1_4_tables.rst`` are written by ``scripts/release_compare.py`` from
r24b's build and sign-off of release 1.3 (see Release 1.3 rebuilt, whose layout equals r24's) and
r37's. In short, at typical on the workload:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - r24b (release 1.3)
     - r37
     - Change
   * - Power
     - 122.02 mW
     - 113.31 mW
     - -8.71 mW (-7.1%); the core's 92.26 mW less 9.4%
   * - Clock network
     - 21.57 mW
     - 17.55 mW
     - -4.02 mW
   * - Sequential
     - 49.26 mW
     - 44.68 mW
     - -4.57 mW
   * - Combinational
     - 12.03 mW
     - 11.92 mW
     - -0.11 mW
   * - Registers' mean clock arrival at slow
     - 2.385 ns
     - 2.563 ns
     - +0.177 ns
   * - Spread of register clock arrival at slow
     - 0.517 ns
     - 0.626 ns
     - +0.109 ns
   * - Delay cells on data paths (hold)
     - 550
     - 285
     - -265
   * - Delay cells in the clock nets
     - 0 (189 ``buf_2`` of the balance)
     - 148 (and 37 ``buf_2``)
     - see the tree table

Release 1.3 rebuilt
-------------------

Release 1.3's build of r24 was lost with the machine, so r24b rebuilt it for the tables: a clean
clone of 99aaf39 with an empty build folder and ``HOME``, release 1.2's base by ``make
build/ahlen_vdec/6_final.gds reports``, then ``make signoff-1.3 RUN_NAME=r24b``, which makes the
revision on the base and signs it off (not release 1.2's own sign-off, the paths or the release
bars of ``make release-1.3``). The base ran on 2 threads through its detailed route and the first
part of its ECO stage, and was then stopped and continued on the Makefile's 13 threads, which ran the
ECO stage again from its start; the flow gives the same layout at 2 and 13 threads (r22t2 in
``runs/r24_release_1_3.rst``). Results:

* The base's fingerprint equals ``releases/release_1_2.fingerprint`` (59 lines), which the revision's
  ECO stage checks before it starts, and the revision's equals ``releases/release_1_3.fingerprint``
  (59 lines, ``scripts/release_fingerprint.py --compare``).
* The revision's sign-off: 30 checks passed, ``frozen`` among them, and ``record`` failed on
  ``excepted_endpoints`` (25,946 against 25,944). The sign-off ran without ``--record``, so it compared
  the revision's figures with the ``runs/signoff.csv`` of 99aaf39, which holds release 1.2's (r20);
  the revision's one new register accounts for the two endpoints. Power 122.02 mW, setup +0.435 ns
  and hold +0.032 ns, as r24. Every own check on the revision's database passed, the GDS layer check
  among them.
* The tables' run times of r24b are not release 1.3's: its detailed route and first ECO ran on 2
  threads, and its ECO stage ran twice.

Levers against their estimates
------------------------------

One run measures the sum of the levers, not each apart. The baseline estimated 5.35 mW for gating
banks of 8 or more (about 0.4 mW more for banks of 2 or more, as built), 0.61 mW for the balance
padding and 0.51 mW for sizing, 6.9 mW in all, and left the ``buf_2`` leaves out; the plan expected
3.2 mW from the tree. Measured: 8.71 mW in all. The sequential group, which holds the registers' own
clock pin power and the removed multiplexers, fell by 4.57 mW, and the 114 new gates feed 1,311
registers that no longer take an edge while their bank is idle: that is the gating lever, 4.57 mW
against about 5.75 mW estimated. The clock network fell by 4.02 mW, with 1,017 ``buf_2`` in the clock
nets (37 of them delay elements ahead of gates, the rest leaves) where release 1.3's leaves were ``buf_4``, no balance padding string (3 delay elements where release 1.3 had 189
``buf_2``) but 184 delay elements ahead of gates and the 114 new gates' own power: the tree and leaf
levers together, against 0.61 mW estimated for the padding alone. Combinational power fell by 0.11
mW. That group holds both the 1,311 feedback multiplexers that gating removed and the cells that
power recovery sized down (estimated at 0.51 mW), besides the gates' enable logic and every repair,
so the run does not separate them; the sizing lever came in well under its estimate, at most
0.11 mW unless other combinational power rose.

Tried and dropped
-----------------

* The crossing buffer at the channel's north end (r32) and row buffers 30 um off their row (r31):
  both made the detours worse (records of r31 and r32 in ``runs/r33_release_1_4.rst``).
* The macro roots split but at the channel's mouths: 567 and 276 um round in a trial.
* ``-critical_nets_percentage 20`` in global routing on the same trial: no change (567.4 um).
* An inclusive region (fence) for the resampler and timing-driven global placement (before r26).

Repeat
------

r37 ran the flow of r35 (the stages' inputs of 8304f2a, ac60039 and 354b3ab are equal). Its balance
steps, its stage timing and every sign-off figure that r35's record gives equal r35's to the digits
given, and r36's fingerprint, written before the machine stopped, equalled r35's build. The builds of
r35 and r36 were lost with that machine, so r37's fingerprint could not be compared with them. The
stage times differ by the machine's load.

What is open
------------

* The macros' lead over the registers' mean at slow is 1.506 ns (1.145 ns in r24), and the mean
  register arrival at slow 2.563 ns (2.385 ns in r24): the tree is a level deeper in the south half
  and the gates sit at their registers' depth, so both halves meet later than release 1.3's. The
  spread, 0.626 ns, is 24 ps under its 0.65 ns bound.
* The BIST check's registers without a reset start at one in every run, not at random values.
* 14 of 34,851 RTL compare points rest on 20,000 random cycles (sign-off ``rtl``, r37); the dummy
  loads and unused spares drive nothing by design.
