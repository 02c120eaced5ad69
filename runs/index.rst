Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup at the slow corner
(1.08 V, 125 C) with 5% derate and 0.28 ns uncertainty, hold is the worst hold slack, and area is
the standard-cell area. A dash means the stage was not reached or the figure was not measured.
Records of the runs that decided something are linked from the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `r01_first_synthesis <r01_first_synthesis.html>`__
     - a7fa405
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 817,893 (after buffer removal)
   * - `r02_first_placement <r02_first_placement.html>`__
     - 0d3f99f
     - placement (ideal clocks)
     - -7.305
     - -4,644
     - -0.24 (slow, unrepaired)
     - \-
     - \-
     - 1,059,655
   * - `r03_placement_closed <r03_placement_closed.html>`__
     - e43634d
     - placement (ideal clocks)
     - 0.000
     - 0.000
     - \-
     - \-
     - \-
     - 1,087,945
   * - `r04_route_old_grid <r04_route_old_grid.html>`__
     - b9f968c
     - detailed routing, stopped
     - \-
     - \-
     - \-
     - 0
     - 24 (not converged)
     - \-
   * - `r05_first_full_pass <r05_first_full_pass.html>`__
     - 5a49c1b
     - GDS and sign-off
     - -2.385 (bist, slow); -1.889 (func, slow)
     - \-
     - -2.384 (shift, slow); -1.728 (func, slow)
     - 0
     - 0 (router)
     - 1,171,622
   * - `r06_second_full_pass <r06_second_full_pass.html>`__
     - ddab70b
     - GDS and sign-off (no decks)
     - -2.733 (func and bist, slow)
     - \-
     - -0.401 (func, slow); -0.184 (func, fast)
     - 0
     - 0 (router)
     - 1,188,550
   * - `r07_clean_checkout_signoff <r07_clean_checkout_signoff.html>`__
     - f091cc4
     - ``make signoff`` from a clean checkout: GDS, sign-off with decks, own checks
     - -0.286 (func, slow)
     - -1.541 (func, slow)
     - -1.808 (shift, slow); -0.442 (func, slow)
     - 0
     - 0 (router); 45 density windows (MFil.h)
     - 1,181,183
   * - `r08_eco_pass <r08_eco_pass.html>`__
     - 9302d29 to a4f0dc7
     - GDS; sign-off partial
     - -2.244 (func, slow, scan branch); core_clk paths met
     - -10.73 (func, slow)
     - met in every mode
     - 0
     - 0 (router); decks not ended
     - 1,221,674
   * - `r09_closure_pass <r09_closure_pass.html>`__
     - 10efef1 to 87684d4 (branch r09)
     - ECO, crashed in the router; sign-off's layout and timing checks on the routed database before it
     - +0.598 (func and bist, slow)
     - 0
     - -0.022 (func, fast); -1.671 (shift, slow), both left to the ECO
     - 0
     - 0 (router before the ECO); 2 in the ECO
     - 1,222,100
   * - `r10_stopped_in_global_route <r10_stopped_in_global_route.html>`__
     - c8bfeb5 to d7e747d (branch r10)
     - global route, stopped after 91 minutes in the incremental route after hold repair
     - -1.445 before repair (func, slow, global-route parasitics)
     - \-
     - -1.524 before repair (fast, global-route parasitics)
     - 0
     - \-
     - \-
   * - `r11_d9a0006_through_eco <r11_d9a0006_through_eco.html>`__
     - 8371120 (branch r11), r10's stages to placement
     - final database; sign-off's layout, timing and supply checks; own checks
     - +0.004 (func and bist, slow)
     - 0
     - +0.019 (fast)
     - 0
     - 0 (router); no GDS
     - 1,231,851
   * - `r12_clean_checkout <r12_clean_checkout.html>`__
     - 6cbc6cb (branch r12), clean checkout
     - ``make signoff``: SIGNOFF FAIL on one hold item; every other check and every own check passes
     - +0.009 (func and bist, slow)
     - 0
     - -0.063 (fast, one endpoint)
     - 0
     - 0 (router, decks)
     - 1,231,836
   * - `r13_two_round_eco <r13_two_round_eco.html>`__
     - 87dd4fd (branch r13), r12's stages to detailed routing
     - ``make signoff`` from the ECO: every check passes but ``record`` (no ``runs/signoff.csv``)
     - +0.009 (func and bist, slow)
     - 0
     - +0.021 (fast)
     - 0
     - 0 (router, decks)
     - 1,231,852
   * - `r14_release <r14_release.html>`__
     - 1963740 (branch r14), clean checkout; release run at 4b55347 on its build
     - ``make signoff``: SIGNOFF PASS and every own check passes; release 1.0
     - +0.009 (func and bist, slow)
     - 0
     - +0.021 (fast)
     - 0
     - 0 (router, decks)
     - 1,231,852
   * - `r16_clock_halves <r16_clock_halves.html>`__ (r15)
     - 15c120f, clean checkout
     - ``make signoff``: SIGNOFF FAIL on slack (a rebuffer chain from the repair at global route),
       routing (Metal5 minimum cut at the trunk's via arrays) and the setup goal; every own check passes
     - -0.641 (func and bist, slow)
     - -0.64
     - +0.031 (fast)
     - 0
     - 16 (router check, Metal5 minimum cut); decks 0
     - 1,211,515
   * - `r16_clock_halves <r16_clock_halves.html>`__ (r16)
     - 622125e, clean checkout
     - stopped in detailed routing, once r15's sign-off showed the trunk's minimum cut failure
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - `r16_clock_halves <r16_clock_halves.html>`__ (r17)
     - 36fe84b, clean checkout; release run at 9e93b62 on its build
     - ``make signoff``: SIGNOFF PASS with the setup goal, and every own check passes; release 1.1
     - +0.356 (func and bist, slow)
     - 0
     - +0.047 (fast)
     - 0
     - 0 (router, decks)
     - 1,211,183
   * - `r20_release_1_2 <r20_release_1_2.html>`__ (r18)
     - working tree from 92b2885 to 64f74e1 (synthesis at 92b2885's flow, global route at c16eb1c's,
       ECO with ceb9fe0's clock balance)
     - final database; not a clean checkout; global route stopped once (segmentation fault in
       ``remove_buffers``), the second ECO round twice (RSZ-0074); sign-off subset of 9 logic and timing
       checks passes
     - -0.494 (func, slow)
     - -1.33
     - +0.049 (fast)
     - 0
     - \-
     - 1,246,916
   * - `r20_release_1_2 <r20_release_1_2.html>`__ (r19)
     - 64f74e1, clean checkout
     - stopped in detailed routing, once r18 showed the tree buffers that its flow leaves idle
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - `r20_release_1_2 <r20_release_1_2.html>`__ (r20)
     - cf9fc37, clean checkout; release run at 3257a6e on its build
     - ``make signoff``: SIGNOFF PASS with the setup goal, and every own check passes; release 1.2
     - +0.435 (func and bist, slow)
     - 0
     - +0.032 (fast)
     - 0
     - 0 (router, decks)
     - 1,244,633
   * - r21 (record in `r24_release_1_3 <r24_release_1_3.html>`__)
     - 250d2ef, clean checkout
     - ``make signoff``: SIGNOFF PASS with the setup goal and every own check; fingerprint equal to
       release 1.2's; build and log lost with the machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r24_release_1_3 <r24_release_1_3.html>`__ (earlier ECO trials)
     - working tree after 0212fe8, on r21's base
     - ECO stage only: the first branch version stopped on router markers that its check could not
       explain (a real short between read data bit 5 and its new driver, since the old net was not
       routed again, and a spacing marker); a second trial's result was lost with the machine
     - \-
     - \-
     - \-
     - \-
     - markers
     - \-
   * - `r24_release_1_3 <r24_release_1_3.html>`__ (r22)
     - f7e1073, clean checkout (base); revision at ced50b7 in the same clone
     - base: ``make signoff``: SIGNOFF PASS with the setup goal and every own check, fingerprint equal;
       revision (branches merged into their nets): SIGNOFF FAIL, ``routing`` and ``drc`` (four Via1
       cuts overlapping, one Metal2 notch), every other check passes
     - +0.435 (func and bist, slow)
     - 0
     - +0.032 (fast)
     - 0
     - revision: 5 (decks), 5 (router checker)
     - 1,244,633
   * - `r24_release_1_3 <r24_release_1_3.html>`__ (r22t2)
     - f7e1073, clean checkout, ``make gds NUM_CORES=2``
     - GDS; fingerprint equal to release 1.2's, so the layout does not depend on the thread count
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - `r24_release_1_3 <r24_release_1_3.html>`__ (ECO trials 1 to 3)
     - working tree from ced50b7 to 7348ee6, on r22's base
     - ECO stage only: 3 iterations stopped on markers; 10 iterations passed its check (then r22's
       revision); whole reroute stopped on ``DRT-0222``, then routed with no marker
     - \-
     - \-
     - \-
     - \-
     - 4 unexplained markers; 0; 0
     - \-
   * - `r24_release_1_3 <r24_release_1_3.html>`__ (r22b)
     - 7348ee6, r22's clone and base; the stage's output from trial 3
     - revision: ``make signoff-1.3``: SIGNOFF PASS with the setup goal and every own check
     - +0.435 (func and bist, slow)
     - 0
     - +0.032 (fast)
     - 0
     - 0 (router, decks)
     - 1,244,633
   * - `r24_release_1_3 <r24_release_1_3.html>`__ (r23)
     - ced50b7, clean checkout, ``make release-1.3``
     - stopped by us in global route when r22's revision failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r24_release_1_3 <r24_release_1_3.html>`__ (r24)
     - 7348ee6, clean checkout; ``make release-1.3`` to the base's sign-off, then the revision's steps
       by hand in the same clone
     - base: SIGNOFF PASS, fingerprint equal; revision: ``make signoff-1.3``: SIGNOFF PASS with the
       setup goal and every own check; paths through the change pass; release bars: SIGNOFF PASS
     - +0.435 (func and bist, slow)
     - 0
     - +0.032 (fast)
     - 0
     - 0 (router, decks)
     - 1,244,633
   * - `r24_release_1_3 <r24_release_1_3.html>`__ (r25)
     - 99aaf39, clean checkout, ``make release-1.3``
     - the whole target: base SIGNOFF PASS; revision SIGNOFF PASS with the setup goal and every own
       check; release bars SIGNOFF PASS; revision equal to r24's and to release 1.3's fingerprint
     - +0.435 (func and bist, slow)
     - 0
     - +0.032 (fast)
     - 0
     - 0 (router, decks)
     - 1,244,633
   * - `r33_release_1_4 <r33_release_1_4.html>`__ (r26, first start)
     - b10c098, clean checkout, ``make signoff``
     - stopped in the lane step: after power recovery ``lane2_d[3]`` kept 0.640 ns of hold at the pin
       after the 14 delay cells allowed (0.65 ns wanted)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r33_release_1_4 <r33_release_1_4.html>`__ (r26)
     - 4a1dce0, clean checkout, ``make signoff``
     - stopped by us in global routing, for the tree step's loadless buffers and the power recovery's
       delay cells (fixed in 7e3d4c8)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r33_release_1_4 <r33_release_1_4.html>`__ (r27)
     - 7e3d4c8, clean checkout, ``make signoff``
     - global routing: the clock route check stopped the flow (``core_clk_macro`` 570.1 um over its
       tree); the core had also shrunk by 19 um (fixed in bf7e8d8)
     - -2.207 (global route, both corners loaded)
     - \-
     - \-
     - 0
     - \-
     - \-
   * - `r33_release_1_4 <r33_release_1_4.html>`__ (r28, r29, r30)
     - bf7e8d8, c04bcf6, 1e44bba (clean checkouts, ``make signoff``)
     - global routing: the clock route check stopped each (``core_clk_macro`` 575.2, 560.8 and
       582.4 um over its tree), with the level buffer beside the half root, among its loads, and with
       the power recovery's slew reserve restored
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - `r33_release_1_4 <r33_release_1_4.html>`__ (r31, r32)
     - 515bb46, 535c762 (clean checkouts, ``make signoff``)
     - global routing: the clock route check stopped each (``core_clk_macro`` 1,451.6 um with the
       macro row buffers 30 um off their row; three nets up to 1,255.5 um with a macro buffer at the
       channel's north end)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - `r33_release_1_4 <r33_release_1_4.html>`__ (r33)
     - 71eb076, clean checkout, ``make signoff ... CLOCK_ROUTES_STOP=0``
     - GDS; clock route check failed at global routing (582.4 um) and the flow went on; sign-off
       running at the time of the record: netlist checks and power stop on a name clash of the gates'
       delay elements, ``electrical`` (fanout 32) and ``clocks`` (slew 155.5 ps) fail
     - not a sign-off figure (150 clock nets unextracted)
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
   * - `r37_release_1_4 <r37_release_1_4.html>`__ (r34)
     - ab777aa, clean checkout, ``make signoff``
     - global routing: the clock route check stopped it (``core_clk_north`` 443.0 um,
       ``core_clk_spine`` 413.3 um; the split macro nets 157.0 and 96.3 um)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - `r37_release_1_4 <r37_release_1_4.html>`__ (r35)
     - 8304f2a, clean checkout, ``make signoff``
     - ``SIGNOFF PASS`` (goals 5 of 5, 113.31 mW); every own check passed but ``check-bist``, whose
       two-state simulation left gated registers unreset (fixed in ac60039)
     - +0.531
     - 0
     - +0.035
     - 0
     - 0
     - 1,228,166
   * - `r37_release_1_4 <r37_release_1_4.html>`__ (r36)
     - ac60039, clean checkout, ``make signoff``
     - GDS and every own check passed (BIST among them); the machine stopped during the sign-off's
       DRC and LVS, so no verdict; its layout equalled r35's by fingerprint
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,228,166
   * - `r37_release_1_4 <r37_release_1_4.html>`__ (r37)
     - 354b3ab, clean checkout, ``make signoff``
     - release 1.4: ``SIGNOFF PASS`` (goals 5 of 5, 113.31 mW, clock 17.55 mW), every own check
       passed, release run passed
     - +0.531
     - 0
     - +0.035
     - 0
     - 0
     - 1,228,166
   * - `r37_release_1_4 <r37_release_1_4.html>`__ (r24b)
     - 99aaf39, clean checkout, release 1.2's base and ``make signoff-1.3``
     - release 1.3 rebuilt for release 1.4's tables: base and revision equal to their releases'
       fingerprints; the revision's sign-off passed 30 checks and failed ``record``, run without
       ``--record`` against release 1.2's figures (two excepted endpoints of the new register)
     - +0.435
     - 0
     - +0.032
     - 0
     - 0
     - 1,244,633
   * - `r38_release_1_5 <r38_release_1_5.html>`__ (r37x)
     - 240427b, r37's build, ``signoff run --only drc`` with the extra rules
     - the kit's extra DRC rules on r37's GDS: 863 rules, four fill rules fired (M2Fil.b 84,
       M3Fil.b 82, M4Fil.b 19, M5Fil.b 10); not a release run
     - \-
     - \-
     - \-
     - \-
     - 195
     - 1,228,166
   * - `r38_release_1_5 <r38_release_1_5.html>`__ (t38)
     - working tree before 3ae9b85, r37's synthesis and placement, tree step to GDS
     - trial of the tree plan and level-1 balance: clock power 14.83 mW, 110.56 mW in all (sign-off
       ``power`` alone), spread 0.301 ns at slow; build later overwritten in part
     - +0.433
     - 0
     - +0.057
     - \-
     - \-
     - 1,218,771
   * - `r38_release_1_5 <r38_release_1_5.html>`__ (r38)
     - 3ae9b85, clean checkout, ``make signoff``
     - release 1.5: ``SIGNOFF PASS`` (goals 5 of 5, 111.06 mW, clock 15.13 mW, extra DRC rules run); every own check passed but ``check-bist`` (a build clash in a shared folder, 39 of 39 when run again); release run ``SIGNOFF PASS``, 30 checks passed, ``record`` 16 of 16 against r38's figures
     - +0.554
     - 0
     - +0.055
     - 0
     - 0
     - 1,221,659
   * - t39 (trial)
     - a91267c (decoder repairs but the resampler's), trial checkout, ``make place`` at 8 threads
     - placement. At 617 rows the floorplan stopped (the cells need 2,351.16 um of core height); with
       ``CELL_GROWTH=1.22`` placed utilization 58.1%, beyond 56 +- 2; with the core sized from the cells
       (622 rows) 57.7%. The SPI bounds failed by 0.684 and 0.122 ns at placement until their
       registers were placed beside the south macro row's west end (+0.356 and +0.615 ns)
     - -0.275
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r39_decoder_repairs <r39_decoder_repairs.html>`__ (r39)
     - cbb8ff6 (flow), 7ab7461 (sign-off), clean checkout, ``make signoff``
     - the decoder repairs: ``SIGNOFF FAIL``, 27 checks passed, ``slack`` failed on one scan input's
       hold in shift (-0.033 ns at typical) and ``goals`` on ``power_mw`` (114.76 mW against 112.0);
       every own check passed but ``pinout`` (a stale committed table)
     - +0.381
     - 0
     - -0.033
     - 0
     - 0
     - 1,268,643
   * - r40
     - f663609, r39's build through detailed routing copied, ``make signoff``
     - ECO to GDS again with the scan input hold margin of 0.6 ns, and the whole sign-off:
       ``SIGNOFF FAIL``, 28 checks passed, ``goals`` failed on ``power_mw`` alone (114.76 mW against
       112.0); every own check passed
     - +0.381
     - 0
     - +0.070
     - 0
     - 0
     - 1,268,681
   * - `r41_release_1_6 <r41_release_1_6.html>`__
     - 0c664a9 (flow), 0765e4a (sign-off), ``make signoff`` from a clean checkout
     - GDS and the whole sign-off with the comb's and the low-pass's per-channel entries:
       ``SIGNOFF FAIL`` on a stale pending row alone. Every goal met (power 107.27 mW against 112.0),
       28 checks passed, every own check passed
     - +0.236
     - 0
     - +0.074
     - 0
     - 0
     - 1,297,543
   * - `r42_release_1_6 <r42_release_1_6.html>`__
     - 3eae4cb, ``make signoff`` from a clean checkout
     - GDS and the whole sign-off with the sync low-pass's restart: ``SIGNOFF PASS`` with every goal
       (power 107.13 mW against 112.0), and ``SIGNOFF PASS`` with ``--release``; every own check
       passed. Release 1.6
     - +0.300
     - 0
     - +0.056
     - 0
     - 0
     - 1,297,260
   * - `r43_release_1_7 <r43_release_1_7.html>`__
     - 7a9817f, ``make signoff`` from a clean checkout
     - GDS and the whole sign-off with the front end's level measurement before the relock:
       ``SIGNOFF PASS`` with every goal (power 103.73 mW against 112.0, on the changed workload),
       and ``SIGNOFF PASS`` with ``--release``; every own check passed. Release 1.7
     - +0.335
     - 0
     - +0.070
     - 0
     - 0
     - 1,295,937
   * - `r44_release_1_8 <r44_release_1_8.html>`__
     - 031651b, ``make signoff`` from a clean checkout (stages up to detailed routing from
       ``make gds reports`` at 28b03a6 in the same build)
     - GDS and the whole sign-off with the measurement again at every hunt restart and the
       ten-line workload: ``SIGNOFF PASS`` with every goal (power 104.77 mW against 112.0), and
       ``SIGNOFF PASS`` with ``--release``; every own check passed. Release 1.8. The flow at 28b03a6
       alone ended with setup +0.180 ns, under the goal
     - +0.289
     - 0
     - +0.067
     - 0
     - 0
     - 1,297,878
   * - r45, in `r46_release_1_9 <r46_release_1_9.html>`__
     - 33c30a9, ``make signoff`` from a clean checkout with an empty build folder
     - The second ECO round, after the first had ended at +0.067 ns: the setup repair stopped with
       RSZ-0074 on a net of the burst accumulator's path. Not signed off
     - +0.067 (first ECO round)
     - 0
     - +0.060
     - 0
     - 0
     - \-
   * - `r46_release_1_9 <r46_release_1_9.html>`__
     - d95c78b, ``make signoff`` from a clean checkout (stages up to detailed routing from r45 in a
       copy of its build)
     - GDS and the whole sign-off with the front end's level range, the restart clear that a relock
       drops, and the third ECO round: ``SIGNOFF PASS`` with every goal (power 104.57 mW against 112.0), and ``SIGNOFF PASS`` with ``--release``; every own check passed. Release 1.9
     - +0.226
     - 0
     - +0.059
     - 0
     - 0
     - 1,292,811
