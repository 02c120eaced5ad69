Closure pass: macro pins, sparse clock leaves and held clock nets
=================================================================

This run carried the fixes that the sign-off of `r08_eco_pass <r08_eco_pass.html>`__ called for. It
started as ``make signoff`` with ``NUM_CORES=10`` and an empty HOME in a fresh clone at 10efef1.
While detailed routing ran, the clone was moved forward along a branch of its own, and each move
touched only stages that had not started: e3d4a78 and 233df37 (the ECO), cd04ea8 (the reports),
ed1dbae (the shift SDC) and b3d51e0 and 87684d4 (the GDS step). The content hashes kept every
earlier stage. The clone never took d9a0006, the BIST fail bit fix in the RTL, which came after
synthesis had run, so this layout still maps the fail bits in pairs.

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
synthesis               82        45,653 logic cells, 853,615 um2 before the flow
floorplan, grid         26        die 2,847 x 3,074 um, core 2,106.72 x 2,332.26 um
global placement        178
placement               217       384 read data registers at their pins, 582 macro input
                                  buffers; 5,845 and 1,694 repair buffers in two steps
clock tree              276       59 buffers on sparse leaves; mean register arrival at
                                  slow 2.345 ns, macros 1.246 ns
lanes, inputs at slow   350
global routing          723       setup WNS -1.809 ns at slow on global-route parasitics
                                  (r08: -2.538 ns)
detailed routing        5,650     ``Number of violations = 0`` after two antenna rounds
                                  (41 and 6 diodes)
ECO                     see below extraction 58 s, scan inputs 50 s
======================= ========= =========================================================

Placement
---------

With repair to the kit's limits first and to the flow's 0.6 ns after, placement took 217 s on ten
threads, where r08 took 1,313 s. The placement check gives 57.5% utilization, within two points of
the planned 56%.

ECO
---

The extraction gave setup WNS +0.598 ns at slow and hold WNS -0.022 ns at fast before the repair,
with the lane outputs and AFE inputs left out. ``eco_scan`` put 12 delay cells on three
``core_clk`` chains (worst -1.652 ns at slow in shift before, +0.443 ns after). The scan ports of
the ``afe_clk`` and ``out_clk`` chains, timed against their own clocks for the first time, held
with 2.171 and 2.086 ns at slow and needed none. Repair added 56 buffers, resized 62 cells and
added 274 hold buffers, and 821 nets went back to the router. The eleven clock nets with a
non-default rule were held as special wiring.

The router did not converge. From the 16th of its 64 rounds to the last it kept two Metal2 spacing
violations, each between a macro's ``A_MEN`` net and the held clock net of the same macro pair:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:macro_pin7038 net:core_clk_macro_south_west
       bbox = (1108.4100, 707.1800) - (1108.6000, 707.3800) on Layer Metal2
   violation type: Metal Spacing
       srcs: net:macro_pin6938 net:core_clk_macro_middle_east
       bbox = (2181.7000, 1367.8400) - (2181.8800, 1368.0400) on Layer Metal2

The macros' clock pins sit among their signal pins, and the router cannot move a held wire. The
two ``A_MEN`` nets were routed again beside the held wires and never found the legal path that
the first detailed route had given them. The last rounds with two violations took about a minute
each, so the stage spent most of an hour on them.

Trial ECOs
----------

Both trials ran ``flow/eco.tcl`` on a routed database of an earlier run, on four threads.

* On the r08 layout, the first version stopped in the router with DRT-0218 (a guide of a special
  net), so the held nets' guides are now cleared. The second ended its first route with five
  Metal2 spacing violations that stayed through 30 rounds, which led to the placement blockages
  over the held nets' Metal1, Metal2 and Via1 while the ECO legalizes its cells.
* On this run's routed database, holding every net at a macro signal pin as well (1,769 nets) was
  worse: twelve Metal2 violations remained after eight rounds, between held macro nets and the
  nets routed again beside them. Keeping the macro nets out of timing repair did not change the
  repair (342 cells added, 821 nets to route again, as here). Neither change was kept.

Not run
-------

This record is written while the run goes on. The final stage, the GDS, the sign-off and the own
checks of this layout had not run when the session's time ran out; what they found is added below
when they end.
