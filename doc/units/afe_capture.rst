afe_capture
===========

``afe_capture`` takes the six AFE channels in at double data rate and hands one 60-bit word per
``afe_clk`` period to the write side of ``afe_fifo``. Each channel sends a 10-bit sample as bits 9:5
on the rising edge of ``afe_clk`` and bits 4:0 on the following falling edge. The unit is 30 flip-flops
on the rising edge, 30 on the falling edge and one clock inverter.

Ports
-----

============ ===== ======= =====================================================================
Port         Dir   Width   Function
============ ===== ======= =====================================================================
``afe_clk``  in    1       forwarded AFE clock, 36 MHz
``afe_d``    in    30      pad outputs, channel c on bits 5c+4:5c (``afe_ch<c>_d[4:0]``)
``afe_word`` out   60      assembled word, channel c's sample on bits 10c+9:10c
============ ===== ======= =====================================================================

Function
--------

The rising-edge register holds the upper halves of sample n from the rising edge that captured them.
The falling-edge register holds the lower halves from the falling edge half a period later. Both are
wired straight into ``afe_word``, and ``afe_fifo`` writes the word at the next rising edge. The lower
halves therefore travel half a period (13.9 ns) from their register to the FIFO store, and the upper
halves a full period.

The falling-edge register is written as a negative-edge process, and synthesis puts one inverter on
its clock. The kit has no negative-edge flip-flop. The flow must merge the inverters that the
flip-flop mapper inserts per register (``opt_merge`` after ``dfflibmap``), or it places 30 of them.

Timing at the pins
------------------

The AFE launches each half on the edge before its capture edge. Data changes between 0 and 6.0 ns
after that edge at the pins and is stable until the capture edge, 13.9 ns after the launch edge. The
capture registers must be placed beside the west pads and ``afe_clk``, so that the clock insertion
delay to them stays small against the 7.9 ns window.

Reset
-----

The unit has no reset. The capture registers run whenever ``afe_clk`` runs, including while the AFE
domain is held in reset. The reset synchronizer releases the AFE domain only after two edges of
``afe_clk``, so the first word written after a reset holds a complete sample.

When ``afe_clk`` stops low and returns, the next rising edge writes the sample that was captured
before the stop, and nothing is lost. When it stops high, the first word after the restart joins an
old upper half with a new lower half. The frontend sees the stop as an underflow and restarts its
rotation, so this one word is decoded like any other sample of a disturbed line.
