First layout of d9a0006 through its ECO
=======================================

This run continued r10 with the flow of 8371120: the macro clock nets without the non-default
rule, and a whole global route after each repair at global route. It ran ``NUM_CORES=10 make final``
in a fresh clone at 8371120 (branch r11), into which r10's synthesis, floorplan, grid and placement
results had been copied. Their inputs were unchanged, so the content hashes kept them, and the run
began with the clock tree step. Afterwards the sign-off's layout, timing and supply checks ran on the
result with ``signoff run --only`` into a folder of their own, and the project's own checks with
``make`` in the same clone. It is not a clean-checkout ``make signoff``: no GDS was streamed, and
the decks, the function checks, the gate simulation and the record did not run.

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
clock tree              225       52 buffers on sparse leaves
lanes, inputs at slow   269
global routing          1,563     setup WNS -2.654 ns at slow on global-route parasitics
                                  (r09: -1.809 ns); 394 hold misses before repair, 203 hold
                                  buffers; mean displacement 0.5 um
detailed routing        4,361     ``Number of violations = 0`` after two antenna rounds
                                  (32 and 1 diodes)
ECO                     2,043     extraction 30 s, scan inputs 35 s (17 delay cells)
final                   127
======================= ========= =========================================================

Global routing, which r10 left after 91 minutes, took 26 minutes with the whole route after each
repair.

ECO
---

The extraction gave setup WNS -1.143 ns at slow (``u_core.g_channel[1].u_line_store.data[2]``,
26 endpoints) and hold WNS -0.014 ns at fast. Repair resized 25 cells and swapped 11 pins, which
brought the estimate to +0.016 ns, short of its 0.2 ns margin (RSZ-0062); it added 13 buffers and
12 hold buffers, and 197 nets went back to the router, which ended with no violation after one
antenna round of 14 diodes. The flow's extraction afterwards gave setup WNS +0.004 ns at slow and
hold WNS +0.019 ns at fast. No net carried the non-default rule, so the ECO took it off none.

Sign-off checks
---------------

``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,routing,antenna,placement,macros,crossings,power,ir``:
13 passed, ``electrical`` and ``clocks`` failed.

================================  ======================================================
Item                              Result
================================  ======================================================
Setup WNS, slow, func and bist    +0.004 ns
Hold WNS, fast / typical / slow   +0.019 / +0.043 / +0.050 ns
Recovery, slow                    +3.242 ns
Lane setup, slow / typ / fast     +1.710 / +3.818 / +5.034 ns
Lane hold, slow / typ / fast      +1.517 / +0.809 / +0.422 ns
Port skew, slow                   0.408 ns (at most 0.833)
Parasitics, routing, antenna      pass: complete, no open net, no router violation
Power on the workload             121.9 mW (pads 29.8 mW, clock 21.2 mW)
IR drop at the workload           0.37%
Clock slew, typical               **221 ps** against 150 ps, one pin (fail)
Pin slew, slow                    **2.515 ns** against 2.5 ns at ``u_pad_lane2_clk/c2p`` (fail)
================================  ======================================================

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_lane2_clk/c2p 2.515 ns (at most 2.5)
   fail slew/func/typ_1p20V_25C: 221.03 ps (at most 150), u_core.u_chroma_demod.u_filter.f5_switch$_DFF_PN0_/CLK;
        1 of 10960 pins over

Both misses are long wires that no repair touches:

* ``lane_clk_core[2]`` is a clock net. Lane 2's forwarded clock multiplexer (an
  ``sg13g2_mux2_1``) stands at (1502, 1425) um, near the core centre, and drives the
  ``u_pad_lane2_clk`` pad at (1475, 140) um, 1.3 mm away. Repair leaves clock nets alone.
* ``clknet_8_203_0_core_clk_spine_regs`` is a tree net whose driver at (1621, 1716) um is above the
  middle macro row and two of whose leaves are below it; ``f5_switch`` hangs on it directly. It is
  one of the nets that the global route leads round the macros (r10's record).

Own checks
----------

On this run's final database and netlist:

* ``make check-bist``: PASS. The normal run takes 20,506 ``core_clk`` cycles (189.9 us) with the
  twelve fail bits clear and no reserved byte on the lanes, and each of the twelve stuck macros fails
  the run on its own bit (macros 0 to 7 on ``BIST_FAIL0`` bits 0 to 7, macros 8 to 11 on
  ``BIST_FAIL1`` bits 0 to 3). This is the first layout with the fix of d9a0006.
* ``make check-scan``: PASS, 8 chains, 10,960 flops, 366 to 1,673 bits, 1,737 shift cycles at 20 MHz.
* ``make check-reset-final``: PASS, 29 control output bits known at all 674 strobes.
* ``make check-trunk``, ``check-layers``, ``pinout``: PASS.
* ``make check-em``: PASS, worst at 45.4% of the derated limit (Metal1 rails); the trunk's C V f
  current 0.0052 mA against 0.240 mA. Excerpt in ``r11_em.txt``.
* ``make check-ir``: PASS, 0.46% at 1.25 times the workload's power (0.37% at the workload); VDD
  5.50 mV, VSS 5.33 mV. Excerpt in ``r11_ir.txt``.
* ``make views``: all 10 read-back checks pass.

The layout picture ``layout.png`` is this run's final database (``make picture``).

Worst setup path
----------------

The worst setup path at slow runs from ``u_core.g_channel[1].u_line_store.clear`` to
``u_core.g_channel[1].u_line_store.data[2]`` and carries five hold delay cells
(``sg13g2_dlygate4sd3_1``, 0.67 to 0.73 ns each, about 3.5 ns together). The hold repair at global
route put them there, while clock leaves behind detoured nets looked up to 1.7 ns late; the ECO's
setup repair resizes and swaps pins but does not take them out.

Trial: stronger drivers on the slow clock nets
----------------------------------------------

An ECO variant, not kept, gave the driver of each clock net the next stronger cell of its kind when
a register clock pin on it had over 0.2 ns of slew at slow, or a pad input over 2.0 ns. On this
run's routed database it changed eight drivers: lane 2's clock multiplexer to ``sg13g2_mux2_2``,
six ``sg13g2_buf_4`` leaf buffers in front of line store clock gates to ``sg13g2_buf_8`` (up to
0.710 ns at a gate's clock pin) and ``clkbuf_8_203_0_core_clk_spine_regs`` to ``sg13g2_buf_16``.
Setup before repair went from -1.143 to -1.426 ns; repair estimated +0.008 ns, but after the
router (223 nets) the flow's extraction gave setup WNS -0.728 ns at slow and hold WNS -0.027 ns at
fast, against +0.004 and +0.019 ns without the variant. The ECO took 2,156 s on ten threads.

The sign-off's checks on that variant's final database (``signoff run --only``, 13 checks)
passed ``electrical`` and ``clocks``, which failed only on their stale pending rows, and failed
``slack``: setup -0.728 ns at slow in func and bist on the same line store path (4 endpoints,
1.805 ns in all), and hold -0.027 ns at fast (``u_core.g_channel[3].u_line_store.mb_fail[0]``).
The stronger drivers mend both long wires, but the line store path needs its hold delay cells
taken out, or not put in at global route, before they can be kept.
