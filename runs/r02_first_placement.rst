First placement of the full design
==================================

The first run of the full RTL through the flow to detailed placement (``make place``, 8 threads,
``CHROMA_TAPS`` 7) took 3.5 minutes: synthesis 66 s, floorplan 8 s, grid 2 s, global placement with
scan stitching 60 s, repair and detailed placement 37 s. The core is 2,106.72 by 2,294.46 um and
the die 2,847 by 3,036 um, sized for 56% utilization, and placement reported 57% with 58,462 cells.
Only ``repair_design`` ran at this stage, not ``repair_timing``.

Setup missed badly at the slow corner with ideal clocks::

   tns max -4644.073
   wns max -7.305

============================== ========== ================
Unit                           Endpoints  Worst slack (ns)
============================== ========== ================
chroma_demod burst             688        -7.31
line_store (six)               466        -6.27
resampler                      188        -5.99
frontend                       94         -5.61
chroma_demod mixer             215        -5.39
chroma_demod angle             154        -4.38
chroma_demod filter            25         -2.04
comb                           66         -2.04
============================== ========== ================

The paths show two causes. Registers with large fanouts (channel selects in front of 6:1
context multiplexers, the grid bus standard bits that feed all six line stores, and the channel
clears driven from ``bist_busy``) get trees of three to five ``sg13g2_buf_1`` fanout buffers,
because the library limits fanout to 8, and each level costs 0.4 to 0.8 ns. Then several stages
carry deep arithmetic after such a select. The chip-level fix was to give each unit its own
registered copy of the channel clears; the units' own paths are being fixed in their RTL.

Hold was not repaired at this stage. The worst hold slack, -0.24 ns, is at the macros' BIST data
pins, as the specification's macro input hold budget predicts. The output pads ``spi_miso`` and
``irq`` exceed their Liberty capacitance limit with the 5 pF board load.
