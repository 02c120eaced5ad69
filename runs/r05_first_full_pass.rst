First full pass to GDS and sign-off
===================================

This is the first run of the whole flow to a routed, filled and sealed GDS, and the first whole
sign-off run on it. It ran in a clean checkout at 5a49c1b with 6 threads (``make gds reports``),
then ``signoff run signoff/ahlen_vdec.toml`` in two parts: every group but the decks, and the decks
(drc, lvs) once the GDS existed.

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
synthesis               60        45,339 logic cells
floorplan, grid         17        die 2,847 x 3,051 um, core 2,106.72 x 2,309.58 um
global placement        70        eight scan chains stitched
placement               62        setup WNS -0.123 ns at slow (placement parasitics)
clock tree, lanes       114       setup WNS +0.052 ns, hold WNS -1.121 ns (slow)
global routing          302       no overflow on any layer, 12.2% of resources used
detailed routing        3,181     ``Number of violations = 0``
final                   118       fill cells, trunk copied into regular wiring
GDS                     988       seal ring, Activ and metal fill
======================= ========= =========================================================

Sign-off, except the decks, ended ``SIGNOFF FAIL ... 19 passed; failed: rtl, grid, routing,
antenna, ir, slack, clocks, electrical, record``. The passing checks include the bench on the RTL,
gate simulation of every run on the synthesized and the final netlist from random starts,
coverage, mutants, equivalence of the final netlist with the synthesized one, structure, crossings,
placement, macros, power (119.0 mW on the workload), the SDC checks and the throughput goal
(216.006 MSa/s). The misses and their causes:

* ``slack``: setup -1.889 ns at slow in func, worst from ``u_out_fifo.ofifo_space`` to the line
  store's FIFO write data (183 endpoints); recovery -1.728 ns from the core reset synchronizer to
  chroma demodulator flops (960 endpoints), since the reset net has no timed buffer tree; hold
  -1.728 ns at slow and -0.789 ns at fast on the AFE inputs into the falling-edge capture flops;
  in shift, removal -2.384 ns from ``rst_n`` and hold -2.244 ns from the scan inputs.
* ``electrical``: 327 pins over the slew limit at slow (worst 5.12 ns against 2.507), 156 over the
  capacitance limit (the line stores' read-data registers drive the comb at 630 fF), one fanout of 9,
  and the SRAM clock pins' slew at fast (0.483 ns against 0.38). No repair follows the tree.
* ``clocks``: port skew 1.29 ns on ``afe_clk`` (limit 0.83 ns), because the falling-edge capture
  flops hang on a second tree behind an inverter; clock slew 280 ps at typical on 13 pins.
* ``antenna``: 38 nets break the antenna ratio, mostly into the SRAMs' inputs.
* ``grid`` and ``ir``: the spine buffer ``u_clock_spine`` was added after the supplies were
  connected, so its supply pins are on no net, and the drop analysis stopped on it.
* ``routing``: the checker could not read the trunk's non-default rule on Metal2, and 68 ports lie
  on the bond pads' TopMetal2, above the specification's top signal layer.
* ``rtl``: 2,094 registers' next states were not matched to the RTL, with 196 RTL registers and
  74 netlist registers without a partner; equivalence with the synthesized netlist passes, so the
  mismatch lies between the RTL and synthesis and was not yet resolved.
* ``record``: ``runs/signoff.csv`` does not exist yet.

The power figures of the workload run::

   power_mw 118.99  clock_power_mw 20.85  sequential_power_mw 48.40  macro_power_mw 9.43
   pad_power_mw 29.68  switching_power_mw 44.21  internal_power_mw 74.76

The decks ran on the GDS afterwards: ``lvs`` passed (25 of 25 items, 2,080 s), with the macros and
pad cells compared as black boxes. DRC (with the density rules) was stopped after two hours by the
run's own time limit, without a verdict. The project's own checks on this layout::

   scan shift: PASS 8 chains, 10854 flops, 1721 shift cycles at 20 MHz, every bit after exactly its chain length (360 to 1657)
   reset X: PASS 29 control output bits known at all 674 strobes from 64 to 400 core_clk cycles after rst_n rises
   trunk: PASS 59.9 um (Metal3 2.6, TopMetal1 57.3), 0.032 pF, C V f 0.0052 mA at 1.25 x against 0.240 mA (1 Via3 cut)
   layers: PASS 61954 routed signal nets on Metal1 to Metal5, core_clk_core also on TopMetal1

The scan shift check first stopped at the scan output multiplexers, because it did not follow the
lane delay cells to the pads; it was corrected and run again. The EM and IR checks could not run,
since the drop analysis wrote no current files.

Utilization at sign-off is 58.3% (cells, taps and macros over the core). The trunk check passes
(59.9 um, TopMetal1 57.3 um, 0.032 pF, C V f 0.0052 mA against 0.240 mA), and the layer check
passes (61,954 signal nets on Metal1 to Metal5, only ``core_clk_core`` also on TopMetal1).
