Second full pass: repair after the tree, AFE input hold, antennas
=================================================================

The second full run (clean checkout at ddab70b, ``make gds reports`` with 10 threads) carried
the fixes that the first full pass (`r05_first_full_pass <r05_first_full_pass.html>`__) called for: repair after the tree
and after global routing, supplies for the spine buffer, non-default rules on every layer, ports on
the bond pads' TopMetal1, AFE input hold repaired one corner at a time, an antenna repair loop in
detailed routing, and GatPoly fill. Detailed routing reached ``Number of violations = 0``, and the
antenna loop went from 39 nets to 5, 1 and 0 in three rounds. Sign-off ran on every group but the
decks.

============================== ===================== =====================
Figure                         First pass (5a49c1b)  This run (ddab70b)
============================== ===================== =====================
Setup, func, slow (ns)         -1.889                -2.733
Recovery, func, slow (ns)      -1.728 (960 ends)     -0.845 (114 ends)
Hold, func, slow / fast (ns)   -1.728 / -0.789       -0.401 / -0.184
Hold, shift, slow (ns)         -2.384                -0.110
Slew / capacitance misses      327 / 156             63 / 28
Antenna nets                   38                    0
IR drop at the workload        not computed          0.36% (4.3 mV)
Power on the workload (mW)     118.99                119.87
Utilization                    58.3%                 58.6%
============================== ===================== =====================

The verdict was ``SIGNOFF FAIL ... 18 passed; failed: grid, routing, antenna, ir, sdc; open: rtl,
slack, clocks, electrical, record``. Grid, routing, antenna and ir failed only because their pending
rows now covered nothing, so these four pass. The real misses are these:

* ``slack``: the worst setup path runs from a line store's read-data output, gathered from all six
  line stores across the die, into the comb's first stage (52 endpoints). Repair did not shorten
  that bus, and a register stage at the comb's input is the likely fix. The AFE input hold and the
  reset recovery improved but did not close.
* ``clocks``: port skew 1.30 ns on ``afe_clk`` and 1.08 ns on ``out_clk``, because the falling-edge
  port flops hang on a second tree behind an inverter.
* ``sdc``: the shift-mode scan inputs had been given delays from the mean register arrival, which the
  port budget at the pin does not allow. The SDC counts from the pin again since.
* ``rtl``: this layout was synthesized before registers were kept apart in synthesis (8a5a419).

The project's own checks on this layout::

   scan shift: PASS 8 chains, 10854 flops, 1721 shift cycles at 20 MHz, every bit after exactly its chain length (360 to 1657)
   reset X: PASS 29 control output bits known at all 674 strobes from 64 to 400 core_clk cycles after rst_n rises
   trunk: PASS 59.9 um (Metal3 2.6, TopMetal1 57.3), 0.032 pF, C V f 0.0052 mA at 1.25 x against 0.240 mA (1 Via3 cut)
   layers: PASS 62911 routed signal nets on Metal1 to Metal5, core_clk_core also on TopMetal1
   EM: PASS worst at 41.4% of the derated limit; 867221 wires and vias at 1.25 x the current against 60% of the LEF limits
   IR: PASS 0.45% at 1.25 x the workload's power (0.36% at the workload), limit 2%

Stage times: synthesis 127 s, placement 225 s, tree and input steps 354 s, global routing 673 s,
detailed routing with the antenna loop 4,694 s, final 102 s, GDS 1,055 s. DRC and LVS were not run
on this layout. On the first pass's layout LVS passed, and DRC was stopped after two hours by the
run's own time limit without a verdict.
