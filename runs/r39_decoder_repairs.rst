Run r39: the decoder repairs laid out
=====================================

Release 1.6 is to be a full-mask revision of release 1.5 that carries the repairs of eight decoder
defects found at the pins and of two untimed paths. It keeps the pads, their order, the macro
arrangement and the clock tree plan. The repairs add about 490 registers and 0.02 mm2 of
synthesized cells, so the core is sized from its cells again, 623 rows where release 1.5 had 617,
and the die grows from 2,847 x 3,074 um to 2,847 x 3,096 um.

Run r39 is not signed off. Its sign-off gave ``SIGNOFF FAIL`` on two items, one hold path in the
shift mode and the power goal, and every other check and goal passed. Run r40 repeated the ECO with
the scan input's hold margin mended (see Scan input hold) and fails on the power goal alone.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Run
     - Commit
     - Result
   * - t39
     - a91267c
     - A trial to placement on 8 threads, without the resampler's repair. At release 1.5's 617 rows
       the floorplan stopped (the cells need 2,351.16 um of core height). Placed with the growth
       margin lowered to pass that step, utilization was 58.1%, beyond the 56 +- 2 target, and
       57.7% with the core sized from the cells. The two SPI bounds failed by 0.684 and 0.122 ns
       with the placer's choice of places for their registers, and passed by 0.356 and 0.615 ns with
       the registers beside the pads. Not a release run.
   * - r39
     - cbb8ff6 (flow), 7ab7461 (sign-off)
     - GDS and ``SIGNOFF FAIL``: 27 checks passed, ``slack`` failed on one hold path in shift
       (-0.033 ns at typical, -0.032 ns at fast) and ``goals`` on ``power_mw`` (114.76 mW against
       112.0 mW). Every own check passed but ``pinout``, whose committed table was release 1.5's
       (written again from r39 in 8bdb320, see below)
   * - r40
     - f663609, r39's build to detailed routing copied
     - The ECO, final and GDS stages again with the scan input hold margin of 0.6 ns, and the whole
       sign-off: ``SIGNOFF FAIL``, 28 checks passed, ``goals`` failed on ``power_mw`` alone (114.76
       mW). Hold in shift +0.242 / +0.135 / +0.070 ns at slow / typical / fast, setup +0.381 ns at
       slow, DRC clean with the extra rules (5,510 s), and every own check passed

r39 was ``make signoff RUN_NAME=r39 SIGNOFF_FLAGS=--record`` in a clean clone at cbb8ff6 with an
empty build folder and ``HOME``, on the Makefile's 13 threads. While the flow ran, the clone was moved
to 7ab7461, which folds the new bench cases into two runs and changes no stage input (the flow's
input digests stayed equal), so the sign-off and the own checks read 7ab7461's bench and cases. The
flow took 75 minutes and the sign-off 101 minutes, the DRC deck with the extra rules 5,050 s of it.

What changed from release 1.5
-----------------------------

Each decoder defect below was shown at the pins with legal input, mended where its cause lies, and
given a bench case whose expected lines come from the mended model. Every case failed on the RTL
before its mend (the bench's first miss is named) and passes after it. The cases are parts of the two
new runs ``restarts`` and ``picture_lock``, since the sign-off allows twelve runs. Each mend was
reverted alone on the final RTL to show that its part of those runs fails.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect and commit
     - Cause and mend
     - Case, before and after
   * - PAL comb edges (cedc743)
     - The PAL weight ``|a + c - b - h|`` held the horizontal difference, so alike lines took the
       horizontal estimate at every sharp edge. The weight now comes from the change of the vertical
       estimate over half a subcarrier period, and from outer-line excesses of opposite sign that
       keep a free-running subcarrier's chroma out of luma.
     - Alike black and white blocks in PAL 960H and 720H: the edge 1.01 and 0.76 pairs late with Cb
       and Cr up to 41 codes off 128 before, within 0.02 pairs and one code after. Reverted, the run
       misses on channel 5 line 2 (720H PAL blocks).
   * - PAL switch after a lock (b1005e3)
     - The first measured line after a lock toggled a cleared switch, a guess. It now keeps the
       toggle undecided and takes the switch from the next line's burst before its separated line
       starts.
     - 75% bars relocked twice on six PAL channels: 7 of 17 first lines turned by 90 degrees before
       (yellow Cb 104 to 108, Cr 184 to 187), none after. Reverted: channel 1 line 1.
   * - Increment after a jump and missing syncs (b1005e3)
     - The increment followed the burst step of lines whose edge the line lock rejected. It now
       moves only on pairs of measured lines that the lock realigned.
     - A camera jump of 20 or 10 samples, then two runs of seven lines without H sync: the increment
       walked to about 1,691,700 and the hue was wrong for 6 lines before, within 120 of 1,688,857
       after. Reverted, without the PAL relocks: channel 0 line 4.
   * - Release inside an H sync pulse (06b4a5b)
     - A cleared context started at blanking outside a pulse, so the rest of a cut pulse was a timed
       H sync. A cleared context now starts inside a pulse of no class.
     - Channel resets, a standard change and ``rst_n`` taking effect 0.3 to 1.0 us into a pulse:
       the picture 14 to 18 pairs early before, at its place after. Reverted: channel 0 line 2.
   * - Clamp window after an input stop (06b4a5b)
     - The clamp window counted turns, which stop while the camera runs on, and a wrong blanking level
       was never corrected. Rotations skipped after an underflow's first now restart every
       channel's sync state and clamp window.
     - ``afe_clk`` stopped and ``AFE_RESET`` held for one line and 4 us inside a 720H clamp window:
       white read 94 and black 1 for good before, 234.8 and 16 after the relock. Reverted, without
       the pulse part: channel 1 line 4.
   * - Step after a hunt (0a168b9)
     - The hunt kept the step, which the line lock cannot pull across 2%. The eighth miss now
       restores the standard's nominal step, and a loaded step is held to the steps of cameras 1%
       fast and 1% slow.
     - A 960H camera 1% fast swapped for one 1% slow, and a 720H step loaded as 1.0: relocks every
       eight lines before, locked after. Reverted, without the jump part: channel 3 line 24.
   * - Step loads (bd12100)
     - A pending load took the shared holding register at the channel's next valid turn, through
       clears. It is now taken at the channel's next entry, dropped by a clear, and kept over the
       repeated clears of an entry that waits for its first turn.
     - Step preloads of channels held in reset and during ``AFE_RESET``: step 1.0 and no lock before,
       the nominal and the loaded steps after. Reverted: channel 0 line 45.
   * - Lane reset backlogs (a1a0765)
     - A held lane left its channels' backlogs filling, so the old start tag went out on release.
       A lane reset now keeps its two channels' backlogs empty while it is held.
     - ``LANE0_RESET`` held 132 us from 40 bytes before a line end: six lines with 176 to 1,736 bytes
       of missing-data fill before, complete lines at their times after. Reverted: channel 1 line 4.
   * - SPI read timing (727905d, cbb8ff6)
     - Nothing timed ``spi_sclk`` to ``spi_miso`` at 10 pF. The constraints load ``spi_miso`` with
       10 pF and bound both pad paths (1.8 and 10.3 ns), the two registers stand beside the pads, and
       ``check-spi-timing`` adds the terms to 40 ns at every corner.
     - See the table below.
   * - Soft reset clears (64b56d7)
     - The soft resets' assertion reached 396 ``core_clk`` registers through untimed clear arcs.
       The FIFOs' core sides now take them as a synchronous clear.
     - ``check-soft-reset-clears``: 396 registers on release 1.5's netlist, none on r39's.

The SPI read timing on r39's final database (``make check-spi-timing``, extracted, one corner a
session), against 40 ns at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pad, wire to the first stage
     - Setup
     - Periods
     - Skew
     - Clock to ``spi_miso`` at 10 pF
     - Sum
   * - slow
     - 0.887
     - 0.371
     - 27.777
     - 0.000
     - 9.762
     - 38.797
   * - typical
     - 0.580
     - 0.228
     - 27.777
     - 0.000
     - 6.101
     - 34.686
   * - fast
     - 0.377
     - 0.139
     - 27.777
     - 0.000
     - 4.213
     - 32.505

Both registers hang on one leaf of the register tree (``clkbuf_leaf_442_core_clk_south_regs``), so
their skew is zero. ``check-soft-reset-clears`` on r39's ``6_final.v`` found 96 ``core_clk`` D pins
reached by timed paths and 32 synchronizer first stages reached through clear arcs, and no other
register.

Before and after
----------------

.. list-table:: Release 1.5 (r38) against r39, sign-off figures (report.json of each run)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r38
     - r39
     - Change
   * - Synthesized cells
     - 53,997
     - 56,072
     - +2,075
   * - Registers on the scan chains
     - 10,977
     - 11,465
     - +488
   * - Placed cells
     - 63,887
     - 66,321
     - +2,434
   * - Standard-cell area (um2)
     - 1,221,659
     - 1,268,643
     - +46,984
   * - Core rows, die (um)
     - 617, 2,847 x 3,074
     - 623, 2,847 x 3,096
     - +6 rows
   * - Utilization after the ECO
     - 59.1%
     - 59.5%
     - +0.4
   * - Setup at slow, func (ns)
     - +0.554
     - +0.381 (``spi_sclk`` bound)
     - -0.173
   * - Hold at slow / typical / fast, func (ns)
     - +0.246 / +0.150 / +0.055
     - +0.242 / +0.135 / +0.070
     -
   * - Hold in shift at typical / fast (ns)
     - met
     - -0.033 / -0.032
     - miss
   * - Power on the workload (mW)
     - 111.06
     - 114.76
     - +3.70
   * - Internal / switching (mW)
     - 69.11 / 41.93
     - 72.11 / 42.64
     - +3.00 / +0.71
   * - Sequential / combinational / clock (mW)
     - 44.73 / 12.04 / 15.13
     - 47.70 / 12.36 / 15.54
     - +2.97 / +0.32 / +0.41
   * - Register arrival spread at slow (ns)
     - 0.221
     - 0.320
     - +0.099
   * - Port register skew (ns)
     - 0.423
     - 0.435
     - +0.012
   * - Clock slew at typical (ps)
     - 112.3
     - 117.9
     - +5.6
   * - Wire length (um)
     - \-
     - 3,767,408
     - \-
   * - IR drop at 1.25x, worst rail
     - 0.35%
     - 0.37%
     - +0.02
   * - EM at 1.25x, worst
     - 53.1%
     - 33.9%
     - -19.2
   * - DRC with the extra rules, time
     - clean, 5,857 s
     - clean, 5,050 s
     -
   * - Bench runs, lines / branches, mutants
     - 15 runs; 99.4% / 98.5%; 93.3% and 90.0%
     - 12 runs (17 items); 99.4% / 98.6%; 93.3% and 90.0%
     -

Power
-----

The workload's power rose by 3.70 mW to 114.76 mW, above the goal of 112.0 mW that release 1.5
set. Almost all of it is sequential internal power (+2.97 mW) for 488 more registers. The comb's
repair alone adds 432 of them, two six-entry rings per channel of the vertical estimate (13 bits)
and the outer-line excess (5 bits), two samples a turn. Like the comb's older line history, the
rings shift on every ``core_clk`` edge, so each of their flops is clocked and mostly loaded with new
data every cycle. In r39's instance powers the cells named for the two rings take 2.11 mW (624
instances of ``vertical_history``) and 0.67 mW (240 of ``excess_history``), 2.77 mW together, beside
2.24 mW for the comb's older line history ring (720 instances). The clock network grew by 0.41 mW and stays
under its goal of 15.8 mW (15.54 mW). We did not change the goal. A mend that holds the rings'
entries in place and writes only the entry of the channel whose turn it is, behind a clock gate, would
take most of the 2.97 mW back; it is not made yet.

Scan input hold
---------------

The one hold miss is the scan input of the chain whose first flop is
``g_channel[3].u_line_store.pending[6]``, which shares its pad with ``afe_ch0_d[2]``. The ECO's scan
step (``flow/eco_scan.tcl``) puts delay cells in front of a chain's first flop until its hold slack
in shift at slow reaches ``SCAN_INPUT_HOLD_NS``, 0.3 ns, and left this one at 0.367 ns. The clock
balance that follows in the same ECO moved the units' clocks up to 0.49 ns later, and the sign-off
found 0.006 ns at slow and -0.033 ns at typical. The margin is now 0.6 ns (f663609), derived from
that shift. In r40 the scan step left every scan input at 0.699 ns or more at slow, with 13 delay
cells where r39 had 11, and the sign-off found hold in shift met at every corner (+0.070 ns at fast,
the same path as in functional mode).

Other findings
--------------

- ``pinout`` failed in r39 because ``doc/pinout.rst`` held release 1.5's pad positions. The west and
  east pads move with the taller core. The table was written again from r39's database (8bdb320).
- A mutant of the lane reset's repair survives: inverting the constant that clears the pending tag
  while a lane is held (``rtl/line_store.sv``). A tag left pending during the hold points behind the
  reader, which is moved to the newest word, and the next line start replaces it before the reader
  can reach it again, so we found no input that shows it. It is listed, not removed.
- The bench's twelve runs took 41.6 s in the sign-off, above the 40 s that the command advises.
- The flow's own report after global routing gives -2.51 ns of setup at slow and -3.54 ns of hold
  at fast, with the lane and AFE exceptions unset, while ``stage_timing.tcl`` on the same database,
  one corner a session, gives +0.064 ns and +0.049 ns. We did not look further.
- Figures that rest on the SRAM macros' power (9.40 mW) use the kit's typical model and are
  estimates.
- The bench case of the increment repair shows the walk of the increment during missing syncs and
  a hue wrong for six lines after them, but never the lasting offset of 0.2% or of one subcarrier
  cycle a line that the defect report gives. With a jump of 20 samples the model trims the step by
  0.48%, not 0.25%, and the run therefore also holds jumps of 10 samples.
