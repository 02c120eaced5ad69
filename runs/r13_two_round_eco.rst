Two-round ECO at 87dd4fd on r12's routed database
=================================================

r12, the clean-checkout run at 6cbc6cb, failed one hold item after its ECO. 87dd4fd adds a second
ECO round that mends the hold misses that the first round's routing leaves. This run tried it: a
fresh clone at 87dd4fd (branch r13) received r12's build files through detailed routing, whose
inputs 87dd4fd does not change, so the content hashes kept them, and ``NUM_CORES=8 make signoff``
ran from the ECO on, with an empty ``HOME``. It is not a clean-checkout run: synthesis through
detailed routing are r12's. Those stages repeat exactly at a fixed thread count (r11 and r12 gave
identical routed DEF files), but only a clean checkout at 87dd4fd will show it for this commit. The
sign-off ran without ``--record``, so the record check had no ``runs/signoff.csv`` to compare with.

Before this run the second round was tried by hand on r11's routed database, which is identical to
r12's: the first round at 6cbc6cb gave the same hold miss as r12 (-0.063 ns at fast), and the second
round added one delay cell, routed two nets and left no miss; the sign-off's layout and timing
checks (``signoff run --only``, 13 checks) then all passed.

Stages
------

======================= ========= =========================================================
Stage                   Time (s)  Result
======================= ========= =========================================================
ECO, extraction         41
ECO, scan inputs        35        17 delay cells
ECO, first round        2,560     identical to r12's: setup WNS +0.009 ns at slow, hold WNS
                                  -0.051 ns at slow and -0.063 ns at fast
ECO, second round       1,043     one endpoint missed hold; one delay cell, two nets routed
                                  again, no router violation; setup WNS +0.009 ns at slow,
                                  hold WNS +0.050 ns at slow and +0.021 ns at fast
final                   109
GDS                     2,038
======================= ========= =========================================================

The ECO repeats across thread counts too: r13's first-round database (8 threads) has the same DEF
file as r12's ECO result (10 threads), and its second-round database the same as the trial's on
r11's routed database (5 threads), byte for byte.

Eight threads, and r12's sign-off running beside the ECO and GDS, made these stages slower than
they would be alone; r12 took 2,276 s for the ECO and 1,697 s for the GDS on ten threads.

.. code-block:: text

   eco hold: 1 endpoints miss hold after the first round: u_core.g_channel[3].u_line_store.stored0[16]$_DFF_P_/SCD
   eco: 1 cells added, 2 nets to route again
   eco after slow: setup WNS 0.009 ns, hold WNS 0.05 ns
   eco after fast: setup WNS 5.337 ns, hold WNS 0.021 ns

Sign-off
--------

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ahlen_vdec: run once with --record, and commit it
   SIGNOFF FAIL ahlen_vdec (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check but ``record`` passed, among them ``slack`` (54 of 54), ``clocks``, ``electrical``,
``drc``, ``lvs``, ``gatesim``, ``power`` and ``ir``. ``record`` had no ``runs/signoff.csv``, which
only a passing clean-checkout run is to write; ``lock`` had no locked folder beside the clone.

================================  ======================================================
Item                              Result
================================  ======================================================
Setup WNS, slow, func and bist    +0.009 ns
Hold WNS, fast / typical / slow   +0.021 / +0.042 / +0.050 ns (r12: -0.063 / -0.060 / -0.051)
Recovery, slow; removal, fast     +3.226 ns; +0.187 ns
Lane setup, slow / typ / fast     +0.592 / +3.237 / +4.681 ns
Lane hold, slow / typ / fast      +1.671 / +0.826 / +0.421 ns
Clock slew, typical               79.8 ps
Pin slew and load                 no pin over at any corner
Power on the workload             121.9 mW
IR drop at the workload           0.36%
DRC, LVS                          pass; pass (24 of 24)
Cells                             65,487 placed, 1,231,852 um2
================================  ======================================================

The project's own checks all passed on this run's final database and netlist: ``check-bist``
(20,506 cycles, each of the twelve stuck macros on its own bit), ``check-scan`` (8 chains, 10,960
flops), ``check-reset`` and ``check-reset-final``, ``check-trunk``, ``check-layers``,
``check-chroma``, ``check-field``, ``pinout``, ``check-em`` (45.4% of the derated limit),
``check-ir`` (0.45% at 1.25 times the workload) and ``views`` (10 read-back checks).

What remains is a ``make signoff`` from a clean checkout at 87dd4fd or later, with
``SIGNOFF_FLAGS=--record`` and the pending row of ``record`` taken off first; it should repeat this
run's figures.
