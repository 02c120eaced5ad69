Full sign-off from a clean checkout
===================================

This run is ``make signoff`` in a fresh clone at f091cc4 with ``NUM_CORES=7`` and an empty HOME:
synthesis through GDS, the reports, the whole ``signoff run`` in every mode at every corner with
the decks, and then the project's own checks. It is the first layout synthesized after every RTL
register was kept as a flop of its own (8a5a419), and the first whose decks ran to a verdict.

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
synthesis               85        57,307 cells as the sign-off counts them
floorplan, grid         27        die 2,847 x 3,051 um
global placement        112       eight scan chains stitched
placement               76        setup WNS -0.093 ns at slow (placement parasitics)
clock tree              171
lanes, inputs at slow   257       lane delay cells, 146 AFE input delay cells
global routing          710       no overflow, 12.1% of resources used
detailed routing        6,310     ``Number of violations = 0``, antennas clean after 3 rounds
final                   118       setup WNS +0.359 ns, hold WNS -0.428 ns at slow (extracted)
GDS                     807       seal ring, Activ, GatPoly and metal fill
======================= ========= =========================================================

Detailed routing ran beside other jobs on the 15 cores, which explains most of its length.

Sign-off
--------

The run ended ``SIGNOFF FAIL ahlen_vdec (not signed off): 21 passed; failed: rtl, crossings, sdc;
open: drc, slack, clocks, electrical, record``, after 3 h 1 min of sign-off (DRC 10,891 s). LVS
passed (24 of 24 items). DRC ran the main rules, the density rules and, since this commit did not
yet leave them out, the kit's six extra-rule decks: 3 of 8 items pass. The density deck found 45
windows of 800 um under the 25% minimum of metal and metal fill (MFil.h): 10 to 12 windows each
on Metal2 to Metal5 and one on Metal1, all inside the core. The kit's metal fill steps its 1 um
squares 2.5 um apart, and between the routed wires of the core it adds little. The global
densities pass (Metal2 35.6% to TopMetal2 47.0%, Activ 35.8%, GatPoly 16.5%). The main rules'
markers were all Pad.fR, the kit's bond pad against its I/O cell, which the sign-off notes and
does not count, and the extra rules found nothing. Power on the workload is 118.7 mW. The other checks:

* Pass: design, size, bench, placement, structure, antenna, grid, equiv, macros, parasitics,
  coverage, corners, exceptions, constrained, mutants, gatesim, routing, power, ir (0.34% on VDD,
  0.33% on VSS) and rtl. The rtl check now passes on a routed layout, so its pending row goes.
* ``crossings`` failed on the FIFO pointer entry, which still named the binary pointers. Since
  8a5a419 they no longer share a top bit with the Gray pointers, so nothing crosses from them. The
  entry names the Gray registers alone since c3a6fa6 (12 of 12 on a placed database).
* ``sdc`` failed only because its pending row covered nothing: the shift scan inputs count from
  the pin, and the SDC passes.
* ``slack`` also failed in bist: lane output setup -3.31 ns at slow against the 9.259 ns bound on
  every output, through the lanes' hold delay cells, and lane register hold -0.089 ns at fast.
* ``slack``: setup -0.286 ns at slow in func on 8 endpoints, from a line store's ``presenting[2]``
  through its select tree into the comb's ``one_half_period``. The flow's own extraction gave that
  path +0.359 ns; the sign-off scales wire capacitance by 1.12 at slow. Recovery passes. Hold
  -0.442 ns at slow and -0.195 ns at fast on the AFE inputs into the falling-edge capture
  flops, and -1.808 ns at slow in shift from ``afe_ch1_d[0]`` to its chain's first flop.
* ``electrical``: 39 pins over the slew limit at slow (worst 3.53 ns against 2.507) and 15 over the
  capacitance limit (a line store's ``stored1[11]`` driving 556 fF toward the comb).
* ``clocks``: port skew 1.30 ns on ``afe_clk`` and 1.06 ns on ``out_clk`` against 0.83 ns, and
  733 ps of clock slew at typical on 14 lane flops behind the ``out_clk`` inverter (an ``inv_1``
  driving a tree).

The project's own checks on this layout::

   scan shift: PASS 8 chains, 10946 flops, 1735 shift cycles at 20 MHz, every bit after exactly its chain length (366 to 1671)
   reset X: PASS 29 control output bits known at all 674 strobes from 64 to 400 core_clk cycles after rst_n rises
   trunk: PASS 59.9 um (Metal3 2.6, TopMetal1 57.3), 0.032 pF, C V f 0.0052 mA at 1.25 x against 0.240 mA (1 Via3 cut)
   layers: PASS 62283 routed signal nets on Metal1 to Metal5, core_clk_core also on TopMetal1
   EM: PASS worst at 33.5% of the derated limit; 864752 wires and vias at 1.25 x the current against 60% of the LEF limits
   IR: PASS 0.42% at 1.25 x the workload's power (0.34% at the workload), limit 2%

What followed
-------------

Each miss has a change behind it, run in `r08_eco_pass <r08_eco_pass.html>`__: the unit release
registers (4e311f7), both port clock polarities rooted at their pad with an ``inv_8`` (9d72d0e),
0.6 ns of AFE input hold margin (9d72d0e), repairs to a 0.6 ns slew limit (9302d29), and an ECO on
the routed database with the sign-off's wire scaling and the scan input hold (87f9cc2, 80e9d83).
