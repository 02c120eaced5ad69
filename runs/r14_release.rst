Release run r14: clean checkout at 1963740
==========================================

The release 1.0 rests on this run. It ran ``NUM_CORES=14 make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of 1963740 (branch r14) with an empty build folder and an empty ``HOME``, on a machine
that had built nothing of the design before. 1963740 has an empty ``signoff/pending``. The run gave
**SIGNOFF PASS**, and every own check passed. Its ``runs/signoff.csv`` is committed in 4b55347, and
``signoff run signoff/ahlen_vdec.toml --release`` then ran on the same build at 4b55347 (below).
4b55347 and the later commits change only ``runs/``, ``README.md`` and ``doc/``.

Stages
------

Times are from the build's ``runtime.txt`` and the file times of the sign-off folders.

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
synthesis               57
floorplan, grid         18
global placement        54
placement               122       setup WNS +0.088 ns at slow, utilization 57.5%
clock tree              144
lanes, inputs at slow   225
global routing          920       setup WNS -2.654 ns at slow on global-route parasitics; 394
                                  hold misses before repair, 203 hold buffers
detailed routing        1,765     ``Number of violations = 0`` after two antenna rounds
                                  (32 and 1 diodes)
ECO, extraction         29        setup WNS -1.143 ns at slow, hold WNS -0.014 ns at fast
ECO, scan inputs        53        17 delay cells
ECO, first round        953       41 cells, 201 nets routed again, 10 diodes; setup WNS
                                  +0.009 ns at slow, hold WNS -0.051 ns at slow and
                                  -0.063 ns at fast
ECO, second round       482       one endpoint missed hold (``stored0[16]/SCD`` of channel
                                  3's line store); one delay cell, two nets routed again;
                                  hold WNS +0.050 ns at slow and +0.021 ns at fast
final                   91
GDS                     811       seal ring and fill
reports                 138
sign-off                2,962     beside it the layout checks; the density deck ends last
EM, IR, views           229       after the sign-off, on its extraction and supply analysis
======================= ========= =========================================================

The whole run took 2 h 31 min (13:14:43 to 15:45:36 UTC, 21 December 2026). This machine is faster
than the one of r12, which took 4 h 37 min on ten threads.

Every stage gave the same result as r12 and r13 at the same inputs: the same hold repair at global
route, the same router violation counts, the same ECO lines, the same sign-off figures, and a layout
picture identical byte for byte to that of r13.

.. code-block:: text

   eco before slow: setup WNS -1.143 ns, hold WNS 0.025 ns
   eco before fast: setup WNS 5.025 ns, hold WNS -0.014 ns
   eco: 41 cells added, 201 nets to route again
   eco first slow: setup WNS 0.009 ns, hold WNS -0.051 ns
   eco first fast: setup WNS 5.337 ns, hold WNS -0.063 ns
   eco hold: 1 endpoints miss hold after the first round: u_core.g_channel[3].u_line_store.stored0[16]$_DFF_P_/SCD
   eco: 1 cells added, 2 nets to route again
   eco after slow: setup WNS 0.009 ns, hold WNS 0.05 ns
   eco after fast: setup WNS 5.337 ns, hold WNS 0.021 ns

Sign-off
--------

``signoff run signoff/ahlen_vdec.toml --record --out build/signoff/full`` (signoff 1.6d):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 196 s
   PASS  clocks       21 of 21 items passed, 303 s
   PASS  electrical   28 of 28 items passed, 185 s
   PASS  gatesim      18 of 18 items passed, 680 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  lvs          24 of 24 items passed, 2403 s
   PASS  drc          3 of 3 items passed, 2961 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ahlen_vdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Five checks had nothing to judge: the configuration freezes nothing and lists no rebuilt view, no
hardened block and no fault of its own, and ``record`` had no ``runs/signoff.csv`` before this run
wrote it.

================================  ======================================================
Item                              Result
================================  ======================================================
Setup WNS, slow, func and bist    +0.009 ns (channel 1's line store, ``clear`` to
                                  ``data[2]``)
Setup WNS, typical / fast, func   +3.237 / +4.680 ns
Hold WNS, slow / typical / fast   +0.050 / +0.042 / +0.021 ns
Recovery, slow; removal, fast     +3.226 ns; +0.187 ns
Lane setup, slow / typ / fast     +0.592 / +3.237 / +4.681 ns (``lane2_d[5]``)
Lane hold, slow / typ / fast      +1.671 / +0.826 / +0.421 ns (``lane1_d[2]``)
AFE setup, slow / typ / fast      +3.651 / +5.100 / +5.931 ns (``afe_ch3_d[2]``)
AFE hold, slow / typ / fast       +1.210 / +0.702 / +0.469 ns (``afe_ch5_d[0]``)
Port skew, slow                   0.408 ns (at most 0.833)
Clock slew, typical               79.8 ps (at most 150)
Pin slew, load and fanout         no pin over at any corner in any mode
Parasitics                        complete for all 64,943 loaded nets at every corner
Routing, antennas                 no open, short or rule violation
Power on the workload             121.9 mW (pads 29.8 mW, clock 21.2 mW, SRAMs 9.4 mW)
IR drop at the workload           0.360% (VDD), 0.355% (VSS)
DRC                               591 rules and density, no violation
LVS                               24 of 24 items, 218,800 instances and 65,812 nets
Gate simulation                   18 of 18: nine tests on the synthesized and the final
                                  netlist
Bench, coverage, mutants          pass: 99.4% lines, 98.5% branches, 93.3% and 90.0% of
                                  mutants
Size                              45,503 logic cells, buffers and ties aside; 10,960
                                  registers; 65,487 placed cells, 1,231,852 um2
Die                               2,847 x 3,074 um, 8,751,678 um2 (goal at most 9,115,000)
Throughput                        216.01 MSa/s
================================  ======================================================

The AFE figures are the worst functional input paths of the sign-off's path tables
(``timing/func/CORNER/sta.tsv``), scan data inputs aside; the other figures are the sign-off's items.

The sign-off's notes name what it left out: activity comes from a simulation without cell delays, so
glitch power is not in the power figure; the pads' own current is left out of the IR drop; the RC
rules are nominal, with max and min RC at 1.12 and 0.88 times; the macros and pads are black boxes
to DRC and LVS; the equivalence checks hold ``scan_en`` and ``test_mode`` at 0, and 13 of 34,869
compare points of the RTL check rest on 20,000 random cycles rather than a proof.

Own checks
----------

``make signoff`` ran the layout checks beside the sign-off and the supply and view checks after it,
on this run's final database and netlist; all passed:

* ``check-bist``: the normal run on the final netlist takes 20,506 ``core_clk`` cycles (189.9 us),
  with the twelve fail bits clear and no reserved byte on the lanes; each of the twelve macros with
  data bit 5 stuck at 0 fails the run on its own bit alone (macro 0 on ``BIST_FAIL0`` bit 0 to
  macro 11 on ``BIST_FAIL1`` bit 3).
* ``check-scan``: 8 chains, 10,960 flops, 366 to 1,673 bits, every bit after exactly its chain
  length in 1,737 shift cycles at 20 MHz.
* ``check-reset`` and ``check-reset-final``: 29 control output bits known at all 674 strobes, on the
  synthesized and on the final netlist.
* ``check-trunk``: 59.9 um, C V f 0.0052 mA at 1.25 times against 0.240 mA. ``check-layers``: 64,943
  routed signal nets on Metal1 to Metal5, the trunk also on TopMetal1.
* ``check-chroma``, ``check-field`` and ``pinout`` (68 signal and 20 supply pads match the pad plan
  and ``doc/pinout.rst``).
* ``check-em``: worst at 45.4% of the derated limit, a Metal1 VSS rail; no supply segment over it.
  Excerpt in ``r14_em.txt``.
* ``check-ir``: 0.45% at 1.25 times the workload's power (0.36% at the workload); VDD 5.39 mV, VSS
  5.33 mV. Excerpt in ``r14_ir.txt``, drop maps in ``r14_VDD_drop.png`` and ``r14_VSS_drop.png``.
* ``views``: all 10 read-back checks pass: 68 signal and 4 supply ports, an abstract of 2,847.0 by
  3,074.0 um with 72 pins and 7 obstructions, the logical netlist (65,675 instances) and the physical
  one (218,800 instances), Liberty and SPEF at three corners and the SDC of each mode.

Release run
-----------

``signoff run signoff/ahlen_vdec.toml --release --out build/signoff_release`` ran on this run's
build at 4b55347, whose ``runs/signoff.csv`` holds this run's figures, with an empty ``HOME``. It took
52 min (15:48:36 to 16:40:42 UTC), while CI ran beside it for 13 min.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 231 s
   PASS  gatesim      18 of 18 items passed, 831 s
   PASS  lvs          24 of 24 items passed, 2595 s
   PASS  drc          3 of 3 items passed, 3117 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ahlen_vdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check gave the figures of the ``make signoff`` run, and ``record`` found all 16 items within
2% of ``runs/signoff.csv``. The release bars left out nothing that this design lists: no pending
row, no extra bench and no fault of its own.

Both sign-offs left two things unjudged, as their notes say. The kit's extra DRC rules were not run,
since the design has over 10,000 cells. The deck's 1,035 markers inside black boxes, where each bond
pad meets its I/O cell (``Pad.fR_M2`` to ``Pad.fR_TM2``), were not counted. Both are the kit's own
cells.
