Project checks
==============

The sign-off command judges timing, power, IR drop, routing and the physical rules of Ahlen-VDEC. A
few targets of the specification lie outside it, and short scripts in ``scripts/`` cover them. Each
one reads finished files, prints one verdict line with its figure, and exits non-zero on a miss. A
missing or unreadable input, a tool that does not start or a crash is a failure, never a pass.
``flow/checks.mk`` gives each a make target that depends on the files it reads.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Target
     - Script and input
     - Bar
     - Seen to fail on
   * - ``check-scan``
     - ``scan_shift_sim.py`` on the final database, from which it writes the netlist
     - Every chain, traced in the netlist from its scan input to its scan output, returns a random
       pattern after exactly its number of flops, and at no other delay
     - A netlist in which one flop of the ``out_clk`` chain had its scan enable tied low
   * - ``check-reset``
     - ``reset_xsim.py`` on ``1_synth.v``
     - No bit of ``irq``, ``spi_miso``, ``lane*_clk`` or ``lane*_d`` is unknown from 64 to 400
       ``core_clk`` cycles after ``rst_n`` rises, and every lane clock toggles
     - A netlist in which the four state flops of lane 0's even sequencer had no reset
   * - ``check-em``
     - ``check_em.py`` on the sign-off run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` and the
       final database, with ``check_trunk.tcl`` for the trunk
     - Every supply wire, via and pad pin under 60% of the LEF's DC current limit at 1.25 times the
       workload's current, and the ``core_clk`` trunk's C V f current under the same bound
     - A current file with one TopMetal2 ring segment raised to 200 mA, a missing current file, a
       file with an unreadable line, and a trunk check that gave no current
   * - ``check-bist``
     - ``bist_sim.py`` on ``6_final.v``, the netlist written with the routed database, and
       ``tb/bist_netlist_tb.sv``
     - BIST started over SPI during video on all six channels ends with ``BIST_DONE`` set, every fail
       bit clear, a run of 20,500 to 20,510 ``core_clk`` cycles, and no 0x00 or 0xFF outside a timing
       code on any channel. With one read data bit of macro m stuck while BIST runs, the run fails on
       fail bit m alone, for each of the twelve macros. Every run is made at seeds 1, 2 and 3 of the
       random starting values, with the reset release flops started released.
       ``check-bist-synth`` makes the same runs on ``1_synth.v``.
     - Macro 7 with data bit 5 stuck at 0 (``--stuck-macro 7``), and the same fault kept from reset on
       (``--whole-run``), which also puts 0x00 bytes on channel 3. ``check-bist-planted`` leaves
       ``regs_held`` at a random start and passes only if the run then fails with lane 0 sending
       1,440 active bytes a line
   * - ``check-spread``
     - ``check_spread.tcl`` on the final database and its slow extraction
     - The ``core_clk`` arrival at slow over the registers that the clock balance owns, gated ones
       included and the unused spare flops reported apart, spreads over at most 0.55 ns
     - Release 1.4's final database (0.626 ns), and ``check-spread-planted``, a copy of the final
       database with delay cells in front of one register's clock pin, which must fail and name it
   * - ``check-spi-timing``
     - ``check_spi_timing.tcl`` on the final database, extracted in each session, or on a netlist
       with its SPEF, at slow, typical and fast, one corner a session
     - ``spi_sclk`` falling at its pin to ``spi_miso`` valid at its pin at 10 pF, through the
       synchronizer (pad, wire and setup, three ``core_clk`` periods, the two registers' clock skew,
       clock-to-output, wire and pad), is at most 40 ns at every corner, and every path is found.
       The earliest change of ``spi_miso`` after ``spi_sclk`` falls is at least 18 ns at every
       corner: two periods, the input's earliest path less the first stage's hold time, the
       launch's early clock less the capture's late clock, and the earliest clock-to-output, wire
       and pad. The session lifts the hold exceptions on the control pins to find those paths.
     - The synthesized netlist with a bound of 30 ns (``SPI_TIMING_BOUND_NS=30``: 38.486 ns at slow),
       and the same netlist with a SPEF that puts 4 kohm and 0.5 pF on the ``spi_miso`` register's
       output (45.713 ns at slow). For the earliest change, r40's final netlist with the sign-off's
       SPEFs and a minimum of 25 ns (``SPI_TIMING_MIN_NS=25``): 24.492 ns at typical and 22.607 ns
       at fast fail, 28.311 ns at slow passes
   * - ``check-soft-reset-clears``
     - ``check_soft_reset_clears.tcl`` in OpenSTA on ``6_final.v`` with the functional constraints
     - The assertion of ``AFE_RESET`` and ``LANEk_RESET`` reaches no ``core_clk`` register through a
       clear-to-output arc alone, except the first stage of a synchronizer, and reaches some through
       timed paths
     - Release 1.5's synthesized netlist (9b3f4bc): 396 registers reached through clear arcs alone,
       among them the line stores' macro addresses and enables
   * - ``check-reset-final``
     - ``reset_xsim.py`` on ``6_final.v``
     - As ``check-reset``
     - The final netlist with the four state flops of lane 0's even sequencer given no reset
   * - ``check-trunk``
     - ``check_trunk.tcl`` on the final database
     - The ``core_clk`` net from the pad to the first buffer tier is at least twice the minimum width
       on Metal5 and TopMetal1, at most 300 um long, on TopMetal1 with at most 10 um below Metal5,
       and its C V f current at 1.25 times is under the derated limit of its narrowest wire or via
     - A trunk drawn at the TopMetal1 minimum width of 1.64 um
   * - ``check-layers``
     - ``check_layers.tcl`` on the final database
     - Signal nets use Metal1 to Metal5 only, and only the ``core_clk`` trunk also uses TopMetal1
     - A signal net given a TopVia1 and a TopMetal1 segment, and a database with no routed net
   * - ``check-clock-routes``
     - ``check_clock_routes.tcl`` on the final database, and by the global route stage on its guides
     - Every ``core_clk`` net from the pad to the register and macro clock pins is routed, and none
       exceeds the rectilinear spanning tree of its pins by more than 400 um
     - r14's global route (18 nets over, up to 1,659 um), its routed and final databases, and its
       clock tree database, which has no routes
   * - ``check-ir``
     - ``check_ir.py`` on the sign-off run's ``report.json``, ``ir/VDD.voltage.csv`` and
       ``ir/VSS.voltage.csv``
     - 1.25 times the sign-off drop at the workload's power is at most 2% on each rail
     - A report and voltage file with a drop of 1.72%, a missing or unreadable voltage file, a report
       without an IR figure, and voltage files of another run than the report
   * - ``check-chroma``
     - ``check_chroma_in_luma.py`` on the unit models
     - The comb leaves at most 5% of the subcarrier in luma on colour bars from cameras 100 ppm fast
       and slow and at the nominal rate, in all four formats
     - The same models with whole-sample edge timing (``--whole-sample-edges``)
   * - ``check-field``
     - the bench's ``field`` run in Verilator, from the RTL and the kit's cell models
     - Every channel's active and blanking lines per field and its F and V changes match BT.656,
       and every line matches the model
     - A script that told channel 0 of 625 lines a frame, and one that asked for five counts

Scan shift
----------

The script writes the netlist from the database and traces each of the eight chains from its
``afe_ch0_d[4:0]`` or ``afe_ch1_d[2:0]`` pad through buffers, delay cells and inverters to the scan
output multiplexer of its ``lane0_d`` pad. The trace gives each chain's length and polarity, and it
fails if a chain branches, loops, ends elsewhere or if the chains do not hold every scan flop.

The netlist is then simulated in Verilator with cell models that Yosys derives from the kit's slow
Liberty files. The clock gate's model is written in the script, because Yosys does not read its
state table. The line store macros are empty shells, since shift never reads them. The bench holds
``test_mode`` and ``scan_en`` high and ``rst_n`` released, and runs all three clock pins from one
20 MHz clock. Inputs change 5 ns after the falling edge and outputs are strobed 5 ns before the
rising edge. A chain that starts with falling-edge flops then returns a bit after as many cycles as
it has flops, like a chain of rising-edge flops. Flops start from random values, so that the
stale contents cannot pass for the pattern.

On the placed database of the present flow the chains hold 1,500, 1,500, 1,500, 1,500, 1,500,
1,498, 555 and 360 flops (9,913 in all). The simulation of 1,564 shift cycles passed, and the whole
check took about 100 s. The clock tree is not yet in that database. A first run strobed the
outputs with the clock starting low, which shifted the two chains with falling-edge flops by one
cycle, and the bench now starts the clock high.

Reset
-----

The synthesized netlist runs in Icarus with the kit's cell, pad and SRAM models (``-DFUNCTIONAL``),
read where the PDK keeps them. ``core_clk`` runs at 108 MHz, ``afe_clk`` at a third of it and
``out_clk`` at 36 MHz with an unrelated phase. ``rst_n`` is held low for 16 ``core_clk`` cycles and
then released with ``test_mode``, ``scan_en`` and the SPI inputs idle and the AFE inputs at zero. The
outputs are strobed twice in every ``core_clk`` cycle from cycle 64 to cycle 400 after the release,
so both phases of the double data rate lanes are seen. On the present synthesized netlist the run took 23 s
and all 674 strobes were known.

An ``irq`` flop with its reset removed did not fail the check, because ``irq`` is loaded from reset
status bits on the first edge. The bad input that was kept removes the reset of a state register
that holds itself, and 337 of the 674 strobes then showed ``lane0_d`` unknown.

Memory BIST
-----------

The BIST run uses the final netlist, because the broadcast enable, the macro clocks and the hold delay
cells on the macro inputs are only complete there. The netlist runs in Verilator with cell models that
Yosys derives from the kit's slow Liberty files, the clock gate model of the scan check, and the kit's
own model of the macro (``-DFUNCTIONAL``), read where the PDK keeps it. The derived flops update with
non-blocking assignments, so a zero-delay clock tree of 4 to 13 buffer stages cannot let data race
from one flop to the next. Bond pads, pad ring fillers and corners stand as empty shells.

The bench ``tb/bist_netlist_tb.sv`` reuses the AFE driver, SPI master and lane receivers of the
top-level testbench. Its sequence is as follows.

* ``core_clk`` runs at 9.259 ns, ``afe_clk`` at three times that period and ``out_clk`` at 27.777 ns
  with an unrelated phase.
* All six channels get NTSC 960H colour bars (stream 0 of the test cases), each camera appearing at
  its own word, so the line starts differ.
* Once every channel has sent a complete line and at least four lines are open, the bench writes
  ``IRQ_ENABLE.BIST_DONE`` and then ``CONTROL.BIST_START``.
* The end is taken from ``irq``. The run time counts ``core_clk`` edges from the start frame's
  sixteenth SPI rising edge to ``irq``, so it includes the SPI synchronizer, the status register and
  the interrupt register.
* ``STATUS``, ``BIST_FAIL0`` and ``BIST_FAIL1`` are read, and the video runs on until every channel
  has sent two complete lines after BIST, at most twelve line periods.

Every byte of the six channels is parsed as it is captured. A 0xFF must open FF 00 00 XY with correct
protection bits, and a 0x00 may only stand inside such a code. The bench also counts framing errors
(SAV inside a line, EAV without SAV, a line other than 1,920 active bytes, bytes other than 0x80 and
0x10 outside a line). The script fails the run on any reserved byte or framing error in the whole run
and reports those inside the BIST window apart. It also fails if no line was open at the start, if a
line open at the start never gets its EAV, or if a channel delivered less than 95% of the bytes due in
the BIST window, so a lane that stopped cannot pass for a clean one.

For the negative runs the script finds the twelve macro instances in the netlist by their cell and
numbers them as the interface numbers the fail bits (macro m is memory m mod 2 of channel m / 2). It
writes a small include with one ``force`` per macro that masks one bit of the model's read register
onto ``A_DOUT``. The bench applies it after the start frame, while BIST writes its first element, and
releases it at ``irq``, so the video before and after is that of the normal run. One build serves all
runs and is kept while its inputs are unchanged.

Results
~~~~~~~

All runs are on the final netlist of run r08 (layout of 80e9d83). It holds 219,279 instances: 64,850
logic cells, 12 macros, 68 signal pads, 191 antenna diodes, 88 bond pads and 154,070 fill and pad ring
cells without pins.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Run
     - Result
     - Figures
   * - Normal
     - pass
     - ``STATUS`` 0x04 after the start and 0x02 at the end, ``BIST_FAIL0`` and ``BIST_FAIL1`` 0x00,
       20,506 cycles (189.9 us). Five of six lines open at the start, each ended at 1,920 bytes.
       41,013 bytes during BIST and 165,054 in all, no reserved byte, two lines a channel after BIST.
   * - Macro 7, bit 5 stuck at 0 during BIST
     - fail
     - ``BIST_FAIL0`` = 0x08, so bit 3 is set, where the interface numbers macro 7 as
       ``BIST_FAIL0`` bit 7. No reserved byte on any channel.
   * - Macro 7, bit 5 stuck at 0 from reset on
     - fail
     - The same fail bit, and 1,172 reserved bytes on channel 3 (0x20 read back as 0x00 from the
       output backlog), one of them in the BIST window from a byte read before the start
   * - Macros 0 to 11, one at a time, bit 5 stuck at 0 during BIST
     - fail (11 of 12)
     - Macro m sets bit m / 2 (rounded down). Only macro 0 lands on its own bit, and bits 6 to 11
       are never set.
   * - Normal, on ``1_synth.v``
     - pass
     - Same figures as the final netlist

The build of the final netlist took 240 to 325 s with four threads on a shared machine, and each run
6 to 11 s, so ``make check-bist`` with its twelve stuck runs took 7 minutes.

The sweep shows a fault in the fail bit map. The line stores deliver one compare bit per macro, twelve
in all, on ``mb_fail[11:0]``, but ``mbist`` ORs them in pairs (``bist_fail[m]`` from ``mb_fail[2m]``
and ``mb_fail[2m+1]``), so each channel's two macros share one bit and bits 6 to 11 read the undriven
``mb_fail[23:12]``. Every failing macro is still detected, but a tester is pointed at the wrong macro.
The normal run and the reserved byte watch are not affected. Commit d9a0006 gives each macro its own
bit. On the synthesized netlist of that commit the normal run passed again in 20,506 cycles, and stuck
runs of macros 0, 1, 5, 6, 7 and 11 each failed on their own bit alone (macro 7 on ``BIST_FAIL0``
bit 7, macro 11 on ``BIST_FAIL1`` bit 3). No routed layout of that RTL exists yet, so ``check-bist``
still fails on every final netlist built before it.

Not covered
~~~~~~~~~~~

* The simulation has no delays. Timing in the ``bist`` mode at 108 MHz is the sign-off timing's, and
  the macro model is functional only.
* One format (NTSC 960H) and one start moment are run, at three seeds of the starting state. Up to
  release 1.3 every signal started at a random value (one seed), and release 1.4 started every signal
  at one, so that the fall of ``rst_n`` at time zero reaches each register's reset pin as a falling
  edge: the cells' models take an asynchronous reset at that edge or at a clock edge while it is low,
  where the silicon takes it at the level. With random starting values a reset net could start low
  and never fall, and a register behind a clock gate that stays shut until software writes it kept
  its random value (run r35: channel 0's and 1's standard registers stayed at 720H and lane 0 sent
  1,440 active bytes a line).
* From release 1.5 every signal starts at random (``+verilator+rand+reset+2``, seeds 1, 2 and 3),
  except the flops whose outputs reach a register's clear or preset pin. ``scripts/reset_release.py``
  finds them by tracing each such pin back through buffers and gates in the netlist, to flop outputs
  and ports, and works out the start value that keeps every reset pin released. On release 1.4's
  netlists it found 26: the eight synchronizers' ``held`` stages, the units' release registers
  (``front_held``, ``resample_held``, ``store_held[5:0]``, ``comb_held``, ``demod_held``,
  ``pack_held``, ``regs_held`` and ``bist_held``) and the four soft reset bits of the register block.
  The script fails if a traced flop is missing from its list or a listed one is not traced. Every run
  checks that each register with a clear holds its reset value when ``rst_n`` rises (5,213 of 5,213
  on release 1.4's final netlist).
* The planted case: with ``regs_held`` at a random start, the seeds from 4 up are tried until one
  starts it at 0, and that run must fail with lane 0 sending 1,440 bytes a line. A seed that starts it
  at 1 plants nothing, and one at which the run fails on other channels only is passed over. On
  release 1.4's final netlist seed 7 was the first, and channels 0, 1, 4 and 5 stayed at 720H.
* The March patterns themselves are not compared against the interface's table, only their outcome.
* A fault is injected on the read data only, not on the address, enables or write data.

Reset on the final netlist
--------------------------

``check-reset-final`` runs the reset simulation of ``check-reset`` on ``6_final.v``. The kit models
the fill, decap, antenna diode, pad ring filler, corner and supply pad cells as empty modules (the
antenna diode with its one input), and the script reads them from the kit as it does the logic cells.
Only the bond pad has no model. The script writes it as an empty shell and fails on any other cell
that no model defines, which we tried with one filler renamed to a cell the kit does not have.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Netlist
     - Result
     - Figures
   * - ``6_final.v``
     - pass
     - 674 strobes from cycle 64 to cycle 400, all known. 154,070 cells without pins from the kit's
       empty models and 88 bond pad shells. 32 s.
   * - ``6_final.v``, four state flops of lane 0's even sequencer with ``RESET_B`` tied high
     - fail
     - 337 of 674 strobes show ``lane0_d`` unknown
   * - ``6_final.v`` with one ``sg13g2_fill_8`` renamed to ``sg13g2_tapcell_1``
     - fail
     - ``no model of sg13g2_tapcell_1``
   * - ``1_synth.v``
     - pass
     - 674 strobes known, 19 s

The kit's cell models are user-defined primitives that update in the active region. In the final
netlist the clock sinks sit 4 to 13 buffer stages from their pads, and 28 flop pairs with a direct Q
to D connection have a capture clock 4 to 8 stages later than the launch clock. A zero-delay
simulation can let data race through those pairs. That moves known values and cannot create an
unknown, so the check's bar holds, but the run is not cycle-exact at those flops.

Electromigration
----------------

The script reads the limits from the technology LEF (``DCCURRENTDENSITY AVERAGE``), the supply wires,
vias, and macro and pad supply pins from the database, and the current of every segment from the
sign-off run. It scales each current by 1.25 and compares it with 60% (``EM_DERATING``) of the limit.

* A wire segment takes the widest supply shape that covers each point along it, and the narrowest of
  those widths along the segment. Overlapping shapes are at least as wide as the widest one, so this
  can only overstate the density.
* A via row of the current file is given to the nearest via of its layer pair. The rows of one via
  add up in magnitude and are shared among its cuts.
* We read the via limits per cut, as the specification's Electromigration budget does. The LEF gives
  no cut area, and per square micron a Via1 cut would be allowed 0.014 mA, about a twenty-eighth of
  the 0.4 mA of a minimum-width Metal2 wire, which no current rule intends.
* Metal1 rows shorter than a cell row that leave the rails run into a standard cell's own supply pin.
  They are counted and left out.
* The trunk's current is the figure that ``check_trunk.tcl`` computes, which the script runs with the
  same LEF and derating. A trunk check that gives no C V f figure fails the EM check as well.

Each segment is named after the shape that sets its width: ring, strap, rail (Metal1), pad strap
(a strap that reaches a pad cell), macro pin or pad pin. The check writes two files into
``build/ahlen_vdec/checks/em``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``em_report.csv``
     - Every judged wire segment and via, worst first, with net, layer, part, position, width or
       cuts, current at 1.25 times, derated limit and share of it. The left-out cell pin rows follow
       without a limit.
   * - ``em_summary.txt``
     - The LEF and derated limit of each layer, the number judged and the worst share, the ten worst
       segments of each layer, the trunk's current against its limit, and the verdict

On the database and full sign-off run of ``r07_clean_checkout_signoff`` the check judged 864,752 wires
and vias and passed. It took about 90 s.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Layer
     - Worst share
     - Where
   * - Metal1
     - 33.5%
     - VSS rail at (1955, 1021), 0.088 mA on 0.44 um
   * - TopVia2
     - 24.9%
     - VSS pad strap of the eastern VSS pad on the south side, 1.49 mA in a single cut
   * - TopMetal2
     - 9.9%
     - VDD ring beside the north pad, 11.4 mA on 12 um
   * - TopMetal1
     - 8.6%
     - VSS pad pin of the east pad, 13.9 mA on 18 um
   * - Metal5
     - 8.5%
     - VSS strap over the middle macro row, 0.41 mA on 4 um
   * - Metal2 to Metal4
     - 7.7% or less
     - macro and pad pins
   * - Via1 to Via4, TopVia1
     - 4.5% or less
     - strap via stacks
   * - ``core_clk`` trunk
     - 2.2%
     - 0.0052 mA against 0.240 mA of one Via3 cut

The same run with one TopMetal2 ring segment of the VDD file raised to 200 mA failed at 217% with the
segment first in both files. A missing current file and a line with an unreadable coordinate failed
before any report was written, and so did a trunk script that printed no figure.

Clock trunk
-----------

The trunk is the net on the ``core_clk`` pad's ``p2c`` pin. Widths and lengths come from the routed
segments, and the capacitance from the LEF's area and edge terms per layer, doubled for coupling as
in the specification's budget, plus the input capacitance of the buffers from the slow Liberty. The
current is C x 1.2 V x 108 MHz x 1.25. No routed trunk exists yet, so the check was run on a trunk
drawn by hand on the placed database (Metal5 and TopMetal1 at twice the minimum width, 65 um). It
passed at 5.3 uA against 0.24 mA for a single Via3 cut, and the same trunk at 1.64 um failed.

Layers
------

The check reads the routed wires and special wires of every signal net. The bond pads' ports lie on
TopMetal2 and are left to the sign-off routing check, which counts ports. It was run on the placed
database with the hand-drawn trunk (pass) and with a signal net raised to TopMetal1 (fail). The
placed database itself fails it, since it has no routed net.

IR drop at 1.25 times the power
-------------------------------

The sign-off solves each grid at the workload's power, less the pads' own current, and feeds it
at the supply pads. Each cell is a fixed current and the grid is linear, so every node's drop at 1.25
times the power is 1.25 times its drop there. We report exactly that: 1.25 times the worst static
drop of each rail in the sign-off run, from ``ir/NET.voltage.csv``, as a share of 1.2 V. The drop on
VDD is 1.2 V less the node voltage, and on VSS the node voltage. The script holds each rail and the
report's ``ir_drop_pct`` to 2%. The sign-off limit of 1.6% at the workload is the same bar, stated at
the power that the specification names.

The worst node of the voltage files must match the report's ``ir_drop_mv`` within 0.01 mV, so that a
report is never judged with the voltages of another run. The check writes ``ir_summary.txt`` and a
drop map per rail (``VDD_drop.png``, ``VSS_drop.png``) into ``build/ahlen_vdec/checks/ir``. A map has
4 um pixels, each showing the worst node in it, coloured from zero to the rail's worst drop, with the
worst node marked. The maps are drawn with numpy alone, since the flow's Python has no plotting
package.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Rail
     - At the workload
     - At 1.25 times
     - Worst node
   * - VDD
     - 4.039 mV, 0.337%
     - 5.049 mV, 0.421%
     - ``ANTENNA_343`` at (1337.0, 1530.9)
   * - VSS
     - 3.971 mV, 0.331%
     - 4.964 mV, 0.414%
     - ``u_clock_macro_middle`` at (1415.3, 1535.1)

These are from the full sign-off run of ``r07_clean_checkout_signoff``, at 118.7 mW on the workload,
of which 29.6 mW is in the pads, so the grids carried 89.0 mW. A VDD file with one node lowered by
20.6 mV and a report to match failed at 2.15%. A missing or unreadable voltage file, a report
without ``ir_drop_pct`` and a report whose drop differed from its voltage files also failed.
Utilization and port skew are sign-off figures already, so no script repeats them.
