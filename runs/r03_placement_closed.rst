Placement timing closed in the RTL
==================================

After the first placement (`r02_first_placement <r02_first_placement.html>`__) the long paths were fixed in the RTL of
each unit, and the flow gained ``repair_timing`` at placement. This run is ``make place`` at
commit e43634d with 6 threads, in a clean checkout.

The RTL changes were these. Every unit now reads its per-channel state without a wide channel
select: the demodulator and the front end keep it in six-entry rings that advance every cycle, the
comb takes the six line stores through an OR, and state that other stages read sits behind clock
gates with registered one-hot selects. Each line store registers the grid bus at its input. Each
unit has its own registered copy of the channel clears, and synthesis keeps these copies apart.
Deep stages were split in the resampler (tap selection and differences one stage earlier) and in
the demodulator's angle engine. ABC now maps at 7 ns, because at the full period it chose ripple
adders that later missed.

============================== ============ ============ ===========
Figure                         First run    This run     Target
============================== ============ ============ ===========
Setup WNS, slow (ns)           -7.305       0.000        > -0.46
Setup TNS, slow (ns)           -4,644       0.000        \-
Worst slack (ns)               -7.305       +0.006       \-
Logic cells (synthesis)        45,817       44,514       ~32,000
Utilization after placement    57%          57%          56%
============================== ============ ============ ===========

The report's own lines::

   tns max 0.000
   wns max 0.000
   worst slack max 0.006

Clocks are ideal at this stage, and parasitics come from placement. The die is 2,847 by 3,051 um
and the core 2,106.72 by 2,309.58 um. Hold was not repaired here. The output pads ``spi_miso`` and
``irq`` exceed their Liberty limits with the 5 pF board load, which the sign-off configuration
states as a board load, and 20 BIST data pins of the macros exceed the 0.6 ns slew limit by up to
0.04 ns.
