Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets, and each
finding below comes with the case that fails. The plan was then corrected, with no requirement eased.
A second review of the corrected plan found five more cases (S1 to S5), and their fixes are part of the
specification.

A finding is serious when a requirement fails in normal use, and minor when it fails only in a corner
case, in one mode or in the documentation. The last column gives the state of the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 28 19 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - serious
     - An AFE or lane reset clears only its own side of a FIFO. With the write pointer at 13 and the
       read pointer at 10, an AFE reset shows the core (0 - 10) mod 16 = 6 words, and the core pops
       stale entries. A lane reset replays old bytes the same way.
     - Each asynchronous FIFO is reset as a unit. The reset is also synchronized into ``core_clk``,
       and the core side stays in reset until both sides are released. The rotation restarts by the
       three-word rule, a lane at the next start tag.
     - Bench runs ``resets_global`` (``rst_n``, AFE) and ``resets_local`` (each lane, each channel),
       in mid-traffic, with an access in the first cycle after each release
     - passes in the bench
   * - R2
     - serious
     - After ``afe_clk`` stops and returns, one visible word passes a not-empty test and the rotation
       pops two. From then on every turn pairs a new sample with one eight samples old, and the
       underflow bit never sets again.
     - A rotation that finds fewer than two words at its start sets the underflow status, skips all
       six turns and waits for three words again.
     - Bench run ``afe_clock``: underflow set once, output exact after resynchronization
     - passes in the bench
   * - R3
     - serious
     - The 720H line start at 360 bytes is exactly the minimum. A camera 0.35% slow needs 364 bytes,
       and every line ends short before EAV. The 960H backlog of under 16 bytes runs short at 0.5%
       slow.
     - Start levels derived for cameras 1% slow, plus two turns and the crossing latency, with the
       backlog in the memories' spare words.
     - Bench run ``rates``: cameras 1% slow and 1% fast in 960H and 720H, 1,920 or 1,440 active
       bytes on every line
     - passes in the bench
   * - R4
     - serious
     - One output FIFO per lane carries two unrelated cameras. Channel 0's buffered line start blocks
       channel 1's bytes behind it, and channel 1 loses about 16 bytes a line, 360 with a 720H
       partner.
     - One output FIFO, backlog and fill count per channel, six in all.
     - Bench run ``rates``: two unrelated cameras on each lane, one lane with a 720H partner
     - passes in the bench
   * - R5
     - serious
     - With matched DDR clock and data paths, the pads' 0.3 ns rise and fall difference leaves data
       falling against a rising clock about 0.5 ns short of the zero hold budget, at fast and at slow.
     - Data changes 0.6 ns (fast) to 7.0 ns (slow) after the forwarded clock edge at the pins. Hold
       repair places the delay after the DDR multiplexer against the minimum output delay.
     - Sign-off timing: output setup and hold of ``lane*_d*`` in ``func`` at slow and fast
     - closed; in run r24 (release 1.3, whose lane paths are release 1.2's): setup 0.679, 3.250
       and 4.657 ns (``lane2_d[2]``) and hold 1.745, 0.866 and 0.448 ns (``lane1_d[0]``) at slow,
       typical and fast, so data changes at most about 13.889 - 6.0 - 0.679 = 7.21 ns after the clock
       edge at slow, 0.69 ns inside the 7.9 ns, and at least 0.45 ns after it at fast. r17 had setup
       1.266 ns at slow and hold 0.463 ns at fast; r14 0.592 ns at slow, with lane 2's forwarded
       clock multiplexer one size stronger, and r11 1.710 ns.
   * - R6
     - serious
     - An unbuffered ``core_clk`` trunk from the south pad to four quadrant buffers loads the pad's
       ``p2c`` pin with about 0.49 pF against its 0.512 pF limit before coupling, and its edge is
       slow.
     - One ``sg13g2_buf_16`` just inside the core edge, at most 300 um of double-width trunk from the
       pad, and a double-width spine up the centre channel on Metal4 and Metal5.
     - Sign-off capacitance and slew on the trunk, the floorplan's trunk length check, the project's
       trunk width and C V f check
     - passes in run r24 (release 1.3; the trunk is frozen): trunk 59.9 um at twice minimum
       width (Metal3 2.6 um, TopMetal1 57.3 um), 0.032 pF, at least two cuts at every via level,
       C V f 0.0052 mA at 1.25 times against 0.480 mA; the same as in r17
   * - R7
     - minor
     - A standard change on one channel needs its lane held in reset, which stops the partner
       channel's video.
     - Standard and format travel as line tags through the channel's own FIFO. The output domain
       reads no configuration, and only the channel's context is reset.
     - Bench run ``standard``: channel 2 switched from 960H NTSC to 720H PAL, partner's bytes
       unchanged
     - passes in the bench
   * - R8
     - minor
     - ``A_BIST_EN`` is held by case analysis in every mode, so its wire to twelve macros is timed
       nowhere.
     - ``A_BIST_EN`` is registered in each line store from the broadcast enable, so the long wire ends
       at a timed register.
     - Sign-off timing with no unconstrained endpoint, and the BIST run on the final netlist
     - passes: constrained and exceptions checks pass in every mode
   * - R9
     - minor
     - A realignment at the H sync can put three old-grid outputs in one turn.
     - The third sample falls on the sync tip and is dropped.
     - Assertion in the resampler, at most two outputs per turn, in every run
     - passes: assertion held in every run
   * - R10
     - minor
     - The SRAM input hold (0.85 ns at slow) exceeds a register's clock-to-output, so several
       hundred macro inputs need delay cells that the cell budget left out.
     - The budget counts one delay cell per register that drives macro pins, at most 540. Clocking
       the macros about 0.6 ns early is the alternative.
     - Sign-off hold at the macro pins at slow and fast, and the cell count of the first synthesis
     - passes in run r24 (release 1.3): every hold item of the sign-off passes at every corner in
       every mode, macro inputs included; the worst hold is +0.117, +0.081 and +0.032 ns at slow,
       typical and fast (r17: +0.047 ns at fast)
   * - R11
     - minor
     - Counted from the first input over ten lines, the throughput is 215.97 MSa/s because of the
       three-word start.
     - ``throughput_msps`` counts from the first rotation that ran to the last, so a skipped
       rotation lowers it. The bench runs ``afe_clk`` at exactly three ``core_clk`` periods.
     - ``FIGURE throughput_msps`` of the ``workload`` run, held to 216 by the locked goal
     - passes: 216.006 MSa/s
   * - R12
     - serious
     - The comb delivers line n-1 while a burst-locked oscillator holds line n's phase. In NTSC the
       same grid position differs by 227.5 subcarrier cycles a line, so Cb and Cr are negated and
       yellow decodes as blue. PAL is 90 degrees off with the wrong V switch, and the line tags are
       one line early.
     - Burst phase and PAL switch are measured on the arriving line, kept one line in the context,
       and line n-1's reference is regenerated from them. Tags travel with the comb output.
     - Bench runs ``workload`` and ``formats`` (colour bars in NTSC and PAL, 960H and 720H) against
       the model, and ``vertical`` for the F and V bits
     - passes in the bench
   * - R13
     - serious
     - The memories hold only the active samples, but the comb and the chroma low-pass need about 5
       samples beyond each end. The last bytes of a line wait a line for data, or stale words colour
       the first and last samples.
     - The resampler produces 16 guard samples on each side, and the line store keeps them (976 words
       in 960H, 736 in 720H). Exactly 1,920 or 1,440 bytes leave per line.
     - Bench check of the bytes between SAV and EAV on every line, and of the first and last 16
       bytes against the model
     - passes in the bench
   * - R14
     - serious
     - Whole-sample realignment at the H sync leaves a camera at +100 ppm with grid steps of 0.23 and
       0.77 samples between lines, so the comb leaves 7 to 29% of the chroma in luma. Accepting every
       edge in the vertical interval makes nine short lines a field, and accepting none lets the
       write address run past the line.
     - Sub-sample timing of the sync edge, realignment from the loop's prediction within an
       acceptance window, and a flywheel through the vertical interval and missing syncs.
     - ``scripts/check_chroma_in_luma.py`` (chroma left in luma at 100 ppm fast and slow in every
       format), bench run ``field`` through a whole field by ``make check-field``, outside the
       sign-off runs (lines per field, bytes per line), and bench run ``vertical``
     - passes: at most 2.8% left in luma, limit 5% (7.5 to 13% with whole-sample edges); 263 lines
       a field in NTSC, 313 in PAL
   * - R15
     - minor
     - Output values are not clipped short of 0 and 255. Saturated bars with gain error and noise, and
       the broad pulses of vertical blanking, reach them and fake timing codes.
     - Output values are clipped to 1 to 254.
     - Bench check of no 0x00 or 0xFF outside timing codes, in every run
     - passes in every run
   * - R16
     - minor
     - "Rising edge for the even channel" names the launch edge. Read as the capture edge, it swaps
       channels 0 and 1, 2 and 3, 4 and 5.
     - The documents name the receiver's capture edges (even channel on the falling edge).
     - The bench's lane receiver captures on the documented edges
     - passes in the bench
   * - R17
     - minor
     - The input FIFO has no rate headroom, so an ``afe_clk`` 50 ppm slow comes up one word short
       about every nine lines.
     - ``afe_clk`` must be frequency-locked to the ``core_clk`` reference, and an offset shows as
       underflow status.
     - Bench run ``formats``: ``afe_clk`` 500 ppm slow, underflow status expected
     - passes in the bench
   * - S1
     - serious
     - The acceptance window sits around a prediction. After reset, or when a camera is switched
       and its sync moves, every edge falls outside the window, and the loop flywheels forever
       without locking.
     - After 8 lines in a row with no accepted edge, the front end measures the camera's levels
       again on the next full-width H sync, and the one after it is accepted anywhere. The line and
       its store address restart there, and the interrupted line is abandoned. The hunt restarts
       every 8 lines until a relock. The front end takes levels only in the range of a camera at
       the expected AFE codes, so a level taken from picture can neither hold the relock off nor
       make a dark part of the picture a sync that the loop accepts. A restart's clear of the front
       end waits while the channel may still relock on an H sync already sliced, and a relock
       drops it. After reset the channel starts in the same hunt.
     - Bench runs ``vertical`` (camera lost for three lines, back at another phase),
       ``resets_local`` (relock after a channel reset), the camera change part of ``bist`` (grey
       and test chart cameras changed just before the clamp window) and its hunt relock part
       (a relock in the turn of a hunt restart or the turn after, cameras 1% off)
     - passes in the bench
   * - S2
     - serious
     - A line that stops arriving (relock, channel reset, standard change, BIST) leaves its lane
       inside the active part with an empty FIFO. Nothing says what the sequencer sends, and the
       receiver gets a line with no EAV or with bytes of the next line.
     - The sequencer sends blanking for the missing bytes (0x80 for Cb and Cr, 0x10 for Y), then EAV,
       and discards entries until the next start tag.
     - Bench runs ``resets_local``, ``standard``, ``vertical`` and ``bist``, framing checked on every
       line
     - passes in the bench
   * - S3
     - serious
     - On a 960H grid of 2,280 samples (NTSC) the nominal step 2288 / 2280 leaves 0.35% for fast
       cameras. A camera 1% fast needs a step of 2288 / 1.01 / 2280 = 0.994, so some turns need three
       outputs.
     - 960H grids of 2,260 (NTSC) and 2,276 (PAL) keep the step at 1.002 or more for 1% fast. 720H
       grids are 1,716 and 1,728. The 960H line-start level is derived again for the new grid and set
       at 64 bytes.
     - Bench run ``rates`` (960H 1% fast and 1% slow), and the resampler's two-output assertion
     - passes in the bench
   * - S4
     - serious
     - During shift the SPI register flops are in the chains. A shifted 1 on a soft reset bit clears a
       reset synchronizer, itself in a chain, and the FIFO pointers behind it, so the chains lose
       their data. The multiplexer behind the synchronizer does not prevent it.
     - Every SPI reset bit is forced inactive by ``test_mode`` before it reaches any asynchronous
       clear, including those of the reset synchronizers. The multiplexer behind each synchronizer
       stays.
     - Scan shift simulation through every chain on the final netlist
     - passes on the routed netlist
   * - S5
     - serious
     - BIST takes the macros while the channels run. The comb reads test patterns as line history, and
       the backlog sends them as video, where a 0xFFFF_FFFF word becomes four 0xFF bytes that the
       receiver takes as timing codes.
     - A BIST start holds all six channel contexts and backlogs in reset until BIST is done. Bytes
       already read from the macros are discarded, and the lanes end any open line by the rule of S2.
     - Bench run ``bist``: BIST started during video, and a second start while it runs
     - passes in the bench

Review of the release 1.3 plan
------------------------------

The plan of the metal-only change of release 1.3 (see the specification, Release 1.3) was reviewed
once, before the change was made, by one reviewer who had the requirements, the plan and the project
as it stood, looking for failures in ordinary operation, at limits and at mode changes, and against
the budgets. The plan was corrected for each of the five findings below, all serious.

.. list-table::
   :header-rows: 1
   :widths: 5 30 27 20 18

   * - ID
     - Failing case
     - Fix
     - Covered by
     - State
   * - E1
     - The fill of the front-end layers (Activ, GatPoly) and of every metal exists only in the GDS,
       which the GDS step redraws on each build around every top-level instance, vias included. A new
       via near a macro halo, between a macro pair or by the blocked centre channel moves fill tiles,
       so base masks change while the database comparison of the base layers still passes.
     - The revision's GDS is release 1.2's GDS with only the changed layers, and their fill, from a
       fresh stream. A check compares the two GDS files layer by layer and datatype by datatype and
       fails on any difference in a base or frozen layer; it gives the masks table.
     - ``make check-gds-layers`` in ``make signoff-1.3``, and the same check on a copy of release
       1.2's GDS with one fill tile moved
     - passes in r22b and r24: 25 layers equal to release 1.2's, five changed; the check fails on
       r22's and r24's GDS with one Activ fill tile moved (Activ and GatPoly fill differ)
   * - E2
     - The base's identity rested on ``runs/signoff.csv``, 14 rounded figures, which a rebuild that
       differs in a cell or a net still matches. No view or GDS of r20 is committed.
     - A fingerprint of release 1.2, a digest of each GDS layer and datatype and of the cells with
       their places, from r20's final build, committed as ``releases/release_1_2.fingerprint``. The
       release build's thread count is pinned. The ECO stage refuses a base that differs, and every
       later release commits its fingerprint.
     - The fingerprint comparison, which the ECO stage needs, on bases built at 13 and at 2 threads;
       ``make check-base-fault``
     - passes: r21, r22, r24 and r22t2 (2 threads) equal the fingerprint, so the base built at 2 threads
       does not differ; ``make check-base-fault`` shows the stage refusing a base whose GDS has
       one fill tile moved
   * - E3
     - The scan shift check counted every flop reached through a scan data pin against a total that
       leaves the spare flops out, so a spare flop stitched into a chain failed it by construction.
     - The scan shift check and the spare check read the same committed list of used spares,
       ``eco/used_spares.txt``, which the ECO stage writes and compares.
     - ``make check-scan`` on the revision, with the chain lengths before and after
     - passes in r22b and r24: 8 chains, 10,966 flops, chain 3 1,675 bits (1,674 in release 1.2)
   * - E4
     - An ECO route destroys and reroutes each touched net whole, and the router can reroute others.
       The touched nets include long ones (reset, scan enable, address, write data, the ``irq``
       register's input, the broken chain net); rerouted on any layer they spread the change over most
       masks and move delays where hold at fast has +0.032 ns and no buffer may be added.
     - The changed layers are Metal1 to Metal3 and their vias, and the router is held to them. The
       plan joined new loads by branches that left the nets' wires as they were; in r22 the merged
       branches left overlapping Via1 cuts on four pins (``routing`` and ``drc`` failed). So every net
       that gains or loses a load is routed again whole on Metal1 to Metal3, and the stage refuses a
       net with wire above Metal3 (release 1.2's address decode reaches Metal4 and is repeated from
       its inputs instead). Every path through a touched net is timed again at every corner.
     - ``frozen`` with the layers above Metal3 and its count of rerouted nets in the revision's
       sign-off; ``make eco-paths`` for setup and hold through every touched net
     - passes in r22b and r24: the eight layers from Via3 up unchanged, 0 cells changed, 22 nets
       rerouted, hold +0.032 ns at fast as in release 1.2; ``make eco-paths`` in r24: no negative
       slack through any touched net at any corner in ``func`` or ``shift``, the new paths' worst
       hold +0.195 ns at fast
   * - E5
     - The fanout limit is 8 (SDC and Liberty, judged by ``electrical``). Every tap adds a load on a
       leaf that repair may have filled to 8, and the only relief is one spare ``sg13g2_buf_4`` a
       group, which shift hold may also need.
     - The stage takes the reset and scan enable from the nearest leaf with room, fails on any tap
       net over 8, and lists each tap net's fanout before and after.
     - ``electrical`` in the revision's sign-off, and the taps table of the ECO stage
     - passes in r22b and r24: ``electrical`` 28 of 28; the largest tap fanout after the change is 7
       (``net11555``, the scan enable leaf)

Review of the release 1.4 plan
------------------------------

The plan of release 1.4, power recovery on a new base with release 1.3's interrupt polarity taken
into the source, was reviewed once before it was built, by one reviewer who had the requirements,
the plan and the project as it stood, looking for failures in ordinary operation, at limits and at
mode changes, and against the budgets. The plan was corrected for each of the five findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 27 20 18

   * - ID
     - Failing case
     - Fix
     - Covered by
     - State
   * - P1
     - The plan took the per-channel contexts of the front end, resampler, comb and chroma
       demodulator for arrays written one cycle in six. They are rings of six registers that advance
       every cycle, with no load enable, so synthesis gating leaves them alone, and a saving
       estimated on them comes out far too high.
     - The baseline counts ring registers as a kind of their own, and gating is estimated only on
       banks with a real load enable. Rings made into addressed arrays are out of the release.
     - The baseline's registers by kind per unit (``runs/r24_power_baseline.rst``) and the gates
       that synthesis adds, per bank (``synth_clock_gates.txt``)
     - done: 3,150 ring registers on ``core_clk`` in r24, none gated; synthesis gates 1,311
       registers in 114 banks with real load enables (r33)
   * - P2
     - The gating pass ties each gate's test enable low or leaves it open, and the kit's gates are on
       the don't-use list, so a pass given the Liberty converts nothing, and a pass given the cell
       leaves gated registers unclocked in shift.
     - The pass is given ``sg13g2_slgcp_1`` by name, and synthesis moves every new gate's ``SCE``
       onto ``test_mode``. Synthesis fails if no register is converted or a gate's ``SCE`` is on
       another net.
     - The gate table and assertion of ``flow/synth.tcl``, ``make check-clock-gates-fault``, and
       ``make check-scan`` on the final netlist
     - done: synthesis asserts all 222 gates on ``test_mode_core`` (r33, r37); the fault target sees
       both bad inputs stop synthesis; ``make check-scan`` on r37's final netlist shifts every bit of
       the 8 chains (10,966 flops) through the gates held open
   * - P3
     - A mean register arrival of at most 2.120 ns was held as a target that no run met with the
       0.65 ns spread. The balance can only add delay, and a lower register mean eats the macros'
       lead that covers their 0.85 ns input hold.
     - The mean arrival is reported, not held. Each gate stands in the tree by its bank's depth, the
       balance aims at the mean of the two halves' register trees on this release's own routed
       tree, and the macros keep a lead of at least 1.1 ns.
     - Stage timing at the tree step and on the final database, and hold at the macro pins at fast
       in the sign-off
     - done in r37: halves 11 and 11 levels at the tree step, 81 gates moved and 184 given one
       delay element; on the final database the halves' means at slow 2.558 and 2.566 ns (8 ps),
       spread 0.626 ns, macros 1.506 ns ahead of the register mean, macro input hold met with no
       delay cell at their pins (sign-off ``macros`` and ``slack``)
   * - P4
     - A cut of 15% of the core's power (13.8 mW) was set before any baseline, where the SRAMs and
       leakage are out of reach and gating saves about 3.7 uW a register.
     - The goal is 8% (``power_mw`` at most 114.6) with ``clock_power_mw`` at most 18.4, each
       lever estimated from the baseline before it is built and compared with its result.
     - The estimate table of the baseline and the record's table of estimate against result, and
       the sign-off's ``goals``
     - done in r37: 113.31 mW and 17.55 mW of clock power, both goals met; estimate against result in
       ``runs/r37_release_1_4.rst`` (gating 4.57 mW of about 5.75 estimated, the tree and leaves 4.02
       mW of clock power, sizing well under its 0.51 mW)
   * - P5
     - The gating pass gates every clock, which would put most ``afe_clk`` registers (the input
       FIFO's eight banks of 60) behind gates, while the balance measures only ``core_clk`` and the
       AFE budgets and the port register skew count from those registers.
     - Gating is kept to ``core_clk``: the enables of ``afe_clk`` and ``out_clk`` registers go back
       to multiplexers before the pass.
     - The sign-off's port register skew and the AFE input setup and hold at slow and fast
     - done in r37: no ``afe_clk`` or ``out_clk`` register is gated; port register skew 0.448 ns at
       slow against 0.83 ns, AFE inputs' setup +3.560 ns at slow and hold +0.486 ns at fast

Review of the release 1.5 plan
------------------------------

The plan of release 1.5, the ``core_clk`` register trees built to a derived plan and the kit's whole
DRC deck, was reviewed once before it was built, by one reviewer who had the requirements, the plan
and the project as it stood, looking for failures in ordinary operation, at limits and at mode
changes, and against the budgets. The plan was corrected for each of the five findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 27 20 18

   * - ID
     - Failing case
     - Fix
     - Covered by
     - State
   * - Q1
     - Starting only the reset synchronizers released leaves the units' own release registers free
       to start at 0. ``regs_held`` at 0 holds ``regs_rst_n = test_mode | regs_held`` low from time
       zero with no falling edge, so the registers behind the gate that opens only on a write to
       channel 0's control register keep a random value, and lane 0 sends 1,440 bytes a line.
     - Every flop whose output reaches a reset pin starts released, found by tracing the netlist's
       reset nets back through buffers and gates, and the script fails if a traced flop is missing
       from its list. The seeds are fixed and named.
     - ``make check-bist`` (normal and twelve stuck runs at seeds 1, 2 and 3) on the final netlist
       in ``make signoff``, ``make check-bist-synth`` on the synthesized one, and
       ``make check-bist-planted``
     - done: 26 release flops traced on r37's and r38's netlists; 39 of 39 runs pass on r37's final
       and synthesized netlists and on r38's synthesized and final ones (the last run alone at
       f156788, after a build clash in r38's make signoff); the planted case fails at seed 7 on lane
       0 and, where the review expected lane 0 alone, on channels 4 and 5 too
   * - Q2
     - A ``tool:`` row for markers at the kit's black-box cells would be a waiver, since such a
       marker lies on this design's own fill, straps or wires. A pending row also makes the run
       ``SIGNOFF OPEN``, and the release bars leave the extra rules out at this size.
     - No black-box clause. Every counted marker is fixed in the flow, and a ``tool:`` row needs
       the fault shown outside this design.
     - The ``drc`` item of ``make signoff`` with the extra rules in its rule count, and the drc notes
       of the ``make signoff`` and release runs quoted in the record
     - done in r38: four fill rules (MxFil.b, 195 markers) fired on r37's GDS and were fixed in the
       fill; r38's ``make signoff`` ran 863 rules with no marker, and its release run fewer, without
       the extra rules; no pending row
   * - Q3
     - The macros' tree can only be delayed. A register tree cut to the four or five levels that the
       fanout limit allows gives a mean of about 1.4 to 1.6 ns and a lead of 0.38 to 0.54 ns, which
       brings back delay cells at up to 540 macro inputs.
     - The derivation bounds the register mean from below by the macros' lead and takes six levels
       below each half's root.
     - Stage timing at the tree stage and on the final database: the macros' lead at slow and fast,
       hold at the macro pins, and no delay cell at them
     - done in r38: six levels in both halves; macros 0.821 ns ahead at the tree stage on estimates
       and 0.893 ns ahead at slow on the final database; no delay cell drives a macro pin, and hold
       at the macro pins is met at every corner
   * - Q4
     - The tree step builds ``afe_clk`` and ``out_clk`` in the same call with the same settings, and
       58 dummy loads sit on their trees, so a change of the dummy loads or the buffer distance
       moves the port register skew, the AFE input hold and the lane setup unplanned.
     - The port clock trees keep release 1.4's trees: the same call and settings, and neither the
       plan nor the removal of dummy loads touches them.
     - The sign-off's port skew, AFE input and lane output items at slow and fast, and buffers and
       dummy loads per tree in the record
     - done in r38: port register skew 0.423 ns (0.448 ns in r37), AFE inputs and lane outputs met
       at slow and fast; the port trees hold 38 and 24 dummy loads (33 and 25 in r37), since the
       placement moved with the new synthesis
   * - Q5
     - The spread is measured over 10,232 clock pins, 188 of them unused spare flops that no balance
       step moves, and no script holds the bound, so the new target would only be reported.
     - The spread is taken over the registers that the balance owns, the spares reported apart,
       and an own check fails above 0.55 ns.
     - ``make check-spread`` on the final database, and ``make check-spread-planted``
     - done: ``make check-spread`` fails on r37 (0.626 ns) and passes on r38 (0.221 ns over 10,055
       registers, 188 spares apart); the planted case fails and names its register on r38's
       database
