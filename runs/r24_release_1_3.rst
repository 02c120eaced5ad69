Runs r21 to r24: release 1.3, the interrupt polarity bit in metal
==================================================================

Release 1.3 adds ``CONTROL.IRQ_ACTIVE_LOW`` (bit 5), which inverts ``irq`` (see the specification,
Release 1.3, and the interface note, Interrupt polarity). It is a metal-only revision of release 1.2:
the cells, their places and the fill cells of r20's layout stay as they are, and the change is made
from one spare group and wired on Metal1 to Metal3. This record gives the base's identity, the
change as made, the trials that failed and why, and the runs.

Every run below ran in a fresh clone with an empty build folder and an empty ``HOME``, release 1.2's
base at the pinned 13 threads unless said otherwise.

The base's identity
-------------------

``releases/release_1_2.fingerprint`` (f7e1073) was written from r20's own final build, which was still
at hand then: the top cell's name, the flat shape count and a SHA-256 digest of each of the GDS's 57
layers and datatypes, and the count and a digest of the DEF's 214,263 placed components with their
masters, places and orientations. ``make check-base`` and the ECO stage
compare a base build with it.

* r21 (250d2ef, ``make signoff RUN_NAME=r21 SIGNOFF_FLAGS=--record``, 13 threads): ``SIGNOFF PASS``
  and every own check passed, and the fingerprint comparison passed (59 lines). Its build and log
  were lost when the machine was replaced before this record was written, so no other figure of it
  is given here.
* r22t2 (f7e1073, ``make gds NUM_CORES=2``): release 1.2's base built on 2 threads in place of 13
  (detailed route 7,032 s). Its fingerprint equals release 1.2's: the flow gives the same layout at 2
  and at 13 threads, so the ECO stage could not be seen to refuse a base built at another thread
  count; it accepted r22t2 as release 1.2 and ran on it. The refusal is shown instead on a base that
  does differ: ``make check-base-fault`` gives the stage release 1.2's database and DEF with a GDS
  whose one Activ fill tile is moved by 0.5 um, and the stage stops at the fingerprint (``gds 1/22``
  and ``gds 5/22`` differ, 2 of 59 lines) before it reads the base. The thread count stays pinned.
* r22 (f7e1073, ``make signoff RUN_NAME=r22 SIGNOFF_FLAGS=--record``, 13 threads): ``SIGNOFF PASS``
  (29 passed; ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge), setup
  +0.435 ns at slow, hold +0.117 / +0.081 / +0.032 ns at slow / typical / fast, and every own check
  passed (scan shift 8 chains, 10,965 flops, 366 to 1,674 bits; spares; loads; clock routes, worst
  151.1 um; EM; IR; views; pad current; pinout). The fingerprint comparison passed (59 lines): the
  rebuild equals r20's layout in every GDS layer and datatype and in every placed cell.
* r24 (7348ee6, the base step of ``make release-1.3 RUN_NAME=r24``, 13 threads): the fingerprint
  comparison passed (59 lines), and release 1.2's sign-off gave ``SIGNOFF PASS`` (30 passed, ``record``
  comparing 16 figures with r20's) with every own check.

The change as made
------------------

``eco/irq_polarity.tcl`` on r22's base took group ``spare_g052``, 82.7 um (Manhattan) from the
middle of the tapped drivers, with the reset leaf ``net9349`` and the scan enable leaf ``net11555``,
the nearest leaves of the SPI registers' trees with room under the fanout limit, and stitched the new
register between ``irq_enable[2]`` and ``lane_reset[2]``, whose two ends lie 30.8 um from it in all.
It used eight of the group's sixteen cells (``eco/used_spares.txt``):

.. list-table:: Spare cells used, group ``spare_g052``
   :header-rows: 1
   :widths: 24 18 58

   * - Instance
     - Cell
     - Pins and nets
   * - ``spare_g052_sdfrbpq_1_0``
     - ``sg13g2_sdfrbpq_1``
     - CLK ``clknet_leaf_569_core_clk_north_regs`` (as placed), D ``eco_irq_active_low_next``,
       Q ``u_core.u_spi_regs.irq_active_low``, RESET_B ``net9349``, SCD
       ``u_core.u_spi_regs.irq_enable[2]``, SCE ``net11555``
   * - ``spare_g052_mux2_1_0``
     - ``sg13g2_mux2_1``
     - A0 ``u_serial.shift_in[4]`` (write data bit 5), A1 ``irq_active_low``, S ``_33665_`` (the
       ``CONTROL`` write strobe, active low), X ``eco_irq_active_low_next``
   * - ``spare_g052_xor2_1_0``
     - ``sg13g2_xor2_1``
     - A ``_00546_`` (any enabled status bit), B ``irq_active_low``, X ``eco_irq_next`` (the ``irq``
       register's D)
   * - ``spare_g052_nor2_1_1``
     - ``sg13g2_nor2_1``
     - A ``net9869``, B ``_33661_``, Y ``eco_control_low`` (address bits 3 to 0 equal to
       ``CONTROL``'s, as release 1.2's ``_33663_``)
   * - ``spare_g052_inv_2_0``
     - ``sg13g2_inv_2``
     - A ``eco_control_low``, Y ``eco_control_low_n``
   * - ``spare_g052_nor2_1_0``
     - ``sg13g2_nor2_1``
     - A ``eco_control_low_n``, B ``_33657_`` (address bits 6 to 4 not all zero), Y
       ``eco_control_read``
   * - ``spare_g052_a21oi_1_0``
     - ``sg13g2_a21oi_1``
     - A1 ``irq_active_low``, A2 ``eco_control_read``, B1 ``_41305_`` (release 1.2's read data
       bit 5), Y ``eco_read_data5_n``
   * - ``spare_g052_inv_2_1``
     - ``sg13g2_inv_2``
     - A ``eco_read_data5_n``, Y ``eco_read_data5``, which now feeds ``_86068_`` B2 in place of
       ``_41305_``

The group's other eight cells stay tied and open; its tie net ``spare_g052_low_2`` lost all its
loads and keeps its tie cell with no wire. The group's ``sg13g2_buf_4`` was not needed: no tap net
reached the fanout limit and no new path needed hold delay.

.. list-table:: Tapped nets, leaf fanout before and after (``eco_taps.txt``)
   :header-rows: 1

   * - Net
     - Role
     - Before
     - After
   * - ``_00546_``
     - any enabled status bit, the ``irq`` register's input in release 1.2
     - 1
     - 1
   * - ``_33665_``
     - ``CONTROL`` write strobe, active low
     - 2
     - 3
   * - ``net9869``
     - address decode input
     - 4
     - 5
   * - ``_33661_``
     - address decode input
     - 3
     - 4
   * - ``_33657_``
     - address bits 6 to 4 not all zero
     - 2
     - 3
   * - ``_41305_``
     - read data bit 5
     - 1
     - 1
   * - ``u_serial.shift_in[4]``
     - write data bit 5
     - 4
     - 5
   * - ``net9349``
     - ``rst_n`` leaf
     - 4
     - 5
   * - ``net11555``
     - ``scan_en`` leaf
     - 6
     - 7
   * - ``irq_enable[2]``
     - the chain link of the stitch
     - 4
     - 4

Every one of these nets, the seven new ones and the group's tie nets that lost loads (22 in all)
was routed again whole, alone, on Metal1 to Metal3; each had its old wire on those layers alone.
Release 1.2's decode ``_33663_`` reaches Metal4, so it was not tapped: the group's second NOR
repeats it from its two inputs.

Trials that failed
------------------

All on r22's base, from the working tree, four threads.

1. The first version joined each new load by a branch net routed to the nearest pin of its net and
   merged into the net afterwards, so that the tapped nets kept their wires, as planned. With three
   router iterations it stopped on its own check of the router's markers: besides the expected
   markers between each branch and its net at the shared pin, a short on Metal2 between the chain
   net and the untouched ``_41347_`` and a spacing marker on a tie net (51 markers, 4 unexplained).
2. With ten iterations the same version passed its marker check (29 markers, all between a branch
   and its net within 1 um of the shared pin; 1,265 s). r22's revision sign-off on that database
   (ced50b7) failed ``routing`` and ``drc`` on exactly those places: the branch's and the net's Via1
   cuts overlap on four pins (``V1.a``, reported by the router's checker as ``Cut_Short`` on
   ``_33657_``, ``_33663_``, ``_33665_`` and one more) and one Metal2 notch (``M2.b``) on
   ``_33657_``. ``frozen`` passed (0 cells added, removed, resized or moved; 20 nets rerouted), as did
   the other 26 checks and every own check, the GDS layer check among them. The merge makes the
   two wires one net but does not make their cuts one.
3. 7348ee6 routes every net that gains or loses a load again whole, as above, and stops on any marker
   that the router leaves. Its first run stopped in the router (``DRT-0222``: the tie pin of a tie
   net left with no load was in no guide); such a net now keeps no wire. The next run routed with no
   marker after two iterations (558 s). r23, a clean clone of ced50b7 started for the release, was
   stopped by us in global route when trial 2's sign-off failed.

Run r22b: the revision on r22's base
------------------------------------

The revision of 7348ee6 on r22's base (same clone, the stage's output taken from the working-tree
run of trial 3, which ran the committed script with the same inputs and settings, and the rest by
``make signoff-1.3 RUN_NAME=r22b SIGNOFF_FLAGS="-j 4"``). Result: ``SIGNOFF PASS`` for the revision's
configuration (31 passed; ``rebuilt``, ``levels`` and ``faults`` had nothing to judge; ``record``
compared 16 figures with those that r22's base had written), and every own check passed on the
revision's database:

* ``frozen``: base layers, placement, clock tree, pins, pin order, outline and the eight layers from
  Via3 to TopMetal2 unchanged (14 of 14 items); 0 cells added, removed, resized or moved, 22 nets
  rerouted.
* ``routing`` and ``drc``: no violation; ``lvs`` 24 of 24; ``equiv`` and
  ``rtl`` against the patched RTL (``rtl`` rests on random cycles for 15 of 34,851 compare points, as
  its note says; 14 in release 1.2); ``bench`` 15 runs, the new ``irq_polarity`` case among them;
  ``gatesim`` 20 of 20; coverage and mutants at their bars.
* Setup +0.435 ns at slow in ``func`` and ``bist`` (the same path as release 1.2's), hold +0.117 /
  +0.081 / +0.032 ns at slow / typical / fast, as in release 1.2: no path through the change is
  among the worst.
* ``check-gds-layers``: 25 layers equal to release 1.2's, Metal1, Via1, Metal2, Via2 and Metal3
  changed; the fresh stream's Activ and GatPoly fill were not used. ``check-scan``: 8 chains, 10,966
  flops, chain 3 1,675 bits (1,674 before), every bit after exactly its chain length. ``check-spares``:
  8 used in ``spare_g052``, every other spare tied, open and unmoved. ``check-loads``, four-state
  reset on both netlists, BIST, trunk, layers, clock routes, chroma, whole field, pinout, EM (43.9%),
  IR (0.42% at 1.25 times), views (10 read-back checks) and pad current all passed.

The masks (``make check-gds-layers``, table ``checks/masks.rst``): Metal1, Via1, Metal2, Via2 and
Metal3 are remade; Activ, GatPoly, Cont, the implant and well layers, Via3 to TopMetal2, Passiv and
every marker layer are kept, with their fill. Metal1's fill (datatype 22) came out equal; Metal2's and
Metal3's fill differ.


Run r24: release 1.3 from one clean checkout
---------------------------------------------

A clean clone of 7348ee6, an empty build folder and an empty ``HOME``, 13 threads for the base and 4
for the ECO stage.

``make release-1.3 RUN_NAME=r24`` built release 1.2's base (the stage times below), passed the
fingerprint, and then started release 1.2's sign-off and the revision's side by side as two makes.
Both makes wrote ``build/ahlen_vdec/synth.inputs.new`` at once; the revision's make failed on the
other's rename, deleted ``synth.inputs`` and stopped, and synthesis ran twice more with the same
result (the netlist's SHA-256 equal to the first). Release 1.2's sign-off went on and passed. We
stopped the target's shell and ran its remaining steps by hand in the same clone, one after the
other: ``make signoff-1.3 RUN_NAME=r24 SIGNOFF_FLAGS=--record``, ``make -j 4 eco-paths``, ``make
check-gds-layers-fault`` and ``signoff run signoff/ahlen_vdec_1_3.toml --release --out
build/signoff_1_3/release``. 99aaf39 makes each make write its stage input lists to a file of its
own; r25 runs the whole target at that commit.

Results on the revision:

* ``SIGNOFF PASS`` for ``signoff/ahlen_vdec_1_3.toml`` (30 passed; ``rebuilt``, ``levels``, ``faults``
  and ``record``, which this run wrote, had nothing to judge). ``frozen``: 0 cells added, removed,
  resized or moved, 22 nets rerouted, base layers, placement, clock tree, pins, pin order, outline
  and the layers from Via3 to TopMetal2 unchanged. The ECO stage's database is byte for byte r22b's
  (the DEF compared), so every figure of r22b above holds for r24 as well.
* Setup +0.435 ns at slow (goal 0.185 ns), hold +0.117 / +0.081 / +0.032 ns at slow / typical / fast,
  every mode.
* Every own check passed on the revision's database: scan shift (8 chains, 10,966 flops, 366 to 1,675
  bits), four-state reset on both netlists, BIST, spares (8 used), loads, trunk, layers, clock
  routes, chroma, whole field, pinout, GDS layers (five changed, 25 equal), EM (43.9%,
  ``runs/r24_em.txt``), IR (0.42% at 1.25 times, ``runs/r24_ir.txt``), views (10 read-back checks,
  written from the revision's database) and pad current.
* ``make check-gds-layers-fault``: the layer check failed on release 1.2's GDS with the
  ``activ_gatpoly_fill_tile`` at (441.900, 1463.070) um moved by 0.5 um, on Activ and GatPoly fill.
* Release bars: ``signoff run signoff/ahlen_vdec_1_3.toml --release`` on r24's revision build gave
  ``SIGNOFF PASS`` (31 passed; ``rebuilt``, ``levels`` and ``faults`` had nothing to judge; ``record``
  compared 16 figures with those that the revision's run wrote to ``runs/signoff.csv``).
* Release 1.3's fingerprint, ``releases/release_1_3.fingerprint`` (``make release-fingerprint`` on
  r24's revision build): it differs from release 1.2's in seven of its 59 lines, the GDS layers and
  datatypes 8/0, 10/0, 10/22, 19/0, 29/0, 30/0 and 30/22 (Metal1, Metal2 and its fill, Via1, Via2,
  Metal3 and its fill), and its placed components are the same.

Paths through the change
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-paths`` timed every touched net on release 1.2's database and on the revision's, in
``func`` and ``shift`` at each corner, one corner a session, on OpenROAD's extraction with the
sign-off's capacitance scale for the corner (so within a few picoseconds of the sign-off, not its
figures). No slack is negative. The new paths' worst hold at fast is +0.195 ns, through
``irq_active_low`` (the new register's output, whose fastest path is the scan stitch into
``lane_reset[2]``), then +0.199 ns through the chain link ``irq_enable[2]`` (+0.196 ns before) and
+0.238 ns through the ``irq`` register's new input; the worst of each mode is unchanged (+0.032 ns at
fast). The largest setup loss is on read data bit 5 (``_41305_``), 5.580 to 4.919 ns at slow, which
now passes two more gates. ``scan_en``'s leaf ``net11555`` is untimed in both modes (it is held by
case analysis), and the reset leaf ``net9349`` in ``shift`` (resets are held released in test).
The table is ``runs/r24_paths.rst``; the first figure of each pair is release 1.2's, and "absent"
marks a net that release 1.2 does not have.

The masks table is ``runs/r24_masks.rst``.

Run times
~~~~~~~~~

Release 1.2's base on 13 threads (``runtime.txt``): synthesis 37 s, floorplan and grid 11 s, global
placement 95 s, placement 76 s, clock tree 82 s, lanes 143 + 29 s, global route 123 + 139 s,
detailed route 1,487 s, ECO 21 + 30 + 944 + 396 s, final 56 s, GDS 618 s: 74 min from the clone to
the GDS, beside r22b's revision sign-off and the ECO trials. The revision: ECO stage 620 s on 4 threads, the
fresh GDS 697 s, its composition 37 s, synthesis of the patched RTL 34 s, views 2 min; the
revision's sign-off 39 min (with release 1.2's sign-off beside it for its first part), the paths
4 min on four sessions of 2 threads.

Run r25
-------

A clean clone of 99aaf39 with an empty build folder and ``HOME``, ``make release-1.3 RUN_NAME=r25``:
the whole target in one command, with the two sign-offs side by side. It passed every step:

* release 1.2's base: fingerprint equal (59 lines), ``SIGNOFF PASS`` (30 passed) with every own check;
* the revision: ``SIGNOFF PASS`` (30 passed, ``record`` written), every own check, the GDS layer
  check; ``make eco-paths`` with no negative slack; ``make check-gds-layers-fault`` failing on the
  moved tile as it should; the release bars ``SIGNOFF PASS`` (31 passed, ``record`` comparing 16
  figures);
* the revision's DEF equals r24's byte for byte, its GDS and placed cells equal
  ``releases/release_1_3.fingerprint`` (59 lines), and its ``runs/signoff.csv`` equals r24's.

Times: release 1.2's base 71 min from the clone to the GDS (detailed route 1,259 s, the base's ECO
1,102 s), the revision's ECO stage 741 s, the revision's GDS at 1 h 39 min, its sign-off done at
2 h 15 min, the release bars at 2 h 51 min from the start.
