Pass with the unit resets, both port clock roots and the ECO
============================================================

This run carried the changes that the sign-off of
`r07_clean_checkout_signoff <r07_clean_checkout_signoff.html>`__ called for. It started as
``make signoff`` in a fresh clone at 9302d29 with ``NUM_CORES=7`` and an empty HOME. Global
routing stopped there with RSZ-3006 (a buffer wanted in front of a dont_touch pad buffer), so
the clone was moved to c24bef4, which keeps the delay cells' nets out of repair, and ``make
signoff`` went on from global routing. Before the ECO stage the clone was moved to 80e9d83 (the
ECO in sessions of its own and the scan input hold), and before the sign-off to a4f0dc7 (no extra
DRC rules). None of those later commits touches an earlier stage's inputs, and the content hashes
kept every earlier stage.

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
synthesis               96        the unit release registers in (4e311f7)
floorplan, grid         30        die 2,847 x 3,051 um
global placement        193
placement               1,313     7,691 buffers for the 0.6 ns slew limit
clock tree              202       port flops at slow: afe_clk 1.33 to 1.80 ns, out_clk 1.74 to 2.12 ns
lanes, inputs at slow   217       199 lane delay cells, 177 AFE input delay cells, none more at slow
global routing          711       no overflow, 12.3% of resources used
detailed routing        5,266     ``Number of violations = 0``
ECO                     4,362     extraction 41 s, scan inputs 39 s, repair and routing 4,282 s
final                   101
GDS                     667       seal ring, Activ, GatPoly and the kit's metal fill
======================= ========= =========================================================

Placement took 22 minutes because ``repair_design`` met the 0.6 ns limit from the unrepaired
netlist. Repairing to the kit's limit first and then to 0.6 ns took 3 minutes on a placed
database, but that order has not been run through a whole pass.

ECO
---

The extraction of the routed database, scaled as the sign-off scales it, gave the ECO session
setup WNS -2.348 ns at slow and hold WNS +0.056 ns (slow) and -0.047 ns (fast), with the lane
outputs and AFE inputs left out. The worst setup figure there lies on the scan branch of ``afe_ch0_d[0]``, which the
0.6 ns input hold target had given five delay cells, against the functional 9.259 ns bound of
the AFE to core_clk crossing. ``eco_scan`` put 12 delay cells on three chains' scan inputs
(worst -1.473 ns at slow in shift before, +0.556 ns after). Repair added 55 buffers for slew,
capacitance and fanout and 227 hold buffers, and 762 nets went back to the router, which ended
with no violation. The antenna check then found 8 nets, and two rounds of diodes and routing
cleared them. The ECO took 71 minutes, most of it in three detailed routes. Afterwards the same
extraction gave hold WNS +0.163 ns (slow) and +0.097 ns (fast).

Sign-off
--------

The sign-off was still running when this record was written. Of the checks that had ended:

* Pass: design, size, bench, structure, antenna, placement, grid, corners, macros and equiv.
* ``slack``: 51 of 54 items pass. Every hold item passes at every corner in every mode, the AFE
  inputs and the scan inputs in shift among them, and so do recovery and every core_clk setup
  path; the comb path of r07 is met. Two misses are the ``afe_ch0_d[0]`` scan branch against the
  9.259 ns AFE crossing bound (-2.244 ns at slow, -0.242 ns at typical), and one is the lane data
  pins in bist (-2.49 ns at slow) against the 9.259 ns bound on every output, through the delay
  cells that set their functional hold. Neither path carries data in its mode, and both SDC files
  now bound them by 27.777 ns (8944363 and the commit after it), which the early sign-off passes.
* ``electrical``: 27 macro input pins over the macro's own slew limit at slow (worst ``A_REN``,
  1.143 ns against 0.595 ns), 14 at typical, 2 at fast, and one macro output driving 72 fF
  against 64 fF. The flow's 0.6 ns limit sits above the macro's own.
* ``parasitics`` failed: six clock nets with a non-default rule (``core_clk_root``,
  ``core_clk_macro`` and four of its row and pair nets) have partial parasitics. The ECO's
  detailed routing rewired them, and they must be kept as special wiring through it, as the
  ``core_clk`` trunk is.

* Also passed: crossings, coverage, exceptions, constrained and mutants. ``sdc`` failed only on
  its stale pending row, which is gone since.
* ``clocks``: port skew passes on every clock at every corner (r07: 1.30 ns on ``afe_clk``, 1.06
  ns on ``out_clk``). Six clock pins of ``out_clk`` FIFO registers see 289 ps of slew at typical
  against 150 ps.

The remaining checks (routing, rtl, gatesim, power, ir, lvs, drc and the rest) had not ended.
