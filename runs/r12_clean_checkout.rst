Clean-checkout run at 6cbc6cb
=============================

The first ``make signoff`` from a clean checkout since r07, and the first of the RTL of d9a0006. It
ran ``NUM_CORES=10 make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at 6cbc6cb (branch r12)
with an empty build folder and an empty ``HOME``. 6cbc6cb gives the ECO stronger drivers for clock
nets that break a slew bound once routed, and its ``signoff/pending`` is empty.

Stages
------

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
synthesis               92
floorplan, grid         29
global placement        167
placement               216       setup WNS +0.088 ns at slow, utilization 57.5%
clock tree              212       52 buffers on sparse leaves; macros clocked 0.998 ns before
                                  the registers at slow
lanes, inputs at slow   232
global routing          1,497     setup WNS -2.654 ns at slow on global-route parasitics; 394
                                  hold misses before repair, 203 hold buffers
detailed routing        4,591     ``Number of violations = 0`` after two antenna rounds
                                  (32 and 1 diodes)
ECO                     2,276     extraction 48 s, scan inputs 46 s (17 delay cells), repair
                                  and routing 2,182 s
final                   119
GDS                     1,697
sign-off and own checks ~5,400    sign-off 4,964 s to its last check, own checks beside it;
                                  reports, EM, IR and views before and after
======================= ========= =========================================================

The whole run took 4 h 37 min (06:43 to 11:19 UTC).

Every stage through detailed routing gave the same result as r11, which ran the same inputs from
r10's placement: the global-route and routed DEF files are identical byte for byte. The run thus
repeats at a fixed thread count.

ECO
---

The extraction gave setup WNS -1.143 ns at slow and hold WNS -0.014 ns at fast, as in r11. Two clock
nets broke their bounds and their drivers grew:

.. code-block:: text

   eco: clock net lane_clk_core\[2\] (u_pad_lane2_clk/c2p 2.520 ns): u_core.g_out_lane\[2\].u_out_lane.u_clock_mux.g_bit\[0\].u_mux from sg13g2_mux2_1 to sg13g2_mux2_2
   eco: clock net clknet_8_203_0_core_clk_spine_regs (u_core.u_chroma_demod.u_filter.f5_switch$_DFF_PN0_/CLK 0.375 ns): clkbuf_8_203_0_core_clk_spine_regs from sg13g2_buf_8 to sg13g2_buf_16
   eco: 41 cells added, 201 nets to route again
   eco after slow: setup WNS 0.009 ns, hold WNS -0.051 ns
   eco after fast: setup WNS 5.337 ns, hold WNS -0.063 ns

Repair then resized 49 cells, swapped 11 pins, added 13 buffers and 11 hold buffers, and estimated
setup at +0.016 ns (RSZ-0062, short of its 0.2 ns margin) and hold at +0.020 ns. The router ended
with no violation after one antenna round of 10 diodes. The flow's extraction afterwards found one
hold miss that the repair had not seen; the sign-off found the same one (below).

Hold miss after the ECO
-----------------------

The one miss is a scan data input in channel 3's line store, timed in every mode:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.062698 ns (at least 0), u_core.g_channel[3].u_line_store.read_returning[1]$_DFF_PN0_/Q
        to u_core.g_channel[3].u_line_store.stored0[16]$_DFF_P_/SCD; 1 of 23026 endpoints miss, by 0.0627 ns in all

Its launching register hangs, behind a sparse-leaf buffer, on the tree net whose driver the ECO
made stronger (``clkbuf_8_203_0_core_clk_spine_regs``). Read with the flow's extraction at fast,
before and after the ECO:

================================================  ===============  ===============
Path at fast                                      r11 (no change)  r12
================================================  ===============  ===============
driver of ``clkbuf_8_203_0``                      ``buf_8``        ``buf_16``
load on that net                                  0.39 pF          0.18 pF
wire delay to ``clock_leaf_buffer14716``          0.21 ns          0.05 ns
launch clock at ``read_returning[1]``             1.40 ns          1.17 ns
capture clock at ``stored0[16]``                  1.56 ns          1.55 ns
hold slack                                        +0.17 ns         -0.06 ns
================================================  ===============  ===============

The net's driver moved when it grew, so the net lost its wires and was routed again, this time
without the detour round the middle macro row that the global route had given it: its load fell
from 0.39 to 0.18 pF and the leaf's clock came 0.23 ns earlier. The ECO's hold repair ran before
that routing, on the old wire's parasitics, and saw no miss there. The fix is a second ECO round,
in a session of its own, that reads the first round's extraction and repairs the hold misses that
remain (87dd4fd); run r13 tried it on this run's routed database.

Sign-off
--------

``signoff run signoff/ahlen_vdec.toml --record`` took 4,964 s to its last check (the density deck),
beside the project's layout checks:

.. code-block:: text

   SIGNOFF FAIL ahlen_vdec (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had no locked folder beside the clone to compare with; the project's copy of the locked
limits is compared in CI. ``record`` wrote 14 figures to the clone's ``runs/signoff.csv`` and
compared none; since the run failed, that file is not committed. Every other check passed:

================================  ======================================================
Item                              Result
================================  ======================================================
Setup WNS, slow, func and bist    +0.009 ns
Hold WNS, fast / typical / slow   **-0.063 / -0.060 / -0.051 ns**, one endpoint (fail)
Recovery, slow; removal, fast     +3.226 ns; +0.187 ns
Lane setup, slow / typ / fast     +0.588 / +3.235 / +4.679 ns (r11: +1.710 / +3.818 / +5.034)
Lane hold, slow / typ / fast      +1.672 / +0.826 / +0.422 ns
Port skew, slow                   0.408 ns (at most 0.833)
Clock slew, typical               79.8 ps (r11: 221 ps)
Pin slew and load                 no pin over at any corner (r11: ``u_pad_lane2_clk/c2p``
                                  2.515 ns at slow)
Parasitics, routing, antenna      pass
Power on the workload             121.9 mW (pads 29.8 mW, clock 21.2 mW)
IR drop at the workload           0.36% (VDD), 0.36% (VSS)
DRC                               591 rules and density, no violation
LVS                               24 of 24 items, 218,801 instances and 65,811 nets
Gate simulation                   18 of 18: nine tests on the synthesized and the final
                                  netlist
Bench, coverage, mutants          pass: 99.4% lines, 98.5% branches, 93.3% and 90.0% of
                                  mutants
Size                              45,503 logic cells, buffers and ties aside
================================  ======================================================

Lane 2's forwarded clock now leaves its stronger multiplexer earlier, so the lane data's setup
at the receiver has less room at slow (0.588 ns against 1.710 ns in r11); the pad input's slew
fell below its limit.

Own checks
----------

``make signoff`` ran the layout checks beside the sign-off and the supply and view checks after
it, on this run's final database and netlist; all passed:

* ``check-bist``: the normal run takes 20,506 ``core_clk`` cycles (189.9 us) with the twelve fail
  bits clear and no reserved byte on the lanes, and each of the twelve stuck macros fails the run
  on its own bit.
* ``check-scan``: 8 chains, 10,960 flops, 366 to 1,673 bits, 1,737 shift cycles at 20 MHz.
* ``check-reset`` and ``check-reset-final``: 29 control output bits known at all 674 strobes, on
  the synthesized and the final netlist.
* ``check-trunk``: 59.9 um, C V f 0.0052 mA at 1.25 times against 0.240 mA. ``check-layers``,
  ``check-chroma``, ``check-field`` and ``pinout`` passed.
* ``check-em``: worst at 45.4% of the derated limit (a Metal1 rail). Excerpt in ``r12_em.txt``.
* ``check-ir``: 0.45% at 1.25 times the workload's power (0.36% at the workload); VDD 5.39 mV,
  VSS 5.33 mV. Excerpt in ``r12_ir.txt``.
* ``views``: all 10 read-back checks pass.

The layout picture ``layout.png`` is this run's final database (``make picture``).
